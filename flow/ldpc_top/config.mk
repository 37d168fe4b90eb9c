export DESIGN_NAME = ldpc_top
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/ldpc_top
LIBRARY_DIR := $(PROJECT_DIR)/flow/lib
VIEW_DIR := $(PROJECT_DIR)/build/ldpc_top/partitions

# PARTITION MACROS
# The partitions come in as the top's copies of their abstracts, made by flow.mk. The LEF copies
# have no obstruction on the partitions' top layer (M6), which floorplan.tcl blocks instead.
# The RAM views stay so that the partitions' RTL elaborates before it is set aside.
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(VIEW_DIR)/ldpc_engine_routing.lef \
                         $(VIEW_DIR)/ldpc_frontend_routing.lef
export ADDITIONAL_LIBS = $(VIEW_DIR)/ldpc_engine_slow.lib \
                         $(VIEW_DIR)/ldpc_frontend_slow.lib \
                         $(MACRO_LIBS)

# SYNTHESIS
# The partitions are hardened on their own, so the top reads them as black boxes.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/frontend/*.v)) \
                       $(PROJECT_DIR)/rtl/common/ldpc_matrix.v \
                       $(PROJECT_DIR)/rtl/common/ldpc_ram_256x128.v \
                       $(PROJECT_DIR)/rtl/common/ldpc_rf_64x64.v \
                       $(PROJECT_DIR)/rtl/common/ldpc_clock_gate.v \
                       $(PROJECT_DIR)/rtl/common/ldpc_sync.v
export SYNTH_BLACKBOXES = ldpc_engine ldpc_frontend
export SDC_FILE = $(PROJECT_DIR)/constraints/ldpc_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_MEMORY_MAX_BITS = 9216

# FLOORPLAN
# The outline is built from the partitions' sizes: two engines and the centre channel across,
# and two engines, the band and its two channels up, rounded up to the site and row grid. The
# band is as tall as the front end. The channels are whole sites and rows wide, and the centre
# one leaves room for place_macro to move the engines onto their pin tracks.
# The band channels are at the 10 um limit, not 5 um. Every engine bus bit runs along them to
# pins that mostly face the front end, and at 5 um the trial global route overflowed there.
export CENTRE_CHANNEL = 9.72
export BAND_CHANNEL = 9.72
TOP_OUTLINE = $(shell awk -v centre=$(CENTRE_CHANNEL) -v band=$(BAND_CHANNEL) \
    'function grid(value, step) {return step * int(value / step + 0.999)} \
     FNR == 1 {file++} $$1 == "SIZE" {width[file] = $$2; height[file] = $$4} \
     END {printf "0 0 %.3f %.3f", grid(2 * width[1] + centre, 0.054), grid(2 * height[1] + height[2] + 2 * band, 0.27)}' \
    $(VIEW_DIR)/ldpc_engine_routing.lef $(VIEW_DIR)/ldpc_frontend_routing.lef)
export DIE_AREA = $(TOP_OUTLINE)
export CORE_AREA = $(TOP_OUTLINE)
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export TAPCELL_TCL = $(LIBRARY_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1
# The rows keep 1.3 um from the partitions in y, so that the rail nearest each partition is a ground
# rail. At 1 um the power rails next to the front end and the engines' bus edges lay within 0.1 um
# of the grid's partition halo, where pdngen drops their stacks to M5 (PDN-0195), and the first row
# above the front end drew VDD along its rail from the band's ends (75.5 mV, run top-final3).
export MACRO_ROWS_HALO_Y = 1.3
export MACRO_PLACE_HALO = 1 1

# Only the reset synchronizers stay out of the chains.
export POST_FLOORPLAN_TCL = $(LIBRARY_DIR)/scan_swap.tcl
export SCAN_EXCLUDE = ^u_(core|ring)_reset/u_sync/

# PLACEMENT
export PLACE_DENSITY = 0.50
# Repair leaves a driver that misses the slew limit by a few ps, and the broadcast nets to the four
# engines cross the front end, where no buffer can stand. At no margin 160 pins stayed over 320 ps
# at placement and 106 at sign-off (up to 484 ps on the routed wires, run top-final3), so every
# slew repair of the top aims 30% below the limit.
export SLEW_MARGIN = 30

# Timing-driven placement stopped in its buffering with RSZ-2008 on a port buffer, and the top's
# paths are short, so the placer runs without it and repair follows.
export GPL_TIMING_DRIVEN = 0
export POST_RESIZE_TCL = $(LIBRARY_DIR)/top_place_repair.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# The top's two chains are split by clock, not by location, so that the ring flops have their own.
export POST_GLOBAL_PLACE_TCL = $(LIBRARY_DIR)/top_global_place.tcl
# The slew repair covers the constant and tie nets that the resizer passes over and the cells that
# detailed placement moved, legalizes again and then runs the placement checks (repair_slew.tcl).
export POST_DETAIL_PLACE_TCL = $(LIBRARY_DIR)/repair_slew.tcl
export STATION_DEPTH = 30
export SCAN_CHAINS = scan_in[10]:scan_out[10]:core_clk scan_in[11]:scan_out[11]:ring_clk

# CLOCK TREE
# From here on every stage repairs against both corners, with the partitions' and the RAMs' views
# in each.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(VIEW_DIR)/ldpc_engine_slow.lib \
                        $(VIEW_DIR)/ldpc_frontend_slow.lib \
                        $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(VIEW_DIR)/ldpc_engine_fast.lib \
                        $(VIEW_DIR)/ldpc_frontend_fast.lib \
                        $(MACRO_LIBS)
# With a 5 ps margin the repair against global-route parasitics left 31 scan paths between the
# stations 8.4 ps short of hold at FF on sign-off's parasitics (run top-final2).
export HOLD_SLACK_MARGIN = 15

# The H-tree to the partitions is built by script, and the tree builder only builds the top's own
# trees below it. The constraints are read again once the tree stands, because the port budgets
# count from the mean clock arrival, so the tree step's own repair is skipped.
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)

# The stock tree puts a double-spacing rule on its root nets, which the global router kept
# dropping one net at a time, each time starting its iterations again (GRT-0273). The tree builder
# also delayed the register tree to match its clock-gate tree, which put the top's flops 23 ps after
# the partitions' registers on the placement of run top-final4 (core skew 74.3 ps at the tree).
# Without that insertion the flops came 11 ps after them, with a skew of 48.9 ps.
# The top's trees span the die from the mouth, and in run top-final7 sign-off read single stages of
# them 15 to 55 ps later than the tree step did (one net of 46 fF at 114 ps against 59 ps), so
# their flops came 53 to 101 ps after the tree step's figures. With a buffer distance of 60 um the
# builder made both trees one level shallower, and the top's flops came 5 to 44 ps earlier at the
# global route than in top-final7 (trial top-8a).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list BUFx24_ASAP7_75t_SL \
                  -no_insertion_delay -distance_between_buffers 60

# The H-tree and the top's trees are built in SLVT. With LVT the taps came at 196 ps against the
# 190 ps budget, and the top's trees put their flops 30 ps after the partitions' registers before
# any delay was added.
export HTREE_BUFFER = BUFx12f_ASAP7_75t_SL
export HTREE_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export HTREE_DELAY_BUFFER = BUFx2_ASAP7_75t_R
# Clock wires are estimated with the RC that extraction gave the trunk and the west arm of run
# top-final6 (315 um on M6 and M7: 4,437 ohm and 38.3 fF). With the platform's M6 and M7 values
# (12.2 ohm/um, 0.162 fF/um) the tree step read the H 23 ps later than sign-off and the front end's
# branch, mostly cells, 1 ps earlier, and the port flops under the long west branch came 24 to 50 ps
# earlier at sign-off than at the tree.
export CLOCK_WIRE_RESISTANCE = 0.0141
export CLOCK_WIRE_CAPACITANCE = 0.122
# The front-end branch is mostly delay cells, and the estimates part on it, so the branch is
# matched to the mean of the H's taps less this lead. With a tap buffer beside each engine pin
# and a lead of 16 ps (trial top-tapbuf1), the tree put the engines at 162.3 ps and the branch at
# 146.3 ps, and sign-off's extraction read the engines 20.9 to 24.3 ps later (183.2 to 186.6 ps)
# and the branch 16.1 ps later (162.4 ps), a spread of 24.2 ps. The branch thus gains about
# 6.5 ps on the engines from the tree to sign-off, and a lead of -6 ps puts it at their mean.
export CLOCK_BRANCH_LEAD = -6
export CLOCK_IO_PORTS = cw_in_* sec_out_* sts_out_*
export CLOCK_LEAF_TOLERANCE = 15
export CLOCK_SINK_DISTANCE = 40
# Far flops within 20 um of each other share a buffer, and up to four of them take a BUFx4f.
export CLOCK_SINK_SPAN = 20
export CLOCK_FAR_BUFFER = BUFx4f_ASAP7_75t_SL
export CLOCK_FAR_BUFFER_LOADS = 4
export CLOCK_REPEATER_DISTANCE = 50

# The top's flops are matched to the partitions' registers, and the tap report counts these at
# the middle of the clock insertion that their slow views give.
CLOCK_PARTITION_INSERTION = $(shell awk '/timing_type : (min|max)_clock_tree_path/ {tree = 1} \
    tree && /cell_rise/ {rise = 1} \
    rise && /values/ {gsub(/[^0-9.]/, ""); total += $$0; count++; tree = 0; rise = 0} \
    END {if (count == 4) printf "%.1f", total / count}' \
    $(VIEW_DIR)/ldpc_engine_slow.lib $(VIEW_DIR)/ldpc_frontend_slow.lib 2>/dev/null)
export CLOCK_PARTITION_INSERTION

# The ready output has the least margin of the port paths, so its cells are taken in LVT.
export CLOCK_FAST_PORTS = cw_in_ready

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The H-tree is routed on M6 and M7, and the clock nets below it as signal nets (route_layers.tcl).
export MIN_CLK_ROUTING_LAYER = M6
export LOWER_LAYER_ADJUSTMENT = 0.15
export UPPER_LAYER_ADJUSTMENT = 0.05
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/clock_routed.tcl
# A hold buffer on a south-edge scan input had no row in the centre channel and was legalized
# 114 um up in the band channel, and the incremental route after the repair then stopped on one
# overflow (GRT-0232, ring_in_data[14] beside u_engine2) in run top-final5. The incremental routes
# now go on with congestion (route_incremental.tcl), and antenna repair, which loses the routes
# of a congested route (EST-0005), runs only after the detailed route. The kit has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# On placed partition views the route was down to 74 faults after five iterations, each further
# iteration took 18 minutes on one thread, and the faults stayed. On the routed partitions (run
# top-final3) the last passes took seconds and went 18, 7, 7 and 6 markers, and run top-final6
# ended its 14 passes with 7. The route runs until no marker is left; the pass limit is only a
# time guard.
export DETAILED_ROUTE_END_ITERATION = 40
# The trunk row's sites are opened again before the filler, so that the trunk buffer's n-well
# reaches the row's taps through the fillers.
export PRE_FILLCELL_TCL = $(BLOCK_DIR)/trunk_row_fill.tcl

# FINISHING
export PRE_FINAL_REPORT_TCL = $(LIBRARY_DIR)/upper_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(LIBRARY_DIR)/final_report.tcl

# The routed top is repaired once more on its own extracted parasitics (eco_route.tcl), only where
# it misses: run top-final6 left hold 5.8 ps short at FF into the dispatcher. Each new cell costs
# the route, since its nets are routed against held wires (run frontend-final7: 69 hold buffers,
# then 4 shorts and 20 corner spacings at sign-off), so the margins stay with the earlier repairs.
export ECO_SETUP_SLACK_MARGIN = 0
export ECO_HOLD_SLACK_MARGIN = 0
# Hold swaps of the same footprint aim 5 ps higher, which costs no cell and no route, as in the
# partitions, whose hold flat timing reads a little worse than alone (run flat-top10).
export ECO_HOLD_SWAP_MARGIN = 5
# A net that its SLVT driver still leaves over the slew limit gets this buffer halfway along.
export ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_R
export ECO_DETAILED_ROUTE_END_ITERATION = 6
# Each partition input keeps at least its partition's own hold slack at FF. The margin covers the
# step from the flow's extraction and the partitions' views to sign-off's flat timing.
export PARTITION_INPUT_HOLD_TABLES = $(VIEW_DIR)/ldpc_engine_input_hold.tsv \
                                     $(VIEW_DIR)/ldpc_frontend_input_hold.tsv
export PARTITION_INPUT_HOLD_MARGIN = 5
export PARTITION_INPUT_HOLD_BUFFER = BUFx2_ASAP7_75t_R

# The partitions' GDS are merged in from their routed databases. A top on placed partitions has
# none to merge, so only then are their cells left empty.
PARTITION_STAGE = $(shell cat $(VIEW_DIR)/stage.settings 2>/dev/null)
ifeq ($(PARTITION_STAGE),3_place)
export GDS_ALLOW_EMPTY = fake.*|ldpc_engine|ldpc_frontend
else
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/ldpc_engine/results/asap7/ldpc_engine/base/6_final.gds \
                        $(PROJECT_DIR)/build/ldpc_frontend/results/asap7/ldpc_frontend/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
endif
