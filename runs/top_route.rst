Top to GDS
==========

The top was built from synthesis on the routed partitions (run top-final1):
``make abstracts`` wrote the partitions' LEF, Liberty and SPEF from runs
engine-final1 and frontend-final2, one corner a session, and ``make
ldpc_top-final FLOW_CORES=5`` took the top to GDS with both partitions' layouts
merged in. It was signed off by ``signoff run signoff/ldpc_top.toml -j 6
--record``. The engine's floorplan stage predates the pin change in
``flow/lib/pins.tcl`` and was kept for this pass (``-o`` on its
``2_floorplan.odb``), so the top reads the engine as routed.

Detailed route on placed views
------------------------------

Before that, the top of run top-grt2 (placed partition views) was routed in
detail. Its markers went 4,913, 1,076, 1,029, 162, 93 and 74 in six passes,
and the last passes took 18 minutes each on one thread without removing any.
20 of the 74 were shorts and spacing faults between the east M4 output pins
(x = 389.38 to 389.88 um) and the last M5 strap pair of the top's grid, which
ended 0.53 um from the edge. Two changes followed:

- The M5 straps start at 1.5 um instead of 0.3 um, so the last pair ends at
  379.75 um, and the pins in the centre channel keep clear of the pairs.
- The detailed route is bounded at ten passes.

The rest of the 74 sat at the front end's lower corners on M6 and in the
crossing of the centre channel with the lower band channel (x = 194 um,
y = 119 um), where 146 cells stood in 5 x 6 um. That run was stopped, since a
top on placed views has no partition layouts to merge.

Clock tree and global route
---------------------------

The tree step balanced the five taps to 184.8 to 186.2 ps (spread 1.4 ps) and
the port flops to 334.4 to 346.5 ps on placement parasitics. The global route
had no overflow and read, on its own parasitics at SS::

    tap u_engine0/core_clk       195.0
    tap u_engine1/core_clk       208.2
    tap u_engine2/core_clk       195.2
    tap u_engine3/core_clk       208.4
    tap u_frontend/core_clk      190.5
    tap_spread 17.9
    io_flops             433   349.0   373.3   386.8
    core_flops          1240   396.7   419.3   449.4
    core_skew 100.5
    core_latency_max 449.4

The tree and the route added 510 and 350 hold buffers.

Detailed route and sign-off
---------------------------

The detailed route went from 5,077 markers to 65 in its ten passes and left
them at two places: 43 among the sector station's cells at x = 357 to 359 um,
y = 140 to 145 um, and 22 M6 shorts between the top's VDD and the front end's
pins at its lower corners. The top's tree reached the taps at 140.9 to
148.7 ps on sign-off's parasitics (spread 7.8 ps, ``make tap-spread``).

Sign-off passed lock, size, placement, design, corners, bench, constrained,
exceptions, coverage, sdc and mutants. Most other checks stopped on three
faults of the top's own flow, all fixed since in the committed flow but not
yet run:

- The tree's leaf and delay buffers had the same names as their nets, which
  Yosys refuses in a netlist. The rtl, structure, crossings, equiv, power, IR
  and the final-netlist gatesim runs stopped there, 413 clock nets were read
  without parasitics, and Verilator refused the netlist for the scan shift.
- The supplies of all 502 dont-touch tree buffers were open (grid: 1,004
  pins), because the flow's global connections pass over dont-touch cells.
- The functional constraints hold ``scan_en`` at 0, so repair left it
  unbuffered on about 1,800 scan enables: 43.6 ns of slew (electrical, 1,929
  pins at SS) and -4.5 ns of setup in shift from ``core_rst_n`` into its
  synchronizer. A scratch placement with the fix buffered the test controls
  with 74 cells.

=========== ==================================================================
check       figure
=========== ==================================================================
slack       hold -1.0 ps at SS and FF (``scan_in[10]`` into a scan input,
            ``u_frontend/ld_data[17]`` into its station flop); setup in shift
            -4.5 ns as above; setup in func met at every corner
clocks      port skew 52.3 ps at SS against 47.2 ps, 54 of 435 port registers
electrical  slew as above; ``scan_in[10]`` and ``scan_in[11]`` have no port
            buffer
routing     65 router markers, 29 shorts (above)
macros      the partitions were compared with their abstracts, not with the
            routing copies that the top was laid out with; 11 of 11 pass with
            the copies (``--only macros``)
lvs         12 shorts, VDD to VSS among them at the front end's corner pins,
            the rest in the sector station; one n-well without a tap in the
            trunk row (194.94, 7.22 um), whose blocked sites get no filler
drc         281 windows on the merged GDS, not finished at this revision
=========== ==================================================================

Flat timing (``make project-checks``, own script, each level's sign-off
netlist and SPEF) gave, at SS in func mode, setup -20.4 ps (the engine's own
paths), root to flop 431.6 ps and skew across the hierarchy 132.0 ps, from
the earliest sector output flop at 299.6 ps to the latest engine register;
at FF, hold -20.9 ps on the front end's boundary. Partition-boundary hold
passed at SS for all five partitions and at FF for the engines (worst
8.4 ps). Its annotation check found 1,599 clock-tree drivers without
parasitics, from the name clash above.

Open
----

- The three flow faults above are fixed in the committed flow, checked on a
  scratch placement and tree only; the top has not been routed again.
- The station cells at the east end of the band are packed into a spot that
  the router could not clear, and the front end's lower corners need the
  top's VDD kept off M6 next to their pins.
- The trunk row at the clock pin keeps its sites blocked, so no filler joins
  the buffer's n-well to the row's taps.
- The port flops come about 40 ps earlier than planned on sign-off's
  parasitics, which sets the skew across the hierarchy at 132 ps.

Second route (run top-final2)
-----------------------------

The top was placed, built and routed again on the same partitions (engine-final1,
frontend-final2) with the fixes of the first route in the flow, and with three
more found in its records:

- The east station cells were drawn into the band's end with ``max`` where
  ``min`` was meant, so every one of them landed on one line 30 um from the
  east edge (``flow/lib/top_global_place.tcl``). That is the crowding of the
  first route. They now spread over x = 360 to 374 um.
- The port flops are balanced to 370 ps instead of 340 ps, because sign-off
  read them 40 to 52 ps before the mean register arrival, which the port
  budgets count from.
- The trunk row's blockages are removed before the filler
  (``flow/ldpc_top/trunk_row_fill.tcl``), so the trunk buffer's n-well
  reaches the row's taps.

The tree put the port flops at 365.1 to 377.5 ps on placement parasitics and
375.8 to 417.2 ps after the global route, which had no overflow. The detailed
route went from 4,271 markers to 18 in ten passes, all of them the top's M6
and V6 at the front end's lower corners (9 shorts with its supply pins).

======================= =================== ===================
check                   top-final1          top-final2
======================= =================== ===================
router markers          65                  18
LVS shorts              12 and a well       1 (the engine's own
                        without a tap       VDD to VSS short)
rtl, structure, equiv   stopped on names    pass
crossings               stopped on names    135 crossings not
                                            listed, pass once
                                            listed
grid, parasitics        1,004 open pins,    pass
                        413 nets
port skew (SS)          52.3 ps (47.2)      pass
power, final gatesim    stopped on names    pass
setup in shift          -4.5 ns             -4.57 ns (below)
hold at FF              -1.0 ps             -8.4 ps, 31 scan
                                            paths
slew over 320 ps (SS)   1,929 pins          100 pins, and two
                                            scan inputs without
                                            a port buffer
IR drop VDD / VSS       not run             9.36% / 2.97%
======================= =================== ===================

Sign-off also showed three faults that the route could not have mended:

- Shift setup. The reset pin was bounded to 943 ps in both modes, against its
  5 ns input delay in shift, so the -4.57 ns was the constraint's own. It is
  now bounded to the mode's period, and ``signoff run --only slack`` on the
  same database passed setup in shift.
- IR drop. The 65.5 mV on VDD sits in the row just above the front end, over
  its whole width, worst in the middle (x = 190 um). The upper band channel
  had no M8 pair (pitch 20 um from y = 2 um), so its M5 straps over the front
  end reached the mesh only through the rails from the band's ends. The M8
  pitch is now taken from the band channels (18.72 um, one pair in the middle
  of each). The 20.8 mV on VSS is at the end of a row beside the front end's
  east halo, 10.5 um from the next M5 strap, where the core tree's first
  buffers stand. The M5 straps now have the partitions' 5.4 um pitch.
- The scan inputs of the top's chains are stitched after ``buffer_ports`` has
  run. They now get their port buffers in the placement repair.
- DRC finished this time (281 windows, 113 minutes into the run) with 752
  markers. 476 are the supply via stacks' M6 and M7 pads, as wide as the
  1.6 um M8 and M9 straps against a width limit of 0.64 um. Each stack is now
  at most four cuts across, which gives pads of 0.40 and 0.63 um on a scratch
  floorplan. 68 are M5 spacing at the lower engines' bus pins (y = 115.3 um),
  26 are M6 at the front end's corner pins, and 182 are the engine's own, in
  its rotator slots.

The hold repair margin goes from 5 to 15 ps, since the route's repair at 5 ps
left the 31 scan paths 8.4 ps short on sign-off's parasitics. The front end's
corner pins are moved up in its own floorplan (``runs/frontend_route.rst``).
None of these fixes has been routed at this revision.

Third route (run top-final3)
----------------------------

The top was built again from synthesis with every fix above, on the routed
front end of run frontend-final3 (140.292 x 111.24 um) and the engine of run
engine-final1. It ran in a separate checkout of the same commit with those
partitions' databases copied in, because the engine was being rebuilt in the
main one. The outline grew to 389.88 x 362.34 um with the taller front end.

- The grid took an M8 pitch of 20.16 um, with pairs at 118.30 and 239.26 um
  in the middle of both band channels.
- The placement repair buffered both scan inputs. The slew repair found 181
  violators on the placed top and left 160, none of them on a constant net,
  so repair_design itself leaves them; not traced.
- The tree balanced the taps to 184.4 to 192.9 ps and the port flops to
  371.7 to 390.8 ps on placement parasitics. With the 15 ps margin, hold
  repair added 1,294 buffers at the tree and 193 at the global route (510
  and 350 in run top-final2).
- The global route had no overflow. The detailed route went 4,984, 925, 769,
  129, 65, 43, 18, 18, 7, 7 and 6 markers in ten passes (45 minutes on six
  threads). Five of the six lie where the centre channel meets the lower
  band channel, at the lower-left engine's corner (190.1, 115 to 118 um),
  and one is an M6 short of ``fe_cw_in_data[1]`` with the front end's VSS,
  11.2 um above its lower corner.

Its sign-off (``signoff run signoff/ldpc_top.toml -j 6`` in that checkout)
had passed every check but four when this record was written; DRC and LVS
were still running. Setup is met by 25.9 ps at SS and hold by 0.5 ps at FF,
the port skew passes, and the scan shift (``scripts/scan_shift``) passes all
31 items on the routed netlist, through both partitions.

=========== ==================================================================
check       figure (run top-final3)
=========== ==================================================================
routing     6 router markers, 3 shorts: two at the lower-left engine's corner
            (190.1, 115.0 to 117.5 um), one of ``fe_cw_in_data[1]`` with the
            front end's VSS on V6, 11.2 um above its lower corner
electrical  106 pins over 320 ps at SS (worst 484 ps), 2 at TT, 1 at FF
ir          VDD 10.78% (75.5 mV) at (200.37, 237.87 um), VSS 2.18% (15.3 mV)
            at ``u_engine3``'s supply pins
=========== ==================================================================

The VDD drop is again one row, the first above the front end's halo, worst
in the middle of the front end's span and falling to nothing beyond its
ends, so the M8 pair in the channel did not cure it. The M5 straps over the
front end's span start at y = 238.39 um, on the second rail of the channel,
and the first rail (y = 237.87 um) has no stack to them. The rows below the
front end end the same way (the grid log drops the stacks of the rail at
y = 124.47 um). Keeping the rows one more row away from the partitions, or
a smaller grid halo, would give every rail a stack; neither was tried. The
VSS drop now sits at an engine's pins, where the stacks of at most four cuts
feed the engine's 111 mW; more stacks per strap crossing would lower it.

The project's own scripts ran on top-final3 with the partitions it was built
on (``make tap-spread``, ``make flat-timing-func-SS``, ``make
flat-timing-func-FF`` and ``make cell-mix`` in that checkout):

- Tap spread 24.4 ps at SS on sign-off parasitics: the engines at 171.5 to
  174.8 ps and the front end at 195.9 ps. The front end's branch delay was
  matched on global-route parasitics, where the engines' M6 and M7 arms read
  185 to 214 ps.
- Flat timing in func mode: setup -26.5 ps at SS, hold +16.7 ps at SS and
  -20.4 ps at FF, the latter from the front end's ``ld_data`` flops (clock at
  222.1 ps) into the bus station (312.3 ps) over a 51 ps path. Skew across
  the hierarchy 92.7 ps at SS and 108.9 ps at FF, root to flop 457.9 ps.
  Every driver was annotated.
- Hold buffers 6.98% of the top's cell area, SLVT 3.2% of its cells.

Shift mode was not timed flat at this revision.

Committed top flow on placed partitions (run top-final4)
--------------------------------------------------------

The top's flow changes since top-final3 (rows 1.3 um from the partitions, M9
straps every 4 um, slew repair 30% below the limit, port buffers on the south
inputs, free rows at the centre channel's mouth, the tree without insertion
matching) were run together for the first time, from synthesis to GDS, in a
scratch checkout with ``make ldpc_top-final ABSTRACT_STAGE=3_place
FLOW_CORES=5``. The partitions' views came from their placed databases (run
engine-final5 up to placement, frontend-final5), with the planned insertion of
each corner, so the timing figures below are estimates. The whole run took 58
minutes, 29 of them in the detailed route.

- The tree placed the five taps within 9.8 ps of each other (148.5 to
  158.3 ps) on placement parasitics. Hold repair added 1,704 buffers at the
  tree and 329 at the global route.
- The global route had no overflow. The detailed route went 5,028, 1,000,
  840, 236, 190, 179, 153, 141, 105, 105, 88, 43, 43, 35 and 35 markers in 15
  passes and stopped there.
- Of the 35, 34 are M6 shorts of ``fe_cw_in_*`` nets at the front end's west
  edge (x = 124.8 to 125.1 um, 6 to 28 um above its lower corner) and of
  ``fe_sec_out_data[*]`` at its east edge. The router reaches those M4 edge
  pins over M6 and M7 and drops back through M6 inside the partition's
  outline, where the top's M6 blockage and the front end's supply straps
  are. In top-final3 there was one such short.

``signoff run signoff/ldpc_top.toml -j 4`` on that database:

=========== ==================================================================
check       figure (run top-final4, placed partition views)
=========== ==================================================================
routing     35 router markers, of which the check lists 15 as shorts, all
            but one at the front end's side pins as above
electrical  1 pin over 320 ps at SS (340 ps at ``u_ring_bridge/_201_/Y``),
            none at TT and FF (106 pins in top-final3)
slack       setup -20.6 ps at SS on ``core_rst_n`` to its synchronizer, hold
            -17.1 ps at FF from ``u_engine0/ev_done_pass`` on the planned
            engine view
drc, lvs,   not run: they read the engine's GDS, which no run had at this
ir, power   point
=========== ==================================================================

The reset pin's miss was in its constraint. ``set_max_delay
-ignore_clock_latency`` dropped the capture clock's latency while the input
delay kept that of its reference register (427 ps), which left 91 ps for the
wire from the south pin to the synchronizer. The bound now keeps the
latencies, and the same database then met setup (+0.7 ps worst, on another
path) in ``signoff run --only slack``.

The side pins' shorts came from the global route. The front end's side pins
are M4 stubs 0.5 um deep, in a column of global-route tiles that lies wholly
inside its outline, and up to six pins share one tile row where the route
has four or five M4 tracks into the column. The route overflowed there (the
congestion report of the fifth iteration lists x = 124.26 to 124.83 um,
y = 141.9 to 151.0 um), carried the surplus along the column on M7, which is
open over the partitions, and dropped it onto the pins; 23 side-pin nets had
M7 guides. The detailed router could then join M7 to M4 only outside the
outline, through M6 jogs over the front end's straps. The supply stacks into
the front end are 0.8 um (west) and 2.7 um (east) inside its edges, clear of
the pins. ``route_layers.tcl`` now blocks M7 over each side's pin span, 1.2 um
deep and 1 um past the span's ends. Rerun from the global route on the same
clock tree database (three threads):

=============================== ================== ==================
figure                          top-final4         with the M7 block
=============================== ================== ==================
global-route overflow           0                  0
side-pin nets with M7 guides    23                 0
router markers, last passes     88, 43, 43, 35, 35 68, 8, 8, 3, 2
setup at SS, final report       -16.9 ps           -13.0 ps
hold at FF, final report        -17.1 ps           -19.5 ps
=============================== ================== ==================

The two markers left are shorts where the centre channel crosses the lower
band channel (x = 190, y = 116 um), the place of top-final3's five. The east
arm of the H-tree, planned on M6 and M7, then ran about 75 um on M2 on the
global route's parasitics, and the taps there spread by 57.3 ps against 32.0
ps before; the final report read the partitions' clock pins at 151 to 164
ps. No GDS, DRC or LVS was run on the rerouted database.

Top on routed partitions (run top-final6)
-----------------------------------------

``make abstracts`` and ``make ldpc_top-final FLOW_CORES=6`` built the top
from synthesis on the routed views of engine-final7 and frontend-final5, the
first top on routed partitions since top-final3. It took 80 minutes, 57 of
them in the detailed route. A first attempt on engine-final6's views
(top-final5) stopped after the global route's repair with one overflow
(GRT-0232, ``ring_in_data[14]`` beside ``u_engine2``): a hold buffer on
``scan_in[7]`` had no row in the centre channel and was legalized 114 um up
in the band channel. The incremental routes of the stage now go on with
congestion (``flow/lib/route_incremental.tcl``, as the engine's already did),
and antenna repair runs after the detailed route only. In top-final6 the
repair added 75 hold buffers, moved no cell more than 4.2 um, and the global
route had no overflow.

The detailed route went 5,028, 1,078, 831, 117, 85, 81, 77, 77, 31, 26, 20,
20, 9, 9 and 7 markers. The global route's parasitics read the taps 186.5 to
235.5 ps (49.0 ps spread), the two east engines late, since the east arm runs
on M2 under the M7 side-pin block. On placement parasitics the final report
reads them at 181.8 to 192.5 ps.

Sign-off (``make signoff-ldpc_top SIGNOFF_CORES=8``):

=========== ======= ===============================================================
check       result  figure (run top-final6)
=========== ======= ===============================================================
slack       fail    setup +19.7 ps at SS; hold -5.8 ps at FF (8 endpoints),
                    -1.8 ps at TT and -0.5 ps at SS, from ``u_engine0/ev_done_iters[5]``
                    into the dispatcher
clocks      fail    port skew 63.8 ps at SS and 50.9 ps at TT against 47.2 ps, the
                    codeword station's flops early (343.7 ps against a mean of
                    407.5 ps)
routing     open    7 router markers, 6 of them at ``u_engine2``'s corner where the
                    centre channel meets the lower band channel
drc         open    20 deck markers in 3 rules, all inside ``u_engine1`` at its
                    slot's south end, the engine's own
levels      open    the engine's run fails
record      fail    the figures of top-final2 in ``runs/signoff.csv``; recorded
                    again from this run
=========== ======= ===============================================================

LVS is clean at the top (the partitions traced to their pins), IR drop is
1.10% on VDD and 1.37% on VSS within the top's 1.5%, no pin is over the slew or
capacitance limit, and power at the workload is 486.0 mW. The other checks
passed. The pending rows for the top's slew, IR, power and LVS were removed.

Top on the signed-off partitions (run top-final9)
--------------------------------------------------

Run top-final9 is the committed top flow from synthesis (commit eb014e1) on the
views of engine-final16 and frontend-final9, with the clock trees of trial
top-8f (``runs/top_clock.rst``). The detailed route ended with 0 markers after
7 passes (3,980 after the first). On extracted parasitics the route stage left
hold 8.4 ps short at FF on 28 endpoints. The ECO stage's 35 threshold swaps
took that to -4.0 ps, and its 10 hold buffers met hold, but the route of their
20 nets against held wires left one marker, which sign-off reads as an M2 short
(``net3116`` to ``net983`` at 192.37, 211.19 um).

.. list-table::
   :header-rows: 1

   * - figure
     - top-final7
     - top-final9
   * - setup at SS, hold at FF (ps)
     - +65.1, +2.7
     - +49.9, +0.2
   * - clock slew at TT (ps)
     - 90.3 at one pin
     - within the limit
   * - routing, LVS
     - clean
     - 1 short
   * - IR drop VDD / VSS (%)
     - not run
     - 1.68 / 2.05
   * - tap spread at SS (ps)
     - 24.4
     - 8.3
   * - skew across the hierarchy, SS / FF (ps)
     - 172.8 / 132.6
     - 86.5 / 97.5
   * - hold buffers (% of cell area)
     - 12.03
     - 9.16
   * - flat setup at SS, hold at FF (ps)
     - -0.1, -20.1
     - -16.8, -9.1

The drop peaks at ``clock_core_west_far_11`` and ``_51``, two of the 66 buffers
that the tree step gave the west tree's flops that lay over 40 um from their
leaf buffer. They stand together in the station rows of the band channel. The
flat misses lie at the front end's boundary, where its timing view reads the
arcs better than flat timing does (``runs/flat-top9.txt``). Neither was traced
further, and no run followed.

Far-flop clock buffers and the ECO route (trials top-10a and top-10b)
---------------------------------------------------------------------

The drop of top-final9 sat in the upper band channel's station rows, at x =
164 to 194 um, where the clock step had given each of the west tree's 66 far
flops a BUFx12f of its own. Sign-off's power listing put 9 to 31 uW on each
of them, against 7 uW on the BUFx12f that fed them, because up to 14 such
inputs hung on one 90 um feeding wire and took a slow edge. Together they drew
1.45 mW, half of all clock-cell power of the top, in about 50 x 4 um::

    clock_core_west_far_51   BUFx12f_ASAP7_75t_SL   internal 22.6 uW
    clock_core_west_far_1    BUFx12f_ASAP7_75t_SL   internal 30.6 uW
    clock_core_west_level_16 BUFx12f_ASAP7_75t_SL   internal  6.9 uW

Far flops on one feeding net that lie within 20 um of each other
(``CLOCK_SINK_SPAN``) now share one buffer, and a group of up to four takes a
BUFx4f (``CLOCK_FAR_BUFFER``). In trial top-10a the split still followed the
leaf levelling, and the far flops, with a lighter feeding wire, came 15 to
20 ps earlier than their groups (core skew 73.3 ps at the tree). The split now
comes before the levelling, which delays the new groups like any other. Trial
top-10b is the committed flow from the clock tree on top-final9's placement
and partitions: 6 buffers for the 66 far flops, and 7 detailed-route passes
(3,879 markers after the first) to none.

The route stage met hold on extracted parasitics (+1.6 ps at FF), so the ECO
stage added no cell. Its whole-block check, which the stage had only logged,
then read 26 markers (spacing and end-of-line on M2, M3 and M5) on nets that
nothing had touched, and sign-off's routing check reads none on the same
database. The first version of the new rounds routed those nets again and was
left with 6 after three rounds. Only markers on nets that a round routed now
count. For top-final9's database (trial top-10a), round 1 left the short of
``net3116`` (``hold3117`` to ``u_bus_station/ld_data[42]``, with the hold
buffer placed over the flop) against the scan enable ``net983``. Round 2
released ``net983`` and stopped in the router::

    [WARNING DRT-0215] Pin u_bus_station/ld_data\[42\]$_DFF_P_/SE not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net net983

This happened with the route stage's guides and again with new guides from a
whole global route. No round has cleared a marker on a held net, so the rounds
were not taken into the flow, and the ECO stage still passes such a marker on
to sign-off.

The sign-off of top-10b below ran on the database that the previous ECO script
wrote (no cell added, the same 4 threshold swaps for slew), since the new
one stopped on the 26 markers before its last change.

=============================== ================== ==================
figure                          top-final9         top-10b
=============================== ================== ==================
far-flop buffers                66 BUFx12f         6
core skew at the tree (ps)      46.3               41.5
core skew at global route (ps)  73.5               74.9
hold buffers at the tree        1,846              1,739
hold buffers, final (% area)    2,062 (9.16)       1,979 (8.90)
ECO stage                       10 buffers, 35     4 slew swaps
                                swaps
final report setup, hold (ps)   +49.0, +0.2        +49.4, +1.6
router markers, sign-off        1 short            0
LVS shorts                      1                  0
port skew SS / FF (ps)          16.0 / 17.7        18.0 / 11.6
clock slew at TT (ps)           30.3               33.7
sign-off setup, hold (ps)       +49.9, +0.2        +76.5, +1.6
IR drop VDD / VSS (%)           1.68 / 2.05        1.23 / 1.19
=============================== ================== ==================

The drop in the west station rows fell to 0.70% on VDD and 0.85% on VSS, and
the worst of each rail is now the east end of the band, where top-final9 read
about 1.2% as well::

    drop/VDD 1.2317 % (at most 1.5), 8.62 mV at clkbuf_1_0__f_u_dispatcher/slot[3].tag_clk (288.954, 166.05)
    drop/VSS 1.1906 % (at most 1.5), 8.33 mV at clkbuf_0_clock_core_east (288.954, 166.32)

Sign-off ran ``--only ir,routing,lvs,clocks,slack,electrical`` (IR again on
its own, once the partitions' reports were in place). Not run on top-10b:
DRC, the flat timing and skew across the hierarchy (``make flat-timing``),
the tap report on sign-off parasitics, and every check of the design's
function. The database signed off here was written by the flow's ECO stage,
which has no rounds.

Top on the new views (runs top-final10, flat-top10 and taps-top10)
------------------------------------------------------------------

Run top-final10 is the committed flow from synthesis (``make ldpc_top-final
FLOW_CORES=8``) on the views of engine-final18 and frontend-final10, written
by the new view script (``runs/partition_views.rst``), with the far flops
sharing their buffers. The global route's repair left ``scan_out[2]`` 1.7 ps
short of its 20 ps setup margin, the detailed route ended at 0 markers, and
the ECO stage found nothing to repair (setup +22.4 ps at SS, hold +2.3 ps at
FF on its own extraction).

Its first sign-off run passed every check but routing, LVS and IR, and each of
those failed only on its pending row, which no longer covered anything. The
rows were removed and the repeated run read SIGNOFF PASS, 29 checks.

==================================== =============== ===============
figure                               top-final9      top-final10
==================================== =============== ===============
setup at SS, hold at FF (ps)         +49.9, +0.2     +22.4, +2.3
router markers, LVS shorts           1, 1            0, 0
IR drop VDD / VSS (%)                1.68 / 2.05     1.24 / 1.27
insertion, skew, port skew (ps)      411.3, 75.4,    359.8, 54.4,
                                     17.7            19.8
hold buffers (% of cell area)        9.16            8.95
power (mW)                           482.9           482.3
flat setup at SS (ps)                -16.8           +17.0
flat hold at SS, FF (ps)             +5.3, -9.1      +20.3, -0.3
worst flat hold at a boundary, FF    -9.1            +3.6
skew across the hierarchy SS, FF     86.5, 97.5      86.1, 78.7
root to flop (ps)                    472.5           422.2
tap spread at SS (ps)                8.3             9.7
==================================== =============== ===============

The flat misses of flat-top9 at the front end's boundary are gone, and through
the views the top reads every boundary pin whose flat slack is under 50 ps
within 2.0 ps of flat timing (``u_engine2/ld_valid`` at FF). The one flat miss
left is hold inside two engines, 0.3 ps on 5 paths from
``u_load/chunk[2].chunk_word[10]`` to ``p3_syndrome[42]``, which engine-final18
reads at +0.2 ps on its own.

Clock edge at the engines' pins (trial top-taps1)
-------------------------------------------------

On top-final11 the engines' clock pins see an edge of 87 to 90 ps at SS on the
sign-off parasitics, and the front end's 24.4 ps, while the partitions' views
time input hold with a 30 ps clock edge. Each H-tree node is one
``BUFx12f_ASAP7_75t_SL`` between two engines, which drives both engines' pins
over about 103 um of M7 each, the last part over the engine's outline.

Trial top-taps1 gave each engine pin a node buffer of its own, at the same
place, and ran the top's tree and global route again from top-final11's
placement (eight threads, outside ``make signoff``). The slew at each pin, read
by ``estimate_parasitics -global_routing`` on both global-route databases:

=============== =============== ===============
pin             top-final11     top-taps1
=============== =============== ===============
``u_engine0``   98.4 ps         69.7 ps
``u_engine1``   95.2 ps         68.5 ps
``u_engine2``   98.2 ps         69.7 ps
``u_engine3``   95.7 ps         69.3 ps
``u_frontend``  24.8 ps         24.8 ps
=============== =============== ===============

The front-end branch then needed two delay buffers against three, and the
global route's repair added 171 hold buffers against 170. Half the load takes
about 28 ps off the edge, and the M7 wire to a pin inside the engine's outline
keeps it near 70 ps. The change was not taken into the flow, since it changes
the released top. Views whose hold tables count a clock edge of about 100 ps
(``VIEW_CLOCK_SLEW``) are the other cure, and were not run either.
