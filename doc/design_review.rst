Design review
=============

Before design work began, the plan was reviewed by reviewers who had no part in
it and were given only the requirements and the plan, each looking for faults
that could be shown with a concrete failing case. The plan was then fixed, and
the specification states it as fixed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Each group's rows add up to the all-ones vector, so H and its parity
       part have rank at most 2,045. A search for an invertible parity part
       never ends.
     - high
     - A parity part of rank 2,045 is accepted. The encoder drops one
       dependent row per group after the first and sets the three parity bits
       without a pivot to zero.
     - model tests: rank of H and H_p, zero syndrome of every encoded codeword
   * - R2
     - A staging buffer that asks the dispatcher for a target only once it is
       full starts draining 2 cycles late, so ``cw_in_ready`` drops for 2
       cycles per codeword (146 cycles, 112.2 bits a cycle).
     - high
     - The dispatcher keeps the next load target posted in the front end.
     - ``test=workload`` (at least 113), ``test=refill`` (no ready gap at
       handover)
   * - R3
     - With the load after the unload, a slot takes 144 + 576 I + 128 cycles
       and breaks even at 3.53 iterations. Codewords alternating between 2 and
       4 iterations (mean 3) give about 109 bits a cycle, because the two
       staging buffers cannot queue.
     - high
     - The load writes only the channel RAM and overlaps the previous unload.
       Iteration 0 takes the hard decision from the channel word, and the first
       turn waits for the unload. Break-even moves to 3.75. The model
       simulates the slot pool with errors drawn independently per codeword.
     - model slot-pool simulation, ``test=workload``
   * - R4
     - The unload bus had no flow control. One cycle of ``sec_out_ready`` low
       sent the rest of the sector through the one-port sector buffer (about
       257 cycles a sector, 64 bits a cycle), and a long ``sts_out_ready``
       stall overflowed the status FIFO.
     - high
     - Credits on the unload bus with a flop skid FIFO sized to the round
       trip. An unload is granted only with a status entry reserved. (The
       sector buffer rule is revised by S1.)
     - ``test=stall``
   * - R5
     - After an even number of settings transfers, a core reset leaves the core
       on default settings while the ring reads back the programmed ones. A
       core reset can also fake or tear a counter snapshot.
     - high
     - The handshake flops at both ends are reset by either reset, synchronized
       into each domain. After any reset the ring sends the settings again and
       no slot is loaded until they arrive. The snapshot hold register has no
       reset.
     - ``test=core_reset``, ``test=ring_reset``, ``test=settings``
   * - R6
     - Framing by beat count is lost after a core reset alone at beat 60.
       Every later codeword is shifted and fails at the limit (about 7 bits a
       cycle).
     - high
     - ``cw_in_first`` and ``sec_out_last`` ports. After a reset the front end
       drops beats until a first beat, and a partial codeword is discarded.
     - ``test=core_reset``, ``test=framing``
   * - R7
     - A handshake port whose flop resets synchronously completes a transfer
       on the edge that meets the reset.
     - medium
     - ``cw_in_ready``, ``sec_out_valid`` and ``sts_out_valid`` were to be held
       low through an asynchronously asserting synchronizer. S2 replaces this
       with a synchronous rule.
     - ``test=core_reset``, ``test=ring_reset``
   * - R8
     - The kit's SRAM models OR each write into the old word, and the register
       file's model has single-port pins. Syndrome bits never clear, and a
       refilled slot holds the old word ORed with the new.
     - medium
     - The wrappers use the project's own behavioural models with the Liberty
       pin names, plain and masked writes, and a read and a write to different
       addresses in one cycle.
     - ``test=refill``, ``test=random``, on RTL and netlists
   * - R9
     - At 195 x 122 um with the syndrome macros in the strip, their pin
       channels leave 3,400 um2 for 2,840 um2 of logic (83% locally) while the
       engine as a whole is at 47%.
     - high
     - The register files move to a stacked column at the inner end. RAM
       channels shrink to about 5 um with the buses over the RAMs on M5 and
       M6. The outline is sized from the trial synthesis to 56% overall and
       about 60% at most locally.
     - first placement run and the floorplan check
   * - R10
     - The accumulators, input rotators and sideband readout alone come to
       about 19,900 cells, so the front end is nearer 24,000. That overfills
       130 x 95 um (59% at freeze, over 64% routed) and the 122,000 total.
     - medium
     - Recount unit by unit at the first synthesis and widen to about
       135 um. A size that stays off is corrected, never padded or cut.
     - first placement run and the floorplan check
   * - R11
     - Two 122 um engines and a 95 um band in 360 um leave 10.5 um channels,
       and the top is 1.14:1. A 95 um band with 1.6:1 engines cannot reach
       1.2:1 without unused width.
     - medium
     - Channels at most 10 um. Engines between 1.6 and 1.7:1 and the top as
       near 1.2:1 as that allows, derived in the specification, section
       "Floorplan".
     - first placement run and the floorplan check
   * - R12
     - Found while fixing R3. With the load overlapping the unload, a slot
       that stops inside iteration 0 (a codeword clean on arrival, or one that
       clears at column 40) unloads hd words that still hold the previous
       codeword.
     - high
     - A slot stops no earlier than the end of iteration 0.
     - ``test=refill``

The fix of R9 did not hold. At the first placement the stacked register-file
column walled the rotator slot off from the datapath strip, and the trial
global route overflowed on every layer (run engine-56). The register files of
groups 0 to 2 now face each other across the slot, as the specification
describes in section "Floorplan". That change, with the split RAM row that
followed it, was reviewed as part of the third review below.

Second review
-------------

The fixed plan was reviewed again in the same way. The outcome column gives the
result of the covering run on the RTL of this revision (``signoff run
signoff/ldpc_top.toml --only lock,design,bench``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - item
     - failing case
     - severity
     - planned fix
     - covered by
     - outcome
   * - S1
     - With ``sec_out_ready`` low for 8 cycles after each ``sec_out_last``,
       every sector goes through the one-port sector buffer under the
       whole-sector rule, which gives at most 64 bits a cycle.
     - high
     - The sector buffer works as a FIFO with read priority. Credits are
       withheld while it is read, and words pass straight through once it is
       empty.
     - ``test=pause``
     - fixed: ``test=pause`` holds 113.78 bits a cycle
   * - S2
     - A reset that is asserted asynchronously and gates ``sec_out_valid``,
       ``cw_in_ready`` or ``sts_out_valid`` races the neighbour's capture. The
       result is metastability, or a beat that the DMA counts and the decoder
       drops.
     - high
     - The reset synchronizer synchronizes assertion too, and the port flops
       drop one edge before the logic behind them is reset.
     - ``test=core_reset``, ``test=ring_reset`` (edge rule at the pins)
     - fixed: both runs pass the edge rule
   * - S3
     - A threshold of 0 flips every bit, and the all-ones word satisfies every
       check (36 circulants in each block row), so an inverted sector passes.
       A threshold of 1 flips a corrected bit back on its channel mismatch.
       Both deliver wrong sectors marked passed, and no reset values were
       given.
     - high
     - Reset values 4, 3, 3, 3, 2, 3, 3, 3 and limit 20. Thresholds below 2
       act as 2 and a limit of 0 as 1, in the RTL and the model. The stop
       check needs no change, because it reads the flags written at the
       previous turn's P3, so no extra column is processed.
     - ``test=threshold``, the model's clamp test
     - fixed: ``test=threshold`` and the model's clamp test pass
   * - S4
     - The port budgets leave too little for the planned insertion. For
       ``cw_in_ready``, 943 - 30 - 425 = 488 ps must cover an H-tree plus
       250 ps. The 140 core-clock inputs with a minimum input delay of 0 would
       need about 400 ps of hold delay each.
     - high
     - The budgets are counted from the mean arrival of the top's flops, as
       sign-off counts them, and the chip brings its clock to the port flops
       with its own flops, which hold at the inputs needs in any case. The
       port flops keep a root of their own, and both of the top's roots get
       one insertion, so that the port flops sit within sign-off's 47.2 ps of
       that mean. Each partition's target behind its tap is that insertion
       less the tap arrival, about 225 ps. The early branch of 300 to 350 ps
       was dropped: with the other flops at about 420 ps it put the port flops
       63.8 ps from the mean (run top-final6).
     - the top's clock tree run and sign-off timing
     - fixed: the 433 port flops arrive at 379.7 to 403.1 ps at SS, port
       skew 19.8 ps, and the top signs off with setup +24.5 ps and hold
       +5.1 ps (runs top-final11 and taps-top11, release run)
   * - S5
     - After a core reset in mid-sector, the receiver cannot find the next
       sector boundary.
     - medium
     - A ``sec_out_first`` port on beat 0. A receiver that sees it discards an
       unfinished sector.
     - ``test=core_reset``
     - fixed: ``test=core_reset`` passes
   * - S6
     - A core reset erases a pending counter snapshot request and nothing
       repeats it, so the ring read hangs or returns a stale snapshot.
     - medium
     - The pending flag is kept in the ring domain and cleared only by a ring
       reset or completion. The request is issued again after the core reset,
       and the read returns the counters as they are after the reset.
     - ``test=core_reset``
     - fixed: ``test=core_reset`` passes

Third review
------------

Two later changes were reviewed in the same way, by a reviewer given the
requirements, the plan and a note of the changes only. Change A is the engine
floorplan of run engine-route (RAM row split to both ends, register files of
groups 0 to 2 facing across a 17.6 um slot in the middle, group 3 at the ends
of the strip, the load write enable decoded ahead of its capture flop, the
slot words ORed along each RAM half). Change B is the clock budget across the
hierarchy after the top's first clock-tree run (H-tree 205 ps to the taps, I/O
flops at 330 to 350 ps, front-end insertion 273 to 314 ps, skew 161 ps).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - item
     - failing case
     - severity
     - planned fix
     - covered by
     - outcome
   * - T1
     - The skew does not close with a partition insertion of 230 ps on
       average. The earliest flop is an I/O flop at 330 ps, the latest tap
       arrives at 205 + 15.9 = 221 ps, and a partition register at tap +
       255 ps gives 476 - 330 = 146 ps against 100 ps. A buffered trunk still
       leaves the taps near 185 to 200 ps.
     - high
     - The budget is one inequality: the latest tap plus the latest partition
       register, less the earliest I/O flop, is at most 100 ps. The figures
       are I/O flops at 340 to 350 ps, partition registers at tap + 215 to
       245 ps and the latest tap by 190 ps (95 ps, root to flop 435 ps).
     - ``scripts/flat_timing.tcl`` (skew, root to flop), ``scripts/tap_spread.tcl``
     - fixed: skew across the hierarchy 85.6 ps at SS and 78.7 ps at FF,
       root to flop 421.5 ps, tap spread 10.4 ps (runs flat-top11 and
       taps-top11, release run)
   * - T2
     - ``cw_in_ready`` from a flop at 350 ps. With 5% OCV on the insertion,
       488 - 1.05 x 350 = 120.5 ps remain for clock-to-output, the reset gate
       and 10 fF. RVT cells take 126 ps (-5.5 ps), LVT cells 92.7 ps.
     - low
     - The ready flop and its gate are LVT, or the flop stays at 330 ps or
       earlier.
     - sign-off timing of the top, output ``cw_in_ready``
     - fixed: every output of the top meets setup at sign-off, the worst
       path by +24.5 ps (run top-final11)
   * - T3
     - The engine's slot words meet in the middle column, whose south edge
       (36.3 um) is crossed only by M3 between the register-file columns and
       by M5, about 1,300 raw tracks. The syndrome rows down and up, the
       register-file addresses and the merged channel, hd and unload words
       need about 1,194, 92% of the raw tracks and about 122% of a 75%
       routable share. Each 5 um pin channel's mouth has 242 vertical tracks
       for the 534 pins of its pair if they leave downward.
     - high
     - Keep the merge and its drop out of the slot: the halves' words cross
       on M6 and come down on M5 over the register-file column and the east
       RAMs, and pin nets leave each channel upward, held by route guides or
       blockages on the channel mouths and the slot.
     - the engine's global route (overflow per layer)
     - fixed: with the corridors and a partial placement blockage at the
       east corridor's mouth, the global route has no overflow and the
       detailed route ends at 0 markers after 15 passes (run engine-final19).
       The blockage leaves the strip's bin at (140, 0) um at 61.3%, which is
       open (fourth review, E2)

Checked in the third review with no fault shown: the engine outline (1.64:1,
2 um to spare in width) and the group 3 register files in the 31.83 um strip;
the turn loop's read at ``t``, write at ``t + 3`` and read at ``t + 4``; the
decode ahead of the load capture (about 16 ps more hold margin at FF, the write
enable still driven by a flop, reset and valid gating unchanged); P1 and P3
with the new clock figures (about +36 ps before routing detours, thin); root
to flop (at most 476 ps with the fix); the sector and status outputs
(+39.5 ps and +89.5 ps at 350 ps); input hold at the port flops (six or seven
HB4xp67 an input, about 100 um2 for 140 inputs); partition-boundary hold at FF
(one or two hold buffers a bit); SRAM hold with the 40 ps early clock (one
hold buffer an input, about 2.2% of an engine's cell area).

Fourth review
-------------

One later change was reviewed in the same way. Change C is the engine
floorplan of run engine-channel3: RAM pin channels of 3 um instead of 5 um, the
8 um gained given to the rotator slot (25.6 um), and a block grid whose macro
halo is 0.5 um instead of the platform's 2 um, since the platform grid found no
strap for the strip's top row with narrower channels (PDN-0179).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - E1
     - The 5 um channels had no rows, so the 8 um adds only rows in the slot,
       6,579 to 7,258 um2. The 3,588 um2 of cells then fill 49.4%, under the
       53% that the floorplan check accepts. At 1.7:1 no height brings it back
       to 56%.
     - high
     - The 8 um stays free of rows, as a 4 um corridor along each column's
       pin edge, and the slot keeps 17.6 um of rows.
     - floorplan check (utilization)
     - fixed: 53.4% (run engine-final7), 53.7% (run engine-final8)
   * - E2
     - The figures rest on a placement that did not converge. Global
       placement diverged and went back to its iteration 348 (overflow
       0.194), legalization moved cells 30,479 um in all, and the densest
       20 um bin reached 64.6%.
     - high
     - Judge only a converged placement, and rewrite the local-utilization
       pending row from it.
     - floorplan check (local utilization), placement log
     - fixed for convergence: run engine-final7 converged at 0.099 with
       its densest bin at 59.5%. With the corridors into the strip and the
       blockage at the corridor's mouth (E3), the densest bin holds 61.3%
       (run engine-final19, open, pending row)
   * - E3
     - T3 stays open. 57 of the 63 overflowing gcells and 1,143 of the 1,270
       detailed-route markers lie at the slot's south end, where 1,182 nets
       cross 1,528 raw tracks (103% of a 75% share). Only group 0's rotators
       and part of group 1's stand in the slot.
     - high
     - The corridors of E1 give the crossing tracks without cell pins.
     - the engine's global and detailed route
     - fixed: 0 markers from run engine-final13 on, with a partial
       placement blockage below the east corridor's end, and 0 after 15
       passes in the release run (run engine-final19). Without the blockage
       the route keeps 106 to 147 markers there (runs engine-final17 and
       engine-stacks2)
   * - E4
     - The specification and the settings still give 5 um channels, a 17.6 um
       slot and about 55%, and say that the RAM channels hold the interface
       flops, which no channel row can.
     - low
     - Update them with the change.
     - --
     - fixed with the change

Checked in the fourth review with no fault shown: RAM pin escape (137 to 144
vertical tracks at a 3 um channel's mouth, 95 to 108 wires leave each, and no
marker lies in a channel or over a RAM); the M5 strap pair in the two inner
channels; the grid near the macros (every rail segment has at least four strap
connections, where the platform grid had one on the top ground rail under each
RAM half); no row in any channel; the outline (1.641:1), the pin edge and the
pins' distance from the straps; the standard cells' drop in a static estimate
(0.63%, within the partition's 1.0%).

Fifth review
------------

One later change was reviewed in the same way, by a reviewer given only the
requirements, the specification and the change. Change H is the H-tree's last
stage for release 1.1: a tap buffer on the band row nearest each engine's
clock pin, driven from the node over about 50 um of M7, the clock-pin edge
budget (45, 35 and 30 ps at SS, TT and FF) in the partitions' constraints, the
views and the tap report, and the front-end branch's lead.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - H1
     - ``set_input_transition -min 30`` is no floor. The tap buffer gives the
       engines' pins about 20 ps at FF, so the partitions' early paths are
       closed on an edge slower than the real one, and an output's hold at FF
       is 1.5 to 3 ps optimistic. The specification says that each check sees
       the edge that is worse for it, which is then false for early paths.
     - medium
     - A floor for early paths, below any edge that a tap buffer gives, in
       both partitions' constraints; make ties the constraints to it, the tap
       report fails a pin below it, and the specification's sentence is
       corrected.
     - model SDC check, tap report (clock edge floor)
     - open: the tap report fails a pin below a floor of 10 ps
       (``CLOCK_EDGE_FLOOR``), but the partitions' constraints carry neither
       figure. Sign-off's constraint check wants the specification's driver
       on the clock port, and OpenSTA ignores ``set_input_transition`` beside
       it, so the partitions are closed on that driver's edge. The views keep
       their corner's ceiling, and their output arcs stay up to 3 ps late at
       FF (specification, section "Clock-pin edge budget"). In release 1.1
       the sharpest pin edge is 15.0 ps and every pin meets its ceiling (run
       taps-top12), and the driver gives the partitions' own clock ports
       40.7 to 78.9 ps (run edge-final20); listed in ``signoff/pending`` as a
       tool item
   * - H2
     - The lead of 8 ps was worked out from readings of the old arms, which
       held no cell. From the same readings the error of the new arms can lie
       anywhere from -17 to +9 ps against the branch, so the lead does not
       keep the branch inside the window.
     - medium
     - Set the lead from readings of the new tree, and confirm it on an
       extracted run.
     - tap report (spread and offset)
     - fixed: a lead of -6 ps from trial top-tapbuf1's sign-off extraction
       (the branch gained 6.5 ps on the engines' taps); on the extraction of
       trial top-tapbuf2 the spread is 6.5 ps at SS and the branch 2.4 ps
       ahead of the taps' mean (``runs/release11_trial.rst``); in release 1.1
       4.5 ps, the front end 1.4 ps behind the mean (run taps-top12)
   * - H3
     - A spread within 20 ps lets one tap stand up to 16 ps from the other
       taps' mean, while the port budgets assume a tap within 10 ps of it.
     - medium
     - The tap report holds each tap within 10 ps of the five taps' mean, and
       the front end's output minima are derived again on the new tree.
     - tap report (tap offset), port budgets
     - fixed: the tap offset check, within 4.1 ps on top-tapbuf2 and 3.1 ps
       in release 1.1 (run taps-top12); the minima derived again on that tree
       (run budgets12), three groups at SS moved, and on release 1.1 (run
       budgets13) every front-end group covered
   * - H4
     - The views and the model SDC do not depend on the edge figures in
       ``flow/flow.mk``, so a changed figure leaves old views in place. The
       specification says that make ties the TT figure to the constraints,
       which carry only SS and FF.
     - low
     - A file named after the figures as an input of both; the specification
       corrected.
     - make
     - fixed: the views depend on a file named after the four figures; the
       model SDC no longer carries them

Checked in the fifth review with no fault shown: the four arms' symmetry
(52.11 um of M7 from each node up and down to the tap buffers); the edge
budget's margins over the estimate; the effect of ``-max`` and ``-min`` on each
other check; the views' hold at their ceilings; the make checks of the
constraints' edge lines; root to flop (about 450 to 470 ps against 600 ps) and
the skew across the hierarchy (about 80 ps against 100 ps); the clock scripts'
net name patterns; the layers of the arms and taps; the tap buffers on one row
with their pins; the tap buffers' share of the drop. Left open by the review,
then read in the flow: that the typical corner has its own extracted SPEF (it
has), and that the balancing script traces a tap through its buffer (it does).
