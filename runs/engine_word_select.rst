Engine word-select trials
=========================

The engine's global route after the tree left 526 overflows around the
rotator slot (run engine-grt). The cause was looked for in the congestion
reports of that run, and placements were then tried in a scratch folder, each from
the committed netlist, judged at placement and at the global route after the
clock tree. No detailed route was run. Run 9 below is now the engine's flow
(``word_select_place.tcl`` and ``word_select_release.tcl`` as the global
placement hooks, 30 route iterations), although it does not yet meet every
target (see Open).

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

Run 4 reached no overflow but missed setup by 83.2 ps and hold by 36.5 ps on
the route's parasitics, and its clock tree ended at 287.0 ps. Run 3, which
freed half of one inner RAM, reached 871 overflows at the fifth iteration, so
the result depends strongly on the global placement.

Select registers
----------------

Run 4 held the gates under their RAMs but left the registers that drive their
select inputs to the placer. These are the turn ring copies
``channel_select_low``, ``channel_select_high``, ``hd_select_low`` and
``hd_select_high`` and the unload's ``fetched_low`` and ``fetched_high``, one
bit per slot, so 24 registers of 64 gates each. The placer kept all 16 ring
copies in the datapath at x = 147 to 161 um, so the selects of slots 0 and 1
crossed the block to their gates and came back as the chained word. Run 4's
worst path::

    channel_select_low[0]$_SDFF_PN0_/QN  (SDFHx1)    416.4
    _4578_/Y                             (INVx4)     628.1
    slot[0].u_slot/_0832_/Y              (AND2x2)    783.5
    slot[1].u_slot/_0836_/Y              (AO21x1)    824.8
    place4309/Y                          (BUFx2)     892.5   53.6 fF, 352 ps slew
    _8021_/Y                             (OR2x2)    1231.2
    p2_hd[36]$_DFF_P_/D                             1281.3   slack -83.2

Change
~~~~~~

The placement hook now also finds the select registers, by tracing each gate
input back through the synthesis buffers and inverters to a register, and
holds each one on the band place nearest the middle of its 64 gates until
global placement ends. The trace found exactly six registers per slot, each
driving its own 64 gates, so the RTL already keeps one copy per 64-bit half
and slot and was not changed. The hook stops if any gate has no traced select
register or if a band has too few places (both were seen to fail on a bad
input).

Each trial started from the committed netlist on a new floorplan with the
current edge pins and routed with 30 iterations:

- run 5: select registers held, 12 rows, the band in bit order by RAM (channel
  gates on one side, hd and unload gates on the other)
- run 6: run 5 with 8 rows
- run 7: run 5 with 16 rows
- run 8: run 5 with each slot's gates in two groups by 64-bit half, the
  channel, hd and unload gates of one bit side by side, so that the three
  select registers of a half stand in the middle of their group
- run 9: run 5 with the 384 merge gates, where the chained words of the two
  RAM halves meet, held in 16 rows in the middle of the strip under the
  rotator slot

Results
~~~~~~~

========= ============== ======= ====== ====== ====== =============== ======
run       overflow       setup,  setup, hold,  cells  clock (ps)      util.
                         place   route  route
========= ============== ======= ====== ====== ====== =============== ======
committed 526            +55.3   +11.8  +1.9   --     209.9 to 259.8  --
4         0              +58.3   -83.2  -36.5  32,294 200.7 to 287.0  59.2%
5         103            +63.0   -58.0  +4.1   31,511 199.5 to 266.7  58.5%
6         260 (it. 15)   --      --     --     --     193.4 to 269.2  --
7         1,904 (it. 5)  --      --     --     --     202.2 to 292.4  --
8         92             +65.9   -238.3 +2.3   31,979 186.9 to 295.0  59.0%
9         101            +38.1   +12.0  +0.4   31,231 190.8 to 276.2  58.1%
========= ============== ======= ====== ====== ====== =============== ======

Overflow is the route's total after its last iteration (15 for the committed
run, 30 for the others), or where a run was stopped. Setup and hold are in ps
after the route's repair, the worst of the SS and FF corners, setup read with
placement parasitics and with the route's own, hold with the route's. The
clock column is the registers' latency range after the tree, as the tree's
report gives it. Runs 6 and 7 were stopped in the route, far above run 5 at
the same iteration (run 5 had 159 at iteration 15 and 398 at iteration 5).

In run 5 the select paths are local (272 ps from the register's output to
the gate, against 367 ps for slot 0 in run 4), and the repair met setup at
+12.6 ps. The hold buffers that came after the repair were then routed around
the remaining overflow, and one merge net lost 58 ps. Every other endpoint has
at least +9.2 ps::

    hd_select_high[2]$_SDFF_PN0_/QN (SDFHx1)             418.2
    slot[2].u_slot/_0635_/Y         (AO21x1)  x 131 um   690.5
    place4181/Y                     (BUFx2)   x 147 um   767.2   55.9 fF, 371 ps slew
    _7851_/Y                        (OR3x1)   x  55 um  1112.8
    p2_hd[90]$_DFF_P_/D                                 1176.9   slack -58.0

The merge gate stood below slot 1's band, so slot 2's word crossed 92 um on
one BUFx2. Run 8 failed the same way on its neighbour ``p2_hd[80]`` (a BUFx2
on 64.1 fF, -238.3 ps), also with one endpoint, and its next worst is
+10.1 ps. The ``p2_hd`` and ``p2_channel`` registers spread over
the whole strip (x = 10 to 150 um) in every run, the committed one included,
so some merge nets are always long.

Run 9 holds the merge gates in the middle, so that no chained word runs
further than from its band to the slot. Its repair met setup, and the reroute
after the hold buffers kept it (+12.0 ps on the route's parasitics). The worst
path is now the one that limits the committed engine, from
``slot[2].u_slot/iteration[0]`` to the syndrome register file's read enable
(``ren_in``).
Hold ends at +0.4 ps, met but short of the 5 ps margin that the repair aims
for. Run 9 is the engine's flow from now on.

The overflow left after 30 iterations sits in two places in every run:

============================================ ===== ===== =====
place                                        run 5 run 8 run 9
============================================ ===== ===== =====
vertical, at the south edge of slot 2's RAMs 63    32    10
(x = 130 to 153 um, y = 31 to 35 um)
horizontal, in the strip beside the east     15    36    39
register file column (x = 98 to 113 um)
============================================ ===== ===== =====

Over the bottom of slot 2's hd RAM the GCells have six vertical tracks, and
most of the slot's RAM signals come down there or in the pin channel beside
it. Grouping by half (run 8) spreads
each RAM's words over the whole band and halves the vertical overflow, and
holding the merge gates in the middle (run 9) lowers it further, but in both
the horizontal overflow beside the east column rises. The band depth moves the
overflow more than anything else and in no one direction: 8 and 16 rows were
both far worse than 12.

The clock tree ended 7 to 35 ps later than the committed one in every run.
In runs 5 and 9 the level 3 and level 4 buffers of the tree's east half all
stand in the rotator slot (x = 95 to 103 um), while the west half's stand in
the strip. The RAMs probably cover the points where the tree would put the
east buffers. The east leaves then reach 40 to 70 um to the dense upper half
of the strip under slots 2 and 3, where the latest registers of runs 5, 8 and
9 all lie (x = 140 to 175 um), in runs 8 and 9 among them held select
registers. Run 8's latest register (295.0 ps) is a single ``p3_syndrome`` bit
in the slot.

Not checked
~~~~~~~~~~~

- No detailed route, extraction or sign-off was run on any of these
  placements.
- The committed hooks were run only on the floorplan database, where they put
  every gate and register where run 9's scratch copies did. The full flow was
  not run from ``flow/ldpc_engine``. The trials ran on three threads, and the
  flow's other thread counts were not tried.
- ``flow.mk`` does not list the word-select scripts among the placement
  inputs. A change to them alone does not start a new placement, while a
  change to ``config.mk`` does.

Open
----

- Run 9 leaves 101 overflows after 30 iterations, against none, and its clock
  tree ends at 276.2 ps, 16.4 ps after the committed tree. Setup (+12.0 ps) and
  hold (+0.4 ps) on the route's parasitics are met.
- The vertical overflow over slot 2's hd RAM and the horizontal overflow
  beside the east register file column trade against each other in runs 5, 8
  and 9. Neither the band depth nor the arrangement inside the band has
  removed both. Combining run 8's grouping by half with run 9's merge gates was
  not tried.
- The long nets that are left (band to merge gate, merge gate to ``p2_hd``)
  would keep more margin against the last reroute with a slew margin on the
  route's design repair. This was not tried.
- The tree's east half needs its buffers in the strip rather than in the slot
  before its latency can match the committed tree.
