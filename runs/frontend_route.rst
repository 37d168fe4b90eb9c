Front end to GDS
================

The front end was taken to GDS twice from the frozen netlist, each time with
``make ldpc_frontend-final FLOW_CORES=6`` and a full ``signoff run`` after it.
Run frontend-final1 (commit 15355ad) restitched the chains and rebuilt the
clock tree and the routes on the earlier floorplan. Run frontend-final2
(commit 7380276) started again from the floorplan, with the edge pins moved
off the M5 straps.

Changes from the first pass
---------------------------

- Scan chains follow the clock gates. The 53 clock-gate branches (one for
  each accumulator row and skid entry, and three more) are stitched one at a
  time, so that a chain changes branch 27 times instead of at almost every
  flop (``flow/ldpc_frontend/scan_stitch.tcl``). Scan shift passes on the
  new netlist.
- The tree takes the engine's settings (SLVT BUFx12f, one static level, no
  root rule) and the RAMs get a clock branch of their own
  (``flow/lib/clock_macros.tcl``).
- Global route keeps 0.45 of M2, 0.35 of M3, 0.25 of M4 and 0.15 of M5 and M6
  free, against 0.25 on every layer before.
- Six ``ul_data`` pins lay under M5 VSS straps, which ended 72 nm above them.
  Run frontend-final1 kept 13 router markers there and sign-off found a short
  of VSS to three of them. For run frontend-final2 the pins are spread over
  the tracks clear of the strap pairs (``flow/lib/pins.tcl``).

========================== ================ ================ ================
figure                     first pass       frontend-final1  frontend-final2
========================== ================ ================ ================
registers' insertion (ps)  272.9 to 314.3   218.6 to 263.4   230.1 to 278.9
RAM clock lead (ps)        25 to 40         27 to 38         32 to 44
hold buffers, tree + route 5,343 + 282      1,183 + 83       1,294 + 12
M2 use at global route     54.1%            60.6% of 0.55    61.1% of 0.55
first detailed-route pass  19,600 (35 min)  15,442 (13 min)  15,066 (10 min)
markers at the end         --               13 (12 passes)   0 (7 passes)
========================== ================ ================ ================

Sign-off
--------

Both runs were signed off in full. Run frontend-final1 failed structure (the
unread ``scan_mode``, since allowed with its reason), routing, DRC and LVS
(the six pins), electrical, IR and record, and met setup (+12.0 ps at SS)
and hold (+2.2 ps at FF).

Run frontend-final2 passed lock, placement, grid, size, structure, design,
equiv, crossings, LVS, routing (no router marker), DRC, parasitics, corners,
power (32.1 mW, 15.0 mW of it in the RAMs), macros, rtl, exceptions,
constrained, sdc, bench, coverage (100% lines and branches), gatesim and
mutants (100%). It failed these:

=========== ==================================================================
check       figure
=========== ==================================================================
slack       setup -20.3 ps at SS, 114 of 22,528 endpoints, ``beat_first``
            into the accumulator rows; hold +1.7 ps at FF
clocks      62.9 ps of clock slew at TT on 8 register clock pins (60 ps)
electrical  913 pins over 320 ps at SS, worst 483 ps, in the matrix tables
ir          VDD 6.6% (46.3 mV), VSS 8.5% (59.6 mV), against 1%
=========== ==================================================================

The registers see the clock at 234.6 ps on average at SS with 47.4 ps of
skew. The cell area is 6,484 um2 (39,579 cells), 56.9% of the core area
outside the RAMs.

Open
----

- Slew: the matrix tables in ``u_staging`` have inverters of size 1 to 3
  driving 38 to 101 loads, which give 0.47 ns at SS against 320 ps. The
  timer reports them on the placed database, while ``repair_design`` in the
  same session finds one slew violation, with or without a design-wide
  ``set_max_transition``. The cause was not found.
- IR drop: the drop is local to the strip under the two staging RAMs, worst at
  the west edge (62 mV at x = 0.3 um in run frontend-final1, falling to 27 mV
  at x = 35 um), while the rest of the block stays under 5 mV. The codeword
  pins on M4 along that edge stand in the way of the first M5 strap pair's via
  stacks: between y = 10 and 18.6 um only two of the eight VDD rails have a
  stack there, so the edge cells draw through the rails from the next pair 5.4
  um in. Whether that explains the whole drop was not tested by a change.
- Setup at SS moved between the two runs with the placement (+12.0 ps and
  -20.3 ps), so the block has no margin at the matrix-to-accumulator paths.

Grid, corner pins, clock leaves and the first beat
--------------------------------------------------

Four of the failures of run frontend-final2 were worked on in a scratch build
from placement to global route, on a new synthesis. The figures below come
from the same scripts on the committed databases of frontend-final2 and on the
scratch build. Detailed routing and sign-off were not run.

IR drop. The platform grid puts a 2 um halo around each RAM, and pdngen left
the rails inside it without their M2-to-M5 stacks. Under the staging RAMs that
takes in the strip's top four rails (y = 16.74 to 17.55 um), which therefore
had no stack between the west edge and x = 43.5 um and were fed from their
east ends only. This is the drop of run frontend-final2, 46 mV on VDD and 60
mV on VSS at the west edge, falling to nothing at x = 45 um. The codeword pins
on M4 also kept the first strap pair's stacks off most rails of the strip,
which costs far less (3 to 4 mV). The block now has its own grid
(``flow/ldpc_frontend/pdn.tcl``): the platform's rails and straps, a RAM halo
of 0.5 um, inside the 1 um that the rows leave, and the M5 pairs from x = 1.5
um, clear of the side pins at both edges. Every rail of the strip then has a
stack on every pair.

Corner pins. Every side pin that the top left shorted lay in the lowest
8.3 um of its edge (``cw_in_data[0,3,19,38]`` at 2.3 to 6.7 um,
``sec_out_data[0,5,16,59]`` at 2.2 to 8.3 um) or within 3.1 um of the sector
RAM (``sts_out_*``). The top's wires to the low ones ran along the foot of
the band, turned inside the 9.72 um band channel below it and came back up the
front end's edge on M7 and M6. The side columns now start one band channel up,
at 9.72 um. The 157 east pins need 16 um at the present spacing (0.103 um, a
little over two M4 tracks), so the strip below the RAMs grows from 18.6 to
27.2 um, and the outline goes from 152.064 x 102.6 um to 140.292 x 111.24 um,
which keeps the rows' area. The top's outline follows the front end's LEF and
grows by the same 8.64 um in height.

Clock slew. The 62.9 ps were on the 13 flops of one leaf of a gated row. The
tree builder had left its buffer beside staging RAM 1, at (40.3, 22.5) um,
45 um from the farthest of them in the strip below. Limiting the leaf
clusters to 30 um across did not help, as a leaf of another row then spanned
50 um and read 70 ps at TT in the estimate below. After the tree, every leaf
buffer whose farthest flop is more than 20 um away is now moved to the centre
of its flops' box (``flow/ldpc_frontend/clock_tree_leaves.tcl``, 233 buffers on
882 register clock nets), before the RAM branch and the repair.

First beat. ``beat_first`` chose the select of each beat between the column 0
table and ``next_select`` in the beat's own cycle, so its 116 loads stood
ahead of the rotators. The select is now registered as the beat is captured
(``beat_select``, chosen from ``cw_in_first``), which adds 84 flops and moves
the 116-load net onto paths that end in registers. ``make
function-ldpc_frontend function-ldpc_top`` passed on the new RTL (lock, design
and bench). The new flops take their data from an input port with no minimum
delay, which costs about 250 hold buffers.

The figures were taken the same way on both builds:

- IR drop: ``analyze_power_grid`` on each ``4_cts.odb`` at TT, fed over the
  M6 supply pins, with the sign-off's layer resistances. Each RAM draws
  5.0 mW (its Liberty power and the 2.0 mW that the sign-off adds), and the
  cells draw the timer's power at its default activity, scaled to the
  sign-off's 17.1 mW.
- Timing: each ``5_1_grt.odb`` routed again globally in a session of one
  corner (M2 to M6 with the stage's layer adjustments) and timed on
  global-route parasitics. The clock slew in brackets comes from the same
  route with the clock nets held to M4 to M6, which finds the sign-off's
  worst pin (``u_accumulator1/row[1].value[53]``) at 64.9 ps against its
  62.9 ps.
- The flow's slack after global route is its own report, with both corners.

================================== ===================== =====================
figure                             frontend-final2       this change
================================== ===================== =====================
side pin columns, height (um)      1.0 to 17.1           9.70 to 25.73
IR estimate, VDD / VSS (mV)        18.6 / 19.0           2.0 / 3.1
same, strip under staging RAMs     18.6 / 19.0           1.3 / 2.0
clock slew at TT, worst flop (ps)  56.4 (64.9)           42.7 (49.5)
setup at SS from ``beat_first``    +33.1 ps              +91.2 ps
setup at SS, worst endpoint        +5.3 ps               -1.2 ps
flow's slack after global route    +11.7 ps              +20.5 ps
hold buffers, tree + global route  1,294 + 12            1,537 + 231
cells at global route              39,579 (6,484 um2)    40,026 (6,526 um2)
M2 / M3 / M4 use at global route   61.1 / 60.9 / 52.6%   59.9 / 63.5 / 47.1%
================================== ===================== =====================

The IR estimate reads the committed floorplan at 18.6 mV where the sign-off
read 46.3 mV, because the workload puts more of the power into the hold
buffers along the west edge, so it reads hot spots low by up to 2.5 times. It
does find the unfed rails, and after the change no rail lies farther than one
strap pitch (5.4 um) from a stack, which is how the rest of the committed block
was built, where the sign-off read under 5 mV (0.7%).

The worst endpoint at SS is now ``drain_address[4]`` into ``row_value[13]``
(-1.2 ps in the session above, +20.5 ps in the flow's report). Its clock
arrives 314 ps at the launch and 215 ps at the capture, behind the row
register's clock gate, on global-route parasitics, against 256 and 244 ps in
the tree step's own estimate. In run frontend-final2 the same paths were
within 30 ps at sign-off. Sign-off read setup 32 ps worse than the flow's
report after global route in that run, so this path may miss by about 10 ps.

Not run or not checked:

- Detailed routing, extraction and sign-off of the new build. The final run is
  ``make ldpc_frontend-final FLOW_CORES=6`` and a full ``signoff run``, which
  also synthesizes the new RTL.
- The top with the taller front end. Its outline grows from 389.88 x 353.70 um
  to 389.88 x 362.34 um (aspect 1.102 to 1.076, against the 1.12 to 1.20 of the
  floorplan check, which is open already).
- The status pins at the top of the east column still end 1.5 um below the
  sector RAM, where three of them shorted 1.6 to 3.1 um below it. The column
  is at its two-track spacing, so they were not moved.
- Coverage, mutants, gate-level simulation, the scan shift and the four-state
  simulation on the new RTL. The floorplan check passes for the front end
  (56.3% utilization) with the local utilization open as before (62.4%).

Third route (run frontend-final3)
---------------------------------

The changes above and the slew repair after detailed placement
(``flow/lib/repair_slew.tcl``) were taken to GDS by ``make
ldpc_frontend-final FLOW_CORES=5`` from a new synthesis, and signed off by
``signoff run signoff/ldpc_frontend.toml -j 4 --record``. The slew repair
found 299 violators on the placed database, all but a few on the constant
nets of the two tied matrix tables, and left none (3,906 constant nets,
73.3 um2). The tree step moved 254 leaf buffers to their flops. The global
route had no overflow, and the detailed route went 15,038, 2,481, 2,061, 96,
7, 5, 1, 1 and 0 markers in nine passes (58 minutes on five threads).

=================== ===================== =====================
check               frontend-final2       frontend-final3
=================== ===================== =====================
outline (um)        152.064 x 102.60      140.292 x 111.24
setup at SS         -20.3 ps, 114 ends    +25.6 ps
hold at FF          +1.7 ps               +3.8 ps
clock slew at TT    62.9 ps (60)          40.8 ps
clock latency, skew 234.6 ps, 47.4 ps     242.8 ps, 54.2 ps
slew over 320 ps    913 pins at SS        48 at SS, 42 at FF
IR drop             VDD 6.6%, VSS 8.5%    VDD within 1%, VSS 1.81%
DRC, LVS, routing   clean                 clean
power               32.1 mW               32.3 mW
placed cells        39,579                41,109
=================== ===================== =====================

Sign-off passed 23 checks and left two open:

- IR: 12.7 mV (1.81%) on VSS at the RAMs' clock buffer
  (``macro_clock_2_buffer``), which stands at the north edge beside staging
  RAM 1 (40.07, 110.70 um). VDD is within 1%. Not traced further.
- Slew: 48 pins at SS (worst 337 ps, accumulator scan inputs) and 42 at FF
  (worst 330 ps, staging table inputs), all on switching nets.

The scan shift passes on the final netlist (``scripts/scan_shift``, 2 chains).
The two tied matrix tables remain in the netlist as constant logic (2,353
cells in the first synthesis), because synthesis keeps every module and so
never sees their constant column. The slew repair only keeps their nets
within the limit.

Signed off (run frontend-final4)
--------------------------------

Two changes after frontend-final3: the grid's M5 pairs start at 1.8 um and the
edge pins keep 0.12 um clear of them, so that every rail beside staging RAM 1
and at the north edge has a VSS stack; and the repair after the global route
aims 30% below the slew limit (a setting of the stage's hook only, so that the
placement's repair spends no buffers on it). ``make ldpc_frontend-final
FLOW_CORES=6`` took the block from synthesis to GDS in 65 minutes, with no
global-route overflow and a detailed route that ended with 0 markers, and
``make signoff-ldpc_frontend`` then ran ``signoff run`` in full::

    SIGNOFF FAIL ldpc_frontend (not signed off): 26 passed; failed: ir, electrical
        fail pending/*: nothing fails under the pending row ldpc_frontend:ir:*: remove the row
        fail pending/slew/*: nothing fails under the pending row ldpc_frontend:electrical:slew/*: remove the row

Both failures are pending rows that no longer fail. With the rows removed,
the same databases gave::

    SIGNOFF PASS ldpc_frontend: 27 passed

=================== =====================
run                 frontend-final4
=================== =====================
setup at SS         +7.9 ps (skid read pointer to sector output data)
hold at FF          +2.0 ps (beat select scan hop)
IR drop             VDD 0.52% (3.61 mV), VSS 0.59% (4.12 mV)
slew at SS          worst 279 ps, 0 pins over 320 ps
clock port skew     25.6 ps at SS, mean 238.8 ps
DRC, LVS, routing   clean
power               32.37 mW at TT on the workload
=================== =====================

Low outline (runs frontend-low1 to frontend-final8)
---------------------------------------------------

The front end was reshaped to 184.086 x 84.78 um, with its three RAMs at full
height and the side pins on M6 over the outer RAMs, so that the band, and with
it the top, is no taller than the RAMs need (specification, "Front-end
outline"). Without the partial blockages of ``place_density.tcl`` the fullest
20 um bin held 61.6% of its rows (run frontend-low1); with them it holds 59.8%
at (140, 40) um, and the rows 55.9% overall (runs frontend-low12 and
frontend-final7, and the floorplan check of the CI run of commit cd74a4c).

Run frontend-final7 (``make ldpc_frontend-final FLOW_CORES=5`` from synthesis,
commit cd74a4c) routed with no global-route overflow and a detailed route that
ended with 0 markers after its seventh pass. The route stage left hold 1.5 ps
short at FF (4 endpoints). The ECO stage, then at margins of 10 ps for setup
and 6 ps for hold, added 69 hold buffers, and sign-off read::

    SIGNOFF FAIL ldpc_frontend (not signed off): 25 passed; failed: routing, drc, lvs, record
        fail shorts: 4 shorts: u_syndrome/net4882 to u_syndrome/net9179, ...
        fail rules/Corner_Spacing/M3: 14 in .../routing/violations.txt: ...

Each of the 4 shorts joins a new hold buffer's net (``hold9167``, ``hold9174``,
``hold9182``, ``hold9193``) to a held net whose wire crosses the buffer on M2
or M3, and the 20 corner spacings lie between new wires and held ones. The
stage's own check read only the 4 shorts. Two changes to the stage were tried
on a copy of that database and not kept: routing again, with the changed nets,
every net with a shape on M1 to M3 beside a changed cell (980 nets) left 13
router markers after six passes against 4; and a second round that routed each
marker's nets again from their global-route guides stopped on DRT-0218.

The margin was therefore moved ahead of the route: the global route's repair
takes a hold margin of 12 ps (``global_route_stage.tcl``) and inserted 607
hold buffers, and the ECO stage repairs only misses. In run frontend-final8
(from the global route) the detailed route again ended with 0 markers after
seven passes. On extracted parasitics the route stage read setup -0.5 ps at SS
(2 endpoints), hold +1.3 ps at FF and 39 slew pins over the limit, all on one
INVx5 that drives 86 loads of the tied second matrix table. The ECO stage
swapped two cells to SLVT, which keeps their routes. Until commit e17e551 the
stage dropped such swaps when no net changed. Upsizing the slew driver as well
(one resized cell, four nets routed again) left the route clean but 26 slew
pins over the limit after the route, against 14 without it, and was taken out
again.

Constant nets at the global route (run frontend-final9)
-------------------------------------------------------

The 14 slew pins left in run frontend-final8 are loads of one inverter,
``u_staging/u_second_matrix/_1226_``, whose input comes from a low tie cell,
so its output net ``_1123_`` carries a constant 1 to 86 loads of the tied
second matrix table. The net is not dont_touch, and its fanout is one that
the resizer splits. It is skipped because repair_design passes over every net
whose driver carries a logic constant, at placement and after the global
route alike. The only repair such nets get is the one after detailed
placement (``flow/lib/repair_slew.tcl``), on placement parasitics with a 40%
margin. The net read 191 ps there, just under the 192 ps that the margin
aims at, so it was left. On frontend-final8's global-route database the same
net read 305 ps, and a repair_design at the stage's 30% margin left it as it
was, with 66 of its 86 pins over the 224 ps aim. Routed, it read 338 ps. Its
wire capacitance hardly moved between the three (20.8, 23.7 and 22.7 fF), so
the growth is in the resistance of the routed wire rather than in its load.

The global-route hook (``flow/ldpc_frontend/global_route_stage.tcl``) now
wraps the flow's repair_design_helper so that, after repair_design, every
constant net is repaired with ``rsz::repair_net_cmd`` at the stage's slew
margin of 30%. This runs ahead of the stage's detailed placement and
incremental route, so the new buffers are legalized and routed there. In
run frontend-final9 the stage read::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0055] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0055] Inserted 2 buffers in 1 nets.
    [INFO FLW-0931] Constant nets: 3960 checked, 3 buffers inserted.

Two BUFx16f split ``_1123_`` into nets of 4, 38 and 46 loads, and the third
buffer went on a net of the first matrix table. ``make ldpc_frontend-final
FLOW_CORES=4`` ran from the floorplan. The clock tree's database matched
frontend-final8's exactly. The global route had no overflow, the detailed
route went 15,011, 2,529, 2,051, 62, 7, 7 and 0 markers in seven passes, and
the ECO stage found no setup, hold or slew miss and changed nothing. The full
sign-off (``signoff run signoff/ldpc_frontend.toml -j 4``) read::

    FAIL  electrical   13 of 14 items passed, 321 s
            fail pending/slew/*: nothing fails under the pending row ldpc_frontend:electrical:slew/*: remove the row
    SIGNOFF FAIL ldpc_frontend (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

=================================== ===================== =====================
check                               frontend-final8       frontend-final9
=================================== ===================== =====================
``_1123_`` worst slew, global route 304.9 ps              67.7 ps
``_1123_`` worst slew, SS extracted 338.2 ps (321.9 SLVT) 72.6 ps
slew pins over 320 ps, SS / TT / FF 14 / 0 / 0            0 / 0 / 0
worst slew at SS                    321.9 ps              270.7 ps (``u_staging/_1798_/A``)
setup at SS                         +6.0 ps               +1.9 ps
hold at FF                          +1.2 ps               +1.0 ps
clock latency, skew, port skew      237.0, 40.8, 29.9 ps  237.3, 41.0, 30.1 ps
IR drop                             0.59%                 0.59%
router markers, DRC, LVS            0, clean, clean       0, clean, clean
placed cells                        41,594                41,597
=================================== ===================== =====================

Failed or not checked:

- Sign-off fails only on the front end's pending slew row, which now has
  nothing under it. The row was not removed.
- Setup at SS fell by 4.1 ps on the same path as before (``scan_en`` into the
  clock gate of ``u_syndrome/u_accumulator1`` row 6). It was not traced. The
  three buffers and the legalization around them are the only change ahead
  of the route.
- The hand-off views, the top and flat timing were not rebuilt on this
  database, and the scan shift and four-state simulations were not run on its
  netlist.
