# Release 1.1: the up_clk duty-cycle restore, an ECO on the routed and filled layout of release 1.0

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PNR := $(ECO_DIR)/pnr
ECO_RTL_PATCH := eco/up_clk_duty_rtl.patch
ECO_TEST_PATCH := eco/up_clk_duty_tests.patch
ECO_SDC := eco/up_clk_duty.sdc
ECO_NEW_RTL := clk_duty_restore.sv
ECO_RTL_FILES := $(RTL_FILES:rtl/%=$(ECO_SRC)/rtl/%) $(ECO_SRC)/rtl/$(ECO_NEW_RTL)
ECO_SYNTH := $(ECO_DIR)/synth/petrolina_vbi.v
ECO_CHECK_SDC := $(ECO_SRC)/constraints/petrolina_vbi.sdc
ECO_DEF := $(ECO_PNR)/6_eco.def
ECO_GDS := $(ECO_PNR)/6_eco.gds
ECO_CONFIG := signoff/petrolina_vbi_eco.toml

# Checks of release 1.0 that the ECO's layout passes through again, and the ECO's own
ECO_CHECK_VARS = CHECK_DEF=$(ECO_DEF) CHECK_GDS=$(ECO_GDS) CHECK_NETLIST=$(ECO_PNR)/6_eco.v \
	CHECK_SPEF_DIR=build/signoff/petrolina_vbi_eco/parasitics CHECK_DIR=$(ECO_DIR)/checks \
	RATE_TB=$(ECO_SRC)/tests/netlist/rate_switch_tb.sv PHASE_SCRIPT=$(ECO_SRC)/scripts/clock_phase.tcl
ECO_CHECKS := check-clock-tree check-hold-buffers check-tm2-spacing check-scan-shift check-xprop check-rate-switch
ECO_TIMED := check-rate-switch-slow check-rate-switch-fast
ECO_SCRIPTS := eco-checks eco-rate-switch-slow eco-rate-switch-fast eco-upstream-clock-slow eco-upstream-clock-fast \
	eco-upstream-clock-selftest eco-equivalence eco-views

.PHONY: eco-src eco-synth eco-layout eco-gds eco-equivalence eco-checks eco-views eco-signoff \
	$(ECO_TIMED:check-%=eco-%) eco-upstream-clock-slow eco-upstream-clock-fast eco-upstream-clock-selftest \
	eco-clock-flow-extraction eco-ci ci-eco

# ---------------------------------------------------------------------------
# Patched copy of the sources: RTL, the rate-switch testbench, the phase report and the constraints
# with the restore's own file after them

$(ECO_DIR)/src.sha256: flow-hashes
	@$(call input_hash,$@,$(RTL_FILES) tests/netlist/rate_switch_tb.sv scripts/clock_phase.tcl flow/settings.tcl \
		$(FLOW_SDC) $(ECO_SDC) $(ECO_RTL_PATCH) $(ECO_TEST_PATCH) mk/release.mk,)

$(ECO_SRC)/done: $(ECO_DIR)/src.sha256
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests/netlist $(ECO_SRC)/scripts $(ECO_SRC)/flow $(ECO_SRC)/constraints
	@cp -r rtl $(ECO_SRC)/rtl
	@cp tests/netlist/rate_switch_tb.sv $(ECO_SRC)/tests/netlist/
	@cp scripts/clock_phase.tcl $(ECO_SRC)/scripts/
	@cp flow/settings.tcl $(ECO_SRC)/flow/
	@patch -p1 -s -d $(ECO_SRC) < $(ECO_RTL_PATCH)
	@patch -p1 -s -d $(ECO_SRC) < $(ECO_TEST_PATCH)
	@cat $(FLOW_SDC) $(ECO_SDC) > $(ECO_CHECK_SDC)
	@test -s $(ECO_SRC)/rtl/$(ECO_NEW_RTL) || { echo "eco: FAIL the RTL patch adds no $(ECO_NEW_RTL)"; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = sorted(set(["$(ECO_SRC)/" + f if f.startswith("rtl/") else f for f in d["files"]] + ["$(ECO_SRC)/rtl/$(ECO_NEW_RTL)"]), \
			key=lambda f: (not f.endswith("vbi_pkg.sv"), f)); \
		json.dump(d, open("$(ECO_DIR)/design.json", "w"), indent=2)'
	@touch $@
	@echo "eco: patched sources in $(ECO_SRC)"

eco-src: $(ECO_SRC)/done

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the ECO's equivalence

eco-synth: $(ECO_SRC)/done
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)"

# ---------------------------------------------------------------------------
# Layout: the restore's cells placed and routed on release 1.0's final database, then its GDS

$(ECO_PNR)/6_eco.sha256: $(FINAL_DEF) flow-hashes
	@$(call input_hash,$@,$(FINAL_DEF) eco/up_clk_duty.tcl $(ECO_SDC) $(FLOW_SDC) flow/corners.tcl flow/extraction.tcl \
		$(FLOW_COMMON) mk/release.mk,)

$(ECO_DEF): $(ECO_PNR)/6_eco.sha256
	@echo "eco: layout from $(PNR_DIR)/5_final.odb"
	@ECO_START=$(CURDIR)/$(PNR_DIR)/5_final.odb ECO_OUT=$(CURDIR)/$(ECO_PNR) ECO_SDC=$(CURDIR)/$(ECO_SDC) $(FLOW_ENV) \
		$(call run_pnr,eco/up_clk_duty.tcl,$(ECO_PNR)/6_eco.log)
	@grep -E "^eco_duty:" $(ECO_PNR)/6_eco.log

eco-layout: $(ECO_DEF)

# Merge, seal ring and fill as for release 1.0, which the fill repeats outside the changed area
$(ECO_GDS): $(ECO_DEF) flow/gds_merge.py flow/fill.py
	@echo "eco: GDS merge"
	@$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(ECO_DEF) -rd output=$(ECO_PNR)/6_eco_core.gds \
		-rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd map_file=$(FLOW_PLATFORM)/sg13g2.map \
		-rd top=petrolina_vbi > $(ECO_PNR)/6_eco_gds.log 2>&1 || { tail -5 $(ECO_PNR)/6_eco_gds.log; exit 1; }
	@die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(ECO_DEF)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$$die -rd height=$$die -rd input=$(ECO_PNR)/6_eco_core.gds -rd output=$(ECO_PNR)/6_eco_seal.gds \
		>> $(ECO_PNR)/6_eco_gds.log 2>&1 && test -s $(ECO_PNR)/6_eco_seal.gds || { tail -5 $(ECO_PNR)/6_eco_gds.log; exit 1; }
	@rm -f $(ECO_PNR)/6_eco_core.gds
	@echo "eco: GDS fill"
	@$(KLAYOUT) -zz -r flow/fill.py -rd input=$(ECO_PNR)/6_eco_seal.gds -rd output=$@ -rd threads=4 \
		>> $(ECO_PNR)/6_eco_gds.log 2>&1 && test -s $@ || { tail -5 $(ECO_PNR)/6_eco_gds.log; rm -f $@; exit 1; }
	@rm -f $(ECO_PNR)/6_eco_seal.gds
	@echo "eco: wrote $@"

eco-gds: $(ECO_GDS)

# Picture of the ECO's layout for the README
$(ECO_PNR)/6_eco.png: $(ECO_GDS) flow/layout_picture.py
	@$(KLAYOUT) -zz -r flow/layout_picture.py -rd gds_file=$(ECO_GDS) -rd layer_file=$(FLOW_PLATFORM)/sg13g2.lyp \
		-rd output=$@ -rd size=1000 > $(ECO_PNR)/6_eco_picture.log 2>&1 || { tail -5 $(ECO_PNR)/6_eco_picture.log; exit 1; }
	@grep "^layout_picture:" $(ECO_PNR)/6_eco_picture.log

# ---------------------------------------------------------------------------
# Sign-off of the ECO, its equivalence with the patched RTL, and the project's own scripts

eco-signoff: $(ECO_GDS) eco-synth
	signoff run $(ECO_CONFIG) -j $(JOBS) --record

eco-equivalence: eco-synth $(ECO_DEF)
	@$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$(ECO_SYNTH) \
		RTL_FILES="$(ECO_RTL_FILES)" EQ_NETLIST=$(ECO_PNR)/6_eco.v EQ_DIR=$(realpath build)/equivalence_eco

# The clock-tree check reads the restore's constraint. The rate-switch runs do not: their phase
# report takes the AND's falling edge through the arc that the constraint turns off for timing.
eco-checks: $(ECO_GDS) eco-src
	@$(MAKE) --no-print-directory -k $(ECO_CHECKS) $(ECO_CHECKS:%=%-selftest) $(ECO_CHECK_VARS) CHECK_SDC=$(ECO_CHECK_SDC)

# The timed rate-switch runs, each with a stamp of the netlist, testbench and extraction it ran on
eco_rate_inputs = sha256sum $(ECO_PNR)/6_eco.v $(ECO_SRC)/tests/netlist/rate_switch_tb.sv \
	build/signoff/petrolina_vbi_eco/parasitics/$(RATE_CORNER_$(1)).spef 2>/dev/null | sha256sum

# The restore's AND must keep both arcs in the SDF: the one from A, which the timing constraint
# turns off, carries the falling edge.
$(ECO_TIMED:check-%=eco-%): eco-%: $(ECO_GDS) eco-src
	@status=0; $(MAKE) --no-print-directory check-$* $(ECO_CHECK_VARS) || status=$$?; \
	dir=$(ECO_DIR)/checks/check-$*; \
	if ! grep -A4 'INSTANCE u_core\\.u_clkrst\\.u_upclk_restore\\.u_and)' $$dir/*.sdf | grep -q 'IOPATH A X'; then \
		echo "$@: FAIL the SDF has no arc from A to X on the restore's AND"; status=1; fi; \
	$(call eco_rate_inputs,$(subst rate-switch-,,$*)) > $$dir/inputs.sha256; exit $$status

# The upstream half of each timed rate-switch run: every status record back and both phases of
# up_tx_clk at the pin at least 4.5 ns, read from the run's own verdict line. The run is made
# again only where its stamp differs from the present inputs.
eco-upstream-clock-slow eco-upstream-clock-fast: eco-upstream-clock-%: $(ECO_GDS) eco-src
	@dir=$(ECO_DIR)/checks/check-rate-switch-$*; \
	if [ "$$($(call eco_rate_inputs,$*))" != "$$(cat $$dir/inputs.sha256 2>/dev/null)" ]; then \
		$(MAKE) --no-print-directory eco-rate-switch-$* || true; fi; \
	test -s $$dir/run.log || { echo "$@: FAIL no run log in $$dir"; exit 1; }; \
	grep -E '^RATE UPSTREAM|phases at up_tx_clk pin' $$dir/run.log; \
	if grep -q '^RATE UPSTREAM PASS' $$dir/run.log; then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi

# Clock insertion and skew of the ECO's layout on the flow's own extraction, to set beside the
# figures that eco-checks gives on sign-off's. A figure over its limit is printed, not failed,
# because sign-off's extraction decides.
ECO_FLOW_SPEF := $(ECO_DIR)/flow_extraction
eco-clock-flow-extraction: $(ECO_DEF) eco-src
	@mkdir -p $(ECO_FLOW_SPEF)
	@for pair in slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C; do \
		cp $(ECO_PNR)/6_eco_routed_$${pair%%:*}.spef $(ECO_FLOW_SPEF)/$${pair#*:}.spef; done
	@$(MAKE) --no-print-directory check-clock-tree $(ECO_CHECK_VARS) CHECK_SDC=$(ECO_CHECK_SDC) \
		CHECK_SPEF_DIR=$(ECO_FLOW_SPEF) CHECK_DIR=$(ECO_DIR)/checks_flow_extraction || \
		echo "$@: some figure is over its limit on the flow's extraction, see above"

# Run the same upstream judgement on release 1.0's layout at the fast corner, whose up_tx_clk low
# phase of 4.487 ns at the pin must fail it
eco-upstream-clock-selftest: eco-src $(FINAL_GDS)
	@dir=$(ECO_DIR)/checks/selftest; $(MAKE) --no-print-directory check-rate-switch-fast CHECK_DEF=$(FINAL_DEF) \
		CHECK_NETLIST=$(PNR_DIR)/5_final.v CHECK_SPEF_DIR=build/signoff/petrolina_vbi/parasitics CHECK_DIR=$$dir \
		RATE_TB=$(ECO_SRC)/tests/netlist/rate_switch_tb.sv PHASE_SCRIPT=$(ECO_SRC)/scripts/clock_phase.tcl > /dev/null 2>&1; \
	log=$$dir/check-rate-switch-fast/run.log; status=1; grep -q '^RATE UPSTREAM PASS' $$log 2>/dev/null && status=0; \
	grep -E '^RATE UPSTREAM|up_tx_clk phases shorter' $$log; \
	$(call expect_fault,eco-upstream-clock-fast,$$log,$$status,RATE UPSTREAM FAIL)

eco-views: $(ECO_GDS) eco-src
	@$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO_DIR)/views VIEWS_DB=$(ECO_PNR)/6_eco.odb VIEWS_GDS=$(ECO_GDS) \
		VIEWS_SDC=$(ECO_CHECK_SDC) PIN_ORDER_DEF=$(ECO_DEF)

# ---------------------------------------------------------------------------
# CI: the ECO's layout on the flow's routed layout, its equivalence with the patched RTL and
# the frozen check against release 1.0

CI_EXTRA += ci-eco

eco-ci: eco-synth $(ECO_DEF)
	@$(MAKE) --no-print-directory eco-equivalence
	signoff run $(ECO_CONFIG) --only frozen --out build/signoff/eco-frozen

ci-eco: ci-route
	@$(call step,eco-ci,ci-route)
