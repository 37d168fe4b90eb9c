# Lisburn-LDPC decoder

The first-pass hard-decision decoder for 2 KiB sectors of a PCIe Gen5 SSD
controller. It takes codewords of a rate 8/9 quasi-cyclic LDPC code (128-bit
circulants, 144 block columns, 16 block rows) from the NAND channel at
128 bits a cycle, corrects them by serial bit flipping in four engines of four
slots each, and returns each sector with a pass/fail status word. The target is
ASAP7 at 1.06 GHz (943 ps): four engine partitions (`ldpc_engine`), a front-end
partition (`ldpc_frontend`) and the top (`ldpc_top`), with 67 SRAMs.

![The placed top level: four engines around the band with the front end at its centre](runs/ldpc_top_placement.png)

The design is **not signed off**. The RTL, the reference model and the
testbench are complete at full size and pass at every level. Every level has
a clock tree built by the flow and has gone through global routing at 943 ps.
The first detailed routes of the partitions were still running when this
revision was written, so no level has a GDS from routed partitions, and the
full sign-off run, flat timing and the project's clock and cell checks have
not been run on final databases. The RTL is frozen at commit 139d5e1
(specification, section "RTL freeze"), ahead of the end of the first full
pass.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained input rate | at least 113 data bits a cycle | 113.78 | `test=workload`, in `make mutants` |
| slot-pool rate at 3 iterations (model) | at least 113 | 113.50 (2.98 iterations at a raw error rate of 2.93e-3) | `python3 model/throughput.py` |
| testbench | every run passes at every level | 11 of 11 | `make mutants` |
| coverage | 90% of lines and branches | 100% and 100% at every level | `signoff run ... --only coverage` |
| mutants | 26 of 30 overall, 14 of 20 in control | engine 29/30 and 20/20, front end 30/30 and 20/20, top 27/30 and 20/20 | `runs/mutants_first.rst`, run engine-route |
| four-state simulation | no control output unknown after reset | 9 of 9 items pass | `make four-state` |
| scan shift | every chain shifts | 2, 2 and 12 chains pass (placed netlists) | `make scan-shift` |
| cells | engine 23,000, front end 20,000, top 10,000 | 29,028, 36,402, 7,776 placed | runs engine-route, frontend-grt, top-ci |
| engine outline | 1.6 to 1.7:1, 56% | 190.08 x 115.83 um, 1.64:1, 54.6% of the rows | run engine-route |
| front-end outline | about 135 x 95 um, 56% | 152.06 x 102.60 um, 55.9% | run frontend-grt |
| top outline | near 1.2:1, channels at most 10 um | 389.88 x 353.70 um, 1.102:1 (open), channels 9.74 um | run top-grt2 |
| local utilization | about 60% at most | engine 60.9%, front end 62.5% (open) | `scripts/check_floorplan.py` |
| partition insertion | tap + 215 to 245 ps (design review T1) | engine 209.9 to 259.8 ps, front end 272.9 to 314.3 ps (open) | runs engine-cts, frontend-grt |
| tap spread at SS | at most 20 ps | 16.9 ps after global route (estimate) | run top-grt2 |
| skew across the hierarchy | at most 100 ps | 80.7 ps after global route with partitions at tap + 230 ps; about 140 ps with the front end's measured tree (estimate, open) | run top-grt2 |
| root to any flop | at most 600 ps | 432 ps after global route (estimate) | run top-grt2 |
| setup at SS after global route | 0 ps or better | engine +55.3 ps, front end +11.2 ps, top met | runs engine-grt, frontend-grt, top-grt2 |
| global route overflow | none | engine 526 (open), front end 0, top 0 | same runs |
| DRC, LVS, IR drop, power, flat timing | as the specification | not yet run | |

Each figure names its run, recorded in `runs/runs.rst`. Timing rests on the
kit's abstract SRAM views, which exist at the typical corner only, so every
timing figure is an estimate until sign-off.

## Open items

Every miss stands in `signoff/pending` with its figure.

- The first detailed routes take about an hour a pass. The engine's is
  bounded at six iterations and starts from a global route that still has 526
  overflows around the rotator slot (`runs/engine_first_pass.rst`); the front
  end's first pass left 19,600 violations, mostly on M2 (`runs/frontend_first_pass.rst`).
- The front end's insertion (291 ps mean) is later than the skew budget
  allows, and 4,568 of its 5,625 hold buffers sit on scan inputs, because the
  chains are stitched across clock-gate branches. Utilization rose from 56.1%
  to 63.1% with them.
- The skew budget across the hierarchy does not close yet (design review T1).
  With a buffered trunk the taps arrive by 168 ps and the top's flops sit at
  352 to 432 ps after global route, but the front end's tree is about 60 ps
  later than the budget allows.
- The top is being routed on the partitions' placed views, whose clock
  carries the planned insertion. Its first detailed route stopped at 1,901
  violations, most of them at partition pins, where the abstracts'
  obstructions reached past the outline; they are cut back now.
- Local utilization is over 60% in both partitions, and the top's aspect
  ratio is 1.102:1, below the 1.12 that the specification derives.
- The cell counts are over the plan's estimates (engine 26%, front end 82%),
  mostly in the rotators and accumulators. No function was cut.
- Three mutants of the top and one of the engine survive, and the
  specification, section "Verification", gives why each changes nothing at
  the ports. The engine's survivor shows that the row flags built during a
  load are never read, so that logic does no work; it stays in the frozen RTL
  until a change is made for another reason.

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's own scripts (several hours) |
| `make project-checks` | the own scripts alone: flat timing (`scripts/flat_timing.tcl`), tap spread, hold-buffer area and SLVT share, scan shift, four-state simulation, floorplan check |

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
