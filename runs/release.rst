Release runs
============

Release 1.3
-----------

Release 1.3 closes the engine's load-bus budget at FF from the top's side.
The top's ECO stage now gives every partition input at least the hold slack at
FF that the input had in its partition alone, plus 5 ps, and buffers a short
pin at its driver (``flow/lib/eco_route.tcl``, tables from
``flow/lib/input_hold.tcl``). Nothing before the top's ECO stage changed in
content. The ECO script is also the partitions' last stage, but the new step
runs only where the tables are given, and the renamed delay net of the
scan-enable step is made only when that step adds a delay, which release 1.2's
tree stage did not.

We therefore built it in a clone of main whose ``build/`` was a copy of the
release 1.2 clone's, with the working tree at commit 02bf6c0's flow and
``FLOW_CORES=7``. The partitions, their sign-off runs and views and the top
through routing are release 1.2's. ``make`` was told to keep the partitions'
final databases and the top's clock tree database (``-o``), whose
prerequisites include the two changed scripts. The partitions' input hold
tables were written, and the top's ECO stage, sign-off and project scripts
were run again:

============================== ======= ==============================================
step                           ended   runs
============================== ======= ==============================================
partitions' input hold tables  10:51   (``make`` of ``LEVEL_input_hold.tsv``)
top ECO stage to GDS           11:47   top-final16
top sign-off                   12:14   ``signoff run ... --record``
project scripts                12:19   flat-top14, taps-top14, budgets15
hand-off views of the top      12:17   views-top14 (``make ldpc_top-views``)
top release bars               12:53   ``signoff run ... --release``
============================== ======= ==============================================

The ECO stage's report on the top::

    eco setup_swaps 0 hold_swaps 46 setup_after_swaps_ps 11.8 hold_after_swaps_ps 4.6
    eco partition_input u_engine3/ld_valid hold_ps 28.8 alone_ps 34.2 buffers 2 after_ps 47.1
    eco partition_input_pins 1035 buffers 2
    eco added_cells 2 resized_cells 0 swapped_cells 46 removed_cells 0
    eco rerouted_nets 3
    after router_markers 0 in_rerouted_area 0
    after slow setup wns_ps 11.8 tns_ps 0.0
    after fast hold wns_ps 4.6 tns_ps 0.0

Of the 1,035 partition input pins with a timed hold path, only
``u_engine3/ld_valid`` fell short. Its station flop
(``u_bus_station/ld_valid[3]``) drives the pin through one inverter.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every item reads as in top-final15 but for the two new nets: setup +10.8 ps at
SS (``u_engine1/scan_out[0]`` to ``scan_out[2]``, 0.02 ps less), hold +5.1 ps
at FF, cell area 1,755.8 um2, 12,539 nets. ``--record`` wrote the top's
figures to ``runs/signoff.csv``. With that record in place, ``signoff run
--release`` on the top, with its own ``--out``, passes, its record check 19
of 19::

    SIGNOFF PASS ldpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partitions' ``--release`` runs are release 1.2's, on the same databases.

Port budgets
~~~~~~~~~~~~

Run budgets15 covers every group of both partitions at SS and FF::

    PASS budget ldpc_engine func FF load bus: derived +15.0 ps (+15.9 ps at u_engine3/ld_valid), SDC +0.0 ps (limit SDC at most the derived minimum)
    PASS budget ldpc_engine func SS load bus: derived +85.0 ps (+85.3 ps at u_engine1/ld_valid), SDC +0.0 ps (limit SDC at most the derived minimum)

In budgets14 the same pin derived -3.4 ps at FF. Its flat hold rose from
+30.6 to +49.9 ps, and the engine alone reads +34.0 ps there. The other
groups' lines equal budgets14's.

Flat timing (run flat-top14) gives flat-top13's lines but for
``u_engine3``, whose worst boundary hold at FF is now +32.2 ps at
``cmd_thresh[1]`` (+30.6 ps at ``ld_valid`` before), and the views' setup at
SS, 10.1 ps against 10.2 ps. Excerpts are in ``runs/flat-top14.txt``. The tap
report (run taps-top14) gives exactly taps-top13's lines
(``runs/taps-top13.txt``), compared by ``diff``.

Project scripts
~~~~~~~~~~~~~~~

======================= ================================================================
script                  result
======================= ================================================================
flat timing             every item passes in ``func`` and ``shift`` at SS and FF (flat-top14)
tap report              as taps-top13: spread 4.5 ps at SS, every pin's edge within its budget
cell mix                6 items pass; hold buffers 7.59% of the top's cell area
scan shift              the top's 31 items pass; the partitions' 14 are release 1.2's
four-state              9 items pass
floorplan check         56 pass, 1 open (the engine's local utilization, listed)
port budgets            every group passes (budgets15)
view SDC comparison     30 of 30 items pass, 0.6 ps apart at most (views-top14)
======================= ================================================================

Not run again: the partitions' flows, sign-off and ``--release`` runs and
scan shift, which are release 1.2's on the same databases.

Trial
~~~~~

The step first ran at the top's clock tree stage, on placement parasitics
(trial top-inhold1). There it read the pins up to 17 ps lower than routing
did (``u_engine0/ld_data[24]`` at 18.4 ps against 35.5 ps flat) and buffered
20 pins with 21 ``BUFx2``. The global route that followed lengthened the east
core tree (latest flop 424.8 ps against 413.4 ps, skew 64.7 against 53.3 ps),
the ECO stage found hold at -15.5 ps at FF on 203 endpoints and made 369
threshold swaps, and setup ended at -10.8 ps at SS on ``scan_out[2]``,
identically at 7 and 8 threads. The step therefore went to the ECO stage,
where the top's routed parasitics are read.

Release 1.2
-----------

Release 1.2 times the scan enable at the top in ``shift``, holds the top's
aspect to 1.16:1 in the floorplan check, writes the hand-off SDCs once for each
corner and adds a slew buffer step to the ECO stage. The levels' RTL,
floorplans and flows up to the ECO stage are those of release 1.1.

We built it in a clean clone with an empty ``build/``, beside the locked
limits, with the steps of ``make signoff`` run one at a time (``FLOW_CORES=7``),
so that the partitions' sign-off ran beside the top's flow and the top's
sign-off could take ``--record``. The engine and the top were built from
synthesis at commit c7f49ab. The front end was built through routing at commit
9868054 and finished at 14302ae, and none of its inputs differs from
c7f49ab's.

============================== ======= ==============================================
step                           ended   runs
============================== ======= ==============================================
front end to GDS               07:16   frontend-final13
engine to GDS                  08:33   engine-final23
partition views for the top    08:35   (``make abstracts``)
top to GDS                     09:02   top-final15
engine and front-end sign-off  08:47   ``make signoff-LEVEL``
top sign-off                   09:25   ``signoff run ... --record``
project scripts                09:22   flat-top13, taps-top13, budgets14
hand-off views                 09:17   views-top13 (``make views``)
============================== ======= ==============================================

Every level came out as in release 1.1. The ECO stages made the same
threshold swaps (88, 7 and 46 for hold) and no slew buffer, the slacks equal
engine-final20's, frontend-final12's and top-final12's, and the tap report
and flat timing give the same lines, apart from the new scan-enable items.
The top's clock-tree stage found the scan enable's hold at +29.8 ps on its
own estimate and added no delay.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The engine and the front end read the figures of release 1.1: setup +17.0
and +4.5 ps at SS, hold +4.4 and +5.2 ps at FF, and the rest as in the table
under "Release 1.1". The top reads setup +10.8 ps at SS and hold +5.1 ps at
FF in both modes, IR drop 1.24% on each rail and the other figures of
top-final12. In ``shift`` it now times ``scan_en``: setup +541.2 ps at SS
(on a ring path), hold +15.1 ps at SS and +5.1 ps at FF, the latter on the
codeword input as in ``func``. Through ``scan_en`` every top flop becomes a
port register in ``shift``, so port skew there is 35.2 ps over 1,671 core-clock
flops (limit 500 ps, 5% of the shift period). In ``func`` it is 13.9 to
18.5 ps over 434 port flops (limit 47.2 ps).

The top's constraints now time ``scan_en`` in ``shift``, which widens what
the exceptions cover, so the top's figures were written again by ``--record``
(``runs/signoff.csv``), and the record check is not applicable in that run.

After the top's record was committed (commit acb65e6), ``signoff run
--release`` ran on each level in the release clone, each with its own
``--out``::

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's record check passes its 19 items there.

Scan enable
~~~~~~~~~~~~

In ``shift`` the top's constraints hold only ``scan_mode`` by case analysis.
``scan_en`` carries its 0 to 5 ns budget on ``core_clk``, and on ``ring_clk``
for the 106 ring flops of chain 11. The pairs across the two clocks keep a
bound of one shift period and no hold check, as every crossing. With false
paths in their place, ``signoff run --early`` on the placed top failed its
constrained check (``crossings/shift: core_clk to ring_clk: no bound on the
paths to u_ring_node/limit[0]$_SDFFE_PN0P_/SE ... and 104 more``), so the
bound stays.

Flat timing now judges every scan-enable pin in ``shift``: each must be the
end of a timed path from ``scan_en`` for setup and hold, and both must meet
(run flat-top13)::

    PASS scan enable hold reach flat shift FF: 19369 of 19369 scan-enable pins timed from scan_en (limit every one)
    PASS scan enable hold flat shift FF: worst slack 36.5 ps at u_counters/passed_high[8]$_SDFF_PN0_/SE (limit 0 ps)
    PASS scan enable hold flat shift SS: worst slack 48.0 ps at u_counters/passed_high[8]$_SDFF_PN0_/SE (limit 0 ps)
    PASS scan enable setup flat shift SS: worst slack 3043.0 ps at u_engine1/u_load/chunk[5].u_gate/u_icg/SE (limit 0 ps)

Through the partitions' views the same items cover the top's 1,812 scan
enables and the five partition ``scan_en`` pins (1,817 pins): hold +45.1 ps at
SS and +28.0 ps at FF, setup +3,118.1 ps at SS. Run on release 1.1's
constraints, which hold ``scan_en`` at 1, the views session at FF fails both
reach items (``0 of 1817 scan-enable pins timed from scan_en``). The rest of
flat timing is unchanged: setup +17.0 ps at SS, hold +15.1 ps at SS and
+5.1 ps at FF, root to flop 438.9 ps, skew 79.3 and 83.0 ps, worst boundary
``u_frontend/ld_data[72]`` at +21.1 ps at FF. Excerpts are in
``runs/flat-top13.txt`` and ``runs/taps-top13.txt``.

Project scripts
~~~~~~~~~~~~~~~

======================= ================================================================
script                  result
======================= ================================================================
flat timing             every item passes in ``func`` and ``shift`` at SS and FF (flat-top13)
tap report              spread 4.5 ps at SS, every pin's edge within its budget (taps-top13)
cell mix                6 items pass
scan shift              engine 7, front end 7 and top 31 items pass
four-state              9 items pass
floorplan check         56 pass, 1 open (the engine's local utilization, listed)
port budgets            one group fails: the engine's load bus at FF (budgets14)
======================= ================================================================

The port budgets give the same miss as budgets13 (``derived -5.0 ps (-3.4 ps
at u_engine3/ld_valid), SDC +0.0 ps``), because the engine that covered it
failed sign-off (below).

The floorplan check now accepts the top from 1.16:1, the figure that the
specification derives. On a copy of the placed top stretched to 389.88 x
345.00 um (trial fpcheck-aspect1) it fails the one item::

    FAIL ldpc_top aspect: 389.88 x 345.00 um, 1.130:1, accepted 1.16 to 1.2

and it passes the release top at 1.168:1.

Views
~~~~~

Release 1.1 had one plain SDC a mode, written at SS with the kit's cell
views and without a sign-off role, and its comparison with the constraints
failed 8 of 30 items (run views-top12). We traced two causes on the databases
of engine-final22, frontend-final13 and top-final14 (trial views-sdc1), in
sessions like the view script's:

- In ``shift`` the kit's views let no clock edge through any clock gate whose
  test input is held at 1 (0 of 12 gates in the engine, 0 of 53 in the front
  end). 248 of the engine's 2,525 register clock pins and 6,758 of the front
  end's 7,423 then had no clock, and the mean moved to the rest. The front
  end's ``shift`` file named ``u_staging/beat_data[14]``, 5.9 ps off the SS
  mean and 11.7 ps off the FF mean.
- The register nearest the mean at SS is not the one nearest it at FF (3.3 ps
  apart in the engine), and the SS role has its own minima (the engine's
  unload bus -85 ps against -55 ps), which one file cannot carry.
- The top's single file named the slow partition views in its late derate,
  which at FF matched nothing (read_sdc warning 353).

The views now carry one SDC per mode and corner, each written with that
corner's condition-free cell views, SPEF and role (``flow/lib/view_sdc.tcl``),
and ``make view-sdc-check`` compares the ``slow`` files at SS and the ``fast``
files at FF. In views-sdc1 the old files failed 4 items (the engine's
``func`` hold at FF by 3.3 ps, the front end's ``shift`` by up to 11.5 ps) and
the new ones passed 30 of 30, with 0.6 ps at most between them and the
constraints at any endpoint. Each new file equals sign-off's own reading of
the constraints (``effective.sdc``) at that mode and corner. Given to the
wrong corners, the engine's ``func`` files fail hold at both, by 54.8 ps at SS
and 58.3 ps at FF.

On the release databases (run views-top13, ``make views`` and then ``make
view-sdc-check`` in the release clone) every level's files pass all 30 items,
with worst slacks within 0.6 ps of the constraints' and no endpoint more than
0.6 ps apart (``runs/views-top13.txt``)::

    PASS hold ldpc_frontend shift FF: WNS +5.0 ps with the constraints, +5.2 ps with the view SDC, difference +0.2 ps; ...

Trials
~~~~~~

Engine load bus at -5 ps. Flat timing of release 1.1 derives a minimum of
-5 ps for the engine's load-bus inputs at FF (run budgets13), where the
engine's constraints keep 0. With -5 ps at FF the engine was built again in
the release clone (run engine-final21). Its placement equals engine-final20's
(densest bin 61.3% at (140, 0) um), but after the tree its hold repair went
another way: setup +31.4 ps at SS and hold +6.2 ps at FF at the ECO stage,
with no hold swap where engine-final20 needed 88. Sign-off failed one check::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 2 pins over; worst wire7982/A 0.3549 ns (at most 0.32)

The net is ``load_data[17]``, driven by an ``INVx3_ASAP7_75t_SL`` at
(136.5, 5.5) um under the east corridor's mouth and routed over 154 um to two
buffers at (103, 75) um. The ECO stage had already swapped the driver to SLVT.
Timed on the sign-off netlist and parasitics, an ``INVx8`` there still gives
318 ps, so the wire is the cause. The ECO stage now gives such a net a
``BUFx4f_ASAP7_75t_R`` halfway between its driver and its loads. On a copy of
the routed database (trial engine-ecoslew1) it added the one buffer, routed
2 nets again with no router marker and left no slew violation, with slack
unchanged.

With that stage the engine was finished again (run engine-final22). Slew
passed, but the routing and DRC checks failed on one new shape::

    FAIL  routing      fail rules/Corner_Spacing/M3: 1 ... _1546_ and eco_slew_net8227 at 135.387 5.700 um
    FAIL  drc          fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (135.39, 5.70)

The new net leaves the driver's pin beside the wire of ``_1546_``, which the
ECO route holds as special wiring, and the router does not check corner
spacing against it. We did not try another route for it. The engine's
constraints went back to a minimum of 0 (commit c7f49ab), so release 1.2
keeps the engine of release 1.1 and the budget item stays open. The slew
buffer step stays in the ECO stage, and its route can break corner spacing
against held wires in the same way.

A top built on engine-final22 (run top-final14) passed the timing groups of
sign-off in both modes with ``scan_en`` timed in ``shift`` (``signoff run
--only slack,sdc,constrained,exceptions``: hold +0.6 ps at FF, at
``cw_in_data[26]``), and was then built again on the engine of release 1.1.

Release 1.1
-----------

We made the release run from a clean clone of commit a9bcd4c, in a folder
beside the project's workspace, so that the lock check compares the limits,
with an empty ``build/``::

    make signoff FLOW_CORES=7 SIGNOFF_CORES=10

It rebuilt every level from RTL to GDS with the ECO stage, ran ``signoff`` on
each level and then the project's own scripts. It took 5 h 12 min on the 15
cores (16:34 to 21:46). From the partitions' sign-off on, the release bars'
runs of each level (below) ran beside it:

============================== ================ ===============================
step                           ended            runs
============================== ================ ===============================
engine and front end to GDS    18:23 and 17:59  engine-final20, frontend-final12
partition views for the top    18:31            (``make abstracts``)
top to GDS                     19:29            top-final12
sign-off of the three levels   20:57            engine, front end, top
project scripts                21:46            flat-top12, taps-top12, budgets13
============================== ================ ===============================

Sign-off
~~~~~~~~

Every level reads SIGNOFF PASS, at 29, 29 and 30 checks, the lock check
included::

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================================ ================ ================ ================
figure                           engine-final20   frontend-final12 top-final12
================================ ================ ================ ================
setup at SS (ps)                 +17.0            +4.5             +10.8
hold at FF (ps)                  +4.4             +5.2             +5.1
router markers, DRC, LVS         0, 0, 0          0, 0, 0          0, 0, 0
IR drop VDD / VSS (%)            0.68 / 0.74      0.61 / 0.55      1.24 / 1.24
insertion at SS (ps)             231.4            237.2            372.8
clock skew, port skew (ps)       65.9, 38.0       43.1, 30.4       56.1, 18.5
die (um)                         190.08 x 114.75  184.09 x 84.78   389.88 x 333.72
utilization at sign-off (%)      77.9             69.6             80.5
power at the workload (mW)       110.4            31.8             482.4
hold buffers (% of cell area)    4.11             2.22             7.59
================================ ================ ================ ================

The engine is built from the same RTL, floorplan and flow as release 1.0, and
its figures equal engine-final19's. The front end's figures moved with its
constraints' moved minima. The top has a tap buffer beside each engine's clock
pin and the front-end branch's lead of -6 ps. Each level's ECO stage made
threshold swaps only (88, 7 and 46 for hold), added no cell and routed no net.

Project scripts
~~~~~~~~~~~~~~~

======================= ================================================================
script                  result
======================= ================================================================
flat timing             46 items pass in ``func`` and ``shift`` at SS and FF (flat-top12)
tap report              spread 4.5 ps at SS, every pin's edge within its budget (taps-top12)
cell mix                6 items pass; hold buffers 4.11%, 2.22% and 7.59% of cell area
scan shift              engine 7, front end 7 and top 31 items pass
four-state              9 items pass
floorplan check         56 pass, 1 open (the engine's local utilization, listed)
port budgets            one group fails: the engine's load bus at FF (budgets13)
======================= ================================================================

``make signoff`` therefore ended with an error, from the port budgets alone::

    FAIL budget ldpc_engine func FF load bus: derived -5.0 ps (-3.4 ps at u_engine3/ld_valid), SDC +0.0 ps (limit SDC at most the derived minimum)

The engine's load-bus inputs keep a minimum of 0, and on this tree the flat
hold at ``u_engine3/ld_valid`` is 3.4 ps less than the engine alone reads
with that minimum. Flat timing meets the pin (+30.6 ps at FF). Covering it
needs a minimum of -5 ps at FF and an engine closed against it, which is a new
build, so the miss stays listed.

Flat timing reads setup +17.0 ps at SS, hold +15.1 ps at SS and +5.1 ps at
FF, root to flop 438.9 ps at SS and skew across the hierarchy 79.3 ps at SS
and 83.0 ps at FF. The worst boundary is ``u_frontend/ld_data[72]``, +21.1 ps
at FF, which the top reads as +20.9 ps through the partitions' views. Where
the flat slack is under 50 ps, the views read at most 1.8 ps better than flat
timing (``u_frontend/sec_out_data[91]`` at FF).

The tap report reads every partition's clock pin within its budget (ceilings
45, 35 and 30 ps, floor 10 ps):

============= ================== ================== ==================
pin           SS (ps)            TT (ps)            FF (ps)
============= ================== ================== ==================
engines       29.5 to 29.9       22.4 to 22.8       19.2 to 20.6
front end     23.8               18.3               15.8
============= ================== ================== ==================

The taps' arrivals at SS spread by 4.5 ps (190.5 to 195.0 ps), each within
3.1 ps of their mean; at TT they spread by 13.0 ps and at FF by 22.3 ps, which
are not judged. Excerpts are in ``runs/flat-top12.txt`` and
``runs/taps-top12.txt``.

The partitions' own constraints put the specification's driver on the clock
port, which gives the engine's port 78.9, 54.2 and 40.7 ps and the front end's
59.6, 40.8 and 30.9 ps at SS, TT and FF (run edge-final20), slower than the
ceilings. This stands in ``signoff/pending`` as a tool item.

Release bars
~~~~~~~~~~~~

After the release run, ``signoff run --record`` and then ``signoff run
--release`` ran on each level from a second clone at the same commit, whose
``build/`` is the release run's, each with its own ``--out``. They read::

    record:  SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    record:  SIGNOFF PASS ldpc_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    record:  SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release: SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release: SIGNOFF PASS ldpc_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record run writes the figures and compares none, so the record check is
not applicable there. ``runs/signoff.csv`` is the record that these runs
wrote. The top's release run was started beside its record run, since the
record check of the full run had already passed against release 1.0's record,
and it had not ended when this was written.

Views
~~~~~

``make views`` in the release clone, after the release run, wrote the
hand-off views of every level from the release databases (run views-top12,
22:25, no error). ``make view-sdc-check`` then timed each level's hand-off SDC
of each mode against the constraints that it was written from, on the
sign-off netlists and parasitics. It failed (exit 2):

================== =========== ==============================================================
level              mode        result
================== =========== ==============================================================
engine             func        5 items pass
engine             shift       3 fail: 330 port endpoints differ by up to 3.7 ps (limit 2.6 to 3.1 ps)
front end          func        5 items pass
front end          shift       3 fail: up to 753 endpoints differ, up to 11.5 ps; hold at FF reads -6.5 ps through the view SDC against +5.0 ps
top                func        4 pass, 1 fails: hold at FF, 457 endpoints differ by up to 6.6 ps (``scan_out[10]``)
top                shift       4 pass, 1 fails: hold at FF, 457 endpoints differ by up to 7.3 ps
================== =========== ==============================================================

The view SDC names one reference register per mode in place of the mean
arrival, and in the engine's shift SDC that register (``p2_channel[75]``) is
not the one of its func SDC (``p2_syndrome[81]``). Where the comparison
fails, the view SDC's port budgets stand a few ps off the constraints' at
that register's arrival; the cause is read from the references that the
reports give and has not been traced further. Every failure but one makes the
view SDC stricter or looser by under 12 ps at a port; the front end's shift
hold at FF through its view SDC misses by 6.5 ps, so integration must not
take that file as it is. The failures stay listed in the README.

Release 1.0
-----------

We made the release run from a clean clone of commit 0d3c22b, in a folder of
its own with an empty ``build/``::

    make signoff FLOW_CORES=7 SIGNOFF_CORES=10

It rebuilt every level from RTL to GDS with the ECO stage, ran ``signoff`` on
each level and then the project's own scripts. It took 2 h 16 min on the 15
cores, with a placement trial of the engine on four threads beside it
(engine-stacks2, ``runs/engine_route.rst``):

============================== ================ ===============================
step                           ended            runs
============================== ================ ===============================
engine and front end to GDS    01:45 and 01:33  engine-final19, frontend-final11
partition views for the top    01:51            (``make abstracts``)
top to GDS                     02:14            top-final11
sign-off of the three levels   02:56            engine, front end, top
project scripts                03:12            flat-top11, taps-top11
============================== ================ ===============================

Sign-off
~~~~~~~~

Every level reads SIGNOFF PASS, at 28, 28 and 29 checks::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_frontend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's workspace,
which has no locked limits beside it. The limits themselves are the
configurations' included copies.

================================ ================ ================ ================
figure                           engine-final19   frontend-final11 top-final11
================================ ================ ================ ================
setup at SS (ps)                 +17.0            +1.9             +24.5
hold at FF (ps)                  +4.4             +5.0             +5.1
router markers, DRC, LVS         0, 0, 0          0, 0, 0          0, 0, 0
IR drop VDD / VSS (%)            0.68 / 0.74      0.59 / 0.52      1.24 / 1.27
insertion at SS (ps)             231.4            237.3            359.2
clock skew, port skew (ps)       65.9, 38.0       41.0, 30.1       54.4, 19.8
die (um)                         190.08 x 114.75  184.09 x 84.78   389.88 x 333.72
utilization at sign-off (%)      77.9             69.5             80.5
power at the workload (mW)       110.4            31.8             482.3
================================ ================ ================ ================

Utilization at sign-off counts cells, taps and macros over the core, as
``signoff`` reports it.

Each level's ECO stage made threshold swaps only, added no cell and routed no
net. The hold swaps now aim at 5 ps (``ECO_HOLD_SWAP_MARGIN``), which took the
engine from -2.8 ps after the route to +4.4 ps with 88 swaps, the front end
from +1.0 to +5.0 ps with 16 and the top from +2.7 to +5.1 ps with 18.

The stage's closing ``drt::check_drc`` over the whole block read 203, 312 and
59 markers. The same check on each route stage's database, before the ECO
stage, reads them as well (312 on the front end), and sign-off's routing
check, which leaves out that check's markers at its tile edges, reads 0 at
every level.

Project scripts
~~~~~~~~~~~~~~~

======================= ================================================================
script                  result
======================= ================================================================
flat timing             46 items pass in ``func`` and ``shift`` at SS and FF (flat-top11)
tap spread              10.4 ps at SS, 160.2 to 170.6 ps (taps-top11)
cell mix                6 items pass; hold buffers 4.11%, 2.04% and 8.94% of cell area
scan shift              engine 7, front end 7 and top 31 items pass
four-state              9 items pass
floorplan check         56 pass, 1 open (the engine's local utilization, listed)
======================= ================================================================

Flat timing reads setup +17.0 ps at SS, hold +26.5 ps at SS and +3.9 ps at FF,
root to flop 421.5 ps and skew across the hierarchy 85.6 ps at SS and 78.7 ps
at FF. The worst boundary is ``u_frontend/ld_data[36]``, +5.7 ps at FF, which
the top reads as +5.2 ps through the partitions' views. Excerpts are in
``runs/flat-top11.txt`` and ``runs/taps-top11.txt``.

The floorplan check is the last target of ``make signoff``. While it ran, the
clone was brought to commit f83295f for the top's views, whose new view
script is a prerequisite of the partitions' views for the top, so make began
to write those views again and would have placed the top again. We stopped
the run there (exit 2) and ran ``python3 scripts/check_floorplan.py`` alone on
the same databases. The two views that had been written again equal the
release run's own (same arcs, model and LEF), and their dates were set back.

Views (run views-top11)
~~~~~~~~~~~~~~~~~~~~~~~

``make views`` wrote the hand-off views of every level from the release
databases. The top's first view session stopped on its input budgets::

    Error: abstract.tcl, 79 ring_in_data[0] already has an input delay with a reference pin,
    which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

The top has two port clocks, and the view script set a ``core_clk`` delay on
every input. Each port is now timed against the clock of its own budget,
taken from its timed paths before the budgets are replaced. The next session
stopped in ``view_arcs.py``::

    view_arcs: an output's latest arrival is 1.1133 times its earliest, beyond the level above's late derate of 1.15

The partitions' views are timed late by 1.15 at the top. The top's outputs
spread further, so its own view asks the chip for 1.20. Both changes are in
commit f83295f, and neither changes a partition's view.

Release bars
~~~~~~~~~~~~

``signoff run --release`` was not part of ``make signoff``. After the release
run, ``signoff run --record`` on each level wrote ``runs/signoff.csv`` from the
release databases, and ``signoff run --release`` on each level, which compares
its figures with that record and fails on any open item, then read::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_frontend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

What was not run
~~~~~~~~~~~~~~~~

- The partition budgets' minimum delays were not derived again on the release
  databases.
- The plain-SDC comparison of the hand-off views (run views-top6) was not
  repeated on views-top11.
