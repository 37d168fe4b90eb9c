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
# The outline gives the cells 53% of the rows, below the specification's 56%. With three
# register file groups in the inner column and the slot between them open to the strip, global
# route after placement still overflowed 24,000 to 76,000 times at 190.08 x 116.64 um and about
# 70,000 times at 187.92 x 116.64 um (57%), mostly M4 and M2 over the inner RAM pair and the
# register file column, and M5 where the RAM buses drop into the strip.
export DIE_AREA = 0 0 190.08 116.64
export CORE_AREA = 0 0 190.08 116.64
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LIBRARY_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(LIBRARY_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# Routability-driven placement diverged (GPL-0305) once the RTL added its fan-out copies. Without it
# the placer met 55% and -19 ps (run engine-gpa), and the trial global route still judges routing.
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(LIBRARY_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LIBRARY_DIR)/place_checks.tcl
export SCAN_CHAINS = scan_in[0]:scan_out[0] scan_in[1]:scan_out[1]

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
