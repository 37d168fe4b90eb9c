Integration notes
=================

The decoder reaches the chip as one hardened block, ``ldpc_top``, of
389.88 x 333.72 um (1.168:1). It holds four engine partitions, a front-end
partition and 67 SRAMs. It has three streaming interfaces on ``core_clk``
(codeword input on the west edge, sector and status outputs on the east edge)
and a register ring node on ``ring_clk`` on the south edge. The ports,
registers and reset behaviour are specified in "Interfaces and registers", and
the design in "Lisburn-LDPC decoder specification".

These notes describe release 1.3. It keeps release 1.2's partitions, built
from commit c7f49ab with the steps of ``make signoff`` in a clean clone (sign-off
runs engine-final23 and frontend-final13), and its top through routing. The
top's ECO stage was run again at commit 02bf6c0 with the new partition input
step (section "Partition budgets"), and the top signed off as run
top-final16. Flat timing is run flat-top14, the tap report run taps-top14 and
the port budgets run budgets15, all from the same clone. The top's hand-off
views (run views-top14) were written from the same databases, and the
partitions' are those of run views-top13. The partitions'
databases equal those of release 1.1, so run edge-final20, which read the edge
at the partitions' own clock ports on release 1.1's databases, holds for them
too. Every figure names the run that
made it. Timing rests on the kit's SRAM views, which exist at the typical
corner only, so every timing figure is an estimate.

Outline and pins
----------------

The floorplan places the engines above and below a middle band that holds the
front end and the top's station logic:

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
pins lie at the heights of the front end's own side pins (pin centres):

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

The block takes its supply from the chip on M9. Its mesh, from the top down:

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
  y across its full width, 22 per net on the engine and 16 on the front end.
  With a short pin shape at either end of each strap, a net has 66 pin shapes
  on the engine and 48 on the front end. The top joins every M9 strap to each M6 pin that it
  crosses by a via stack at most four cuts across.

The static IR limit of 2.5% per rail is shared between the levels, because
their drops add. Sign-off feeds each level at its own pins with ideal supplies
(the top at its 97 M9 straps per net, a partition at its M6 pins), so the
chip's own drop up to the M9 straps is outside these figures.

=================== ====== ================ ==================================
level               share  VDD / VSS        run
=================== ====== ================ ==================================
top                 1.5%   1.24% / 1.24%    top-final16
engine              1.0%   0.68% / 0.74%    engine-final23
front end           1.0%   0.61% / 0.55%    frontend-final13
=================== ====== ================ ==================================

At the sustained workload (``test=workload``, TT) the block draws 482.4 mW (run
top-final16). Of this, 473.6 mW is in the five partitions, 110.4 mW for each
engine (run engine-final23) and 31.8 mW for the front end (run
frontend-final13), and 8.7 mW in the top's own cells. The activity comes from a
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

Behind ``core_clk`` an H-tree runs to one tap buffer per partition:

- A ``BUFx24_ASAP7_75t_SL`` on a short row at the foot of the centre channel
  takes the pin's load and drives the trunk up the channel on M7 to the mouth,
  the middle of the lower band channel.
- Two mouth buffers drive the west and east arms along the band channel on M6
  and up on M7 to a node in the band's middle, halfway between each pair of
  engines. Each node drives two tap buffers over equal M7 wires of about
  50 um. A tap buffer stands on the channel row nearest to its engine's clock
  pin, so that its output crosses only the channel, about 2 um, onto the
  engine's M5 pin. The H's buffers, tap buffers included, are
  ``BUFx12f_ASAP7_75t_SL``.
- The front-end branch starts at the mouth, where its own tap buffer stands
  about 5 um from the front end's pin. Delay cells are added until its tap
  arrives 6 ps after the mean of the engine taps on the tree's own estimate
  (a lead of -6 ps), because the branch gains about 6.5 ps on the engines
  from the tree to sign-off.
- The top's own flops hang on three roots at the mouth. The 433 flops on the
  streaming ports' paths have a root that is matched to the partitions'
  registers, and the others hang on a west and an east root with repeaters at
  most 50 um apart.
- A flop more than 40 um from its leaf buffer is moved to a buffer beside it.
  Such flops on one feeding net within 20 um of each other share that buffer,
  which is a ``BUFx4f_ASAP7_75t_SL`` for up to four flops and a
  ``BUFx12f_ASAP7_75t_SL`` for more.

Arrivals at the taps, with the 5% derate (run taps-top14). The spread is judged
at SS:

============== =============== ================ =============== ================
tap            SS late (ps)    SS early (ps)    FF late (ps)    FF early (ps)
============== =============== ================ =============== ================
``u_engine0``  190.5           166.0            143.0           125.0
``u_engine1``  193.7           168.8            147.5           129.1
``u_engine2``  193.8           169.0            145.8           127.6
``u_engine3``  194.8           169.9            147.5           129.1
``u_frontend`` 195.0           167.6            125.3           108.6
spread         4.5                              22.3
============== =============== ================ =============== ================

At SS each tap lies within 3.1 ps of the five taps' mean of 193.5 ps. At TT
the taps spread by 13.0 ps.

Every partition clock pin meets the clock-pin edge budget of the
specification, section "Clock-pin edge budget" (run taps-top14):

=================== ================ ================ ================
pins                SS (ps)          TT (ps)          FF (ps)
=================== ================ ================ ================
engines             29.5 to 29.9     22.4 to 22.8     19.2 to 20.6
front end           23.8             18.3             15.8
ceiling             45               35               30
=================== ================ ================ ================

The sharper edge of any pin is 15.0 ps at the least (the front end at FF),
above the floor of 10 ps.

Over all 19,129 core-clock flops, the late arrivals from the pin run from
359.6 to 438.9 ps at SS and from 238.7 to 321.7 ps at FF (run flat-top14).
Root to flop and the skew across the hierarchy follow from these ranges and
are judged under "Flat timing". On its own the engine has 65.9 ps of clock
skew (run engine-final23), the front end 43.1 ps (run frontend-final13) and the
top 56.1 ps (run top-final16). The partitions' mean register arrivals are
given under "Partition budgets".

What the chip's clock must do at ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets count from a reference register, the core-clock
register whose arrival lies nearest the mean of the top's flops, each flop
taken midway between its early and late arrival. That mean, the top's
insertion, is 372.8 ps at SS (run top-final16). Each hand-off SDC is written
at one corner, the ``slow`` file for SS and the ``fast`` file for FF, and names
the register that it chose (section "Hand-off views").

The chip must therefore bring ``core_clk`` to the pin early by about that
insertion, or count it in its own balancing, so that the reference register is
clocked together with the chip's flops that face the block's ports. Counted
from the pin neither direction meets its budget. For ``cw_in_ready``
943 - 30 - 425 = 488 ps must cover the insertion, the clock-to-output and the
path to the pin, and the insertion alone takes most of it. Every core-clock
input has a minimum input delay of 0 against the reference register, so
counted from the pin each would need about the insertion in hold delay.

``ring_clk`` is handled in the same way. Its budgets count from the mean of
the ring flops.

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
domain's clock. Either clock may stop while both resets are high. A transfer
between the domains completes once it runs again. The ring reset must be held
low for at least four ``ring_clk`` cycles while ``core_clk`` runs. The edge
rules are given in full in "Interfaces and registers", section "Clocks,
resets and test".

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
``scan_en``                                south   both          held at 0    0 to 5 ns
``scan_mode``                              south   none          held at 0    held at 1
``core_rst_n``, ``ring_rst_n``             south   own clock     one period   one period
========================================== ======= ============= ============ ============

In ``func`` the scan inputs carry no data to any register, because every scan
flop takes D while ``scan_en`` is 0, so their setup is not checked. Their hold
is checked.

In ``shift`` the constraints hold ``scan_mode`` at 1 by case analysis and time
``scan_en`` with its budget (input delay 0 to 5,000 ps from the mean register
arrival, like every other ``core_clk`` input). Its paths are timed for setup
and hold to the scan-enable pin of every scan flop and clock gate in the top
and to every partition's ``scan_en`` pin. In the ring flops' chain 11 it is
timed on ``ring_clk`` with the same budget. Flat timing reaches all 19,369
scan-enable pins from ``scan_en``, with hold +48.0 ps at SS and +36.5 ps at FF
(worst at ``u_counters/passed_high[8]``) and setup +3,043 ps at SS (run
flat-top14). The chip may therefore change ``scan_en`` no earlier than the
reference register's clock edge and must settle it within 5 ns of it.

Partition budgets
-----------------

Each partition is timed against one set of port budgets, which the four
engine copies share. Every delay counts from the partition's own mean register
arrival (``at_mean_arrival core_clk``), which lies 231.4 ps (SS), 178.7 ps (TT)
and 151.8 ps (FF) behind the engine's clock pin (run engine-final23) and
237.2, 178.4 and 148.9 ps behind the front end's (run frontend-final13). Every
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
figures. The minima are set by the method of the specification, section
"Partition port budgets", and were derived again, pin by pin, on the
databases of release 1.3 (run budgets15, ``make port-budgets`` in the release
run, on flat-top14 against each partition alone). A pin's derived minimum is
its flat hold slack less its slack alone with a minimum of 0, and each group
takes the lowest pin over the four engines, rounded down to 5 ps. The station
flop's clock is not moved in that derivation, so the figures hold for the tree
as built. Beside each group stands its worst flat hold slack (run flat-top14),
over the group's pins and, for the engine, over the four instances. Every
group is covered.

The top keeps the inputs' side of the budget itself. Its ECO stage reads each
partition input's hold slack at FF in the partition alone, with the
partition's own constraints (``build/top_pd/abstracts/LEVEL_input_hold.tsv``),
and buffers any partition pin whose hold through the views falls short of that
slack plus 5 ps. In release 1.3 it put two ``BUFx2_ASAP7_75t_R`` on
``u_engine3/ld_valid``, whose station flop clocks early and stands close to
the pin. That pin read 28.8 ps against 34.2 ps alone and derived -3.4 ps in
release 1.2 (run budgets14). It now derives +15.9 ps.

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
     - Derived at +85.3 (SS) and +15.9 (FF), kept at 0.
     - +156.4, +35.5
   * - commands: ``cmd_thresh``, ``cmd_limit``, ``cmd_ul_valid``,
       ``cmd_ul_slot``
     - input, max 200 or 6,000, min 0
     - dispatcher and ring bridge flops
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +94.8 and +7.9, kept at 0.
     - +171.8, +28.7
   * - credit: ``ul_credit``
     - input, max 200 or 6,000, min 0
     - bus station flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +111.0 and +40.7, kept at 0.
     - +184.8, +65.4
   * - unload bus: ``ul_valid``, ``ul_data``
     - output, max 200 or 6,000, min -85 (SS), -55 (FF)
     - bus station flop behind the OR of the four engines
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at -48.8 and -11.4. An output holds its data past the mean
       arrival for as long as the station flop may clock after it, with the
       OCV window and the flop's hold time.
     - +96.0, +57.1
   * - events: ``ev_done_valid``, ``ev_done_slot``, ``ev_done_pass``,
       ``ev_done_iters``
     - output, max 200 or 6,000, min -130 (SS), -75 (FF)
     - dispatcher flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at -110.3 and -53.7, as for the unload bus.
     - +72.2, +35.3
   * - reset: ``core_rst_n``
     - input, max 200 or 6,000, min 0
     - core reset synchronizer
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +151.1 and +40.7, kept at 0.
     - +236.0, +56.8
   * - test: ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - both, max 200 or 6,000, min 0
     - the top's pins
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Not derived pin by pin. These ports meet the top's own pins, whose
       minimum is 0 from the top's mean arrival. In ``shift`` the partition
       holds ``scan_en`` at 1, and the top times it up to this pin.
     - +175.9, +77.7 (``scan_in``) and +277.8, +172.9 (``scan_out``)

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
     - Derived at +82.4 (SS) and +56.8 (FF), kept at 0 like every input.
     - +159.7, +74.8
   * - codeword ready: ``cw_in_ready``
     - output, max 200 or 6,000, min 0 (SS), -5 (FF)
     - codeword station flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +60.9 and +7.4. A positive minimum is beyond the limits;
       the SDC gives 0 at SS and -5 at FF.
     - +241.0, +118.8
   * - sector ready: ``sec_out_ready``
     - input, max 200 or 6,000, min 0
     - sector station ready flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +176.7 and +111.7, kept at 0.
     - +256.8, +135.7
   * - sector output: ``sec_out_valid``, ``sec_out_first``,
       ``sec_out_last``, ``sec_out_data``, ``sec_out_tag``
     - output, max 200 or 6,000, min -35 (SS), -40 (FF)
     - sector station skid flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at -19.3 and -27.1, covered with 5 ps of room or more.
     - +87.1, +22.5
   * - status ready: ``sts_out_ready``
     - input, max 200 or 6,000, min 0
     - status station ready flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +153.8 and +96.2, kept at 0.
     - +238.9, +119.7
   * - status output: ``sts_out_valid``, ``sts_out_tag``, ``sts_out_pass``,
       ``sts_out_iters``
     - output, max 200 or 6,000, min -35 (SS), -30 (FF)
     - status station skid flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at -19.1 and -21.3, covered with 5 ps of room or more.
     - +96.5, +39.9
   * - load bus: ``ld_valid``, ``ld_slot``, ``ld_first``, ``ld_data``,
       ``ld_syn``
     - output, max 200 or 6,000, min -120 (SS), -85 (FF)
     - bus station flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at -109.1 and -79.6, covered.
     - +99.4, +21.1
   * - unload bus: ``ul_valid``, ``ul_data``
     - input, max 200 or 6,000, min 0 (SS), -5 (FF)
     - bus station flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +32.4 and +8.0; the SDC gives 0 at SS and -5 at FF.
     - +137.7, +29.3
   * - credits: ``ul_credit``
     - output, max 200 or 6,000, min -85 (SS), -60 (FF)
     - bus station flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at -45.7 and -37.6, covered.
     - +80.1, +40.1
   * - commands: ``cmd_ld_*``, ``cmd_ul_*``
     - input, max 200 or 6,000, min 0
     - dispatcher flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +89.1 and +45.4, kept at 0.
     - +196.6, +65.0
   * - events: ``ev_ld_start``, ``ev_ld_tag``, ``ev_ul_credit``
     - output, max 200 or 6,000, min -80 (SS), -60 (FF)
     - dispatcher flop
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at -51.6 and -51.9, covered.
     - +140.8, +45.5
   * - reset: ``core_rst_n``
     - input, max 200 or 6,000, min 0
     - core reset synchronizer
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Derived at +77.7 and +22.5, kept at 0.
     - +155.4, +36.6
   * - test: ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - both, max 200 or 6,000, min 0
     - the top's pins
     - ``at_mean_arrival``, ``BUFx4_ASAP7_75t_R``, 10 fF
     - Not derived pin by pin, as for the engine.
     - +115.5, +54.6 (``scan_in``) and +258.5, +133.3 (``scan_out``)

In ``func`` the top holds ``scan_en`` and ``scan_mode`` at 0, so flat timing
times no path through those partition pins there. In ``shift`` the top times
``scan_en`` up to every partition's ``scan_en`` pin, as given under "Ports and
budgets", while each partition alone holds its own ``scan_en`` at 1 in
``shift`` and times it in ``func`` against its 200 ps budget.

In run flat-top14 every group meets hold at SS and FF.

Scan
----

The block has twelve chains, which shift at 100 MHz with both clocks at 10 ns,
``scan_en`` = 1 and ``scan_mode`` = 1. In capture ``scan_mode`` stays 1 and
``scan_en`` is 0. No logic reads ``scan_mode`` in this revision, so the
``func`` timing covers capture. Every clock gate is open during shift. The two
reset synchronizers are on no chain, and the scan-shift simulation holds both
reset pins high.

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Its output is its
input either as it is or inverted. ``make scan-shift`` traces the length and
polarity of every chain on the layout netlists and shifts a random stream
through it. In the release run its 45 items passed (engine 7, front end 7 and
top 31):

========== ===============================================
chain      content
========== ===============================================
0, 1       ``u_engine0`` chains 0 and 1
2, 3       ``u_engine1``, likewise
4, 5       ``u_engine2``, likewise
6, 7       ``u_engine3``, likewise
8, 9       ``u_frontend`` chains 0 and 1
10         the top's ``core_clk`` flops
11         the top's ``ring_clk`` flops
========== ===============================================

The flops are stitched by location after global placement, so their order
within a chain follows the placement and is given by the netlist. In the
engine the flops are split between the two chains by x position, and each
chain walks its flops in bands of rows from the south edge up, in alternating
directions. The top's two chains are split by clock and walked in the same
way. The front end keeps the flops of each clock gate together.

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
``LEVEL_func_slow.sdc``,          the constraints of each mode as plain SDC, one
``LEVEL_func_fast.sdc``,          file for SS (``slow``) and one for FF (``fast``)
``LEVEL_shift_slow.sdc``,
``LEVEL_shift_fast.sdc``
================================= ==================================================

The files beside these (``.lib.model``, ``.lib.arcs`` and ``LEVEL_model.sdc``)
are steps on the way to the Liberty views.

Run views-top14 wrote the views of the top with ``make ldpc_top-views`` in the
release clone, from the release database. The partitions' views are those of
run views-top13, written from the same partition databases.

- Each Liberty corner is written in a session of its own, because with several
  corners loaded every view takes the slow clock-to-output.
- The SDC for a Liberty view leaves out the ports' driving cell, and the view
  script sets the output load to zero, because the timing model would
  otherwise count both into every arc.
- The port budgets of the SDC count from the register nearest the mean clock
  arrival, and that register is not the same at SS and at FF. Each mode is
  therefore written once for each corner (``flow/lib/view_sdc.tcl``), on the
  final database with that corner's cell views and SPEF and with the corner's
  sign-off role, so that the file also carries the corner's own minimum
  delays. A ``slow`` file serves SS only and a ``fast`` file FF only. The
  reasons for the exceptions are in the constraints that the files were
  written from.
- These sessions read the clock gates without their ``when`` condition, as
  sign-off and flat timing do. With the kit's own views OpenSTA passes no
  clock edge through a gate whose test input is held at 1, as it is in the
  partitions' ``shift`` mode, and the mean would leave out the gated
  registers.
- ``make view-sdc-check`` times each file against the constraints that it was
  written from, on the sign-off netlist and parasitics, the ``slow`` file at
  SS and the ``fast`` file at FF. On run views-top14 every file gives its
  constraints' worst slack within 0.6 ps, and no endpoint differs by more
  than 0.6 ps (30 of 30 items pass).
- The netlist is checked to hold its level alone, and the top's to name its
  five partitions. The engine's one netlist serves all four engine instances.

Timing views
~~~~~~~~~~~~

Each level's Liberty view starts from ``write_timing_model`` on the routed
block. The view script then times every port again in the same session, and
``flow/lib/view_arcs.py`` writes the result into the view. The comment line of
each Liberty file says how the view was made, which late derate it needs, the
clock edge at which its hold checks were timed and that paths through the
SRAMs are estimates.

- Inputs. Each setup and hold check is timed with the level's own derates (5%
  on cells and nets, 10% on the SRAM views) and no uncertainty, and is tabled
  over the input slew at 0, 10, 20, 40, 80, 160, 320 and 640 ps. Setup is timed
  with a sharp edge at the clock pin. Hold is timed with the corner's ceiling
  of the clock-pin edge budget in a partition's views (45, 35 and 30 ps in the
  slow, typical and fast views) and with a 30 ps edge in the top's. At the
  top, each port is timed against the clock of its own budget only.
- Input slew. Every input carries a ``max_transition`` of 320 ps, the cells'
  own limit, so that the level above repairs and checks the slew there.
- Outputs. Each output keeps one arc from the clock, moved to its earliest
  nominal arrival, and the level above must time the data arcs late. The
  partitions' views need a late derate of 1.15, which the top's constraints
  set (``set_timing_derate -late -data -cell_delay 1.15`` on the partitions'
  views), and make fails if they lack it. The top's own view needs 1.20
  (``TOP_VIEW_LATE_DERATE``), which the chip's constraints must set on it. An
  early derate of 0.95, as the top uses, then serves hold. The view script
  fails a view whose latest output arrival is more than its derate covers over
  the nominal 5%. The output slew tables are the model's own.
- SRAMs. Paths through the SRAMs rest on the kit's typical-only views with a
  10% derate, so every figure that involves them is an estimate. The top's
  view is written with the partitions' views of the same corner and rests on
  them too.
- Clock. The arcs carry the built tree's insertion, so the level above sees
  each port against the level's clock pin.

The views of the release partitions (written by ``make abstracts`` in the
release run) were compared with flat timing in the views sessions of run
flat-top14. The figure below is the largest amount by which the views read a
pin's slack better than flat timing does, in ``func``:

================ ========================================== ======================================
check and corner pins whose flat slack is under 50 ps       every partition pin
================ ========================================== ======================================
setup at SS      none                                       0.4 ps (``u_engine1/ld_first``)
setup at FF      none                                       1.6 ps (``u_engine1/ld_first``)
hold at SS       none                                       9.3 ps (``u_frontend/ld_syn[12]``)
hold at FF       1.8 ps (``u_frontend/sec_out_data[91]``)   9.9 ps (``u_engine1/scan_out[1]``)
================ ========================================== ======================================

``shift`` gives the same hold figures. Its setup reads better through the
views by up to 3.1 ps at SS and 8.3 ps at FF, at ``u_engine1/scan_in[1]``,
whose flat setup slack is over 4.5 ns. Elsewhere the views read worse than
flat timing, by up to 43.5 ps for setup at SS (``u_frontend/ld_syn[12]``)
and 16.2 ps for hold at FF (``u_frontend/ev_ld_start``).

The top gives every partition clock pin an edge within its corner's ceiling
(section "Clocks"), so the partitions' hold tables assume an edge no sharper
than the pins get. Each partition itself is closed on the edge of the
specification's driver at its clock port, which run edge-final20 reads at
78.9, 54.2 and 40.7 ps on the engine and 59.6, 40.8 and 30.9 ps on the front
end at SS, TT and FF, slower than the ceilings. Flat timing, which times the
edge as built, is the check of both.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- Liberty. An output has one arc, so the level above derates its earliest
  arrival rather than timing both ends of its range. A partition's output arcs
  are timed on the corner's ceiling, an edge slower than the one that the top
  gives, so at FF they are up to 3 ps late and the top's hold at a partition's
  outputs through the views is optimistic by that much (specification,
  section "Clock-pin edge budget"). The clock tree path arcs are no insertion
  figure.
  The insertion is given by the tap report and the sign-off, and flat timing,
  not the top's own sign-off, is therefore the check of every path that
  crosses a boundary.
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
the skew across the hierarchy and the hold through each partition's pins. In
``shift`` the top's constraints leave ``scan_en`` free, so the flat run times
it for setup and hold through the partitions' ``scan_en`` pins to every scan
flop and clock gate of the hierarchy. A table of every partition pin with the
views' slack beside the flat one is written to
``build/flat_timing/MODE_CORNER/boundary.txt``. A missing file, an unread SPEF
or an unparsed line fails the run. ``make tap-spread`` quotes the
flat runs' clock arrivals, so it follows ``make flat-timing``. Flat timing from
the hand-off views has not been run on the release databases.

Run flat-top14 (engine-final23, frontend-final13 and top-final16, sign-off
netlists and parasitics) passes at SS and FF in both modes. Setup is judged at
SS only:

======================================= ================================ ================================
item                                    SS                               FF
======================================= ================================ ================================
setup, ``func``                         +17.0 ps                         not judged
setup, ``shift``                        +541.2 ps                        not judged
hold, both modes                        +15.1 ps                         +5.1 ps
worst hold through an engine's pins     +72.2 ps                         +28.7 ps
                                        (``u_engine0/ev_done_pass``)     (``u_engine2/cmd_thresh[18]``)
worst hold through the front end's pins +80.1 ps                         +21.1 ps
                                        (``u_frontend/ul_credit[3]``)    (``u_frontend/ld_data[72]``)
root to flop                            438.9 ps                         321.7 ps
skew across the hierarchy               79.3 ps                          83.0 ps
hold from ``scan_en``, ``shift``        +48.0 ps                         +36.5 ps
(19,369 scan-enable pins)               (``u_counters/passed_high[8]``)  (``u_counters/passed_high[8]``)
======================================= ================================ ================================

- Flat setup at SS equals the engine's own sign-off figure (run
  engine-final23).
- Flat hold at FF equals the top's own sign-off figure (run top-final16). The
  ECO stage of each level aims hold at 5 ps (``ECO_HOLD_SWAP_MARGIN``) with
  threshold swaps of the same footprint, 88 in the engine, 7 in the front end
  and 46 in the top in the release runs.
- Through the partitions' views the top reads the closest boundary pin,
  ``u_frontend/ld_data[72]`` at FF, at +20.9 ps.

Sign-off state
--------------

Every level reads SIGNOFF PASS with the lock check:

============== ================================================================
level          state
============== ================================================================
engine         SIGNOFF PASS, 29 checks (run engine-final23): setup +17.0 ps at
               SS, hold +4.4 ps at FF, routing, DRC and LVS clean
front end      SIGNOFF PASS, 29 checks (run frontend-final13): setup +4.5 ps at
               SS, hold +5.2 ps at FF, routing, DRC and LVS clean
top            SIGNOFF PASS, 29 checks with its record written (run
               top-final16): setup +10.8 ps at SS and hold +5.1 ps at FF
               through the partition views in both modes, ``scan_en`` timed
               in ``shift``, port skew 18.5 ps in ``func``, routing, DRC and
               LVS clean
============== ================================================================

``signoff run --release``, which compares each level with the record of these
runs, passes on all three levels (29, 29 and 30 checks), the partitions' in
release 1.2's runs on the same databases. The DRC deck of each level runs on a sample of windows.
LVS traces the metal to the cells' pins, because the kit has no LVS deck.

The project's own scripts ran in the release clone after the three sign-off
runs:

======================= ================================================================
script                  result
======================= ================================================================
flat timing             53 items pass in the flat sessions and 15 in the sessions
                        through the views (run flat-top14)
tap report              every item passes (run taps-top14)
cell mix                6 items pass. Hold buffers take 4.11% (engine), 2.22% (front
                        end) and 7.59% (top) of cell area against 10%, and SLVT cells
                        1.0%, 3.8% and 3.1% against 35%.
scan shift              45 items pass, the top's 31 in the release 1.3 run and the
                        partitions' 14 in release 1.2's run on the same netlists
four-state simulation   9 items pass
floorplan check         56 items pass, 1 open: the engine's local utilization of
                        61.3% in the 20 um bin at (140, 0) um against 60%, which
                        stands in ``signoff/pending``
port budgets            every group of both partitions passes at SS and FF (run
                        budgets15, section "Partition budgets")
======================= ================================================================

``make view-sdc-check`` on the views of run views-top14 passes all 30 of its
items (section "Hand-off views").

Known limits
------------

- Every level passes ``signoff`` and flat timing passes, but the block is not
  signed off while these stay open:

  - the engine's local utilization (section "Sign-off state")
  - the edge at the partitions' own clock ports, which the specification's
    driver makes slower than the clock-pin edge budget (section "Timing
    views"). It stands in ``signoff/pending`` as a tool item.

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
