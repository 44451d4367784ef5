# Power of mode B and of the 180 MHz grade of mode A

# Layout, and the sign-off run whose typical extraction the project's own power runs read
POWER_LAYOUT ?= build/pnr/5_final
POWER_RUN ?= build/signoff/petrolina_vbi
POWER_FIGURES := scripts/power_figures.tcl

.PHONY: power-mode-b power-grade power-calibrate power-workload-selftest
SIGNOFF_SCRIPTS += power-mode-b power-grade power-calibrate power-workload-selftest

# ---------------------------------------------------------------------------
# Mode B: sign-off's power check in func_b on test=workload_b

MODE_B_CONFIG := signoff/petrolina_vbi_mode_b.toml
MODE_B_OUT := build/signoff/power_mode_b

power-mode-b:
	@$(call check_input,$(POWER_LAYOUT).def,$@)
	@echo "$@: sign-off's power check in func_b on test=workload_b, $(POWER_LAYOUT).def"
	@status=0; signoff run $(MODE_B_CONFIG) -j $(JOBS) --only power -D layout=$(POWER_LAYOUT) --out $(MODE_B_OUT) \
		|| status=1; \
	tclsh $(POWER_FIGURES) $(MODE_B_OUT)/report.json || status=1; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, see $(MODE_B_OUT)"; exit 1; fi; echo "$@: PASS"

# ---------------------------------------------------------------------------
# A workload that sign-off's power check cannot run, on the routed netlist with zero delay, at the
# typical corner on the sign-off extraction. The 180 MHz grade's test is a bench of its own, and
# the power check runs only the locked bench's runs.

WORKLOAD_DIR := build/power_workload
WORKLOAD_DEF ?= $(POWER_LAYOUT).def
WORKLOAD_NETLIST ?= $(POWER_LAYOUT).v
WORKLOAD_SPEF ?= $(POWER_RUN)/parasitics/typ_1p20V_25C.spef
WORKLOAD_SDC := constraints/petrolina_vbi.sdc
WORKLOAD_THREADS := 4
GRADE_BENCH ?= tests/grade/grade_tb.sv

# The calibration runs the locked bench's test=workload_a at 150 MHz with release 1.2's constraints,
# against the figures of the sign-off run that POWER_RUN names
CALIBRATE_COMMIT := c31bf03
CALIBRATE_TOLERANCE_PCT := 1.0

GRADE_ACTIVITY := $(WORKLOAD_DIR)/grade/activity.vcd
CALIBRATE_SAIF := $(WORKLOAD_DIR)/calibrate/activity.saif
CALIBRATE_SDC := $(WORKLOAD_DIR)/calibrate/release_1_2.sdc

# $(call workload_files,NAME,BENCH FILES): the netlist, the kit's models without specify blocks and a bench
workload_files = mkdir -p $(WORKLOAD_DIR)/$(1) && \
	{ echo "+nospecify"; for file in $(CHECK_KIT_MODELS) $(WORKLOAD_NETLIST) tests/netlist/bondpad_70x70.v \
		$(CHECK_BENCH_MODELS) $(2); do echo $$file; done; } > $(WORKLOAD_DIR)/$(1)/files.f

# $(call workload_verdict,LOG,STATUS,ACTIVITY): pass on BENCH PASS, a clean exit and an activity file
workload_verdict = grep -E '^FIGURE ' $(1); \
	if [ $(2) -ne 0 ] || ! grep -q '^BENCH PASS$$' $(1) || grep -q '^BENCH FAIL' $(1); then \
		grep -E 'ERROR' $(1) | head -10; echo "$@: FAIL the workload failed (exit $(2)), see $(1)"; exit 1; fi; \
	test -s $(3).part || { echo "$@: FAIL the simulator wrote no activity"; exit 1; }; \
	mv $(3).part $(3)

# $(call workload_power,NAME,ACTIVITY,SCOPE,SDC,MODE): the power script, its log in NAME
workload_power = log=$(WORKLOAD_DIR)/$(1)/power.log; status=0; \
	POWER_DEF=$(abspath $(WORKLOAD_DEF)) POWER_SPEF=$(abspath $(WORKLOAD_SPEF)) POWER_ACTIVITY=$(abspath $(2)) \
	POWER_SCOPE=$(3) POWER_SDC=$(abspath $(4)) POWER_MODE=$(5) \
	$(POWER_TOOL) -threads $(WORKLOAD_THREADS) -no_splash -exit scripts/power_workload.tcl > $$log 2>&1 || status=1; \
	grep -E '^power_workload:|^  (group|total|sequential|combinational|clock|macro|pad) ' $$log; \
	if [ $$status -ne 0 ] || grep -q 'power_workload: FAIL' $$log || ! grep -q 'power_workload: done' $$log; then \
		echo "$@: FAIL, see $$log"; exit 1; fi

# The grade's test writes the VCD of the flat netlist's top level from its first block to its last
# record. The simulator's own SAIF output runs this bench at a small fraction of its speed.
$(GRADE_ACTIVITY): $(WORKLOAD_NETLIST) $(GRADE_BENCH)
	@$(call check_input,$(GRADE_BENCH),$@)
	@$(call workload_files,grade,$(GRADE_BENCH))
	@test -n '$(value run_sim)' || { echo "$@: FAIL the tools include defines no run_sim"; exit 1; }
	@echo "$@: grade_tb on $(WORKLOAD_NETLIST), clk_a at 5.555 ns"
	@log=$(WORKLOAD_DIR)/grade/run.log; status=0; rm -f $@ $@.part; \
	$(call run_sim,$(WORKLOAD_DIR)/grade/files.f,grade_tb,1,+vcd=$@.part +vcd_depth=1,$$log) || status=$$?; \
	$(call workload_verdict,$$log,$$status,$@)

$(CALIBRATE_SAIF): $(WORKLOAD_NETLIST)
	@$(call workload_files,calibrate,tb/petrolina_tb.sv)
	@test -n '$(value run_sim_activity)' || { echo "$@: FAIL the tools include defines no run_sim_activity"; exit 1; }
	@echo "$@: test=workload_a on $(WORKLOAD_NETLIST), clk_a at 6.666 ns"
	@log=$(WORKLOAD_DIR)/calibrate/run.log; status=0; rm -f $@ $@.part; \
	$(call run_sim_activity,$(WORKLOAD_DIR)/calibrate/files.f,petrolina_tb,1,+test=workload_a +period_ns=6.666,petrolina_tb.dut,$@.part,$$log) \
		|| status=$$?; \
	$(call workload_verdict,$$log,$$status,$@)

$(CALIBRATE_SDC):
	@mkdir -p $(dir $@)
	git show $(CALIBRATE_COMMIT):$(WORKLOAD_SDC) > $@.part && mv $@.part $@

# The 180 MHz grade's targets: the chip and its clock network at typical
GRADE_POWER_MW := 160
GRADE_CLOCK_POWER_MW := 48

power-grade: $(GRADE_ACTIVITY)
	@$(call check_input,$(WORKLOAD_SPEF),$@)
	@echo "$@: func_a at typical, $(WORKLOAD_DEF), activity $(GRADE_ACTIVITY)"
	@export POWER_MAX_MW=$(GRADE_POWER_MW) CLOCK_POWER_MAX_MW=$(GRADE_CLOCK_POWER_MW); \
		$(call workload_power,grade,$(GRADE_ACTIVITY),grade_tb/dut,$(WORKLOAD_SDC),func_a)
	@echo "$@: PASS"

power-calibrate: $(CALIBRATE_SAIF) $(CALIBRATE_SDC)
	@$(call check_input,$(WORKLOAD_SPEF),$@)
	@$(call check_input,$(POWER_RUN)/report.json,$@)
	@echo "$@: func_a at typical, $(WORKLOAD_DEF), activity $(CALIBRATE_SAIF), against $(POWER_RUN)"
	@$(call workload_power,calibrate,$(CALIBRATE_SAIF),petrolina_tb/dut,$(CALIBRATE_SDC),func_a)
	@tclsh $(POWER_FIGURES) $(POWER_RUN)/report.json $(WORKLOAD_DIR)/calibrate/power.log $(CALIBRATE_TOLERANCE_PCT) \
		|| { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# Self-tests: an activity file that sets nothing, the 150 MHz workload against the 180 MHz constraints,
# and a sign-off report without a power check
power-workload-selftest: $(CALIBRATE_SAIF)
	@$(call check_input,$(WORKLOAD_DEF),$@)
	@$(call check_input,$(WORKLOAD_SPEF),$@)
	@mkdir -p $(WORKLOAD_DIR)/selftest
	@printf '(SAIFILE\n(SAIFVERSION "2.0")\n(TIMESCALE 1 ps)\n(DURATION 1000000)\n(INSTANCE petrolina_tb\n(INSTANCE dut\n)\n)\n)\n' \
		> $(WORKLOAD_DIR)/selftest/empty.saif
	@log=$(WORKLOAD_DIR)/selftest/empty.log; status=0; \
	POWER_DEF=$(abspath $(WORKLOAD_DEF)) POWER_SPEF=$(abspath $(WORKLOAD_SPEF)) \
		POWER_ACTIVITY=$(abspath $(WORKLOAD_DIR)/selftest/empty.saif) POWER_SDC=$(abspath $(WORKLOAD_SDC)) \
		$(POWER_TOOL) -threads $(WORKLOAD_THREADS) -no_splash -exit scripts/power_workload.tcl > $$log 2>&1 || status=$$?; \
	grep "power_workload: FAIL" $$log; \
	$(call expect_fault,power-workload,$$log,$$status,FAIL the activity file has no net in scope)
	@log=$(WORKLOAD_DIR)/selftest/period.log; status=0; \
	POWER_DEF=$(abspath $(WORKLOAD_DEF)) POWER_SPEF=$(abspath $(WORKLOAD_SPEF)) \
		POWER_ACTIVITY=$(abspath $(CALIBRATE_SAIF)) POWER_SDC=$(abspath $(WORKLOAD_SDC)) \
		$(POWER_TOOL) -threads $(WORKLOAD_THREADS) -no_splash -exit scripts/power_workload.tcl > $$log 2>&1 || status=$$?; \
	grep "power_workload: FAIL" $$log; \
	$(call expect_fault,power-workload,$$log,$$status,FAIL the workload runs clk_a at 6.666 ns)
	@echo '{"verdict": "PARTIAL", "checks": {}}' > $(WORKLOAD_DIR)/selftest/report.json
	@log=$(WORKLOAD_DIR)/selftest/figures.log; status=0; \
	tclsh $(POWER_FIGURES) $(WORKLOAD_DIR)/selftest/report.json > $$log 2>&1 || status=$$?; \
	grep "power_figures: FAIL" $$log; \
	$(call expect_fault,power-figures,$$log,$$status,FAIL .* has no power check)
