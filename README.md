# Lisburn-LDPC decoder

The first-pass hard-decision decoder for 2 KiB sectors of a PCIe Gen5 SSD
controller. It takes codewords of a rate 8/9 quasi-cyclic LDPC code (128-bit
circulants, 144 block columns, 16 block rows) from the NAND channel at
128 bits a cycle, corrects them by serial bit flipping in four engines of four
slots each, and returns each sector with a pass/fail status word. The target is
ASAP7 at 1.06 GHz (943 ps): four engine partitions (`ldpc_engine`), a front-end
partition (`ldpc_frontend`) and the top (`ldpc_top`), with 67 SRAMs.

![The routed top level (run top-final9): four engines above and below the band, the front end at its centre, and the station logic at the band's ends](runs/ldpc_top_final.png)

The design is **not signed off**, and this revision is not release 1.0. The
RTL, the reference model and the testbench are complete at full size and pass
at every level. The RTL was frozen at commit 139d5e1; the changes after the
freeze are listed in the specification, section "RTL freeze". Every failing
item stands in `signoff/pending` with its figure.

- The engine (190.08 x 114.75 um, 21,812 um2) signs off: SIGNOFF PASS, 28
  checks (run engine-final16, commit cc90741). Setup +3.7 ps at SS, hold
  +0.4 ps at FF, IR drop 0.68% on VDD and 0.74% on VSS, routing, DRC, LVS and
  slew clean. That run placed the strip with a partial blockage at the east
  corridor's mouth, which put one bin of the strip at 61.3% of its rows, over
  the local limit, so the committed flow places without it (commit a93fd91,
  59.1% as in engine-final12). The engine of the committed flow has been
  placed and checked, but not routed or signed off.
- The front end (184.09 x 84.78 um) signs off: SIGNOFF PASS, 28 checks (run
  frontend-final9). Setup +1.9 ps at SS, hold +1.0 ps at FF, IR drop 0.59%.
- The top (389.88 x 333.72 um, 1.168:1) on those two partitions ends in SIGNOFF
  FAIL, with 23 checks passing (run top-final9). Setup is +49.9 ps at SS, hold
  +0.2 ps at FF, port skew 17.7 ps, and clock slew, crossings, DRC and the
  levels below pass. It fails on one M2 short that the ECO stage's route left
  (routing and LVS), and on an IR drop of 1.68% on VDD and 2.05% on VSS
  against 1.5%, at the clock buffers that the tree step gives far flops.
- Flat timing (run flat-top9) meets root to flop (472.5 ps) and the skew
  across the hierarchy (86.5 ps at SS, 97.5 ps at FF), and the tap spread is
  8.3 ps. It misses setup by 16.8 ps at SS at `sec_out_ready` and hold by
  9.1 ps at FF on the front end's load outputs into the bus station, where the
  front end's timing view reads +49.9 ps and +0.6 ps.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained input rate | at least 113 data bits a cycle | 113.78 | `test=workload`, in every level's sign-off |
| slot-pool rate at 3 iterations (model) | at least 113 | 113.50 (2.98 iterations at a raw error rate of 2.93e-3) | `python3 model/throughput.py` |
| testbench | every run passes at every level | passes on RTL and on the synthesized and final netlists | runs engine-final16, frontend-final9, top-final9 |
| coverage | 90% of lines and branches | passes at every level | same runs |
| mutants | 26 of 30 overall, 14 of 20 in control | passes at every level; the top's draw keeps two survivors (listed below) | same runs |
| four-state simulation | no control output unknown after reset | 9 of 9 items pass | `make four-state` at commit c467a86 |
| scan shift | every chain shifts | engine 2 chains (7 items), front end 2 (7 items), top 12 (31 items) on the netlists of engine-final16, frontend-final9 and top-final9 | `make scan-shift` at commit c467a86 |
| engine outline | 1.6 to 1.7:1, 56% | 190.08 x 114.75 um, 1.656:1, 55.4% of the rows at placement, 21,812 um2 | run engine-final16 |
| front-end outline | no taller than its RAMs and rows need, 15,610 um2 | 184.09 x 84.78 um, 55.9% at placement, 15,607 um2 | run frontend-final9 |
| top outline | at least 1.16:1, channels at most 10 um | 389.88 x 333.72 um, 1.168:1, channels 9.73 um at most | run top-final9, floorplan check |
| local utilization | about 60% at most | engine 59.1% (committed flow; 61.3% in engine-final16), front end 59.8% | `scripts/check_floorplan.py` on commit a93fd91 |
| clock insertion and skew (sign-off) | port skew within `signoff`'s bar | engine 281.7 ps, skew 60.3 ps, port skew 34.7 ps; front end 237.3 ps, 41.0 ps, 30.1 ps; top 411.3 ps, 75.4 ps, 17.7 ps | runs engine-final16, frontend-final9, top-final9 |
| tap spread at SS | at most 20 ps | 8.3 ps, engines 175.3 to 183.6 ps, front end 177.9 ps | run taps-top9, `make tap-spread` |
| skew across the hierarchy | at most 100 ps | 86.5 ps at SS, 97.5 ps at FF | run flat-top9 |
| root to any flop | at most 600 ps | 472.5 ps at SS | run flat-top9 |
| setup at SS, sign-off | 0 ps or better | engine +3.7, front end +1.9, top +49.9 ps | runs engine-final16, frontend-final9, top-final9 |
| hold at FF, sign-off | 0 ps or better | engine +0.4, front end +1.0, top +0.2 ps | same runs |
| hold buffers, SLVT | at most 10% of cell area, 35% of cells per level | hold buffers 4.12%, 2.04% and 9.16%; SLVT 0.8%, 3.8% and 3.7% | same runs, `make cell-mix` |
| DRC, LVS, routing | clean | engine and front end clean; top 1 M2 short (open), DRC clean | same runs |
| IR drop | 1% in a partition, 1.5% at the top | engine 0.68% VDD, 0.74% VSS; front end 0.59%; top 1.68% VDD, 2.05% VSS (open) | same runs |
| power at the workload | as the specification | engine 110.4 mW, front end 31.8 mW, top 482.9 mW in all | same runs |
| flat timing | setup and hold met across the hierarchy | setup -16.8 ps at SS, hold +5.3 ps at SS and -9.1 ps at FF, all at the front end's boundary (open); engine boundaries met (worst +23.3 ps at FF) | run flat-top9, `make flat-timing` |

Each figure names its run, recorded in `runs/runs.rst`. Timing rests on the
kit's abstract SRAM views, which exist at the typical corner only, so every
timing figure is an estimate.

## Open items

Every miss stands in `signoff/pending` with its figure.

- The signed-off engine (engine-final16) is not what the committed flow
  builds. Its partial blockage broke the local utilization limit, three
  variants of it did too, and the committed flow drops it. Whether the
  engine then routes clean, as engine-final12 did not (8 markers at the
  corridor's mouth), was not run.
- Top routing: the ECO stage's route of 10 hold buffers against held wires
  left one M2 short. The stage now takes threshold swaps first (35 on the
  top, 134 on the engine), which cleared the engine's route.
- The ECO stage's hold swaps also take clock buffers on the launching side:
  56 of the engine's tree buffers took slower flavours, which raised its
  insertion from 231.4 to 281.7 ps (`runs/engine_route.rst`). Sign-off's
  clock checks pass, but the stage should keep to data cells.
- Top IR drop: 66 buffers that the clock step gives the west tree's far flops
  stand together in the band's station rows, where the drop reaches 2.05%.
- Flat timing misses at the front end's boundary, where its timing view reads
  the arcs 9.7 ps (hold) and 66.7 ps (setup) better than flat timing does.
- The hand-off views (`make views`) were not written from these databases.
- Two mutants of the top survive in top-final9's draw, one in the front end's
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
