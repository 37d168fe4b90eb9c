FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4

# The platform's own list is overwritten here, so it is repeated. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis maps to LVT and RVT only. Left free, ABC made 58% of an engine SLVT, against the
# specification's 35%, so SLVT comes in later only where repair swaps a critical cell.
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

flow_results = build/$(1)/results/asap7/$(1)/base
# The stage goals of one call run in the order given: -j 1 keeps an outer parallel make from
# starting, say, do-1_synth beside do-yosys, whose netlist it reads.
flow_orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(if $(2),$(2),$(FLOW_DONT_USE))'

# A block's corner list and clock wire estimate start at its clock tree, so the stages before it
# run at their one corner and with the platform's wire values.
flow_orfs_before_tree = $(call flow_orfs,$(1),$(2)) CORNERS= LAYER_PARASITICS_FILE=

FLOORPLAN_LIBRARY := flow/lib/partition_pdn.tcl flow/lib/macros.tcl flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/scan_swap.tcl flow/lib/tapcell.tcl
PLACE_LIBRARY := flow/lib/scan.tcl flow/lib/scan_stitch.tcl flow/lib/place_checks.tcl flow/lib/repair_slew.tcl \
	flow/lib/place_density_release.tcl flow/lib/macros.tcl
CLOCK_TREE_LIBRARY := flow/lib/wire_rc.tcl flow/lib/clock_arrival.tcl flow/lib/clock_tree_pre.tcl flow/lib/clock_tree_post.tcl \
	flow/lib/clock_macros.tcl
ROUTE_LIBRARY := flow/lib/route_incremental.tcl
FINISH_LIBRARY := flow/lib/clock_arrival.tcl flow/lib/final_report.tcl
ECO_LIBRARY := flow/lib/eco_route.tcl

# A block whose config.mk sets ECO_DETAILED_ROUTE_END_ITERATION repairs its routed database in
# place of the fill step, which the platform leaves as a copy.
flow_eco = $(shell grep -q '^export ECO_DETAILED_ROUTE_END_ITERATION' flow/$(1)/config.mk && echo yes)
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
$(eval $(call flow_stamp,$(1),placement,CLOCK TREE))
$(eval $(call flow_stamp,$(1),clock_tree,ROUTING))
$(eval $(call flow_stamp,$(1),routing,FINISHING))
$(eval $(call flow_stamp,$(1),finishing,END))

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_RTL) constraints/$(1).sdc build/$(1)/synthesis.settings
	$$(call flow_orfs_before_tree,$(1),$$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys do-1_synth
	$$(call flow_orfs_before_tree,$(1)) do-synth-report > build/$(1)/synth_report.log
	UNIT_DESIGN=$$@ UNIT_REPORT=build/$(1)/unit_cells.txt UNIT_DEPTH=$$($(1)_UNIT_DEPTH) \
		openroad -no_splash -exit flow/lib/unit_cells.tcl > build/$(1)/unit_cells.log

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl) $$(FLOORPLAN_LIBRARY) build/$(1)/floorplan.settings
	$$(call flow_orfs_before_tree,$(1)) do-floorplan

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb $$(PLACE_LIBRARY) $$(wildcard flow/$(1)/global_route.tcl flow/$(1)/scan_stitch.tcl flow/$(1)/word_select*.tcl flow/$(1)/place_density.tcl) build/$(1)/placement.settings
	$$(call flow_orfs_before_tree,$(1)) do-place

build/$(1)/place_report.txt: $$($(1)_RESULTS)/3_place.odb flow/lib/place_report.tcl $$(wildcard flow/$(1)/global_route.tcl)
	$$(call flow_orfs_before_tree,$(1)) RUN_SCRIPT=$(CURDIR)/flow/lib/place_report.tcl \
		REPORT_FILE=$(CURDIR)/build/$(1)/place_report.txt \
		run

build/$(1)/placement.png: build/$(1)/place_report.txt flow/lib/layout_image.py
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IMAGE_DEF=build/$(1)/place_report.def IMAGE_FILE=$$@ \
		IMAGE_LEFS='$$(IMAGE_LEFS) $$($(1)_MACRO_LEFS)' \
		klayout -b -r flow/lib/layout_image.py > build/$(1)/placement_image.log 2>&1

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$(CLOCK_TREE_LIBRARY) $$(wildcard flow/$(1)/clock_tree_leaves.tcl flow/$(1)/clock_tree.tcl flow/$(1)/clock_balance.tcl flow/$(1)/clock_common.tcl flow/$(1)/scan_enable_hold.tcl) constraints/$(1).sdc build/$(1)/clock_tree.settings
	$$(call flow_orfs,$(1)) do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$(wildcard flow/$(1)/global_route.tcl flow/$(1)/global_route_stage.tcl flow/$(1)/route_layers.tcl) $$(ROUTE_LIBRARY) build/$(1)/routing.settings
	$$(call flow_orfs,$(1)) do-5_1_grt

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$(call flow_orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb $$(FINISH_LIBRARY) $(if $(call flow_eco,$(1)),$(ECO_LIBRARY)) build/$(1)/finishing.settings
	$(if $(call flow_eco,$(1)),$$(call flow_orfs,$(1)) RUN_SCRIPT=$(CURDIR)/$(ECO_LIBRARY) RUN_LOG_NAME_STEM=5_4_eco run)
	$$(call flow_orfs,$(1)) $(if $(call flow_eco,$(1)),do-6_final.sdc do-6_report,do-finish)

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$(call flow_orfs,$(1)) do-gds

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-place-report $(1)-cts $(1)-route $(1)-final
$(1)-synth: $$($(1)_RESULTS)/1_synth.odb
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-place-report: build/$(1)/place_report.txt build/$(1)/placement.png
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$($(1)_RESULTS)/6_final.gds
endef

$(foreach block,ldpc_engine ldpc_frontend ldpc_top,$(eval $(call flow_block,$(block))))

# TIMING VIEWS
# LEF and Liberty of a level, each corner written in a session of its own and the LEF with the slow
# one. A routed level also gets its extracted SPEF. The SDC goes without set_driving_cell, which
# write_timing_model would count into every arc, and the view script takes the output load off for
# the same reason.
VIEW_SCRIPT := flow/lib/abstract.tcl
VIEW_ARCS_SCRIPT := flow/lib/view_arcs.py

# Each view's input checks are tabled over these slews, and its inputs carry the cells' own
# Liberty limit, so that the level above repairs and checks the slew at them.
VIEW_SLEWS := 0 10 20 40 80 160 320 640
VIEW_MAX_TRANSITION := 320

# CLOCK-PIN EDGE BUDGET
# The slowest edge in ps that the top may give a partition's clock pin at each corner, and the
# sharpest at any corner. Each view times its checks at its own corner's figure, and the tap report
# holds the top to all of them. The partitions' constraints carry the specification's driver on the
# clock port, and OpenSTA then ignores a set_input_transition there.
CLOCK_EDGE_SS := 45
CLOCK_EDGE_TT := 35
CLOCK_EDGE_FF := 30
CLOCK_EDGE_FLOOR := 10
# The views read these figures, so a file named after them is their input, and a changed figure
# makes them again.
CLOCK_EDGE_STAMP := build/clock_edge_$(CLOCK_EDGE_SS)_$(CLOCK_EDGE_TT)_$(CLOCK_EDGE_FF)_$(CLOCK_EDGE_FLOOR).stamp
$(CLOCK_EDGE_STAMP):
	@mkdir -p $(@D)
	@rm -f build/clock_edge_*.stamp
	@echo "$(CLOCK_EDGE_SS) $(CLOCK_EDGE_TT) $(CLOCK_EDGE_FF) $(CLOCK_EDGE_FLOOR)" > $@

# A view's output arcs give the earliest arrival, and the level above times them late by this
# derate, which constraints/ldpc_top.sdc sets on the partitions' views.
VIEW_LATE_DERATE := 1.15
# The top's own view is timed by the chip, which must take a late derate of its own on it. The top's
# outputs spread further, with the latest arrival up to 1.113 times the earliest (run views-top11),
# which with the 5% margin of view_arcs.py needs 1.17.
TOP_VIEW_LATE_DERATE := 1.20
view_late_derate = $(if $(filter ldpc_top,$(1)),$(TOP_VIEW_LATE_DERATE),$(VIEW_LATE_DERATE))
VIEW_CORNERS := slow:WC:SS typical:TC:TT fast:BC:FF
view_corners = $(foreach view,$(VIEW_CORNERS),$(word 1,$(subst :, ,$(view))))
view_orfs_corner = $(word 2,$(subst :, ,$(filter $(1):%,$(VIEW_CORNERS))))
# The top's own views time hold with the edge that the chip's clock brings to its pin.
TOP_VIEW_CLOCK_SLEW := 30
view_clock_slew = $(if $(filter ldpc_top,$(2)),$(TOP_VIEW_CLOCK_SLEW),$(CLOCK_EDGE_$(word 3,$(subst :, ,$(filter $(1):%,$(VIEW_CORNERS))))))

# The top's flow reads its partitions' slow views at every corner, so its own view of a corner is
# given that corner's partition views instead.
view_libraries = $(if $(filter ldpc_top,$(1)),$(foreach block,ldpc_engine ldpc_frontend,build/ldpc_top/partitions/$(block)_$(2).lib))

# $(1) level, $(2) corner, $(3) folder, $(4) database, $(5) SPEF to write or nothing, $(6) session name,
# $(7) command run on the written view or nothing
define flow_timing_view
$(3)/$(1)_$(2).lib: $(4) $(3)/$(1)_model.sdc $(CLOCK_EDGE_STAMP) $(VIEW_SCRIPT) $(VIEW_ARCS_SCRIPT) $(call view_libraries,$(1),$(2))
	@mkdir -p build/$(1)/$(6)_$(2)
	$$(call flow_orfs,$(1)) WORK_HOME=$(CURDIR)/build/$(1)/$(6)_$(2) CORNER=$$(call view_orfs_corner,$(2)) \
		RUN_SCRIPT=$(CURDIR)/$(VIEW_SCRIPT) ABSTRACT_DESIGN=$(CURDIR)/$(4) \
		ABSTRACT_SDC=$(CURDIR)/$(3)/$(1)_model.sdc ABSTRACT_NAME=$(1)_$(2) ABSTRACT_LIB=$(CURDIR)/$$@.model \
		ABSTRACT_ARCS=$(CURDIR)/$$@.arcs ABSTRACT_SLEWS='$(VIEW_SLEWS)' ABSTRACT_CLOCK_SLEW=$$(call view_clock_slew,$(2),$(1)) \
		$(if $(5),ABSTRACT_SPEF=$(CURDIR)/$(5)) \
		$(if $(filter slow,$(2)),ABSTRACT_LEF=$(CURDIR)/$(3)/$(1).lef) \
		$(if $(call view_libraries,$(1),$(2)),ADDITIONAL_LIBS='$(abspath $(call view_libraries,$(1),$(2)))') \
		run > build/$(1)/$(6)_$(2).log 2>&1 || { tail -20 build/$(1)/$(6)_$(2).log; exit 1; }
	$(if $(filter ldpc_top,$(1)),,@grep -q -- '-late -data -cell_delay $(VIEW_LATE_DERATE) $$$$partition_views' constraints/ldpc_top.sdc || \
		{ echo "constraints/ldpc_top.sdc: no late derate of $(VIEW_LATE_DERATE) on the partition views"; exit 1; })
	$(PYTHON) $(VIEW_ARCS_SCRIPT) $$@.model $$@.arcs $$@ --max-transition $(VIEW_MAX_TRANSITION) \
		--late-derate $(call view_late_derate,$(1))
	$(7)

$(if $(5),$(5): $(3)/$(1)_$(2).lib
	@test -s $$@ || { echo "$$@: not written by the view session"; exit 1; }
	@touch $$@)
endef

define flow_model_sdc
$(1)/$(2)_model.sdc: constraints/$(2).sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell ' $$< > $$@
	@test $$$$(diff $$< $$@ | grep -c '^< set_driving_cell ') -eq 1 || { echo "$$<: expected one set_driving_cell line"; rm -f $$@; exit 1; }

$(1)/$(2).lef: $(1)/$(2)_slow.lib
	@grep -q '^END LIBRARY' $$@
	@grep -q 'USE POWER' $$@ && grep -q 'USE GROUND' $$@ && grep -q '^  OBS' $$@ || \
		{ echo "$$@: no supply pin or no obstruction"; exit 1; }
endef

# PARTITION ABSTRACTS
# The top's views of each partition, from its routed database with its extracted parasitics, so
# that the arcs carry the built tree's insertion. ABSTRACT_STAGE=3_place takes them
# from the placed one instead, with an ideal clock, so that the top can be placed before the
# partitions route.
ABSTRACT_DIR := build/top_pd/abstracts
ABSTRACT_STAGE ?= 6_final

define flow_abstract
$(eval $(call flow_model_sdc,$(ABSTRACT_DIR),$(1)))
$(foreach corner,$(view_corners),$(eval $(call flow_timing_view,$(1),$(corner),$(ABSTRACT_DIR),$$($(1)_RESULTS)/$(ABSTRACT_STAGE).odb,$(if $(filter 6_final,$(ABSTRACT_STAGE)),$(ABSTRACT_DIR)/$(1)_$(corner).spef),abstract)))

.PHONY: $(1)-abstract
$(1)-abstract: $(ABSTRACT_DIR)/$(1).lef $(foreach corner,$(view_corners),$(ABSTRACT_DIR)/$(1)_$(corner).lib)
endef

$(foreach block,ldpc_engine ldpc_frontend,$(eval $(call flow_abstract,$(block))))

# Each routed partition's own hold slack at its inputs at FF, the least that the top may leave them.
INPUT_HOLD_SCRIPT := flow/lib/input_hold.tcl

define flow_input_hold
$(ABSTRACT_DIR)/$(1)_input_hold.tsv: $$($(1)_RESULTS)/6_final.odb $(ABSTRACT_DIR)/$(1)_fast.spef constraints/$(1).sdc $(INPUT_HOLD_SCRIPT)
	@mkdir -p build/$(1)/input_hold
	$$(call flow_orfs,$(1)) WORK_HOME=$(CURDIR)/build/$(1)/input_hold CORNER=BC \
		RUN_SCRIPT=$(CURDIR)/$(INPUT_HOLD_SCRIPT) HOLD_DESIGN=$(CURDIR)/$$< \
		HOLD_SPEF=$(CURDIR)/$(ABSTRACT_DIR)/$(1)_fast.spef HOLD_SDC=$(CURDIR)/constraints/$(1).sdc \
		HOLD_TABLE=$(CURDIR)/$$@ run > build/$(1)/input_hold.log 2>&1 || { tail -20 build/$(1)/input_hold.log; exit 1; }
endef

$(foreach block,ldpc_engine ldpc_frontend,$(eval $(call flow_input_hold,$(block))))

.PHONY: abstracts
abstracts: ldpc_engine-abstract ldpc_frontend-abstract

# HAND-OFF VIEWS
# Every view of a level comes from its final database: GDS, LEF, Liberty and SPEF of each corner,
# the netlist, and the constraints of each mode as plain SDC. The top's GDS has the partitions'
# layouts merged in by its flow, and each must be the partition's own hand-off GDS.
VIEW_DIR := build/views
VIEW_MODES := func shift
VIEW_SDC_SCRIPT := flow/lib/view_sdc.tcl
VIEW_GDS_SCRIPT := flow/lib/view_gds.py
view_partitions = $(if $(filter ldpc_top,$(1)),$(foreach block,ldpc_engine ldpc_frontend,$(VIEW_DIR)/$(block)/$(block).gds))

# The Liberty comment says what the model leaves out.
VIEW_NOTE := Timing model of the routed block with its extracted parasitics, one corner a session. \
	Each output arc (rising_edge) gives the earliest nominal arrival, so the level above must time the \
	data arcs late by LATE_DERATE. Setup and hold checks carry the 5% derates of the block and are \
	tabled over the input slew, hold with a CLOCK_EDGE ps clock edge. Paths through the SRAMs \
	rest on their typical-only views with a 10% derate, so their figures are estimates.
view_note = sed -i 's|^  comment  *: "";$$|  comment : "$(subst CLOCK_EDGE,$(call view_clock_slew,$(3),$(2)),$(subst LATE_DERATE,$(call view_late_derate,$(2)),$(strip $(VIEW_NOTE))))";|' $(1) && \
	test $$(grep -c '^  comment : "Timing model' $(1)) -eq 1 || { echo "$(1): no empty comment to fill"; exit 1; }

# A netlist holds its level alone, and the top's names the four engines and the front end.
VIEW_NETLIST_CHECK = awk -v level=$(1) '$$1 == "module" {modules++; name = $$2; sub(/\(.*/, "", name)} \
	$$1 == "ldpc_engine" && $$2 ~ /^u_engine[0-3]$$/ && !seen[$$2]++ {engines++} \
	$$1 == "ldpc_frontend" && $$2 == "u_frontend" {frontends++} \
	END {if (modules != 1 || name != level) {print FILENAME ": not the one module " level; exit 1} \
	if (level == "ldpc_top" && (engines != 4 || frontends != 1)) {print FILENAME ": " engines + 0 " engines and " frontends + 0 " front ends"; exit 1}}' $(2)

# Each SDC serves one corner, because its port budgets count from the register nearest that
# corner's mean arrival, and it is read with that corner's role as sign-off reads it.
VIEW_SDC_CORNERS := slow fast

# $(1) level, $(2) mode, $(3) corner
define flow_view_sdc
$(VIEW_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $$($(1)_RESULTS)/6_final.odb $(VIEW_DIR)/$(1)/$(1)_$(3).spef constraints/$(1).sdc \
		$(VIEW_SDC_SCRIPT) scripts/check_common.tcl $(call view_libraries,$(1),$(3))
	@mkdir -p build/$(1)/view_sdc_$(2)_$(3)
	$$(call flow_orfs,$(1)) WORK_HOME=$(CURDIR)/build/$(1)/view_sdc_$(2)_$(3) CORNER=$(call view_orfs_corner,$(3)) \
		SIGNOFF_MODE=$(2) SIGNOFF_ROLE=$(3) RUN_SCRIPT=$(CURDIR)/$(VIEW_SDC_SCRIPT) \
		VIEW_DESIGN=$(CURDIR)/$$($(1)_RESULTS)/6_final.odb VIEW_SPEF=$(CURDIR)/$(VIEW_DIR)/$(1)/$(1)_$(3).spef \
		$(if $(call view_libraries,$(1),$(3)),VIEW_LIBRARIES='$(abspath $(call view_libraries,$(1),$(3)))') \
		VIEW_SDC=constraints/$(1).sdc VIEW_SDC_OUT=$(CURDIR)/$$@ VIEW_PROJECT=$(CURDIR) \
		run > build/$(1)/view_sdc_$(2)_$(3).log 2>&1 || { tail -20 build/$(1)/view_sdc_$(2)_$(3).log; exit 1; }
endef

define flow_views
$(eval $(call flow_model_sdc,$(VIEW_DIR)/$(1),$(1)))
$(foreach corner,$(view_corners),$(eval $(call flow_timing_view,$(1),$(corner),$(VIEW_DIR)/$(1),$$($(1)_RESULTS)/6_final.odb,$(VIEW_DIR)/$(1)/$(1)_$(corner).spef,view,$$(call view_note,$$@,$(1),$(corner)))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_SDC_CORNERS),$(eval $(call flow_view_sdc,$(1),$(mode),$(corner)))))

$(VIEW_DIR)/$(1)/$(1).gds: $$($(1)_RESULTS)/6_final.gds $(VIEW_GDS_SCRIPT) $(call view_partitions,$(1))
	@mkdir -p $$(@D)
	VIEW_GDS=$$< VIEW_LEVEL=$(1) VIEW_PARTITIONS='$(foreach gds,$(call view_partitions,$(1)),$(basename $(notdir $(gds)))=$(gds))' \
		klayout -b -r $(VIEW_GDS_SCRIPT)
	cp $$< $$@

$(VIEW_DIR)/$(1)/$(1).v: $$($(1)_RESULTS)/6_final.odb
	@mkdir -p $$(@D)
	@test ! $$($(1)_RESULTS)/6_final.v -ot $$< || { echo "$$($(1)_RESULTS)/6_final.v: older than the final database"; exit 1; }
	$$(call VIEW_NETLIST_CHECK,$(1),$$($(1)_RESULTS)/6_final.v)
	cp $$($(1)_RESULTS)/6_final.v $$@

.PHONY: $(1)-views
$(1)-views: $(VIEW_DIR)/$(1)/$(1).gds $(VIEW_DIR)/$(1)/$(1).lef $(VIEW_DIR)/$(1)/$(1).v \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_SDC_CORNERS),$(VIEW_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc)) \
	$(foreach corner,$(view_corners),$(VIEW_DIR)/$(1)/$(1)_$(corner).lib $(VIEW_DIR)/$(1)/$(1)_$(corner).spef)
endef

$(foreach block,ldpc_engine ldpc_frontend ldpc_top,$(eval $(call flow_views,$(block))))

.PHONY: views
views: ldpc_engine-views ldpc_frontend-views ldpc_top-views

# TOP WITH PARTITION ABSTRACTS
# The top reads its own copies of the partitions' abstracts from synthesis on, so a new partition
# database runs the top again. The LEF copies leave out each partition's top-layer obstruction,
# which the top's floorplan draws as a routing blockage instead. Views of placed partitions have
# an ideal clock, so their copies get the planned insertion of each corner and the load of one
# tree root (BUFx12) on the clock pin. Views of routed partitions are copied as they are.
TOP_VIEW_DIR := build/ldpc_top/partitions
TOP_VIEW_SCRIPT := flow/ldpc_top/partition_views.py
TOP_PLANNED_INSERTION := slow:230 typical:170 fast:130
TOP_PLANNED_CLOCK_LOAD := 1.16
top_planned_insertion = $(word 2,$(subst :, ,$(filter $(1):%,$(TOP_PLANNED_INSERTION))))
top_view_options = $(if $(filter 3_place,$(ABSTRACT_STAGE)),--clock-load $(TOP_PLANNED_CLOCK_LOAD) --insertion $(call top_planned_insertion,$(1)))

# The copies follow the stage that the abstracts were taken from.
$(TOP_VIEW_DIR)/stage.settings: FORCE
	@mkdir -p $(@D)
	@echo $(ABSTRACT_STAGE) | cmp -s - $@ || echo $(ABSTRACT_STAGE) > $@

define top_view
$(TOP_VIEW_DIR)/$(1)_routing.lef: $(ABSTRACT_DIR)/$(1).lef $(TOP_VIEW_SCRIPT)
	@mkdir -p $$(@D)
	$(PYTHON) $(TOP_VIEW_SCRIPT) lef $$< $$@

$(foreach corner,$(view_corners),$(eval $(call top_view_corner,$(1),$(corner))))

$(TOP_VIEW_DIR)/$(1)_input_hold.tsv: $(ABSTRACT_DIR)/$(1)_input_hold.tsv
	@mkdir -p $$(@D)
	cp $$< $$@
endef

define top_view_corner
$(TOP_VIEW_DIR)/$(1)_$(2).lib: $(ABSTRACT_DIR)/$(1)_$(2).lib $(TOP_VIEW_SCRIPT) $(TOP_VIEW_DIR)/stage.settings
	@mkdir -p $$(@D)
	$(PYTHON) $(TOP_VIEW_SCRIPT) lib $$< $$@ $(call top_view_options,$(2))
endef

$(foreach block,ldpc_engine ldpc_frontend,$(eval $(call top_view,$(block))))

TOP_VIEWS := $(foreach block,ldpc_engine ldpc_frontend,$(TOP_VIEW_DIR)/$(block)_routing.lef \
	$(foreach corner,$(view_corners),$(TOP_VIEW_DIR)/$(block)_$(corner).lib))
ldpc_top_MACRO_LEFS := $(abspath $(ABSTRACT_DIR)/ldpc_engine.lef $(ABSTRACT_DIR)/ldpc_frontend.lef)
TOP_CLOCK_TREE := flow/ldpc_top/clock_common.tcl flow/ldpc_top/clock_tree.tcl flow/ldpc_top/clock_balance.tcl

$(ldpc_top_RESULTS)/1_synth.odb: $(TOP_VIEWS)
$(ldpc_top_RESULTS)/2_floorplan.odb: flow/lib/top_partition_blockage.tcl
$(ldpc_top_RESULTS)/3_place.odb: flow/lib/top_global_place.tcl flow/lib/scan_clock_stitch.tcl flow/lib/top_place_repair.tcl
$(ldpc_top_RESULTS)/4_cts.odb: $(TOP_CLOCK_TREE)
$(ldpc_top_RESULTS)/5_1_grt.odb: flow/ldpc_top/clock_common.tcl flow/ldpc_top/route_layers.tcl flow/ldpc_top/clock_routed.tcl
$(ldpc_top_RESULTS)/5_route.odb: flow/ldpc_top/trunk_row_fill.tcl
$(ldpc_top_RESULTS)/6_final.odb: flow/lib/upper_layer_rc.tcl \
	$(foreach block,ldpc_engine ldpc_frontend,$(TOP_VIEW_DIR)/$(block)_input_hold.tsv)

.PHONY: top-views
top-views: $(TOP_VIEWS)
