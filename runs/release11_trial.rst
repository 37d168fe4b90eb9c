Trial build for release 1.1 (top-tapbuf2)
=========================================

Release 1.1 was to be made from a clean clone once a trial build of the same
changes had passed. The trial ran ``make signoff FLOW_CORES=7 SIGNOFF_CORES=10``
in the working checkout from commit ba70a73 (the flow, the constraints with
``set_input_transition -max 45`` and ``-min 10`` on the clock port and the
port budgets of commit 4283994, the engine's two-span pin field of
engine-pins1 and the branch lead of -6 ps), and the project scripts at commit
0bc8539. It rebuilt every level from RTL: runs engine-pins2, frontend-edge1
and top-tapbuf2. A release candidate from a clean clone was started beside it
and stopped during the top's route, once the partitions' sign-off had failed.

Sign-off
--------

::

    SIGNOFF FAIL ldpc_engine (not signed off): 27 passed; failed: electrical, sdc
    SIGNOFF FAIL ldpc_frontend (not signed off): 28 passed; failed: sdc
    SIGNOFF FAIL ldpc_top (not signed off): 28 passed; failed: levels, record

- ``sdc`` on both partitions: ``core_clk: no set_driving_cell for both edges,
  min and max``. The specification's limits put the driver on every input,
  the clock included, and the constraints had replaced it on the clock by the
  edge budget. With a driving cell on a port, OpenSTA ignores a
  ``set_input_transition`` there (read in ``sta`` on a one-buffer netlist),
  so the budget cannot stand beside the driver. Commit 242c353 gives the
  clock port the driver again.
- ``electrical`` on the engine: ``wire8023/A`` 402.5 ps and ``_8494_/A``
  353.1 ps at SS against 320 ps. ``net8023`` runs from the RAM of slot 3 at
  (153.6, 30.7) um to a buffer at (102.7, 72.1) um and another at (170.7,
  29.4) um. The cause was not isolated; the two-span pin field was taken back
  out (commit 02df2aa), and the pending row keeps its figures.
- ``levels`` on the top follows the partitions, and ``record`` compares with
  release 1.0's record (cell area 1,735.3 against 1,780.4 um2, wire length
  216,460 against 224,010 um). Every other check of the top passed.

============================ ================ ================ ================
figure                       engine-pins2     frontend-edge1   top-tapbuf2
============================ ================ ================ ================
setup at SS (ps)             +12.3            +12.3            +29.7
hold at FF (ps)              +11.0            +5.4             +6.3
IR drop VDD / VSS (%)        0.68 / 0.74      0.61 / 0.55      1.38 / 1.33
clock skew, port skew (ps)   48.0, 28.2       44.5, 30.9       49.0, 22.4
hold buffers (% of area)     3.97             2.16             6.95
============================ ================ ================ ================

The engine's detailed route ended with 0 markers after 17 passes without the
partial blockage at the corridor's mouth.

Clock at the partitions' pins
-----------------------------

The tap report (``runs/taps-tapbuf2.txt``) passes every item:

====== ======================= ================ ============================
corner engine pins' edge (ps)  front end (ps)   tap arrivals (ps)
====== ======================= ================ ============================
SS     30.5 to 31.0 (45)       24.2 (45)        172.1 to 178.6, spread 6.5
TT     23.3 to 24.8 (35)       18.7 (35)        131.1 to 147.7, spread 16.6
FF     19.9 to 21.3 (30)       16.2 (30)        108.8 to 132.7, spread 23.9
====== ======================= ================ ============================

The budget is in brackets. The sharper edge is 15.3 ps at the least (front
end, FF), over the floor of 10 ps. Each tap lies within 4.1 ps of the taps'
mean at SS, so the lead of -6 ps put the front-end branch 2.4 ps ahead of the
mean, where trial top-tapbuf1 had it 22 ps ahead with a lead of 16 ps. At FF
the branch arrives 20 ps ahead of the engines: its delay cells scale with the
corner more than the engines' wire-driven arms. The spread is judged at SS
only, and the port budgets at FF are derived on this tree.

Flat timing
-----------

``runs/flat-tapbuf2.txt``: setup +12.7 ps at SS, hold +27.8 ps at SS and
+6.3 ps at FF in ``func``, root to flop 415.8 ps, skew across the hierarchy
90.2 ps at SS and 63.9 ps at FF. Every boundary meets hold; the worst at FF is
``u_frontend/ul_valid`` at +26.1 ps (release 1.0: +5.7 ps at
``u_frontend/ld_data[36]``).

Port budgets (run budgets12)
----------------------------

``make port-budgets`` on this build, with the partitions alone timed on the
constraints of commit 242c353 (the driver on the clock port, the budgets of
4283994), failed three groups at SS::

    FAIL budget ldpc_engine func SS unload bus: derived -80.0 ps (-79.1 ps at u_engine3/ul_data[96]), SDC -75.0 ps
    FAIL budget ldpc_frontend func SS status output: derived -30.0 ps (-28.6 ps at u_frontend/sts_out_iters[1]), SDC -20.0 ps
    FAIL budget ldpc_frontend func SS events: derived -75.0 ps (-72.9 ps at u_frontend/ev_ld_tag[1]), SDC -70.0 ps

and passed every group at FF. Commit 6c2d83c moves those three and the front
end's unload bus input at FF (+3.7 ps over its minimum of 0) by the 5 ps rule
of the specification, section "Partition port budgets". No build has yet
been made with them.

Not run
-------

- The floorplan check, cell mix of the release, scan shift and four-state
  results of this build are in its log only and are not quoted here, except
  the hold-buffer shares above.
- No views were written, so the plain-SDC comparison of the views was not run.
- No layout picture was made of this build.
