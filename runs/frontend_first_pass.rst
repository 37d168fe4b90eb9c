Front end to GDS, first pass
============================

The front end was taken from placement through the clock tree, global and
detailed routing to GDS by ``make ldpc_frontend-final FLOW_CORES=4``, with the
stages after placement that ``flow/flow.mk`` now has and the front end's
settings in its CLOCK TREE, ROUTING and FINISHING sections. The full sign-off
run (``signoff run signoff/ldpc_frontend.toml -j 4 --out
build/signoff/full_ldpc_frontend``) follows the GDS.

The placed database in ``build/ldpc_frontend`` predated the committed tap script
(the bottom row was still there) and the placement check hook, so make rebuilt
floorplan and placement first. Synthesis was not rerun.

Clock tree
----------

The tree is built by the stock step with BUFx12 buffers and clock wires
estimated on M5. The RAM clock pins are taken off the clock before the tree and
hung on the register tree after it, each through a buffer of its own. The SDC is
read again once the tree stands, and setup and hold are repaired against both
corners with margins of 10 ps (setup) and 5 ps (hold).

Two problems came up on the way, and each changed the settings:

- A hold margin of 15 ps found 6,638 of 7,339 endpoints short, and the repair
  stopped with ``[ERROR RSZ-0060] Max buffer count reached`` after 7,930 hold
  buffers (+5.5% area). A margin of 0 found 2,086 and inserted 2,832 (+1.9%) in
  a scratch copy. Most of these sit on the scan inputs, where the chain joins
  flops of different clock-gate branches. The flow keeps 5 ps.
- With each RAM clock pin hung straight on a leaf net near it, the 25 fF pin
  made itself and its neighbours the latest sinks of that net, 6 to 27 ps after
  the registers' mean instead of 40 ps before it. With a buffer of its own
  beside the pin, two RAMs still came 44 and 46 ps after the mean. The
  buffer's nearest free site lies across the pin channel and the second RAM,
  23 um from the pin, and only leaf nets were driven within the 60 um that the
  hook searched.

The committed hook therefore legalizes the buffers first, takes its candidates
from the nets that lead to registers without a clock gate between, and tries
the nets whose driver fits a measured delay.

Clock figures at SS after the tree and its repair (``4_clock_tree.rpt``)::

    clock core_clk registers 7336 latency_min_ps 272.9 latency_mean_ps 291.2 latency_max_ps 314.3
    clock core_clk spread_about_mean_ps -18.3 23.0
    macro_clock u_sector/u_buffer/u_macro/clk arrival_ps 266.6 net macro_clock_0
    macro_clock u_staging/u_buffer0/u_macro/clk arrival_ps 262.3 net macro_clock_1
    macro_clock u_staging/u_buffer1/u_macro/clk arrival_ps 251.2 net macro_clock_2

The RAMs lead the registers' mean by 25 to 40 ps. The mean insertion is 291 ps
against the planned 250 ps, because the gated branches (one clock gate for
each accumulator row and skid entry) add the gate and two to three levels below
it, and the free branch is padded to match.

Routing
-------

Global route after the tree found no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              267168        144421           54.06%             0 /  0 /  0
    M3              393222        221269           56.27%             0 /  0 /  0
    M4              303320        127180           41.93%             0 /  0 /  0
    M5              335892         75664           22.53%             0 /  0 /  0
    M6              251750         29413           11.68%             0 /  0 /  0

Its repair fixed 32 setup endpoints by Vt swaps and added 282 hold buffers.
Antenna repair found nothing, as ASAP7 has no antenna rules::

    [INFO RSZ-0032] Inserted 282 hold buffers.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0009] Clock core_clk slack 11.231

Detailed routing is slow on this block. Pin access alone took 5 to 8 minutes
in each of the two routing steps, and the first pass of the router took 57
minutes on four threads at 14 GB and left 19,600 markers, most of them end-of-line
keep-outs, shorts and spacing on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0   1138      0    282      0    131      0     13      0      0
    Metal Spacing       60    475      0   1166      0    303      0    111      0     16
    Short                0   1807     70    537     21    288     31     87      1      2
    eolKeepOut           0   5940      0    935      0    618      0     42      0      0

The second pass had reported a tenth of the block done after 17 minutes, so the
router's later passes were still running when this record was written. The DRC
count, the final report, the GDS and the sign-off run are therefore not in it.

Global route left M2 and M3 at 54% and 56% of their tracks and M5 and M6 at 23%
and 12%, with the platform's flat adjustment of 0.25 on every layer, so nearly
all the markers are where the wiring was packed. The next pass should reserve
more of M2 in a global-route hook, so that the router moves wiring up, and
should carry fewer hold buffers (below).

Figures
-------

Timing is at SS with placement parasitics after the tree and global-route
parasitics after routing's repair. Utilization is standard-cell area over the
row area, as in "First placement of every level".

=================== ============ ========= ======== ======== ============= ============
stage               cells        util.     WNS (ps) TNS (ps) hold (ps)     hold buffers
=================== ============ ========= ======== ======== ============= ============
placement           36,382       56.1%     --       --       --            0
tree, leaf nets     --           --        > +10    0        > +5          5,592
clock tree          --           --        > +10    0        > +5          5,343
global route        43,841       63.1%     +11.2    0        > +5          5,625
=================== ============ ========= ======== ======== ============= ============

The second row is the attempt with the RAM clocks on leaf nets. The hold figures are the
repair's own (both corners, against its 5 ps margin), not sign-off's. The 5,625
hold buffers take 410 um2, 6.1% of the cell area against the specification's
10%, and 4,568 of them end on a scan input. Only 0.7% of the cells are SLVT.

Open
----

- Detailed routing, GDS and the sign-off run were not finished at the time of
  writing, and the views (``make ldpc_frontend-views``) were not made.
- The cell area grew by 12% from placement to global route, 9 points of
  utilization, almost all of it hold buffers on scan inputs. The chains are
  stitched by location across clock-gate branches, whose arrivals differ by up
  to 40 ps. Stitching within each gate's branch, or after the tree, would remove
  most of them.
- The insertion is 291 ps, 41 ps over the planned 250 ps that the top's tree
  assumes for every partition.
- The RAM clock leads of 25 and 30 ps on two RAMs are short of 40 ps, because
  the tree levels near them are about 40 ps apart.
- Hold and setup margins were not compared with sign-off's figures, because
  sign-off has not run.
