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
