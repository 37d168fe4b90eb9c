Engine to GDS
=============

The engine was routed (run engine-final1) from the database of run engine-grt
(526 overflows left around the rotator slot) by ``make ldpc_engine-final
FLOW_CORES=5``, with the detailed route bounded at six iterations, and then
signed off by ``signoff run signoff/ldpc_engine.toml -j 6``. The run was made
at commit 15355ad. Its GDS is a dirty first layout: the slot crossing that
review item T3 describes is still in the placement, and the trials that remove
it are in "Engine word-select trials".

Detailed route
--------------

Each pass took 10 to 21 minutes on five threads at 6 to 7 GB::

    pass        0        1        2       3       4       5       6
    markers 26,860   10,690   10,362   5,025   4,258   4,024   3,861

The markers that remain sit in and around the slot (x = 85 to 106 um,
y = 29 to 47 um), as shorts, cut spacing and end-of-line faults on M2 to M6,
and at the south edge, where 16 M5 pins lie under the platform grid's M5
strap pairs (294 end-of-line faults at y = 0.57 um).

Sign-off
--------

=========== ======= ===============================================================
check       result  figure
=========== ======= ===============================================================
slack       fail    setup -20.4 ps at SS (3 endpoints, slot iteration flop to the
                    syndrome RAM read enable), hold -12.2 ps at FF (157 endpoints,
                    ``ld_data`` inputs to their capture flops)
electrical  fail    67 pins over the 320 ps slew limit at SS, worst 714 ps
routing     fail    3,918 router markers in the database, 29 of 33 items
lvs         fail    137 shorts, one of them VDD to VSS
ir          fail    VDD 62.9%, VSS 75.0%, read over the supply short
drc         fail    242 deck markers in 11 rules, all in the slot and at the M5 pins
record      error   no row in runs/signoff.csv before this run
=========== ======= ===============================================================

Every other check passed: lock, placement, grid, size, structure, design,
equiv, parasitics, corners, crossings, rtl, exceptions, constrained, clocks,
sdc, coverage (100% lines and branches), macros, bench, power (111.2 mW, of
which 93.3 mW in the macros), gatesim and mutants (96.7%). The clock reaches
the registers at 247.7 ps on average at SS with 88.9 ps of skew.

Open
----

- The slot crossing (review item T3) is the cause of the markers, the shorts
  and the supply short. A placement that holds the word-select gates near
  their RAMs removes the overflow but not yet the timing.
- The M5 edge pins are now placed clear of the strap pairs (``pins.tcl``);
  the engine's floorplan has not been run again with it.
- The engine's slew misses were not traced net by net. The front end has 573
  (worst 468 ps), at small drivers with high fanout in its matrix logic. On
  its placed database the timer reported 7 driver pins and about 300 load pins
  over the limit, while ``repair_design`` in the same session found one slew
  violation, with or without a design-wide ``set_max_transition`` of 320 ps.
  The database keeps the synthesis hierarchy (73 module instances); whether
  the repair skips nets for that reason was not found out.
- Hold at the ``ld_data`` inputs misses by up to 12 ps on the extracted
  parasitics after repair against the global route's.

Held word selects (run engine-final2)
-------------------------------------

The placement of run 9 of ``runs/engine_word_select.rst`` went into the flow,
with the slew repair after detailed placement, and ``make ldpc_engine-final
FLOW_CORES=6`` rebuilt the engine from its floorplan (the trials ran on three
threads, so the placement is not the same as run 9's). The slew repair found
no violator on the placed database. The global route left 121 overflows after
30 iterations (M2 14, M3 6, M4 35, M5 40, M6 26, against 526 in run
engine-final1) and met setup at +12.7 ps and hold at +4.8 ps on its own
parasitics, 52 minutes on six threads.

The detailed route did worse than on the committed placement of run
engine-final1:

============ ================ ================
pass         engine-final1    engine-final2
============ ================ ================
1            26,860           46,029
2            10,690           29,221
3            10,362           31,262
4            5,025            20,787
5            4,258            17,583
============ ================ ================

The run stopped in its sixth pass when the machine was restarted, so no
sign-off ran on it, and its DRC report was never written. Where the markers
lay, and why fewer overflows gave more markers, was not looked at. At every
pass it stood three to four times above run engine-final1, so the held word
selects were taken out of the flow again (run engine-final3). The placement check puts the densest 20 um bin of this
placement at 67.4%, at (40, 20) um, under the west RAM pairs where the held
gates stand, against 60.9% before.

Clock nets on M5 and M6 (run engine-final4)
-------------------------------------------

Run engine-final3 (the flow of engine-final1 with repair margins of 20 ps
setup and 15 ps hold) ended its global route's repair with hold at -76.8 ps
(TNS -783 ps) on scan inputs, and was lost with its machine in detailed
route. The cause is one tree net: on global-route parasitics the input net
of ``clkbuf_4_4_0_core_clk_regs`` carries 56 fF against 20.7 fF at placement,
because the congestion iterations led it round the rotator slot on M4, and
the registers under two leaves are clocked about 175 ps after the rest.

The same tree (the 4_cts database of run engine-final4, rebuilt identically
from synthesis) was routed twice, once as committed and once with
``MIN_CLK_ROUTING_LAYER = M5``::

    clock layers      overflow   setup after repair   hold before / after repair
    M4 to M6          321        +20.1 ps             -103.9 / -76.8 ps
    M5 and M6         405        +20.4 ps             -36.8 / +9.0 ps

The flow now routes clock nets on M5 and M6, and run engine-final4 went on
from that global route. Its detailed route on eight threads went 40,193,
20,826, 19,485, 9,799, 8,070, 6,937, 6,564, 6,020, 5,549 and 4,953 markers in
its first ten passes and had not finished at this revision.

Eight passes and an ECO trial (runs engine-final5 and engine-final6)
--------------------------------------------------------------------

Run engine-final5 repeated engine-final4's flow on a new machine with eight
threads and gave the same figures through its tenth pass (405 overflows,
+20.4 ps setup and +9.0 ps hold after the global route's repair, 40,193 to
4,953 markers). The passes then slowed down: the eighth to the twelfth took
6.2, 8.9, 10.3, 14.0 and 19.6 minutes on eight threads, at about 2.7 cores of
CPU time each, while the markers fell 4,953, 4,194, 3,632. Eighteen more
passes would not have ended within the session, so the run was stopped in its
thirteenth pass. The flow now ends the route after nine passes (iterations 0
to 8), and run engine-final6 routed the same global route that way, ending at
5,549 markers.

The ECO stage (``flow/lib/eco_route.tcl``) was first tried on the front
end's routed database (frontend-final5). With a hold margin of 6 ps it added
23 hold buffers, rerouted 50 nets with every other net held, and ended with
no marker in the whole block and hold at FF from +2.0 to +6.2 ps. With a 30%
slew margin as well it added 95 cells and rerouted 182 nets, and the route
kept 17 markers. A second round that released the held nets named in those
markers stopped on their guides (DRT-0218), so the stage has one round.

On engine-final6's routed block the stage read the extracted timing as
follows (``5_4_eco.rpt``)::

    before    slow setup -64.4 ps (TNS -1,455.6 ps)   fast hold -5.7 ps
    repaired  slow setup  +5.4 ps                     fast hold +6.1 ps
    eco added_cells 237 resized_cells 66 swapped_cells 147
    eco rerouted_nets 1003, held_nets 33560
    before router_markers 5549, after 3775
    after     slow setup -457.1 ps (TNS -49,179 ps)   fast hold -22.6 ps

The repair itself met both checks, and the route removed 1,774 of the old
markers around the rerouted nets, but the slew repair's wire buffers were
routed round the rotator slot. On the worst path ``wire9217`` drives 45 fF
at 222 ps and ``wire9152`` 57.7 fF at 381 ps, and the inverter and OR gate
behind them take 441 and 358 ps. The engine therefore leaves the stage out,
and engine-final6 was finished from its routed block without it. The stage
stays in the flow library for blocks whose route has room; on the engine a
repair without slew buffers, or with the buffers placed on the nets' routed
paths, was not tried.

Sign-off of run engine-final6 (``make signoff-ldpc_engine SIGNOFF_CORES=6``):

=========== ======= ===============================================================
check       result  figure (run engine-final6)
=========== ======= ===============================================================
slack       open    setup -64.4 ps at SS (47 endpoints, TNS -1,457 ps), worst from
                    ``reset_n`` to ``u_unload/ul_data[120]``; hold -5.7 ps at FF
                    (7 endpoints, ``ld_data`` inputs)
lvs         open    204 shorts, one of them VDD to VSS, in the slot
routing     open    29 of 33 rules fail, among them 184 V3 and 141 V4 cut spacings
ir          open    47.1% on VDD and 83.5% on VSS, across the supply short
electrical  open    184 pins over 320 ps at SS (worst 570 ps), 33 at TT, 35 at FF
clocks      fail    port skew 49.0 ps at SS and 52.3 ps at FF against 47.2 ps;
                    clock slew 68.9 ps at TT against 60 ps at 5 pins
=========== ======= ===============================================================

Lock, placement, grid, size, structure, design, equivalence, crossings,
parasitics, corners, RTL, coverage, macros, bench, exceptions, constrained,
SDC, power (111.8 mW), the gate-level simulation and mutants passed. The
deck found 477 markers in 8 rules, all in the slot (180 M4 and 128 M5
spacings, 76 V4 and 45 V5 spacings, among others), and the record check
fails because ``runs/signoff.csv`` still holds engine-final1's figures. The clock misses are new against engine-final1;
the tree and the clock nets' layers are those of engine-final4, and the cause
was not traced. Setup is 44 ps worse than engine-final1 after nine passes
against six, with the paths now led round the slot, and hold at the
``ld_data`` inputs improved from -12.2 to -5.7 ps with the 15 ps repair
margin.

The final report's picture of this run was replaced by engine-final8's.
The router's markers (white crosses) lie in the rotator slot between the two
register-file columns, densest in its lower half.

Pin channels and slot corridors (runs engine-channel3 and engine-final7)
------------------------------------------------------------------------

The markers of engine-final6 sit where the slot opens into the strip. At
placement about 1,520 nets crossed the slot's south end (x = 77.9 to 112.2 um,
y = 31.7 um) against about 1,300 raw vertical tracks: the reads and writes of
groups 1 and 2, whose rotators the placer put in the strip, half of group 0's
input rotator, and the repair buffers of the rotators' shift selects. The
17.6 um slot holds only group 0's rotators (641 um2 of cells in 1,312 um2 of
rows). The outline cannot grow, since 53% utilization and 1.7:1 bound it, so
the width had to come from the RAM pin channels, which have no rows.

Each trial below started from the committed netlist on a new floorplan and was
judged first at the placement report's trial global route. All ran on four
threads except engine-final7 (eight), and the placement of engine-channel3 was
the same on four and eight threads.

================== ==================================== ========= ======= ==========
run                floorplan                            overflow  util.   placement
================== ==================================== ========= ======= ==========
engine-channel5    committed (5 um channels)            1,203     54.9%   converged
engine-density66   committed, PLACE_DENSITY 0.66        9,082     --      converged
engine-channel4    4 um channels, slot 21.6 um          508,523   59.9%   blown up
engine-channel3lo  3 um channels, 112.32 um tall        45,805    55.9%   converged
engine-channel3    3 um channels, slot 25.6 um          122       49.4%   diverged
engine-final7      engine-channel3, 4 um corridors      51        53.4%   converged
================== ==================================== ========= ======= ==========

The platform grid failed with any channel under 5 um (PDN-0179), because its
2 um macro halo left the strip's top row without a strap under either RAM
half. The partitions now share one grid script (``flow/lib/partition_pdn.tcl``)
with a 0.5 um halo, and its supply shapes on the front end are the same as
those of the front end's own grid (34,641 shapes compared).

Run engine-channel3 kept rows over the whole 25.6 um slot. Its utilization fell
to 49.4%, and its global placement diverged and fell back to iteration 348
(overflow 0.194), so its figures are not those of a finished placement. It was
routed and signed off all the same: 121 global-route overflows, 1,270 markers
after nine passes, setup -6.5 ps, hold +5.0 ps, 97 LVS shorts and IR drop of
1.04% and 1.36%.

Run engine-final7 keeps 17.6 um of rows in the slot and leaves a 4 um corridor
without rows along each register-file column's pin edge. Its placement
converged, the densest 20 um bin is at 59.5%, and the flow's global route after
the clock tree ended with no overflow and +24.0 ps setup after repair. The
detailed route went::

    pass            0      1      2      3      4      5      6      7      8
    engine-final6  40,193 20,826 19,485  9,799  8,070  6,937  6,564  6,020  5,549
    engine-channel3 25,553  9,270  9,604  3,891  2,573  2,098  1,709  1,460  1,270
    engine-final7  24,941  9,331  9,471  2,613  1,734  1,303  1,077  1,001    817

It took 31 minutes on eight threads. Of the 817 markers 710 lie at x = 74 to
116 um and y = 25 to 40 um, 574 of them at x = 100 to 110 um, y = 25 to 30 um,
just below the east column and its corridor, and 445 of all are on M2, where
the strip's cells are reached.

Sign-off of run engine-final7 (``make signoff-ldpc_engine SIGNOFF_CORES=4``):

=========== ======= ===============================================================
check       result  figure (run engine-final7, engine-final6 in brackets)
=========== ======= ===============================================================
slack       fail    setup -33.5 ps at SS (7 endpoints, TNS -107.6 ps), from
                    ``channel_select_low[0]`` to ``p2_hd[59]`` (-64.4 ps); hold
                    +2.9 ps at FF (-5.7 ps)
routing     open    818 router markers (5,549)
lvs         open    54 shorts, one of them VDD to a signal net, none VDD to VSS (204)
drc         open    26 deck markers in 3 rules, 18 M4.S.2, 4 M5.S.2 and 4 V4 spacing,
                    at x = 100 to 107 um, y = 26 to 29 um (477)
ir          open    1.21% on VDD and 1.11% on VSS against 1.0%, at clock leaf
                    buffers near the south edge (47.1% and 83.5% across the short)
electrical  fail    138 pins over 320 ps at SS (worst 424.5 ps), 76 at TT, 95 at FF
                    (184, 33, 35); ``scan_out[1]`` is driven by its chain's last
                    flop with no buffer, which the slew repair had added by chance
                    in engine-final6
clocks      fail    port skew 85.8 ps at SS against 47.2 ps (49.0 ps), the latest
                    port register ``p2_syndrome[147]`` at 326.5 ps against a mean
                    of 240.6 ps; register skew 126.8 ps; clock slew met (68.9 ps)
=========== ======= ===============================================================

Lock, placement, grid, size, structure, design, equivalence, crossings,
parasitics, corners, RTL, coverage, macros, bench (113.78 data bits a cycle),
exceptions, constrained, SDC, power (111.2 mW), the gate-level simulation and
mutants (96.7%) passed. Cell area is 3,909 um2 and wire length 441,790 um.
The clock skew and port skew were not traced, and the scan output's buffer
belongs in the scan stitch, which was not changed in this run.
The final report's picture of this run was replaced by engine-final8's.

Corridors into the strip and an ECO trial (runs engine-final7-eco and engine-final8)
------------------------------------------------------------------------------------

The ECO stage was tried again on engine-final7's routed block, without slew
repair (setup margin 10 ps, hold margin 6 ps, six route passes). It resized 13
cells, added 10 hold buffers and rerouted 56 nets, and its own check read
setup +9.9 ps and hold +6.3 ps with 9 router markers left. Sign-off of the
result read setup +9.9 ps and hold +6.3 ps as well, but 27,191 router markers
and 17,628 deck markers spread over the whole block, most of them M2 minimum
area (14,617) and M3 and M4 corner spacing (4,708 and 1,793). The cause was
not traced, and the engine leaves the stage out.

Run engine-final8 continues each corridor 6 um into the strip, below the
register-file columns, since engine-final7's markers sat in the 5 um just
below the east one. Everything else is engine-final7's flow. The placement
converged (utilization 53.7%, densest 20 um bin 60.5% at (60, 20) um), the
global route had no overflow, and the detailed route took 49 minutes on four
threads::

    pass            0      1      2      3      4      5      6      7      8
    engine-final7  24,941  9,331  9,471  2,613  1,734  1,303  1,077  1,001    817
    engine-final8  23,800  9,007  8,524  2,068    943    588    428    260    167

Sign-off of run engine-final8 (``make signoff-ldpc_engine SIGNOFF_CORES=4``):

=========== ======= ===============================================================
check       result  figure (run engine-final8, engine-final7 in brackets)
=========== ======= ===============================================================
slack       fail    setup -17.9 ps at SS (5 endpoints, TNS -66.7 ps), from
                    ``slot[0].u_slot/row_nonzero[7]`` to a register file's
                    ``ren_in`` (-33.5 ps); hold +2.0 ps at FF (+2.9 ps)
routing     open    168 router markers, 132 at x = 95 to 110 um, y = 25 to 35 um (818)
lvs         open    20 shorts, VDD and VSS each to signal nets, none VDD to VSS (54)
drc         open    9 deck markers in 5 rules at the slot's south end (26)
ir          open    1.44% on VDD and 1.22% on VSS against 1.0%, at a clock leaf
                    buffer near the south edge (1.21% and 1.11%)
electrical  fail    68 pins over 320 ps at SS (worst 399.5 ps), 10 at TT, 13 at FF
                    (138, 76, 95); ``scan_out[1]`` without a buffer
clocks      fail    port skew 50.6 ps at SS, 52.4 ps at TT, 55.9 ps at FF against
                    47.2 ps (85.8 ps); register skew 104.8 ps; clock slew met
=========== ======= ===============================================================

The other checks passed as in engine-final7, the record check among them
(power 111.0 mW, cell area 3,888 um2, wire length 435,927 um, all within the
tolerance of ``runs/signoff.csv``). The committed flow is engine-final8's.
The top of run top-final6 was built on engine-final7's views before this run
ended. ``ldpc_engine_final.png`` is the final report's picture of this run.

ECO stage (runs engine-eco1 to engine-eco4)
-------------------------------------------

The ECO stage repairs the routed block on its own extracted parasitics and
routes only the nets that the repair changed, while every other net is held
as special wiring. On engine-final7 (run engine-final7-eco) its own check
read 9 router markers, but sign-off read 27,191 router and 17,628 deck
markers over the whole block. That run was traced from the DEF that sign-off
exported before and after the stage.

Of the 34,167 nets, 56 had been rerouted, yet only 4 came out with the
wiring that they went in with. Every other net had been rewritten as one
chain of vias and points from its driver, and the router's minimum-area
patches (``RECT`` in the DEF) were gone: 65,512 in engine-final7 against
217 after the stage, all of them on rerouted nets. One held net shows both::

    engine-final7  - _4273_ ... + ROUTED M5 ( 72252 25936 ) ( * 25980 ) NEW M6 ...
                     NEW M3 ( 83673 26955 ) RECT ( -9 14 9 17 ) ;
    after the ECO  - _4273_ ... + ROUTED M1 ( 92601 50301 ) VIA12 ( 91233 * )
                     VIA23 ( * 49308 ) VIA34 ( 84444 * ) ... VIA12 ;

The lost patches account for the faults that sign-off listed: 14,617 M2,
1,109 M3, 1,548 M4 and 1,166 M5 minimum-area markers, 14,460
``V1.M2.EN.2`` enclosures and the corner spacings beside them.

The same net's wire was then decoded on engine-final7's routed database in
one session. It kept its 168 opcodes and its patch through a copy into a
wire without a net and back, which is how the stage holds a net, and
through ``dbWire`` detach and attach. After ``extract_parasitics`` alone it
had 59 opcodes, started at the driver's pin and had no patch. The stage
extracts once before the repair, so the database that it wrote carried
every wire in that form. The platform's final report is not affected,
because it writes ``6_final.odb`` before it extracts. The other candidates
did not hold. The stage's ``detailed_route`` takes the same arguments as the
flow's own (no optional setting is made for the engine, and the flow adds
only its maze log and report step), and the router read 57 nets and 34,122
special nets, so no held net was routed again. The stage's check after the
route did not see the faults, since it only reports markers that involve a
routed net (on engine-eco4 below it read 2 where sign-off reads 172).

The stage now copies every wire before that extraction and puts it back
once the timer holds the SPEF. On engine-final8 (run engine-eco1, slew
repaired by ``repair_design`` with a 10% margin) 33,844 nets came out with
the same DEF wiring as before, and the patches stayed (65,148 before, 65,269
after). That run still failed in three ways, each fixed before the next:

- The held nets' special wiring had no patches, because the wire path
  iterator leaves them out, so the new wires broke corner spacing against
  them. Of the 95 corner-spacing markers on rerouted nets, 88 lay within
  60 nm of a patch. The stage now reads the patches from a DEF of the block
  and adds them to each held net.
- ``repair_design`` put 57 buffers on 54 nets. It timed their new nets
  without any wire (EST-0027) and chose weak buffers. Routed, ``wire8752``
  (BUFx2 SLVT) drove ``_7887_/B``, 47 um away, at 587 ps, setup fell from
  +19.0 ps after the repair to -20.8 ps, and the slew pins went from 3 to
  16. Each driver of a net over the limit now takes the SLVT flavour of its
  cell instead. The footprint is the same, so the net keeps its route and
  its extracted parasitics.
- The global router takes the wires off every net of a cell whose master
  changes while it follows the netlist, a threshold swap too. Run
  engine-eco2 swapped the slew drivers inside that window, and their long
  nets were routed again (90 nets, 59 router violations after six passes,
  33 slew pins against 15 after the swaps). The swaps now come before
  ``global_route -start_incremental``, and nets that lose their wires there
  are routed with the changed ones. Run engine-eco3 was stopped in its route
  when this was seen.

Run engine-eco4 is the committed stage on engine-final8, made by ``make
ldpc_engine-final FLOW_CORES=3`` on the copied database, which ran only the
stage, the final report and the GDS. The stage took 5 minutes 51 seconds on
three threads, of which 127 s were the detailed route and 61 s the
whole-block check. Its own report (``5_4_eco.rpt``) reads::

    before    slow setup -17.9 ps (TNS -66.6 ps)   fast hold +2.0 ps   slew_violations 68
    eco slew_drivers 18 swapped_to_slvt 18
    repaired  slow setup +19.0 ps                  fast hold +6.0 ps   slew_violations 15
    eco added_cells 10 resized_cells 1 swapped_cells 20 removed_cells 0
    eco rerouted_nets 31, held_nets 33904, patches on 23374 nets (65074 rectangles)
    after     slow setup +15.7 ps                  fast hold +6.0 ps   slew_violations 17
    after router_markers 2 in_rerouted_area 2

The route's passes went 56, 29, 29, 2, 2, 1 and 1 violations. The two
markers that the stage's check reads are a corner spacing between
``slot_turn[2]`` and ``net4177`` on M3 at (161.6, 28.8) um and a short
between ``slot[0].u_slot/_0215_`` and the hold buffer net ``net8737`` on M2
at (171.3, 21.5) um. While the wires are put back, OpenROAD prints ODB-0062
(a wire without a net) for the copies until its message limit of 1,000. The
stage compares each restored wire with its copy by opcode count, and the DEF
comparison above found them unchanged.

Sign-off of run engine-eco4 (``make signoff-ldpc_engine SIGNOFF_CORES=3``),
against engine-final8 without the stage and engine-eco1:

=================== ================ ================ ================
figure              engine-final8    engine-eco1      engine-eco4
=================== ================ ================ ================
setup at SS         -17.9 ps         -20.8 ps         +15.7 ps
hold at FF          +2.0 ps          +4.3 ps          +6.0 ps
slew pins SS/TT/FF  68 / 10 / 13     16 / 11 / 11     17 / 3 / 11
worst slew at SS    399.5 ps         592.5 ps         376.9 ps
router markers      168              386              172
deck markers        9                64               12
LVS shorts          20               60               21
cell area           3,888 um2        3,895 um2        3,889 um2
power               111.0 mW         111.1 mW         111.0 mW
=================== ================ ================ ================

All 168 router markers of engine-final8 are still there, with the same
nets and places, since the stage holds their nets. The four new ones each
join a rerouted net to a held one: three corner spacings (M2 at (168.8,
26.1) um, M3 at (101.4, 25.7) and (96.4, 70.3) um) and the M2 short at the
hold buffer net ``net8737``, which is also the new LVS short. The router
reported none of the corner spacings against held wiring, and its own last
violation was the short. The three new deck markers are the same corner
spacings (one ``M2.S.6``, two ``M3.S.6``). The stage therefore still adds
four markers to the block, and a second round that reroutes the held
partners was not tried in this run.

Setup now meets at every corner and the pending row for it no longer
applies. The slew swaps took the worst pin from 399.5 to 376.9 ps. Of the 17
pins left at SS, 12 are on ``net5779``, the scan-enable net behind
``place5780`` (now BUFx10 SLVT), and 3 behind drivers that were swapped as
well (``place5680`` and ``p3_hd[16]``). The other 2 are on ``u_unload/_011_``,
the rerouted net to the unbuffered ``scan_out[1]``, which went over the
limit in the stage's route. Upsizing or buffering the swapped drivers would
reroute their long nets, which was not tried. Port skew (50.6 ps at SS), IR
drop (1.44%), the unbuffered ``scan_out[1]`` and the die area goal (22,017
against 21,820 um2) are unchanged by the stage. The record check fails because
``runs/signoff.csv`` holds engine-final8's setup slack. The database of run
engine-eco3 was not kept, and engine-eco2 was not signed off.

Outline of 114.75 um (runs engine-final9 to engine-final12)
------------------------------------------------------------

The engine was taken to the outline of 190.08 x 114.75 um, four rows lower
than engine-final8 (specification, "Engine outline"), on the RTL with the
registered stop rule. At a placement density of 0.60 the port registers by the
bus pins filled the south-east 20 um bin to 60.3% of its rows (run
engine-final10); at 0.58 the fullest bin holds 59.1% at (160, 0) um and the
rows 55.4% (runs engine-final11 and engine-final12). The tree is built without
the builder's obstruction-aware moves (``runs/engine_cts_trial.rst``).

Run engine-final12 (``make ldpc_engine-final FLOW_CORES=8`` from synthesis,
commit cd74a4c) had no global-route overflow and no setup violation after the
global route's repair, which fixed 244 hold endpoints. The detailed route ran
all 40 passes of its time guard (2 h 22 min on eight threads):

    24260 9832 9430 3309 2193 1636 1233 932 747 645 503 370 280 230 180 102
    80 80 40 33 32 31 31 30 30 30 30 14 14 11 11 11 10 10 10 10 10 10 8 8

The 8 markers that remain lie at x 107.9 to 113.9 um, y 15.6 to 19.7 um, where
the wiring of ``rotate_in[1]`` leaves the east corridor into the strip: two M3
spacings and an M4 short to VSS, an M3 short to VDD, three M2 shorts between
signal nets and one V4 cut spacing. The supply shapes among them are the via
stacks from the rails to the M5 straps at x = 108.3 and 113.7 um (the straps
stand at 0.3 + 5.4k um), which give M3 and M4 a landing pad on every rail along
each strap. The 30 markers left after pass 20 lay in the same place. A cure
(an M5 offset that keeps strap columns off the corridor's mouth, or rows kept
free of logic there) needs the flow again from the floorplan and was not run.

On extracted parasitics the route stage read setup +8.6 ps at SS, hold +1.9 ps
at FF and 110 slew pins over the limit. The ECO stage, which now repairs only
misses, found no timing to repair and swapped 35 slew drivers to SLVT, which
took the slew pins to 47 and kept every route (commit e17e551; until then the
stage dropped swaps when no net changed). Upsizing the 12 drivers still over
the limit to the next drive strength as well routed 38 nets again and left 89
router markers and 38 slew pins, and was taken out again.

Corridor mouth, register-file grid and threshold ECO (runs engine-final13 to engine-final16)
----------------------------------------------------------------------------------------------

Three changes went into run engine-final13 (commit 2ad8de6), each at a cause
read from engine-final12:

- A partial blockage holds the global placer to 40% of the rows below the east
  corridor's end, where every marker, short and deck marker of engine-final12
  lay. The rows there held 53 to 55% at placement, as much as the rest of the
  strip, so the fault was the pins competing for the fan-out's tracks.
- The last repair before the detailed route takes a 30% slew margin, as the
  front end's does (110 pins over at SS after engine-final12's route stage).
- The register files, the only cells over 1.0% of drop, get M5 pairs of their
  own. The largest currents of the net ran through the V5 cuts of the core
  pairs that cross them (1.0 to 1.13 mA each).

Engine-final13 routed to 0 markers in 20 passes (22,855 after the first) and
sign-off read routing, DRC, LVS and slew clean, with setup +32.7 ps and hold
+1.7 ps. The drop rose to 1.45% on VDD and 1.63% on VSS: an instance grid
joins the macro's rails only to its own pairs, so the files had lost the core
pairs' cuts (18 V4 cuts on one file against 36 before). Run engine-final14
(commit e1157f5) gives the files' grids pairs at half the core pitch,
on the core pairs and between them (54 V4 and 15 V5 cuts on the same file),
with the same M5 shapes as engine-final13. It routed to 0 markers in 15 passes
and read 0.68% on VDD and 0.74% on VSS.

The route stage of engine-final14 left hold 2.8 ps short at FF on 7 endpoints.
The ECO stage's 7 hold buffers were routed against held wires and ended at 6
markers after six passes, which sign-off read as 12 routing faults, 2 shorts
and 3 deck markers. A trial of thirty passes on the same database stayed at 6 to
10 markers through its twentieth pass, and was stopped. The stage now takes setup and
hold misses by threshold swaps of the same footprint first, before the global
router follows netlist changes. With hold swaps alone (engine-final15) the
setup repair's one swap under the router sent 2 nets to the route and left 4
markers. With both (engine-final16) the stage made 1 setup and 133 hold swaps,
left hold 1.3 ps short for one buffer, routed 2 nets and ended at 0 markers.

.. list-table::
   :header-rows: 1

   * - figure
     - engine-final12
     - engine-final13
     - engine-final14
     - engine-final16
   * - setup at SS (ps)
     - +8.6
     - +32.7
     - +17.4
     - +3.7
   * - hold at FF (ps)
     - +2.8
     - +1.7
     - +0.2
     - +0.4
   * - router markers, shorts, deck markers
     - 8, 5, 1
     - 0, 0, 0
     - 12, 2, 3
     - 0, 0, 0
   * - slew pins over 320 ps at SS
     - 44
     - 0
     - 0
     - 0
   * - IR drop VDD / VSS (%)
     - 1.047 / 1.011
     - 1.45 / 1.63
     - 0.68 / 0.74
     - 0.68 / 0.74
   * - clock insertion, skew, port skew (ps)
     - 226.4, 50.8, 25.5
     - --
     - 231.4, 65.9, 37.9
     - 281.7, 60.3, 34.7

Sign-off passes every check of engine-final16; the pending rows of the engine
were removed with it.

The hold swaps are not limited to data cells. The launching clock path lies on
each failing path too, and 56 of the tree's 219 SLVT buffers took the LVT or
RVT flavour, which raised the insertion from 231.4 to 281.7 ps. Sign-off's
clock checks pass, and the top of run top-final9 is balanced on the views of
this database, but the stage should keep to data cells. That change was not
run.

Clock cells out of the ECO swaps, and the blockage kept (runs engine-final17 and engine-final18)
------------------------------------------------------------------------------------------------

The ECO stage's threshold swaps now skip every cell that drives a net of the
clock type, so a hold miss is taken on its data path only.

Run engine-final17 was the flow without the corridor blockage, as committed at
a93fd91 (``make ldpc_engine-final FLOW_CORES=8`` from placement). Its detailed
route followed engine-final12's passes and was stopped after the twentieth::

    25802 10626 10518 3915 2548 1947 1486 1275 1112 1006 694 496 417 325 215
    211 185 185 147

Trial engine-stacks1 kept the placement without the blockage and took the rail
stacks (V2 to V4 and their M3 and M4 pads, 496 shapes) out from under the two
M5 strap pairs at x 108.3 and 113.7 um, between y 8.0 um and the corridor's
end, where engine-final12's last markers lay among those pads. The bin stayed
at 59.1%. Its route read 24617, 9916, 9581 and 2871 markers in its first four
passes, against 24260, 9832, 9430 and 3309 for engine-final12, and was stopped
there to free the cores for the top, so it was not judged. Two placement
trials with the blockage and placement densities of 0.56 and 0.55 gave the
same placement as engine-final16, because the placer raised both to 0.61
(GPL-0302).

The flow therefore takes the blockage again, and the bin at (140, 0) um at
61.3% stands in ``signoff/pending``. Run engine-final18 is that flow. Its
synthesis, floorplan, placement, tree and route are engine-final14's, with
the same settings and scripts, and only the ECO stage was run again
(``make ldpc_engine-final FLOW_CORES=8``). The stage made 1 setup and 7 hold
swaps and 2 slew swaps, added no cell and routed no net.

============================== =============== ===============
figure                         engine-final16  engine-final18
============================== =============== ===============
ECO hold swaps                 133             7
setup at SS (ps)               +3.7            +17.0
hold at FF (ps)                +0.4            +0.2
clock insertion at SS (ps)     281.7           231.4
clock skew, port skew (ps)     60.3, 34.7      65.9, 37.9
router markers, DRC, shorts    0, 0, 0         0, 0, 0
IR drop VDD / VSS (%)          0.68 / 0.74     0.68 / 0.74
power (mW)                     110.4           110.5
sign-off                       PASS, 28        PASS, 28
============================== =============== ===============

The hold margin of 0.2 ps at FF is thin. Flat timing reads a block's own hold
paths again with the top's clock at its pin.

Hold margin in the ECO stage, and the rail stacks again (runs engine-final19 and engine-stacks2)
------------------------------------------------------------------------------------------------

Flat timing of top-final10 read hold 0.3 ps short at FF inside two engines, on
paths that engine-final18 met by 0.2 ps alone. The ECO stage's threshold swaps
now aim at ``ECO_HOLD_SWAP_MARGIN`` (5 ps) for hold, and keep setup above the
same margin, while the buffering repair still works to 0. A swap keeps its
footprint, so the margin costs no cell and no route.

Run engine-final19 is the committed flow from synthesis in the release run
(``make signoff FLOW_CORES=7`` from a clean clone of commit 0d3c22b). Its
detailed route reached 0 markers in 15 passes, as engine-final14's did::

    22155 7583 7469 1494 684 439 250 195 149 64 41 29 25 25 0

The stage's report::

    before fast hold wns_ps -2.8 tns_ps -9.3
    eco setup_swaps 1 hold_swaps 88 setup_after_swaps_ps 17.0 hold_after_swaps_ps 4.4
    eco added_cells 0 resized_cells 0 swapped_cells 91 removed_cells 0
    eco rerouted_nets 0

The stage's closing ``drt::check_drc`` over the whole block reads 203 markers,
against 0 at the router's last pass. The same check on the route stage's own
database reads them too (312 on the front end's), and sign-off's routing check,
which leaves out the check's markers at its tile edges, reads 0.

============================== =============== ===============
figure                         engine-final18  engine-final19
============================== =============== ===============
ECO hold swaps                 7               88
setup at SS (ps)               +17.0           +17.0
hold at FF (ps)                +0.2            +4.4
clock insertion at SS (ps)     231.4           231.4
clock skew, port skew (ps)     65.9, 37.9      65.9, 38.0
router markers, DRC, shorts    0, 0, 0         0, 0, 0
IR drop VDD / VSS (%)          0.68 / 0.74     0.68 / 0.74
power (mW)                     110.5           110.4
sign-off                       PASS, 28        PASS, 28
============================== =============== ===============

Trial engine-stacks2 took engine-stacks1 to its end on four threads, beside
the release run: no placement blockage, and the 496 rail-stack shapes under
the two M5 pairs at the corridor's mouth removed after the power grid
(x 107.9 to 114.3 um, y 8.0 to 24.65 um). The route followed engine-final12
and then levelled off::

    24617 9916 9581 2871 1660 1134 885 790 678 570 275 166 153 125 115 107
    107 107 106

It was stopped after the nineteenth pass. The 106 markers of pass 15 lie at
x 92 to 114 um and y 11 to 34 um, in the fan-out below the corridor, 35 of
them shorts and 45 end-of-line keep-outs. The stacks were not the cause, and
the flow keeps the blockage.
