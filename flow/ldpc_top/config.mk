export DESIGN_NAME = ldpc_top
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/ldpc_top
LIBRARY_DIR := $(PROJECT_DIR)/flow/lib
ABSTRACT_DIR := $(PROJECT_DIR)/build/top_pd/abstracts

# PARTITION MACROS
# The partitions come in as the abstracts of their placed databases, timed by their slow views.
# The RAM views stay so that the partitions' RTL elaborates before it is set aside.
export ADDITIONAL_LEFS = $(ABSTRACT_DIR)/ldpc_engine.lef \
                         $(ABSTRACT_DIR)/ldpc_frontend.lef
export ADDITIONAL_LIBS = $(ABSTRACT_DIR)/ldpc_engine_slow.lib \
                         $(ABSTRACT_DIR)/ldpc_frontend_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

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
    $(ABSTRACT_DIR)/ldpc_engine.lef $(ABSTRACT_DIR)/ldpc_frontend.lef)
export DIE_AREA = $(TOP_OUTLINE)
export CORE_AREA = $(TOP_OUTLINE)
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export TAPCELL_TCL = $(LIBRARY_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1

# Only the reset synchronizers stay out of the chains.
export POST_FLOORPLAN_TCL = $(LIBRARY_DIR)/scan_swap.tcl
export SCAN_EXCLUDE = ^u_(core|ring)_reset/u_sync/

# PLACEMENT
export PLACE_DENSITY = 0.50

# Timing-driven placement stopped in its buffering with RSZ-2008 on a port buffer, and the top's
# paths are short, so the placer runs without it and repair follows.
export GPL_TIMING_DRIVEN = 0
export POST_RESIZE_TCL = $(LIBRARY_DIR)/top_place_repair.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# The top's two chains are split by clock, not by location, so that the ring flops have their own.
export POST_GLOBAL_PLACE_TCL = $(LIBRARY_DIR)/top_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(LIBRARY_DIR)/place_checks.tcl
export STATION_DEPTH = 30
export SCAN_CHAINS = scan_in[10]:scan_out[10]:core_clk scan_in[11]:scan_out[11]:ring_clk

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISHING
export PRE_FINAL_REPORT_TCL = $(LIBRARY_DIR)/upper_layer_rc.tcl
