export DESIGN_NAME = ldpc_engine
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/ldpc_engine
LIBRARY_DIR := $(PROJECT_DIR)/flow/lib

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
ENGINE_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.v))
export VERILOG_FILES = $(ENGINE_RTL) \
                       $(PROJECT_DIR)/rtl/common/ldpc_matrix.v \
                       $(PROJECT_DIR)/rtl/common/ldpc_ram_256x128.v \
                       $(PROJECT_DIR)/rtl/common/ldpc_rf_64x64.v \
                       $(PROJECT_DIR)/rtl/common/ldpc_clock_gate.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ldpc_engine.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The matrix table is a case statement that Yosys reads as a 256 x 36 ROM and maps to gates.
export SYNTH_MEMORY_MAX_BITS = 9216

# FLOORPLAN
# The width is set by the macros: two RAM halves of two facing pairs each (4 x 16.72 + 2 x 3 um),
# the register file columns (8.36 um) beside them with 1 um gaps, and a 25.6 um rotator slot
# between the columns, 190.08 um in all. The slot has 17.6 um of rows and a 4 um corridor without
# rows along each column. The height is the 84 um RAMs and a 30.75 um strip, 114.75 um at 1.66:1,
# the outline that gives 56% to the cells placed at the RTL freeze.
export DIE_AREA = 0 0 190.08 114.75
export CORE_AREA = 0 0 190.08 114.75
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LIBRARY_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(LIBRARY_DIR)/tapcell.tcl
export PDN_TCL = $(LIBRARY_DIR)/partition_pdn.tcl
# The M5 pairs keep the platform's offset, which the south edge's M5 pins are placed clear of.
export PDN_M5_OFFSET = 0.3
# The register files get M5 pairs at half the core pitch over them (partition_pdn.tcl).
export PDN_STRAPPED_MACROS = fakeregfile_64x64
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PLACEMENT
# At 0.60 the port registers by the bus pins filled the strip's south-east bin to 60.3% of its rows
# on the 114.75 um outline (run engine-final10); at 0.58 the fullest bin holds 59.1%.
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
# A partial blockage thins the rows below the east corridor's end for the global placer, and comes
# off before the detailed placement (place_density.tcl in this folder). It puts the strip's bin at
# (140, 0) um at 61.3% of its rows against the specification's 60%, which stands in signoff/pending.
# Without it the route keeps markers at the corridor's mouth (engine-final12 and engine-final17).
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place_density.tcl
export PRE_DETAIL_PLACE_TCL = $(LIBRARY_DIR)/place_density_release.tcl
# Routability-driven placement diverged (GPL-0305) once the RTL added its fan-out copies. On the
# split RAM row it ran, but the trial global route overflowed 44,957 times against 13,506 without it.
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
# The word-select gates are left to the placer. Held under their RAM pairs (run engine-final2) they
# cut the global route's overflow from 526 to 121, but the detailed route then started at 46,029
# markers against 26,860 and fell more slowly.
export POST_GLOBAL_PLACE_TCL = $(LIBRARY_DIR)/scan_stitch.tcl
# The slew repair covers the constant and tie nets that the resizer passes over and the cells that
# detailed placement moved, legalizes again and then runs the placement checks (repair_slew.tcl).
export POST_DETAIL_PLACE_TCL = $(LIBRARY_DIR)/repair_slew.tcl
export SCAN_CHAINS = scan_in[0]:scan_out[0] scan_in[1]:scan_out[1]

# Placement reads the routing layers too, for the trial global route of its report.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# CLOCK TREE
# From here on every stage repairs against both corners, with the macros' one view in each.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(LIBRARY_DIR)/wire_rc.tcl
# SLVT buffers with the fast output stage and one geometric level at the root keep the registers
# within 211 to 261 ps of the clock pin. The stock dynamic tree with LVT BUFx12 put its root in the
# middle of the rotator slot and ended 260 to 310 ps in. The root nets keep the default rule,
# because the router gave up the double spacing net by net and started its iterations again.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
# The tree builder moves a branch point that falls on a macro to the nearest free site. Over the RAM
# rows that took the east strip's leaf buffers down to its south rows, up to 25 um from their
# registers, which spread the registers over 95 ps and put 16 leaf buffers in one row (1.44% of
# IR drop in run engine-final8). Without it the legalizer places them, and the registers came
# within 33 ps of each other at the tree (trial on engine-final8's placement).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -num_static_layers 1 -apply_ndr none \
                  -no_obstruction_aware
export PRE_CTS_TCL = $(LIBRARY_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL = $(LIBRARY_DIR)/clock_macros.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The flow unsets SDC_FILE before the tree's hooks run.
export CLOCK_TREE_SDC = $(SDC_FILE)
# The macros see their clock ahead of the registers, so that their 50 ps Liberty hold needs few delay cells.
export MACRO_CLOCK_LEAD = 40
# Sign-off read setup 32 ps and hold 17 ps worse than the global route's repair (run engine-final1).
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# ROUTING
# The floorplan step and the placement report's trial route read FASTROUTE_TCL, and the route step
# reads it again through its own hook just before it routes.
export FASTROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route_stage.tcl
# Clock nets route on M5 and M6 only. On M4 to M6 the global route's congestion iterations led the
# net into clkbuf_4_4_0 round the rotator slot (56 fF against 20.7 fF at placement), clocked the
# registers under two leaves about 175 ps after the rest, and left hold at -76.8 ps after repair
# (TNS -783 ps, scan inputs). From the same tree with M5 and M6 the repair ended at +9.0 ps hold
# and +20.4 ps setup, with 405 overflows against 321 (run engine-final4).
export MIN_CLK_ROUTING_LAYER = M5
# The route goes on with the overflow that is left after 30 iterations (about 100, beside the east
# register file column and at the RAM row's south edge), so that the detailed route and sign-off
# show every remaining fault.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# Antenna repair after the global route left the stage without its routes (EST-0005) once the route
# had overflow, so it runs only after the detailed route. The kit has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The route runs until no marker is left. The pass limit is only a time guard: in run engine-final8
# the ninth pass left 167 markers and took under two minutes, and each pass after the fourth
# removed a quarter to two fifths of what was left.
export DETAILED_ROUTE_END_ITERATION = 40

# FINISHING
export POST_FINAL_REPORT_TCL = $(LIBRARY_DIR)/final_report.tcl

# The routed block is repaired once more on its own extracted parasitics (eco_route.tcl), because
# the route stage ended 17.9 ps short of setup with 68 slew pins over the limit at SS (run
# engine-final8). The stage broke engine-final7's layout until it kept the router's patches past
# its extraction. Each new cell still costs the route, since its nets are routed against held
# wires: engine-eco4 added 4 router markers with 10 cells, and frontend-final7 24 with 69. The
# stage therefore repairs only misses, and the margins stay with the repairs before the route.
# Slew drivers take the SLVT flavour of their cell, which keeps every route.
export ECO_SETUP_SLACK_MARGIN = 0
export ECO_HOLD_SLACK_MARGIN = 0
# Hold swaps of the same footprint aim 5 ps higher, which costs no cell and no route: flat
# timing reads hold inside a partition a little worse than the partition alone (run flat-top10).
export ECO_HOLD_SWAP_MARGIN = 5
# A net that its SLVT driver still leaves over the slew limit gets this buffer halfway along.
export ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_R
export ECO_DETAILED_ROUTE_END_ITERATION = 6
