# Mode A workload of the 180 MHz grade, on the RTL and on the routed netlist

GRADE_TB := tests/grade/grade_tb.sv
GRADE_DIR := build/grade
GRADE_NETLIST ?= $(CHECK_NETLIST)
GRADE_SEED ?= 1

# Switching activity for power. Give GRADE_VCD a file name, and the run dumps the dut into it from
# the first block to the last record, the times that its FIGURE lines activity_start_ns and
# activity_end_ns give (VCD time in ps). The routed netlist is one flat module, so its dump keeps
# to the top level (depth 1), which holds every net and port. Run one target at a time with it.
#   make grade-netlist GRADE_VCD=build/grade/netlist/activity.vcd
GRADE_VCD ?=
GRADE_VCD_DEPTH_rtl := 0
GRADE_VCD_DEPTH_netlist := 1

# Values of the 150 MHz grade, which the self-test programs at 5.555 ns: first TIMING0 and TIMING1,
# then the flywheel alone
GRADE_150_TIMING := +flywheel_len=7500 +flywheel_margin=75 +turnaround=150 +timeout=600 +arrive=150
GRADE_150_FLYWHEEL := +flywheel_len=7500 +flywheel_margin=75

.PHONY: grade-rtl grade-netlist grade-selftest
SIGNOFF_SCRIPTS += grade-rtl grade-netlist grade-selftest

# $(call grade_files,NAME,FIRST LINES,DESIGN FILES): write the file list of a run
grade_files = mkdir -p $(GRADE_DIR)/$(1) && \
	{ echo "$(2)"; for file in $(3) $(CHECK_BENCH_MODELS) $(GRADE_TB); do echo $$file; done; } \
	> $(GRADE_DIR)/$(1)/files.f

# $(call grade_run,NAME,PLUSARGS): simulate, show the figures and the first errors
grade_run = test -n '$(value run_sim)' || { echo "$@: FAIL the tools include defines no run_sim"; exit 1; }; \
	log=$(GRADE_DIR)/$(1)/run.log; start=$$(date +%s); status=0; \
	$(if $(findstring +vcd=,$(2)),rm -f $(GRADE_VCD);) \
	$(call run_sim,$(GRADE_DIR)/$(1)/files.f,grade_tb,$(GRADE_SEED),$(2),$$log) || status=$$?; \
	echo "$@: simulated in $$(( $$(date +%s) - start )) s"; \
	grep -E '^FIGURE ' $$log; \
	grep -E 'ERROR' $$log | head -20

# $(call grade_verdict,NAME): pass on BENCH PASS with a clean exit, and a dump where one was asked for
grade_verdict = verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tr '\n' ' '); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS " ]; then \
		echo "$@: FAIL (exit $$status), see $$log"; exit 1; fi; \
	$(if $(GRADE_VCD),test -s $(GRADE_VCD) || { echo "$@: FAIL no dump in $(GRADE_VCD)"; exit 1; }; \
		echo "$@: activity in $(GRADE_VCD)";) \
	echo "$@: PASS"

grade_vcd_args = $(if $(GRADE_VCD),+vcd=$(GRADE_VCD) +vcd_depth=$(GRADE_VCD_DEPTH_$(1)))

grade-rtl:
	@$(call grade_files,rtl,+define+FUNCTIONAL,$(KIT_MODELS) $(BENCH_RTL))
	@echo "$@: grade_tb on the RTL, clk_a at 5.555 ns"; \
	$(call grade_run,rtl,$(call grade_vcd_args,rtl)); \
	$(call grade_verdict,rtl)

# The netlist runs on the kit's cell and SRAM models without their specify blocks, so with zero delay
grade-netlist:
	@$(call check_input,$(GRADE_NETLIST),$@)
	@$(call grade_files,netlist,+nospecify,$(CHECK_KIT_MODELS) $(GRADE_NETLIST) tests/netlist/bondpad_70x70.v)
	@echo "$@: grade_tb on $(GRADE_NETLIST), clk_a at 5.555 ns"; \
	$(call grade_run,netlist,$(call grade_vcd_args,netlist)); \
	$(call grade_verdict,netlist)

# With the 150 MHz grade's values every reply syncs after its window, so every link is retried and no
# module is summed. With its flywheel alone the flywheel cycle starts 8.4 us early.
grade-selftest:
	@$(call grade_files,selftest_timing,+define+FUNCTIONAL,$(KIT_MODELS) $(BENCH_RTL))
	@echo "$@: grade_tb on the RTL with the 150 MHz grade's TIMING0 and TIMING1"; \
	$(call grade_run,selftest_timing,$(GRADE_150_TIMING)); \
	$(call expect_fault,grade,$$log,$$status,received 2 command frames)
	@$(call grade_files,selftest_flywheel,+define+FUNCTIONAL,$(KIT_MODELS) $(BENCH_RTL))
	@echo "$@: grade_tb on the RTL with the 150 MHz grade's flywheel length and margin"; \
	$(call grade_run,selftest_flywheel,$(GRADE_150_FLYWHEEL)); \
	$(call expect_fault,grade,$$log,$$status,link 0.s command ends)
