# Synthesis, floorplan and placement

FLOW_BUILD := build
SYNTH_DIR := $(FLOW_BUILD)/synth
PNR_DIR := $(FLOW_BUILD)/pnr
LINKS ?= 24
RTL_FILES := rtl/vbi_pkg.sv $(filter-out rtl/vbi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := constraints/petrolina_vbi.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl tools/tools.mk tools/pnr_hooks.tcl mk/flow.mk
FLOW_ENV := BUILD_DIR=$(CURDIR)/$(FLOW_BUILD) NETLIST=$(CURDIR)/$(SYNTH_NETLIST) FLOW_SDC=$(if $(FLOW_SDC),$(CURDIR)/$(FLOW_SDC)) SDC_MODE=flow

# $(call input_hash,HASH_FILE,FILES,WORDS): rewrite the hash file only when the content of the
# files or the words change, so that a stage is redone on content, never on dates.
input_hash = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3) $(TOOL_VERSIONS)'; } | sha256sum > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi

.PHONY: synth floorplan place cts pictures check-floorplan timing-place flow-hashes

synth: $(SYNTH_NETLIST)
floorplan: $(PNR_DIR)/1_floorplan.def
place: $(PLACED_DEF)

# Synthesis
$(SYNTH_DIR)/inputs.sha256: flow-hashes
	@$(call input_hash,$@,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl,LINKS=$(LINKS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) files, LINKS=$(LINKS)"
	@SDC_MODE=flow $(call run_synth,$(SYNTH_DIR),$(or $(FLOW_SDC),-),$(LINKS),$(RTL_FILES),$(SYNTH_DIR)/synth.log)
	@tail -3 $(SYNTH_DIR)/area_by_unit.txt

# Floorplan, pad ring, scan flops and power grid
$(PNR_DIR)/1_floorplan.sha256: $(SYNTH_NETLIST) flow-hashes
	@$(call input_hash,$@,$(SYNTH_NETLIST) $(FLOW_SDC) flow/floorplan.tcl flow/pads.tcl flow/regions.tcl \
		flow/scan_insert.tcl flow/pdn.tcl $(FLOW_COMMON),)

$(PNR_DIR)/1_floorplan.def: $(PNR_DIR)/1_floorplan.sha256
	@echo "floorplan: start"
	@$(FLOW_ENV) $(call run_pnr,flow/floorplan.tcl,$(PNR_DIR)/1_floorplan.log)
	@grep -E "^(pads|scan|utilization):" $(PNR_DIR)/1_floorplan.log

# Global placement, scan stitching and detailed placement
$(PNR_DIR)/2_place.sha256: $(PNR_DIR)/1_floorplan.def flow-hashes
	@$(call input_hash,$@,$(PNR_DIR)/1_floorplan.def $(FLOW_SDC) flow/place.tcl flow/scan_stitch.tcl flow/fanout_trees.tcl $(FLOW_COMMON),)

$(PLACED_DEF): $(PNR_DIR)/2_place.sha256
	@echo "place: start"
	@$(FLOW_ENV) $(call run_pnr,flow/place.tcl,$(PNR_DIR)/2_place.log)
	@grep -E "^(scan|place|utilization):|^worst slack|^tns" $(PNR_DIR)/2_place.log

# Pictures of each stage that exists
pictures:
	@for stage in 1_floorplan 2_place; do \
		if [ -f $(PNR_DIR)/$$stage.def ]; then \
			echo "pictures: $$stage"; \
			PICTURE_STAGE=$$stage BUILD_DIR=$(CURDIR)/$(FLOW_BUILD) $(call run_view,flow/picture.tcl,$(PNR_DIR)/$$stage.picture.log); \
		fi; \
	done

# Hold the placed design and the settings to the floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	@CHECK_DEF=$(CURDIR)/$(PLACED_DEF) $(FLOW_ENV) $(call run_pnr,scripts/check_floorplan.tcl,$(PNR_DIR)/check_floorplan.log); \
		status=$$?; grep -E "^check_floorplan:" $(PNR_DIR)/check_floorplan.log; exit $$status

flow-hashes:

# Slack of the placed design in one sign-off mode: make timing-place TIMING_MODE=func_a
TIMING_MODE ?= func_a
timing-place: $(PLACED_DEF)
	@TIMING_STAGE=2_place $(FLOW_ENV) SDC_MODE=$(TIMING_MODE) \
		$(call run_pnr,flow/timing.tcl,$(PNR_DIR)/2_place_$(TIMING_MODE).log)
	@grep -E "^(timing:|worst slack|tns)" $(PNR_DIR)/2_place_$(TIMING_MODE).log

# Clock tree, setup and hold repair
cts: $(PNR_DIR)/3_cts.def

$(PNR_DIR)/3_cts.sha256: $(PLACED_DEF) flow-hashes
	@$(call input_hash,$@,$(PLACED_DEF) $(FLOW_SDC) flow/cts.tcl $(FLOW_COMMON),)

$(PNR_DIR)/3_cts.def: $(PNR_DIR)/3_cts.sha256
	@echo "cts: start"
	@$(FLOW_ENV) $(call run_pnr,flow/cts.tcl,$(PNR_DIR)/3_cts.log)
	@grep -E "^(cts|utilization):|^worst slack|^tns" $(PNR_DIR)/3_cts.log
