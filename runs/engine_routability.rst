Engine routability
==================

The engine placed by the CI run (engine-ci, 190.08 x 116.64 um, 53.1%) did not
route. Its placement report (``make ldpc_engine-place-report``) gave 58,233
overflows in the trial global route and -42.2 ps at SS with ideal clocks::

    M2              244315        154421           63.21%             7 /  1 / 11636
    M4              243318        185873           76.39%             7 /  1 / 32252
    M6              357564        237611           66.45%             5 /  0 / 8230
    Total          1524861        938397           61.54%            21 / 12 / 58233

This record covers the floorplan, RTL and routing settings that took it to
8,805 overflows and +146.8 ps. Every figure is from placement and the trial
global route with three congestion iterations, as the report runs it. Nothing
here has been routed in detail.

Cause
-----

Tracks were counted against signals at the cuts where the map showed overflow.
The per-layer maps and cut counts were made with scratch scripts on the placed
database (global route with ``-allow_congestion``, then the GCell usage per
layer). They are not kept in the repository.

- The vertical cut at x = 158 um, between the last RAM pair and the left
  register file column, was crossed by 2,670 nets with pins on both sides. Only
  M2 and M4 in the 32.6 um strip and M6 over the strip and over the 84 um
  column can carry them, about 2,300 tracks after the 0.25 adjustment. Four
  fifths of the 32,252 M4 overflows lay over the two easternmost RAMs and the
  column (x 100 to 170 um, above the strip), where M4 is blocked by the macros.
  Over 1,100 nets had route guides on M2 or M4 above those RAMs, mostly RAM
  read words (``hd_words``, ``channel_words``), ``load_data``, ``p3_hd`` and their
  buffers.
- The rotators of groups 1 and 2 were spread along the strip at x 130 to
  176 um, below the register files they read, so about 900 of their own nets
  crossed the same cut. Group 3's low half at the west end sent its rows the
  whole length of the strip.
- The RAM row's south edge had to take about 2,140 RAM signals into the strip,
  against about 2,700 M3 and M5 tracks under the row. Its M5 overflow was 4,161.
- The failing paths all ended at the slot 0 channel RAM, the farthest RAM from
  the load logic. The slot compare of the load drove its enable, write enable
  and address select through 540 ps of buffers and wire.

Fix
---

- **RAM row split.** Slots 0 and 1 stand at the west end and slots 2 and 3 at
  the east end, each pair still facing its own 5 um channel. Groups 0 to 2 face
  each other across a 17.6 um slot between the halves, and group 3 keeps the
  two ends of the strip. The datapath now lies in the middle of the strip, and
  each RAM half reaches it from its own side. On the same netlist the trial
  route's wire fell from 622,279 um to 501,781 um. In run split-load the
  busiest cut, beside the left column, carried about 2,030 nets against about
  2,500 tracks.
- **Word selection chained per RAM half.** The P1 channel and hard-decision
  words and the unload word were 4:1 selections at the top, so all eight raw
  RAM words ran to gates in the middle. Each slot now ORs its selected word
  into the word of the outer slot of its half, and only the two half results
  meet in the middle. The outer slots are a parameter variant without the OR.
- **Channel RAM write enable decoded at the capture.** Each slot has a flop of
  its own that captures ``ld_valid & (ld_slot == s)`` from the ports, so the
  channel RAM enable and address select start at a flop that the placer can put
  near that RAM. The ports and their cycles are unchanged.
- **Global route layer adjustments** in ``flow/ldpc_engine/global_route.tcl``,
  read as ``FASTROUTE_TCL`` at the floorplan and by the report's trial route,
  and as ``PRE_GLOBAL_ROUTE_TCL`` by the route step. M2 and M3 keep the stock
  0.25, M4 takes 0.20, and M5 and M6 take 0.15, because M4 to M6 reach no
  standard-cell pins and the straps are already counted as blockages.
- **Outline** 190.08 x 115.83 um (1.64:1), 0.81 um lower. At 116.64 um the split
  floorplan left the cells 52.8% of the rows, below the 53% that the floorplan
  check accepts. The top's outline follows from the engine abstract.

Results
-------

All at SS with ideal clocks and placement parasitics. Local utilization is the
floorplan check's worst 20 um bin. Runs other than engine-ci and engine-route
were made in ``build/engine_pd`` with the same flow and settings except as
listed.

================ ================================ ====== ===== ====== ===== ===== ======= ======== ====== ====== =====
run              change                           M2     M3    M4     M5    M6    total   WNS (ps) TNS    util.  local
================ ================================ ====== ===== ====== ===== ===== ======= ======== ====== ====== =====
engine-ci        before                           11,636 1,954 32,252 4,161 8,230 58,233  -42.2    -94.5  53.1%  62.8%
engine-ci        same placement, adjustments      2,851  528   13,286 1,452 3,250 21,367  --       --     53.1%  --
                 M4 0.15, M5 and M6 0.10
split            RAM row split, stock settings    3,302  2,480 11,077 2,424 4,527 23,810  +135.1   0      52.8%  --
split-load       and load enable decode,          1,124  1,277 6,023  1,472 3,610 13,506  +108.3   0      52.8%  60.1%
                 committed adjustments
split-low        and outline 115.83 um            968    741   4,819  1,479 3,050 11,057  +126.9   0      54.0%  60.2%
engine-route     and chained word selection       384    663   4,041  1,351 2,366 8,805   +146.8   0      54.6%  60.9%
================ ================================ ====== ===== ====== ===== ===== ======= ======== ====== ====== =====

Run engine-route is the committed state, made by ``make ldpc_engine-place
ldpc_engine-place-report FLOW_CORES=4``, and a second run of the same command
gave the same figures. Its worst path is now P3 into the register file of
group 3's high half at the east end (+146.8 ps). Hold with ideal clocks is
+0.2 ps. The placement and supply checks after detailed placement passed, and
so did ``make early-ldpc_engine`` (lock, placement, sdc, constrained and
exceptions). The floorplan check passed 51 items with none failed, and the
engine's local utilization (60.9%) stays on the open list, where it was 62.8%.

After each RTL change ``make function-ldpc_engine function-ldpc_top`` passed,
and ``make mutants-ldpc_engine`` caught 29 of 30 mutants and 20 of 20 control
mutants. The one survivor is ``syndrome_row_start`` stuck at 1
(``ldpc_engine_load.v``, line 40), which also survived the first mutant runs.

Tried and dropped
-----------------

================ ======================================================== ======= ======== ===========
run              change                                                   total   WNS (ps) result
================ ======================================================== ======= ======== ===========
route-driven     split-load with routability-driven placement             44,957  -318.8   worse
slot-density     split-load with a 30% partial blockage over the slot     --      --       stopped
pairs-by-type    split-load with channel RAMs paired with each other      14,374  +80.7    no gain
old-floorplan    committed floorplan before this work, new RTL and        306,552 -163.7   worse
                 adjustments
slot-soft        split-low with a soft blockage over the slot's lowest    11,055  +145.9   no gain
                 37 um
================ ======================================================== ======= ======== ===========

- With the partial blockage, global placement raised its target density to
  0.65 (``GPL-0302``), and detailed placement had not finished after seven
  minutes, so the run was stopped.
- Pairing the two channel RAMs of a half lets ``load_data`` reach both over one
  wire across the channel, but the read words then have farther to go. It also
  breaks the floorplan check's orientation rule (channel RAMs MY, hd RAMs R0).
- The old floorplan overflowed 24,000 to 76,000 times in earlier runs, and
  306,552 times here with a netlist that differs only in a few flops. Its
  results move more with the netlist than with any setting.
- The soft blockage kept the RAM read selection out of the slot and moved
  overflow from M4 and M6 to M2 and M5, with the same total.

Open
----

- 8,805 overflows remain, in two places. About 6,600 are horizontal M4 and M6
  over the two register file columns and the inner RAMs (y 40 to 110 um), where
  M6 is the only free layer. The nets there are the inner slots' raw RAM words
  to their selection gates in the slot, register file read data and buffers,
  about 200 nets in all. About 2,000 are vertical M3 and M5 along the RAM row's
  south edge next to the slot (x 70 to 130 um), where the inner pairs and the
  slot pass their signals down into the strip.
- The layer adjustments of 0.20 and 0.15 are not yet proven by a detailed
  route. If the detailed route fails on M4 to M6, they must go back up.
- The local utilization of 60.9% (bin at x 60, y 20 um, below the west inner
  RAM) is over the specification's 60%.
- The top has not been rebuilt on the new engine abstract, so its outline,
  channels and budgets have not been checked with the lower engine.
- The clock tree, hold repair and IR drop have not been run on this floorplan.
