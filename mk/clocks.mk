# Clock figures of the final layout on the flow's extraction beside sign-off's

FLOW_CLOCK_DIR := build/checks_flow
SIGNOFF_CLOCK_LOGS := build/checks/clock_tree
AGREEMENT_PCT := 3.0
AGREEMENT_SKEW_NS := 0.030

.PHONY: clock-flow-extraction clock-agreement clock-agreement-selftest

SIGNOFF_SCRIPTS += clock-agreement clock-agreement-selftest

# Run the clock-tree check on the routed ECO's own extraction of each corner, without the port nets
clock-flow-extraction: $(FINAL_DEF)
	@mkdir -p $(FLOW_CLOCK_DIR)/parasitics
	@for pair in slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C; do \
		spef=$(PNR_DIR)/4_skew_$${pair%%:*}.spef; \
		test -s $$spef || { echo "$@: FAIL $$spef is missing"; exit 1; }; \
		cp $$spef $(FLOW_CLOCK_DIR)/parasitics/$${pair#*:}.spef; done
	@$(MAKE) --no-print-directory check-clock-tree CHECK_SPEF_DIR=$(FLOW_CLOCK_DIR)/parasitics CHECK_DIR=$(FLOW_CLOCK_DIR)

# Hold the latest insertion of each clock within 3 % and its skew within 30 ps on both extractions
clock-agreement: clock-flow-extraction
	@test -s $(SIGNOFF_CLOCK_LOGS)/func_a_slow_1p08V_125C.log || $(MAKE) --no-print-directory check-clock-tree
	@python3 scripts/clock_agreement.py $(FLOW_CLOCK_DIR)/clock_tree $(SIGNOFF_CLOCK_LOGS) \
		--insertion-pct $(AGREEMENT_PCT) --skew-ns $(AGREEMENT_SKEW_NS)

# Compare sign-off's figures with a copy whose latest insertions are 5 % later
clock-agreement-selftest:
	@test -s $(SIGNOFF_CLOCK_LOGS)/func_a_slow_1p08V_125C.log || $(MAKE) --no-print-directory check-clock-tree
	@rm -rf $(FLOW_CLOCK_DIR)/selftest && mkdir -p $(FLOW_CLOCK_DIR)/selftest
	@for log in $(SIGNOFF_CLOCK_LOGS)/*.log; do \
		python3 -c 'import re, sys; print(re.sub(r"to ([\d.]+) ns", lambda m: "to %.3f ns" % (1.05 * float(m.group(1))), open(sys.argv[1]).read()), end="")' \
			$$log > $(FLOW_CLOCK_DIR)/selftest/$$(basename $$log); done
	@status=0; python3 scripts/clock_agreement.py $(FLOW_CLOCK_DIR)/selftest $(SIGNOFF_CLOCK_LOGS) \
		> $(FLOW_CLOCK_DIR)/selftest.log 2>&1 || status=$$?; \
	$(call expect_fault,clock-agreement,$(FLOW_CLOCK_DIR)/selftest.log,$$status,clock_agreement: FAIL)
