# ============================================================================
# Makefile : build, test and sign-off of the sector engine
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

TOP         := lapidary_tf
CONFIG      := signoff/$(TOP).toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include scripts/checks.mk

.PHONY: test cases sim check-function check-early check-floorplan \
        check-equivalence sim signoff clean

# ----------------------------------------------------------------------------
# Test suite (continuous integration)
# ----------------------------------------------------------------------------

test:
	scripts/run_tests.sh

# ----------------------------------------------------------------------------
# Reference model vectors
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py tests/cases

# ----------------------------------------------------------------------------
# Testbench under the four-state simulator
# ----------------------------------------------------------------------------

SIM_BUILD := build/sim

sim:
	mkdir -p $(SIM_BUILD)
	scripts/bench_runs.py files > $(SIM_BUILD)/files.f
	scripts/bench_runs.py runs > $(SIM_BUILD)/runs.txt
	$(call sim_run,$(SIM_BUILD)/files.f,$(SIM_BUILD)/runs.txt,$(SIM_BUILD),0.941)

# ----------------------------------------------------------------------------
# Sign-off checks
# ----------------------------------------------------------------------------

check-function:
	signoff run $(CONFIG) -j $(FLOW_THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

check-early: $(FLOW_BUILD)/place.def
	signoff run $(CONFIG) -j $(FLOW_THREADS) --early $(FLOW_BUILD)/place.def --out $(SIGNOFF_OUT)/early

check-floorplan: floorplan-check

signoff:
	signoff run $(CONFIG) -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf $(FLOW_BUILD) $(SIGNOFF_OUT) $(SIM_BUILD) build/test
