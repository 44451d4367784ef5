# Tools of the flow

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
VIEW_TOOL ?= openroad
FLOW_THREADS ?= 8

# Versions, which join the inputs of every stage so that a new tool redoes it
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(PNR_TOOL) -version 2>/dev/null | head -1)

# Synthesis: $(call run_synth,OUT_DIR,SDC_OR_DASH,LINKS,FILES,LOG)
run_synth = FLOW_THREADS=$(FLOW_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1 || \
	{ tail -20 $(5); exit 1; }

# Layout step, on the flow's Tcl: $(call run_pnr,SCRIPT,LOG)
run_pnr = PNR_HOOKS=$(CURDIR)/tools/pnr_hooks.tcl $(PNR_TOOL) -threads $(FLOW_THREADS) -no_splash -exit -log $(2) $(1) \
	> /dev/null 2>&1 || { tail -20 $(2); exit 1; }

# Pictures, which the layout tool does not draw: $(call run_view,SCRIPT,LOG)
run_view = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Simulation, four-state, at most three threads: $(call run_sim,FILE_LIST,TOP,SEED,PLUSARGS,LOG)
SIM_TOOL ?= poppy
run_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1
