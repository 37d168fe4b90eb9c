First placement of every level
==============================

Every level was built from a clean checkout by the CI command (``bash
.ci/run``, four cores a flow run), on commit "CI: the top's early run waits
for every corner's partition views", and the placement reports were then made
with ``make ldpc_engine-place-report ldpc_frontend-place-report
ldpc_top-place-report``. The whole CI run took 19 min 48 s. The engine
placed without the routability-driven mode, which had diverged on the RTL with
the fan-out copies::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Without it the engine placed at 55% and -19 ps in a trial (run engine-gpa),
and a density of 0.56 instead gave -90 ps (run engine-gpb).

Results at SS, ideal clocks and placement parasitics:

============== =============== ====== ========= ======== ========= ===========
level          outline (um)    util.  WNS (ps)  TNS (ps) hold (ps) overflow
============== =============== ====== ========= ======== ========= ===========
ldpc_engine    190.08 x 116.64 53.1%  -42.2     -94.5    -1.5      58,233
ldpc_frontend  152.06 x 102.60 56.1%  +41.8     0        -3.6      0
ldpc_top       389.88 x 355.32 4.1%   +52.3     0        +41.1     51,204
============== =============== ====== ========= ======== ========= ===========

The engine's worst path runs from the load's slot register to a channel
RAM's ``ce_in``, through 540 ps of buffers and wire, because the load control
sits in the strip and the RAMs stand along the north edge::

    load_slot[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      131.6
    slot[0].u_slot/_807_/Y (OR2x2_ASAP7_75t_L)          861.5
    slot[0].u_slot/u_channel/u_macro/ce_in              905.2
                                                        -42.2 slack (VIOLATED)

The turn-loop stages all have margin: P1 from the register files +201 ps,
P1 from the slot RAMs +229 ps, P3 into the register files +100 ps. The next
RTL step is a registered copy of each channel RAM's enable and address
beside the RAM.

Checks in the same run:

- ``check_placement`` and ``check_power_grid`` after detailed placement
  passed at every level. Before the lowest row was removed, the front end's
  and the engine's ground rail at the die's bottom edge were unconnected
  (``PSM-0069 Check connectivity failed on VSS``), and the same check failed
  on a copy of the placed front end with a RAM moved onto its standard cells.
- ``signoff run --early`` passed lock (not applicable outside the project's
  tree), placement (taps), sdc, constrained and exceptions at every level.
- ``scripts/check_floorplan.py``: 51 passed, 0 failed, 3 open (engine local
  utilization 62.8%, front-end local utilization 62.5%, top aspect 1.097:1),
  each listed in ``signoff/pending``.

Open:

- The trial global route overflows in the engine (over the rotator slot and
  the RAM row's south edge, see "Engine floorplan") and in the top, where the
  router gives the bus no vertical capacity on M7 over the front end's M6
  obstruction. With that obstruction removed from a copy of the front end's
  LEF the top's overflow fell from 53,346 to 99, so the abstract or the
  router's reading of it is the cause.
- No clock tree has been built, so the partition abstracts carry ideal clocks
  and every figure at the top is an estimate.
