# Lisburn-LDPC decoder

The first-pass hard-decision decoder for 2 KiB sectors of a PCIe Gen5 SSD
controller. It takes codewords of a rate 8/9 quasi-cyclic LDPC code (128-bit
circulants, 144 block columns, 16 block rows) from the NAND channel at
128 bits a cycle, corrects them by serial bit flipping in four engines of four
slots each, and returns each sector with a pass/fail status word. The target is
ASAP7 at 1.06 GHz (943 ps): four engine partitions (`ldpc_engine`), a front-end
partition (`ldpc_frontend`) and the top (`ldpc_top`), with 67 SRAMs.

![The routed top level (run top-final6): four engines around the band with the front end at its centre, the station logic at the band's ends, and the M8 and M9 supply mesh](runs/ldpc_top_final.png)

The design is **not signed off**. The RTL, the reference model and the
testbench are complete at full size and pass at every level. The RTL was
frozen at commit 139d5e1, and one change to the front end's staging select
followed from a sign-off report (specification, section "RTL freeze"). Every
level has been taken to GDS and signed off with `signoff run` in full, and
every failing item stands in `signoff/pending` with its figure.

- The front end is signed off: `signoff run` in full on run frontend-final4
  ends in SIGNOFF PASS, and run frontend-final5 repeated it from synthesis on
  a new machine with the same figures. Setup is +7.9 ps at SS, hold +2.0 ps
  at FF, IR drop 0.52% on VDD and 0.59% on VSS, no pin over the slew or
  capacitance limit, and DRC, LVS and routing are clean.
- The engine's rotator slot was widened from 17.6 to 25.6 um by narrowing
  the RAM pin channels from 5 to 3 um, and the slot keeps a 4 um corridor
  without rows along each register-file column's pin edge, continued 6 um
  into the strip (design review T3, fourth review). The global route has no
  overflow, and the detailed route ends after nine passes with 168 markers
  (run engine-final8) against 5,549 (engine-final6). The supply short is gone,
  20 LVS shorts and 9 deck markers remain at the slot's south end, and setup
  misses by 17.9 ps. The ECO stage met setup on engine-final7 but left 27,191
  router markers over the block, so the engine does not use it.
- The top was built on the routed partitions' views for the first time since
  top-final3 (run top-final6, on engine-final7 and frontend-final5). Its
  global route has no overflow and 7 router markers remain. LVS is clean at
  the top, IR drop is 1.10% on VDD and 1.37% on VSS within its 1.5%, no pin
  is over the slew limit, and setup is met. Hold misses by 5.8 ps at FF into
  the dispatcher, the port flops' skew by 16.6 ps, and flat timing shows
  167 ps of skew across the hierarchy, most of it inside the engine.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained input rate | at least 113 data bits a cycle | 113.78 | `test=workload`, in `make mutants` |
| slot-pool rate at 3 iterations (model) | at least 113 | 113.50 (2.98 iterations at a raw error rate of 2.93e-3) | `python3 model/throughput.py` |
| testbench | every run passes at every level | passes on RTL and on the synthesized and final netlists at every level | runs engine-final1, frontend-final3, top-final2 |
| coverage | 90% of lines and branches | 100% and 100% at every level | same runs |
| mutants | 26 of 30 overall, 14 of 20 in control | engine 30/30 and 20/20, front end 30/30 and 20/20, top 28/30 and 20/20 | runs engine-stopflag, frontend-final3, top-stopflag, `runs/mutants_first.rst` |
| four-state simulation | no control output unknown after reset | 9 of 9 items pass | `make four-state` |
| scan shift | every chain shifts | every chain shifts on the final netlists: engine 2, front end 2, top 12 through the partitions (31 items) | runs engine-final7, frontend-final5, top-final6, `make scan-shift` |
| cells | engine 23,000, front end 20,000, top 10,000 | 31,270, 41,109 and 9,710 placed at the end | runs engine-final1, frontend-final3, top-final1 |
| engine outline | 1.6 to 1.7:1, 56% | 190.08 x 115.83 um, 1.64:1, 53.7% of the rows at placement | run engine-final8 |
| front-end outline | about 135 x 95 um, 56% | 140.29 x 111.24 um, 57.0% at placement; taller than planned so that the side pins start one band channel up | run frontend-final3 |
| top outline | near 1.2:1, channels at most 10 um | 389.88 x 362.34 um, 1.076:1 (open), channels 9.74 um at most | run top-final3 |
| local utilization | about 60% at most | engine 60.5%, front end 62.4% at placement (open) | runs engine-final8, frontend-final3, `scripts/check_floorplan.py` |
| partition insertion | tap + 215 to 245 ps (design review T1) | engine 209.9 to 259.8 ps after the tree, mean 247.7 ps at sign-off; front end mean 238.8 ps at sign-off, latest register 25.6 ps after the mean | runs engine-cts, engine-final1, frontend-final4 |
| tap spread at SS | at most 20 ps | 33.9 ps on sign-off parasitics (168.9 to 202.8 ps, open), the east arm on M2 under the M7 side-pin block | run top-final6, `make tap-spread` |
| skew across the hierarchy | at most 100 ps | 167.2 ps at SS, 174.5 ps at FF (open); engine-final7's own register skew is 126.8 ps | run top-final6, flat timing |
| root to any flop | at most 600 ps | 522.1 ps at SS | run top-final6, flat timing |
| setup at SS, sign-off | 0 ps or better | engine -17.9 ps (open), front end +7.9 ps, top +19.7 ps | runs engine-final8, frontend-final4, top-final6 |
| hold at FF, sign-off | 0 ps or better | engine +2.0 ps, front end +2.0 ps, top -5.8 ps (open) | same runs |
| hold buffers, SLVT | at most 10% of cell area, 35% of cells per level | hold buffers 5.70%, 1.84% and 8.70% of cell area, SLVT 0.9%, 3.7% and 3.1% of cells (engine, front end, top) | runs engine-final7, frontend-final5, top-final6, `make cell-mix` |
| global route overflow | none | engine 0, front end 0, top 0 | runs engine-final8, frontend-final4, top-final6 |
| DRC, LVS, routing | clean | front end clean (frontend-final4); engine 168 router markers, 9 deck markers and 20 shorts at the slot's south end (engine-final8, open); top 7 router markers, LVS clean, 20 deck markers inside an engine (top-final6, open) | same runs |
| IR drop | 1% in a partition, 1.5% at the top | engine 1.44% on VDD and 1.22% on VSS (open), front end 0.52% and 0.59%, top 1.10% and 1.37% | runs engine-final8, frontend-final4, top-final6 |
| power at the workload | as the specification | engine 111.0 mW, front end 32.3 mW, whole top 486.0 mW with four engines | same runs |
| flat timing | setup and hold met across the hierarchy | setup -33.5 ps at SS in func mode (the engine's own miss), +590.0 ps in shift; hold -8.0 ps at SS and -10.8 ps at FF at an engine's and the front end's boundary pins (open) | run top-final6 on engine-final7, `make project-checks` |

Each figure names its run, recorded in `runs/runs.rst`. Timing rests on the
kit's abstract SRAM views, which exist at the typical corner only, so every
timing figure is an estimate until sign-off.

## Open items

Every miss stands in `signoff/pending` with its figure.

- The engine's route still leaves 168 markers, 20 LVS shorts and 9 deck
  markers where the slot's wiring fans out into the strip (engine-final8),
  and setup misses by 17.9 ps there. The ECO stage that met setup on
  engine-final7 broke its layout, and the cause was not traced
  (`runs/engine_route.rst`).
- Clock skew inside the engine is 104.8 ps (engine-final8) and its port
  registers spread by 50.6 to 55.9 ps against 47.2 ps; neither was traced.
  Across the hierarchy this gives 167 ps (top-final6 on engine-final7).
- `scan_out[1]` of the engine is driven by its chain's last flop with no
  buffer, because the scan stitch joins the port to that flop's output net.
- The top of run top-final6 was built on engine-final7's views. The
  committed engine flow is engine-final8's, and no top has been built on it.
- Slew: `repair_design` passes over nets that carry a logic constant, which
  were nearly all of the front end's 913 slew pins (its two tied matrix
  tables) and the ties that the global placer left with up to 169 loads. A
  hook after detailed placement repairs them (`flow/lib/repair_slew.tcl`).
  The front end's repair after the global route now aims 30% below the
  limit, and run frontend-final4 has no slew pin over it. The top's
  placement in run top-final3 kept 160 that repair_design left; the
  committed top flow repairs with the same margin and buffers every south
  input, and run top-final6 has no pin over the limit.
- The tied matrix tables stay in the front end's netlist as constant logic,
  because synthesis keeps every module and never sees their constant column.
- IR drop: the front end and the top are within their shares (frontend-final4,
  top-final6). The engine reads 1.44% on VDD against its 1.0%, at clock leaf
  buffers near its south edge (engine-final8).
- The top misses hold by 5.8 ps at FF into the dispatcher from an engine's
  ev_done outputs, and flat timing by 8.0 to 10.8 ps at an engine's and the
  front end's boundary pins (top-final6). Its tap spread is 33.9 ps, because
  the east arm of the H-tree runs on M2 under the M7 blockage over the front
  end's side pins.
- Local utilization is over 60% in both partitions, and the top's aspect
  ratio is 1.076:1 with the taller front end, below the 1.12 that the
  specification derives.
- The cell counts are over the plan's estimates (engine 36%, front end 98%
  at the end), mostly in the rotators and accumulators. No function was cut.
- Two mutants of the top survive, and the specification, section
  "Verification", gives why neither changes anything at the ports. The
  engine's draw catches 30 of 30 since the row flags that the load built, and
  that no check ever read, were removed with the registered stop rule (runs
  engine-stopflag and top-stopflag).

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
