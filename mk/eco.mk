# Routed ECO, between routing and finish: hold, slew and capacitance repaired on the
# extracted layout, with only the touched nets routed again

# The layout folder as the flow's fragment names it, since make reads this file first
FLOW_BUILD ?= build
PNR_DIR ?= $(FLOW_BUILD)/pnr

.PHONY: eco
eco: $(PNR_DIR)/4_eco.def

$(PNR_DIR)/4_eco.sha256: $(PNR_DIR)/4_route.def flow-hashes
	@$(call input_hash,$@,$(PNR_DIR)/4_route.def $(FLOW_SDC) flow/eco.tcl flow/corners.tcl mk/eco.mk $(FLOW_COMMON),)

$(PNR_DIR)/4_eco.def: $(PNR_DIR)/4_eco.sha256
	@echo "eco: start"
	@$(FLOW_ENV) $(call run_pnr,flow/eco.tcl,$(PNR_DIR)/4_eco.log)
	@grep -E "^eco:" $(PNR_DIR)/4_eco.log
