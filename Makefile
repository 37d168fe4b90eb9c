SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
LEVELS := ldpc_engine ldpc_frontend ldpc_top

.PHONY: all model-test vectors function mutants mutant-proofs early floorplan-check ci ci-function ci-layout

all: ldpc_engine-place-report ldpc_frontend-place-report ldpc_top-place-report

include flow/flow.mk

# MODEL
model-test:
	$(PYTHON) model/run_tests.py

vectors:
	$(PYTHON) model/gen_matrix.py
	$(PYTHON) model/gen_vectors.py

# FUNCTION CHECKS
function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/function_$*

mutants-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/mutants_$*

function: $(addprefix function-,$(LEVELS))

mutants: $(addprefix mutants-,$(LEVELS))

# MUTANT PROOFS
# Each proof runs with its task "wrong", which must end in FAIL. Any other result of either task,
# an undecided proof included, fails the target, and the other runs still go ahead.
MUTANT_PROOFS := ring_bridge_settings accumulator_fresh

mutant-proofs:
	@mkdir -p build/formal
	status=0; \
	for proof in $(MUTANT_PROOFS); do \
		for task in prove wrong; do \
			if [ $$task = prove ]; then expected=PASS; else expected=FAIL; fi; \
			log=build/formal/$${proof}_$$task.log; \
			(cd formal && sby -f -d ../build/formal/$${proof}_$$task $$proof.sby $$task) > $$log 2>&1; \
			code=$$?; \
			grep -E "summary: |DONE" $$log; \
			if [ $$code -ne 0 ] || ! grep -q "DONE ($$expected, rc=0)" $$log; then \
				echo "mutant-proofs: $$proof $$task did not end in $$expected"; \
				status=1; \
			fi; \
		done; \
	done; \
	exit $$status

# EARLY CONSTRAINT CHECKS
early-ldpc_engine: ldpc_engine-place
	$(SIGNOFF) run signoff/ldpc_engine.toml -j $(SIGNOFF_CORES) --early $(ldpc_engine_RESULTS)/3_place.odb --out build/signoff/early_ldpc_engine

early-ldpc_frontend: ldpc_frontend-place
	$(SIGNOFF) run signoff/ldpc_frontend.toml -j $(SIGNOFF_CORES) --early $(ldpc_frontend_RESULTS)/3_place.odb --out build/signoff/early_ldpc_frontend

early-ldpc_top: ldpc_top-place abstracts
	$(SIGNOFF) run signoff/ldpc_top.toml -j $(SIGNOFF_CORES) --early $(ldpc_top_RESULTS)/3_place.odb --out build/signoff/early_ldpc_top

early: $(addprefix early-,$(LEVELS))

# FLOORPLAN AND SCAN TARGETS
floorplan-check: ldpc_engine-place ldpc_frontend-place ldpc_top-place
	$(PYTHON) scripts/check_floorplan.py

# CI
# The flow and the function checks run side by side, each on its own share of the cores.
ci: model-test
	$(MAKE) -j 3 ci-function ci-layout

ci-function:
	$(MAKE) mutants-ldpc_engine mutants-ldpc_frontend mutants-ldpc_top

# CI places the top on the partitions' placed abstracts, so it needs no routed partition.
ci-layout:
	$(MAKE) -j 2 early ABSTRACT_STAGE=3_place
	$(MAKE) floorplan-check ABSTRACT_STAGE=3_place

# SIGN-OFF
# Every level to GDS, the sign-off command on each (partitions first, because the top's levels
# check reads their reports), then the project's own scripts. It takes hours and runs outside CI.
# A level that fails does not stop the others, and the target fails at the end if any did.
signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --out build/signoff/full_$*

signoff:
	$(MAKE) -j 2 ldpc_engine-final ldpc_frontend-final
	$(MAKE) abstracts
	$(MAKE) ldpc_top-final
	status=0; \
	$(MAKE) signoff-ldpc_engine || status=1; \
	$(MAKE) signoff-ldpc_frontend || status=1; \
	$(MAKE) signoff-ldpc_top || status=1; \
	$(MAKE) -k project-checks || status=1; \
	exit $$status

# PROJECT SIGN-OFF SCRIPTS
# Flat timing reads each level's sign-off netlist and parasitics under build/signoff/full_LEVEL,
# or the hand-off views with FLAT_VIEWS=build/views. Each run first times the top through the
# partitions' views, as the top's own sign-off does, for the boundary report.
FLAT_RUNS := func-SS func-FF shift-SS shift-FF
FLAT_TARGETS := $(addprefix flat-timing-,$(FLAT_RUNS))
flat_environment = SIGNOFF_MODE=$(word 1,$(subst -, ,$(1))) FLAT_CORNER=$(word 2,$(subst -, ,$(1)))

$(FLAT_TARGETS): flat-timing-%:
	@mkdir -p build/flat_timing
	set -o pipefail; $(call flat_environment,$*) FLAT_SESSION=views \
		sta -no_splash -threads 2 -exit scripts/flat_timing.tcl | tee build/flat_timing/$*.views.log
	set -o pipefail; $(call flat_environment,$*) \
		sta -no_splash -threads 2 -exit scripts/flat_timing.tcl | tee build/flat_timing/$*.log

# Every run goes ahead when another fails, and the target fails at the end if any did.
flat-timing:
	status=0; \
	for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory flat-timing-$$run || status=1; done; \
	exit $$status

# Each level's hand-off SDC of each mode and corner against the constraints that it was written
# from, on the same sign-off netlists and parasitics as flat timing, at SS with the slow SDC and at
# FF with the fast one. The views are taken from build/views, or from VIEW_CHECK_VIEWS, and the
# databases from VIEW_CHECK_SIGNOFF_OUT and VIEW_CHECK_PARTITIONS.
VIEW_SDC_RUNS := $(foreach level,$(LEVELS),$(addprefix $(level)-,$(VIEW_MODES)))
VIEW_SDC_TARGETS := $(addprefix view-sdc-check-,$(VIEW_SDC_RUNS))

$(VIEW_SDC_TARGETS): view-sdc-check-%:
	@mkdir -p build/view_sdc_check
	set -o pipefail; VIEW_CHECK_LEVEL=$(word 1,$(subst -, ,$*)) SIGNOFF_MODE=$(word 2,$(subst -, ,$*)) \
		sta -no_splash -threads 2 -exit scripts/view_sdc_check.tcl | tee build/view_sdc_check/$*.log

view-sdc-check:
	status=0; \
	for run in $(VIEW_SDC_RUNS); do $(MAKE) --no-print-directory view-sdc-check-$$run || status=1; done; \
	exit $$status

# The tap report quotes the flat runs' clock arrivals, so it follows them.
TAP_CORNERS := SS TT FF

tap-spread:
	@mkdir -p build/flat_timing
	status=0; \
	for corner in $(foreach corner,$(TAP_CORNERS),$(corner):$(CLOCK_EDGE_$(corner))); do \
		set -o pipefail; TAP_CORNER=$${corner%:*} TAP_EDGE_BUDGET=$${corner#*:} TAP_EDGE_FLOOR=$(CLOCK_EDGE_FLOOR) \
			openroad -no_splash -threads 2 -exit scripts/tap_spread.tcl \
			| tee build/flat_timing/tap_spread_$${corner%:*}.log || status=1; \
	done; \
	exit $$status

# The budgets join each partition alone with the flat runs' boundary report, so they follow them.
# BUDGET_BUILD names another build to read the sign-off and flat results from.
BUDGET_CORNERS := SS FF
BUDGET_PARTITIONS := ldpc_engine ldpc_frontend

port-budgets:
	@mkdir -p build/port_budgets
	status=0; \
	for corner in $(BUDGET_CORNERS); do \
		for partition in $(BUDGET_PARTITIONS); do \
			set -o pipefail; BUDGET_CORNER=$$corner BUDGET_PARTITION=$$partition \
				sta -no_splash -threads 2 -exit scripts/port_budgets.tcl \
				| tee build/port_budgets/$${partition}_$$corner.log || status=1; \
		done; \
	done; \
	exit $$status

cell-mix:
	set -o pipefail; openroad -no_splash -threads 1 -exit scripts/cell_mix.tcl | tee build/cell_mix.log

# Each scan run builds its Verilator model on two cores, so they run one after another.
scan-shift:
	status=0; \
	for level in $(LEVELS); do $(PYTHON) scripts/scan_shift/scan_shift.py $$level || status=1; done; \
	exit $$status

four-state:
	$(PYTHON) scripts/four_state/four_state.py

project-checks: $(FLAT_TARGETS) tap-spread port-budgets cell-mix scan-shift four-state floorplan-check

.PHONY: signoff $(FLAT_TARGETS) flat-timing $(VIEW_SDC_TARGETS) view-sdc-check tap-spread port-budgets cell-mix scan-shift four-state project-checks
