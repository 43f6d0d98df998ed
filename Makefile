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
        check-equivalence sim signoff signoff-record clean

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

# The whole sign-off: the layout through GDS and the hand-off views, the
# sign-off command, then the project's own checks on the final layout and
# its views. Every
# step runs even when one before it fails, and any failure fails the target.
signoff: gds handoff
	status=0; \
	signoff run $(CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-targets TARGETS_DB=$(FLOW_BUILD)/final.odb \
	  TARGETS_SPEF=$(FLOW_BUILD)/final.spef || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(HANDOFF)/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory check-four-state || status=1; \
	$(MAKE) --no-print-directory check-resets RESET_NETLIST=$(HANDOFF)/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory check-views VIEWS_HANDOFF=$(HANDOFF) VIEWS_DB=$(FLOW_BUILD)/final.odb || status=1; \
	exit $$status

# The same, writing the run's main figures to runs/signoff.csv.
signoff-record: SIGNOFF_FLAGS = --record
signoff-record: signoff

clean:
	rm -rf $(FLOW_BUILD) $(SIGNOFF_OUT) $(SIM_BUILD) build/test
