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
run and 51,245 times in our sessions, nearly all of it on M3 and M5 over the
front end, while M7 carried 1.6% of its capacity. The router
reported the same original M7 resources as M6 (932,739 and 918,426), that is,
M7 was counted only where no partition stands. We read the placed top into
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
  gcells along the partitions' edges. We have not yet tried a macro extension
  or pin-side adjustments there.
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
into the bus station. We followed one path, ``u_staging/ld_data[94]`` to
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
We wrote the front end's fast and slow views again with the changed script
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
at either corner) is real hold at the boundary that no view shows. We
propose a hold margin of 10 ps on the top flops that capture partition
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
