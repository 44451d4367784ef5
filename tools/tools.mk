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
# A parameter of the simulation's top, for the PLUSARGS of run_sim: $(call sim_top_param,NAME=VALUE)
sim_top_param = -G $(1)

# Simulation that also writes the switching activity of one scope as SAIF, over the whole run:
# $(call run_sim_activity,FILE_LIST,TOP,SEED,PLUSARGS,SCOPE,SAIF,LOG). The SAIF holds the nets of the
# scope and of its modules below, but not the pins of kit cells, which are marked celldefine.
run_sim_activity = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) $(4) --activity $(6) --activity-scope $(5) > $(7) 2>&1

# Simulation with SDF delays and timing checks, each violation a row of VIOLATIONS:
# $(call run_sim_sdf,FILE_LIST,TOP,SEED,SDF,SCOPE,MIN_TYP_MAX,VIOLATIONS,LOG).
# Negative limits stay in force, because the kit's flops carry delayed copies of clock and data for them.
# The simulator only reports a violation and leaves the flop's value alone, so the testbench verdict
# does not see one.
run_sim_sdf = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) +neg_tchk -sdf_mtm $(6) -sdf $(5)=$(4) \
	-tchk_report $(7) > $(8) 2>&1

# The simulator's annotation summary, and whether every cell of the SDF was found and read
sim_sdf_summary = grep -E '^\[sdf\]' $(1)
sim_sdf_complete = grep -qE '^\[sdf\].* \(0 not found, 0 CELLTYPE mismatch\);.* parse errors 0;' $(1)

# Timing-check violations from the simulator's closing summary, empty where the summary is missing
sim_tchk_count = sed -n 's/^\[tchk\] timing checks ([^)]*): \([0-9][0-9]*\) violation(s).*/\1/p' $(1) | tail -1
# Time unit of the violation rows, from the same summary
sim_tchk_unit = sed -n 's/^\[tchk\] timing checks ([^)]*unit \([0-9.]*[fpnum]*s\)):.*/\1/p' $(1) | tail -1
# Columns of the violation rows, as NAME=COLUMN for the judge of the timed checks
SIM_TCHK_COLUMNS := time=t instance=instance check=check reference=t_ref event=t_event limit=limit

# Equivalence of the flow's last netlist with the RTL. eqcheck refuses paths through the
# build link and inputs in its working folder, so it runs in the link's real folder with
# its inputs one folder below.
EQ_DIR = $(realpath build)/eqcheck
EQ_NETLIST = $(firstword $(wildcard build/pnr/5_final.v build/pnr/4_route.v build/pnr/3_cts.v build/pnr/2_place.v) \
	$(SYNTH_NETLIST))
EQ_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS = $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(EQ_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
		$(EQ_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
comma := ,

.PHONY: equivalence
equivalence: $(SYNTH_NETLIST)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: $(EQ_NETLIST) against the RTL"
	@$(SYNTH_TOOL) ref --top petrolina_vbi $(addprefix --lib ,$(EQ_LIBS)) -G LINKS=$(LINKS) --remove-port scan_out \
		-o $(EQ_DIR)/in/reference.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || \
		{ tail -5 $(EQ_DIR)/ref.log; exit 1; }
	@tclsh tools/eqcheck_prepare.tcl golden $(EQ_DIR)/in/reference.v $(EQ_DIR)/in/golden.v
	@cp $(EQ_DIR)/in/reference.v.boxes $(EQ_DIR)/in/golden.v.boxes
	@tclsh tools/eqcheck_prepare.tcl candidate $(EQ_NETLIST) $(EQ_DIR)/in/candidate.v
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
		echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
		echo "  - ['in/candidate.v', 'in/golden.v.boxes']"; \
		echo "verilog_design1_top: 'petrolina_vbi'"; \
		echo "verilog_design2_top: 'petrolina_vbi'"; \
		echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
		echo "mode: replace"; \
		echo "golden_x: free"; \
		echo "coarse_cells: true"; \
		echo "clock: ['clk_a', 'clk_b', 'up_clk', 'spi_clk']"; \
		echo "control_rule: off"; \
		echo "constants: {scan_en: 0}"; \
		echo "ignored_cells: ['sg13g2_Corner', 'sg13g2_Filler200', 'sg13g2_Filler400', 'sg13g2_Filler1000', 'sg13g2_Filler2000', 'sg13g2_Filler4000', 'sg13g2_Filler10000']"; \
		echo "hints: ['in/stages']"; \
		echo "budget_wall_s: 1500"; \
		echo "threads: $(FLOW_THREADS)"; \
		echo "report_json: 'report.json'"; \
		echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -E "Verdict" $(EQ_DIR)/run.log; exit $$status

# Commands that every build needs, checked before CI starts
TOOL_COMMANDS = signoff $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) eqcheck $(VIEW_TOOL) yosys
.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
		command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
