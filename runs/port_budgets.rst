Port budgets on the release databases (budgets11)
=================================================

Each partition is signed off against one set of port budgets, and the
minimum delays of its outputs stand in for the top's hold at the boundary.
Those minima were derived once, on engine-final8 and frontend-final5 (runs
h-budget-flat1 and h-budget-part1), and were never derived again. We have now
derived them on the release databases with ``scripts/port_budgets.tcl``.

The method is the one of the specification, section "Partition port budgets",
without its last step:

- Flat timing gives each boundary pin's hold slack (the ``flat`` column of
  ``boundary.txt``).
- The partition is timed alone from its sign-off netlist and SPEF with its
  own constraints, and every port's minimum is then set to 0 on the same
  clock and reference register. The port's hold slack there is its slack
  alone.
- The pin's derived minimum is the flat slack less the slack alone. Each
  group takes its lowest pin over the four engines, rounded down to 5 ps,
  and the SDC's minimum covers it when it is at or below that figure.

The station flop's clock is not moved to the worst place of the top's clock
plan. The figures therefore hold for the release clock tree as built.

Run
---

We ran the script in this worktree against the release build, read-only::

    make port-budgets BUDGET_BUILD=<release 1.0 build>

It read ``signoff/full_LEVEL`` (``layout/final.v``, ``parasitics/SS.spef``
and ``FF.spef``) and ``flat_timing/func_SS`` and ``func_FF`` (run flat-top11)
and wrote the logs and one table per partition and corner under
``build/port_budgets``. The four sessions took 2 min 31 s on two threads.

Every session annotated every loaded driver, and every port's slack moved
exactly one for one with its minimum (0.00 ps off at the worst port). With the
SDC's own minima the sessions read the sign-off's hold WNS again (engine
+34.0 and +4.4 ps, front end +33.3 and +5.4 ps against +5.0 ps at sign-off).
All 1,312 engine pins and 620 front-end pins have both slacks, except
``scan_en`` and ``scan_mode``. The top holds them at 0 in ``func``, so no flat
path crosses them, and the script lists them and leaves them out::

    FAIL budget ldpc_engine func SS events: derived -125.0 ps (-121.2 ps at u_engine0/ev_done_iters[1]), SDC -105.0 ps (limit SDC at most the derived minimum)
    FAIL budget ldpc_frontend func SS status output: derived -15.0 ps (-12.0 ps at u_frontend/sts_out_tag[1]), SDC +0.0 ps (limit SDC at most the derived minimum)
    FAIL budget ldpc_frontend func FF sector output: derived -35.0 ps (-30.8 ps at u_frontend/sec_out_data[42]), SDC -30.0 ps (limit SDC at most the derived minimum)
    FAIL budget ldpc_frontend func FF status output: derived -25.0 ps (-24.6 ps at u_frontend/sts_out_valid), SDC -10.0 ps (limit SDC at most the derived minimum)
    FAIL budget ldpc_frontend func FF load bus: derived -80.0 ps (-79.6 ps at u_frontend/ld_data[34]), SDC -75.0 ps (limit SDC at most the derived minimum)

Results
-------

In the tables the derived minimum is rounded down to 5 ps, with the lowest
pin's own figure beside it. The margin is that figure less the SDC's minimum,
so a negative margin is a budget that does not cover the flat check. The last
column gives the figure derived in h-budget-part1, as the integration notes
quote it.

Engine (``ldpc_engine``, lowest of ``u_engine0`` to ``u_engine3``):

============ ====== ======= ============================== ====== ======= ====== ========
group        corner derived lowest pin                     SDC    margin  result earlier
============ ====== ======= ============================== ====== ======= ====== ========
load bus     SS     +90     ``u_engine1/ld_data[114]``     0      +94.7   PASS   +49.7
load bus     FF     +10     ``u_engine2/ld_valid``         0      +10.4   PASS   +15.7
commands     SS     +110    ``u_engine3/cmd_limit[0]``     0      +114.1  PASS   +104.2
commands     FF     +15     ``u_engine3/cmd_limit[0]``     0      +19.2   PASS   +50.4
credit       SS     +110    ``u_engine1/ul_credit``        0      +114.3  PASS   +49.6
credit       FF     +40     ``u_engine1/ul_credit``        0      +42.3   PASS   +14.2
unload bus   SS     -55     ``u_engine3/ul_data[68]``      -75    +22.9   PASS   -70.7
unload bus   FF     -15     ``u_engine3/ul_data[51]``      -55    +42.9   PASS   -52.3
events       SS     -125    ``u_engine0/ev_done_iters[1]`` -105   -16.2   FAIL   -102.8
events       FF     -60     ``u_engine0/ev_done_iters[1]`` -75    +15.1   PASS   -72.5
reset        SS     +160    ``u_engine2/core_rst_n``       0      +164.0  PASS   +117.6
reset        FF     +45     ``u_engine2/core_rst_n``       0      +46.9   PASS   +63.9
test inputs  SS     +95     ``u_engine3/scan_in[1]``       0      +99.0   PASS   --
test inputs  FF     +45     ``u_engine3/scan_in[1]``       0      +49.7   PASS   --
test outputs SS     +75     ``u_engine2/scan_out[0]``      0      +78.2   PASS   --
test outputs FF     +70     ``u_engine2/scan_out[0]``      0      +72.7   PASS   --
============ ====== ======= ============================== ====== ======= ====== ========

Front end (``ldpc_frontend``, ``u_frontend``):

============== ====== ======== ============================ ====== ======= ====== =========
group          corner derived  lowest pin                   SDC    margin  result earlier
============== ====== ======== ============================ ====== ======= ====== =========
codeword input SS     +100     ``cw_in_data[113]``          0      +101.3  PASS   +74.3
codeword input FF     +65      ``cw_in_data[115]``          0      +67.5   PASS   +31.1
codeword ready SS     +50      ``cw_in_ready``              0      +50.7   PASS   +68.7
codeword ready FF     0        ``cw_in_ready``              0      +1.9    PASS   +48.3
sector ready   SS     +195     ``sec_out_ready``            0      +195.0  PASS   +170.8
sector ready   FF     +120     ``sec_out_ready``            0      +123.1  PASS   +81.5
sector output  SS     -15      ``sec_out_tag[0]``           -35    +23.3   PASS   -32.6
sector output  FF     -35      ``sec_out_data[42]``         -30    -0.8    FAIL   -28.0
status ready   SS     +165     ``sts_out_ready``            0      +165.5  PASS   +214.0
status ready   FF     +100     ``sts_out_ready``            0      +102.8  PASS   +113.4
status output  SS     -15      ``sts_out_tag[1]``           0      -12.0   FAIL   +1.9
status output  FF     -25      ``sts_out_valid``            -10    -14.6   FAIL   -5.1
load bus       SS     -110     ``ld_data[34]``              -110   +4.3    PASS   -107.5
load bus       FF     -80      ``ld_data[34]``              -75    -4.6    FAIL   -71.1
unload bus     SS     +35      ``ul_data[22]``              0      +39.5   PASS   +25.7
unload bus     FF     +15      ``ul_data[2]``               0      +15.3   PASS   +5.8
credits        SS     -55      ``ul_credit[3]``             -85    +33.9   PASS   -82.5
credits        FF     -45      ``ul_credit[3]``             -60    +19.4   PASS   -57.0
commands       SS     +120     ``cmd_ul_pass``              0      +120.8  PASS   +100.5
commands       FF     +60      ``cmd_ul_engine[0]``         0      +63.2   PASS   +38.8
events         SS     -60      ``ev_ld_tag[7]``             -70    +14.3   PASS   -69.8
events         FF     -55      ``ev_ld_tag[2]``             -60    +6.1    PASS   -57.4
reset          SS     +85      ``core_rst_n``               0      +89.9   PASS   +55.6
reset          FF     +30      ``core_rst_n``               0      +30.5   PASS   +19.3
test inputs    SS     +40      ``scan_in[0]``               0      +43.6   PASS   --
test inputs    FF     +40      ``scan_in[0]``               0      +41.9   PASS   --
test outputs   SS     +70      ``scan_out[0]``              0      +73.4   PASS   --
test outputs   FF     +30      ``scan_out[1]``              0      +34.2   PASS   --
============== ====== ======== ============================ ====== ======= ====== =========

Five groups fail. Their budgets are looser than the flat check, by 0.8 to
16.2 ps, so the partition's own sign-off would pass a boundary that flat
timing reads worse. Flat timing itself meets hold at every boundary pin of
the release (run flat-top11), so no path fails today. The budgets that would
have to move are:

- Engine events at SS, from -105 to -125 ps. The lowest pin is on
  ``u_engine0``, whose flat hold at ``ev_done_iters[1]`` is 93.9 ps against
  185.0 to 204.4 ps on the other three engines.
- Front-end status output, from 0 to -15 ps at SS and from -10 to -25 ps at FF.
- Front-end sector output at FF, from -30 to -35 ps.
- Front-end load bus at FF, from -75 to -80 ps.

Every other group covers its derived figure. The outputs with a negative
minimum cover it by 14.3 ps (front-end events, SS) to 42.9 ps (engine unload
bus, FF), except the front end's load bus at SS (4.3 ps) and its events at FF
(6.1 ps). Every input's derived minimum is still positive, the lowest being
+10.4 ps on the engine's load bus at FF. Of the outputs that keep a minimum of
0, ``cw_in_ready`` at FF comes closest, with +1.9 ps.

Against h-budget-part1 the figures moved by up to 65 ps. The earlier
derivation moved each station flop's clock to the worst place of the plan,
and this one takes the release tree as it is, so the two are not expected to
agree. The integration notes' table ("Partition budgets") and the
specification's text still give the earlier figures. No constraint was
changed.

Failing inputs
--------------

The script was run twice more at FF on the engine with a bad input, each kept
in a temporary folder outside the repository. With an SDC copy whose unload
bus minimum at FF was raised from -55 to -10 ps::

    FAIL budget ldpc_engine func FF unload bus: derived -15.0 ps (-12.1 ps at u_engine3/ul_data[51]), SDC -10.0 ps (limit SDC at most the derived minimum)
    10 passed, 1 failed

With ``boundary.txt`` cut after its first 1,000 lines::

    FAIL pins ldpc_engine func FF: 314 of 1312 pins without both slacks {u_engine3/cmd_ul_valid (not in the flat run)} ... (limit none)
    10 passed, 1 failed

Both sessions exited with status 1.

Not checked
-----------

- The reference register. ``sta`` takes the register nearest the mean
  arrival, and the sign-off takes another one that is as near. Their early
  arrivals differ by 0.2 to 0.4 ps on three sessions and by 2.0 ps on the front
  end at SS (``u_syndrome/u_accumulator1/fresh[4]`` at 219.4 ps against
  ``u_syndrome/u_accumulator0/row[13].value[64]`` at 217.4 ps). Every slack
  alone shifts by that amount. No verdict changes, but the sector output at
  FF then misses by 0.4 ps instead of 0.8 ps and the front end's load bus at
  SS keeps 2.3 ps instead of 4.3 ps.
- ``shift`` mode was not derived. The constraints give both modes the same
  minima.
- The top's own port budgets and the partitions' views are outside this
  derivation.
