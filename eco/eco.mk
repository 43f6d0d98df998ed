# =============================================================================
# eco.mk : engineering change on a released routed database
# =============================================================================
# Included for a level LEVEL = BASE_LEVEL_ECO. The released level's database
# is built by flow.mk as it stands, and every file of the change lives under
# eco/ECO and builds under build/eco/ECO.

ECO_DIR      := eco/$(ECO)
ECO_ROOT     := build/eco/$(ECO)
ECO_SRC      := $(ECO_ROOT)/src
ECO_BUILD    := $(ECO_ROOT)/$(BASE_LEVEL)
ECO_PATCHES  := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_POINTS   := $(ECO_DIR)/points.txt
ECO_TREE     := $(RTL_FILES)
ECO_SPARES   :=
ECO_SCRIPTS  := $(ECO_DIR)

# The lookup-stop change mends release 1.0's lane on both grades, with the
# layout scripts of the MIN_HITS change, which take any list of edits. The
# MIN_HITS change of both grades carries its patch too.
ECO_EDITOR   := scripts/eco_cones.py scripts/netlist.py

ifeq ($(ECO),lookup_stop)
ECO_SCRIPTS  := eco/min_hits
ECO_EDITOR   := eco/lookup_stop/edits.py scripts/netlist.py $(FLOW_BUILD)/final.v
endif
ifeq ($(ECO),min_hits)
ifneq ($(BASE_LEVEL),lapidary_tf_wide)
ECO_PATCHES  += $(sort $(wildcard eco/lookup_stop/*.patch))
ECO_EDITOR   += eco/lookup_stop/edits.py $(FLOW_BUILD)/final.v
endif
endif

# The derivative's change has a folder of its own under the change's, with
# its top's patch, point list and spare cells. The shared patch also edits
# release 1.0's top, so that file is copied along, unused.
ifeq ($(BASE_LEVEL),lapidary_tf_wide)
ECO_ROOT     := build/eco/$(ECO)_wide
ECO_SRC      := $(ECO_ROOT)/src
ECO_BUILD    := $(ECO_ROOT)/$(BASE_LEVEL)
ECO_PATCHES  += $(sort $(wildcard $(ECO_DIR)/wide/*.patch))
ECO_POINTS   := $(ECO_DIR)/wide/points.txt
ECO_TREE     += rtl/lapidary_tf.sv
ECO_SPARES   := $(ECO_DIR)/wide/spares.tcl
PICTURE_DEF  := $(ECO_BUILD)/final.def
PICTURE_BUILD := $(ECO_BUILD)
PICTURE_PNG  := doc/layout_wide_min_hits.png
endif

ECO_TREE     += $(sort $(wildcard tb/*.sv tb/models/*.sv model/*.py)) $(shell find tests/cases -type f | sort)
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST  := $(ECO_ROOT)/synth/$(FLOW_TOP).v
ECO_LEFS     := $(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(foreach macro,$(SYNTH_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
ABS_ECO       = $(abspath $(ECO_BUILD))
ECO_ENV       = FLOW_BUILD='$(ABS_ECO)' FLOW_SDC='$(abspath $(FLOW_SDC))' ECO_SPARES='$(if $(ECO_SPARES),$(abspath $(ECO_SPARES)))'

# The project's checks read the changed RTL and its netlist, which the
# four-state check synthesizes where no layout has built it yet.
CHECK_RTL          := $(ECO_RTL)
FOUR_STATE_NETLIST := $(ECO_NETLIST)

check-four-state: $(ECO_NETLIST)

.PHONY: eco-source eco-synth eco-edits eco-points eco-points-check eco-patch eco-final eco-gds eco-handoff \
        eco-floorplan-check

eco-source:          $(ECO_SRC)/applied
eco-synth:           $(ECO_NETLIST)
eco-edits:           $(ECO_BUILD)/edits.tcl
eco-patch:           $(ECO_BUILD)/patched.odb
eco-final:           $(ECO_BUILD)/final.odb
eco-gds:             $(ECO_BUILD)/final.gds
eco-handoff:         $(ECO_BUILD)/handoff/$(FLOW_TOP).lef
eco-floorplan-check: $(ECO_BUILD)/floorplan_check.log

# -----------------------------------------------------------------------------
# Changed sources
# -----------------------------------------------------------------------------
# The released RTL, testbench, model and cases are copied and patched.
$(ECO_ROOT)/source.inputs: FORCE
	$(call content_stamp,$@,$(ECO_TREE) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_ROOT)/source.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_TREE) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	touch $@

# -----------------------------------------------------------------------------
# Synthesis of the changed RTL
# -----------------------------------------------------------------------------
# The release's script and constraints, so that both grades share the netlist.
$(ECO_ROOT)/synth.inputs: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$@,$(ECO_RTL) tools/synth.tcl tools/tools.mk $(SYNTH_SDC),$(LANES) $(SYNTH_UNITS) $(SYNTH_MACROS) $(SYNTH_VERSION))

$(ECO_NETLIST): $(ECO_ROOT)/synth.inputs
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(ECO_RTL)) > $(@D)/sources.f
	$(call synth_run,$(FLOW_TOP),$(abspath $(@D))/sources.f,$(LANES),$(abspath $(SYNTH_SDC)),$(abspath $(@D)),$(SYNTH_UNITS),$(RESET_PORTS),$(SYNTH_MACROS))
	@cat $(@D)/cells_by_unit.txt

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
# The points that differ between the released and the new netlist come from
# the committed list, which names the digests of the netlists that it was made
# from. The comparison's own listing of differences can end early on a slow or
# loaded machine, so it never feeds the build (tools/README.rst).
$(ECO_BUILD)/edits.inputs: $(ECO_NETLIST) $(NETLIST) $(filter %.v,$(ECO_EDITOR)) FORCE
	$(call content_stamp,$@,$(ECO_NETLIST) $(NETLIST) $(ECO_POINTS) scripts/eco_points_list.py $(ECO_EDITOR),)

# The lookup-stop change adds its few gates to the released logic, where a
# copy of each point's whole cone would take 1,780 gates. Beside the MIN_HITS
# change, the cone copy takes the other points.
STOP_POINTS := u_search_lane.truncated

$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/edits.inputs
	python3 scripts/eco_points_list.py read --committed $(ECO_POINTS) --released $(NETLIST) \
		--changed $(ECO_NETLIST) --out $(ECO_BUILD)/points.txt
	$(if $(filter lookup_stop,$(ECO)),, \
	grep -vF '$(STOP_POINTS)' $(ECO_BUILD)/points.txt > $(ECO_BUILD)/points_cones.txt; \
	python3 scripts/eco_cones.py $(ECO_NETLIST) $(NETLIST) $(ECO_BUILD)/points_cones.txt --lef $(ECO_LEFS) \
		--out $@.new --summary $(ECO_BUILD)/cones.txt)
	$(if $(filter eco/lookup_stop/edits.py,$(ECO_EDITOR)), \
	python3 eco/lookup_stop/edits.py $(NETLIST) $(FLOW_BUILD)/final.v $(ECO_BUILD)/points.txt \
		$(if $(filter lookup_stop,$(ECO)),--out $@.new --summary $(ECO_BUILD)/cones.txt, \
		--append --out $(ECO_BUILD)/stop_edits.tcl --summary $(ECO_BUILD)/stop_cones.txt; \
		cat $(ECO_BUILD)/stop_edits.tcl >> $@.new))
	@mv $@.new $@

# A new comparison, written over the committed list, and one that only reports
# whether the committed list still covers every point that differs.
eco-points: $(ECO_NETLIST) $(NETLIST)
	tools/eco_points.sh $(NETLIST) $(ECO_NETLIST) $(ECO_BUILD)/points_new $(ECO_BUILD)/points_new.txt $(LIBRARIES)
	python3 scripts/eco_points_list.py write --change $(ECO) --found $(ECO_BUILD)/points_new.txt \
		--released $(NETLIST) --changed $(ECO_NETLIST) --out $(ECO_POINTS)

eco-points-check: $(ECO_NETLIST) $(NETLIST)
	tools/eco_points.sh $(NETLIST) $(ECO_NETLIST) $(ECO_BUILD)/points_check $(ECO_BUILD)/points_check.txt $(LIBRARIES)
	python3 scripts/eco_points_list.py compare --committed $(ECO_POINTS) --found $(ECO_BUILD)/points_check.txt \
		--released $(NETLIST) --changed $(ECO_NETLIST)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The cones go into a copy of the released routed database, and any timing
# repair is a stage of its own on the patched one.
$(ECO_BUILD)/patched.inputs: $(FLOW_BUILD)/final.odb $(ECO_BUILD)/edits.tcl FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_order.txt $(ECO_BUILD)/edits.tcl $(ECO_SCRIPTS)/eco.tcl $(ECO_SCRIPTS)/stage.tcl $(ECO_SPARES) $(FLOW_COMMON),$(PNR_VERSION))

$(ECO_BUILD)/patched.odb: $(ECO_BUILD)/patched.inputs
	$(ECO_ENV) FLOW_DB='$(abspath $(FLOW_BUILD))/final.odb' ECO_EDITS='$(ABS_ECO)/edits.tcl' \
		ECO_CHAINS='$(abspath $(FLOW_BUILD))/scan_order.txt' $(call pnr_run,$(ECO_SCRIPTS)/eco.tcl,$(ECO_BUILD)/eco.log)
	@cat $(ECO_BUILD)/reports/eco/steps.txt

$(ECO_BUILD)/final.inputs: $(ECO_BUILD)/patched.odb FORCE
	$(call content_stamp,$@,$(ECO_BUILD)/patched.odb $(ECO_BUILD)/patched.spef $(ECO_SCRIPTS)/repair.tcl $(ECO_SCRIPTS)/stage.tcl $(FLOW_DIR)/reports.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.inputs
	$(ECO_ENV) FLOW_DB='$(ABS_ECO)/patched.odb' $(call pnr_run,$(ECO_SCRIPTS)/repair.tcl,$(ECO_BUILD)/repair.log)
	@cat $(ECO_BUILD)/reports/final/steps.txt $(ECO_BUILD)/reports/final/summary.txt

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(ECO_BUILD)/unfilled.odb: $(ECO_BUILD)/final.odb ;

# -----------------------------------------------------------------------------
# GDS and hand-off views
# -----------------------------------------------------------------------------
$(ECO_BUILD)/gds.inputs: $(ECO_BUILD)/final.odb FORCE
	$(call content_stamp,$@,$(ECO_BUILD)/final.def $(FLOW_DIR)/gds.py,)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.inputs
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py $(FLOW_TOP) $(ECO_BUILD)/final.def $(@:.gds=.new.gds) > $(ECO_BUILD)/gds.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@tail -1 $(ECO_BUILD)/gds.log

$(ECO_BUILD)/handoff.inputs: $(ECO_BUILD)/final.odb FORCE
	$(call content_stamp,$@,$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(ECO_BUILD)/scan_order.txt $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/views.tcl $(if $(ECO_SPARES),scripts/spare_list.tcl) $(FLOW_COMMON),$(PNR_VERSION))

$(ECO_BUILD)/handoff/$(FLOW_TOP).lef: $(ECO_BUILD)/handoff.inputs
	$(ECO_ENV) FLOW_DB='$(ABS_ECO)/final.odb' $(call pnr_run,$(FLOW_DIR)/handoff.tcl,$(ECO_BUILD)/handoff.log)
	for corner in ss ff; do \
		FLOW_BUILD='$(ABS_ECO)' FLOW_SDC='$(ABS_ECO)/handoff/views.sdc' FLOW_CORNERS=$$corner \
		FLOW_DB='$(ABS_ECO)/final.odb' $(call pnr_run,$(FLOW_DIR)/views.tcl,$(ECO_BUILD)/views_$$corner.log); \
	done
	$(if $(ECO_SPARES),FLOW_DB='$(ABS_ECO)/final.odb' SPARE_LIST='$(ABS_ECO)/handoff/$(FLOW_TOP).spares.txt' \
		$(call pnr_run,scripts/spare_list.tcl,$(ECO_BUILD)/spare_list.log))
	@ls $(ECO_BUILD)/handoff

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------
# The released floorplan, and the changed layout without its fill in place of
# the placed one. Density is left to the layout target check there.
$(ECO_BUILD)/check.inputs: $(ECO_BUILD)/final.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/floorplan.odb $(ECO_BUILD)/unfilled.odb scripts/check_floorplan.tcl scripts/check_common.tcl $(FLOW_DIR)/settings.tcl $(FLOW_LIMITS) $(ECO_SPARES),)

$(ECO_BUILD)/floorplan_check.log: $(ECO_BUILD)/check.inputs
	mkdir -p $(ECO_BUILD)/floorplan_check
	ln -sfn $(abspath $(FLOW_BUILD))/floorplan.odb $(ECO_BUILD)/floorplan_check/floorplan.odb
	ln -sfn $(ABS_ECO)/unfilled.odb $(ECO_BUILD)/floorplan_check/place.odb
	FLOW_BUILD='$(ABS_ECO)/floorplan_check' FLOW_LIMITS='$(FLOW_LIMITS)' FLOORPLAN_ROUTED=1 FLOORPLAN_SPARES='$(ECO_SPARES)' $(call pnr_run,scripts/check_floorplan.tcl,$@.new) || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@
