# Lisburn-LDPC decoder

The first-pass hard-decision decoder for 2 KiB sectors of a PCIe Gen5 SSD
controller. It takes codewords of a rate 8/9 quasi-cyclic LDPC code (128-bit
circulants, 144 block columns, 16 block rows) from the NAND channel at
128 bits a cycle, corrects them by serial bit flipping in four engines of four
slots each, and returns each sector with a pass/fail status word. The target is
ASAP7 at 1.06 GHz (943 ps): four engine partitions (`ldpc_engine`), a front-end
partition (`ldpc_frontend`) and the top (`ldpc_top`), with 67 SRAMs.

![The routed top level (run top-final1): four engines around the band with the front end at its centre, the station logic at the band's ends](runs/ldpc_top_final.png)

The design is **not signed off**. The RTL, the reference model and the
testbench are complete at full size and pass at every level, and the RTL is
frozen at commit 139d5e1 (specification, section "RTL freeze"). Every level
has been taken to GDS once and signed off with `signoff run` in full, and
every failing item stands in `signoff/pending` with its figure. The front end
is clean in layout (DRC, LVS, routing) and misses setup by 20 ps, clock slew
on 8 pins, slew in its matrix tables and IR drop at one edge. The engine's
layout is not clean: its placement still puts the word-select gates in the
rotator slot (design review T3), which leaves shorts there. The top was
built on the routed partitions and signed off, and three faults of its own
flow stopped several checks: tree buffers named like their nets, their
supplies left open, and an unbuffered scan enable. They are fixed in the
flow, checked on a scratch placement and tree, but the top has not been
routed again.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained input rate | at least 113 data bits a cycle | 113.78 | `test=workload`, in `make mutants` |
| slot-pool rate at 3 iterations (model) | at least 113 | 113.50 (2.98 iterations at a raw error rate of 2.93e-3) | `python3 model/throughput.py` |
| testbench | every run passes at every level | passes on RTL at every level and on the partitions' final netlists; the top's final-netlist run stopped on its names (open) | runs engine-final1, frontend-final2, top-final1 |
| coverage | 90% of lines and branches | 100% and 100% at every level | same runs |
| mutants | 26 of 30 overall, 14 of 20 in control | engine 29/30 and 20/20, front end 30/30 and 20/20, top 27/30 and 20/20 | same runs, `runs/mutants_first.rst` |
| four-state simulation | no control output unknown after reset | 9 of 9 items pass | `make four-state` |
| scan shift | every chain shifts | the engine's 2 and the front end's 2 chains pass on their final netlists; the top's 12 pass on its placed netlist, and Verilator refused its routed one (open) | `make scan-shift` |
| cells | engine 23,000, front end 20,000, top 10,000 | 31,270, 39,579 and 9,710 placed at the end | runs engine-final1, frontend-final2, top-final1 |
| engine outline | 1.6 to 1.7:1, 56% | 190.08 x 115.83 um, 1.64:1, 54.6% of the rows at placement | run engine-route |
| front-end outline | about 135 x 95 um, 56% | 152.06 x 102.60 um, 56.9% at the end | run frontend-final2 |
| top outline | near 1.2:1, channels at most 10 um | 389.88 x 353.70 um, 1.102:1 (open), channels 9.72 um | run top-final1 |
| local utilization | about 60% at most | engine 60.9%, front end 62.5% at placement (open) | `scripts/check_floorplan.py` |
| partition insertion | tap + 215 to 245 ps (design review T1) | engine 209.9 to 259.8 ps, front end 230.1 to 278.9 ps after the tree; means at sign-off 247.7 and 234.6 ps | runs engine-cts, frontend-final2 |
| tap spread at SS | at most 20 ps | 7.8 ps on sign-off parasitics (140.9 to 148.7 ps) | run top-final1 |
| skew across the hierarchy | at most 100 ps | 132.0 ps at SS (open): the port flops come about 40 ps early | run top-final1 |
| root to any flop | at most 600 ps | 431.6 ps at SS | run top-final1 |
| setup at SS, sign-off | 0 ps or better | engine -20.4 ps, front end -20.3 ps, top met in func at the top's own paths; -4.5 ns in shift (open) | runs engine-final1, frontend-final2, top-final1 |
| hold at FF, sign-off | 0 ps or better | engine -12.2 ps, front end +1.7 ps, top -1.0 ps (open) | same runs |
| global route overflow | none | engine 526 (open), front end 0, top 0 | same runs |
| DRC, LVS, routing | clean | front end clean; engine 242 deck markers and 137 shorts in the slot (open); top 65 router markers and 12 LVS shorts, DRC not finished (open) | same runs |
| IR drop | 1% in a partition, 1.5% at the top | engine not measurable across its supply short, front end 6.6% and 8.5% at one edge (open); top not measured, the netlist stopped the power run (open) | same runs |
| power at the workload | as the specification | engine 111.2 mW, front end 32.1 mW, top not measured (open) | same runs |
| flat timing | setup and hold met across the hierarchy | setup -20.4 ps at SS (engine paths), hold -20.9 ps at FF on the front end's boundary, 1,599 tree drivers without parasitics (open) | `make project-checks` |

Each figure names its run, recorded in `runs/runs.rst`. Timing rests on the
kit's abstract SRAM views, which exist at the typical corner only, so every
timing figure is an estimate until sign-off.

## Open items

Every miss stands in `signoff/pending` with its figure.

- The engine's placement puts its word-select gates in the rotator slot, so
  about 1,300 nets cross the register-file columns (design review T3). Its
  global route keeps 526 overflows there, and the detailed route ends with
  3,861 markers, 137 LVS shorts and a supply short (`runs/engine_route.rst`).
  Holding the gates under their RAMs removes the overflow but misses setup by
  83 ps so far (`runs/engine_word_select.rst`).
- Slew: small drivers with high fanout, mostly in the front end's matrix
  tables, stay over 320 ps (913 pins in the front end, 67 in the engine),
  and the flow's repair does not count them. The cause is not found.
- Setup at SS misses by about 20 ps in both partitions, and the front end's
  margin moved by 32 ps between two placements. The engine misses hold by
  12 ps at its `ld_data` inputs on the extracted parasitics.
- The front end's IR drop (6.6% and 8.5% against 1%) is local to its west
  edge under the staging RAMs, where the edge pins keep most rails from the
  first M5 strap pair.
- The front end's clock reaches 8 register pins with 62.9 ps of slew at TT,
  over ASAP7's 60 ps.
- The top needs another route with the fixed tree scripts and scan-enable
  repair. Its detailed route left 65 markers at the sector station's cells
  and at the front end's lower corners, and its port flops arrive about
  40 ps before the plan, which puts the skew across the hierarchy at 132 ps
  (`runs/top_route.rst`).
- Local utilization is over 60% in both partitions, and the top's aspect
  ratio is 1.102:1, below the 1.12 that the specification derives.
- The cell counts are over the plan's estimates (engine 36%, front end 98%
  at the end), mostly in the rotators and accumulators. No function was cut.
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
