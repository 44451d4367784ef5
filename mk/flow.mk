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
# files or the words change, so that a stage is redone on content, never on dates. The
# temporary file carries the shell's process number, because CI's parallel steps can hash
# the same stage at once.
input_hash = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3) $(TOOL_VERSIONS)'; } | sha256sum > $(1).new.$$$$ && \
	if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); echo "$(1): inputs changed"; fi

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
	@$(call input_hash,$@,$(PNR_DIR)/1_floorplan.def $(FLOW_SDC) flow/place.tcl flow/macro_pins.tcl flow/scan_stitch.tcl flow/fanout_trees.tcl $(FLOW_COMMON),)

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

# Nets between the blocks and across cut lines of the placed design, or of the database
# that CONNECTIVITY_DB names, written to CONNECTIVITY_REPORTS
CONNECTIVITY_REPORTS ?= $(PNR_DIR)/reports
.PHONY: connectivity
connectivity:
	@mkdir -p $(CONNECTIVITY_REPORTS)
	@CONNECTIVITY_REPORTS=$(abspath $(CONNECTIVITY_REPORTS)) $(FLOW_ENV) \
		$(call run_pnr,scripts/connectivity.tcl,$(CONNECTIVITY_REPORTS)/connectivity.log)
	@grep -E "^connectivity: (cut|worst|wrote)" $(CONNECTIVITY_REPORTS)/connectivity.log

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
	@$(call input_hash,$@,$(PLACED_DEF) $(FLOW_SDC) flow/cts.tcl flow/shift_hold.tcl flow/corners.tcl $(FLOW_COMMON),)

$(PNR_DIR)/3_cts.def: $(PNR_DIR)/3_cts.sha256
	@echo "cts: start"
	@$(FLOW_ENV) $(call run_pnr,flow/cts.tcl,$(PNR_DIR)/3_cts.log)
	@grep -E "^(cts: (core|branch|after)|utilization:)|^worst slack|^tns" $(PNR_DIR)/3_cts.log
	@echo "shift_hold: start"
	@$(FLOW_ENV) $(call run_pnr,flow/shift_hold.tcl,$(PNR_DIR)/3_cts_shift.log)
	@grep -E "^(shift_hold: (before|after)|utilization:)|^worst slack|^tns" $(PNR_DIR)/3_cts_shift.log

# Global and detailed routing, which stops after global routing while it overflows
.PHONY: route finish gds
route: $(PNR_DIR)/4_route.def

$(PNR_DIR)/4_route.sha256: $(PNR_DIR)/3_cts.def flow-hashes
	@$(call input_hash,$@,$(PNR_DIR)/3_cts.def $(FLOW_SDC) flow/route.tcl flow/corners.tcl $(FLOW_COMMON),)

$(PNR_DIR)/4_route.def: $(PNR_DIR)/4_route.sha256
	@echo "route: start"
	@$(FLOW_ENV) $(call run_pnr,flow/route.tcl,$(PNR_DIR)/4_route.log)
	@grep -E "^route:|^worst slack|^tns" $(PNR_DIR)/4_route.log

# Filler cells, on the layout of the routed ECO
finish: $(FINAL_DEF)

$(FINAL_DEF): $(PNR_DIR)/4_eco.def flow/finish.tcl
	@echo "finish: start"
	@$(FLOW_ENV) $(call run_pnr,flow/finish.tcl,$(PNR_DIR)/5_final.log)
	@grep -E "^(finish|utilization):" $(PNR_DIR)/5_final.log

# Merge the kit's cell, pad and SRAM layouts into the routed design, add the seal ring
# around the die, then fill every layer to the density rules
KLAYOUT ?= klayout
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(FLOW_PLATFORM)/lef/sg13g2_io.lef \
	$(FLOW_PLATFORM)/lef/bondpad_70x70.lef $(FLOW_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(FLOW_PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
BONDPAD_GDS := $(PNR_DIR)/bondpad_70x70.gds
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
	$(BONDPAD_GDS) \
	$(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
		$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)

gds: $(FINAL_GDS)

# The bond pad's layout behind the platform's 70 x 70 um abstract: the kit's bondpad cell with
# a 7 um exit band towards the I/O cell (see flow/bondpad.py)
$(BONDPAD_GDS): flow/bondpad.py
	@mkdir -p $(dir $@)
	@PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r flow/bondpad.py -rd output=$@ \
		> $(PNR_DIR)/bondpad.log 2>&1 && test -s $@ || { tail -5 $(PNR_DIR)/bondpad.log; rm -f $@; exit 1; }
	@grep "^bondpad:" $(PNR_DIR)/bondpad.log

$(FINAL_GDS): $(FINAL_DEF) $(BONDPAD_GDS) flow/gds_merge.py flow/fill.py
	@echo "gds: merge"
	@$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(FINAL_DEF) -rd output=$(PNR_DIR)/5_final_core.gds \
		-rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd map_file=$(FLOW_PLATFORM)/sg13g2.map \
		-rd top=petrolina_vbi > $(PNR_DIR)/5_final_gds.log 2>&1 || { tail -5 $(PNR_DIR)/5_final_gds.log; exit 1; }
	@grep "^gds_merge:" $(PNR_DIR)/5_final_gds.log
	@echo "gds: seal ring"
	@die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(FINAL_DEF)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$$die -rd height=$$die -rd input=$(PNR_DIR)/5_final_core.gds -rd output=$(PNR_DIR)/5_final_seal.gds \
		>> $(PNR_DIR)/5_final_gds.log 2>&1 && test -s $(PNR_DIR)/5_final_seal.gds || { tail -5 $(PNR_DIR)/5_final_gds.log; exit 1; }
	@rm -f $(PNR_DIR)/5_final_core.gds
	@echo "gds: fill"
	@$(KLAYOUT) -zz -r flow/fill.py -rd input=$(PNR_DIR)/5_final_seal.gds -rd output=$@ -rd threads=4 \
		>> $(PNR_DIR)/5_final_gds.log 2>&1 && test -s $@ || { tail -5 $(PNR_DIR)/5_final_gds.log; rm -f $@; exit 1; }
	@grep "^fill:" $(PNR_DIR)/5_final_gds.log
	@rm -f $(PNR_DIR)/5_final_seal.gds
	@echo "gds: wrote $@"

# Picture of the final layout for the README
$(PNR_DIR)/5_final.png: $(FINAL_GDS) flow/layout_picture.py
	@$(KLAYOUT) -zz -r flow/layout_picture.py -rd gds_file=$(FINAL_GDS) -rd layer_file=$(FLOW_PLATFORM)/sg13g2.lyp \
		-rd output=$@ -rd size=1000 > $(PNR_DIR)/5_final_picture.log 2>&1 || { tail -5 $(PNR_DIR)/5_final_picture.log; exit 1; }
	@grep "^layout_picture:" $(PNR_DIR)/5_final_picture.log
