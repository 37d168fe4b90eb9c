export DESIGN_NAME = ldpc_top
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# PARTITION MACROS
# Read only so that the partitions' RTL elaborates before it is set aside.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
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
