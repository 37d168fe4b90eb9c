SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
LEVELS := ldpc_engine ldpc_frontend ldpc_top

.PHONY: all model-test vectors function mutants early floorplan-check ci ci-function ci-layout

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

ci-layout:
	$(MAKE) -j 2 early
	$(MAKE) floorplan-check
