# Lisburn-LDPC decoder

The first-pass hard-decision decoder for 2 KiB sectors of a PCIe Gen5 SSD
controller. It takes codewords of a rate 8/9 quasi-cyclic LDPC code (128-bit
circulants, 144 block columns, 16 block rows) from the NAND channel at
128 bits a cycle, corrects them by serial bit flipping in four engines of four
slots each, and returns each sector with a pass/fail status word. The target is
ASAP7 at 1.06 GHz (943 ps): four engine partitions (`ldpc_engine`), a front-end
partition (`ldpc_frontend`) and the top (`ldpc_top`), with 67 SRAMs.

![The routed top level (run top-final11): four engines above and below the band, the front end at its centre, and the station logic at the band's ends](runs/ldpc_top_final.png)

This is release 1.0 of the decoder, built from commit 0d3c22b. Its figures
come from one release run, `make signoff FLOW_CORES=7 SIGNOFF_CORES=10` from a
clean checkout of that commit, which rebuilt every level from RTL to GDS with
the ECO stage and ran `signoff` on each and the project's own scripts
(`runs/release.rst`). The commits after 0d3c22b change the top's view script,
the records and the documents, not the flow of any level. The RTL was frozen at
commit 139d5e1, and the changes after the freeze are listed in the
specification, section "RTL freeze".

Every level reads SIGNOFF PASS, also under `signoff run --release`, and every
project script passes but one. The design is therefore **not signed off**: the
engine's local utilization stays 1.3 points over its limit in one bin after
five placement variants and one power-grid variant, and it stands in
`signoff/pending` with its figure.

- The engine (190.08 x 114.75 um, 21,812 um2) signs off: SIGNOFF PASS, 28
  checks (run engine-final19). Setup +17.0 ps at SS, hold +4.4 ps at FF, IR
  drop 0.68% on VDD and 0.74% on VSS, routing, DRC, LVS and slew clean.
- The front end (184.09 x 84.78 um, 15,607 um2) signs off: SIGNOFF PASS, 28
  checks (run frontend-final11). Setup +1.9 ps at SS, hold +5.0 ps at FF, IR
  drop 0.59% on VDD and 0.52% on VSS.
- The top (389.88 x 333.72 um, 1.168:1) signs off: SIGNOFF PASS, 29 checks
  (run top-final11). Setup +24.5 ps at SS, hold +5.1 ps at FF, IR drop 1.24%
  on VDD and 1.27% on VSS, port skew 19.8 ps, routing, DRC and LVS clean.
- Flat timing of the whole hierarchy (run flat-top11) meets setup (+17.0 ps at
  SS) and hold (+26.5 ps at SS, +3.9 ps at FF) in both modes, and every
  partition boundary (worst +5.7 ps at FF, `u_frontend/ld_data[36]`). Through
  the partitions' views the top reads every boundary pin whose flat slack is
  under 50 ps within 2.0 ps of flat timing.
- The hand-off views of every level (`make views`, run views-top11) are
  written from the release databases. The integration notes describe them.

## Releases

| release | commit | verdict | record |
|---|---|---|---|
| 1.0 | 0d3c22b | SIGNOFF PASS at every level, also under `signoff run --release`; not signed off, one project check open (engine local utilization) | `runs/release.rst` |

Release 1.1 (the H-tree's tap buffers, the clock-pin edge budget and the
port budgets derived again) has not been made. Its first candidate was stopped
when a trial build of the same changes (runs engine-pins2, frontend-edge1 and
top-tapbuf2) failed sign-off's constraint check on both partitions, and the
engine also its slew check; see "Open items".

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained input rate | at least 113 data bits a cycle | 113.78 | `test=workload`, in every level's sign-off |
| slot-pool rate at 3 iterations (model) | at least 113 | 113.50 (2.98 iterations at a raw error rate of 2.93e-3) | `python3 model/throughput.py` |
| testbench | every run passes at every level | passes on RTL and on the synthesized and final netlists | runs engine-final19, frontend-final11, top-final11 |
| coverage | 90% of lines and branches | passes at every level | same runs |
| mutants | 26 of 30 overall, 14 of 20 in control | passes at every level; the top's draw keeps two survivors that change nothing at the ports | same runs |
| four-state simulation | no control output unknown after reset | 9 of 9 items pass | `make four-state` in the release run |
| scan shift | every chain shifts | engine 7 items, front end 7, top 31, all pass | `make scan-shift` in the release run |
| engine outline | 1.6 to 1.7:1, 56% | 190.08 x 114.75 um, 1.656:1, 55.4% of the rows at placement, 21,812 um2 | run engine-final19 |
| front-end outline | no taller than its RAMs and rows need, 15,610 um2 | 184.09 x 84.78 um, 55.9% at placement, 15,607 um2 | run frontend-final11 |
| top outline | at least 1.16:1, channels at most 10 um | 389.88 x 333.72 um, 1.168:1, channels 9.73 um at most | run top-final11, floorplan check |
| local utilization | about 60% at most | engine 61.3% in one bin (open), front end 59.8% | `scripts/check_floorplan.py` in the release run (56 pass, 1 open) |
| clock insertion and skew (sign-off) | port skew within `signoff`'s bar | engine 231.4 ps, skew 65.9 ps, port skew 38.0 ps; front end 237.3 ps, 41.0 ps, 30.1 ps; top 359.2 ps, 54.4 ps, 19.8 ps | runs engine-final19, frontend-final11, top-final11 |
| tap spread at SS | at most 20 ps | 10.4 ps, 160.2 to 170.6 ps | run taps-top11, `make tap-spread` |
| skew across the hierarchy | at most 100 ps | 85.6 ps at SS, 78.7 ps at FF | run flat-top11 |
| root to any flop | at most 600 ps | 421.5 ps at SS | run flat-top11 |
| setup at SS, sign-off | 0 ps or better | engine +17.0, front end +1.9, top +24.5 ps | runs engine-final19, frontend-final11, top-final11 |
| hold at FF, sign-off | 0 ps or better | engine +4.4, front end +5.0, top +5.1 ps | same runs |
| hold buffers, SLVT | at most 10% of cell area, 35% of cells per level | hold buffers 4.11%, 2.04% and 8.94%; SLVT 1.0%, 3.8% and 3.0% | same runs, `make cell-mix` |
| DRC, LVS, routing | clean | clean at every level | same runs |
| IR drop | 1% in a partition, 1.5% at the top | engine 0.68% VDD, 0.74% VSS; front end 0.59%, 0.52%; top 1.24%, 1.27% | same runs |
| power at the workload | as the specification | engine 110.4 mW, front end 31.8 mW, top 482.3 mW in all | same runs |
| flat timing | setup and hold met across the hierarchy | setup +17.0 ps at SS; hold +26.5 ps at SS and +3.9 ps at FF; every boundary met | run flat-top11, `make flat-timing` |

Each figure names its run, recorded in `runs/runs.rst`. Timing rests on the
kit's abstract SRAM views, which exist at the typical corner only, so every
timing figure is an estimate.

## Open items

Every miss stands in `signoff/pending` with its figure.

- Engine local utilization: the partial blockage at the east corridor's mouth
  puts the bin at (140, 0) um at 61.3% of its rows against 60%. Without it
  the route keeps markers in the fan-out below the corridor (8 after 40 passes
  in engine-final12, 147 after 20 in engine-final17, 106 after 19 in
  engine-stacks2 with the rail stacks there removed). Five placement variants
  did not bring the bin under 60% (`runs/engine_route.rst`).
- The ECO stage passes router markers on to sign-off. Rounds that route the
  nets of each marker again stopped on a held net's guides (DRT-0218) and are
  not in the flow (`runs/top_route.rst`). The release run's stages added no
  cell and routed no net, so this did not arise there.
- Port budgets (`make port-budgets`, run budgets11 on release 1.0): five
  output groups were looser than flat timing on the release databases. Their
  minima moved after the release (engine events at SS to -130 ps, front-end
  status, sector output, load bus and `cw_in_ready`), with 5 ps of room.
  Derived again on the tree with tap buffers (run budgets12 on trial
  top-tapbuf2), three more groups at SS and one input at FF moved. No build
  has yet been made with the moved figures, and the integration notes' table
  ("Partition budgets") still gives the earlier derivation.
- Clock edge at the partitions' pins: release 1.0's top gives the engines'
  pins 87 to 90 ps at SS, against the budget of 45 ps that the specification
  now sets (section "Clock-pin edge budget"). The main branch puts a tap
  buffer beside each engine pin (`flow/ldpc_top/clock_tree.tcl`), which gave
  30.5 to 31.0 ps at SS, 23.3 to 24.8 ps at TT and 19.9 to 21.3 ps at FF on
  sign-off's extraction in trial top-tapbuf2, within the budget of 45, 35 and
  30 ps, with a tap spread of 6.5 ps at SS (`runs/release11_trial.rst`). The
  tap report judges every pin at SS, TT and FF. That top is not released. The
  partitions' own constraints cannot carry the budget: the specification's
  driver must stand on the clock port, and OpenSTA ignores an input
  transition beside it. The views time their checks at the budget.
- Engine bus pins in two spans clear of the east corridor (run engine-pins1,
  densest bin 59.6% at placement) routed without marker and without the
  blockage in trial engine-pins2, but sign-off's slew check failed on a RAM
  output net (402 ps at SS against 320 ps). The change was taken back out, and
  the cause is not isolated.
- The plain-SDC comparison of the hand-off views (`make view-sdc-check`) has
  not been run on release views.
- Two mutants of the top survive in its draw, one in the front end's
  accumulator and one on the core reset into the ring bridge's settings gate.
  Neither changes anything at the ports (specification, section
  "Verification"). Both are proved unobservable by k-induction with `make
  mutant-proofs` (run mutant-proofs1), within the limits that the
  specification states.

## Running it

The test command is `bash .ci/run`, which runs `make ci` (about 20 minutes):
the model tests, the testbench, coverage and mutants at every level through
`signoff`, every level's flow through placement (the top on the partitions'
placed abstracts), `signoff run --early` on every placed level, and the
floorplan check. `make` alone runs every level's flow through placement and
writes each level's report and picture under `build/`.

| command | what it makes |
|---|---|
| `make LEVEL-final` | the level's routed database and GDS (`LEVEL` is `ldpc_engine`, `ldpc_frontend` or `ldpc_top`) |
| `make abstracts` | the partitions' LEF and Liberty for the top, from their routed databases |
| `make LEVEL-views` | the hand-off views of a level in `build/views/LEVEL/`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC |
| `make views` | the hand-off views of every level |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's own scripts (several hours) |
| `make mutant-proofs` | the k-induction proofs of the top's two surviving mutants, each with a wrong property that must fail (seconds, outside CI) |
| `make port-budgets` | the partitions' port budget minima derived from flat timing and judged against their SDC (part of `project-checks`) |
| `make view-sdc-check` | each level's hand-off SDC timed against its constraints on the sign-off netlists (after `make views`) |
| `make project-checks` | the own scripts alone: flat timing (`scripts/flat_timing.tcl`), tap spread and clock-pin edges, port budgets, hold-buffer area and SLVT share, scan shift, four-state simulation, floorplan check |

The own scripts cover the targets that `signoff` does not measure. Each prints
one line per item and fails on a miss or on anything it cannot read.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), Yosys, OpenROAD and the OpenROAD flow scripts
at `/opt/orfs/flow` with their ASAP7 platform, Verilator 5, Icarus Verilog,
KLayout and Python 3 with NumPy.

| folder | content |
|---|---|
| `doc/` | specification, interfaces and registers, design review, integration notes |
| `model/` | reference model, matrix search, encoder, slot-pool study, vector generators |
| `rtl/` | RTL by level, wrappers in `rtl/common/`, macro models in `rtl/macros/` |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | generated matrix table and bench vectors |
| `constraints/` | SDC by level, for the `func` and `shift` modes |
| `flow/` | the flow library and each level's setup and floorplan |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and their records |
