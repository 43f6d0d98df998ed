# =============================================================================
# checks.mk : scan, reset, layout target and view checks
# =============================================================================

CHECK_BUILD        ?= build/checks
CHECK_THREADS      ?= 2
CHECK_BUDGET       ?= 900
export CHECK_THREADS CHECK_BUDGET

MACRO_MODELS       ?= tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x28.sv
CELL_MODELS        := $(foreach flavour,L SL R,$(CHECK_BUILD)/cells/asap7_cells_$(flavour).v)

SCAN_NETLIST       ?= $(FLOW_BUILD)/place.v
SCAN_STITCHED      ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_PATTERN_BITS  ?= 256
FOUR_STATE_NETLIST ?= $(FLOW_BUILD)/synth/lapidary_tf.v
RESET_NETLIST      ?= $(FLOW_BUILD)/synth/lapidary_tf.v
TARGETS_DB         ?= $(FLOW_BUILD)/place.odb
TARGETS_ROUTED     ?= $(if $(filter place.odb,$(notdir $(TARGETS_DB))),0,1)
TARGETS_SPEF       ?=

.PHONY: check-scan check-four-state check-resets check-targets check-cells

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
check-cells:
	python3 scripts/cell_models.py $(CHECK_BUILD)/cells

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------
# The chains are traced in the netlist itself and compared with the list that
# stitching wrote; the shift then checks each chain's length and inversion.
check-scan: check-cells
	rm -f $(CHECK_BUILD)/scan/chains.txt $(CHECK_BUILD)/scan/plusargs.txt $(CHECK_BUILD)/scan/shift.log
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --stitched $(SCAN_STITCHED) --out $(CHECK_BUILD)/scan
	tools/scan_shift.sh $(SCAN_NETLIST) $(CHECK_BUILD)/scan/plusargs.txt $(CHECK_BUILD)/scan/shift.log \
		$(SCAN_PATTERN_BITS) $(CELL_MODELS) $(MACRO_MODELS) || status=$$?; \
	python3 scripts/scan_result.py $(CHECK_BUILD)/scan/chains.txt $(CHECK_BUILD)/scan/shift.log \
		$(SCAN_PATTERN_BITS) || status=$$?; \
	exit $${status:-0}

# -----------------------------------------------------------------------------
# Four-state reset, on the RTL and on the synthesized netlist
# -----------------------------------------------------------------------------
check-four-state: check-cells
	rm -f $(CHECK_BUILD)/four_state/rtl.log $(CHECK_BUILD)/four_state/netlist.log
	tools/four_state.sh $(CHECK_BUILD)/four_state/rtl.log \
		$(CHECK_RTL) tb/models/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS) || status=$$?; \
	tools/four_state.sh $(CHECK_BUILD)/four_state/netlist.log \
		$(CELL_MODELS) $(MACRO_MODELS) $(FOUR_STATE_NETLIST) || status=$$?; \
	python3 scripts/four_state_result.py $(CHECK_BUILD)/four_state/rtl.log \
		$(CHECK_BUILD)/four_state/netlist.log || status=$$?; \
	exit $${status:-0}

# -----------------------------------------------------------------------------
# Reset synchronizers
# -----------------------------------------------------------------------------
# Every flop with an asynchronous set or clear must feed only its own reset
# synchronizer, so that the logic sees both reset edges at a clock edge.
check-resets:
	CHECK_SDC=$(FLOW_SDC) tools/check_resets.sh $(RESET_NETLIST) $(CHECK_BUILD)/resets

# -----------------------------------------------------------------------------
# Layout targets
# -----------------------------------------------------------------------------
# TARGETS_SPEF may name one file a corner with %CORNER% in its path.
check-targets:
	CHECK_SDC=$(FLOW_SDC) tools/check_targets.sh $(TARGETS_DB) $(TARGETS_ROUTED) $(CHECK_BUILD)/targets $(TARGETS_SPEF)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Each corner's Liberty view is timed in a top of its own and compared port by
# port with the routed block, and the abstract with the pin order and the
# routed block.
VIEWS_HANDOFF      ?= $(FLOW_BUILD)/handoff
VIEWS_DB           ?= $(FLOW_BUILD)/final.odb
VIEWS_CORNERS      ?= ss ff

.PHONY: check-views
check-views:
	tools/check_views.sh $(VIEWS_HANDOFF) $(VIEWS_DB) $(CHECK_BUILD)/views $(VIEWS_CORNERS)
