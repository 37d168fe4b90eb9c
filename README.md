# Lisburn-LDPC decoder

The first-pass hard-decision decoder for 2 KiB sectors of a PCIe Gen5 SSD
controller. It takes codewords of a rate 8/9 quasi-cyclic LDPC code (128-bit
circulants, 144 block columns, 16 block rows) from the NAND channel at
128 bits a cycle, corrects them by serial bit flipping in four engines of four
slots each, and returns each sector with a pass/fail status word. The target is
ASAP7 at 1.06 GHz (943 ps): four engine partitions (`ldpc_engine`), a front-end
partition (`ldpc_frontend`) and the top (`ldpc_top`), with 67 SRAMs.

![The routed top level (run top-final10): four engines above and below the band, the front end at its centre, and the station logic at the band's ends](runs/ldpc_top_final.png)

The design is **not signed off**, and this revision is not release 1.0. The
RTL, the reference model and the testbench are complete at full size and pass
at every level. The RTL was frozen at commit 139d5e1; the changes after the
freeze are listed in the specification, section "RTL freeze". Every open item
stands in `signoff/pending` with its figure.

- The engine (190.08 x 114.75 um, 21,812 um2) signs off: SIGNOFF PASS, 28
  checks (run engine-final18, commit 224fcd7). Setup +17.0 ps at SS, hold
  +0.2 ps at FF, IR drop 0.68% on VDD and 0.74% on VSS, routing, DRC, LVS and
  slew clean. Its placement takes a partial blockage at the east corridor's
  mouth, without which the route keeps markers there, and the strip's bin at
  (140, 0) um then holds 61.3% of its rows against the local limit of 60%
  (open, `signoff/pending`).
- The front end (184.09 x 84.78 um) signs off: SIGNOFF PASS, 28 checks (run
  frontend-final10, the same netlist as frontend-final9). Setup +1.9 ps at SS,
  hold +1.0 ps at FF, IR drop 0.59%.
- The top (389.88 x 333.72 um, 1.168:1) on those two partitions signs off:
  SIGNOFF PASS, 29 checks (run top-final10). Setup +22.4 ps at SS, hold
  +2.3 ps at FF, IR drop 1.24% on VDD and 1.27% on VSS, port skew 19.8 ps,
  routing, DRC and LVS clean. Its first sign-off run failed only on three
  pending rows that no longer covered anything, and passed once they were
  removed.
- Every level therefore passes `signoff`, but the design is not signed off:
  flat timing and the engine's local utilization below are open.
- Flat timing (run flat-top10) meets setup (+17.0 ps at SS), hold at SS
  (+20.3 ps), every partition boundary, root to flop (422.2 ps) and the skew
  across the hierarchy (86.1 ps at SS, 78.7 ps at FF), and the tap spread is
  9.7 ps (run taps-top10). It misses hold by 0.3 ps at FF on 5 paths inside
  `u_engine2` and `u_engine3`, which the engine alone reads at +0.2 ps (open).
  Through the partitions' views the top reads every boundary pin within
  2.0 ps of flat timing where the flat slack is under 50 ps.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained input rate | at least 113 data bits a cycle | 113.78 | `test=workload`, in every level's sign-off |
| slot-pool rate at 3 iterations (model) | at least 113 | 113.50 (2.98 iterations at a raw error rate of 2.93e-3) | `python3 model/throughput.py` |
| testbench | every run passes at every level | passes on RTL and on the synthesized and final netlists | runs engine-final18, frontend-final10, top-final10 |
| coverage | 90% of lines and branches | passes at every level | same runs |
| mutants | 26 of 30 overall, 14 of 20 in control | passes at every level; the top's draw keeps two survivors that change nothing at the ports | same runs |
| four-state simulation | no control output unknown after reset | 9 of 9 items pass | `make four-state` on top-final10 |
| scan shift | every chain shifts | engine 7 items, front end 7, top 31, all pass | `make scan-shift` on engine-final18, frontend-final10, top-final10 |
| engine outline | 1.6 to 1.7:1, 56% | 190.08 x 114.75 um, 1.656:1, 55.4% of the rows at placement, 21,812 um2 | run engine-final18 |
| front-end outline | no taller than its RAMs and rows need, 15,610 um2 | 184.09 x 84.78 um, 55.9% at placement, 15,607 um2 | run frontend-final10 |
| top outline | at least 1.16:1, channels at most 10 um | 389.88 x 333.72 um, 1.168:1, channels 9.73 um at most | run top-final10, floorplan check |
| local utilization | about 60% at most | engine 61.3% in one bin (open), front end 59.8% | `scripts/check_floorplan.py` on engine-final18 and frontend-final10 |
| clock insertion and skew (sign-off) | port skew within `signoff`'s bar | engine 231.4 ps, skew 65.9 ps, port skew 37.9 ps; front end 237.3 ps, 41.0 ps, 30.1 ps; top 359.8 ps, 54.4 ps, 19.8 ps | runs engine-final18, frontend-final10, top-final10 |
| tap spread at SS | at most 20 ps | 9.7 ps, 160.3 to 169.9 ps | run taps-top10, `make tap-spread` |
| skew across the hierarchy | at most 100 ps | 86.1 ps at SS, 78.7 ps at FF | run flat-top10 |
| root to any flop | at most 600 ps | 422.2 ps at SS | run flat-top10 |
| setup at SS, sign-off | 0 ps or better | engine +17.0, front end +1.9, top +22.4 ps | runs engine-final18, frontend-final10, top-final10 |
| hold at FF, sign-off | 0 ps or better | engine +0.2, front end +1.0, top +2.3 ps | same runs |
| hold buffers, SLVT | at most 10% of cell area, 35% of cells per level | hold buffers 4.11%, 2.04% and 8.95%; SLVT 1.0%, 3.8% and 3.0% | same runs, `make cell-mix` |
| DRC, LVS, routing | clean | clean at every level | same runs |
| IR drop | 1% in a partition, 1.5% at the top | engine 0.68% VDD, 0.74% VSS; front end 0.59%; top 1.24% VDD, 1.27% VSS | same runs |
| power at the workload | as the specification | engine 110.5 mW, front end 31.8 mW, top 482.3 mW in all | same runs |
| flat timing | setup and hold met across the hierarchy | setup +17.0 ps at SS, hold +20.3 ps at SS and -0.3 ps at FF inside two engines (open); every boundary met | run flat-top10, `make flat-timing` |

Each figure names its run, recorded in `runs/runs.rst`. Timing rests on the
kit's abstract SRAM views, which exist at the typical corner only, so every
timing figure is an estimate.

## Open items

Every miss stands in `signoff/pending` with its figure.

- Engine local utilization: the partial blockage at the east corridor's mouth
  puts one bin at 61.3% of its rows. Without it the route keeps markers there
  (engine-final12, engine-final17), and five placement variants did not bring
  the bin under 60% (`runs/engine_route.rst`). Removing the rail stacks under
  the mouth instead (trial engine-stacks1) was stopped before its route ended.
- Flat hold at FF: 5 paths inside `u_engine2` and `u_engine3` miss by 0.3 ps.
  The engine's ECO stage repairs hold to a margin of 0, and the top's clock at
  the engine's pin takes about 0.5 ps more, so the stage needs a hold margin
  of a few ps (`ECO_HOLD_SLACK_MARGIN`). That was not run.
- The ECO stage passes router markers on to sign-off. Rounds that route the
  nets of each marker again stopped on a held net's guides (DRT-0218) and were
  not taken into the flow (`runs/top_route.rst`).
- The top's hand-off views (`make ldpc_top-views`) were not written; the
  partitions' views were (`make ldpc_engine-views ldpc_frontend-views`).
- Two mutants of the top survive in its draw, one in the front end's
  accumulator and one on the core reset into the ring bridge's settings gate.
  Neither changes anything at the ports (specification, section
  "Verification"), so no test can catch them.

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
