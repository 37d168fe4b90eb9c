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
testbench are complete at full size and pass at every level, and every level
is placed at 943 ps. Clock trees, routing, GDS and the full sign-off run have
not been made yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained input rate | at least 113 data bits a cycle | 113.78 | `test=workload`, in `make mutants` |
| slot-pool rate at 3 iterations (model) | at least 113 | 113.50 (2.98 iterations at a raw error rate of 2.93e-3) | `python3 model/throughput.py` |
| testbench | every run passes at every level | 11 of 11 | `make mutants` |
| coverage | 90% of lines and branches | 100% and 100% at every level | `signoff run ... --only coverage` |
| mutants | 26 of 30 overall, 14 of 20 in control | engine 29/30 and 20/20, front end 30/30 and 20/20, top 27/30 and 20/20 | `runs/mutants_first.rst` |
| cells | engine 23,000, front end 20,000, top 10,000 | 28,565, 36,382, 7,771 placed (158,000 in all) | run first-placement |
| engine outline | 1.6 to 1.7:1, 56% | 190.08 x 116.64 um, 1.63:1, 53.1% of the rows | run engine-ci |
| front-end outline | about 135 x 95 um, 56% | 152.06 x 102.60 um, 56.1% | run frontend-ci |
| top outline | near 1.2:1, channels at most 10 um | 389.88 x 355.32 um, 1.097:1 (open), channels 9.74 um | run top-ci |
| local utilization | about 60% at most | engine 62.8%, front end 62.5% (open) | `scripts/check_floorplan.py` |
| placed setup at SS | within about 5% of 943 ps | engine -42.2 ps, front end +41.8 ps, top +52.3 ps (ideal clocks) | runs engine-ci, frontend-ci, top-ci |
| trial global route | no overflow | engine 58,233, front end 0, top 51,204 (open) | same runs |
| clock trees, routing, IR, DRC, LVS, flat timing | as the specification | not yet run | |

Each figure names its run, recorded in `runs/runs.rst`. Timing rests on the
kit's abstract SRAM views, which exist at the typical corner only, so every
timing figure is an estimate until sign-off.

## Open items

Every miss stands in `signoff/pending` with its figure.

- Neither the engine nor the top routes yet: the trial global route
  overflows in the engine's rotator slot and at the RAM row's south edge, and
  in the top over the front end, where the router reads the abstract's M6
  obstruction as blocking M7 too (`runs/first_placement.rst`).
- Local utilization is over 60% in both partitions, and the top's aspect
  ratio is 1.097:1, below the 1.12 that the specification derives.
- The register-file arrangement that the first placement forced
  (`runs/engine_floorplan.rst`) changes the architecture and has not been
  reviewed.
- The cell counts are over the plan's estimates (engine 24%, front end 82%),
  mostly in the rotators and accumulators. No function was cut.
- The top's clock tree and the I/O-flop insertion rule (specification,
  section "Clocking") are not built, so the second review's case S4 is open.
- Three mutants of the top survive; the specification, section
  "Verification", gives why each changes nothing at the ports.

## Running it

The test command is `bash .ci/run`, which runs `make ci` (about 20 minutes):
the model tests, the testbench, coverage and mutants at every level through
`signoff`, every level's flow through placement (the top on the partitions'
placed abstracts), `signoff run --early` on every placed level, and the
floorplan check. `make` alone runs every level's flow through placement and
writes each level's report and picture under `build/`.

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
