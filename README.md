# Lisburn-LDPC decoder

The first-pass hard-decision decoder for 2 KiB sectors of a PCIe Gen5 SSD
controller. It takes codewords of a rate 8/9 quasi-cyclic LDPC code (128-bit
circulants, 144 block columns, 16 block rows) from the NAND channel at
128 bits a cycle, corrects them by serial bit flipping in four engines of four
slots each, and returns each sector with a pass/fail status word. The target is
ASAP7 at 1.06 GHz (943 ps): four engine partitions (`ldpc_engine`), a front-end
partition (`ldpc_frontend`) and the top (`ldpc_top`), with 67 SRAMs.

![Placed engine partition](runs/ldpc_engine_placement.png)

The design is **not signed off**. The RTL, the reference model and the
testbench are complete at full size and pass at every level. The engine is
placed at 943 ps; clock trees, routing, GDS and the full sign-off run have not
been made yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained input rate | at least 113 data bits a cycle | 113.78 | `test=workload`, `signoff run signoff/ldpc_top.toml --only lock,design,bench` |
| slot-pool rate at 3 iterations (model) | at least 113 | 113.50 (2.98 iterations, raw error rate 2.93e-3) | `python3 model/throughput.py` |
| testbench runs | all pass at every level | 11 of 11 at each level | `make function` |
| mutants | 26 of 30 overall, 14 of 20 in control | bars met at every level; survivors listed in `runs/mutants_first.rst` | `make mutants` |
| engine cells | about 23,000 | 29,045 | engine synthesis, `make ldpc_engine-synth` |
| front-end cells | about 20,000 | 34,883 | front-end synthesis |
| top cells | about 10,000 | 7,107 | top synthesis |
| engine utilization | 56% | 52.7% of the rows | run engine-main, `runs/runs.rst` |
| engine aspect ratio | 1.6 to 1.7 | 1.63 (190.08 x 116.64 um) | run engine-main |
| engine placed setup at SS | within about 5% of 943 ps | -57.8 ps (ideal clocks) | run engine-main |
| engine trial global route | no overflow | 75,702 | run engine-main |
| front end, top placed | 943 ps | not yet run | |
| clock trees, routing, IR, DRC, LVS | as the specification | not yet run | |

Figures come from the commits that add `runs/` records; each record names its
run. Figures marked in the specification as estimates rest on the kit's
abstract SRAM models.

## Open items

- The engine does not yet route: the trial global route still overflows, and
  the specification's 56% utilization has not been reached with a routable
  placement (see `runs/engine_floorplan.rst`). The register-file arrangement
  that the first placement forced is a change of the architecture and has not
  been reviewed.
- The cell counts are over the plan's estimates (engine 26%, front end 74%),
  mostly in the rotators and accumulators. No function was cut.
- The top's clock tree and the I/O-flop insertion rule (specification, section
  "Clocking") are not built, so the second review's case S4 is open.
- Every surviving mutant gets a better test; the work on them is listed in
  `runs/mutants_first.rst`.

## Running it

The test command is `bash .ci/run`, which runs `make ci`: the model tests, the
testbench and mutants at every level through `signoff`, the engine flow through
global placement, `signoff run --early` on every level, and the floorplan
check. `make` alone runs every level's flow through placement.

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
