# Lisburn-LDPC decoder

The first-pass hard-decision decoder for 2 KiB sectors of a PCIe Gen5 SSD
controller. It takes codewords of a rate 8/9 quasi-cyclic LDPC code (128-bit
circulants, 144 block columns, 16 block rows) from the NAND channel at
128 bits a cycle, corrects them by serial bit flipping in four engines of four
slots each, and returns each sector with a pass/fail status word. The target is
ASAP7 at 1.06 GHz (943 ps): four engine partitions (`ldpc_engine`), a front-end
partition (`ldpc_frontend`) and the top (`ldpc_top`), with 67 SRAMs.

![The routed top level (run top-final7): four engines above and below the band, the front end at its centre, and the station logic at the band's ends](runs/ldpc_top_final.png)

The design is **not signed off**, and this revision is not release 1.0. The
RTL, the reference model and the testbench are complete at full size and pass
at every level. The RTL was frozen at commit 139d5e1; the changes after the
freeze are listed in the specification, section "RTL freeze". Every level was
taken from synthesis to GDS at commit cd74a4c and later (runs engine-final12,
frontend-final8, top-final7) and `signoff run` was run in full on each. Every
failing item stands in `signoff/pending` with its figure.

- The front end (184.09 x 84.78 um, the low outline) ends in SIGNOFF OPEN:
  27 checks pass, and the one open item is slew, 14 pins 1.9 ps over 320 ps
  on one inverter of the tied matrix table. Setup +6.0 ps at SS, hold +1.2 ps
  at FF, IR drop 0.59%, routing, DRC and LVS clean (run frontend-final8).
- The engine (190.08 x 114.75 um, 21,812 um2 against the goal of 21,820 um2)
  ends in SIGNOFF OPEN: 23 checks pass. Setup +8.6 ps at SS, hold +2.8 ps at
  FF, port skew 25.5 ps. Open: 8 router markers, 5 LVS shorts and 1 deck
  marker at the east corridor's mouth, IR drop 1.047% against 1.0%, and 44
  slew pins at SS (run engine-final12).
- The top (389.88 x 333.72 um, 1.168:1) routed with no marker. Setup is
  +65.1 ps at SS, hold +2.7 ps at FF and port skew 29.8 ps, but its sign-off
  fails: one clock pin's slew at TT, 10 unlisted scan-input crossings, the
  levels below, and three checks that could not run because the partitions'
  sign-off ran in the same folders at the same time (power, IR, mutants; run
  top-final7). Flat timing reads 172.8 ps of skew across the hierarchy, the
  tap spread is 24.4 ps, hold buffers take 12.03% of the top's cell area, and
  flat hold misses by 20.1 ps at FF away from the partition boundaries (run flat-top7).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained input rate | at least 113 data bits a cycle | 113.78 | `test=workload`, in every level's sign-off |
| slot-pool rate at 3 iterations (model) | at least 113 | 113.50 (2.98 iterations at a raw error rate of 2.93e-3) | `python3 model/throughput.py` |
| testbench | every run passes at every level | passes on RTL and on the synthesized and final netlists | runs engine-final12, frontend-final8, top-final7 |
| coverage | 90% of lines and branches | 100% and 100% at every level | same runs |
| mutants | 26 of 30 overall, 14 of 20 in control | engine 30/30 and 20/20, front end 30/30 and 20/20, top 28/30 and 20/20 | runs engine-final12, frontend-final8, top-stopflag (top-final7's draw did not run) |
| four-state simulation | no control output unknown after reset | 9 of 9 items pass | `make four-state` (not run on this revision) |
| scan shift | every chain shifts | engine 2, front end 2, top 12 (31 items) on top-final6's netlists | `make scan-shift` (not run on this revision) |
| engine outline | 1.6 to 1.7:1, 56% | 190.08 x 114.75 um, 1.656:1, 55.4% of the rows at placement, 21,812 um2 | run engine-final12 |
| front-end outline | no taller than its RAMs and rows need, 15,610 um2 | 184.09 x 84.78 um, 55.9% at placement, 15,607 um2 | run frontend-final8 |
| top outline | at least 1.16:1, channels at most 10 um | 389.88 x 333.72 um, 1.168:1, channels 9.73 um at most | run top-final7, floorplan check |
| local utilization | about 60% at most | engine 59.1%, front end 59.8% | runs engine-final12, frontend-final8, `scripts/check_floorplan.py` |
| clock insertion and skew (sign-off) | port skew within `signoff`'s bar | engine 226.4 ps, skew 50.8 ps, port skew 25.5 ps; front end 237.0 ps, 40.8 ps, 29.9 ps; top 423.0 ps, 89.1 ps, 29.8 ps | same runs |
| tap spread at SS | at most 20 ps | 24.4 ps, engines 179.1 to 191.8 ps, front end 203.5 ps (open) | run taps-top7, `make tap-spread` |
| skew across the hierarchy | at most 100 ps | 172.8 ps at SS, 132.6 ps at FF (open) | run flat-top7 |
| root to any flop | at most 600 ps | 518.4 ps at SS | run flat-top7 |
| setup at SS, sign-off | 0 ps or better | engine +8.6, front end +6.0, top +65.1 ps | runs engine-final12, frontend-final8, top-final7 |
| hold at FF, sign-off | 0 ps or better | engine +2.8, front end +1.2, top +2.7 ps | same runs |
| hold buffers, SLVT | at most 10% of cell area, 35% of cells per level | hold buffers 4.03%, 2.04% and 12.03% (top open); SLVT 1.0%, 3.8% and 2.9% | runs engine-final12, frontend-final8, top-final7, `make cell-mix` |
| DRC, LVS, routing | clean | front end clean; engine 8 router markers, 5 shorts, 1 deck marker (open); top no router marker, 1 deck marker inside u_engine2 (the engine's) | same runs |
| IR drop | 1% in a partition, 1.5% at the top | engine 1.047% VDD, 1.011% VSS (open); front end 0.59%; top not run | same runs |
| power at the workload | as the specification | engine 110.5 mW, front end 31.8 mW; top not run | same runs |
| flat timing | setup and hold met across the hierarchy | func mode: setup -0.1 ps at SS, hold +4.5 ps at SS and -20.1 ps at FF (open); boundary hold met at every partition (worst +6.0 ps at FF) | run flat-top7, `make flat-timing` |

Each figure names its run, recorded in `runs/runs.rst`. Timing rests on the
kit's abstract SRAM views, which exist at the typical corner only, so every
timing figure is an estimate until sign-off.

## Open items

Every miss stands in `signoff/pending` with its figure.

- Engine route: the detailed route's 40 passes end with 8 markers where
  `rotate_in[1]`'s wiring leaves the east corridor beside the rail-to-M5 via
  stacks (`runs/engine_route.rst`). A floorplan cure was not run.
- Slew: the engine's route stage leaves 110 pins over the limit and the ECO
  stage's SLVT swaps 44 at sign-off; the front end keeps 14 on one inverter.
  Upsizing in the ECO stage routed nets again and broke the route, so the
  stage only swaps thresholds.
- ECO stage: new cells' nets are routed against held wires, and sign-off then
  reads shorts and corner spacings that the stage's own check misses
  (frontend-final7). The stage repairs only misses at every level, and the
  margins sit in the repairs before the route. With no net to route, the
  stage's own marker count is not meaningful (it read 264 on the engine and 46
  on the top, where sign-off read 8 and 0).
- Engine IR drop is 1.047% against 1.0%, at the syndrome RAMs.
- Top: one clock pin over the clock slew limit at TT, 10 unlisted scan
  crossings, hold buffers at 12.03% of the cell area, a tap spread of 24.4 ps
  (the front-end branch 11.7 ps after the latest engine) and 172.8 ps of skew
  across the hierarchy. Power, IR and mutants of top-final7 did not run,
  since the partitions' sign-off ran in the same folders at the same time;
  they must be run again.
- The project's scan-shift and four-state scripts and the hand-off views were
  not run on this revision.
- Two mutants of the top survive, and the specification, section
  "Verification", gives why neither changes anything at the ports.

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
