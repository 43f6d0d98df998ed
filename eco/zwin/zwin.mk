# =============================================================================
# zwin.mk : z acceptance of 320 in metal alone
# =============================================================================
# Included for LEVEL = lapidary_tf_wide_min_hits_zwin, after eco/eco.mk has
# set up the MIN_HITS change of the derivative, whose final database is the
# start. Every file of this change lives under eco/zwin and builds under
# build/eco/zwin.

METAL_DIR     := eco/$(METAL)
METAL_ROOT    := build/eco/$(METAL)
METAL_SRC     := $(METAL_ROOT)/src
METAL_BUILD   := $(METAL_ROOT)/$(BASE_LEVEL)
METAL_PATCHES := $(sort $(wildcard $(METAL_DIR)/*.patch))
METAL_POINTS  := $(METAL_DIR)/points.txt
METAL_RTL     := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_NETLIST := $(METAL_ROOT)/synth/$(FLOW_TOP).v
METAL_START   := $(ECO_BUILD)
ABS_METAL      = $(abspath $(METAL_BUILD))
METAL_ENV      = FLOW_BUILD='$(ABS_METAL)' FLOW_SDC='$(abspath $(FLOW_SDC))'

# The project's checks read the changed RTL and its netlist.
CHECK_RTL           := $(METAL_RTL)
FOUR_STATE_NETLIST  := $(METAL_NETLIST)
CAPACITY_CASES      := $(METAL_SRC)/tests/cases/over_capacity
PICTURE_DEF         := $(METAL_BUILD)/final.def
PICTURE_BUILD       := $(METAL_BUILD)
PICTURE_PNG         := doc/layout_wide_min_hits_zwin.png
PICTURE_SPARES_USED := $(abspath $(METAL_BUILD))/reports/map/spares_used.txt

.PHONY: metal-source metal-synth metal-points metal-points-check metal-map metal-final metal-gds \
        metal-handoff metal-floorplan-check metal-tap-slews

metal-source:          $(METAL_SRC)/applied
metal-synth:           $(METAL_NETLIST)
metal-map:             $(METAL_BUILD)/mapped.odb
metal-final:           $(METAL_BUILD)/final.odb
metal-gds:             $(METAL_BUILD)/final.gds
metal-handoff:         $(METAL_BUILD)/handoff/$(FLOW_TOP).lef
metal-floorplan-check: $(METAL_BUILD)/floorplan_check.log

# -----------------------------------------------------------------------------
# Changed sources
# -----------------------------------------------------------------------------
# The MIN_HITS change's patched tree is copied and this change's patches
# applied on top.
$(METAL_ROOT)/source.inputs: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$@,$(ECO_ROOT)/source.inputs $(METAL_PATCHES),)

$(METAL_SRC)/applied: $(METAL_ROOT)/source.inputs
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	(cd $(ECO_SRC) && tar -cf - --exclude=./applied .) | tar -xf - -C $(METAL_SRC)
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch; done
	touch $@

# -----------------------------------------------------------------------------
# Synthesis of the changed RTL
# -----------------------------------------------------------------------------
# The derivative's script and constraints, as for release 1.4's netlist.
$(METAL_ROOT)/synth.inputs: $(METAL_SRC)/applied FORCE
	$(call content_stamp,$@,$(METAL_RTL) tools/synth.tcl tools/tools.mk $(SYNTH_SDC),$(LANES) $(SYNTH_UNITS) $(SYNTH_MACROS) $(SYNTH_VERSION))

$(METAL_NETLIST): $(METAL_ROOT)/synth.inputs
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(METAL_RTL)) > $(@D)/sources.f
	$(call synth_run,$(FLOW_TOP),$(abspath $(@D))/sources.f,$(LANES),$(abspath $(SYNTH_SDC)),$(abspath $(@D)),$(SYNTH_UNITS),$(RESET_PORTS),$(SYNTH_MACROS))
	@cat $(@D)/cells_by_unit.txt

# -----------------------------------------------------------------------------
# Changed points
# -----------------------------------------------------------------------------
# Release 1.4's netlist against the changed one. The build reads the
# committed list, which names both netlists' digests.
metal-points: $(METAL_NETLIST) $(ECO_NETLIST)
	tools/eco_points.sh $(ECO_NETLIST) $(METAL_NETLIST) $(METAL_BUILD)/points_new $(METAL_BUILD)/points_new.txt $(LIBRARIES)
	python3 scripts/eco_points_list.py write --change $(METAL) --target metal-points --found $(METAL_BUILD)/points_new.txt \
		--released $(ECO_NETLIST) --changed $(METAL_NETLIST) --out $(METAL_POINTS)

metal-points-check: $(METAL_NETLIST) $(ECO_NETLIST)
	tools/eco_points.sh $(ECO_NETLIST) $(METAL_NETLIST) $(METAL_BUILD)/points_check $(METAL_BUILD)/points_check.txt $(LIBRARIES)
	python3 scripts/eco_points_list.py compare --committed $(METAL_POINTS) --found $(METAL_BUILD)/points_check.txt \
		--released $(ECO_NETLIST) --changed $(METAL_NETLIST)

$(METAL_BUILD)/points.inputs: $(METAL_NETLIST) $(ECO_NETLIST) FORCE
	$(call content_stamp,$@,$(METAL_NETLIST) $(ECO_NETLIST) $(METAL_POINTS) scripts/eco_points_list.py,)

$(METAL_BUILD)/points.txt: $(METAL_BUILD)/points.inputs
	python3 scripts/eco_points_list.py read --committed $(METAL_POINTS) --released $(ECO_NETLIST) \
		--changed $(METAL_NETLIST) --out $@

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The tests are mapped onto spare cells of a copy of release 1.4's final
# database, and only the nets that the mapping changed are routed again.
$(METAL_BUILD)/mapped.inputs: $(METAL_START)/final.odb $(METAL_BUILD)/points.txt FORCE
	$(call content_stamp,$@,$(METAL_START)/final.odb $(METAL_START)/final.spef $(METAL_BUILD)/points.txt $(METAL_DIR)/map.tcl eco/min_hits/stage.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(METAL_BUILD)/mapped.odb: $(METAL_BUILD)/mapped.inputs
	$(METAL_ENV) FLOW_DB='$(abspath $(METAL_START))/final.odb' METAL_SPEF='$(abspath $(METAL_START))/final.spef' \
		METAL_POINTS='$(ABS_METAL)/points.txt' $(call pnr_run,$(METAL_DIR)/map.tcl,$(METAL_BUILD)/map.log)
	@cat $(METAL_BUILD)/reports/map/steps.txt

$(METAL_BUILD)/final.inputs: $(METAL_BUILD)/mapped.odb FORCE
	$(call content_stamp,$@,$(METAL_BUILD)/mapped.odb $(METAL_BUILD)/reports/map/nets.txt $(METAL_DIR)/route.tcl eco/min_hits/stage.tcl $(FLOW_DIR)/reports.tcl scripts/net_layers.py $(FLOW_COMMON),$(PNR_VERSION))

# The layers that the changed nets use are listed beside the final views.
$(METAL_BUILD)/final.odb: $(METAL_BUILD)/final.inputs
	$(METAL_ENV) FLOW_DB='$(ABS_METAL)/mapped.odb' $(call pnr_run,$(METAL_DIR)/route.tcl,$(METAL_BUILD)/route.log)
	python3 scripts/net_layers.py $(METAL_BUILD)/final.def $(METAL_BUILD)/reports/map/nets.txt > $(METAL_BUILD)/reports/final/layers.txt
	@cat $(METAL_BUILD)/reports/final/steps.txt $(METAL_BUILD)/reports/final/summary.txt $(METAL_BUILD)/reports/final/layers.txt

$(METAL_BUILD)/final.def $(METAL_BUILD)/final.v $(METAL_BUILD)/final.spef $(METAL_BUILD)/unfilled.odb: $(METAL_BUILD)/final.odb ;

# The slew at each tap, estimated from placement as the mapping stage reads
# it and extracted after routing, to judge the buffering threshold.
# TAP_SPEF may name the sign-off's own extraction at SS instead.
TAP_SPEF   ?= $(METAL_BUILD)/final.spef
TAP_REPORT ?= tap_slews.txt

metal-tap-slews: $(METAL_BUILD)/final.odb
	$(METAL_ENV) FLOW_DB='$(ABS_METAL)/mapped.odb' TAP_SPEF='$(abspath $(TAP_SPEF))' TAP_REPORT='$(TAP_REPORT)' \
		$(call pnr_run,$(METAL_DIR)/tap_slews.tcl,$(METAL_BUILD)/tap_slews.log)
	@cat $(METAL_BUILD)/reports/taps/steps.txt

# -----------------------------------------------------------------------------
# GDS and hand-off views
# -----------------------------------------------------------------------------
$(METAL_BUILD)/gds.inputs: $(METAL_BUILD)/final.odb FORCE
	$(call content_stamp,$@,$(METAL_BUILD)/final.def $(FLOW_DIR)/gds.py,)

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/gds.inputs
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py $(FLOW_TOP) $(METAL_BUILD)/final.def $(@:.gds=.new.gds) > $(METAL_BUILD)/gds.log 2>&1 \
		|| { tail -20 $(METAL_BUILD)/gds.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@tail -1 $(METAL_BUILD)/gds.log

# The scan chains are release 1.4's, and the spare list marks the spares
# that this change uses.
$(METAL_BUILD)/handoff.inputs: $(METAL_BUILD)/final.odb FORCE
	$(call content_stamp,$@,$(METAL_BUILD)/final.odb $(METAL_BUILD)/final.spef $(METAL_START)/scan_order.txt $(METAL_BUILD)/reports/map/spares_used.txt $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/views.tcl scripts/spare_list.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(METAL_BUILD)/handoff/$(FLOW_TOP).lef: $(METAL_BUILD)/handoff.inputs
	cp $(METAL_START)/scan_order.txt $(METAL_BUILD)/scan_order.txt
	$(METAL_ENV) HANDOFF_FUNCTIONAL_REFERENCE=1 FLOW_DB='$(ABS_METAL)/final.odb' $(call pnr_run,$(FLOW_DIR)/handoff.tcl,$(METAL_BUILD)/handoff.log)
	for corner in ss ff; do \
		FLOW_BUILD='$(ABS_METAL)' FLOW_SDC='$(ABS_METAL)/handoff/views.sdc' FLOW_CORNERS=$$corner \
		FLOW_DB='$(ABS_METAL)/final.odb' $(call pnr_run,$(FLOW_DIR)/views.tcl,$(METAL_BUILD)/views_$$corner.log); \
	done
	FLOW_DB='$(ABS_METAL)/final.odb' SPARE_LIST='$(ABS_METAL)/handoff/$(FLOW_TOP).spares.txt' \
		SPARES_USED='$(ABS_METAL)/reports/map/spares_used.txt' \
		$(call pnr_run,scripts/spare_list.tcl,$(METAL_BUILD)/spare_list.log)
	@ls $(METAL_BUILD)/handoff

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------
# As for release 1.4, with the free spares of each cluster counted against
# the specification's table.
$(METAL_BUILD)/check.inputs: $(METAL_BUILD)/final.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/floorplan.odb $(METAL_BUILD)/unfilled.odb $(METAL_BUILD)/reports/map/spares_used.txt scripts/check_floorplan.tcl scripts/check_common.tcl $(FLOW_DIR)/settings.tcl $(FLOW_LIMITS) $(ECO_SPARES) $(METAL_DIR)/spares_free.txt,)

$(METAL_BUILD)/floorplan_check.log: $(METAL_BUILD)/check.inputs
	mkdir -p $(METAL_BUILD)/floorplan_check
	ln -sfn $(abspath $(FLOW_BUILD))/floorplan.odb $(METAL_BUILD)/floorplan_check/floorplan.odb
	ln -sfn $(ABS_METAL)/unfilled.odb $(METAL_BUILD)/floorplan_check/place.odb
	FLOW_BUILD='$(ABS_METAL)/floorplan_check' FLOW_LIMITS='$(FLOW_LIMITS)' FLOORPLAN_ROUTED=1 FLOORPLAN_SPARES='$(ECO_SPARES)' \
		FLOORPLAN_SPARES_FREE='$(abspath $(METAL_DIR))/spares_free.txt' \
		FLOORPLAN_SPARES_USED='$(ABS_METAL)/reports/map/spares_used.txt' \
		$(call pnr_run,scripts/check_floorplan.tcl,$@.new) || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@
