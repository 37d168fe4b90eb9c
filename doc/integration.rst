Integration notes
=================

The decoder reaches the chip as one hardened block, ``ldpc_top``, of about
400 x 345 um (planned) with 67 SRAMs inside. It has three streaming interfaces
on ``core_clk`` (codeword input on the west edge, sector and status outputs on
the east edge) and a register ring node on ``ring_clk`` on the south edge. The
ports, registers and reset behaviour are specified in "Interfaces and
registers", and the design in "Lisburn-LDPC decoder specification". The
figures below are planned or estimated unless they name a run.

Clocks
------

``core_clk`` (1.06 GHz) and ``ring_clk`` (100 MHz, asynchronous to it) enter on
the south edge. Inside, an H-tree drives the partitions, and the top's port
flops hang on an early branch of it. The planned arrivals behind the
``core_clk`` pin are:

=============================== ====================
flops                           insertion (planned)
=============================== ====================
top port flops                  300 to 350 ps
partition flops                 about 400 ps (est.)
any flop                        at most 600 ps
=============================== ====================

The port budgets are met against the mean clock arrival at the port flops. The
chip's clock must therefore reach those flops at the same time as the
neighbours' flops that face them, within the chip's own skew. This means
driving ``core_clk`` into our pin earlier by the port-flop insertion, or
including that insertion in the chip's balancing. The tap-arrival report and
the Liberty model give the figure.

The insertion is kept at or below about 350 ps so that the outputs still meet
their budgets if the chip does not compensate (for ``cw_in_ready``,
943 - 30 - 425 = 488 ps covers insertion, clock-to-output and the output
buffer). The inputs do not. With a minimum input delay of 0 counted from the
pin, every core-clock input would need about the insertion in hold delay, so
the compensation is required for hold.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be driven
asynchronously. Each is synchronized on its own clock in assertion and release,
and every flop behind it is reset synchronously. The chip must therefore:

- keep both clocks running while either reset is low, because the handshakes
  between the domains are reset from both sides
- hold a reset low across at least two rising edges of its clock, so that the
  synchronizer is sure to see it
- expect no transfer on the ports of that domain for the interval that
  "Interfaces and registers" gives, which starts three edges after the reset
  is first sampled

Either reset may be used alone. What each one keeps and discards is given in
"Interfaces and registers", section "Clocks, resets and test".

Register ring
-------------

The decoder is one node of the chip's register daisy chain. It takes words on
``ring_in_*`` from the previous node and passes every word on ``ring_out_*``
one ``ring_clk`` cycle later, in order. The ring master must allow that cycle
in its round trip. The node serves addresses 0x00 to 0x1F, so no other node may
use them. After a reset of either domain the settings are sent to the core
again, and ``CTRL`` bit 1 reads 1 until they have arrived.

Ports and budgets
-----------------

================================ ======= ============= ==================== ============
interface                        edge    clock         input delay          output delay
================================ ======= ============= ==================== ============
``cw_in_*``                      west    ``core_clk``  0 to 425 ps          0 to 425 ps
``sec_out_*``                    east    ``core_clk``  0 to 380 ps          0 to 380 ps
``sts_out_*``                    east    ``core_clk``  0 to 330 ps          0 to 330 ps
``ring_in_*``, ``ring_out_*``    south   ``ring_clk``  0 to 5 ns            0 to 5 ns
``scan_*``                       south   both, shift   0 to 5 ns            0 to 5 ns
``core_rst_n``, ``ring_rst_n``   south   none          asynchronous,
                                                       synchronized inside
================================ ======= ============= ==================== ============

Every port is driven and loaded in the budgets by ``BUFx4_ASAP7_75t_R`` and
10 fF, the clock pins included. The codeword pins lie on the west edge within
the height of the middle band, and the output pins on the east edge within it.
The exact pin positions come from the floorplan scripts in ``flow/``.

Partition budgets
-----------------

Each partition is timed against one set of port budgets, which the four
engine copies share. Every delay counts from the partition's own mean
register arrival (``at_mean_arrival``), and every budget assumes the partition
is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. In the top each port
meets a station flop (``SDFHx1_ASAP7_75t_L`` through an inverter) across the
channel. The maximum delay is 200 ps for every port in ``func`` and 6 ns in
``shift``. The minimum delay is the same in both modes, since hold does not
depend on the period, and differs between SS and FF. TT takes the FF figures.

The minima are derived as set out in the specification, section "Partition
port budgets". The last column gives the derived figure, in which the station
flop's clock stands where the top's clock plan allows, from run
h-budget-flat1 (flat timing of top-final6 with engine-final8 and
frontend-final5) and run h-budget-part1 (each partition alone). A positive
derived minimum leaves 0 in the budget, because the partitions' limits allow
no positive minimum. The test ports meet the top's own pins, whose budgets
have a minimum of 0 from the top's mean, and they were not derived pin by pin.
In flat timing at FF they have at least 50.9 ps of hold slack.

Engine (``ldpc_engine``):

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 9 9 18 20

   * - port group
     - ports
     - delay
     - min SS (ps)
     - min FF (ps)
     - driver and load
     - derived min SS, FF (ps)
   * - load bus
     - ``ld_valid``, ``ld_slot``, ``ld_first``, ``ld_data``, ``ld_syn``
     - input
     - 0
     - 0
     - bus station flop
     - +49.7, +15.7
   * - commands
     - ``cmd_thresh``, ``cmd_limit``, ``cmd_ul_valid``, ``cmd_ul_slot``
     - input
     - 0
     - 0
     - dispatcher and ring bridge flops
     - +104.2, +50.4
   * - credit
     - ``ul_credit``
     - input
     - 0
     - 0
     - bus station flop
     - +49.6, +14.2
   * - unload bus
     - ``ul_valid``, ``ul_data``
     - output
     - -75
     - -55
     - bus station flop behind the OR of the four engines
     - -70.7, -52.3
   * - events
     - ``ev_done_valid``, ``ev_done_slot``, ``ev_done_pass``, ``ev_done_iters``
     - output
     - -105
     - -75
     - dispatcher flop
     - -102.8, -72.5
   * - reset
     - ``core_rst_n``
     - input
     - 0
     - 0
     - core reset synchronizer
     - +117.6, +63.9
   * - test
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - both
     - 0
     - 0
     - top pins and chains
     - not derived

Front end (``ldpc_frontend``):

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 9 9 18 20

   * - port group
     - ports
     - delay
     - min SS (ps)
     - min FF (ps)
     - driver and load
     - derived min SS, FF (ps)
   * - codeword input
     - ``cw_in_valid``, ``cw_in_first``, ``cw_in_data``, ``cw_in_tag``
     - input
     - 0
     - 0
     - codeword station flop, early branch
     - +74.3, +31.1
   * - codeword ready
     - ``cw_in_ready``
     - output
     - 0
     - 0
     - codeword station flop, early branch
     - +68.7, +48.3
   * - sector ready
     - ``sec_out_ready``
     - input
     - 0
     - 0
     - sector station ready flop, early branch
     - +170.8, +81.5
   * - sector output
     - ``sec_out_valid``, ``sec_out_first``, ``sec_out_last``, ``sec_out_data``, ``sec_out_tag``
     - output
     - -35
     - -30
     - sector station skid flop
     - -32.6, -28.0
   * - status ready
     - ``sts_out_ready``
     - input
     - 0
     - 0
     - status station ready flop, early branch
     - +214.0, +113.4
   * - status output
     - ``sts_out_valid``, ``sts_out_tag``, ``sts_out_pass``, ``sts_out_iters``
     - output
     - 0
     - -10
     - status station skid flop
     - +1.9, -5.1
   * - load bus
     - ``ld_valid``, ``ld_slot``, ``ld_first``, ``ld_data``, ``ld_syn``
     - output
     - -110
     - -75
     - bus station flop
     - -107.5, -71.1
   * - unload bus
     - ``ul_valid``, ``ul_data``
     - input
     - 0
     - 0
     - bus station flop
     - +25.7, +5.8
   * - credits
     - ``ul_credit``
     - output
     - -85
     - -60
     - bus station flop
     - -82.5, -57.0
   * - commands
     - ``cmd_ld_*``, ``cmd_ul_*``
     - input
     - 0
     - 0
     - dispatcher flop
     - +100.5, +38.8
   * - events
     - ``ev_ld_start``, ``ev_ld_tag``, ``ev_ul_credit``
     - output
     - -70
     - -60
     - dispatcher flop
     - -69.8, -57.4
   * - reset
     - ``core_rst_n``
     - input
     - 0
     - 0
     - core reset synchronizer
     - +55.6, +19.3
   * - test
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - both
     - 0
     - 0
     - top pins and chains
     - not derived

On the clock of top-final6 itself, whose tap spread and station flops do not
meet the plan yet, the same method gives -149.1 ps (SS) and -94.9 ps (FF) on
the engine's events and -147.8 ps and -122.1 ps on the front end's load bus.
The top's tree must therefore come to its plan before these budgets cover the
flat boundary.

Against these budgets the routed partitions miss hold at their outputs (run
h-budget-part2, OpenSTA on the sign-off netlists and parasitics of
engine-final8 and frontend-final5):

================= ====== ==================== ============================ =============================
partition         corner outputs below 0      worst                        estimate
================= ====== ==================== ============================ =============================
``ldpc_engine``   FF     54 (TNS -356.0 ps)   -16.4 ps at ``ul_data[126]`` 66 BUFx2, 4.8 um2
``ldpc_engine``   SS     0                    met                          none
``ldpc_frontend`` FF     118 (TNS -1954.6 ps) -34.2 ps at ``ld_slot[1]``   231 BUFx2, 16.8 um2
``ldpc_frontend`` SS     26 (TNS -211.2 ps)   -16.8 ps at ``ld_slot[1]``   expected met by the FF repair
================= ====== ==================== ============================ =============================

The estimate counts one ``BUFx2_ASAP7_75t_R`` (0.0729 um2) for each 11.5 ps
missed at FF, before the flow's hold margin. It would take the engine's hold
buffers from 5.70% to 5.81% of its cell area and the front end's from 1.84%
to 2.09%. The front end's misses at SS are on the same ports, and the cells
added for FF give about 1.4 times their FF delay there. Every input meets its
budget on both databases, with at least 15.8 ps (engine) and 6.5 ps (front
end) at FF.

Scan
----

The block has twelve scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``,
numbered as in "Interfaces and registers". The modes are:

========== ============= =============== =============================
mode       ``scan_en``   ``scan_mode``   clocks
========== ============= =============== =============================
``func``   0             0               ``core_clk`` 943 ps
``shift``  1             1               both at 10 ns
========== ============= =============== =============================

In capture ``scan_mode`` stays 1 and ``scan_en`` is 0. Every clock gate is open
during shift. The two reset synchronizers are not on a chain, so both reset
pins should be held high during shift and capture. The chain lengths are
reported by the scan step (planned).

Power and layers
----------------

The block uses M1 to M7 for signals and M8 and M9 for its power straps, which
are fed from a bump array above it. The chip supplies VDD and VSS bumps over the
block and routes no signal across it. The static IR budget of 2.5% per rail
(15.8 mV at 0.63 V) is counted from the bumps and is split into 1.5% for the
top and 1.0% for each partition. The chip's own drop up to the bumps is
outside it.

For IR analysis the block's macros draw 95.6 mW (2.0 mW per RAM 256x128 and
0.8 mW per register file 64x64). Logic power comes from the activity of the
sustained workload run (planned).

Hand-off views
--------------

``make LEVEL-views`` writes a level's views into ``build/views/LEVEL/`` once
the level has been routed, and ``make signoff`` builds every level from a clean
checkout first. The partitions' views were built from runs engine-final1 and
frontend-final2, whose layouts do not pass sign-off yet (``signoff/pending``).
The top was routed once (run top-final1) and its views were not made, since
its tree scripts have been changed after that run.

=============== ================================================================= ====================================
view            content                                                           state
=============== ================================================================= ====================================
GDS             each level, the top with the engine and front-end layouts         partitions built; top routed once
LEF             abstracts of ``ldpc_top``, ``ldpc_engine`` and ``ldpc_frontend``  partitions built
Liberty         timing model of each level at SS, TT and FF                       partitions built
netlist         ``ldpc_top``, ``ldpc_engine`` and ``ldpc_frontend``               partitions built
SPEF            each level at each corner                                         partitions built
SDC             each level in ``func`` and ``shift``, with the partition budgets  in ``constraints/``
H-tree          ``flow/ldpc_top/clock_tree.tcl`` and its tap-arrival report       in the flow, run on routed partitions
flat timing     ``scripts/flat_timing.tcl``, both levels, SS and FF               run on top-final3, misses listed
=============== ================================================================= ====================================

Each Liberty corner is written in a session of its own, because with several
corners loaded every view takes the slow clock-to-output. The SDC used for the
views leaves out the clock port's driving cell, and the view script sets
the output load to zero, because the timing model would otherwise count both
into every arc. With the 10 fF load left in, the front end's fast view read
its ``ld_data`` outputs 12 ps late, so the top passed hold there while flat
timing missed it (``runs/top_clock.rst``). A view keeps one arc per edge, from
the late analysis, so boundary hold at FF reads about 9 ps better in the top's
own sign-off than flat. Flat timing is the check of boundary hold.

Known limits
------------

- The block is not signed off. Figures that rest on the kit's abstract SRAM
  models are estimates.
- The sustained rate of 113 data bits a cycle holds up to about 3.75
  iterations on average at 128 lanes, and bursts of slow codewords cost rate
  that is not won back. At 64 lanes the decoder gives about 70 bits a cycle.
- A codeword that reaches the limit holds its slot for 144 + 576 x 20 =
  11,664 cycles at the reset limit, as long as six codewords at three
  iterations.
- Sectors and status words leave in completion order, so the receiver must
  use the tag.
- A core reset discards every codeword in the decoder, including a sector in
  mid-transfer, so the receiver must discard an unfinished sector when it sees
  ``sec_out_first`` and the DMA must send the lost codewords again.
- While ``ring_rst_n`` is in effect the node passes no words, so ring words for
  other nodes that arrive then are lost.
- The counter snapshot is undefined until the first snapshot has been taken.
- The block is about 1.16:1 rather than 1.2:1 (see the specification, section
  "Floorplan").
