Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with
30 ps setup uncertainty and 5% derates, ideal clocks and placement parasitics
unless a row says otherwise. Utilization is standard-cell area over the row
area, which leaves out macros, halos and the blocked pin channels. Overflow is
the trial global route's total over M2 to M6, and after the clock tree that of
the flow's own global route. ``runs/signoff.csv`` holds the main figures of each
level's last full sign-off run, as ``signoff run --record`` writes them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - outline (um)
     - util. (%)
     - record
   * - engine-56
     - ldpc_engine
     - placement
     - -357.6
     - -123,287
     - -0.4
     - 419,805
     - --
     - 189.0 x 116.6
     - 59.3
     - `Engine floorplan`_
   * - engine-35
     - ldpc_engine
     - placement
     - +113.5
     - 0
     - +3.2
     - 22,069
     - --
     - 204.0 x 127.4
     - 35.3
     - `Engine floorplan`_
   * - engine-f1
     - ldpc_engine
     - placement
     - -58.3
     - -61
     - -5.1
     - 24,423
     - --
     - 190.1 x 116.6
     - 53.9
     - `Engine floorplan`_
   * - engine-f3
     - ldpc_engine
     - placement
     - -56.6
     - -95
     - -6.4
     - 69,510
     - --
     - 187.9 x 116.6
     - 57.2
     - `Engine floorplan`_
   * - engine-f2
     - ldpc_engine
     - placement
     - -472.6
     - -27,563
     - -5.3
     - 240,245
     - --
     - 187.9 x 116.6
     - 58.2
     - `Engine floorplan`_
   * - engine-main
     - ldpc_engine
     - placement
     - -57.8
     - -230
     - -5.5
     - 75,702
     - --
     - 190.1 x 116.6
     - 52.7
     - `Engine floorplan`_
   * - mutants-1
     - all levels
     - RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `First mutant runs`_
   * - engine-gpa
     - ldpc_engine
     - placement
     - -19.2
     - -101.2
     - -0.3
     - --
     - --
     - 190.1 x 116.6
     - 55.1
     - `First placement of every level`_
   * - engine-gpb
     - ldpc_engine
     - placement
     - -90.1
     - -169.7
     - -0.3
     - --
     - --
     - 190.1 x 116.6
     - 51.8
     - `First placement of every level`_
   * - engine-ci
     - ldpc_engine
     - placement
     - -42.2
     - -94.5
     - -1.5
     - 58,233
     - --
     - 190.1 x 116.6
     - 53.1
     - `First placement of every level`_
   * - frontend-ci
     - ldpc_frontend
     - placement
     - +41.8
     - 0
     - -3.6
     - 0
     - --
     - 152.1 x 102.6
     - 56.1
     - `First placement of every level`_
   * - top-ci
     - ldpc_top
     - placement
     - +52.3
     - 0
     - +41.1
     - 51,204
     - --
     - 389.9 x 355.3
     - 4.1
     - `First placement of every level`_
   * - engine-cts-trial
     - ldpc_engine
     - clock tree
     - -104.9
     - --
     - 0.0
     - --
     - --
     - 190.1 x 116.6
     - --
     - `Engine clock tree trial`_

   * - engine-route
     - ldpc_engine
     - placement
     - +146.8
     - 0
     - +0.2
     - 8,805
     - --
     - 190.1 x 115.8
     - 54.6
     - `Engine routability`_
   * - frontend-grt
     - ldpc_frontend
     - global route (tree built, SS and FF)
     - +11.2
     - 0
     - 5 ps margin met
     - 0
     - --
     - 152.1 x 102.6
     - 63.1
     - `Front end first pass`_
   * - top-cts-6
     - ldpc_top
     - clock tree (planned partition views)
     - -43.4
     - -43.4
     - met
     - --
     - --
     - 389.9 x 355.3
     - --
     - `Top clock tree and global route`_
   * - engine-cts
     - ldpc_engine
     - clock tree (SLVT BUFx12f, 209.9 to 259.8 ps)
     - --
     - --
     - --
     - --
     - --
     - 190.1 x 115.8
     - --
     - `Engine first pass`_
   * - engine-grt
     - ldpc_engine
     - global route (SS and FF)
     - +55.3
     - 0
     - -1.9 at FF
     - 526
     - --
     - 190.1 x 115.8
     - --
     - `Engine first pass`_
   * - top-grt
     - ldpc_top
     - global route on placed partition views; detailed route stopped at 1,901 violations
     - -20.1
     - -20.1
     - repaired at SS and FF
     - 0
     - 1,901
     - 389.9 x 355.3
     - --
     - `Top first pass`_
   * - top-grt2
     - ldpc_top
     - global route on the split engine's placed views, obstructions cut back; detailed route running
     - met
     - 0
     - repaired at SS and FF (289 buffers in this stage)
     - 0
     - --
     - 389.9 x 353.7
     - --
     - `Top first pass`_

   * - engine-ws4
     - ldpc_engine
     - global route with the word-select gates held under their RAMs during global placement (trial, not in the flow)
     - +58.3 (-83.2 on route parasitics)
     - --
     - -36.5 on route parasitics
     - 0
     - --
     - 190.1 x 115.8
     - 59.2
     - `Engine word-select trials`_

   * - engine-final1
     - ldpc_engine
     - detailed route (6 passes) and sign-off, from engine-grt
     - -20.4 (extracted)
     - -48.2
     - -12.2 at FF
     - 526
     - 3,861
     - 190.1 x 115.8
     - --
     - `Engine to GDS`_
   * - frontend-final1
     - ldpc_frontend
     - chains by clock gate, engine's tree settings, M2 reserve; detailed route and sign-off
     - +12.0 (extracted)
     - 0
     - +2.2 at FF
     - 0
     - 13
     - 152.1 x 102.6
     - --
     - `Front end to GDS`_
   * - frontend-final2
     - ldpc_frontend
     - as frontend-final1, from the floorplan with the edge pins off the straps
     - -20.3 (extracted)
     - -822.5
     - +1.7 at FF
     - 0
     - 0
     - 152.1 x 102.6
     - 56.9
     - `Front end to GDS`_

   * - top-final1
     - ldpc_top
     - from synthesis on the routed partitions (engine-final1, frontend-final2) to GDS, sign-off and flat timing
     - met at the top (-20.4 flat)
     - 0
     - -1.0 at SS and FF
     - 0
     - 65
     - 389.9 x 353.7
     - --
     - `Top to GDS`_

   * - top-final2
     - ldpc_top
     - from placement on engine-final1 and frontend-final2 to GDS and sign-off
     - met in func, -4.57 ns in shift (constraint)
     - 0
     - -8.4 at FF
     - 0
     - 18
     - 389.9 x 353.7
     - --
     - `Top to GDS`_

   * - frontend-final3
     - ldpc_frontend
     - from synthesis to GDS and sign-off, new grid, pins, leaf buffers and beat select
     - +25.6
     - 0
     - +3.8 at FF
     - 0
     - 0
     - 140.3 x 111.2
     - 57.0
     - `Front end to GDS`_
   * - frontend-final4
     - ldpc_frontend
     - from synthesis to GDS and sign-off (SIGNOFF PASS), M5 pairs from 1.8 um, 30% slew margin after the global route
     - +7.9 (extracted)
     - 0
     - +2.0 at FF
     - 0
     - 0
     - 140.3 x 111.2
     - 60.4 (global placement)
     - `Front end to GDS`_
   * - engine-final4
     - ldpc_engine
     - from synthesis, clock nets on M5 and M6 from the global route on; detailed route not finished at this revision
     - +20.4 (global route)
     - 0
     - +9.0 at FF (global route)
     - 405
     - 4,953 (pass 9)
     - 190.1 x 115.8
     - --
     - `Engine to GDS`_

   * - engine-final2
     - ldpc_engine
     - from floorplan with the held word selects; detailed route stopped at pass 5 of 6 (machine restart), no sign-off
     - +12.7 (global route)
     - 0
     - +4.8 (global route)
     - 121
     - 17,583 (pass 5)
     - 190.1 x 115.8
     - 54.5
     - `Engine to GDS`_

   * - top-final3
     - ldpc_top
     - from synthesis on engine-final1 and frontend-final3 to GDS; sign-off not finished at this revision
     - --
     - --
     - --
     - 0
     - 6
     - 389.9 x 362.3
     - --
     - `Top to GDS`_

   * - frontend-final5
     - ldpc_frontend
     - frontend-final4's flow from synthesis on a new machine, six threads, sign-off (SIGNOFF PASS, every figure as in frontend-final4)
     - +7.9 (extracted)
     - 0
     - +2.0 at FF
     - 0
     - 0
     - 140.3 x 111.2
     - 60.4 (global placement)
     - `Front end to GDS`_
   * - engine-final5
     - ldpc_engine
     - engine-final4's flow again on eight threads (the same figures through pass 10); stopped in pass 13 of 30, since passes 10 to 12 took 14 to 20 minutes each
     - +20.4 (global route)
     - 0
     - +9.0 at FF (global route)
     - 405
     - 3,632 (pass 12)
     - 190.1 x 115.8
     - --
     - `Engine to GDS`_
   * - engine-final6
     - ldpc_engine
     - engine-final5's global route, detailed route of nine passes, ECO stage tried and left out, sign-off
     - -64.4 (extracted)
     - -1,457
     - -5.7 at FF
     - 405
     - 5,549
     - 190.1 x 115.8
     - --
     - `Engine to GDS`_
   * - engine-channel5
     - ldpc_engine
     - committed floorplan placed again as the trials' reference
     - +86.7
     - 0
     - +1.1
     - 1,203
     - --
     - 190.1 x 115.8
     - 54.9
     - `Engine to GDS`_
   * - engine-density66
     - ldpc_engine
     - committed floorplan, PLACE_DENSITY 0.66
     - --
     - --
     - --
     - 9,082
     - --
     - 190.1 x 115.8
     - --
     - `Engine to GDS`_
   * - engine-channel4
     - ldpc_engine
     - 4 um RAM pin channels, 21.6 um slot; placement blew up
     - -260.5
     - --
     - -2.8
     - 508,523
     - --
     - 190.1 x 115.8
     - 59.9
     - `Engine to GDS`_
   * - engine-channel3lo
     - ldpc_engine
     - 3 um channels, outline 112.32 um tall
     - -231.7
     - --
     - -2.7
     - 45,805
     - --
     - 190.1 x 112.3
     - 55.9
     - `Engine to GDS`_
   * - engine-channel3
     - ldpc_engine
     - 3 um channels, 25.6 um slot of rows, block grid with 0.5 um macro halo; placement diverged; to GDS and sign-off
     - -6.5 (extracted)
     - -11.9
     - +5.0 at FF
     - 121
     - 1,270
     - 190.1 x 115.8
     - 49.4
     - `Engine to GDS`_
   * - engine-final7
     - ldpc_engine
     - engine-channel3 with 4 um corridors without rows at the register-file pin edges; to GDS and sign-off
     - -33.5 (extracted)
     - -107.6
     - +2.9 at FF
     - 0
     - 817
     - 190.1 x 115.8
     - 53.4
     - `Engine to GDS`_
   * - engine-final7-eco
     - ldpc_engine
     - ECO stage on engine-final7 without slew repair; sign-off
     - +9.9 (extracted)
     - 0
     - +6.3 at FF
     - --
     - 27,191
     - 190.1 x 115.8
     - --
     - `Engine to GDS`_
   * - engine-final8
     - ldpc_engine
     - engine-final7 with the corridors continued 6 um into the strip; to GDS and sign-off (committed flow)
     - -17.9 (extracted)
     - -66.7
     - +2.0 at FF
     - 0
     - 168
     - 190.1 x 115.8
     - 53.7
     - `Engine to GDS`_
   * - top-final4
     - ldpc_top
     - committed top flow from synthesis to GDS on placed partition views (engine-final5, frontend-final5); sign-off without DRC, LVS and IR (no engine GDS)
     - -20.6 (reset constraint, met after its fix)
     - --
     - -17.1 at FF (planned engine view)
     - 0
     - 35 (2 with the M7 side-pin block)
     - 389.9 x 362.3
     - --
     - `Top to GDS`_
   * - top-final5
     - ldpc_top
     - committed top flow from synthesis on engine-final6 and frontend-final5 routed views; stopped after the global route's repair on one overflow (GRT-0232)
     - --
     - --
     - --
     - 1 (after repair)
     - --
     - 389.9 x 362.3
     - --
     - `Top to GDS`_
   * - top-final6
     - ldpc_top
     - committed top flow from synthesis to GDS on engine-final7 and frontend-final5 routed views; full sign-off and the project's scripts
     - +19.7 (extracted)
     - 0
     - -5.8 at FF
     - 0
     - 7
     - 389.9 x 362.3
     - --
     - `Top to GDS`_

   * - engine-stopflag
     - ldpc_engine
     - RTL with the registered stop rule, syndrome-zero flag and turn, without the load-built row flags: bench, coverage and mutants (30 of 30, 20 of 20 in control)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --

   * - top-stopflag
     - ldpc_top
     - the same RTL at the top: bench, coverage and mutants (28 of 30, 20 of 20 in control)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --

   * - engine-eco1
     - ldpc_engine
     - ECO stage on engine-final8 with wires restored after extraction; sign-off
     - -20.8 (extracted)
     - --
     - +4.3 at FF
     - --
     - 386
     - 190.1 x 115.8
     - --
     - `Engine to GDS`_

   * - engine-eco2
     - ldpc_engine
     - as engine-eco1 with SLVT swaps of the slew drivers inside the incremental route; not signed off
     - --
     - --
     - --
     - --
     - 59 (router, pass 6)
     - 190.1 x 115.8
     - --
     - `Engine to GDS`_

   * - engine-eco4
     - ldpc_engine
     - committed ECO stage on engine-final8 (patches on held nets, swaps before the incremental route); sign-off
     - +15.7 (extracted)
     - 0
     - +6.0 at FF
     - --
     - 172
     - 190.1 x 115.8
     - --
     - `Engine to GDS`_

   * - engine-tree-a to engine-tree-d
     - ldpc_engine
     - clock tree trials on engine-final8's placement (obstruction-aware moves, cluster diameter, level balancing)
     - --
     - --
     - --
     - --
     - --
     - 190.1 x 115.8
     - --
     - `Engine clock tree trial`_

   * - engine-final9
     - ldpc_engine
     - 114.75 um outline from synthesis, PLACE_DENSITY 0.60; stopped in detailed route pass 2
     - --
     - --
     - --
     - --
     - --
     - 190.1 x 114.8
     - 55.5 (59.2 in the fullest bin)
     - `Engine clock tree trial`_

   * - engine-final10
     - ldpc_engine
     - registered stop rule and port budgets, PLACE_DENSITY 0.60, tree without obstruction-aware moves (registers 197.0 to 220.6 ps); detailed route at 131 markers after pass 13 when the machine was replaced
     - met with 20 ps margin (global route)
     - 0
     - --
     - 0
     - 131 (pass 13)
     - 190.1 x 114.8
     - 60.3 in the fullest bin
     - `Engine clock tree trial`_

   * - engine-final11
     - ldpc_engine
     - as engine-final10 with PLACE_DENSITY 0.58 (registers 187.9 to 215.0 ps at the tree); detailed route at 1,233 markers after pass 4 when the machine was replaced
     - met with 20 ps margin (global route)
     - 0
     - --
     - 0
     - 1,233 (pass 4)
     - 190.1 x 114.8
     - 59.1 in the fullest bin
     - --

   * - frontend-tall6
     - ldpc_frontend
     - 140.29 x 111.24 um outline with the derived port budgets, to the detailed route; ECO stage not finished when the machine was replaced
     - +16.7 (route stage)
     - 0
     - -3.2 at FF (TNS -7.3)
     - 0
     - --
     - 140.3 x 111.2
     - --
     - --

   * - frontend-low1
     - ldpc_frontend
     - 184.09 x 84.78 um outline, RAMs at full height, no partial blockages; placement
     - --
     - --
     - --
     - --
     - --
     - 184.1 x 84.8
     - 61.6 in the fullest bin
     - --

   * - frontend-low12
     - ldpc_frontend
     - low outline with side pins on M6, 3 um staging channel and partial blockages during global placement; placement
     - +125
     - 0
     - --
     - --
     - --
     - 184.1 x 84.8
     - 55.9 (59.8 in the fullest bin)
     - --

   * - top-h1 to top-h3
     - ldpc_top
     - H-tree as designed M6 and M7 routes, one insertion for the top's flops, front-end branch lead (top-h3: 10 ps); clock tree and global route on top-final6's placement
     - -32.4 (top-h3, global route, scan_in)
     - --
     - +14.7 at FF (top-h3, global route)
     - 0 (top-h3)
     - --
     - 389.9 x 362.3
     - --
     - `Top clock tree and global route`_

   * - h-budget-flat1, h-budget-part1, h-budget-part2
     - all
     - flat timing of top-final6 on engine-final8 and frontend-final5, and each partition alone, for the minimum port delays
     - --
     - --
     - -16.4 (engine) and -34.2 (front end) at FF against the new budgets
     - --
     - --
     - --
     - --
     - `Integration notes`_

   * - views-top6, flat-top6, taps-top6, flat-views1
     - all
     - hand-off views, flat timing and tap report on engine-final8, frontend-final5 and top-final6
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `Integration notes`_

   * - engine-final12
     - ldpc_engine
     - committed flow from synthesis at commit cd74a4c (114.75 um outline, density 0.58), 40 detailed-route passes, ECO stage of SLVT swaps, sign-off (SIGNOFF OPEN)
     - +8.6 (extracted)
     - 0
     - +2.8 at FF
     - 0
     - 8
     - 190.1 x 114.8
     - 55.4 (59.1 in the fullest bin)
     - `Engine to GDS`_

   * - frontend-final7
     - ldpc_frontend
     - low outline from synthesis at commit cd74a4c, ECO stage with 6 ps hold margin (69 buffers), sign-off
     - +10.8 (extracted)
     - 0
     - +6.0 at FF
     - 0
     - 24 (after the ECO stage)
     - 184.1 x 84.8
     - 55.9 (59.8 in the fullest bin)
     - `Front end to GDS`_

   * - frontend-final8
     - ldpc_frontend
     - frontend-final7 from the global route with a 12 ps hold margin there, ECO stage repairing only misses (2 SLVT swaps), sign-off (SIGNOFF OPEN, slew)
     - +6.0 (extracted)
     - 0
     - +1.2 at FF
     - 0
     - 0
     - 184.1 x 84.8
     - 55.9 (59.8 in the fullest bin)
     - `Front end to GDS`_

   * - frontend-final9
     - ldpc_frontend
     - frontend-final8's flow from the floorplan with constant nets repaired at the global route (3 buffers), ECO stage with nothing to repair, sign-off (SIGNOFF FAIL only on the front end's pending slew row, 0 slew pins)
     - +1.9 (extracted)
     - 0
     - +1.0 at FF
     - 0
     - 0
     - 184.1 x 84.8
     - 55.9 (59.8 in the fullest bin)
     - `Front end to GDS`_

   * - top-final7
     - ldpc_top
     - committed top flow from synthesis on engine-final12 and frontend-final8 routed views, ECO stage (3 SLVT swaps), sign-off; flat timing (flat-top7), tap report (taps-top7) and cell mix
     - +65.1 (extracted)
     - 0
     - +2.7 at FF
     - 0
     - 0 (1 deck marker, the engine's)
     - 389.9 x 333.7
     - --
     - --
   * - engine-final13
     - ldpc_engine
     - committed flow from the floorplan at commit 2ad8de6 (partial blockage at the east corridor's mouth, 30% slew margin before the route, register files' own M5 pairs), 20 detailed-route passes, sign-off
     - +32.7 (extracted)
     - 0
     - +1.7 at FF
     - 0
     - 0 (IR 1.45% VDD, 1.63% VSS)
     - 190.1 x 114.8
     - --
     - `Engine to GDS`_
   * - engine-final14
     - ldpc_engine
     - committed flow from the floorplan at commit e1157f5 (files' M5 pairs at half the core pitch), 15 passes, ECO stage with 7 hold buffers, sign-off
     - +17.4 (extracted)
     - 0
     - +0.2 at FF
     - 0
     - 12 routing faults, 2 shorts, 3 deck markers (ECO stage); IR 0.74%
     - 190.1 x 114.8
     - --
     - `Engine to GDS`_
   * - engine-final15
     - ldpc_engine
     - ECO stage again on engine-final14's route with hold threshold swaps (7 swaps, no buffer); the setup repair's swap under the router rerouted 2 nets
     - --
     - --
     - +0.1 at FF (stage's timing)
     - --
     - 4 markers after the stage's route; not signed off
     - 190.1 x 114.8
     - --
     - `Engine to GDS`_
   * - engine-final16
     - ldpc_engine
     - ECO stage again at commit cc90741 (setup and hold threshold swaps first: 1 and 133, one hold buffer, 2 nets routed to 0 markers), sign-off: every check passes
     - +3.7 (extracted)
     - 0
     - +0.4 at FF
     - 0
     - 0
     - 190.1 x 114.8
     - --
     - `Engine to GDS`_
   * - top-8a to top-8f
     - ldpc_top
     - trials of the clock tree and global route steps on top-final7's placement (port root matched to the partitions, west and east roots, root repeaters, far flops, front-end lead 16 ps)
     - --
     - --
     - --
     - 0 (top-8f)
     - --
     - 389.9 x 333.7
     - --
     - `Top clock tree and global route`_
   * - top-final8
     - ldpc_top
     - committed top flow from synthesis at commit 4cc9f65 on engine-final14 and frontend-final9 routed views, 7 detailed-route passes to 0 markers, ECO stage (1 hold buffer); superseded by top-final9 before sign-off
     - --
     - --
     - --
     - 0
     - 0 router markers
     - 389.9 x 333.7
     - --
     - `Top clock tree and global route`_
   * - top-final9
     - ldpc_top
     - committed top flow from synthesis at commit eb014e1 on engine-final16 and frontend-final9 routed views, 7 passes to 0 markers, ECO stage (35 hold swaps, 10 hold buffers, 20 nets routed, 1 marker left), sign-off (SIGNOFF FAIL: routing, LVS, IR); flat timing (flat-top9), tap report (taps-top9) and cell mix
     - +49.9 (extracted)
     - 0
     - +0.2 at FF
     - 0
     - 1 short; IR 2.05%
     - 389.9 x 333.7
     - --
     - `Top clock tree and global route`_
   * - top-10a, top-10b
     - ldpc_top
     - committed top flow from the clock tree on top-final9's placement and partition views: far flops sharing buffers (10a split after the leaf levelling, 10b before it), 7 passes to 0 markers, ECO stage (4 slew swaps, no cell), sign-off of routing, LVS, IR, clocks, slack and electrical; ECO rounds of marker nets tried on top-final9's routed database and not taken into the flow
     - +76.5 (extracted)
     - 0
     - +1.6 at FF
     - 0
     - 0 router markers
     - 389.9 x 333.7
     - --
     - `Top clock tree and global route`_
   * - engine-place17a to engine-place17d
     - ldpc_engine
     - placement only at four threads from engine-final16's floorplan: the corridor blockage at 45% (61.5% in the fullest bin), with the strip east of the column at 56% (66.5%), with the strip's lower rows at 57% (69.9%), and without any blockage (59.1%, committed at a93fd91)
     - --
     - --
     - --
     - --
     - --
     - 190.1 x 114.8
     - 55.4
     - `Engine to GDS`_
   * - views-1
     - all
     - partition views by the method of commit c999065 (input checks derated and tabled over input slew, outputs at their earliest arrival, late derate of 1.15 at the top) against flat timing on engine-final16, frontend-final9 and top-final9, outside make; largest view errors on pins under 50 ps of flat slack 16.1 ps (setup, SS), 6.4 ps (hold, FF) and 4.3 ps (hold, SS)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `Integration notes`_
   * - engine-final17
     - ldpc_engine
     - committed flow of a93fd91 (no corridor blockage) from placement, ECO swaps without clock cells; detailed route stopped after 20 passes at 147 markers
     - --
     - --
     - --
     - --
     - --
     - 190.1 x 114.8
     - 55.4
     - `Engine to GDS`_
   * - engine-stacks1 and two placement trials
     - ldpc_engine
     - no blockage and the rail stacks under the two M5 pairs at the corridor's mouth removed (59.1% bin), route stopped after 4 passes at 2,871 markers; blockage with densities 0.56 and 0.55, raised by the placer to 0.61 (61.3% bin)
     - --
     - --
     - --
     - --
     - --
     - 190.1 x 114.8
     - 55.4
     - `Engine to GDS`_
   * - engine-final18
     - ldpc_engine
     - flow with the corridor blockage on engine-final14's route, ECO stage again (1 setup, 7 hold and 2 slew swaps, no cell), sign-off: every check passes
     - +17.0 (extracted)
     - 0
     - +0.2 at FF
     - 0
     - 0
     - 190.1 x 114.8
     - 55.4
     - `Engine to GDS`_
   * - frontend-final10
     - ldpc_frontend
     - ECO stage again with the swaps that skip clock cells (no swap, no cell; the same netlist as frontend-final9), sign-off: every check passes
     - +1.9 (extracted)
     - 0
     - +1.0 at FF
     - 0
     - 0
     - 184.1 x 84.8
     - --
     - `Front end to GDS`_
   * - top-final10
     - ldpc_top
     - committed top flow from synthesis on the new views of engine-final18 and frontend-final10, far flops sharing buffers, ECO stage (nothing to repair), sign-off twice (the first failed only on three stale pending rows); flat timing (flat-top10), tap report (taps-top10), cell mix, scan shift and four-state
     - +22.4 (extracted)
     - 0
     - +2.3 at FF
     - 0
     - 0
     - 389.9 x 333.7
     - --
     - `Top to GDS`_
   * - engine-stacks2
     - ldpc_engine
     - engine-stacks1 to its end on four threads: no placement blockage, the rail stacks under the two M5 pairs at the corridor's mouth removed; 106 markers after 19 passes, flat from pass 15, in the fan-out below the corridor; stopped
     - --
     - --
     - --
     - --
     - 106 markers
     - 190.1 x 114.8
     - 55.4
     - `Engine to GDS`_
   * - engine-final19
     - ldpc_engine
     - release run from synthesis at commit 0d3c22b, ECO hold swaps to a 5 ps margin (88 swaps, no cell), sign-off: every check passes
     - +17.0 (extracted)
     - 0
     - +4.4 at FF
     - 0
     - 0
     - 190.1 x 114.8
     - 55.4
     - `Release run`_
   * - frontend-final11
     - ldpc_frontend
     - release run from synthesis at commit 0d3c22b, ECO hold swaps to a 5 ps margin (16 swaps, no cell), sign-off: every check passes
     - +1.9 (extracted)
     - 0
     - +5.0 at FF
     - 0
     - 0
     - 184.1 x 84.8
     - 55.9
     - `Release run`_
   * - top-final11
     - ldpc_top
     - release run from synthesis at commit 0d3c22b on the views of engine-final19 and frontend-final11, ECO hold swaps (18, no cell), sign-off: every check passes
     - +24.5 (extracted)
     - 0
     - +5.1 at FF
     - 0
     - 0
     - 389.9 x 333.7
     - --
     - `Release run`_
   * - flat-top11, taps-top11, views-top11
     - all
     - flat timing, tap report, cell mix, scan shift, four-state and floorplan check of the release run; hand-off views of every level (the top's after two fixes of the view script, commit f83295f)
     - +17.0 (flat, SS)
     - 0
     - +3.9 at FF (flat)
     - --
     - --
     - --
     - --
     - `Release run`_
   * - top-taps1
     - ldpc_top
     - tree and global route again from top-final11's placement with a node buffer for each engine's clock pin; the engines' pin slew at the global route 68.5 to 69.7 ps against 95.2 to 98.4 ps; not taken into the flow
     - --
     - --
     - --
     - --
     - --
     - 389.9 x 333.7
     - --
     - `Top to GDS`_
   * - budgets11
     - ldpc_engine, ldpc_frontend
     - port budget minima derived again on the release databases (flat-top11 against each partition alone at SS and FF); five output groups not covered by their SDC minimum, engine events at SS by 16.2 ps
     - --
     - --
     - +4.4 (engine) and +5.4 (front end) at FF with the SDC minima
     - --
     - --
     - --
     - --
     - `Port budgets on the release databases`_
   * - top-tapbuf1
     - ldpc_top
     - tree, global route, route, ECO and sign-off timing again from top-final11's placement with a tap buffer beside each engine pin (lead 16 ps); engines' pin edge 29.5 to 29.9 ps at SS on the extraction, tap spread 24.2 ps at SS (fails 20 ps)
     - +15.9 (extracted)
     - 0
     - +5.5 at FF
     - --
     - --
     - 389.9 x 333.7
     - --
     - `Trial build for release 1.1`_
   * - engine-pins1
     - ldpc_engine
     - placement and global route with the bus pins in two spans clear of the east corridor and no partial blockage; densest 20 um bin 59.6% at (140, 0) um
     - --
     - --
     - --
     - 0
     - --
     - 190.1 x 114.8
     - --
     - `Trial build for release 1.1`_
   * - mutant-proofs1
     - ldpc_top
     - make mutant-proofs: both k-induction proofs pass, both wrong tasks fail with a counterexample, under 10 s
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - specification, "Verification"
   * - engine-pins2
     - ldpc_engine
     - trial build from synthesis at commit ba70a73 with the two-span pin field and the clock edge in the constraints; route 0 markers after 17 passes; sign-off fails sdc (no driver on core_clk) and electrical (402.5 ps on a RAM output net)
     - +12.3 (extracted)
     - 0
     - +11.0 at FF
     - 0
     - 0
     - 190.1 x 114.8
     - --
     - `Trial build for release 1.1`_
   * - frontend-edge1
     - ldpc_frontend
     - trial build from synthesis at commit ba70a73 with the clock edge in the constraints; sign-off fails sdc only (no driver on core_clk)
     - +12.3 (extracted)
     - 0
     - +5.4 at FF
     - 0
     - 0
     - 184.1 x 84.8
     - --
     - `Trial build for release 1.1`_
   * - top-tapbuf2, flat-tapbuf2, taps-tapbuf2
     - all
     - trial top from synthesis at commit ba70a73 with tap buffers and a lead of -6 ps on engine-pins2 and frontend-edge1; every check passes but levels and record; tap spread 6.5 ps at SS, pin edges 30.5 to 31.0 ps at SS; flat hold +6.3 ps at FF, worst boundary +26.1 ps
     - +29.7 (extracted), +12.7 (flat)
     - 0
     - +6.3 at FF
     - 0
     - 0
     - 389.9 x 333.7
     - --
     - `Trial build for release 1.1`_
   * - budgets12
     - ldpc_engine, ldpc_frontend
     - port budget minima derived on top-tapbuf2: three SS groups not covered (engine unload bus, front-end status output and events); moved with the front end's unload bus input at FF in commit 6c2d83c
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `Trial build for release 1.1`_
   * - engine-final20
     - ldpc_engine
     - release 1.1 run from synthesis at commit a9bcd4c, ECO hold swaps (88, no cell), sign-off: every check passes, also under ``--release``
     - +17.0 (extracted)
     - 0
     - +4.4 at FF
     - 0
     - 0
     - 190.1 x 114.8
     - 55.4
     - `Release run`_
   * - frontend-final12
     - ldpc_frontend
     - release 1.1 run from synthesis at commit a9bcd4c, ECO hold swaps (7, no cell), sign-off: every check passes, also under ``--release``
     - +4.5 (extracted)
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 184.1 x 84.8
     - 55.9
     - `Release run`_
   * - top-final12
     - ldpc_top
     - release 1.1 run from synthesis at commit a9bcd4c on the views of engine-final20 and frontend-final12, tap buffers at the engine pins, ECO hold swaps (46, no cell), sign-off: every check passes
     - +10.8 (extracted)
     - 0
     - +5.1 at FF
     - 0
     - 0
     - 389.9 x 333.7
     - --
     - `Release run`_
   * - flat-top12, taps-top12, budgets13
     - all
     - project scripts of the release 1.1 run: flat timing, tap report (spread 4.5 ps at SS, pin edges 29.5 to 29.9 ps at SS), cell mix, scan shift, four-state, floorplan check (one open) and port budgets (engine load bus at FF not covered, 3.4 ps)
     - +17.0 (flat, SS)
     - 0
     - +5.1 at FF (flat)
     - --
     - --
     - --
     - --
     - `Release run`_
   * - views-top12
     - all
     - ``make views`` and ``make view-sdc-check`` in the release 1.1 clone after the release run: views written; the comparison passes both partitions' func SDCs and fails 8 of 30 items (the partitions' shift SDCs, the top's hold at FF), by up to 11.5 ps at port endpoints
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `Release run`_
   * - edge-final20
     - ldpc_engine, ldpc_frontend
     - ``scripts/clock_port_edge.tcl`` on the sign-off netlists and parasitics of engine-final20 and frontend-final12: the driver gives the clock port 78.9, 54.2, 40.7 ps (engine) and 59.6, 40.8, 30.9 ps (front end) at SS, TT, FF
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `Release run`_
   * - engine-final21
     - ldpc_engine
     - trial for release 1.2 at commit 9868054: load-bus minimum -5 ps at FF; sign-off fails slew on ``load_data[17]`` (355 ps at SS, 2 pins)
     - +31.4 (extracted)
     - 0
     - +6.2 at FF
     - 0
     - 0
     - 190.1 x 114.8
     - 55.4
     - `Release run`_
   * - engine-ecoslew1
     - ldpc_engine
     - ECO stage with the slew buffer on a copy of engine-final21's routed database: 1 buffer, 2 nets routed again, 0 markers, 0 slew violations
     - +31.4 (extracted)
     - 0
     - +6.2 at FF
     - 0
     - --
     - 190.1 x 114.8
     - --
     - `Release run`_
   * - engine-final22
     - ldpc_engine
     - engine-final21 finished again with the slew buffer (commit 14302ae): slew passes, routing and DRC fail on one M3 corner spacing at (135.39, 5.70) um; constraints reverted
     - +31.4 (extracted)
     - 0
     - +6.2 at FF
     - 0
     - 1
     - 190.1 x 114.8
     - 55.4
     - `Release run`_
   * - top-final13
     - ldpc_top
     - top on engine-final21's views, stopped in its ECO stage when the engine changed
     - --
     - --
     - --
     - --
     - --
     - 389.9 x 333.7
     - --
     - `Release run`_
   * - top-final14
     - ldpc_top
     - top on engine-final22's views with ``scan_en`` timed in ``shift``: the timing groups of sign-off pass in both modes (hold +0.6 ps at FF); not the release
     - +31.4 (extracted)
     - 0
     - +0.6 at FF
     - 0
     - --
     - 389.9 x 333.7
     - --
     - `Release run`_
   * - views-sdc1
     - all
     - hand-off SDCs one per mode and corner on the databases of engine-final22, frontend-final13 and top-final14: 30 of 30 comparison items pass (0.6 ps at most), one SDC a mode fails 4
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `Release run`_
   * - fpcheck-aspect1
     - ldpc_top
     - floorplan check with the top held to 1.16:1, on the placed top and on a copy stretched to 389.88 x 345.00 um: the copy fails the aspect item (1.130:1), the placed top passes (1.168:1)
     - --
     - --
     - --
     - --
     - --
     - 389.9 x 345.0
     - --
     - `Release run`_
   * - frontend-final13
     - ldpc_frontend
     - release 1.2 clone: built through routing at commit 9868054 and finished at 14302ae with the same inputs as c7f49ab; ECO hold swaps (7, no cell), sign-off: every check passes, figures of frontend-final12
     - +4.5 (extracted)
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 184.1 x 84.8
     - 55.9
     - `Release run`_
   * - engine-final23
     - ldpc_engine
     - release 1.2 run from synthesis at commit c7f49ab, ECO hold swaps (88, no cell), sign-off: every check passes, figures of engine-final20
     - +17.0 (extracted)
     - 0
     - +4.4 at FF
     - 0
     - 0
     - 190.1 x 114.8
     - 55.4
     - `Release run`_
   * - top-final15
     - ldpc_top
     - release 1.2 run from synthesis at commit c7f49ab on the views of engine-final23 and frontend-final13, ``scan_en`` timed in ``shift`` (no delay needed, +29.8 ps at the tree), ECO hold swaps (46, no cell), sign-off with ``--record``: every check passes, also under ``--release``
     - +10.8 (extracted)
     - 0
     - +5.1 at FF
     - 0
     - 0
     - 389.9 x 333.7
     - --
     - `Release run`_
   * - flat-top13, taps-top13, budgets14
     - all
     - project scripts of release 1.2: flat timing with the scan-enable items (19,369 pins, hold +36.5 ps at FF), tap report, cell mix, scan shift, four-state, floorplan check (one open) and port budgets (engine load bus at FF not covered, 3.4 ps)
     - +17.0 (flat, SS)
     - 0
     - +5.1 at FF (flat)
     - --
     - --
     - --
     - --
     - `Release run`_
   * - views-top13
     - all
     - ``make views`` and ``make view-sdc-check`` in the release 1.2 clone: SDCs one per mode and corner; every level's files pass all 30 comparison items, 0.6 ps at most at any endpoint
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `Release run`_
   * - top-inhold1
     - ldpc_top
     - trial: partition input hold step at the clock tree stage on placement parasitics (21 ``BUFx2`` on 20 pins, one of them short on routed parasitics); the global route then lengthened the east core tree (latest flop 424.8 against 413.4 ps), the ECO stage made 369 hold swaps and 28 cells, and setup missed on ``scan_out[2]``, the same at 7 and 8 threads; not signed off
     - -10.8 (flow's extraction)
     - -10.8
     - +0.1 at FF
     - 0
     - 0 markers
     - 389.9 x 333.7
     - --
     - `Release run`_
   * - top-final16
     - ldpc_top
     - release 1.3: release 1.2's top through routing, ECO stage again at commit 02bf6c0 with the partition input step (2 ``BUFx2`` on ``u_engine3/ld_valid``, 3 nets rerouted, no marker), sign-off with ``--record``: every check passes, also under ``--release``
     - +10.8 (extracted)
     - 0
     - +5.1 at FF
     - 0
     - 0
     - 389.9 x 333.7
     - --
     - `Release run`_
   * - flat-top14, taps-top14, budgets15
     - all
     - project scripts of release 1.3: flat timing as flat-top13 but for ``u_engine3``'s worst boundary hold (+32.2 ps at FF), tap report with taps-top13's lines, cell mix, the top's scan shift, four-state, floorplan check (one open) and port budgets (every group covered, engine load bus +15.9 ps at FF)
     - +17.0 (flat, SS)
     - 0
     - +5.1 at FF (flat)
     - --
     - --
     - --
     - --
     - `Release run`_
   * - views-top14
     - all
     - ``make ldpc_top-views`` and ``make view-sdc-check`` in the release 1.3 clone, beside views-top13's partition views: every level's files pass all 30 comparison items, 0.6 ps at most at any endpoint
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `Release run`_

.. _Engine floorplan: engine_floorplan.rst
.. _First mutant runs: mutants_first.rst
.. _First placement of every level: first_placement.rst
.. _Engine clock tree trial: engine_cts_trial.rst
.. _Engine routability: engine_routability.rst
.. _Front end first pass: frontend_first_pass.rst
.. _Top clock tree and global route: top_clock.rst
.. _Engine first pass: engine_first_pass.rst
.. _Top first pass: top_first_pass.rst
.. _Engine word-select trials: engine_word_select.rst
.. _Engine to GDS: engine_route.rst
.. _Front end to GDS: frontend_route.rst
.. _Top to GDS: top_route.rst
.. _Integration notes: ../doc/integration.rst
.. _Release run: release.rst
.. _Port budgets on the release databases: port_budgets.rst
.. _Trial build for release 1.1: release11_trial.rst
