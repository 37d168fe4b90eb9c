export DESIGN_NAME = ldpc_frontend
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/ldpc_frontend
LIBRARY_DIR := $(PROJECT_DIR)/flow/lib

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/frontend/*.v)) \
                       $(PROJECT_DIR)/rtl/common/ldpc_matrix.v \
                       $(PROJECT_DIR)/rtl/common/ldpc_ram_256x128.v \
                       $(PROJECT_DIR)/rtl/common/ldpc_clock_gate.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ldpc_frontend.sdc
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
# The three RAMs stand the full height, 84 um and 0.39 um at either end, so that the band and the
# top stay as low as the RAMs allow (specification, "Front-end outline"). The side pins lie on M6
# over the outer RAMs (floorplan.tcl). The width keeps the die area, and the rows' area, of the
# outline at RTL freeze.
export DIE_AREA = 0 0 184.086 84.78
export CORE_AREA = 0 0 184.086 84.78
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LIBRARY_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(LIBRARY_DIR)/tapcell.tcl
export PDN_TCL = $(LIBRARY_DIR)/partition_pdn.tcl
# The M5 pairs start at 1.8 um. The offset was set for the M4 side pins of the earlier, taller
# outline and is kept, since the north and south M5 pins are placed clear of the pairs anyway.
export PDN_M5_OFFSET = 1.8
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# The macro placer only checks the placed buffers against the core, with their halo. The RAMs
# leave 0.39 um at either end of the outline, so the halo it checks is 0.3 um in height.
export MACRO_PLACE_HALO = 1 0.3

# PLACEMENT
# The global placer raises this to the lowest density that holds its cells (0.60 to 0.62 in the
# trials of the low outline), so the value is only a floor.
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Partial blockages around the rotators' region even out the global placement, and come off before
# the detailed placement (place_density.tcl in this folder).
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place_density.tcl
export PRE_DETAIL_PLACE_TCL = $(LIBRARY_DIR)/place_density_release.tcl
export SKIP_REPORT_METRICS = 1
# The chains keep each clock gate's flops together (scan_stitch.tcl in this folder).
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan_stitch.tcl
# The slew repair covers the constant and tie nets that the resizer passes over and the cells that
# detailed placement moved, legalizes again and then runs the placement checks (repair_slew.tcl).
export POST_DETAIL_PLACE_TCL = $(LIBRARY_DIR)/repair_slew.tcl
export SCAN_CHAINS = scan_in[0]:scan_out[0] scan_in[1]:scan_out[1]

# Placement reads the routing layers too, for its routability mode and the trial global route.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# CLOCK TREE
# From here on every stage repairs against both corners, with the RAM's one view in each.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(LIBRARY_DIR)/wire_rc.tcl
# The engine's tree settings: SLVT buffers with the fast output stage and one geometric level at
# the root. The stock tree with LVT BUFx12 gave the registers 272.9 to 314.3 ps (mean 291.2),
# later than the 215 to 245 ps that the top's budget leaves a partition's registers.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -num_static_layers 1 -apply_ndr none
export PRE_CTS_TCL = $(LIBRARY_DIR)/clock_tree_pre.tcl
# Leaf buffers far from their flops are moved to them (clock_tree_leaves.tcl in this folder), and
# then the RAMs get a clock branch of their own. Hung one by one on register tree nets, two of the
# three led the registers' mean by only 25 and 30 ps.
export POST_CTS_TCL = $(BLOCK_DIR)/clock_tree_leaves.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The flow unsets SDC_FILE before the tree's hooks run.
export CLOCK_TREE_SDC = $(SDC_FILE)
# The RAMs see their clock ahead of the registers, so that their 50 ps Liberty hold needs few delay cells.
export MACRO_CLOCK_LEAD = 40
export SETUP_SLACK_MARGIN = 10
# At 15 ps the repair after the tree ran out of buffers (RSZ-0060) at 7,930, most of them on scan inputs.
export HOLD_SLACK_MARGIN = 5

# ROUTING
# The first detailed route took 35 minutes for its first pass on six threads and left 19,600
# markers, most of them end-of-line keep-outs and shorts on M2, where global routing had packed
# 54% of the tracks. The stage's hook reserves more of M2 and M3 (global_route_stage.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route_stage.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The route runs until no marker is left; the pass limit is only a time guard.
export DETAILED_ROUTE_END_ITERATION = 40

# FINISHING
export POST_FINAL_REPORT_TCL = $(LIBRARY_DIR)/final_report.tcl

# The routed block is repaired once more on its own extracted parasitics (eco_route.tcl), only
# where it misses. Each new cell there costs the route: run frontend-final7 repaired 1.5 ps of hold
# at FF with 69 buffers at a 6 ps margin, and sign-off then read 4 shorts and 20 corner spacings
# between their nets and held wires. The hold margin is therefore taken at the global route
# (global_route_stage.tcl).
export ECO_SETUP_SLACK_MARGIN = 0
export ECO_HOLD_SLACK_MARGIN = 0
# Hold swaps of the same footprint aim 5 ps higher, which costs no cell and no route: flat
# timing reads hold inside a partition a little worse than the partition alone (run flat-top10).
export ECO_HOLD_SWAP_MARGIN = 5
# A net that its SLVT driver still leaves over the slew limit gets this buffer halfway along.
export ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_R
export ECO_DETAILED_ROUTE_END_ITERATION = 6
