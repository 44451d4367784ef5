# Tests of four RTL rules on the RTL, at LINKS = 24 and 32, clk_a at 5.555 ns with the 180 MHz values
#   defect-queue_window   a window write to the command queue reaches only a later flywheel cycle
#   defect-spi_ready      a read that the core does not answer returns ready 0 and data 0
#   defect-rx_quiet       a status frame ends only after 15 samples with no transition at all
#   defect-flywheel_seq   a flywheel cycle reports the seq of the block whose commands it sends
# Each runs tests/defects/NAME_tb.sv with the locked testbench's models. defect-selftest runs the same
# tests on the RTL of DEFECT_OLD_COMMIT, which breaks all four rules, and passes when each test fails
# there with its own message.

DEFECT_TESTS := queue_window spi_ready rx_quiet flywheel_seq
DEFECT_LINKS := 24 32
DEFECT_DIR := build/defects
DEFECT_SEED ?= 1
# RTL before the mends (release 1.3 as laid out in R076)
DEFECT_OLD_COMMIT := a0f9479
DEFECT_OLD_RTL := $(DEFECT_DIR)/old_rtl
# The line that each test prints when its rule is broken
DEFECT_FAULT_queue_window := ERROR queue_window: command from the window
DEFECT_FAULT_spi_ready := ERROR spi_ready: ready 1 without an answer
DEFECT_FAULT_rx_quiet := ERROR rx_quiet: good retry reply lost
DEFECT_FAULT_flywheel_seq := ERROR flywheel_seq: seq of the abandoned block

.PHONY: defects defect-selftest $(DEFECT_TESTS:%=defect-%)
SIGNOFF_SCRIPTS += $(DEFECT_TESTS:%=defect-%) defect-selftest

defects: $(DEFECT_TESTS:%=defect-%)

# $(call defect_files,RUN DIR,RTL FILES,TEST): write the file list of a run
defect_files = mkdir -p $(1) && \
	{ echo "+define+FUNCTIONAL"; for file in $(KIT_MODELS) $(2) $(CHECK_BENCH_MODELS) tests/defects/$(3)_tb.sv; \
		do echo $$file; done; } > $(1)/files.f

# $(call defect_run,RUN DIR,TEST,LINKS): simulate one run, its exit status in $$status and its log in $$log
defect_run = log=$(1)/run.log; start=$$(date +%s); status=0; \
	$(call run_sim,$(1)/files.f,$(2)_tb,$(DEFECT_SEED),$(call sim_top_param,LINKS=$(3)),$$log) || status=$$?; \
	echo "  LINKS=$(3): simulated in $$(( $$(date +%s) - start )) s"; \
	grep -E '^FIGURE ' $$log | sed 's/^/  /'; \
	grep -E 'ERROR' $$log | head -10 | sed 's/^/  /'

$(DEFECT_TESTS:%=defect-%): defect-%:
	@test -n '$(value run_sim)' || { echo "$@: FAIL the tools include defines no run_sim"; exit 1; }
	@test -s tests/defects/$*_tb.sv || { echo "$@: FAIL tests/defects/$*_tb.sv is missing"; exit 1; }
	@failed=0; for links in $(DEFECT_LINKS); do \
		dir=$(DEFECT_DIR)/$*/links$$links; $(call defect_files,$$dir,$(BENCH_RTL),$*); \
		$(call defect_run,$$dir,$*,$$links); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tr '\n' ' '); \
		if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS " ]; then \
			echo "$@: FAIL at LINKS=$$links (exit $$status), see $$log"; failed=1; fi; \
	done; [ $$failed -eq 0 ] || exit 1; echo "$@: PASS"

# The old RTL comes from the commit, so the self-test needs the repository's history
defect-selftest:
	@test -n '$(value run_sim)' || { echo "$@: FAIL the tools include defines no run_sim"; exit 1; }
	@rm -rf $(DEFECT_OLD_RTL) && mkdir -p $(DEFECT_OLD_RTL) && \
		git archive $(DEFECT_OLD_COMMIT) rtl | tar -x -C $(DEFECT_OLD_RTL) || \
		{ echo "$@: FAIL no RTL of commit $(DEFECT_OLD_COMMIT)"; exit 1; }
	@failed=0; old_rtl="$(DEFECT_OLD_RTL)/rtl/vbi_pkg.sv $$(ls $(DEFECT_OLD_RTL)/rtl/*.sv | grep -v '/vbi_pkg.sv$$' | sort)"; \
	for test in $(DEFECT_TESTS); do for links in $(DEFECT_LINKS); do \
		dir=$(DEFECT_DIR)/selftest/$$test/links$$links; $(call defect_files,$$dir,$$old_rtl,$${test}); \
		echo "$@: $$test on the RTL of $(DEFECT_OLD_COMMIT)"; \
		$(call defect_run,$$dir,$${test},$$links); \
		case $$test in \
			queue_window) words='$(DEFECT_FAULT_queue_window)';; spi_ready) words='$(DEFECT_FAULT_spi_ready)';; \
			rx_quiet) words='$(DEFECT_FAULT_rx_quiet)';; flywheel_seq) words='$(DEFECT_FAULT_flywheel_seq)';; \
			*) words='no message named';; esac; \
		if [ $$status -ne 0 ] && grep -q "$$words" $$log; then \
			echo "  $$test at LINKS=$$links failed on the old RTL, as it must"; \
		else echo "$@: FAIL $$test at LINKS=$$links did not catch the old RTL (exit $$status), see $$log"; failed=1; fi; \
	done; done; [ $$failed -eq 0 ] || exit 1; echo "$@: PASS"
