# Clock balance after the routed ECO, on the ECO's extraction read afresh

FLOW_BUILD ?= build
PNR_DIR ?= $(FLOW_BUILD)/pnr

.PHONY: skew
skew: $(PNR_DIR)/4_skew.def

$(PNR_DIR)/4_skew.sha256: $(PNR_DIR)/4_eco.def flow-hashes
	@$(call input_hash,$@,$(PNR_DIR)/4_eco.def $(FLOW_SDC) flow/eco_skew.tcl flow/corners.tcl mk/skew.mk $(FLOW_COMMON),)

$(PNR_DIR)/4_skew.def: $(PNR_DIR)/4_skew.sha256
	@echo "skew: start"
	@$(FLOW_ENV) $(call run_pnr,flow/eco_skew.tcl,$(PNR_DIR)/4_skew.log)
	@grep -E "^skew:" $(PNR_DIR)/4_skew.log

# The filler cells go into the balanced layout
$(FINAL_DEF): $(PNR_DIR)/4_skew.def
