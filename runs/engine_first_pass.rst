Engine to GDS, first pass
=========================

The engine was taken from its committed placement (+146.8 ps at SS with ideal
clocks, 54.6%) through the clock tree and the global route, and into the
detailed route, by ``make ldpc_engine-final FLOW_CORES=8``, with the stages
after placement that ``flow/flow.mk`` has and the engine's settings in the
CLOCK TREE, ROUTING and FINISHING sections of ``flow/ldpc_engine/config.mk``.
The detailed route had not finished when this record was written, so there is
no routed database, GDS or sign-off run yet (see "Detailed route").

Moving the routing lines of ``config.mk`` under their own heading changed the
placement stamp, so make placed the engine again, and a change of the route
file placed it once more. Synthesis and the floorplan were not rerun, and the
placement report was not made again.

Clock tree
----------

The specification's 100 ps of skew across the hierarchy leaves the engine
about 230 ps of mean insertion behind its clock pin, with every register
between about 205 and 255 ps. The front end's settings (stock tree, LVT
BUFx12, clock wires on M5) put the engine's registers at 258 to 353 ps. Two
things set that figure:

- The tree's depth and wire. The builder's dynamic H-tree centres its root on
  the box around the sinks, which for the engine is the middle of the rotator
  slot, 58 um above the clock pin. From there the clock runs back down to the
  strip, where most registers sit, and the last level drives 10 to 24 leaf
  buffers over 30 to 85 um of wire (50 to 80 ps of the path). Two balancing
  buffers ahead of the register tree match it to the clock gates' tree.
- The macro clock pins. The shared hook hangs each of the 24 macro clock pins
  on the tree net whose arrival fits 40 ps ahead of the registers. For the
  engine those were the register tree's root and first-level nets, and the new
  wires to the RAM row slowed every register by about 58 ps (mean 229 ps
  before the hook, 288 ps after it).

The builder's settings were compared on the committed placement in scratch
sessions (``build/engine_pd``), with the macro pins taken off the clock as the
shared hook does, at SS with placement parasitics:

===================================================== ====== ====== ====== =========
tree                                                   min    mean   max    buffers
===================================================== ====== ====== ====== =========
LVT BUFx12, stock (the front end's)                    257.7  287.8  352.6
SLVT BUFx12                                            225.0  258.6  311.6  270
SLVT BUFx16f                                           212.6  247.3  300.1  196
SLVT BUFx24                                            242.3  277.4  339.8  196
SLVT BUFx12f                                           208.6  235.1  296.3  196
SLVT BUFx16f, one static level                         223.6  244.6  276.3  196
SLVT BUFx12f, one static level                         209.0  229.4  259.0  196
SLVT BUFx12f, one static level, no insertion delay     163.5  194.4  325.9
===================================================== ====== ====== ====== =========

Level balancing, the delay-buffer derate, one clustering level, the clustering
exponent and cluster sizes of 10 to 30 sinks (25 to 60 um) moved the figures by
4 ps at most, and buffers every 40 um made the tree 75 ps later. Without the
clock gates' insertion delay the gated registers came 130 ps after the rest.
With one static level the builder keeps the first split of its H-tree fixed
instead of clustering it, which took 37 ps off the latest registers.

The engine now builds its tree with SLVT BUFx12f and one static level, and the
macros get a clock branch of their own (the engine's POST_CTS_TCL,
``flow/ldpc_engine/clock_macros.tcl`` at the time of the run and since moved
to ``flow/lib/clock_macros.tcl`` for both partitions). It puts a buffer beside each macro, groups them by
k-means into four groups of about four with a buffer each, and hangs a root
buffer beside the register tree net whose arrival fits 40 ps ahead of the
registers' mean, with the branch delay measured and the net chosen again once.
It then empties the list of macro pins and sources the shared hook, which reads
the SDC again and repairs timing. The clock tree's root nets keep the default
rule (see the global route below). After the global route 336 of 31,270 cells
are SLVT (1.1%), the clock buffers and the repair's Vt swaps.

Figures at SS after the tree and its repair (``4_clock_tree.rpt``)::

    clock core_clk registers 2497 latency_min_ps 209.9 latency_mean_ps 230.5 latency_max_ps 259.8
    clock core_clk spread_about_mean_ps -20.6 29.3
    macro_clock slot[0].u_slot/u_channel/u_macro/clk arrival_ps 216.0 net macro_clock_0
    macro_clock slot[1].u_slot/u_channel/u_macro/clk arrival_ps 183.0 net macro_clock_2
    macro_clock syndrome_macro[2].u_rows/u_macro/rclk arrival_ps 167.5 net macro_clock_10

================================ ============== ================ ===============
item                             target         shared hook      engine branch
================================ ============== ================ ===============
register latency, min            about 205 ps   212.1 ps         209.9 ps
register latency, mean           about 230 ps   286.9 ps         230.5 ps
register latency, max            about 255 ps   323.5 ps         259.8 ps
spread about the mean                           -74.8, +36.6 ps  -20.6, +29.3 ps
macro clock pins                 40 ps early    186 to 231 ps    167 to 216 ps
hold buffers at the tree                        2,145            1,314
================================ ============== ================ ===============

The macros arrive 15 to 63 ps ahead of the registers' mean (47 ps on average).
The register files, next to the slot, are the earliest, and the two outer RAM
pairs, whose group buffers sit furthest from the root, the latest.

Global route
------------

The trial route of the placement report (three iterations) had left 8,805
overflows. With the tree in place and the committed layer adjustments (0.20 on
M4, 0.15 on M5 and M6) the route still had 8,813 after five iterations and
7,382 after ten, and it was stopped. Nearly all of it lay in two places:

- horizontal, over the rotator slot and the register file column east of it
  (x 80 to 120 um, y 40 to 80 um), where M6 is the only free horizontal layer
  over the macros
- vertical, where the slot opens into the strip below the lowest register
  files (x 80 to 120 um, y 20 to 40 um)

The tree database of a scratch run was routed again with lower adjustments,
each for five iterations:

================================== ====== ====== ======
adjustments M2, M3 / M4 / M5, M6    H      V      total
================================== ====== ====== ======
0.25 / 0.20 / 0.15 (committed)      7,001  1,812  8,813
0.25 / 0.10 / 0.05                  2,357  1,107  3,464
0.25 / 0.05 / 0                     489    243    732
0.20 / 0.05 / 0                     418    334    752
================================== ====== ====== ======

M4 now keeps 0.05 and M5 and M6 keep nothing. M2 and M3 stay at 0.25, because
lowering them gained nothing. The straps on M5 and M6 are blockages of their
own and are not part of the adjustment.

Three faults of the route step showed up on the way:

- With the double-spacing rule on the tree's root nets, the router gave up the
  rule of one root net after another (``GRT-0273``) and started its 10
  iterations again each time, so the route did not end. The tree is now built
  with ``-apply_ndr none``.
- The stage reroutes incrementally after its repair and after power recovery,
  and those calls stop on any overflow that the main route left
  (``[ERROR GRT-0116] Global routing finished with congestion``). The route
  step's hook (``flow/ldpc_engine/global_route_stage.tcl``) gives every call of
  the stage ``-allow_congestion``.
- The antenna repair after the route then left the stage without its routes (``[ERROR EST-0005] Run global_route before
  estimating parasitics for global routing``), so it runs after the detailed
  route only (``SKIP_ANTENNA_REPAIR``). A scratch session showed the cause:
  on a route with overflow, ``estimate_parasitics -global_routing`` worked
  after an incremental route and failed right after ``repair_antennas``. The
  kit has no antenna rules.

The flow's route (15 iterations) ended at 526 overflows, at most two in any
gcell, before the stage's repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              243507        115631           47.49%             1 /  0 / 14
    M3              304590        153992           50.56%             0 /  2 / 80
    M4              295760        132098           44.66%             2 /  0 / 126
    M5              517282        102531           19.82%             0 /  2 / 184
    M6              524228        241281           46.03%             2 /  0 / 122
    Total          1885367        745533           39.54%             5 /  4 / 526

So the detailed route started from 526 overflows, not from zero. The stage's
repair with global-route parasitics added 84 buffers on 39 nets for slew, sized
44 cells (43 of them to a faster Vt) for three setup misses, the worst -40.6 ps
into the write data of ``syndrome_macro[2]`` (the register files' clock comes
63 ps early), and added about 380 hold buffers for 426 hold misses (worst
-37.7 ps, nearly all on scan inputs).

Timing after the global route, read again from ``5_1_grt.odb`` with the SDC
and placement parasitics (the route's own parasitics are not stored):

============ ========= ========= ========= =========
corner       setup WNS setup TNS hold WNS  hold TNS
============ ========= ========= ========= =========
SS           +55.3 ps  0         +5.5 ps   0
FF           +374.9 ps 0         -1.9 ps   -27.1 ps
============ ========= ========= ========= =========

Detailed route
--------------

The detailed route is bounded at six iterations (``DETAILED_ROUTE_END_ITERATION``)
so that a first pass ends in about an hour on eight threads, clean or not. Its
first iteration took 21 minutes and left 26,860 violations::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 26860.
    [INFO DRT-0267] cpu time = 01:27:31, elapsed time = 00:21:15, memory = 5663.84 (MB), peak = 6469.25 (MB)

The second iteration was at 70% with 18,630 violations when this record was
written. The detailed route, fill, antenna check, GDS, the final report and
the sign-off run are therefore still to be made, and none of their figures
(DRC count, extracted timing at SS and FF, IR drop, power, the verdict) exists
yet. The same command rebuilds everything from the committed settings.

Open
----

- Routing is not clean. The global route leaves 526 overflows around the
  rotator slot and its opening into the strip, and the first detailed
  iterations show 19,000 to 27,000 violations. The next step is less cell
  demand in the slot (a partial blockage or padding there at placement),
  judged at the global route.
- M4 to M6 now have almost no reserve in the global route. Whether the
  detailed router can use that capacity is not known until it finishes.
- The macros lead the registers by 15 to 63 ps instead of about 40 ps. The
  register files, close to the root, are the earliest. Their write data then
  needed the global route's repair for setup (-40.6 ps before it).
- FF hold after the global route is -1.9 ps (TNS -27.1 ps) with placement
  parasitics. The route stage's repair reported that it could not meet its
  5 ps margin everywhere (``RSZ-0064``).
- The engine's clock hook and route hook are not yet prerequisites of their
  stages in ``flow/flow.mk``, so editing them alone does not rerun the stage.
- The top has not been rebuilt on this engine. Its views still carry the
  planned 250 ps of insertion, against 230 ps here.
