Integration notes
=================

The decoder reaches the chip as one hardened block, ``ldpc_top``, of
389.88 x 362.34 um with four engine partitions, a front-end partition and
67 SRAMs inside. It has three streaming interfaces on ``core_clk`` (codeword
input on the west edge, sector and status outputs on the east edge) and a
register ring node on ``ring_clk`` on the south edge. The ports, registers and
reset behaviour are specified in "Interfaces and registers", and the design in
"Lisburn-LDPC decoder specification".

The block is not signed off (``signoff/pending``). The figures below are those of
run top-final6 and were not updated to run top-final9, the latest top, whose
outline is 389.88 x 333.72 um with the low front end; the figures of every
level of run top-final9 and of its flat timing (run flat-top9) and tap report
(run taps-top9) stand in the README's targets table. Every figure below names
the run that made it. The layout described here is that of run top-final6,
which was built on the views of runs engine-final7 and frontend-final5. Runs
flat-top6 (flat timing) and taps-top6 (tap report) timed that layout on its
sign-off parasitics. Timing figures rest on the kit's SRAM views, which exist
at the typical corner only, so they are estimates.

Outline and pins
----------------

The engines stand above and below a middle band that holds the front end and
the top's station logic:

============== =========== ========================== ===========================
instance       orientation lower left, upper right    note
============== =========== ========================== ===========================
``u_engine0``  R0          (0, 246.51), (190.08,      upper left
                           362.34)
``u_engine1``  MY          (199.80, 246.51),          upper right
                           (389.88, 362.34)
``u_engine2``  MX          (0, 0), (190.08, 115.83)   lower left
``u_engine3``  R180        (199.80, 0), (389.88,      lower right
                           115.83)
``u_frontend`` R0          (124.80, 125.57),          band centre
                           (265.09, 236.81)
============== =========== ========================== ===========================

Signal pins are on three edges, within the band on the west and east:

======================================= ===== ===== ========================
pins                                    edge  layer position (um)
======================================= ===== ===== ========================
``cw_in_*`` (139)                       west  M4    y 127.5 to 234.8
``sec_out_*`` (140)                     east  M4    y 127.5 to 223.1
``sts_out_*`` (17)                      east  M4    y 223.8 to 234.8
``ring_in_*``, ``ring_out_*`` (66)      south M7    x 190.7 to 199.2
clocks, resets, ``scan_*`` (30)         south M5    x 190.9 to 199.2
======================================= ===== ===== ========================

Signals use M1 to M7, so the chip must route nothing over the block. The exact
pin shapes are in the LEF view.

Supply
------

The block is fed from the chip's bumps on M9. Its mesh, from the top down:

- M9: VDD and VSS straps, 0.8 um wide, every 4 um in x over the full height,
  97 of each. They are the block's supply pins, and the chip's bumps must land
  on them.
- M8: strap pairs, 1.6 um wide, about 20 um apart in y, one pair in the middle
  of each band channel. They carry the supply to the rows in the channels,
  where there is no partition below.
- M5 pairs every 5.4 um and the M1 and M2 rails serve the top's own rows, as
  in the partitions.
- Each partition has its supply pins on M6 (0.288 um straps every 5.4 um,
  across its width). The top joins them with via stacks from every M9 strap
  that crosses them, at most four cuts across.

The static IR limit of 2.5% per rail is split between the levels, because their
drops add. The top's sign-off feeds the M9 straps over their whole length, so
the chip's own drop up to the straps is outside the block's 2.5%.

=================== ====== ================ ==================================
level               share  VDD / VSS        run
=================== ====== ================ ==================================
top                 1.5%   1.10% / 1.37%    top-final6
engine              1.0%   1.44% / 1.22%    engine-final8 (open)
front end           1.0%   0.52% / 0.59%    frontend-final4
=================== ====== ================ ==================================

At the sustained workload the whole block draws 486.0 mW at TT (run
top-final6). Of this, 477.3 mW is in the five partitions, as their own sign-off
runs give it, and 8.7 mW in the top's own cells. An engine draws 111.0 mW
(engine-final8) and the front end 32.3 mW (frontend-final4). For IR analysis
each RAM 256x128 draws 2.0 mW and each register file 64x64 0.8 mW, 95.6 mW in
all.

Clocks
------

``core_clk`` enters on M5 at x = 194.9 um on the south edge, and ``ring_clk``
at x = 190.9 um. ``ring_clk`` has its own small tree in the top. Each pin is
modelled as driven by ``BUFx4_ASAP7_75t_R``.

Behind ``core_clk`` an H-tree runs to one tap per partition. A buffer at the
pin drives the trunk up the centre channel to the mouth of the lower band
channel. There two buffers drive the arms, a branch of three delay buffers and
a buffer drives the front end's tap, and the top's own two trees start. Each
arm ends in a buffer midway between two engines, which drives both their taps.
The routed lengths by layer (run taps-top6):

============================ =================== =================================
net                          taps                routed length (um)
============================ =================== =================================
``clock_htree_trunk_net``    all five            M7 113.2, M6 11.3, M2 to M5 2.0
``clock_htree_west_arm``     engines 0 and 2     M6 100.4, M7 61.2
``clock_htree_east_arm``     engines 1 and 3     M2 67.0, M3 56.3, M4 26.6,
                                                 M7 14.5, M6 6.0
``clock_htree_west_tap``     engines 0 and 2     M5 130.8
``clock_htree_east_tap``     engines 1 and 3     M5 126.9
front-end branch             front end           M2 to M5 6.2
============================ =================== =================================

The east arm runs mostly on M2 to M4 under the M7 blockage over the front end's
side pins, and its taps come 33 ps after the west ones. Late arrivals at the
taps, with the 5% derate (run taps-top6):

============== ========= =========
tap            SS (ps)   FF (ps)
============== ========= =========
``u_engine0``  168.9     132.1
``u_engine1``  201.3     162.6
``u_engine2``  169.0     132.1
``u_engine3``  202.8     164.1
``u_frontend`` 182.8     117.3
spread         33.9      46.7
============== ========= =========

Behind their taps the engines' flops come 186 to 319 ps later at SS and the
front end's 197 to 253 ps, and the top's own flops sit at 371.5 to 509.6 ps
from the pin. Root to the latest flop is 522.1 ps at SS and 418.1 ps at FF,
within 600 ps. The skew across the hierarchy is 167.2 ps at SS and 174.5 ps at
FF against 100 ps, most of it inside the engine (run flat-top6).

What the chip's clock must do at ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from a reference register of the top, the one whose
arrival lies nearest the mean of the top's flops. At SS that is 407.6 ps behind
the pin (midway between its early 374.9 ps and late 440.2 ps), and at FF
284.9 ps (263.2 and 306.5 ps). The 433 flops of the streaming ports sit at
371.5 to 414.5 ps (SS) and 256.9 to 301.1 ps (FF), late (run taps-top6). The
hand-off SDC names the reference register.

The chip must therefore bring ``core_clk`` to the top's pin early by that insertion,
or count it in its own balancing, so that the top's reference register is clocked
together with the flops that face the top's ports. The top's outputs would still meet their
budgets if the chip did not compensate, since for ``cw_in_ready``
943 - 30 - 425 = 488 ps covers the insertion, clock-to-output and the output
buffer. The inputs would not. Their minimum input delay is 0 against the
reference register, and counted from the pin every core-clock input would need
about the insertion in hold delay.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be driven
asynchronously. Each is synchronized on its own clock in assertion and release,
and every flop behind it is reset synchronously. Let edge ``k`` be the first
edge of the domain's clock that samples the pin low, and ``m`` the first that
samples it high again.

- Core reset alone. Transfers on ``cw_in``, ``sec_out`` and ``sts_out`` may
  complete up to edge ``k + 2``, and none completes from ``k + 3`` through
  ``m + 2``, because ``cw_in_ready``, ``sec_out_valid`` and ``sts_out_valid``
  are held low. Every codeword in the decoder is discarded, including a
  partial input codeword and a sector in mid-transfer, whose ``sec_out_last``
  never comes. ``cw_in_ready`` is high again by edge ``m + 8``. The ring
  registers and a pending snapshot request are kept, and the settings are sent
  to the core again.
- Ring reset alone. Ring words that arrive at edges ``k + 2`` through
  ``m + 1`` leave as idle words, the word at ``m + 2`` passes unserved, and the
  first word served is the one at ``m + 3``. The ring registers return to
  their reset values and a pending snapshot request is cleared. Codewords in
  the core finish with their settings, new loads wait until the reset values
  have arrived, and the core's counters keep counting.

The chip must keep both clocks running while either reset is low, because the
handshakes between the domains are reset from both sides. The ring reset must
be held low for at least four ``ring_clk`` cycles. The edge rules are given in
full in "Interfaces and registers", section "Clocks, resets and test".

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
10 fF.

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

The block has twelve chains, which shift at 100 MHz with both clocks at 10 ns,
``scan_en`` = 1 and ``scan_mode`` = 1. In capture ``scan_mode`` stays 1 and
``scan_en`` is 0. Every clock gate is open during shift. The two reset
synchronizers are on no chain, so both reset pins should be held high during
shift and capture. The chains, as traced and shifted by ``make scan-shift`` on
the final netlists of top-final6:

========== ================================= ======== ==========
chain      content                           flops    output
========== ================================= ======== ==========
0, 1       ``u_engine0`` chains 0 and 1      1,248,   as input,
                                             1,249    inverted
2, 3       ``u_engine1``, likewise           same     same
4, 5       ``u_engine2``, likewise           same     same
6, 7       ``u_engine3``, likewise           same     same
8, 9       ``u_frontend`` chains 0 and 1     3,821,   inverted,
                                             3,599    inverted
10         the top's ``core_clk`` flops      1,671    inverted
11         the top's ``ring_clk`` flops      106      as input
========== ================================= ======== ==========

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The flops are stitched
by location, so their order within a chain follows the placement and is given
by the netlist.

Hand-off views
--------------

``make views`` writes the views of every level into ``build/views/LEVEL/`` from
the level's final database, and ``make LEVEL-views`` those of one level. They
are made after ``make signoff``, which builds every level from a clean
checkout.

================================= ==================================================
file                              content
================================= ==================================================
``LEVEL.gds``                     layout; the top's holds the partitions' layouts,
                                  which must equal their own ``LEVEL.gds``
``LEVEL.lef``                     abstract: pins, supply pins, an obstruction on
                                  each layer that the level uses
``LEVEL_slow.lib``,               timing model at SS, TT and FF, from the routed
``_typical.lib``, ``_fast.lib``   block with its extracted parasitics
``LEVEL_slow.spef`` and so on     parasitics of the level's own nets
``LEVEL.v``                       netlist after the last stage; the top's names
                                  ``u_engine0`` to ``u_engine3`` and ``u_frontend``
``LEVEL_func.sdc``,               the constraints of each mode as plain SDC
``LEVEL_shift.sdc``
================================= ==================================================

- Each Liberty corner is written in a session of its own, because with several
  corners loaded every view takes the slow clock-to-output. The top's session
  at each corner reads the partitions' views of that corner.
- The SDC for a Liberty view leaves out the ports' driving cell, and the view
  script sets the output load to zero, because the timing model would
  otherwise count both into every arc.
- The kit has one set of extraction rules, so the three SPEF files of a level
  hold the same extraction. Its values are those of the sign-off extraction
  (compared on frontend-final5, apart from the form of the names).
- The port budgets of the SDC count from the mean register arrival, so each mode
  is read on the final database with its parasitics and written out with the
  reference register that it chose (``flow/lib/view_sdc.tcl``). The reasons for
  its exceptions are in the constraints that it was written from. Read back on
  the top's netlist and SPEF at SS, the plain SDC gave the same hold as the
  constraints it came from in both modes, and setup within 0.7 ps (+19.7 against
  +20.4 ps in ``func``), since the session that wrote it chose its reference
  register on the database (run views-top6).
- The netlist is checked to hold its level alone, and the top's to name its five
  partitions. The engine's one netlist serves all four engine instances.

``make views`` was run on the databases at hand (run views-top6: engine-final8,
frontend-final5 and top-final6). Every view was written except the top's GDS,
whose check failed as it should: top-final6 merged engine-final7's layout, and
the engine's database is now engine-final8's::

   view_gds: ldpc_frontend in .../ldpc_top/base/6_final.gds is the layout of build/views/ldpc_frontend/ldpc_frontend.gds
   view_gds: .../ldpc_top/base/6_final.gds: ldpc_engine differs from build/views/ldpc_engine/ldpc_engine.gds in its instances, shapes

The views must therefore be made again once the top has been built on the final
partitions.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- Liberty. Each output arc has one delay table, from the late analysis, so the
  level above reads the output's hold late. Setup arcs come from the late
  analysis and hold arcs from the early one. Both are single values, taken with
  a sharp edge at the pin, so a slow edge from the level above is not seen:
  ``sec_out_ready`` reaches the front end with a 101 ps edge, which slows its
  first buffer by about 48 ps, and its setup reads +50.3 ps through the view
  against -18.9 ps flat (SS, run flat-top6). The arcs already carry the 5%
  derates of the level's own constraints, and a derate set at the level above
  comes on top. Paths through the SRAMs rest on their typical-only views with a
  10% derate, so they are estimates, and the Liberty comment says so. The clock
  tree path arcs are no insertion figure: the top's slow view gives 144 to
  180 ps, about its taps, against 371.5 to 509.6 ps at its flops (run
  views-top6). The insertion is given by the tap report.
- LEF. The obstructions cover each used layer whole, so nothing routes over a
  level on those layers. There are no antenna figures.
- SPEF. Only the level's own nets, with a partition's pins as instance pins in
  the level above.
- Netlist. No supply connections, and none of the physical cells (taps, fill,
  decap).
- GDS. The kit's SRAM and register-file cells are empty, because the kit has no
  layout for them.
- SDC. The reference registers are named by their place in this netlist, so the
  files serve this netlist only.

How much the Liberty views miss at the partitions' boundaries is measured by
flat timing, below. Flat timing, not the top's own sign-off, is therefore the
check of every path that crosses a boundary.

Flat timing
-----------

``make flat-timing`` times the whole hierarchy in ``sta`` at SS and FF in both
modes, from every level's netlist and parasitics, one partition SPEF read for
each instance with ``read_spef -path``. It reads the sign-off folders under
``build/signoff/full_LEVEL`` by default. To run it from the views:

.. code-block:: sh

   make flat-timing FLAT_VIEWS=build/views

Each run first times the top through the partitions' Liberty views, as the top's
own sign-off does, and writes the slack at every partition pin. The flat run
then reports setup, hold, root to flop and the skew across the hierarchy, the
hold through each partition's pins, and a table of every partition pin with the
views' slack beside the flat one (``build/flat_timing/MODE_CORNER/boundary.txt``).
A missing file, an unread SPEF or an unparsed line fails the run.
``make tap-spread`` reads the top with the partitions' views for the taps and
the arms, and quotes the flat run's clock arrivals, so it follows
``make flat-timing``.

From the views, flat timing was run once at SS in ``func`` (run flat-views1, on
the views of run views-top6). Because the engine's views there are
engine-final8's, under a top built on engine-final7, its figures describe no
layout that will be handed over: hold -22.1 ps at ``u_engine0/ev_done_iters[2]``
(-14.0 ps through the views) and setup -18.9 ps at ``u_frontend/sec_out_ready``.

Run flat-top6 (top-final6 on engine-final7 and frontend-final5, sign-off
parasitics):

======================================= ================= =================
item                                    SS                FF
======================================= ================= =================
setup, ``func``                         -33.5 ps          +167.3 ps
setup, ``shift``                        +590.0 ps         +762.0 ps
hold, both modes                        -8.0 ps           -10.8 ps
worst hold through a partition's pins   -8.0 ps           -10.8 ps
                                        (``u_engine0``)   (``u_engine0``,
                                                          ``u_frontend``)
root to flop                            522.1 ps          418.1 ps
skew across the hierarchy               167.2 ps          174.5 ps
======================================= ================= =================

The worst setup path is the engine's own (engine-final7 missed by 33.5 ps
alone). Hold is the same in both modes, because it does not depend on the
period.

The boundary report sets the slack through each of the 1,932 partition pins, as
the top's own timing read it through the views, beside the flat slack:

=============================================== ================== ==================
item (``func``)                                 SS                 FF
=============================================== ================== ==================
worst top timing through the views              setup +20.4 ps,    hold -5.8 ps
                                                hold -0.5 ps
pins with flat hold below 0                     1 (0 of them below 72 (8 of them below
                                                0 through the      0 through the
                                                views)             views)
pins with flat setup below 0                    1 (none through    none
                                                the views)
views better than flat, hold                    up to 40.1 ps      up to 22.5 ps
views better than flat, hold, flat under 50 ps  up to 17.9 ps      up to 11.8 ps
views better than flat, setup                   up to 104.7 ps     up to 69.8 ps
views worse than flat, hold                     up to 64.5 ps      up to 42.9 ps
=============================================== ================== ==================

- The worst boundary hold paths are ``u_engine0/ev_done_iters[5]`` into the
  dispatcher, -8.0 ps flat against -0.5 ps through the views (SS) and -10.8 ps
  against -5.8 ps (FF), and the front end's ``ld_valid[2]`` and ``ld_data``
  outputs into the bus station, down to -10.8 ps flat and -0.9 ps through the
  views (FF). At FF 72 pins fail flat, 67 of them front-end outputs, and the
  views read 64 of them as met, 5.0 to 11.0 ps better than flat, because the
  output arcs are late ones.
- The one setup miss at a boundary is ``u_frontend/sec_out_ready`` at SS,
  -18.9 ps flat against +50.3 ps through the view, from the slow edge described
  above.
- The largest differences are at pins with hundreds of ps to spare, such as
  ``ld_data`` into ``u_engine2`` (setup) and the scan pins (hold).

Known limits
------------

- The block is not signed off, and the misses above stand in
  ``signoff/pending``.
- The sustained rate of 113 data bits a cycle holds up to about 3.75
  iterations on average at 128 lanes, and bursts of slow codewords cost rate
  that is not won back.
- A codeword that reaches the limit holds its slot for 144 + 576 x 20 =
  11,664 cycles at the reset limit, as long as six codewords at three
  iterations.
- Sectors and status words leave in completion order, so the receiver must
  use the tag.
- A core reset discards every codeword in the decoder, so the receiver must
  discard an unfinished sector when it sees ``sec_out_first`` and the DMA must
  send the lost codewords again.
- While ``ring_rst_n`` is in effect the node passes no words, so ring words for
  other nodes that arrive then are lost.
- The counter snapshot is undefined until the first snapshot has been taken.
- The block is 1.076:1 rather than 1.2:1, because the front end is taller than
  planned (specification, section "Floorplan").
