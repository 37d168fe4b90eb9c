# Lisburn-LDPC decoder

The first-pass hard-decision decoder for 2 KiB sectors of a PCIe Gen5 SSD
controller. It takes codewords of a rate 8/9 quasi-cyclic LDPC code (128-bit
circulants, 144 block columns, 16 block rows) from the NAND channel at
128 bits a cycle, corrects them by serial bit flipping in four engines of four
slots each, and returns each sector with a pass/fail status word. The target is
ASAP7 at 1.06 GHz (943 ps): four engine partitions (`ldpc_engine`), a front-end
partition (`ldpc_frontend`) and the top (`ldpc_top`), with 67 SRAMs.

![The routed top level (run top-final3): four engines around the band with the front end at its centre, the station logic at the band's ends, and the M8 and M9 supply mesh](runs/ldpc_top_final.png)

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
- The engine's route does not converge in its rotator slot, where the
  word-select gates send their nets across the register-file columns (design
  review T3). Its detailed route slowed to 14 to 20 minutes a pass after the
  tenth pass with 3,600 to 5,000 markers left (run engine-final5), so the
  flow now stops after nine passes. Run engine-final6 ended there with 5,549
  markers; its sign-off figures are in `signoff/pending` and
  `runs/engine_route.rst`. An ECO stage on the routed block
  (`flow/lib/eco_route.tcl`) met timing on the front end, but on the engine
  its slew buffers were routed round the slot and setup fell to -457 ps, so
  the engine does not use it.
- The top's committed flow ran from synthesis to GDS for the first time in
  run top-final4, on the partitions' placed views. The global route had no
  overflow, 1 pin was over the slew limit (106 in top-final3), and the
  detailed route kept 35 markers, 34 of them where the router reached the
  front end's M4 side pins over M7 inside its outline. M7 is now blocked over
  those pin spans, and a rerun from the global route ended with 2 markers.
  A constraint fault on `core_rst_n` was fixed. DRC, LVS and IR were not
  run on the top with the routed engine at this revision, and no top has
  been built on the routed partitions' views since top-final3.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained input rate | at least 113 data bits a cycle | 113.78 | `test=workload`, in `make mutants` |
| slot-pool rate at 3 iterations (model) | at least 113 | 113.50 (2.98 iterations at a raw error rate of 2.93e-3) | `python3 model/throughput.py` |
| testbench | every run passes at every level | passes on RTL and on the synthesized and final netlists at every level | runs engine-final1, frontend-final3, top-final2 |
| coverage | 90% of lines and branches | 100% and 100% at every level | same runs |
| mutants | 26 of 30 overall, 14 of 20 in control | engine 29/30 and 20/20, front end 30/30 and 20/20, top 27/30 and 20/20 | same runs, `runs/mutants_first.rst` |
| four-state simulation | no control output unknown after reset | 9 of 9 items pass | `make four-state` |
| scan shift | every chain shifts | every chain shifts on the final netlists: engine 2, front end 2, top 12 through the partitions (31 items) | runs engine-final1, frontend-final3, top-final3, `make scan-shift` |
| cells | engine 23,000, front end 20,000, top 10,000 | 31,270, 41,109 and 9,710 placed at the end | runs engine-final1, frontend-final3, top-final1 |
| engine outline | 1.6 to 1.7:1, 56% | 190.08 x 115.83 um, 1.64:1, 54.6% of the rows at placement | run engine-route |
| front-end outline | about 135 x 95 um, 56% | 140.29 x 111.24 um, 57.0% at placement; taller than planned so that the side pins start one band channel up | run frontend-final3 |
| top outline | near 1.2:1, channels at most 10 um | 389.88 x 362.34 um, 1.076:1 (open), channels 9.74 um at most | run top-final3 |
| local utilization | about 60% at most | engine 67.4% under the held word selects, front end 62.4% at placement (open) | runs engine-final2, frontend-final3, `scripts/check_floorplan.py` |
| partition insertion | tap + 215 to 245 ps (design review T1) | engine 209.9 to 259.8 ps after the tree, mean 247.7 ps at sign-off; front end mean 238.8 ps at sign-off, latest register 25.6 ps after the mean | runs engine-cts, engine-final1, frontend-final4 |
| tap spread at SS | at most 20 ps | 24.4 ps on sign-off parasitics (171.5 to 195.9 ps, open); 7.8 ps in run top-final1 | run top-final3 |
| skew across the hierarchy | at most 100 ps | 92.7 ps at SS, 108.9 ps at FF (open) | run top-final3, flat timing |
| root to any flop | at most 600 ps | 457.9 ps at SS | run top-final3, flat timing |
| setup at SS, sign-off | 0 ps or better | engine -64.4 ps (open), front end +7.9 ps, top +25.9 ps in both modes | runs engine-final6, frontend-final4, top-final3 |
| hold at FF, sign-off | 0 ps or better | engine -5.7 ps (open), front end +2.0 ps, top +0.5 ps | same runs |
| hold buffers, SLVT | at most 10% of cell area, 35% of cells per level | hold buffers 3.44%, 1.41% and 6.98% of cell area, SLVT 1.1%, 3.8% and 3.2% of cells (engine, front end, top) | runs engine-final1, frontend-final3, top-final3, `make cell-mix` |
| global route overflow | none | engine 405 (open), front end 0, top 0 (also in top-final4) | same runs |
| DRC, LVS, routing | clean | front end clean (frontend-final4); engine 5,549 router markers, 477 deck markers and 204 shorts in the slot (engine-final6) (open); top 35 router markers in top-final4 and 2 shorts after its rerun with the M7 side-pin block, and in top-final2 752 deck markers and 1 LVS short from the engine (open) | same runs, top-final2 |
| IR drop | 1% in a partition, 1.5% at the top | engine not measurable across its supply short (open), front end 0.52% on VDD and 0.59% on VSS (frontend-final4), top VDD 10.78% in one row and VSS 2.18% at an engine's pins (open) | same runs |
| power at the workload | as the specification | engine 111.8 mW (engine-final6), front end 32.3 mW, whole top 484.5 mW with four engines | same runs |
| flat timing | setup and hold met across the hierarchy | func mode: setup -26.5 ps at SS, hold -20.4 ps at FF at the front end's ld_data outputs, every driver annotated (open); shift mode not run | run top-final3, `make project-checks` |

Each figure names its run, recorded in `runs/runs.rst`. Timing rests on the
kit's abstract SRAM views, which exist at the typical corner only, so every
timing figure is an estimate until sign-off.

## Open items

Every miss stands in `signoff/pending` with its figure.

- The engine's word-select gates sit in the rotator slot, which neither the
  committed placement (engine-final1, engine-final6) nor gates held under
  their RAMs (engine-final2, `runs/engine_word_select.rst`) routes clean.
  The slot's width or the gates' place in the floorplan has to change; no
  such floorplan was tried.
- The engine's timing after its route misses setup by about 70 ps on the
  extracted parasitics (engine-final6), on paths that the router led round
  the slot. The ECO stage met setup and hold on the same block before its
  route, and lost it in the route (`runs/engine_route.rst`).
- Slew: `repair_design` passes over nets that carry a logic constant, which
  were nearly all of the front end's 913 slew pins (its two tied matrix
  tables) and the ties that the global placer left with up to 169 loads. A
  hook after detailed placement repairs them (`flow/lib/repair_slew.tcl`).
  The front end's repair after the global route now aims 30% below the
  limit, and run frontend-final4 has no slew pin over it. The top's
  placement in run top-final3 kept 160 that repair_design left; the
  committed top flow repairs with the same margin and buffers every south
  input, and run top-final4 has one pin over the limit (340 ps).
- The tied matrix tables stay in the front end's netlist as constant logic,
  because synthesis keeps every module and never sees their constant column.
- IR drop: the front end is within its 1% (frontend-final4, after its M5
  pairs were moved so that every rail has a VSS stack). At the
  top (run top-final3) VDD drops 10.78% in the one row just above the front
  end, whose rail lies below the ends of the M5 straps over the front end's
  span, and VSS 2.18% at an engine's supply pins, fed through via stacks of
  at most four cuts (`runs/top_route.rst`). The committed top grid has
  rows 1.3 um from the partitions and M9 straps every 4 um, which read 6.4
  and 7.1 mV at the engines' pins on top-final3's currents; no routed top
  with the routed engine has been measured with it.
- The top's DRC (run top-final2) found the supply via pads too wide for M6
  and M7 (fixed in the grid and routed in top-final3, whose DRC had not
  finished), M5 spacing at the lower engines' bus pins and the engine's own
  markers. Its port flops came about 40 ps early in run top-final1 (skew
  across the hierarchy 132 ps), and are balanced 30 ps later since.
- Local utilization is over 60% in both partitions, and the top's aspect
  ratio is 1.076:1 with the taller front end, below the 1.12 that the
  specification derives.
- Flat timing on top-final3 misses hold by 20.4 ps at FF where the front
  end's ld_data outputs meet the bus station, while the top's own sign-off
  with the front end's fast view reads +0.5 ps there; the difference is not
  traced. The tap spread is 24.4 ps on sign-off parasitics, because the front
  end's branch was matched on global-route parasitics, which read the M6 and
  M7 arms slow.
- The cell counts are over the plan's estimates (engine 36%, front end 98%
  at the end), mostly in the rotators and accumulators. No function was cut.
- Four mutants of the top and one of the engine survive, and the
  specification, section "Verification", gives why each changes nothing at
  the ports. The top's draw catches 26 of 30, exactly its limit, so one more
  survivor would fail the check. The engine's survivor shows that the row flags built during a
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
