Integration notes
=================

The decoder reaches the chip as one hardened block, ``ldpc_top``, of
389.88 x 333.72 um (1.168:1). It holds four engine partitions, a front-end
partition and 67 SRAMs. It has three streaming interfaces on ``core_clk``
(codeword input on the west edge, sector and status outputs on the east edge)
and a register ring node on ``ring_clk`` on the south edge. The ports,
registers and reset behaviour are specified in "Interfaces and registers", and
the design in "Lisburn-LDPC decoder specification".

The figures below come from runs engine-final16 (SIGNOFF PASS), frontend-final9
(SIGNOFF PASS) and top-final9 (SIGNOFF FAIL, 23 checks pass), from the flat
timing of run flat-top9 and from the tap report of run taps-top9. Every figure
names the run that made it. The later runs engine-final18, frontend-final10,
top-final10, flat-top10 and taps-top10 are not yet carried into these notes.
Their figures stand in the README's targets table and in
``runs/top_route.rst``. The outline, pins and supply hookup did not change. The block is not signed off, and each miss stands
in ``signoff/pending``. Timing rests on the kit's SRAM views, which exist at the
typical corner only, so every timing figure is an estimate.

Outline and pins
----------------

The engines stand above and below a middle band that holds the front end and
the top's station logic (run top-final9):

============== =========== ==================== ==================== ============
instance       orientation lower left (um)      upper right (um)     place
============== =========== ==================== ==================== ============
``u_engine0``  R0          (0, 218.97)          (190.08, 333.72)     upper left
``u_engine1``  MY          (199.80, 218.97)     (389.88, 333.72)     upper right
``u_engine2``  MX          (0, 0)               (190.08, 114.75)     lower left
``u_engine3``  R180        (199.80, 0)          (389.88, 114.75)     lower right
``u_frontend`` R0          (102.91, 124.48)     (287.00, 209.26)     band centre
============== =========== ==================== ==================== ============

The centre channel is 9.72 um wide, and the band channels are 9.73 um (below
the band) and 9.71 um (above it). Signal pins are on three edges, and the side
pins lie at the heights of the front end's own side pins (pin centres, run
top-final9):

======================================= ===== ===== ========================
pins                                    edge  layer position (um)
======================================= ===== ===== ========================
``cw_in_*`` (139)                       west  M4    y 134.22 to 199.60
``sec_out_*`` (140)                     east  M4    y 134.22 to 192.44
``sts_out_*`` (17)                      east  M4    y 192.88 to 199.60
``ring_in_*``, ``ring_out_*`` (66)      south M7    x 190.67 to 199.18
clocks, resets, ``scan_*`` (30)         south M5    x 190.86 to 199.21
======================================= ===== ===== ========================

The top routes signals on M2 to M7 and its supply on M8 and M9, so the chip
can route nothing over the block. Over the partitions the top blocks M6 and
routes on M7 only. The partitions use M1 to M6, with every pin on M5 or M6.
The exact pin shapes are in the LEF view.

Supply
------

The block takes its supply from the chip on M9. Its mesh, from the top down
(run top-final9):

- M9: VDD and VSS straps, 0.8 um wide over the full height, each net every
  4 um in x (VDD centred at x = 3.6 + 4k um, VSS at x = 2.0 + 4k um), 97 of
  each. They are the block's supply pins, and the chip's grid or bumps must
  connect to them.
- M8: strap pairs, 1.6 um wide with 1.6 um between them, every 18.904 um in y.
  The pitch is set so that one pair lies in the middle of each band channel
  (at y = 117.21 and 211.73 um), because the M5 straps of the rows there
  reach the mesh only through M8.
- The top's own rows have M1 and M2 rails and M5 pairs every 5.4 um from
  x = 1.5 um, joined to M8 by stacks at most four cuts across.
- Each partition has its supply pins on M6, straps of 0.288 um every 5.4 um in
  y across its full width (66 per net on the engine, 48 on the front end). The
  top joins every M9 strap to each M6 pin that it crosses by a via stack at
  most four cuts across.

The static IR limit of 2.5% per rail is shared between the levels, because
their drops add. Sign-off feeds each level at its own pins with ideal supplies
(the top at its 97 M9 straps per net, a partition at its M6 pins), so the
chip's own drop up to the M9 straps is outside these figures.

=================== ====== ================ ==================================
level               share  VDD / VSS        run
=================== ====== ================ ==================================
top                 1.5%   1.68% / 2.05%    top-final9 (open)
engine              1.0%   0.68% / 0.74%    engine-final16
front end           1.0%   0.59% / 0.52%    frontend-final9
=================== ====== ================ ==================================

The top's drop peaks at ``clock_core_west_far_51`` (VDD) and
``clock_core_west_far_11`` (VSS), two of the 66 buffers that the clock step
gives the west tree's far flops. They stand together in the station rows of the
upper band channel (run top-final9).

At the sustained workload (``test=workload``, TT) the block draws 482.9 mW (run
top-final9). Of this, 473.4 mW is in the five partitions, 110.4 mW for each
engine (run engine-final16) and 31.8 mW for the front end (run
frontend-final9), and 9.5 mW in the top's own cells. The activity comes from a
simulation without cell delays, so glitch power is left out. For IR analysis
each RAM 256x128 draws 2.0 mW and each register file 64x64 0.8 mW, 95.6 mW in
all. The SRAMs' power is only what their Liberty views and these figures give,
so power and IR drop are estimates.

Clocks
------

``core_clk`` enters on M5 at x = 194.94 um on the south edge, in the centre
channel, and ``ring_clk`` on M5 at x = 190.86 um. The constraints model each
pin as driven by ``BUFx4_ASAP7_75t_R``. ``ring_clk`` has its own small tree in
the top.

Behind ``core_clk`` an H-tree runs to one tap per partition:

- A ``BUFx24_ASAP7_75t_SL`` on a short row at the foot of the centre channel
  takes the pin's load and drives the trunk up the channel on M7 to the mouth,
  the middle of the lower band channel.
- Two mouth buffers drive the west and east arms along the band channel on M6
  and up on M7 to a node halfway between each pair of engine taps. Each node
  drives its two taps over equal M7 wires that drop onto the engines' M5 clock
  pins. The H's buffers are ``BUFx12f_ASAP7_75t_SL``.
- The front-end branch starts at the mouth. Delay buffers are added until its
  tap leads the mean of the engine taps by 16 ps on the tree's own estimate.
- The top's own flops hang on three roots at the mouth. The 433 flops on the
  streaming ports' paths have a root that is matched to the partitions'
  registers, and the others hang on a west and an east root with repeaters at
  most 50 um apart. A flop more than 40 um from its leaf buffer gets a buffer
  of its own.

Routed lengths by layer on the sign-off parasitics (run taps-top9):

============================ =================== =================================
net                          taps                routed length (um)
============================ =================== =================================
``core_clk`` (pin to trunk)  all five            M7 6.5, M2 to M6 1.4
``clock_htree_trunk_net``    all five            M7 111.9, M2 to M6 4.8
``clock_htree_west_arm``     engines 0 and 2     M6 100.4, M7 46.4, M2 to M5 0.6
``clock_htree_east_arm``     engines 1 and 3     M6 99.0, M7 47.9, M2 to M5 0.4
``clock_htree_west_tap``     engines 0 and 2     M7 103.4, M5 and M6 1.6
``clock_htree_east_tap``     engines 1 and 3     M7 103.4, M5 and M6 1.8
front-end branch (3 nets)    front end           M7 4.0, M2 to M6 3.6
============================ =================== =================================

Arrivals at the taps, with the 5% derate (run taps-top9). The spread is judged
at SS:

============== =============== ================ =============== ================
tap            SS late (ps)    SS early (ps)    FF late (ps)    FF early (ps)
============== =============== ================ =============== ================
``u_engine0``  175.3           153.6            133.8           117.7
``u_engine1``  182.4           160.2            139.9           123.3
``u_engine2``  176.1           154.4            134.6           118.5
``u_engine3``  183.6           161.3            141.1           124.4
``u_frontend`` 177.9           153.1            115.1           100.1
spread         8.3                              26.0
============== =============== ================ =============== ================

Behind the taps the registers come at these times (late arrivals):

================================ ================== ================== ====================
registers                        SS (ps)            FF (ps)            run
================================ ================== ================== ====================
engine, behind its tap           240.7 to 288.9     132.3 to 195.5     flat-top9
front end, behind its tap        208.1 to 243.8     135.4 to 179.8     flat-top9
top's 1,673 core-clock flops,    396.7 to 468.6     239.0 to 320.2     taps-top9
from the pin
every core-clock flop, from the  386.0 to 472.5     239.0 to 336.5     flat-top9
pin
================================ ================== ================== ====================

Root to the latest flop is 472.5 ps at SS and 336.5 ps at FF, within 600 ps,
and the skew across the hierarchy is 86.5 ps at SS and 97.5 ps at FF, within
100 ps (run flat-top9). On its own the engine has 60.3 ps of clock skew at SS
(run engine-final16) and the front end 41.0 ps (run frontend-final9). Their
mean register arrivals are given under "Partition budgets". The engine's
insertion is about 50 ps above that of engine-final14, because the ECO stage's
hold swaps of engine-final16 took 56 of its tree buffers to slower flavours.
Since commit 9eb96d0 the stage leaves cells that drive a clock net alone, and
no completed run has used it yet.

What the chip's clock must do at ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets count from a reference register, the core-clock
register whose arrival lies nearest the mean of the top's flops. The hand-off
SDC names it:

============================== ============================ ============================
item (run taps-top9)           SS                           FF
============================== ============================ ============================
reference register             ``u_sec_station/``           ``u_sts_station/``
                               ``out_data[20]``             ``out_data[2]``
its arrival, early and late    380.2 and 442.3 ps           252.1 and 290.3 ps
mean of the top's flops        411.3 ps                     271.2 ps
433 port flops                 426.1 to 448.7 ps            289.7 to 310.4 ps
============================== ============================ ============================

The chip must therefore bring ``core_clk`` to the pin early by about that
insertion, or count it in its own balancing, so that the reference register is
clocked together with the chip's flops that face the block's ports. Counted
from the pin neither direction meets its budget. For ``cw_in_ready``
943 - 30 - 425 = 488 ps must cover the insertion, the clock-to-output and the
path to the pin, and the port flops alone sit up to 448.7 ps behind the pin at
SS. Every core-clock input has a minimum input delay of 0 against the
reference register, so counted from the pin each would need about the
insertion in hold delay.

``ring_clk`` is handled in the same way. Its budgets count from the mean of
the ring flops, 142.8 ps behind the pin at SS and 98.3 ps at FF (run
top-final9).

The period is 943 ps in ``func`` and 10 ns in ``shift`` for both clocks. The
constraints carry 30 ps of setup and 8 ps of hold uncertainty on each clock, in
addition to the 5% derates, so jitter and the chip's own skew to the block's
pin must fit within them.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be driven
asynchronously. Each is synchronized on its own clock in assertion and
release, and every flop behind it is reset synchronously. The constraints
bound each pin to one period of its clock and check no hold on it. Let edge
``k`` be the first edge of the domain's clock that samples the pin low, and
``m`` the first that samples it high again.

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

Both clocks should run while either reset is low, because each reset reaches
the handshake flops of the other domain through a synchronizer on that
domain's clock. The ring reset must be held low for at least four
``ring_clk`` cycles while ``core_clk`` runs. The edge rules are given in full
in "Interfaces and registers", section "Clocks, resets and test".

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

Every budget counts from the mean arrival of its clock's registers in the top,
and every port is driven and loaded by ``BUFx4_ASAP7_75t_R`` and 10 fF:

========================================== ======= ============= ============ ============
ports                                      edge    clock         ``func``     ``shift``
========================================== ======= ============= ============ ============
``cw_in_*``, both directions               west    ``core_clk``  0 to 425 ps  0 to 5 ns
``sec_out_*``, both directions             east    ``core_clk``  0 to 380 ps  0 to 5 ns
``sts_out_*``, both directions             east    ``core_clk``  0 to 330 ps  0 to 5 ns
``ring_in_*``, ``ring_out_*``              south   ``ring_clk``  0 to 5 ns    0 to 5 ns
``scan_in[10:0]``, ``scan_out[10:0]``      south   ``core_clk``  0 to 425 ps  0 to 5 ns
``scan_in[11]``, ``scan_out[11]``          south   ``ring_clk``  0 to 425 ps  0 to 5 ns
``scan_en``, ``scan_mode``                 south   both          held at 0    held at 1
``core_rst_n``, ``ring_rst_n``             south   own clock     one period   one period
========================================== ======= ============= ============ ============

In ``func`` the scan inputs carry no data to any register, because every scan
flop takes D while ``scan_en`` is 0, so their setup is not checked. Their hold
is checked.

Partition budgets
-----------------

Each partition is timed against one set of port budgets, which the four
engine copies share. Every delay counts from the partition's own mean register
arrival (``at_mean_arrival core_clk``), which lies 281.7 ps (SS), 207.9 ps (TT)
and 167.8 ps (FF) behind the engine's clock pin (run engine-final16) and
237.3, 178.4 and 148.8 ps behind the front end's (run frontend-final9). Every
port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF, the driver and
load of the top's pins. In the top a partition port meets a station flop
across the channel instead, and why the same driver and load stand for that
flop is not derived anywhere in the repository.

The maximum delay is the same for every port, 200 ps in ``func``. The top's
side of an input takes about 140 ps, which is the station flop's
clock-to-output with derate (about 90 ps), its driver and up to 40 um of wire
(about 30 ps) and the tap skew (about 20 ps). An output needs about 110 ps for
the wire, the station flop's setup (about 55 ps) and the skew. Both directions
get 200 ps, which leaves the partition 943 - 200 - 30 = 713 ps. In ``shift``
the maximum is 6 ns, the top pins' 5 ns and up to 1 ns of wiring in the top.

The minimum delay is the same in both modes, and the outputs have one figure
for SS and one for FF. TT and any session that loads both corners take the FF
figures. The minima were derived from flat timing of run top-final6 on
engine-final8 and frontend-final5 (run h-budget-flat1) and each partition
alone (run h-budget-part1), pin by pin, with the station flop's clock moved to
the worst place that the top's clock plan allowed (specification, section
"Partition port budgets"). Each group takes the lowest pin over the four
engines, rounded down to 5 ps. The flat hold slack of each group on the
current layout is given beside it (run flat-top9, worst pin).

Engine (``ldpc_engine``):

.. list-table::
   :header-rows: 1
   :widths: 15 15 13 14 27 16

   * - port group
     - delay (ps)
     - top side
     - reference, driver, load
     - derivation of the minimum
     - flat hold, SS and FF (ps)
   * - load bus: ``ld_valid``, ``ld_slot``, ``ld_first``, ``ld_data``,
       ``ld_syn``
     - input, max 200 or 6,000, min 0
     - bus station flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +49.7 (SS) and +15.7 (FF). An input keeps 0, because the
       station flop's clock-to-output exceeds the insertion difference and
       the partitions' limits allow no positive minimum.
     - +121.5, +30.9
   * - commands: ``cmd_thresh``, ``cmd_limit``, ``cmd_ul_valid``,
       ``cmd_ul_slot``
     - input, max 200 or 6,000, min 0
     - dispatcher and ring bridge flops
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +104.2 and +50.4, kept at 0 as for the load bus.
     - +181.5, +45.4
   * - credit: ``ul_credit``
     - input, max 200 or 6,000, min 0
     - bus station flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +49.6 and +14.2, kept at 0.
     - +180.1, +55.7
   * - unload bus: ``ul_valid``, ``ul_data``
     - output, max 200 or 6,000, min -75 (SS), -55 (FF)
     - bus station flop behind the OR of the four engines
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at -70.7 and -52.3. An output holds its data past the mean
       arrival for as long as the station flop may clock after it, with the
       OCV window and the flop's hold time.
     - +112.5, +61.5
   * - events: ``ev_done_valid``, ``ev_done_slot``, ``ev_done_pass``,
       ``ev_done_iters``
     - output, max 200 or 6,000, min -105 (SS), -75 (FF)
     - dispatcher flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at -102.8 and -72.5, as for the unload bus.
     - +83.0, +23.3
   * - reset: ``core_rst_n``
     - input, max 200 or 6,000, min 0
     - core reset synchronizer
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +117.6 and +63.9, kept at 0.
     - +237.3, +61.7
   * - test: ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - both, max 200 or 6,000, min 0
     - the top's pins
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Not derived pin by pin. These ports meet the top's own pins, whose
       minimum is 0 from the top's mean arrival.
     - +173.9, +73.2 (``scan_in``) and +294.6, +185.4 (``scan_out``)

Front end (``ldpc_frontend``):

.. list-table::
   :header-rows: 1
   :widths: 15 15 13 14 27 16

   * - port group
     - delay (ps)
     - top side
     - reference, driver, load
     - derivation of the minimum
     - flat hold, SS and FF (ps)
   * - codeword input: ``cw_in_valid``, ``cw_in_first``, ``cw_in_data``,
       ``cw_in_tag``
     - input, max 200 or 6,000, min 0
     - codeword station flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +74.3 (SS) and +31.1 (FF), kept at 0 like every input.
     - +210.7, +99.2
   * - codeword ready: ``cw_in_ready``
     - output, max 200 or 6,000, min 0
     - codeword station flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +68.7 and +48.3. A positive minimum is beyond the limits,
       so 0.
     - +199.9, +103.1
   * - sector ready: ``sec_out_ready``
     - input, max 200 or 6,000, min 0
     - sector station ready flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +170.8 and +81.5, kept at 0.
     - +314.9, +161.4
   * - sector output: ``sec_out_valid``, ``sec_out_first``,
       ``sec_out_last``, ``sec_out_data``, ``sec_out_tag``
     - output, max 200 or 6,000, min -35 (SS), -30 (FF)
     - sector station skid flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at -32.6 and -28.0, rounded down to 5 ps.
     - +10.2, -1.6
   * - status ready: ``sts_out_ready``
     - input, max 200 or 6,000, min 0
     - status station ready flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +214.0 and +113.4, kept at 0.
     - +276.3, +138.1
   * - status output: ``sts_out_valid``, ``sts_out_tag``, ``sts_out_pass``,
       ``sts_out_iters``
     - output, max 200 or 6,000, min 0 (SS), -10 (FF)
     - status station skid flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +1.9 and -5.1. The positive SS figure gives 0, and the FF
       figure is rounded down to -10.
     - +45.1, +22.0
   * - load bus: ``ld_valid``, ``ld_slot``, ``ld_first``, ``ld_data``,
       ``ld_syn``
     - output, max 200 or 6,000, min -110 (SS), -75 (FF)
     - bus station flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at -107.5 and -71.1, rounded down to 5 ps.
     - +32.8, -9.1
   * - unload bus: ``ul_valid``, ``ul_data``
     - input, max 200 or 6,000, min 0
     - bus station flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +25.7 and +5.8, kept at 0.
     - +178.3, +39.2
   * - credits: ``ul_credit``
     - output, max 200 or 6,000, min -85 (SS), -60 (FF)
     - bus station flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at -82.5 and -57.0, rounded down to 5 ps.
     - +38.0, +9.9
   * - commands: ``cmd_ld_*``, ``cmd_ul_*``
     - input, max 200 or 6,000, min 0
     - dispatcher flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +100.5 and +38.8, kept at 0.
     - +266.2, +91.9
   * - events: ``ev_ld_start``, ``ev_ld_tag``, ``ev_ul_credit``
     - output, max 200 or 6,000, min -70 (SS), -60 (FF)
     - dispatcher flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at -69.8 and -57.4, rounded down to 5 ps.
     - +60.9, -2.5
   * - reset: ``core_rst_n``
     - input, max 200 or 6,000, min 0
     - core reset synchronizer
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +55.6 and +19.3, kept at 0.
     - +215.3, +66.4
   * - test: ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - both, max 200 or 6,000, min 0
     - the top's pins
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Not derived pin by pin, as for the engine.
     - +172.7, +91.7 (``scan_in``) and +223.1, +120.4 (``scan_out``)

The top holds ``scan_en`` and ``scan_mode`` constant in both modes, so flat
timing times no path through those partition pins. Each partition alone times
``scan_en`` in ``func`` against its 200 ps budget, and the front end's worst
setup path (+1.9 ps, run frontend-final9) starts there.

The derivation assumed the clock plan of the specification, in which the
codeword station and the ready flops of the output stations hang on an early
branch at 370 ps. In run top-final9 their root is matched to the partitions'
registers instead, and the minima were not derived again on that tree. Flat
timing is therefore the check of these budgets, and in run flat-top9 it misses
hold at FF on three of the front end's output groups (above).

Scan
----

The block has twelve chains, which shift at 100 MHz with both clocks at 10 ns,
``scan_en`` = 1 and ``scan_mode`` = 1. In capture ``scan_mode`` stays 1 and
``scan_en`` is 0. No logic reads ``scan_mode`` in this revision, so the
``func`` timing covers capture. Every clock gate is open during shift. The two
reset synchronizers are on no chain, and the scan-shift simulation holds both
reset pins high.

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths below were
traced from the netlists of runs engine-final16, frontend-final9 and
top-final9, on which ``make scan-shift`` passed at commit c467a86. The output
is the input either as it is or inverted:

========== ================================= ========== ==========
chain      content                           flops      output
========== ================================= ========== ==========
0, 1       ``u_engine0`` chains 0 and 1      1,254,     as input,
                                             1,255      inverted
2, 3       ``u_engine1``, likewise           same       same
4, 5       ``u_engine2``, likewise           same       same
6, 7       ``u_engine3``, likewise           same       same
8, 9       ``u_frontend`` chains 0 and 1     3,751,     inverted,
                                             3,669      inverted
10         the top's ``core_clk`` flops      1,671      inverted
11         the top's ``ring_clk`` flops      106        as input
========== ================================= ========== ==========

The flops are stitched by location after global placement, so their order
within a chain follows the placement and is given by the netlist. In the
engine the flops are split between the two chains by x position, and each
chain walks its flops in bands of rows from the south edge up, in alternating
directions. The top's two chains are split by clock and walked in the same
way. The front end keeps the flops of each clock gate together.

At the top, shift setup is met by 541.2 ps at SS and hold by 0.2 ps at FF (run
top-final9), and flat by 541.2 ps at SS and -9.1 ps at FF, the same hold miss
as in ``func`` (run flat-top9).

Hand-off views
--------------

``make views`` writes the views of every level into ``build/views/LEVEL/`` from
the level's final database, and ``make LEVEL-views`` those of one level:

================================= ==================================================
file                              content
================================= ==================================================
``LEVEL.gds``                     layout. The top's holds the partitions' layouts,
                                  which must equal their own ``LEVEL.gds``.
``LEVEL.lef``                     abstract with pins, supply pins and an
                                  obstruction on each layer that the level uses
``LEVEL_slow.lib``,               timing model at SS, TT and FF, from the routed
``_typical.lib``, ``_fast.lib``   block with its extracted parasitics
``LEVEL_slow.spef`` and so on     parasitics of the level's own nets
``LEVEL.v``                       netlist after the last stage. The top's names
                                  ``u_engine0`` to ``u_engine3`` and ``u_frontend``.
``LEVEL_func.sdc``,               the constraints of each mode as plain SDC
``LEVEL_shift.sdc``
================================= ==================================================

``make views`` has not been run on engine-final16, frontend-final9 and
top-final9, so no hand-off view of these runs exists yet.

- Each Liberty corner is written in a session of its own, because with several
  corners loaded every view takes the slow clock-to-output.
- The SDC for a Liberty view leaves out the ports' driving cell, and the view
  script sets the output load to zero, because the timing model would
  otherwise count both into every arc.
- The port budgets of the SDC count from the mean register arrival, so each
  mode is read on the final database with its parasitics and written out with
  the reference register that it chose (``flow/lib/view_sdc.tcl``). The
  reasons for its exceptions are in the constraints that it was written from.
  On the top of run top-final6 the plain SDC gave the same hold as those
  constraints and setup within 0.7 ps (run views-top6).
- The netlist is checked to hold its level alone, and the top's to name its
  five partitions. The engine's one netlist serves all four engine instances.

Timing views
~~~~~~~~~~~~

A partition's Liberty view starts from ``write_timing_model`` on the routed
block. Since commit c999065 the view script times every port again in the same
session, and ``flow/lib/view_arcs.py`` writes the result into the view:

- Inputs. Each setup and hold check is timed with the level's own derates (5%
  on cells and nets, 10% on the SRAM views) and no uncertainty, and is tabled
  over the input slew at 0, 10, 20, 40, 80, 160, 320 and 640 ps. Setup is timed
  with a sharp edge at the clock pin and hold with a 30 ps clock slew, which is
  above the 16 to 24 ps that the top's branch buffers give the partitions (run
  top-final9).
- Input slew. Every input carries a ``max_transition`` of 320 ps, the cells'
  own limit, so that the level above repairs and checks the slew there.
- Outputs. Each output keeps one arc from the clock, moved to its earliest
  nominal arrival. The level above must time the views' data arcs late by
  1.15, as the top's constraints do (``set_timing_derate -late -data
  -cell_delay 1.15`` on the partitions' views), and its early derate of 0.95
  then serves hold. The view script fails a view whose latest output arrival
  is more than that derate covers over the nominal 5%, and make fails if the
  top's constraints lack the derate. The output slew tables are the model's
  own.
- SRAMs. Paths through the SRAMs rest on the kit's typical-only views with a
  10% derate, so every figure that involves them is an estimate.
- Clock. The arcs carry the built tree's insertion, so the level above sees
  each port against the partition's clock pin.

Trial views-1 compared views of this method with flat timing on the
databases of engine-final16, frontend-final9 and top-final9. It ran outside
``make``. The figure below is the largest amount by which the views read a
pin's slack better than flat timing does, among the pins whose flat slack is
under 50 ps:

========================== ============================== ==================
check and corner           views of top-final9            trial views-1
                           (run flat-top9)
========================== ============================== ==================
setup at SS                66.7 ps (``u_frontend/``       16.1 ps
                           ``sec_out_ready``)
hold at FF                 15.4 ps (``u_engine2/``        6.4 ps
                           ``ld_valid``)
hold at SS                 22.6 ps (``u_frontend/``       4.3 ps
                           ``sec_out_tag[0]``)
========================== ============================== ==================

The largest setup difference left is at ``u_engine1/scan_out[0]``. It comes
from the top's output budget on ``scan_out[2]``, which counts from the mean
register arrival and so from different registers in flat timing and through
the views.

No view of the new method has been written through ``make``. The top of run
top-final9, its sign-off and the views session of run flat-top9 used views of
the earlier method, whose input checks are nominal at a sharp input edge and
whose outputs carry their latest arrival only. The comment that ``make`` writes
into each Liberty file still describes that earlier output arc.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- Liberty. An output has one arc, so the level above derates its earliest
  arrival rather than timing both ends of its range. Input setup is timed
  with a sharp clock edge and input hold with a 30 ps clock slew, so a slower
  clock edge at the partition pin is not modelled. The clock tree path arcs
  are no insertion figure. The top's own slow view gave 144 to 180 ps there,
  about its taps, against 371.5 to 509.6 ps at its flops (run views-top6), and
  the insertion is given by the tap report. Trial views-1 still leaves errors
  of up to 16.1 ps, so flat timing, not the top's own sign-off, is the check
  of every path that crosses a boundary.
- LEF. The obstructions cover each used layer whole, so nothing routes over a
  level on those layers. There are no antenna figures, because the kit has no
  antenna rules.
- SPEF. Only the level's own nets, with a partition's pins as instance pins in
  the level above. The kit has one set of extraction rules, so the three SPEF
  files of a level hold the same extraction.
- Netlist. No supply connections, and none of the physical cells (taps, fill,
  decap).
- GDS. The kit's SRAM and register-file cells are empty, because the kit has no
  layout for them.
- SDC. The reference registers are named by their place in this netlist, so the
  files serve this netlist only.

Flat timing
-----------

``make flat-timing`` times the whole hierarchy in ``sta`` at SS and FF in both
modes (targets ``flat-timing-func-SS``, ``-func-FF``, ``-shift-SS`` and
``-shift-FF``), with the top's constraints from the checkout. By default it
reads each level's sign-off netlist and parasitics under
``build/signoff/full_LEVEL`` (``layout/final.v``, ``parasitics/SS.spef`` and
``FF.spef``) and the partition views under ``build/ldpc_top/partitions``. To
run it from the hand-off views, which ``make views`` must have written first:

.. code-block:: sh

   make views
   make flat-timing FLAT_VIEWS=build/views

It then reads ``LEVEL.v``, ``LEVEL_slow.spef`` or ``LEVEL_fast.spef`` and
``LEVEL_slow.lib`` or ``LEVEL_fast.lib`` from ``build/views/LEVEL/``. The kit's
libraries are taken from ``FLOW_HOME`` (``/opt/orfs/flow`` by default). Each run
first times the top through the partitions' views, as the top's own sign-off
does, and writes the slack at every partition pin. The flat run, with one
partition SPEF read for each instance, then reports setup, hold, root to flop,
the skew across the hierarchy and the hold through each partition's pins. A
table of every partition pin with the views' slack beside the flat one is
written to ``build/flat_timing/MODE_CORNER/boundary.txt``. A missing file, an
unread SPEF or an unparsed line fails the run. ``make tap-spread`` quotes the
flat runs' clock arrivals, so it follows ``make flat-timing``. Flat timing from
the hand-off views has not been run on the current databases.

Run flat-top9 (engine-final16, frontend-final9 and top-final9, sign-off
netlists and parasitics):

======================================= ================= =================
item                                    SS                FF
======================================= ================= =================
setup, ``func``                         -16.8 ps          +146.1 ps
                                                          (not judged)
setup, ``shift``                        +541.2 ps         +734.0 ps
                                                          (not judged)
hold, both modes                        +5.3 ps           -9.1 ps
                                                          (TNS -289.7 ps)
worst hold through an engine's pins     +83.0 ps          +23.3 ps
                                        (``u_engine1``)   (``u_engine1``)
worst hold through the front end's pins +10.2 ps          -9.1 ps
root to flop                            472.5 ps          336.5 ps
skew across the hierarchy               86.5 ps           97.5 ps
======================================= ================= =================

- The setup miss is the path from ``u_sec_station/in_ready`` through
  ``u_frontend/sec_out_ready`` into ``u_frontend/u_grant/sector_pointer[2]``,
  which the front end's view read at +49.9 ps.
- At FF 71 of the front end's output pins fail hold flat and none through the
  views: 63 ``ld_data``, 2 ``ld_slot`` and 1 ``ld_syn`` into the bus station
  (worst -9.1 ps at ``ld_data[105]``, +0.6 ps through the view), 4
  ``sec_out_data`` (worst -1.6 ps) and ``ev_ld_tag[1]`` (-2.5 ps).
- Every engine boundary is met, with at least 23.3 ps at FF.

Sign-off state
--------------

============== ================================================================
level          state
============== ================================================================
engine         SIGNOFF PASS, 28 checks (run engine-final16): setup +3.7 ps at
               SS, hold +0.4 ps at FF, routing, DRC, LVS and slew clean
front end      SIGNOFF PASS, 28 checks (run frontend-final9): setup +1.9 ps at
               SS, hold +1.0 ps at FF, routing, DRC, LVS and slew clean
top            SIGNOFF FAIL, 23 checks pass (run top-final9): setup +49.9 ps at
               SS and hold +0.2 ps at FF through the partition views, port skew
               17.7 ps
============== ================================================================

The top fails on one M2 short (``net3116`` to ``net983`` at 192.37, 211.19 um),
which the ECO stage's route of its 10 hold buffers left and which both routing
and LVS read, and on its IR drop. In that run its clock, DRC and levels checks
also failed, but only on pending rows with nothing left under them, which have
since been removed. The DRC deck of each level runs on a sample of windows
(266 of 1,326 at the top, 48 of 240 in the engine and 36 of 171 in the front
end). LVS traces the metal to the cells' pins, because the kit has no LVS
deck.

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
- The block is 1.168:1 rather than 1.2:1, because its height is set by the
  engines and the front end's 84 um RAMs (specification, section "Top
  outline").
