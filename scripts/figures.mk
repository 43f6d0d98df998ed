# =============================================================================
# figures.mk : integration figures of a level's final layout
# =============================================================================

# The layout folders are set after this file is read, so these expand late.
FIGURES_BUILD   = $(CHECK_BUILD)/integration
FIGURES_START   = $(if $(METAL),$(METAL_START),$(if $(ECO),$(FLOW_BUILD)))
FIGURES_INPUTS  = $(addprefix $(LAYOUT_HANDOFF)/$(TOP).,lef pins sdc spef) $(LAYOUT_BUILD)/final.def \
                  $(LAYOUT_BUILD)/final.odb $(if $(FIGURES_START),$(FIGURES_START)/final.def)

.PHONY: integration-figures

# -----------------------------------------------------------------------------
# Abstract, pins, supply, budgets, port timing and changed nets
# -----------------------------------------------------------------------------
# Nothing is built here, so a level whose layout or views are missing fails.
# The port timing reads the hand-off constraints with the driving cell's
# library left out, so that each corner takes its own buffer, and without a
# driving cell on the resets, which the views leave out as well.
integration-figures: FLOW_THREADS = $(CHECK_THREADS)
integration-figures:
	for input in $(FIGURES_INPUTS); do \
		if [ ! -f $$input ]; then echo "integration-figures: no $$input"; exit 1; fi; \
	done
	rm -rf $(FIGURES_BUILD)
	mkdir -p $(FIGURES_BUILD)
	python3 scripts/abstract_edges.py $(LAYOUT_HANDOFF)/$(TOP).lef $(LAYOUT_BUILD)/final.def | tee $(FIGURES_BUILD)/abstract_edges.txt
	python3 scripts/pin_groups.py $(LAYOUT_HANDOFF)/$(TOP).pins | tee $(FIGURES_BUILD)/pin_groups.txt
	python3 scripts/supply_straps.py $(LAYOUT_BUILD)/final.def | tee $(FIGURES_BUILD)/supply_straps.txt
	python3 scripts/port_budgets.py $(LAYOUT_HANDOFF)/$(TOP).sdc | tee $(FIGURES_BUILD)/port_budgets.txt
	sed -e 's/-library [^ ]* //' $(foreach port,$(RESET_PORTS),-e '/set_driving_cell.*get_ports {$(port)}/d') \
		$(LAYOUT_HANDOFF)/$(TOP).sdc > $(FIGURES_BUILD)/ports.sdc
	FLOW_BUILD='$(abspath $(FIGURES_BUILD))' FLOW_DB='$(abspath $(LAYOUT_BUILD))/final.odb' \
		FLOW_SDC='$(abspath $(FIGURES_BUILD))/ports.sdc' TIMING_SPEF='$(abspath $(LAYOUT_HANDOFF))/$(TOP).spef' \
		TIMING_RESETS='$(RESET_PORTS)' $(call pnr_run,scripts/port_timing.tcl,$(FIGURES_BUILD)/port_timing.log)
	cat $(FIGURES_BUILD)/port_timing.txt
	if [ -n '$(FIGURES_START)' ]; then \
		python3 scripts/net_changes.py $(FIGURES_START)/final.def $(LAYOUT_BUILD)/final.def | tee $(FIGURES_BUILD)/net_changes.txt; \
	else \
		echo "net_changes: $(LEVEL) starts from no other layout"; \
	fi
