Release runs
============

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
