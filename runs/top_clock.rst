Top clock tree and global route
===============================

The top's clock is built by two hooks of the clock-tree stage. Before the
tree builder runs, ``flow/ldpc_top/clock_tree.tcl`` lays the H-tree from the
``core_clk`` pin to the five partition taps and gives the top's own flops two
roots. After it, ``flow/ldpc_top/clock_balance.tcl`` matches the front-end
branch to the H, levels the top's trees, moves each tree to its target
insertion, reads the constraints again and repairs timing. Every object is
found in the database: the clock that reaches the partitions, its pin, the
partition type with four instances, the tap pins, the channel above the lower
engines and the flops on the streaming ports' paths.

H-tree
------

- The trunk runs from the pin on the south edge up the centre channel on M7,
  unbuffered because the channel has no rows, to the middle of the band
  channel above the lower engines (the mouth).
- The mouth buffer drives two arms along the band channel on M6 and up on M7
  to a node halfway between each pair of engine taps. Each node drives its two
  taps, 61 um up and down, so the four engine taps see the same wire.
- The front end's tap sits 11 um from the mouth. Its branch starts at the mouth
  and gets delay buffers until it arrives with the engines. The last one is
  given whichever buffer size lands closest.
- The flops on the paths of the streaming ports (``cw_in_*``, ``sec_out_*``,
  ``sts_out_*``, 433 flops found by fan-in and fan-out) hang on an early root
  at the mouth. The other 682 sinks of the top, the 35 clock gates among
  them, hang on a second root.
- The tree builder builds only the two top trees and ``ring_clk``'s tree. For
  that run the H-tree clock is replaced by one clock on each root's output,
  and the H-tree buffers are legalized and fixed first, because the builder
  moved a root into the front end's outline and its clock repair cloned the
  port-flop root to both ends of the band.
- The top's clock nets are given M6 and M7 for routing
  (``MIN_CLK_ROUTING_LAYER = M6``) and are timed with those layers' RC. The
  router holds the trunk and the arms there, but not the tap wires (see the
  global-route section).

Two faults were found on the way:

- The H-tree nets came out of the script as signal nets, so the parasitics
  estimate timed them with the signal wire RC and the taps read 267 ps. Marked
  as clock nets they read 207 ps, and with BUFx12f in place of BUFx16f 202 ps.
- The partition views carry an ideal clock, so their clock pin load is the
  whole unbuffered clock net (1,662 fF for the engine, 451 fF for the front
  end). Each node then took 3.1 ns to its taps. The balance step now stops
  when the taps are reached after the port flops' target.

Runs
----

Every run started from the placed top of the last CI run
(``build/ldpc_top/.../3_place.odb``), written out as DEF and read back in
``build/top_dev`` with the partitions' routing copies of their abstracts (see
the global-route section below) and the M6 blockages of
``flow/lib/top_partition_blockage.tcl``. The stages were the flow's own,
``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/ldpc_top/config.mk
WORK_HOME=build/top_dev NUM_CORES=4 do-cts`` and then ``do-5_1_grt``, with
two trial settings on the command line:

- ``ADDITIONAL_LIBS`` pointed to copies of the partitions' slow views in which
  the clock pin load is one BUFx24 input (2.27 fF) and every clock arc carries
  the planned 250 ps of insertion (clock-to-output and hold plus 250 ps, setup
  less 250 ps). Without the second change every path from a partition into
  the top failed hold by about 250 ps, and the repair inserted 1,990 hold
  buffers.
- ``GLOBAL_ROUTE_ARGS`` added ``-allow_congestion``, so that the stage reports
  its overflow instead of stopping.

Every figure here therefore rests on partition views that model the planned
insertion, and is an estimate. Only the slow corner is loaded in the top's
flow, so nothing was run at FF.

Clock tree at SS
----------------

Latest rising arrival from the ``core_clk`` pin, placement parasitics, from
``reports/asap7/ldpc_top/base/clock_taps.rpt`` of run top-cts-6. The
partitions' flops are counted at their tap plus the planned 250 ps::

    tap u_engine0/core_clk       205.4
    tap u_engine1/core_clk       205.1
    tap u_engine2/core_clk       205.5
    tap u_engine3/core_clk       205.2
    tap u_frontend/core_clk      207.6
    tap_spread 2.5
    # group, sinks, earliest, mean and latest arrival in ps
    partition_flops        5   455.1   455.7   457.6
    io_flops             433   328.8   341.0   347.9
    core_flops          1240   454.0   468.5   489.8
    core_skew 161.0
    core_latency_max 489.8
    ring_clk_flops       108   156.9   159.9   164.8
    ring_clk_skew 8.0

================================= ============= =========== =========== ===========
item                              target        top-cts-4   top-cts-5   top-cts-6
================================= ============= =========== =========== ===========
tap spread                        20 ps         9.0 ps      1.8 ps      2.5 ps
H-tree, pin to taps               150 ps (est.) 267 ps      210 ps      205 ps
port flops                        300 to 350 ps 314 to 333  331 to 350  329 to 348
other top flops                   taps + 250 ps 478 to 607  411 to 540  454 to 490
core-domain skew in the top       100 ps        293 ps      209 ps      161 ps
root to any flop                  600 ps        607 ps      540 ps      490 ps
``ring_clk`` flops                own tree      157 to 165  157 to 165  157 to 165
setup WNS after repair                          -60.5 ps    -24.2 ps    -43.4 ps
hold after repair                               met         met         met
hold buffers                                    1,990       37          148
================================= ============= =========== =========== ===========

- Run top-cts-4 had the partitions' clock pin load cut to one buffer but no
  insertion in their views, BUFx16f in the H and the H nets timed as signal
  nets, and a port-flop target of 325 ps.
- Run top-cts-5 had the trial views described above, BUFx12f, the H nets as
  clock nets and a port-flop target of 340 ps.
- Run top-cts-6 added the leaf levelling described below (445 buffers).

The other top flops spread over 129 ps in top-cts-5. The latest were the bus
station's load flops and the core reset synchronizer, whose clock passes two
buffers that the tree builder's clock repair put on a long wire (70 ps), and
the earliest were the dispatcher's ungated flops. Changing the builder's
options (buffer distance, level balancing, obstruction awareness, cluster
diameter) left 80 to 140 ps in every trial. The balance step therefore levels
each tree whose flops spread over 30 ps. Every net's flops get a driver of
their own where the net also feeds other clock cells, and each such driver
gets delay buffers ahead of it until its latest flop is within 15 ps of the
tree's latest. That took the other flops to a 36 ps spread.

The remaining core-domain skew is the distance between the port flops and the
rest, which the specification's own windows put at 50 to 100 ps with a 150 ps
H-tree. The extra 55 ps of H-tree comes on top of it (see "Open").

The worst setup path in every run ends at the core reset synchronizer
(``u_core_reset/u_sync/stage1/D``), 982 ps against 937 ps at global route.
Its 425 ps input delay is counted from the reference flop, which is about
465 ps into the tree, while its 943 ps bound ignores clock latency, so the
path has about 45 ps left for the wire from the pin. This is a matter of the
constraints rather than of the tree.

Global route
------------

The trial global route of the placed top overflowed 51,204 times in the CI
run and 51,245 times in scratch sessions, nearly all of it on M3 and M5 over the
front end, while M7 carried 1.6% of its capacity. The router
reported the same original M7 resources as M6 (932,739 and 918,426), that is,
M7 was counted only where no partition stands. The placed top was read into
fresh sessions with edited copies of the abstracts and compared the router's
own resource counts:

====================================== ============ ============ ==========
abstracts                              M6 resources M7 resources overflow
====================================== ============ ============ ==========
as written (M1 to M6 obstructed)       918,426      932,739      51,245
M6 obstruction removed                 1,960,470    3,736,182    129
M6 obstruction only                    922,824      932,739      0 (1)
M6 obstruction 0.5 um inside the edge  938,654      961,669      50,080
M6 obstruction in two halves           918,259      932,739      51,199
M1 to M6 obstructed, M8 routable       918,426      2,191,142    902
M6 as a routing blockage of the top    921,558      3,736,182    564
====================================== ============ ============ ==========

(1) M1 to M5 open, so nothing had to cross a partition.

The global router takes a macro's obstruction on one layer as blocking the
layer above it too, whatever its shape, and the more so when that layer is the
top routing layer. A routing blockage drawn in the top on the same area is not
carried upwards. The fix keeps the abstract as it is for hand-off and leaves
M6 blocked:

- the top reads copies of the abstracts without their obstruction on the top
  layer (M6), made by the flow from the abstracts
- ``flow/lib/top_partition_blockage.tcl``, sourced by the top's floorplan,
  blocks each partition's top layer (found as its highest pin layer) over the
  partition's outline as a routing blockage of the top

With that the overflow of the placed top fell from 51,245 to 564 (M2 252,
M4 18, M5 1, M6 132, M7 161), M6 stays closed over the partitions, and M7 is
open over them.

The clock-tree database of top-cts-6 was then taken through the flow's
global-route stage. Run top-grt-1 routed up to M9, because a database read
back from DEF has lost the router settings that the floorplan stage stores,
so those were set again on the placed database. Run top-grt-2, with the
flow's 30 congestion iterations, was stopped after 25 minutes: the router
kept giving up the non-default rule of one clock net after another
(``GRT-0273``) and starting its iterations again. Run top-grt-3 used 5
iterations. Its first route, before the stage's repair:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              941499         90391            9.60%             3 /  0 / 140
    M3             1215379         76802            6.32%             0 /  0 /  0
    M4              913934         92209           10.09%             3 /  0 / 40
    M5              903347         52158            5.77%             1 /  0 /  3
    M6              621061         29805            4.80%             5 /  1 / 296
    M7             2517731         77782            3.09%             1 /  1 / 148
    Total          7112951        419147            5.89%            13 /  2 / 627

Most of what is left lies in the gcells along the partitions' edges, where
their pins are, and where a gcell that a partition partly covers has no
horizontal capacity at all (308 of the horizontal overflows over the
partitions' outlines, 88 in the lower band channel), and on M7 over the
front end (137). The router also gave up the non-default rule of
``clock_core``, ``clock_io``, ``ring_clk``'s root and the counters' gated
clock. With all clock nets allowed down to M4 the same route overflowed 592
times (M2 237, M4 33, M5 1, M6 217, M7 104), so keeping the top's clock nets
on M6 and M7 costs little of it.

The stage then stopped in its first incremental route after the repair of
slew and capacitance, which does not take ``-allow_congestion``::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So the top does not yet pass the global-route stage, and the routed tap
report (``clock_taps_global_route.rpt``, written by ``clock_routed.tcl``
after the stage) has not been made by the flow.

Timing of the same route in a session of its own (5 iterations, no repair,
global-route parasitics, ``build/top_dev/probe/clock_taps_grt_probe.rpt``):

================================= ============== ================
item                              clock tree     global route
================================= ============== ================
engine taps                       205.1 to 205.5 208.9 to 224.7
front-end tap                     207.6          214.0
tap spread                        2.5 ps         15.9 ps
port flops                        329 to 348     351 to 367
other top flops                   454 to 490     470 to 529
setup WNS, TNS                    -43.4, -43.4   -45.1, -58.1
hold WNS, TNS                     met            -11.2, -60.0
================================= ============== ================

The west taps come out 16 ps later than the east ones once routed, so the
two arms did not route alike. The spread is still within the 20 ps, but the
arms are balanced on the placement estimate only.

The router's wire lengths per layer (``report_wire_length -global_route
-verbose`` on a one-iteration route of the same database) show where the H
went:

================================= ====================================
net                               route
================================= ====================================
``core_clk`` (trunk)              M7 123.1 um, M6 13.1 um
``clock_htree_arms``              M6 201.8 um, M7 73.0 um
``clock_htree_west_tap``          M5 123.1 um, M4 1.1 um
``clock_htree_east_tap``          M5 123.1 um, M4 1.1 um
``clock_branch_u_frontend_tap``   M5 4.6 um, M4 1.1 um, M3 1.1 um
================================= ====================================

The nets that end on partition pins were routed below the clock layer range,
the 61 um tap wires on M5. The trunk and the arms kept to M6 and M7.

Open
----

- The H-tree arrives 55 ps later than the 150 ps that the specification
  estimates. With the partitions' planned 250 ps of insertion their flops sit
  at about 460 ps, and the port flops, at most 350 ps, are then 110 ps or
  more ahead of them, beyond the 100 ps core-domain skew. The port flops'
  target is set to 340 ps, near the top of the specification's window, and
  the partitions' insertion would have to come down to about 200 ps to close
  the gap.
- The trunk takes 61 ps from the pin to the mouth: it is 122 um of M7 driven
  by the BUFx4 that the constraints put on the clock pin, and the centre
  channel has no rows for a buffer.
- The leaf levelling costs 445 buffers (about 39 um2, 4% of the top's cell
  area) and the clock power that goes with them. Delay placed higher in the
  tree would cost fewer.
- Scan shift paths between the port flops and the other flops see the 120 ps
  between the two groups, which cost 148 hold buffers in top-cts-6.
- The global-route stage stops on 592 to 627 overflows, most of them in the
  gcells along the partitions' edges. A macro extension or pin-side
  adjustments there were not tried.
- The top's flow loads only the slow corner, so hold at FF was not run.
- The tap wires to the partition pins were routed on M5, outside the M6 and
  M7 that the specification asks for. The router gives no layer range to a
  single net, so they need routes or guides of their own.
- Detailed routing was not run, and the M6 and M7 clock routing was not
  checked against the M8 and M9 straps' via stacks.

Front-end view against flat timing
----------------------------------

On run top-final3 the top's sign-off read hold at FF in func mode as
+0.5 ps, with the front end as its fast view, while flat timing on the same
netlists and parasitics read -20.4 ps at the front end's ``ld_data`` outputs
into the bus station. One path was followed, ``u_staging/ld_data[94]`` to
``u_bus_station/ld_data[94]``, through both runs and through the front end
alone (FF libraries, sign-off netlist and parasitics, the view's SDC).

Sign-off, ``timing/func/FF/hold.rpt``::

                        0.0162    0.0029    0.1061 ^ u_frontend/core_clk (ldpc_frontend)
         1    0.8430    0.0066    0.2183    0.3244 v u_frontend/ld_data[94] (ldpc_frontend)
                        0.0154    0.0024    0.3123 ^ u_bus_station/ld_data[94]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0009   slack (MET)

Flat timing, ``flat_timing/func_FF/boundary_hold.txt``::

                   222.1  222.1   clock network delay (propagated)
       0.8    6.6   26.2  303.0 v u_frontend/output483/Y (BUFx2_ASAP7_75t_L)
                   312.3  312.3   clock network delay (propagated)
                          -20.4   slack (VIOLATED)

The clocks agree. Both runs reach the capturing flop at 312.3 ps, with the
same 2.5 ps of reconvergence pessimism, 8 ps of uncertainty and 5.7 ps of
hold, so the data must arrive by 323.5 ps in both. The sign-off puts the
front end's clock pin at 106.1 ps, the front end alone takes 116.0 ps from
its pin to the launching flop, and the flat run clocks that flop at their
sum, 222.1 ps. The difference is the view's clock-to-output arc, 218.3 ps
after the top's 5% early derate, against 197.0 ps from the pin to the
capturing flop's D in the flat run. Every loaded driver of the flat run is
annotated (only the 1,194 dummy clock loads are not), so the flat figure is
the right one.

Before derating, the arc is 22 ps too long, for two reasons:

- ``write_timing_model`` counted the SDC's 10 fF output load into every
  clock-to-output arc. It takes the arrival at the port, which already
  drives the 10 fF, and adds the output buffer's delay at the table's load
  less its delay at the internal net alone. Written without the load, the
  front end's fast view lost 12.8 to 30.9 ps (mean 13.5 ps) at the smallest
  load on each of its 323 outputs, and no input arc changed. A
  ``set_load 0`` after the SDC had no effect until the SPEF was read again,
  because the timer keeps the loads it had when the SDC's budgets asked for
  arrivals.
- The view holds one arc per edge, taken from the late analysis. The late
  analysis uses the upper end of the kit's pin capacitance ranges (BUFx12f
  input 2.83 fF against 2.39 fF), so in the front end alone the launching
  flop's clock comes 7.5 ps later and the data 3.9 ps later than in the
  early analysis, both before derating. At the top's load and derate this is
  the remaining 9.3 ps, and a single table cannot carry both.

The session's derates do not reach the view. The arc came out the same with
derates of 1.0 and of 0.8 and 1.2, so the top's own derate is applied once.
The view's clock pin takes an ideal edge, and the tap's 16 ps slew would add
1.2 ps to the arc, which errs on the safe side for hold.

The view script now sets the output load to 0 after the SDC and reads the
SPEF again, and a placed view sets it before the parasitics estimate.
Every view's Liberty depends on the script, so make writes them all again.
The front end's fast and slow views were written again with the changed script
into a scratch folder and read them in the top with the sign-off netlist and
parasitics of top-final3. The same session with the committed views gives the
sign-off's figures.

=============================================== ============== ============== ==============
``ld_data`` hold                                committed view fixed view     flat timing
=============================================== ============== ============== ==============
FF, arc or pin to D of ``ld_data[94]``          218.3 ps       206.3 ps       197.0 ps
FF, slack of ``ld_data[94]``                    +0.9 ps        -11.1 ps       -20.4 ps
FF, worst ``ld_data`` slack                     +0.5 ps        -11.3 ps       -20.4 ps
FF, ``ld_data`` endpoints below 0               0 of 128       107 of 128     127 of 128
SS, slack of ``ld_data[94]``                    +98.0 ps       +75.6 ps       +56.7 ps
=============================================== ============== ============== ==============

With the fixed views the top's sign-off sees the miss, and the top's hold
repair will see it on its next run. The remaining 9.3 ps at FF (18.9 ps at SS, about 5% of the arc
at either corner) is real hold at the boundary that no view shows. The
proposal is a hold margin of 10 ps on the top flops that capture partition
outputs, in the top's constraints, so that both its repair and its sign-off
count it, and flat timing stays the check of boundary hold. The alternative,
a 10 ps hold requirement in the partitions' output budgets, would put the
delay into each partition instead.

Not checked:

- The engine and typical views were not written again. The engine's outputs
  will lose about 13 ps at FF in the same way, where flat timing reads
  +30.2 ps or more at every engine boundary.
- The top was not run again on the fixed views, and shift mode was not
  looked at.
- The views' input arcs were not compared with flat timing.
- The views were written by running the script with the flow's settings,
  not through make.

H-tree routes and one insertion for the top's flops (runs top-h1 and top-h2)
------------------------------------------------------------------------------

Run top-final6 missed three clock items at sign-off: a tap spread of 33.9 ps,
a port-register skew of 63.8 ps at SS against 47.2 ps, and hold by 5.8 ps at FF
into the dispatcher. Each was traced from the sign-off reports and from
sessions on top-final6's own clock-tree database, then the clock and
route scripts were changed and the clock tree and the global route were run again on the same
placement (engine-final7 and frontend-final5 views).

Tap spread
~~~~~~~~~~

The stage's own global route, repeated on top-final6's clock-tree database
(``report_wire_length -global_route``), put the east arm mostly below M6::

    Net clock_htree_west_arm global route wire length: 184.11um
        Layer M6   : 112.29um
        Layer M7   :  71.82um
    Net clock_htree_east_arm global route wire length: 186.39um
        Layer M2   :  71.82um
        Layer M3   :  60.99um
        Layer M4   :  27.36um
        Layer M6   :   7.98um
        Layer M7   :  18.24um
    Net clock_htree_west_tap global route wire length: 133.95um
        Layer M5   : 132.24um

With no congestion iteration the same route ran the east arm on M6 and M7
(100.3 and 61.6 um), so the router's congestion passes moved it there, with
the clock layers set to M6 and M7. The tap wires end on the partitions' clock
pins, which the router treats as the loads of a leaf clock net, so they took
the signal layers and ran on M5. Setting the nets below the H to signal type
in ``route_layers.tcl`` changed nothing (``GRT-0019 Found 613 clock nets`` with
603 of them set to signal). The east arm extracted at 5,211 ohm against the
west arm's 2,428 ohm, and sign-off read the east engines 32 ps after the west
ones. The M7 block over the front end's side pins lies 30 um from either arm's
turn and was not in the path.

The front-end branch was matched 12 ps ahead of the H at the tree. The tree
step read the H at 192.0 ps and sign-off at 168.9 ps (west), while the
branch, mostly delay cells, read 181.8 and 182.8 ps. Routed alike, the east
arm would have left a spread of 13.9 ps from the estimate alone.

Port-register skew
~~~~~~~~~~~~~~~~~~

Sign-off's arrivals at SS, grouped by unit (``timing/func/SS``, mean of all
1,673 core-clock registers 407.5 ps):

================= ======= ============== ======
unit              flops   arrival (ps)   mean
================= ======= ============== ======
``u_cw_station``  276     343.7 - 387.6  349.7
``u_sec_station`` 278     350.1 - 427.6  387.1
``u_sts_station`` 32      353.4 - 403.8  377.1
``u_dispatcher``  562     396.0 - 443.7  413.3
``u_bus_station`` 284     411.9 - 453.2  434.8
``u_counters``    99      448.7 - 471.8  456.5
``u_ring_bridge`` 139     447.6 - 469.9  456.0
================= ======= ============== ======

Two things put the port flops there. First, the tree set them apart on
purpose::

    clock_balance: 1 buffers ahead of clock_core_root, last BUFx6f_ASAP7_75t_L, 420.1 ps against 400.6 ps
    clock_balance: 2 buffers ahead of clock_io_root, last BUFx16f_ASAP7_75t_L, 370.6 ps against 370.0 ps

The port flops are 433 of the 1,673 registers, so the mean lies about three
quarters of the way to the other flops, and a 50 ps gap leaves the port flops
about 37 ps ahead of it before their own spread. Second, that spread grew from
27 ps at the tree to 84 ps at sign-off. The leaf groups under the long west
branch (``clknet_1_0_1_clock_io``, 147 um of M6 and M7, extracted at 0.112
fF/um against the estimate's 0.162) arrive at 344 to 351 ps, and the groups
behind the east branch's repaired long wires (``net1331``, ``net1332``, 0.20
to 0.22 fF/um) at 350 to 388 ps.

Hold at FF
~~~~~~~~~~

``timing/func/FF/hold.rpt``::

                    0.0816    0.0233    0.1156 ^ u_engine0/core_clk (ldpc_engine)
     1    6.5643    0.0178    0.2254    0.3409 v u_engine0/ev_done_iters[5] (ldpc_engine)
                    0.0180    0.0006    0.3416 v u_dispatcher/done_iters[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                    0.0154    0.0028    0.3372 ^ u_dispatcher/done_iters[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0058   slack (VIOLATED)

``u_engine0`` hangs on the west arm, which sign-off read 32 ps ahead of the
east one, while the dispatcher's flops were balanced to the mean of the four
taps at the tree, where all four read 192 ps. The global route's repair saw
the west taps at 186.5 ps and the mean of the core flops 273.5 ps after them,
where sign-off put the dispatcher's flops 244.4 ps after the west taps at SS.
The repair thus saw about 29 ps more margin on this path than sign-off, and
it put no buffer on ``done_iters[5]``.

Changes
~~~~~~~

- The H-tree's nets get designed routes after every global route, the
  incremental ones of the stage included (``route_layers.tcl`` and
  ``clock_common.tcl``). The trunk runs up the centre channel on M7 and along
  the mouth's rows on M6, each arm along the lower band channel on M6 and up
  to its node on M7, and each tap wire on M7 to the first gcell row outside
  its partition, where it drops to the M5 pin. The pins are entered where the
  router places them, every run is checked against the blockages on its
  layer, and the routes and guides are read back into the router with every
  other net's own route.
- ``clock_routed.tcl`` lists the guides of each H-tree net by layer in the
  tap report and stops the stage if a run longer than two gcells lies off M6
  and M7. On top-final6's global route it fails as it should (east arm 66.7 um
  on M2, 55.9 um on M3 and 26.8 um on M4, both tap wires 131.1 um on M5, the
  front-end tap 4.6 um on M3).
- Clock wires are estimated at 14.1 ohm/um and 0.122 fF/um, as extracted for
  the trunk and the west arm of top-final6, instead of the platform's M6 and
  M7 values. The delay match may take its last buffer out again when that
  lands closer. Run top-h2 matched the front-end branch to the H with no lead, and
  run top-h3 matches it 10 ps ahead (see below).
- Both of the top's trees get one insertion, the later of their two mean
  arrivals once levelled, in place of 370 ps for the port flops and the
  partitions' insertion for the rest. Run top-h1 kept a 370 ps target for
  both, and the core tree came out at 406.9 ps before any delay was added,
  so the port flops join it.

Results
~~~~~~~

Run top-h1 was the first try (port flops at 370 ps, core tree at 407 ps). Its
global route stopped in ``repair_design`` on ``RSZ-0074`` (``found route to 1
pins, expected 2``), because ``read_global_route_segments`` replaces every
route, not just the ones it reads. Run top-h2 reads the H-tree's routes back
with all the others, and top-h3 adds the front-end lead. Each ran ``make
ldpc_top-cts FLOW_CORES=4`` and the 5_1_grt stage. At the tree, top-h1 read
the engine taps at 182.4 to 183.3 ps and the front end at 190.4 ps, the port
flops at 363.7 to 378.7 ps and the others at 396.3 to 424.9 ps, and its repair
added 1,194 hold buffers. Every figure below is at SS unless marked, on the placement estimate at the tree and
on global-route parasitics at the global route. In the sign-off column the
port flops are the three I/O stations' flops.

============================ ============= ============= ============= ============= ============= ============= =============
item                         top-final6    top-final6    top-h2        top-h2        top-h3        top-h3        top-final6
                             tree          global route  tree          global route  tree          global route  sign-off
============================ ============= ============= ============= ============= ============= ============= =============
engine taps (ps)             191.5 - 192.5 186.5 - 235.5 181.0 - 181.8 173.4 - 175.3 181.2 - 182.0 173.8 - 175.6 168.9 - 202.8
front-end tap (ps)           181.8         187.5         180.9         190.9         174.0         183.8         182.8
tap spread (ps)              10.6          49.0          0.9           17.4          8.0           10.1          33.9
port flops (ps)              368.0 - 395.4 380.2 - 430.8 400.8 - 415.8 438.5 - 454.0 401.1 - 416.1 430.5 - 445.0 343.7 - 427.6
other top flops (ps)         407.2 - 438.6 437.3 - 500.4 394.9 - 423.4 429.1 - 484.5 395.1 - 423.6 440.0 - 484.9 396.0 - 471.8
port flops from mean, SS/FF  --            --            --            9.3 / 17.9    --            12.5 / 20.6   63.8 / 45.4
hold buffers added           1,571         75            1,384         295           1,406         441           --
hold-buffer area             --            --            --            7.42%         --            8.10%         8.70%
setup WNS after repair (ps)  --            -3.3          +3.5          -9.0          +3.4          -32.4         +19.7
hold, SS / FF (ps)           --            --            --            +19.4 / +13.7 --            +26.9 / +14.7 -0.5 / -5.8
global-route overflow        --            0             --            120           --            0             --
H-tree off M6 and M7 (um)    --            149 and 267   --            0             --            0             --
============================ ============= ============= ============= ============= ============= ============= =============

The port flops' distance from the mean (ps) and the hold slacks at the global
route come from a scratch session on each run's global-route database. It
routes the design again with three congestion iterations and the same H-tree
routes, and reads every core-clock register's rising arrival at each corner.
Its tap arrivals equal the stage's. The hold-buffer area is ``make cell-mix``
with ``TOP_DATABASE`` set to each run's 5_1_grt.odb (top-h2 1,679 buffers,
122.4 of 1,650.3 um2; top-h3 1,847 buffers, 134.6 of 1,662.2 um2).

What the numbers show:

- Every H-tree net now lies on M6 and M7, and the four engine taps agree
  within 1.9 ps at the global route.
- The estimates part on the front-end branch, which is mostly delay cells and
  short nets that the global route takes up to M6 and M7 through via stacks.
  Matched to the H at the tree (top-h2), it read 16 ps after the engines at
  the global route. On the same route with M6 and M7 set to the extracted RC
  of the changes above, the engines read 166.8 to 168.5 ps and the front end
  188.3 ps. In top-final6 sign-off read the branch 1 ps after the tree and
  4.7 ps before the global route, and the H 17.6 ps before the global route.
  Run top-h3 therefore matches the branch 10 ps ahead of the H, in the middle
  of those readings, which gives 8.0 ps at the tree and 10.1 ps at the global
  route. Which estimate sign-off follows is not shown.
- The port flops lie within 9.3 to 12.5 ps of the mean at SS and 17.9 to
  20.6 ps at FF, with none over the 47.2 ps bar, against 63.8 ps at sign-off
  before.
- Hold is met at SS and FF after the stage's repair, with 295 and 441 buffers
  at the global route against 75, and the top's hold-buffer area is 7.42% and
  8.10% against 8.70%.
- Setup misses at ``u_engine0/scan_in[0]``, by 9.0 ps in top-h2 and 32.4 ps in
  top-h3. It is a path from the ``scan_in`` pin straight into the engine,
  whose 425 ps input delay counts from the top's mean arrival, over a wire of
  about 250 um from the south edge (in a session on top-h2 the same kind of
  path into ``u_engine1`` took 183 ps of wire and reached the pin with 551 ps
  of slew). The mean is about 7 ps later than in top-final6, where this path
  read -3.3 ps at the global route and sign-off's worst, ``scan_in[3]`` into
  ``u_engine1``, +19.7 ps. The rest moves with the route from run to run.
- The global route of top-h2 ended with 120 overflows on M6, all in one gcell
  of zero capacity at ``u_engine2``'s east edge (189.24, 84.93 um) on
  ``ring_out_data[31]``, after all 30 congestion iterations. Top-h3 ended with
  none. Not traced.

Not run or not checked:

- No detailed route, extraction or sign-off was run, so neither ``make
  tap-spread`` nor sign-off's port skew has been seen on these changes. Every
  figure above is an estimate.
- TT is not loaded in the top's flow, so hold and port skew at TT were not
  looked at.
- Flat timing, root to flop and the skew across the hierarchy were not run.
  At the global route the top's flops reach 484.5 ps, and the partitions'
  registers lie at their tap plus their own insertion.
- Pin timing from the ``core_clk`` pin was not checked. With the port flops
  at about 410 ps instead of 370 ps, ``cw_in_ready`` no longer fits in 488 ps
  counted from the pin, so the chip must bring its clock to the port flops
  for the outputs as well as for hold (specification, section "Clocking").

Top trees against the partitions (trials top-8a to top-8f)
-----------------------------------------------------------

Run top-final7 put the top's own flops at 422 to 518 ps from the clock pin at
SS on sign-off's parasitics, while the partitions' registers lay at 345.6 to
447.3 ps (run flat-top7). The skew across the hierarchy was 172.8 ps, the
port flops came 74 ps after the mean of all flops at FF, which failed flat
hold at the codeword inputs by 20.1 ps, and hold buffers took 12.03% of the
top's cell area. At the tree step the same flops read 368.8 to 417.5 ps, so
most of the lateness came from the route. The clock paths of the latest flops,
read on top-final7's database, showed why:

- Both roots were matched to the later tree's mean after levelling, so the
  port flops followed the other flops instead of the partitions.
- The other flops' tree had its first buffer at the sinks' centroid, 93 um east
  of the mouth and 140 um of wire away, and its west half ran back from there.
  In trial top-8b that stage read 109 ps at the global route against 44 ps at
  the tree, and on the east root of top-8d the wire read 3.8 kohm, 63 ps and
  211 ps of slew, against 52 ps for the whole stage at the tree.
- The flop with 90.3 ps of clock slew, ``u_bus_station/ld_valid[2]``, sat 121
  um from its leaf buffer.

Each trial ran the committed tree and global-route steps on top-final7's
placement (six threads), and was judged by the tap report at the global route:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - taps (ps)
     - port flops (ps)
     - other flops (ps)
     - hold buffers
   * - top-final7
     - --
     - 175.4 to 189.5
     - 415.6 to 443.5
     - 414.7 to 525.9
     - 2,770
   * - top-8a
     - front-end lead 16 ps, tree buffers at most 60 um apart, far flops fed from their driver's input
     - 176.3 to 178.8
     - --
     - 409.9 to 481.9
     - --
   * - top-8b
     - far flops fed from their driver's output, port root matched to the partitions
     - 175.1 to 179.8
     - 384.3 to 405.2
     - 407.2 to 481.8
     - 1,918
   * - top-8c
     - far flops fed from their driver's input, whose delay cell takes the tree's buffer
     - 175.1 to 179.8
     - 384.3 to 405.6
     - 428.4 to 482.9
     - --
   * - top-8d
     - the other flops on a west and an east root
     - 174.6 to 179.8
     - 387.1 to 407.7
     - 359.8 to 474.5
     - 2,418
   * - top-8e
     - one repeater on the east root's wire (a rounding fault left out the rest)
     - 175.1 to 181.4
     - 386.9 to 408.0
     - 359.0 to 426.2
     - 2,194
   * - top-8f
     - repeaters at most 50 um apart on every root wire
     - 176.1 to 181.4
     - 393.0 to 414.1
     - 362.3 to 428.0
     - 2,079

In top-8a the far flops' new buffers loaded the last delay cell of their
levelled group with the long wire (60 ps, 106 ps of slew), which put 34 flops
about 55 ps late. Fed from the driver's output (top-8b), they came 25 to 30 ps
after their group. Fed from the driver's input with the tree's buffer in place
of a delay cell there (top-8c), they keep their group's level. Top-final8 takes
every change of top-8f.

Not checked: these are global-route estimates. The tree step still reads the
trees 30 to 40 ps earlier than the global route does, and the partitions'
registers are counted at their tap plus the insertion that their views give.
