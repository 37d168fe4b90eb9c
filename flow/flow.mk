FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4

# The platform's own list is overwritten here, so it is repeated. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis maps to LVT and RVT only. Left free, ABC made 58% of an engine SLVT, against the
# specification's 35%, so SLVT comes in later only where repair swaps a critical cell.
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

flow_results = build/$(1)/results/asap7/$(1)/base
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(if $(2),$(2),$(FLOW_DONT_USE))'

FLOORPLAN_LIBRARY := flow/lib/macros.tcl flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/scan_swap.tcl flow/lib/tapcell.tcl
PLACE_LIBRARY := flow/lib/scan.tcl flow/lib/scan_stitch.tcl flow/lib/place_checks.tcl
COMMON_RTL := $(wildcard rtl/common/*.v)

# UNIT CELL COUNTS
# The front end's syndrome unit holds most of its cells, so its count goes one level deeper.
ldpc_engine_UNIT_DEPTH := 1
ldpc_frontend_UNIT_DEPTH := 2
ldpc_top_UNIT_DEPTH := 1

# LAYOUT PICTURES
IMAGE_LEFS := asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
ldpc_engine_MACRO_LEFS := fakeram_256x128.lef fakeregfile_64x64.lef
ldpc_frontend_MACRO_LEFS := fakeram_256x128.lef

ldpc_engine_RTL := $(wildcard rtl/engine/*.v) $(COMMON_RTL)
ldpc_frontend_RTL := $(wildcard rtl/frontend/*.v) $(COMMON_RTL)
ldpc_top_RTL := $(wildcard rtl/top/*.v rtl/engine/*.v rtl/frontend/*.v) $(COMMON_RTL)

# SETTINGS BY STAGE
# A stage depends on its block's settings from the top of config.mk down to the next stage's
# heading, so that a placement setting does not rerun synthesis. The stamp is rewritten only
# when those lines change.
flow_settings = $(shell awk '/^\# $(2)$$/ {exit} !/^\#/' flow/$(1)/config.mk | md5sum | cut -c1-32)

define flow_stamp
build/$(1)/$(2).settings: FORCE
	@mkdir -p $$(@D)
	@echo $$(call flow_settings,$(1),$(3)) | cmp -s - $$@ || echo $$(call flow_settings,$(1),$(3)) > $$@
endef

.PHONY: FORCE
FORCE:

# STAGES PER BLOCK
define flow_block
$(1)_RESULTS := $(call flow_results,$(1))
$(eval $(call flow_stamp,$(1),synthesis,FLOORPLAN))
$(eval $(call flow_stamp,$(1),floorplan,PLACEMENT))
$(eval $(call flow_stamp,$(1),placement,END))

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_RTL) constraints/$(1).sdc build/$(1)/synthesis.settings
	$$(call flow_orfs,$(1),$$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys do-1_synth
	$$(call flow_orfs,$(1)) do-synth-report > build/$(1)/synth_report.log
	UNIT_DESIGN=$$@ UNIT_REPORT=build/$(1)/unit_cells.txt UNIT_DEPTH=$$($(1)_UNIT_DEPTH) \
		openroad -no_splash -exit flow/lib/unit_cells.tcl > build/$(1)/unit_cells.log

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl) $$(FLOORPLAN_LIBRARY) build/$(1)/floorplan.settings
	$$(call flow_orfs,$(1)) do-floorplan

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb $$(PLACE_LIBRARY) build/$(1)/placement.settings
	$$(call flow_orfs,$(1)) do-place

build/$(1)/place_report.txt: $$($(1)_RESULTS)/3_place.odb flow/lib/place_report.tcl
	$$(call flow_orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/lib/place_report.tcl \
		REPORT_FILE=$(CURDIR)/build/$(1)/place_report.txt \
		run

build/$(1)/placement.png: build/$(1)/place_report.txt flow/lib/layout_image.py
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IMAGE_DEF=build/$(1)/place_report.def IMAGE_FILE=$$@ \
		IMAGE_LEFS='$$(IMAGE_LEFS) $$($(1)_MACRO_LEFS)' \
		klayout -b -r flow/lib/layout_image.py > build/$(1)/placement_image.log 2>&1

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-place-report
$(1)-synth: $$($(1)_RESULTS)/1_synth.odb
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-place-report: build/$(1)/place_report.txt build/$(1)/placement.png
endef

$(foreach block,ldpc_engine ldpc_frontend ldpc_top,$(eval $(call flow_block,$(block))))

# PARTITION ABSTRACTS
# LEF and Liberty of each placed partition, for the top. Each corner's view is written in a
# session of its own, and the LEF comes with the slow one.
ABSTRACT_DIR := build/top_pd/abstracts
ABSTRACT_SCRIPT := flow/lib/abstract.tcl
ABSTRACT_CORNERS := slow:WC typical:TC fast:BC

define flow_abstract_view
$(ABSTRACT_DIR)/$(1)_$(2).lib: $$($(1)_RESULTS)/3_place.odb $(ABSTRACT_DIR)/$(1).sdc $(ABSTRACT_SCRIPT)
	$$(call flow_orfs,$(1)) WORK_HOME=$(CURDIR)/$(ABSTRACT_DIR)/$(1)_$(2) CORNER=$(3) \
		RUN_SCRIPT=$(CURDIR)/$(ABSTRACT_SCRIPT) ABSTRACT_DESIGN=$(CURDIR)/$$< \
		ABSTRACT_SDC=$(CURDIR)/$(ABSTRACT_DIR)/$(1).sdc ABSTRACT_NAME=$(1)_$(2) ABSTRACT_LIB=$(CURDIR)/$$@ \
		$(if $(filter slow,$(2)),ABSTRACT_LEF=$(CURDIR)/$(ABSTRACT_DIR)/$(1).lef) \
		run > $(ABSTRACT_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(ABSTRACT_DIR)/$(1)_$(2).log; exit 1; }
endef

define flow_abstract
$(ABSTRACT_DIR)/$(1).sdc: constraints/$(1).sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell ' $$< > $$@
	@test $$$$(diff $$< $$@ | grep -c '^<') -eq 1 || { echo "$$<: expected one set_driving_cell line"; rm -f $$@; exit 1; }

$(foreach view,$(ABSTRACT_CORNERS),$(eval $(call flow_abstract_view,$(1),$(word 1,$(subst :, ,$(view))),$(word 2,$(subst :, ,$(view))))))

$(ABSTRACT_DIR)/$(1).lef: $(ABSTRACT_DIR)/$(1)_slow.lib
	@grep -q '^END LIBRARY' $$@

.PHONY: $(1)-abstract
$(1)-abstract: $(ABSTRACT_DIR)/$(1).lef $(foreach view,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/$(1)_$(word 1,$(subst :, ,$(view))).lib)
endef

$(foreach block,ldpc_engine ldpc_frontend,$(eval $(call flow_abstract,$(block))))

.PHONY: abstracts
abstracts: ldpc_engine-abstract ldpc_frontend-abstract

# TOP WITH PARTITION ABSTRACTS
# The top reads the partitions' LEF and slow views from synthesis on, so a new partition
# placement runs the top again.
TOP_ABSTRACTS := $(foreach block,ldpc_engine ldpc_frontend,$(ABSTRACT_DIR)/$(block).lef $(ABSTRACT_DIR)/$(block)_slow.lib)
ldpc_top_MACRO_LEFS := $(abspath $(ABSTRACT_DIR)/ldpc_engine.lef $(ABSTRACT_DIR)/ldpc_frontend.lef)

$(ldpc_top_RESULTS)/1_synth.odb: $(TOP_ABSTRACTS)
$(ldpc_top_RESULTS)/3_place.odb: flow/lib/top_global_place.tcl flow/lib/scan_clock_stitch.tcl flow/lib/top_place_repair.tcl
