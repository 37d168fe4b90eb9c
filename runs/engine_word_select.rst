Engine word-select trials
=========================

The engine's global route after the tree left 526 overflows around the
rotator slot (run engine-grt). We looked for the cause in the congestion
reports of that run and then tried placements in a scratch folder, each from
the committed netlist and floorplan, judged at placement and global route. No
detailed route was run, and none of the trials is in the committed flow.

Cause
-----

In the committed placement every slot's word-select gates (the AND and AND-OR
gates that read a RAM's raw words into the slot chain, about 384 a slot and
1,536 in all) sat in the rotator slot. About 1,300 nets from the RAM pins
therefore crossed the register-file columns (686 from the west RAMs and 618
from the east), where M6 is the only free horizontal layer, and the selected
words came back down through the middle column's south edge (1,006 nets
between slot and strip). The first gave the horizontal overflow over the
columns, the second the vertical overflow at x = 80 to 110 um, y = 30 to 40 um.
This is the crossing that review item T3 describes, but the gates that cause
it are the select gates, not the merge.

Trials
------

Each slot's select gates were found from the RAM ``rd_out`` nets, spread over
the top rows of the strip under their own RAM pair and held (FIRM) through
global placement, then released for sizing and legalization. The two inner
pairs kept their RAM next to the register-file columns free of gates. A fence
region was tried first, and the global placer diverged on it (GPL-0305).

========= ================================== ============ ============= =============
run       change                             overflow     setup, place  setup, route
========= ================================== ============ ============= =============
committed --                                 526 (15 it.) +55.3         +11.8
1         gates under the full pair, 10 rows 163          +63.1         -56.4
2         inner RAMs free, 12 rows           22           +56.4         +0.4
4         run 2, 30 route iterations         0 (at 25)    +58.3         -83.2
========= ================================== ============ ============= =============

Setup is at SS in ps, after the route's repair, read with placement parasitics
(as the run records read it) and with the global route's own parasitics. With
the held gates the crossings fell to 315 and 352 nets and the slot-to-strip
nets to 777, and the remaining overflow sat on M5 at the RAM row's south edge.
Run 4 needed 32,294 cells (59.2% utilization) against 31,886 for run 2.

Open
----

- Run 4 reaches no overflow but misses setup by 83.2 ps and hold by 36.5 ps
  on the route's parasitics. Its worst path runs from ``channel_select_low[0]``
  through slot 0's select gates at the west end to ``p2_hd``, since the select
  nets now cross the whole block.
- The clock tree on run 2's placement ended later (200.7 to 287.0 ps) than
  the committed one (209.9 to 259.8 ps).
- A third variant that freed half of one inner RAM reached 871 overflows at
  the fifth iteration, so the result depends strongly on the global placement.
- The next step is a placement that keeps the select gates near their RAMs
  and the select lines short, such as gates of each slot in two groups by
  RAM half with the select drivers duplicated, before it goes into the flow.
