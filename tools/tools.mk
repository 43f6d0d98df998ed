# =============================================================================
# tools.mk : tool invocations of the synthesis and layout flow
# =============================================================================

FLOW_THREADS  ?= 8

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION   := $(shell laypnr -version 2>/dev/null | head -1)

# Synthesis: tools/synth.tcl reads its inputs from the environment.
# $(1) top, $(2) file list, $(3) LANES, $(4) SDC, $(5) output folder,
# $(6) units kept as hierarchy, $(7) reset ports, $(8) macros.
synth_run = SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_LANES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_OUT='$(5)' SYNTH_UNITS='$(6)' SYNTH_RESETS='$(7)' SYNTH_MACROS='$(8)' SYNTH_THREADS='$(FLOW_THREADS)' \
	gatesyn tools/synth.tcl > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; exit 1; }

# Layout: one script a stage, with the stage's inputs in FLOW_* variables.
# $(1) script, $(2) log.
pnr_run = FLOW_THREADS='$(FLOW_THREADS)' laypnr -threads $(FLOW_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# Equivalence: tools/equiv.sh reads its inputs from the environment.
# $(1) top, $(2) file list, $(3) LANES, $(4) netlist, $(5) synthesis stages,
# $(6) work folder, $(7) clocks, $(8) inputs held as name=value, $(9) ports
# taken off both sides, $(10) libraries, $(11) wall-time budget in seconds.
equiv_run = EQUIV_TOP='$(1)' EQUIV_SOURCES='$(2)' EQUIV_LANES='$(3)' EQUIV_NETLIST='$(4)' \
	EQUIV_STAGES='$(5)' EQUIV_WORK='$(6)' EQUIV_CLOCKS='$(7)' EQUIV_HOLD='$(8)' EQUIV_REMOVE='$(9)' \
	EQUIV_LIBS='$(10)' EQUIV_BUDGET='$(11)' EQUIV_THREADS='$(FLOW_THREADS)' tools/equiv.sh

# Simulation: every bench run under the four-state simulator.
# $(1) file list, $(2) run list, $(3) log folder, $(4) clk_core period in ns.
sim_run = tools/simulate.sh $(1) $(2) $(3) $(4)
