Top through routing, first pass
===============================

The top was run from synthesis through the clock tree and global routing into
detailed routing by make, with the first clock run's flow lines (see "Top
clock tree and global route") now part of ``flow/flow.mk`` and
``flow/ldpc_top/config.mk``::

    make ldpc_top-final ABSTRACT_STAGE=3_place FLOW_CORES=4

Neither partition had a routed database when the run started, so the top
stands on the abstracts of the placed engine and front end. Every clock and
timing figure below therefore rests on the planned partition insertion, and
is an estimate. The existing abstracts were used as they were (make was told
not to rebuild them with ``-o``), because the partitions' own settings had
changed since their last placement and make would otherwise have placed them
again.

Partition views
---------------

The top reads its own copies of the abstracts, which flow.mk writes to
``build/ldpc_top/partitions`` with ``flow/ldpc_top/partition_views.py``:

- The LEF copy leaves out the obstruction on the partition's top layer (M6),
  which the top's floorplan draws as a routing blockage instead. This is the
  fix for the router's reading of M6 as blocking M7 that the first clock run
  found.
- The Liberty copies of a placed partition (slow, typical and fast) give the
  clock pin the load of one tree root (BUFx12, 1.16 fF) in place of the whole
  unbuffered clock net (1,662 fF for the engine), and shift every clock arc by
  the planned insertion: 230 ps at SS, 170 ps at TT and 130 ps at FF. The TT
  and FF figures scale the SS one by the BUFx12 delay of each corner (0.73 and
  0.57). The clock-tree path arcs are set to the same figure.
- The Liberty copies of a routed partition are the views as written.

The top's core flops are balanced to the middle of the min and max clock-tree
path arcs of the slow copies, which is 230 ps here. The sign-off configuration
reads the same copies.

Clock tree
----------

The H-tree is unchanged in shape. Four things changed, each with the run that
showed the need for it:

- The trunk now has a buffer (BUFx24, SLVT) at the foot of the centre channel, on a
  row of its own that ``flow/ldpc_top/pdn.tcl`` lays across the channel with
  a tap at each end. The channel is narrower than the 14 um below which the tap
  script removes rows. A first row at the channel's foot was filled by the
  placer with 17 ring output flops and their port wires, which then crossed
  the lower engine on M2 and M4, so the row is blocked and only the buffer's
  sites are opened by the clock-tree step. A row at 0.27 um had its VDD rail
  unconnected, because the M5 strap beside the clock pin starts only at the
  first M8 strap pair, so the row is the first one above 7 um.
- Two mouth buffers drive one arm each. With one mouth buffer the arms were a
  three-pin net, and the router put its branch point over the front end at
  y = 162 um, where M6 is blocked. That one net made 266 of 588 overflows after
  two congestion iterations.
- The H-tree buffers and the tree builder's buffers are SLVT (BUFx12f, BUFx24).
  With LVT the taps came at 196 ps, and the top's other flops sat at 456 ps
  before any delay was added, 30 ps after the partitions' registers.
- The tree builder runs without its non-default rule on the root nets
  (``-apply_ndr none``). The global router dropped that rule one net at a time
  (``GRT-0273``) and started its iterations again each time.

The port flops' target is 340 ps, because the repair after the tree moved
their mean about 6 ps later. The cells behind ``cw_in_ready`` (the ready flop,
three gates and the port buffer, five cells) are swapped to LVT before the
tree. Holding them with dont_touch stopped the hold repair with
``RSZ-3009`` on a net that one of them shares, so they are not held.

Clock figures at SS from ``clock_taps.rpt`` (placement parasitics after the
tree) and ``clock_taps_global_route.rpt`` (global-route parasitics). The
partitions' registers are counted at their tap plus 230 ps. The first column
is run top-cts-6 of the first clock run:

=============================== ============= ============== ============== ==============
item                            target        top-cts-6      clock tree     global route
=============================== ============= ============== ============== ==============
latest tap                      190 ps        207.6          160.9          167.4
tap spread                      20 ps         2.5            6.0            13.7
port flops                      340 to 350 ps 328.8 to 347.9 337.8 to 350.0 347.4 to 362.4
other top flops                 --            454.0 to 489.8 399.1 to 437.1 425.8 to 468.4
partition registers             --            455.1 to 457.6 384.9 to 390.9 383.7 to 397.4
core-domain skew                100 ps        161.0          99.2           121.0
root to any flop                600 ps        489.8          437.1          468.4
``ring_clk`` flops              --            156.9 to 164.8 138.4 to 146.6 144.2 to 153.3
front-end branch buffers        --            --             3              3
levelling buffers               --            445            508            508
hold buffers                    --            148 (SS only)  663            981
=============================== ============= ============== ============== ==============

The taps now arrive 30 ps inside the budget, but the top's other flops do not
come down with them. The tree below ``clock_core_root`` put its flops at
412.6 ps on average without any added delay, 23 ps after the target of
389.4 ps (the taps' mean plus 230 ps), and the levelling needed 508 delay
buffers in 120 flop groups. After the tree the skew across the top is the
spread of those flops above the port flops, and it just meets the 100 ps.

At global route it does not. The other top flops moved 27 to 31 ps later and
the port flops 10 to 12 ps, while the taps and the partitions' registers
stayed within 7 ps. The tree step estimates every clock wire with M6 and M7's
RC, which is right for the H-tree, but the nets below it are now routed on M2
to M5 as signal nets. The estimate should use those layers' RC for the trees
below the H-tree. The west taps also came 13.7 ps after the east ones, as in
the first clock run, so the two arms did not route alike.

The setup repair after global routing left one endpoint at -20.1 ps, the core
reset synchronizer's first stage (``u_core_reset/u_sync/stage1``), which the
first clock run also found (-43.4 ps after its tree). Its 425 ps input delay is
counted from the mean arrival at the registers, about 390 ps into the tree,
while its 943 ps bound ignores clock latency. Hold was repaired against both
corners with a 5 ps margin. The repair after the tree found 527 endpoints
short, the worst of them scan inputs of the port flops (-60.8 ps at
``u_sec_station/skid_data[0]/SI``), and inserted 663 hold buffers. The one after global routing ended 1.9 ps short of the margin at
``u_sec_station/skid_data[39]/SI`` (``RSZ-0064``), that is, with hold met.
After global routing the top has 10,027 cells in 1,527 um2. The 981 hold
buffers take 71.5 um2 (4.7% against the specification's 10%), and 330 cells
(3.3%) are SLVT. The ready flop and its port buffer are LVT.

``cw_in_ready`` (T2) meets the sign-off budget, counted from the registers'
mean arrival, with 223.5 ps to spare at SS after global routing. Counted from
the clock pin, as "Clocking" in the specification counts it, it does not: the
flop is clocked at 350.8 ps and the port is reached at 694.9 ps, against
488 ps. LVT was not the problem. The path from the flop to the pin takes
344 ps, because the port buffer (``output185``) stands 46 um from the pin on
the west edge while the flop stands 17 um from it, and repair put two BUFx3 on
the way::

    350.8 ^ u_cw_station/in_ready$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    453.9 v u_cw_station/in_ready$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    484.4 ^ u_cw_station/_1196_/Y (INVx2_ASAP7_75t_L)
    525.5 ^ u_cw_station/_1197_/Y (BUFx3_ASAP7_75t_L)
    585.0 ^ u_cw_station/_1198_/Y (BUFx3_ASAP7_75t_L)
    664.2 ^ output185/Y (BUFx2_ASAP7_75t_L)
    694.9 ^ cw_in_ready (out)

Global route
------------

Four causes of overflow were found and fixed, in this order:

- the single arms net over the front end (above);
- the trunk row filled by the placer (above);
- the clock nets' layer range, which the router gives to every clock net
  alike. With M6 and M7 for all of them, the first clock run's setting, M6
  carried 250 of the 306 overflows left after 30 iterations. With M4 to M7 for
  all of them, the H-tree itself went down (the trunk 137 um on M5, the tap
  wires on M5). ``flow/ldpc_top/route_layers.tcl`` (a hook before global
  routing) marks every clock net below the H-tree as a signal net for the
  route, and ``clock_routed.tcl`` marks them as clock nets again after it. The
  H-tree then kept to M6 and M7, the tap wires included (123 um each on M7);
- the lower band channel next to the mouth, where the lower engines' unload
  buses cross to the bus station. The hook gives M2 and M3 an adjustment of
  0.15 and M4 to M7 one of 0.05, in place of the platform's 0.25.

Trial routes on the clock-tree databases of the scratch runs, each with
``-allow_congestion``:

====================================================== ========== ========
setting                                                iterations overflow
====================================================== ========== ========
first clock run as committed (top-grt-3)               5          627
non-default rule removed                               30         306
trunk row filled, clock nets down to M4                10         658
trunk row filled, leaf clock nets as signal nets       10         699
one arms net, leaf nets as signals, 0.25 and 0.15      15         185
one arms net, leaf nets as signals, 0.15 and 0.05      15         120
this run (flow)                                        14         0
====================================================== ========== ========

In the flow's own run the first route overflowed and 14 extra iterations
cleared it, in 2 minutes 36 seconds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1088532         97134            8.92%             0 /  0 /  0
    M3             1322015         73746            5.58%             0 /  0 /  0
    M4             1122106        101397            9.04%             0 /  0 /  0
    M5             1107946         49219            4.44%             0 /  0 /  0
    M6              817229         34631            4.24%             0 /  0 /  0
    M7             3315212         80678            2.43%             0 /  0 /  0
    Total          8773040        436805            4.98%             0 /  0 /  0

Detailed route
--------------

The detailed router ran on four threads in about 5 GB. Its first three
iterations took 13, 12 and 7 minutes::

    [INFO DRT-0199]   Number of violations = 7026.
    [INFO DRT-0199]   Number of violations = 3231.
    [INFO DRT-0199]   Number of violations = 3077.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0     66      0     25      0      2      0     16
    EOL                  0     47      0     16      0     47      0      2      0      1      0
    Metal Spacing        0     27      0     68      0     46      0      2      0      8      0
    Recheck              1     28      0     18      0      2      0      0      0      0      0
    Short                0     64      5     44      1     67      0    915      0   1060      0
    eolKeepOut           0    192      0     59      0    227      0     18      0      3      0

After the fifth iteration 1,901 remained, and 1,853 of them were shorts on M5
and M6 at the partitions' edges (``5_route_drc.rpt-5.rpt``)::

    Viol/Layer          M2     M3     V3     M4     V4     M5     M6     V6
    Short                1      7      0     10      0    892    961      0

The M5 shorts are between the top's bus nets and the partition itself, in the
22 nm by which the abstracts' obstruction on M1 to M5 reaches beyond the
outline, right in front of the M5 pins (for example ``ev_done_valid[2]`` at
``u_engine2``, 187.056 to 187.080 um by 116.640 to 116.662 um). The M6 shorts
are between the same nets and the top's M6 blockage over the partitions, just
inside their edges, most likely where the router reached the pins from above
because it could not reach them along M5. The router did not remove them from one iteration to
the next (1,914 after the fourth, 1,901 after the fifth), so it was stopped in
its sixth iteration rather than let it run out its 64. Cutting the obstruction back to the outline in front of the pins is
the likely fix, but the 22 nm may be the partitions' own spacing margin, so it
has to be checked against the partitions' layout before it goes into the
routing copies. Antenna repair, fill, the final report, the GDS and the
sign-off run come after the router and are not in this record.

Open
----

- The run stands on placed partitions with the planned 230 ps insertion.
  Neither partition was routed. Their latest trees put the engine's registers
  at 209.9 to 259.8 ps (mean 230.5 ps), on the plan, and the front end's at
  272.9 to 314.3 ps (mean 291.2 ps). With the front end's latest register at
  tap + 314 ps and the port flops from 338 ps, the skew across the hierarchy
  comes to about 135 ps at the taps of this run, whatever the top's own
  flops do. The front end's insertion has to come down to about 245 ps.
- Core-domain skew is 121 ps at global route against 100 ps, because the trees
  below the H-tree are estimated with M6 and M7's RC but routed below M6.
- The levelling costs 508 delay buffers. The tree below the core root is
  already 23 ps late before any delay is added.
- The two arms differ by 13.7 ps once routed (west later).
- The reset synchronizer's setup path misses by 20.1 ps at global route, which
  is a matter of its constraints.
- ``cw_in_ready`` reaches its pin 694.9 ps after the clock pin, against the
  488 ps that "Clocking" allows, because its port buffer and two repair
  buffers stand up to 46 um from the pin. The port buffers of the streaming
  ports need to be held next to their pins.
- Detailed routing had 1,901 violations after five iterations, 1,853 of them
  shorts on M5 and M6 at the partitions' pins (see "Detailed route").
- The abstracts of the placed partitions predate the partitions' latest
  placement, and the top was not rerun on routed partitions.
- Detailed routing was stopped, so antennas, fill, the final report at SS and
  FF, IR drop, the GDS and the sign-off run were not made. No DRC, antenna,
  IR or sign-off figure exists for the top yet.
