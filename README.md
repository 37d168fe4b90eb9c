# Lisburn-LDPC decoder

The first-pass hard-decision decoder for 2 KiB sectors of a PCIe Gen5 SSD
controller. It takes codewords of a rate 8/9 quasi-cyclic LDPC code (128-bit
circulants, 144 block columns, 16 block rows) from the NAND channel at
128 bits a cycle, corrects them by serial bit flipping in four engines of four
slots each, and returns each sector with a pass/fail status word. The target is
ASAP7 at 1.06 GHz (943 ps): four engine partitions (`ldpc_engine`), a front-end
partition (`ldpc_frontend`) and the top (`ldpc_top`), with 67 SRAMs.

![The routed top level (run top-final12, whose layout release 1.3 keeps but for two delay buffers): four engines above and below the band, the front end at its centre, and the station logic at the band's ends](runs/ldpc_top_final.png)

This is release 1.3 of the decoder. Its partitions and its top through
routing are release 1.2's, built from commit c7f49ab with the steps of `make
signoff` run one at a time in a clean clone beside the locked limits. Release
1.3 ran the top's ECO stage again at commit 02bf6c0, which adds a step that
gives every partition input at least its partition's own hold slack, and then
the top's sign-off, the project scripts and the top's views
(`runs/release.rst`, section "Release 1.3"). The RTL was frozen at commit
139d5e1, and the changes after the freeze are listed in the specification,
section "RTL freeze".

Every level reads SIGNOFF PASS, the lock check included, and the project
scripts pass but one. The design is therefore **not signed off**: the engine's
local utilization stays 1.3 points over its limit in one bin. It is listed
under "Open items" with its figures, beside the clock edge at the partitions'
own clock ports, a tool item.

- The engine (190.08 x 114.75 um, 21,812 um2) signs off: SIGNOFF PASS, 29
  checks (run engine-final23). Setup +17.0 ps at SS, hold +4.4 ps at FF, IR
  drop 0.68% on VDD and 0.74% on VSS, routing, DRC, LVS and slew clean.
- The front end (184.09 x 84.78 um, 15,607 um2) signs off: SIGNOFF PASS, 29
  checks (run frontend-final13). Setup +4.5 ps at SS, hold +5.2 ps at FF, IR
  drop 0.61% on VDD and 0.55% on VSS.
- The top (389.88 x 333.72 um, 1.168:1) signs off: SIGNOFF PASS, 29 checks
  with the record written (run top-final16), and 30 under `signoff run
  --release`. Setup +10.8 ps at SS, hold +5.1 ps
  at FF in both modes, IR drop 1.24% on VDD and 1.24% on VSS, routing, DRC
  and LVS clean. In `shift` the scan enable is timed to every scan enable
  and partition `scan_en` pin.
- Flat timing of the whole hierarchy (run flat-top14) meets setup (+17.0 ps at
  SS) and hold (+15.1 ps at SS, +5.1 ps at FF) in both modes, and every
  partition boundary (worst +21.1 ps at FF, `u_frontend/ld_data[72]`). In
  `shift` all 19,369 scan-enable pins are timed from `scan_en`, with hold
  +48.0 ps at SS and +36.5 ps at FF.
  Through the partitions' views the top reads every boundary pin whose flat
  slack is under 50 ps within 1.8 ps of flat timing.
- Every partition clock pin meets the clock-pin edge budget (run taps-top14):
  the engines' pins see 29.5 to 29.9 ps at SS, 22.4 to 22.8 ps at TT and
  19.2 to 20.6 ps at FF, the front end's 23.8, 18.3 and 15.8 ps, against
  ceilings of 45, 35 and 30 ps and a floor of 10 ps. The taps spread by
  4.5 ps at SS.
- Port budgets (run budgets15): every group of both partitions is covered by
  its SDC minimum at SS and FF. The engine's load bus derives +15.9 ps at FF,
  where release 1.2 left it at -3.4 ps.
- The hand-off views of every level (runs views-top13 and views-top14) are
  written from the release databases, with one plain SDC per mode and corner.
  Timed against the constraints (`make view-sdc-check`), every file passes
  all 30 items, no endpoint more than 0.6 ps apart.

## Releases

| release | commit | verdict | record |
|---|---|---|---|
| 1.0 | 0d3c22b | SIGNOFF PASS at every level, also under `signoff run --release`; not signed off, one project check open (engine local utilization) | `runs/release.rst`, section "Release 1.0" |
| 1.1 | a9bcd4c | SIGNOFF PASS at every level, lock check included; `signoff run --release` passes on the engine and front end, the top's not run to its end; not signed off, three project checks open (engine local utilization, engine load-bus budget at FF, plain-SDC comparison of the views) | `runs/release.rst`, section "Release 1.1" |
| 1.2 | c7f49ab | SIGNOFF PASS at every level, lock check included, the top's with its record written; `signoff run --release` passes on all three; not signed off, two project checks open (engine local utilization, engine load-bus budget at FF) | `runs/release.rst`, section "Release 1.2" |
| 1.3 | 02bf6c0 (top's ECO stage on), c7f49ab (the rest) | SIGNOFF PASS at every level, the top's with its record written; `signoff run --release` passes on all three (the partitions' in release 1.2's runs); not signed off, one project check open (engine local utilization) | `runs/release.rst`, section "Release 1.3" |

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained input rate | at least 113 data bits a cycle | 113.78 | `test=workload`, in every level's sign-off |
| slot-pool rate at 3 iterations (model) | at least 113 | 113.50 (2.98 iterations at a raw error rate of 2.93e-3) | `python3 model/throughput.py` |
| testbench | every run passes at every level | passes on RTL and on the synthesized and final netlists | runs engine-final23, frontend-final13, top-final16 |
| coverage | 90% of lines and branches | passes at every level | same runs |
| mutants | 26 of 30 overall, 14 of 20 in control | passes at every level; the top's draw keeps two survivors that change nothing at the ports | same runs |
| four-state simulation | no control output unknown after reset | 9 of 9 items pass | `make four-state` in the release run |
| scan shift | every chain shifts | engine 7 items, front end 7, top 31, all pass | `make scan-shift` in the release run |
| engine outline | 1.6 to 1.7:1, 56% | 190.08 x 114.75 um, 1.656:1, 55.4% of the rows at placement, 21,812 um2 | run engine-final23 |
| front-end outline | no taller than its RAMs and rows need, 15,610 um2 | 184.09 x 84.78 um, 55.9% at placement, 15,607 um2 | run frontend-final13 |
| top outline | at least 1.16:1, channels at most 10 um | 389.88 x 333.72 um, 1.168:1, channels 9.73 um at most | run top-final16, floorplan check |
| local utilization | about 60% at most | engine 61.3% in one bin (open), front end 59.8% | `scripts/check_floorplan.py` in the release run (56 pass, 1 open) |
| clock insertion and skew (sign-off) | port skew within `signoff`'s bar | engine 231.4 ps, skew 65.9 ps, port skew 38.0 ps; front end 237.2 ps, 43.1 ps, 30.4 ps; top 372.8 ps, 56.1 ps, 18.5 ps in `func` (35.2 ps in `shift`, over every top flop, limit 500 ps) | runs engine-final23, frontend-final13, top-final16 |
| tap spread at SS | at most 20 ps, each tap within 10 ps of the mean | 4.5 ps, 190.5 to 195.0 ps, each tap within 3.1 ps | run taps-top14, `make tap-spread` |
| clock-pin edge | ceilings 45, 35, 30 ps at SS, TT, FF; floor 10 ps | engines 29.9, 22.8, 20.6 ps at worst; front end 23.8, 18.3, 15.8 ps; sharpest edge 15.0 ps (front end, FF) | run taps-top14 |
| skew across the hierarchy | at most 100 ps | 79.3 ps at SS, 83.0 ps at FF | run flat-top14 |
| root to any flop | at most 600 ps | 438.9 ps at SS | run flat-top14 |
| setup at SS, sign-off | 0 ps or better | engine +17.0, front end +4.5, top +10.8 ps | runs engine-final23, frontend-final13, top-final16 |
| hold at FF, sign-off | 0 ps or better | engine +4.4, front end +5.2, top +5.1 ps | same runs |
| hold buffers, SLVT | at most 10% of cell area, 35% of cells per level | hold buffers 4.11%, 2.22% and 7.59%; SLVT 1.0%, 3.8% and 3.1% | same runs, `make cell-mix` |
| DRC, LVS, routing | clean | clean at every level | same runs |
| IR drop | 1% in a partition, 1.5% at the top | engine 0.68% VDD, 0.74% VSS; front end 0.61%, 0.55%; top 1.24%, 1.24% | same runs |
| power at the workload | as the specification | engine 110.4 mW, front end 31.8 mW, top 482.4 mW in all | same runs |
| scan enable in `shift` | setup and hold at every scan enable, 0 to 5 ns budget | 19,369 scan-enable pins timed; hold +48.0 ps at SS, +36.5 ps at FF; setup +3,043 ps at SS | run flat-top14; top sign-off top-final16 |
| flat timing | setup and hold met across the hierarchy | setup +17.0 ps at SS; hold +15.1 ps at SS and +5.1 ps at FF; every boundary met | run flat-top14, `make flat-timing` |
| partition port budgets | each SDC minimum at or below what flat timing derives | every group covered at SS and FF; engine load bus +15.9 ps at FF | run budgets15, `make port-budgets` |

Each figure names its run, recorded in `runs/runs.rst`. Timing rests on the
kit's abstract SRAM views, which exist at the typical corner only, so every
timing figure is an estimate.

## Open items

Each miss is listed here with its figure. The engine's local utilization and
the clock edge at the partitions' clock ports also stand in `signoff/pending`.

- Engine local utilization: the partial blockage at the east corridor's mouth
  puts the bin at (140, 0) um at 61.3% of its rows against 60% (release runs,
  engine-final20 and engine-final23). Without it
  the route keeps markers in the fan-out below the corridor (8 after 40 passes
  in engine-final12, 147 after 20 in engine-final17, 106 after 19 in
  engine-stacks2 with the rail stacks there removed). Five placement variants
  did not bring the bin under 60% (`runs/engine_route.rst`).
- The ECO stage passes router markers on to sign-off. Rounds that route the
  nets of each marker again stopped on a held net's guides (DRT-0218) and are
  not in the flow (`runs/top_route.rst`). Release 1.2's stages added no cell
  and routed no net, and release 1.3's top stage added two cells and routed
  three nets without a marker, so this did not arise there. The stage's slew
  buffer is routed against held wires in the same way, and on trial engine-final22
  its new net broke M3 corner spacing against one of them (one marker at
  sign-off's routing and DRC checks, none in the router).
- Clock edge at the partitions' own clock ports (tool item in
  `signoff/pending`): sign-off's constraint check wants the specification's
  driver on the clock port, and OpenSTA ignores an input transition beside
  it, so a partition's constraints cannot give the port the edge budget. The
  driver gives the engine's port 78.9, 54.2 and 40.7 ps at SS, TT and FF and
  the front end's 59.6, 40.8 and 30.9 ps (run edge-final20,
  `scripts/clock_port_edge.tcl`), slower than the ceilings, so each partition
  is closed on a slower edge than the top gives it. The checks that stand in
  are the tap report, which holds the top's edge at every pin to the budget
  (run taps-top14), the views, timed at the ceilings, and flat timing. Tried
  again with OpenROAD 26Q2 in two sessions: an input transition set after the
  driver, and an input edge of 10 ps given to the driver itself, leave the
  port's slew as the driver alone gives it.
- Engine bus pins in two spans clear of the east corridor (run engine-pins1,
  densest bin 59.6% at placement) routed without marker and without the
  blockage in trial engine-pins2, but sign-off's slew check failed on a RAM
  output net (402 ps at SS against 320 ps). The change was taken back out, and
  the cause is not isolated.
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
| `make LEVEL-views` | the hand-off views of a level in `build/views/LEVEL/`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode for SS and for FF |
| `make views` | the hand-off views of every level |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's own scripts (several hours) |
| `make mutant-proofs` | the k-induction proofs of the top's two surviving mutants, each with a wrong property that must fail (seconds, outside CI) |
| `make port-budgets` | the partitions' port budget minima derived from flat timing and judged against their SDC (part of `project-checks`) |
| `make view-sdc-check` | each level's hand-off SDCs timed against its constraints on the sign-off netlists, the slow ones at SS and the fast ones at FF (after `make views`) |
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
