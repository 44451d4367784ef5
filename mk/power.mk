# Power of the clock network and the core_clk stages of a final layout

POWER_STAGE ?= 5_final
POWER_DEF ?= build/pnr/$(POWER_STAGE).def
POWER_SIGNOFF_DIR ?= build/signoff/petrolina_vbi
POWER_SPEF ?= $(POWER_SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef
POWER_ACTIVITY ?= $(POWER_SIGNOFF_DIR)/activity/activity.tcl
POWER_MODE ?= func_a
POWER_DIR ?= build/power
POWER_THREADS := 4

# The layout tool puts the registers' internal power at 38.0 mW on R059 where sign-off's
# power check finds 70.0 mW, so the power report runs on OpenROAD, as that check does.
POWER_TOOL ?= openroad

.PHONY: clock-power clock-power-selftest

clock-power:
	@for file in $(POWER_DEF) $(POWER_SPEF) $(POWER_ACTIVITY); do \
		test -s $$file || { echo "$@: FAIL $$file is missing"; exit 1; }; done
	@mkdir -p $(POWER_DIR)
	@echo "$@: $(POWER_DEF), $(POWER_MODE), typical, activity $(POWER_ACTIVITY)"
	@set -o pipefail; status=0; POWER_DEF=$(abspath $(POWER_DEF)) POWER_SPEF=$(abspath $(POWER_SPEF)) \
		POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) POWER_SDC=$(CURDIR)/constraints/petrolina_vbi.sdc \
		POWER_MODE=$(POWER_MODE) $(POWER_TOOL) -threads $(POWER_THREADS) -no_splash -exit scripts/clock_power.tcl \
		2>&1 | tee $(POWER_DIR)/clock_power.log | grep -v -E '^\[(INFO|WARNING) ODB' || status=1; \
	if [ $$status -ne 0 ] || grep -q "clock_power: FAIL" $(POWER_DIR)/clock_power.log || \
		! grep -q "clock_power: done" $(POWER_DIR)/clock_power.log; then echo "$@: FAIL"; exit 1; fi

STAGES_DEF ?= $(POWER_DEF)
STAGES_SPEF ?= $(POWER_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
STAGES_MODE ?= func_a

.PHONY: clock-stages clock-stages-selftest

clock-stages:
	@for file in $(STAGES_DEF) $(STAGES_SPEF); do \
		test -s $$file || { echo "$@: FAIL $$file is missing"; exit 1; }; done
	@mkdir -p $(POWER_DIR)
	@echo "$@: $(STAGES_DEF), $(STAGES_MODE), slow"
	@set -o pipefail; status=0; STAGES_DEF=$(abspath $(STAGES_DEF)) STAGES_SPEF=$(abspath $(STAGES_SPEF)) \
		STAGES_SDC=$(CURDIR)/constraints/petrolina_vbi.sdc STAGES_MODE=$(STAGES_MODE) \
		$(PNR_TOOL) -threads $(POWER_THREADS) -no_splash -exit -log $(POWER_DIR)/clock_stages.log scripts/clock_stages.tcl \
		2>&1 | grep -v -E '^\[(INFO|WARNING) ODB|^read |^generated-by' || status=1; \
	if [ $$status -ne 0 ] || grep -q "clock_stages: FAIL" $(POWER_DIR)/clock_stages.log || \
		! grep -q "clock_stages: done" $(POWER_DIR)/clock_stages.log; then echo "$@: FAIL"; exit 1; fi

# Self-tests: an activity file that sets nothing, and a missing extraction
clock-power-selftest:
	@$(call check_input,$(POWER_DEF),$@)
	@mkdir -p $(POWER_DIR)/selftest
	@echo "namespace eval ::so {}" > $(POWER_DIR)/selftest/no_activity.tcl
	@log=$(POWER_DIR)/selftest/clock_power.log; status=0; \
	POWER_DEF=$(abspath $(POWER_DEF)) POWER_SPEF=$(abspath $(POWER_SPEF)) \
		POWER_ACTIVITY=$(abspath $(POWER_DIR)/selftest/no_activity.tcl) POWER_SDC=$(CURDIR)/constraints/petrolina_vbi.sdc \
		$(POWER_TOOL) -threads $(POWER_THREADS) -no_splash -exit scripts/clock_power.tcl > $$log 2>&1 || status=$$?; \
	grep "clock_power: FAIL" $$log; \
	$(call expect_fault,clock-power,$$log,$$status,FAIL activity file sets no activity)

clock-stages-selftest:
	@$(call check_input,$(STAGES_DEF),$@)
	@mkdir -p $(POWER_DIR)/selftest
	@log=$(POWER_DIR)/selftest/clock_stages.log; status=0; \
	STAGES_DEF=$(abspath $(STAGES_DEF)) STAGES_SPEF=$(abspath $(POWER_DIR)/selftest/missing.spef) \
		STAGES_SDC=$(CURDIR)/constraints/petrolina_vbi.sdc \
		$(PNR_TOOL) -threads $(POWER_THREADS) -no_splash -exit -log $$log scripts/clock_stages.tcl > /dev/null 2>&1 || status=$$?; \
	grep "clock_stages: FAIL" $$log; \
	$(call expect_fault,clock-stages,$$log,$$status,FAIL slow extraction .* is missing)
