# =============================================================================
# flow.mk : synthesis and layout stages, hand-off views
# =============================================================================
# Each stage runs again only when the content of one of its inputs changes:
# a stage's .inputs file holds a hash of them and is rewritten only then.

include tools/tools.mk

FLOW_BUILD    ?= build/flow
FLOW_TOP      := lapidary_tf
LANES         ?= 8
FLOW_SDC      ?= constraints/lapidary_tf.func.sdc
SYNTH_SDC     ?= $(FLOW_SDC)
FLOW_LIMITS   ?= signoff/lapidary_tf.limits.toml
SYNTH_UNITS   ?= stub_binner event_control seed_queue seed_dispatch fetch_arbiter search_lane track_formatter ring_node
RESET_PORTS   := rst_core_n rst_ring_n
FLOW_DIR      ?= flow
export FLOW_DIR
SYNTH_MACROS  ?= fakeram7_256x32 fakeram7_64x28
FLOW_COMMON   := $(sort flow/settings.tcl flow/setup.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/setup.tcl) $(FLOW_SDC)

NETLIST       := $(FLOW_BUILD)/synth/$(FLOW_TOP).v
HANDOFF       := $(FLOW_BUILD)/handoff
PYTHON_EXE    ?= python3
ABS_BUILD      = $(abspath $(FLOW_BUILD))

.PHONY: synth floorplan power scan place cts route eco gds handoff floorplan-check check-equivalence picture FORCE

synth:           $(NETLIST)
floorplan:       $(FLOW_BUILD)/floorplan.odb
power:           $(FLOW_BUILD)/power.odb
scan:            $(FLOW_BUILD)/scan.odb
place:           $(FLOW_BUILD)/place.odb
cts:             $(FLOW_BUILD)/cts.odb
route:           $(FLOW_BUILD)/route.odb
eco:             $(FLOW_BUILD)/final.odb
gds:             $(FLOW_BUILD)/final.gds
handoff:         $(HANDOFF)/$(FLOW_TOP).lef
floorplan-check: $(FLOW_BUILD)/floorplan_check.log

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# $(1) stamp, $(2) files, $(3) words that count as well.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(FLOW_BUILD)/synth.inputs: FORCE
	$(call content_stamp,$@,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC),$(LANES) $(SYNTH_UNITS) $(SYNTH_MACROS) $(SYNTH_VERSION))
$(FLOW_BUILD)/floorplan.inputs: $(NETLIST) FORCE
	$(call content_stamp,$@,$(NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON),$(PNR_VERSION))
$(FLOW_BUILD)/power.inputs: $(FLOW_BUILD)/floorplan.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/floorplan.odb $(FLOW_DIR)/power.tcl $(FLOW_COMMON),$(PNR_VERSION))
$(FLOW_BUILD)/scan.inputs: $(FLOW_BUILD)/power.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/power.odb $(FLOW_DIR)/scan_swap.tcl $(FLOW_COMMON),$(PNR_VERSION))
$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/scan.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/scan.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/reports.tcl $(FLOW_COMMON),$(PNR_VERSION))
$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/place.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/place.odb $(FLOW_BUILD)/scan_chains.txt $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/reports.tcl $(FLOW_COMMON),$(PNR_VERSION))
$(FLOW_BUILD)/route.inputs: $(FLOW_BUILD)/cts.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/cts.odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/reports.tcl $(FLOW_COMMON),$(PNR_VERSION))
$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/route.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/reports.tcl $(FLOW_COMMON),$(PNR_VERSION))
$(FLOW_BUILD)/gds.inputs: $(FLOW_BUILD)/final.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/final.def $(FLOW_DIR)/gds.py,)
$(FLOW_BUILD)/handoff.inputs: $(FLOW_BUILD)/final.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/views.tcl $(FLOW_COMMON),$(PNR_VERSION))
$(FLOW_BUILD)/check.inputs: $(FLOW_BUILD)/place.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/place.odb scripts/check_floorplan.tcl scripts/check_common.tcl $(FLOW_DIR)/settings.tcl $(FLOW_LIMITS),)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(NETLIST): $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(@D)/sources.f
	$(call synth_run,$(FLOW_TOP),$(abspath $(@D))/sources.f,$(LANES),$(abspath $(SYNTH_SDC)),$(abspath $(@D)),$(SYNTH_UNITS),$(RESET_PORTS),$(SYNTH_MACROS))
	@cat $(@D)/cells_by_unit.txt

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# Every stage restarts from the database of the one before it.
STAGE_ENV = FLOW_BUILD='$(ABS_BUILD)' FLOW_SDC='$(abspath $(FLOW_SDC))'

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(STAGE_ENV) FLOW_NETLIST='$(abspath $(NETLIST))' FLOW_DB= $(call pnr_run,$(FLOW_DIR)/floorplan.tcl,$(FLOW_BUILD)/floorplan.log)

$(FLOW_BUILD)/power.odb: $(FLOW_BUILD)/power.inputs
	$(STAGE_ENV) FLOW_DB='$(ABS_BUILD)/floorplan.odb' $(call pnr_run,$(FLOW_DIR)/power.tcl,$(FLOW_BUILD)/power.log)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.inputs
	$(STAGE_ENV) FLOW_DB='$(ABS_BUILD)/power.odb' $(call pnr_run,$(FLOW_DIR)/scan_swap.tcl,$(FLOW_BUILD)/scan.log)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(STAGE_ENV) FLOW_DB='$(ABS_BUILD)/scan.odb' $(call pnr_run,$(FLOW_DIR)/place.tcl,$(FLOW_BUILD)/place.log)
	@cat $(FLOW_BUILD)/reports/summary.txt

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(STAGE_ENV) FLOW_DB='$(ABS_BUILD)/place.odb' $(call pnr_run,$(FLOW_DIR)/cts.tcl,$(FLOW_BUILD)/cts.log)
	@cat $(FLOW_BUILD)/reports/cts/summary.txt

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.inputs
	$(STAGE_ENV) FLOW_DB='$(ABS_BUILD)/cts.odb' $(call pnr_run,$(FLOW_DIR)/route.tcl,$(FLOW_BUILD)/route.log)
	@cat $(FLOW_BUILD)/reports/route/steps.txt $(FLOW_BUILD)/reports/route/summary.txt

# The last repair writes final.odb, whether or not the routed block needed one.
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco.inputs
	$(STAGE_ENV) FLOW_DB='$(ABS_BUILD)/route.odb' $(call pnr_run,$(FLOW_DIR)/eco.tcl,$(FLOW_BUILD)/eco.log)
	@cat $(FLOW_BUILD)/reports/final/steps.txt $(FLOW_BUILD)/reports/final/summary.txt

# Each stage writes its DEF beside its database, placement and the last
# stage their netlists, and the last its parasitics.
$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;
$(FLOW_BUILD)/place.v: $(FLOW_BUILD)/place.odb ;
$(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb ;

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# KLayout merges the routed DEF with the kit's cell layouts.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.inputs
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py $(FLOW_TOP) $(FLOW_BUILD)/final.def $(@:.gds=.new.gds) > $(FLOW_BUILD)/gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/gds.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@tail -1 $(FLOW_BUILD)/gds.log

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Netlist, parasitics, constraints, abstract and pin order come from one
# run of the layout tool, and each corner's timing view from a run that loads
# that corner alone.
$(HANDOFF)/$(FLOW_TOP).lef: $(FLOW_BUILD)/handoff.inputs
	$(STAGE_ENV) FLOW_DB='$(ABS_BUILD)/final.odb' $(call pnr_run,$(FLOW_DIR)/handoff.tcl,$(FLOW_BUILD)/handoff.log)
	for corner in ss ff; do \
		FLOW_BUILD='$(ABS_BUILD)' FLOW_SDC='$(ABS_BUILD)/handoff/views.sdc' FLOW_CORNERS=$$corner \
		FLOW_DB='$(ABS_BUILD)/final.odb' $(call pnr_run,$(FLOW_DIR)/views.tcl,$(FLOW_BUILD)/views_$$corner.log); \
	done
	@ls $(HANDOFF)

$(FLOW_BUILD)/floorplan_check.log: $(FLOW_BUILD)/check.inputs
	FLOW_BUILD='$(ABS_BUILD)' FLOW_LIMITS='$(FLOW_LIMITS)' $(call pnr_run,scripts/check_floorplan.tcl,$@.new) || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The placed netlist, scan flops included, against the RTL. Scan is compared
# in functional mode: scan_en is held low and scan_out, which the RTL ties
# low, leaves both sides.
LIB_DIR       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBRARIES     := $(foreach flavour,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
                   SEQ_$(flavour)_SS_nldm_220123.lib INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                   SIMPLE_$(flavour)_SS_nldm_211120.lib.gz AO_$(flavour)_SS_nldm_211120.lib.gz \
                   OA_$(flavour)_SS_nldm_211120.lib.gz)) \
                 $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(SYNTH_MACROS)))
EQUIV_BUDGET  ?= 600

check-equivalence: $(FLOW_BUILD)/place.v
	$(call equiv_run,$(FLOW_TOP),$(ABS_BUILD)/synth/sources.f,$(LANES),$(ABS_BUILD)/place.v,$(ABS_BUILD)/synth/stages,$(ABS_BUILD)/equiv,clk_core clk_ring,scan_en=0,scan_out,$(LIBRARIES),$(EQUIV_BUDGET))

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# OpenROAD reads the routed DEF and lists its regions, macros, cells and pins,
# and KLayout's Python module draws them. PICTURE_BUILD takes the list and log
# out of the layout's folder, and PICTURE_DEF names another routed DEF.
PICTURE_BUILD ?= $(FLOW_BUILD)
PICTURE_DEF   ?= $(FLOW_BUILD)/final.def
PICTURE_PNG   ?= doc/layout.png

picture: $(PICTURE_DEF)
	@mkdir -p $(PICTURE_BUILD)
	PICTURE_DEF='$(abspath $(PICTURE_DEF))' PICTURE_SPARES_USED='$(PICTURE_SPARES_USED)' PICTURE_SHAPES='$(abspath $(PICTURE_BUILD))/picture_shapes.txt' \
		openroad -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/picture.tcl > $(PICTURE_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(PICTURE_BUILD)/picture.log; exit 1; }
	@tail -1 $(PICTURE_BUILD)/picture.log
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_BUILD)/picture_shapes.txt $(PICTURE_PNG)
	@ls -l $(PICTURE_PNG)
