# ============================================================================
# Makefile : build, test and sign-off of the sector engine
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

TOP         := lapidary_tf

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Release 1.0 (lapidary_tf, clk_core at 941 ps) builds in build/flow. The
# 1.15 GHz grade (lapidary_tf_1150, clk_core at 870 ps) is the same RTL,
# outline and pins, and builds in folders of its own from its own constraints
# and sign-off configuration. Its synthesis reads release 1.0's constraints,
# so that its netlist is release 1.0's and the layout closes it at 870 ps.
# With a netlist synthesized at 870 ps, placement crowded the west strip.
#
# An engineering change makes a level of its own on each released level
# (lapidary_tf_min_hits on release 1.0's database, lapidary_tf_1150_min_hits
# on the grade's). The released level builds as it is, and the change's
# script then works on a copy of its routed database (eco/eco.mk).
#
# The two-slot derivative (lapidary_tf_wide) has units, layout scripts and an
# outline of its own (rtl/wide, flow/wide) and shares every other file. The
# MIN_HITS change on its routed database is lapidary_tf_wide_min_hits.
#
# The z acceptance change (lapidary_tf_wide_min_hits_zwin) is made in metal
# alone on that level's final database (eco/zwin/zwin.mk). It builds the
# MIN_HITS change of the derivative as it stands and works on a copy.
#
# Release 1.0's lane is mended by the lookup-stop change, an engineering
# change on each grade's routed database that makes the sign-off layout of
# lapidary_tf and lapidary_tf_1150. The MIN_HITS change of both grades
# carries the same patch. The flow's own targets (place, floorplan-check and
# the others of flow/flow.mk) still build and check the released databases.
LEVEL       ?= lapidary_tf
ECO_NAMES   := min_hits
METAL_NAMES := zwin
MEND        := lookup_stop
MEND_LEVELS := lapidary_tf lapidary_tf_1150
LEVELS      := lapidary_tf lapidary_tf_1150 $(foreach name,$(ECO_NAMES),lapidary_tf_$(name) lapidary_tf_1150_$(name)) \
               lapidary_tf_wide $(foreach name,$(ECO_NAMES),lapidary_tf_wide_$(name)) \
               $(foreach name,$(METAL_NAMES),lapidary_tf_wide_min_hits_$(name))

METAL       := $(strip $(foreach name,$(METAL_NAMES),$(if $(filter lapidary_tf_wide_min_hits_$(name),$(LEVEL)),$(name))))
ECO         := $(strip $(if $(METAL),min_hits,$(if $(filter $(MEND_LEVELS),$(LEVEL)),$(MEND),\
               $(foreach name,$(ECO_NAMES),$(if $(filter %_$(name),$(LEVEL)),$(name))))))
BASE_LEVEL  := $(if $(METAL),lapidary_tf_wide,$(if $(ECO),$(patsubst %_$(ECO),%,$(LEVEL)),$(LEVEL)))

# Every level names its layout folder, because the folder is exported to the
# check scripts and a nested make for another level must not inherit it.
ifeq ($(BASE_LEVEL),lapidary_tf)
CORE_PERIOD := 0.941
FLOW_DIR    := flow
SIGNOFF_OUT := build/signoff
CHECK_BUILD := build/checks
SIM_BUILD   := build/sim
else ifeq ($(BASE_LEVEL),lapidary_tf_1150)
CORE_PERIOD := 0.870
FLOW_DIR    := flow
SIGNOFF_OUT := build/signoff_1150
FLOW_BUILD  := build/flow_1150
FLOW_SDC    := constraints/lapidary_tf_1150.func.sdc
SYNTH_SDC   := constraints/lapidary_tf.func.sdc
FLOW_LIMITS := signoff/lapidary_tf_1150.limits.toml
CHECK_BUILD := build/checks_1150
SIM_BUILD   := build/sim_1150
else ifeq ($(BASE_LEVEL),lapidary_tf_wide)
CORE_PERIOD  := 0.941
SIGNOFF_OUT  := build/signoff_wide
FLOW_BUILD   := build/flow_wide
FLOW_DIR     := flow/wide
FLOW_LIMITS  := signoff/lapidary_tf_wide.limits.toml
CHECK_BUILD  := build/checks_wide
SIM_BUILD    := build/sim_wide
DESIGN_JSON  := designs/lapidary_tf_wide.json
SYNTH_UNITS  := stub_binner_wide event_control seed_queue seed_dispatch fetch_arbiter_wide search_lane_wide \
                track_formatter ring_node
SYNTH_MACROS := fakeram7_128x64 fakeram7_64x28
MACRO_MODELS := tb/models/fakeram7_128x64.sv tb/models/fakeram7_64x28.sv
PICTURE_PNG  := doc/layout_wide.png
else
$(error LEVEL must be one of $(LEVELS))
endif
CONFIG      := signoff/$(LEVEL).toml
DESIGN_JSON ?= design.json
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CHECK_RTL   := $(RTL_FILES)

ifneq ($(ECO),)
SIGNOFF_OUT := $(SIGNOFF_OUT)_$(ECO)
CHECK_BUILD := $(CHECK_BUILD)_$(ECO)
SIM_BUILD   := $(SIM_BUILD)_$(ECO)
DESIGN_JSON := designs/$(LEVEL).json
endif
ifneq ($(METAL),)
SIGNOFF_OUT := $(SIGNOFF_OUT)_$(METAL)
CHECK_BUILD := $(CHECK_BUILD)_$(METAL)
SIM_BUILD   := $(SIM_BUILD)_$(METAL)
endif
CAPACITY_CASES := tests/cases/over_capacity

include flow/flow.mk
include scripts/checks.mk
include scripts/figures.mk
ifneq ($(ECO),)
include eco/eco.mk
endif
ifneq ($(METAL),)
include eco/$(METAL)/$(METAL).mk
endif

# The layout that a level signs off: the released flow's, or the change's.
LAYOUT_BUILD   := $(if $(METAL),$(METAL_BUILD),$(if $(ECO),$(ECO_BUILD),$(FLOW_BUILD)))
LAYOUT_HANDOFF := $(LAYOUT_BUILD)/handoff
LAYOUT_TARGETS := $(if $(METAL),metal-gds metal-handoff,$(if $(ECO),eco-gds eco-handoff,gds handoff))
SOURCE_TARGET  := $(if $(METAL),metal-source,$(if $(ECO),eco-source))

.PHONY: test cases sim check-capacity check-function check-early check-floorplan \
        check-equivalence check-pin-order signoff signoff-stream signoff-level signoff-record clean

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
	python3 model/gen_wide_cases.py tests/cases

# ----------------------------------------------------------------------------
# Testbench under the four-state simulator
# ----------------------------------------------------------------------------

sim: $(SOURCE_TARGET)
	mkdir -p $(SIM_BUILD)
	scripts/bench_runs.py files $(DESIGN_JSON) > $(SIM_BUILD)/files.f
	scripts/bench_runs.py runs $(DESIGN_JSON) > $(SIM_BUILD)/runs.txt
	$(call sim_run,$(SIM_BUILD)/files.f,$(SIM_BUILD)/runs.txt,$(SIM_BUILD),$(CORE_PERIOD))

# The derivative's count of full-window seeds, held to the specification's
# bounds from the over-capacity run's log, which the testbench itself cannot
# bound.
check-capacity: sim
	python3 scripts/capacity_check.py $(CAPACITY_CASES) '$(SIM_BUILD)/test=heavy_light,set=over_capacity.log'

# ----------------------------------------------------------------------------
# Sign-off checks
# ----------------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

check-function: $(SOURCE_TARGET)
	signoff run $(CONFIG) -j $(FLOW_THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

check-early: $(FLOW_BUILD)/place.def
	signoff run $(CONFIG) -j $(FLOW_THREADS) --early $(FLOW_BUILD)/place.def --out $(SIGNOFF_OUT)/early

check-floorplan: $(if $(METAL),metal-floorplan-check,$(if $(ECO),eco-floorplan-check,floorplan-check))

# The whole sign-off of every level. Release 1.0's layout and views come
# first, since every level's abstract is checked against its pin order.
# The released levels of release 1.0's outline and the derivative's levels
# then run side by side, each engineering change after the level that it
# starts from, each at the pinned thread count, with a log of their own.
SIGNOFF_STREAMS := released derivative
STREAM_released   := lapidary_tf $(foreach name,$(ECO_NAMES),lapidary_tf_$(name)) \
                     lapidary_tf_1150 $(foreach name,$(ECO_NAMES),lapidary_tf_1150_$(name))
STREAM_derivative := lapidary_tf_wide $(foreach name,$(ECO_NAMES),lapidary_tf_wide_$(name)) \
                     $(foreach name,$(METAL_NAMES),lapidary_tf_wide_min_hits_$(name))

signoff:
	$(MAKE) --no-print-directory gds handoff LEVEL=lapidary_tf
	mkdir -p build/signoff_logs
	jobs=""; \
	$(foreach stream,$(SIGNOFF_STREAMS),$(MAKE) --no-print-directory signoff-stream STREAM_LEVELS='$(STREAM_$(stream))' \
	  SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' > build/signoff_logs/$(stream).log 2>&1 & jobs="$$jobs $$!"; ) \
	status=0; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h '^== ' $(foreach stream,$(SIGNOFF_STREAMS),build/signoff_logs/$(stream).log) || status=1; \
	exit $$status

signoff-stream:
	status=0; \
	for level in $(STREAM_LEVELS); do \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' RELEASE_VIEWS_BUILT=1 \
	    && echo "== $$level passed" || { echo "== $$level FAILED"; status=1; }; \
	done; \
	exit $$status

# The sign-off of one level: the layout through GDS and the hand-off views,
# the sign-off command, then the project's own checks on the final layout and
# its views. Every step runs even when one before it fails, and any failure
# fails the target.
signoff-level: $(LAYOUT_TARGETS)
	status=0; \
	signoff run $(CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-targets TARGETS_DB=$(LAYOUT_BUILD)/final.odb \
	  TARGETS_SPEF=$(LAYOUT_BUILD)/final.spef || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(LAYOUT_HANDOFF)/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory check-four-state || status=1; \
	$(MAKE) --no-print-directory check-resets RESET_NETLIST=$(LAYOUT_HANDOFF)/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory check-views VIEWS_HANDOFF=$(LAYOUT_HANDOFF) VIEWS_DB=$(LAYOUT_BUILD)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-pin-order || status=1; \
	if [ $(BASE_LEVEL) = lapidary_tf_wide ]; then $(MAKE) --no-print-directory check-capacity || status=1; fi; \
	exit $$status

# An abstract against release 1.0's pin order, which is built first.
RELEASE_PINS := build/flow/handoff/$(TOP).pins

check-pin-order:
	$(if $(RELEASE_VIEWS_BUILT),,$(MAKE) --no-print-directory handoff LEVEL=lapidary_tf)
	mkdir -p $(CHECK_BUILD)/pin_order
	VIEWS_HANDOFF=$(LAYOUT_HANDOFF) VIEWS_DB=$(LAYOUT_BUILD)/final.odb VIEWS_PINS=$(RELEASE_PINS) \
	  VIEWS_PIN_CENTRES=$(if $(filter lapidary_tf_wide,$(BASE_LEVEL)),0,1) \
	  tools/layout_check.sh check_pin_order scripts/check_lef.tcl $(CHECK_BUILD)/pin_order/lef.log

# The same, writing the run's main figures to runs/signoff.csv, one level
# after another, since every level's row goes into the one file.
signoff-record:
	$(MAKE) --no-print-directory gds handoff LEVEL=lapidary_tf
	$(MAKE) --no-print-directory signoff-stream STREAM_LEVELS='$(LEVELS)' SIGNOFF_FLAGS=--record

clean:
	rm -rf build/flow build/flow_1150 build/flow_wide build/signoff* build/sim* build/checks* build/eco build/test
