Engine floorplan
================

The first engine placement (run engine-56) used the planned outline of about
189 x 117 um with the eight 256x128 RAMs in a row along the north edge and the
eight 64x64 register files in a column two wide and four high at the east end.
It missed timing by 358 ps and the trial global route overflowed on every layer::

    wns_ps -357.6
    tns_ps -123287.4
    M2 126%   M4 122%   total overflow 419805

Cause
-----

The inner register-file column stood 112 um tall and blocked M1 to M4 over its
whole height. The slot behind it, which holds the rotators, reached the
datapath strip only through a 4.6 um gap under the column or over it on M6, and
every rotated row (512 bits), the flips and the P3 write data had to cross that
wall. With the outline this narrow the slot also had no room for the rotators,
which spread along the strip as long one-dimensional shifters (wire length
1.03 M um), so the rotate-amount select trees set the worst paths.

A wider outline (engine-35, 204 x 127 um, 35%) met timing with 113 ps to spare
but still overflowed by 22,069 over the same column, which confirmed the cause.

Fix
---

Groups 0 to 2 now face each other across the slot, three high beside the RAM
row, so the slot opens into the strip over its full width. Group 3's high half
stands at the east edge of the strip and its low half at the west end. Runs
engine-f1 and engine-f3 (about 54% and 57%) brought the overflow down from
419,805 to 24,423 and 69,510, and setup to about -57 ps.

============= ============= ====== ========= ========= ==========
run           outline (um)  util.  overflow  WNS (ps)  wire (um)
============= ============= ====== ========= ========= ==========
engine-56     189.0 x 116.6 59.3%  419,805   -357.6    1.03 M
engine-f1     190.1 x 116.6 53.9%  24,423    -58.3     558 k
engine-f3     187.9 x 116.6 57.2%  69,510    -56.6     655 k
engine-f2     187.9 x 116.6 58.2%  240,245   -472.6    862 k
engine-main   190.1 x 116.6 52.7%  75,702    -57.8     643 k
============= ============= ====== ========= ========= ==========

Run engine-f2 added an exclusive fence around the rotators of groups 0 to 2.
It made both timing and congestion much worse, so it was dropped. Run
engine-main is the committed floorplan on newer RTL, and its overflow is three
times engine-f1's at the same outline, so the overflow figures also move with
the netlist.

This arrangement departs from the plan's stacked column, which is an
architecture change and goes through the same review as other such changes.

Open
----

- No outline routes yet. The remaining overflow is horizontal M2, M4 and M6
  traffic through the 18.6 um opening of the slot, which carries too little for
  three groups (at least 768 crossings), and vertical M5 at the RAM row's south
  edge, where about 2,100 RAM signals drop into the strip.
- The worst setup paths are control fan-outs (unload credit to the hd RAM
  enable, and the row-write select to all 512 P3 input muxes), not the rotator
  loops. They are being fixed in the RTL.
- Local utilization per region was not measured in these runs.
