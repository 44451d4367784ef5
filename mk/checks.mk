# Checks of the targets that the sign-off command does not measure

# Layout stage, views and reports that the checks read
CHECK_STAGE ?= 5_final
CHECK_DEF ?= build/pnr/$(CHECK_STAGE).def
CHECK_GDS ?= build/pnr/$(CHECK_STAGE).gds
CHECK_NETLIST ?= build/pnr/$(CHECK_STAGE).v
CHECK_SPEF_DIR ?= build/signoff/petrolina_vbi/parasitics
CHECK_SDC := constraints/petrolina_vbi.sdc
SCAN_REPORT ?= build/pnr/2_place.log
CHECK_DIR := build/checks
CHECK_THREADS := 3

# Targets from the requirements (Targets, Risks) and the kit's rule TM2.bR. The core_clk figures are
# release 1.2's goals, inside the requirements' 3.5 ns of insertion and 0.6 ns of skew, and the
# up_clk tree below the duty-cycle restore is held under 0.7 ns at fast, inside the plan's 0.8 ns.
CLOCK_INSERTION_NS := 3.2
CORE_SKEW_NS := 0.45
UP_SKEW_NS := 0.5
UP_TREE_FAST_NS := 0.7
HOLD_LIMIT_PCT := 2.0
# The resizer names each hold buffer hold<N>
HOLD_PREFIX ?= hold
TM2_WIDTH_UM := 5.0
TM2_SPACE_UM := 5.0
TM2_RUN_UM := 50.0
SCAN_CHAINS := 2
# Sign-off's clocks check holds register clock pins to 150 ps of slew at typical (its limit
# clock_slew_ps). The clock-tree check holds every clock gate's and macro's clock pin to the same.
CLOCK_PIN_SLEW_NS := 0.150
CLOCK_PIN_SLEW_CORNER := typ_1p20V_25C

CHECK_MODES := func_a func_b shift
CHECK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_KIT_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
CHECK_BENCH_MODELS := tb/vbi_tb_pkg.sv tb/submodule_model.sv tb/arm_model.sv tb/spi_master.sv
# Rate-switch testbench, phase report and SDF script
RATE_TB := tests/netlist/rate_switch_tb.sv
PHASE_SCRIPT := scripts/clock_phase.tcl
SDF_SCRIPT := scripts/write_sdf.tcl

# $(call check_layout,SCRIPT,LOG): run a layout script on the layout tool, its output in LOG
check_layout = $(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

# $(call check_files,NAME,NETLIST,TESTBENCH FILES): write the file list of a netlist simulation.
# The cells' specify blocks are left out, so the netlist runs on zero-delay models.
check_files = mkdir -p $(CHECK_DIR)/$(1) && \
	{ echo "+nospecify"; for file in $(CHECK_KIT_MODELS) $(2) tests/netlist/bondpad_70x70.v $(3); do echo $$file; done; } \
	> $(CHECK_DIR)/$(1)/files.f

# $(call check_input,FILE,CHECK): stop when an input is missing
check_input = test -s $(1) || { echo "$(2): FAIL $(1) is missing"; exit 1; }

# $(call expect_fault,CHECK,LOG,STATUS,WORDS): pass when the check failed on its bad input and said so
expect_fault = if [ $(3) -ne 0 ] && grep -q '$(4)' $(2); then echo "$(1)-selftest: the check failed on its bad input, as it must"; \
	else echo "$(1)-selftest: FAIL the check did not catch its bad input (exit $(3)), see $(2)"; exit 1; fi

.PHONY: checks checks-selftest check-clock-tree check-hold-buffers check-tm2-spacing check-scan-shift check-xprop \
	check-rate-switch check-clock-tree-selftest check-hold-buffers-selftest check-tm2-spacing-selftest \
	check-scan-shift-selftest check-xprop-selftest check-rate-switch-selftest ci-netlist-checks \
	check-multiplier check-multiplier-selftest check-frame-bound check-frame-bound-selftest \
	check-clock-pin-selftest ci-clock-pin-selftest

CHECKS := check-clock-tree check-hold-buffers check-tm2-spacing check-scan-shift check-xprop check-rate-switch \
	check-multiplier check-frame-bound check-pulse-width check-pad-ring-drc check-bondpad-drc
SIGNOFF_SCRIPTS += $(CHECKS) $(CHECKS:%=%-selftest)
CI_EXTRA += ci-netlist-checks

checks: $(CHECKS)

checks-selftest: $(CHECKS:%=%-selftest)

# ---------------------------------------------------------------------------
# Clock trees: insertion delay, skew and clock-path transition, each mode and corner, and the slew at
# every clock gate's and macro's clock pin at typical

CLOCK_ENV = CHECK_DEF=$(CURDIR)/$(CHECK_DEF) CHECK_SDC=$(CURDIR)/$(CHECK_SDC) CHECK_INSERTION_NS=$(CLOCK_INSERTION_NS) \
	CHECK_CORE_SKEW_NS=$(CORE_SKEW_NS) CHECK_UP_SKEW_NS=$(UP_SKEW_NS) CHECK_UP_TREE_NS=$(UP_TREE_FAST_NS) \
	CHECK_PIN_SLEW_NS=$(CLOCK_PIN_SLEW_NS) CHECK_PIN_SLEW_CORNER=$(CLOCK_PIN_SLEW_CORNER)

check-clock-tree:
	@$(call check_input,$(CHECK_DEF),$@)
	@mkdir -p $(CHECK_DIR)/clock_tree
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		log=$(CHECK_DIR)/clock_tree/$${mode}_$$corner.log; \
		echo "$@: $$mode at $$corner"; \
		$(CLOCK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$(CURDIR)/$(CHECK_SPEF_DIR)/$$corner.spef \
			$(call check_layout,scripts/clock_tree_check.tcl,$$log) || status=1; \
		grep -E '^clock_tree:' $$log || { echo "$@: FAIL no result in $$log"; tail -5 $$log; status=1; }; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; echo "$@: PASS"

check-clock-tree-selftest:
	@$(call check_input,$(CHECK_DEF),$@)
	@mkdir -p $(CHECK_DIR)/clock_tree
	@log=$(CHECK_DIR)/clock_tree/selftest_detour.log; status=0; \
	$(CLOCK_ENV) CHECK_MODE=func_a CHECK_CORNER=slow_1p08V_125C CHECK_SPEF= CHECK_ESTIMATE=1 \
		CHECK_EDIT=$(CURDIR)/tests/faults/clock_tree_detour.tcl \
		$(call check_layout,scripts/clock_tree_check.tcl,$$log) || status=$$?; \
	$(call expect_fault,check-clock-tree,$$log,$$status,FAIL core_clk \(skew\|insertion\))
	@log=$(CHECK_DIR)/clock_tree/selftest_slew.log; status=0; \
	$(CLOCK_ENV) CHECK_SDC=$(CURDIR)/tests/faults/clock_slew_limit.sdc CHECK_MODE=func_b CHECK_CORNER=slow_1p08V_125C \
		CHECK_SPEF=$(CURDIR)/$(CHECK_SPEF_DIR)/slow_1p08V_125C.spef \
		$(call check_layout,scripts/clock_tree_check.tcl,$$log) || status=$$?; \
	$(call expect_fault,check-clock-tree,$$log,$$status,FAIL transition)
	@log=$(CHECK_DIR)/clock_tree/selftest_up_tree.log; status=0; \
	$(CLOCK_ENV) CHECK_MODE=func_a CHECK_CORNER=fast_1p32V_m40C \
		CHECK_SPEF=$(CURDIR)/$(CHECK_SPEF_DIR)/fast_1p32V_m40C.spef CHECK_EDIT=$(CURDIR)/tests/faults/up_clk_tree_delay.tcl \
		$(call check_layout,scripts/clock_tree_check.tcl,$$log) || status=$$?; \
	$(call expect_fault,check-clock-tree,$$log,$$status,FAIL up_clk tree below the restore)
	@$(MAKE) --no-print-directory check-clock-pin-selftest

# The clock-pin slew limit on planted faults, on the typical extraction: one gate's and one macro's
# clock nets with every resistance and capacitance eight times over, then an open macro clock pin
# and a register clocked through an AND under a limit of 1 ps. The routed ECO's own extraction
# stands in where sign-off has not extracted the layout, as in CI. Each run reads a fresh copy,
# because the check extracts the layout itself from an extraction older than the layout, and the
# edited layout cannot be extracted.
CLOCK_PIN_SPEF = $(firstword $(wildcard $(CHECK_SPEF_DIR)/$(CLOCK_PIN_SLEW_CORNER).spef) $(PNR_DIR)/4_skew_typical.spef)
CLOCK_PIN_PLANTED := u_core.u_frec.g_rec[2].u_cg.u_icg/CLK u_core.u_sched.u_queue.u_macro/A_CLK
CLOCK_PIN_FAULT_DIR := $(CHECK_DIR)/clock_tree

check-clock-pin-selftest:
	@$(call check_input,$(CHECK_DEF),$@)
	@$(call check_input,$(CLOCK_PIN_SPEF),$@)
	@mkdir -p $(CLOCK_PIN_FAULT_DIR)
	@echo "$@: scaling the clock nets of $(CLOCK_PIN_PLANTED) in $(CLOCK_PIN_SPEF)"
	@$(CHECK_PYTHON) tests/faults/clock_net_scale.py $(CLOCK_PIN_SPEF) $(CLOCK_PIN_FAULT_DIR)/selftest_pin_slew.spef \
		--factor 200 $(CLOCK_PIN_PLANTED) || { echo "$@: FAIL no planted extraction"; exit 1; }
	@log=$(CLOCK_PIN_FAULT_DIR)/selftest_pin_slew.log; status=0; \
	$(CLOCK_ENV) CHECK_MODE=func_a CHECK_CORNER=$(CLOCK_PIN_SLEW_CORNER) \
		CHECK_SPEF=$(abspath $(CLOCK_PIN_FAULT_DIR)/selftest_pin_slew.spef) \
		$(call check_layout,scripts/clock_tree_check.tcl,$$log) || status=$$?; \
	grep -E 'FAIL (gate|macro) clock pin' $$log; \
	$(call expect_fault,check-clock-tree,$$log,$$status,FAIL gate clock pin u_core.u_frec.g_rec.2..u_cg.u_icg/CLK slew); \
	$(call expect_fault,check-clock-tree,$$log,$$status,FAIL macro clock pin u_core.u_sched.u_queue.u_macro/A_CLK slew)
	@rm -f $(CLOCK_PIN_FAULT_DIR)/selftest_pin_slew.spef
	@cp $(CLOCK_PIN_SPEF) $(CLOCK_PIN_FAULT_DIR)/selftest_pin_open.spef
	@log=$(CLOCK_PIN_FAULT_DIR)/selftest_pin_open.log; status=0; \
	$(CLOCK_ENV) CHECK_PIN_SLEW_NS=0.001 CHECK_MODE=func_a CHECK_CORNER=$(CLOCK_PIN_SLEW_CORNER) \
		CHECK_SPEF=$(abspath $(CLOCK_PIN_FAULT_DIR)/selftest_pin_open.spef) CHECK_EDIT=$(CURDIR)/tests/faults/clock_pin_open.tcl \
		$(call check_layout,scripts/clock_tree_check.tcl,$$log) || status=$$?; \
	grep -E 'FAIL (gate clock pin planted_gate|macro clock pin .*(figure|clock .slew))' $$log; \
	$(call expect_fault,check-clock-tree,$$log,$$status,FAIL gate clock pin planted_gate/A slew); \
	$(call expect_fault,check-clock-tree,$$log,$$status,FAIL macro clock pin u_core.u_sched.u_queue.u_macro/A_CLK \(has no slew figure\|carries no clock\))
	@rm -f $(CLOCK_PIN_FAULT_DIR)/selftest_pin_open.spef

CI_EXTRA += ci-clock-pin-selftest

ci-clock-pin-selftest: ci-route
	@$(call step,check-clock-pin-selftest,ci-route)

# ---------------------------------------------------------------------------
# Hold buffers: the cells that hold repair added, against the standard-cell area

HOLD_ENV = CHECK_DEF=$(CURDIR)/$(CHECK_DEF) CHECK_HOLD_PREFIX=$(HOLD_PREFIX) CHECK_HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT)

check-hold-buffers:
	@$(call check_input,$(CHECK_DEF),$@)
	@mkdir -p $(CHECK_DIR)/hold
	@status=0; $(HOLD_ENV) $(call check_layout,scripts/hold_buffer_check.tcl,$(CHECK_DIR)/hold/check.log) || status=1; \
	grep -E '^hold_buffers:' $(CHECK_DIR)/hold/check.log || { echo "$@: FAIL no result"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; echo "$@: PASS"

check-hold-buffers-selftest:
	@$(call check_input,$(CHECK_DEF),$@)
	@mkdir -p $(CHECK_DIR)/hold
	@log=$(CHECK_DIR)/hold/selftest.log; status=0; \
	$(HOLD_ENV) CHECK_EDIT=$(CURDIR)/tests/faults/hold_buffer_flood.tcl \
		$(call check_layout,scripts/hold_buffer_check.tcl,$$log) || status=$$?; \
	$(call expect_fault,check-hold-buffers,$$log,$$status,FAIL hold buffers take)

# ---------------------------------------------------------------------------
# TopMetal2 spacing beside wide lines, on the final GDS

CHECK_PYTHON := $(or $(PYTHON_EXE),python3)
TM2_ARGS = --width $(TM2_WIDTH_UM) --space $(TM2_SPACE_UM) --run $(TM2_RUN_UM)

check-tm2-spacing:
	@$(call check_input,$(CHECK_GDS),$@)
	@mkdir -p $(CHECK_DIR)/tm2
	@status=0; $(CHECK_PYTHON) scripts/tm2_spacing_check.py $(TM2_ARGS) --top petrolina_vbi $(CHECK_GDS) \
		> $(CHECK_DIR)/tm2/check.log 2>&1 || status=1; \
	grep -E '^tm2_spacing:' $(CHECK_DIR)/tm2/check.log | head -40; \
	grep -q '^tm2_spacing: \(PASS\|FAIL\)' $(CHECK_DIR)/tm2/check.log || { tail -5 $(CHECK_DIR)/tm2/check.log; status=1; }; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; echo "$@: PASS"

check-tm2-spacing-selftest:
	@mkdir -p $(CHECK_DIR)/tm2
	@$(CHECK_PYTHON) tests/faults/tm2_close_straps.py $(CHECK_DIR)/tm2/close_straps.gds
	@log=$(CHECK_DIR)/tm2/selftest.log; status=0; \
	$(CHECK_PYTHON) scripts/tm2_spacing_check.py $(TM2_ARGS) $(CHECK_DIR)/tm2/close_straps.gds > $$log 2>&1 || status=$$?; \
	$(call expect_fault,check-tm2-spacing,$$log,$$status,FAIL gap 4.000 um)

# ---------------------------------------------------------------------------
# The kit's rule decks inside and between the pad cells, on the pad ring cut out of the final GDS.
# Sign-off's drc takes the kit's pads as black boxes, so rules broken across abutting pads are
# judged here: the main deck and its extra rules (sg13g2_maximal), without density, which
# sign-off judges on the whole die. The band is the die's edge to the core (seal ring, bond pads,
# pads and the core margin, 330 um); the cut reaches 20 um further in.

PAD_RING_BAND_UM := 330
PAD_RING_HALO_UM := 20
PAD_RING_MP := 4
PAD_RING_DIR := $(CHECK_DIR)/pad_ring
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_IO_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds

# $(call pad_ring_drc,GDS,TOP,DIR,BAND,LOG): cut the band out of GDS, run the kit's decks on it and
# judge the markers; the exit status is the judge's, or the cut's or the decks' where they failed
pad_ring_drc = rm -rf $(3) && mkdir -p $(3) && \
	$(CHECK_PYTHON) scripts/pad_ring_drc.py cut $(1) --top $(2) --out $(3)/ring.gds --band $(4) \
		--halo $(PAD_RING_HALO_UM) > $(5) 2>&1 && \
	$(CHECK_PYTHON) $(KIT_DRC) --path=$(3)/ring.gds --topcell=$(2)_ring --run_dir=$(3)/run \
		--mp=$(PAD_RING_MP) --no_density > $(3)/decks.log 2>&1; \
	grep -E 'Violated rules|DRC Check (Passed|Failed)' $(3)/decks.log | sed 's/^.*| //' >> $(5); \
	$(CHECK_PYTHON) scripts/pad_ring_drc.py judge $(3)/ring.gds --run-dir $(3)/run --band $(4) \
		--deck full >> $(5) 2>&1

check-pad-ring-drc:
	@$(call check_input,$(CHECK_GDS),$@)
	@status=0; $(call pad_ring_drc,$(CHECK_GDS),petrolina_vbi,$(PAD_RING_DIR),$(PAD_RING_BAND_UM),$(PAD_RING_DIR).log) \
		|| status=1; \
	grep -E '^pad_ring_drc: (cut|wrote|halo|FAIL|PASS)|Violated|DRC Check' $(PAD_RING_DIR).log | head -40; \
	grep -q '^pad_ring_drc: PASS' $(PAD_RING_DIR).log || status=1; \
	grep -q 'DRC errors for maximum rule set' $(PAD_RING_DIR)/decks.log || \
		{ echo "$@: FAIL the extra rules (sg13g2_maximal) gave no count"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, see $(PAD_RING_DIR).log"; exit 1; fi; echo "$@: PASS"

# Bad input: the kit's VDD and IOVDD pads abutting other pads, as in release 1.3's pad ring (R081)
check-pad-ring-drc-selftest:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_PYTHON) tests/faults/pad_abut.py $(KIT_IO_GDS) $(CHECK_DIR)/pad_abut.gds
	@log=$(PAD_RING_DIR)_selftest.log; status=0; \
	$(call pad_ring_drc,$(CHECK_DIR)/pad_abut.gds,pad_abut,$(PAD_RING_DIR)_selftest,200,$$log) || status=$$?; \
	grep -E '^pad_ring_drc: FAIL' $$log | head -5; \
	$(call expect_fault,check-pad-ring-drc,$$log,$$status,FAIL Cnt.b: 82 markers)

ci-pad-ring-drc-selftest:
	@$(call step,check-pad-ring-drc-selftest)

CI_EXTRA += ci-pad-ring-drc-selftest
.PHONY: check-pad-ring-drc check-pad-ring-drc-selftest ci-pad-ring-drc-selftest

# The bond pad's layout (flow/bondpad.py) against the kit's pad rules (Pad.*, the main deck and
# its recommended rules in sg13g2_maximal), on a row of every pad kind that the chip uses, each
# with its bond pad as the pad script places it (tests/pad_sample.py). The other rules on the pads
# are judged on the chip's pad ring by check-pad-ring-drc. The self-test runs the same row with
# the flow platform's bond pad, whose TopVia2 stands under the passivation opening (Pad.kR).
PLATFORM_BONDPAD_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
BONDPAD_DIR := $(CHECK_DIR)/bondpad

# $(call bondpad_drc,BONDPAD GDS,DIR,LOG): the row with the given bond pad, the kit's decks, the judge
bondpad_drc = rm -rf $(2) && mkdir -p $(2) && \
	$(CHECK_PYTHON) tests/pad_sample.py $(KIT_IO_GDS) $(1) $(2)/pad_sample.gds > $(3) 2>&1 && \
	$(CHECK_PYTHON) $(KIT_DRC) --path=$(2)/pad_sample.gds --topcell=pad_sample --run_dir=$(2)/run \
		--mp=2 --no_density > $(2)/decks.log 2>&1; \
	grep -E 'Violated rules|DRC Check (Passed|Failed)' $(2)/decks.log | sed 's/^.*| //' >> $(3); \
	grep -q 'DRC errors for maximum rule set' $(2)/decks.log || echo "pad_ring_drc: FAIL the extra rules gave no count" >> $(3); \
	$(CHECK_PYTHON) scripts/pad_ring_drc.py judge $(2)/pad_sample.gds --run-dir $(2)/run --band 400 \
		--deck full --rule Pad. >> $(3) 2>&1

check-bondpad-drc:
	@$(MAKE) --no-print-directory $(BONDPAD_GDS)
	@mkdir -p $(CHECK_DIR)
	@status=0; $(call bondpad_drc,$(BONDPAD_GDS),$(BONDPAD_DIR),$(BONDPAD_DIR).log) || status=1; \
	grep -E '^pad_(sample|ring_drc): (wrote|other|FAIL|PASS)' $(BONDPAD_DIR).log | head -20; \
	if grep -q '^pad_ring_drc: FAIL' $(BONDPAD_DIR).log || ! grep -q '^pad_ring_drc: PASS' $(BONDPAD_DIR).log; then status=1; fi; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, see $(BONDPAD_DIR).log"; exit 1; fi; echo "$@: PASS"

check-bondpad-drc-selftest:
	@mkdir -p $(CHECK_DIR)
	@log=$(BONDPAD_DIR)_selftest.log; status=0; \
	$(call bondpad_drc,$(PLATFORM_BONDPAD_GDS),$(BONDPAD_DIR)_selftest,$$log) || status=$$?; \
	grep -E '^pad_ring_drc: FAIL' $$log | head -5; \
	$(call expect_fault,check-bondpad-drc,$$log,$$status,FAIL Pad.kR)

ci-bondpad-drc:
	@$(call step,check-bondpad-drc)

ci-bondpad-drc-selftest:
	@$(call step,check-bondpad-drc-selftest)


CI_EXTRA += ci-bondpad-drc ci-bondpad-drc-selftest
.PHONY: check-bondpad-drc check-bondpad-drc-selftest ci-bondpad-drc ci-bondpad-drc-selftest

# ---------------------------------------------------------------------------
# Netlist simulations: scan shift, four-state reset, rate switch

# $(call check_sim,NAME,TOP,NETLIST,TESTBENCH FILES,PLUSARGS,LINES SHOWN,VERDICT): simulate, show the result
# lines and pass on the testbench's verdict with a clean exit
check_sim = test -n '$(value run_sim)' || { echo "$(1): FAIL the tools include defines no run_sim"; exit 1; }; \
	$(call check_input,$(3),$(1)); \
	$(call check_files,$(1),$(3),$(4)); \
	echo "$(1): $(2) on $(3)"; status=0; \
	$(call run_sim,$(CHECK_DIR)/$(1)/files.f,$(2),1,$(5),$(CHECK_DIR)/$(1)/run.log) || status=$$?; \
	grep -E '$(6)' $(CHECK_DIR)/$(1)/run.log | head -40; \
	if [ $$status -ne 0 ] || ! grep -q '^$(7)' $(CHECK_DIR)/$(1)/run.log; then \
		echo "$(1): FAIL (exit $$status), see $(CHECK_DIR)/$(1)/run.log"; exit 1; fi; echo "$(1): PASS"

# Chain lengths as stitched, one +lengthN a chain
scan_lengths = $$(sed -n 's/^scan: chain \([0-9]*\) has \([0-9]*\) flops.*/+length\1=\2/p' $(SCAN_REPORT))
check_scan_report = $(call check_input,$(SCAN_REPORT),$(1)); \
	test $$(echo $(scan_lengths) | wc -w) -eq $(SCAN_CHAINS) || \
	{ echo "$(1): FAIL $(SCAN_REPORT) gives no length for each of $(SCAN_CHAINS) chains"; exit 1; }

check-scan-shift:
	@$(call check_scan_report,$@); \
	$(call check_sim,$@,scan_shift_tb,$(CHECK_NETLIST),tests/netlist/scan_shift_tb.sv,$(scan_lengths),^[0-9.]* ns: scan: (chain|clock)|^SCAN,SCAN PASS)

check-xprop:
	@$(call check_sim,$@,xprop_tb,$(CHECK_NETLIST),tests/netlist/xprop_tb.sv,,^XPROP,XPROP PASS)

RATE_LINES := rate: cycle .* checked|phases measured|rate: phases at|^RATE

check-rate-switch:
	@$(call check_sim,$@,rate_switch_tb,$(CHECK_NETLIST),$(CHECK_BENCH_MODELS) $(RATE_TB),,$(RATE_LINES),RATE SWITCH PASS)

# $(call sim_fault,NAME,TOP,SED FAULT,TESTBENCH FILES,PLUSARGS,MISS WORDS): simulate a spoilt copy of the netlist
sim_fault = test -n '$(value run_sim)' || { echo "$(1): FAIL the tools include defines no run_sim"; exit 1; }; \
	$(call check_input,$(CHECK_NETLIST),$(1)); \
	mkdir -p $(CHECK_DIR)/$(1) && sed -f $(3) $(CHECK_NETLIST) > $(CHECK_DIR)/$(1)/netlist.v; \
	if cmp -s $(CHECK_NETLIST) $(CHECK_DIR)/$(1)/netlist.v; then echo "$(1): FAIL $(3) changed nothing in $(CHECK_NETLIST)"; exit 1; fi; \
	$(call check_files,$(1),$(CHECK_DIR)/$(1)/netlist.v,$(4)); \
	status=0; $(call run_sim,$(CHECK_DIR)/$(1)/files.f,$(2),1,$(5),$(CHECK_DIR)/$(1)/run.log) || status=$$?; \
	$(call expect_fault,$(patsubst %-selftest,%,$(1)),$(CHECK_DIR)/$(1)/run.log,$$status,$(6))

check-scan-shift-selftest:
	@$(call check_scan_report,$@); \
	$(call sim_fault,$@,scan_shift_tb,tests/faults/scan_cut_chain.sed,tests/netlist/scan_shift_tb.sv,$(scan_lengths),SCAN MISS)

check-xprop-selftest:
	@$(call sim_fault,$@,xprop_tb,tests/faults/xprop_open_fault_pad.sed,tests/netlist/xprop_tb.sv,,XPROP MISS)

check-rate-switch-selftest:
	@$(call sim_fault,$@,rate_switch_tb,tests/faults/rate_switch_gate_open.sed,$(CHECK_BENCH_MODELS) $(RATE_TB),,RATE MISS core_clk)

# In CI, the four-state and rate-switch simulations run on the synthesized netlist
ci-netlist-checks: ci-synth
	@$(call target,check-xprop check-rate-switch CHECK_NETLIST=$(SYNTH_NETLIST))

# ---------------------------------------------------------------------------
# Rate switch with the routed layout's delays, slow and fast

RATE_CORNER_slow := slow_1p08V_125C
RATE_CORNER_fast := fast_1p32V_m40C
RATE_TRIPLE_slow := max
RATE_TRIPLE_fast := min
RATE_TIMED := check-rate-switch-slow check-rate-switch-fast
RATE_PHASE_MODES := func_a func_b
# Lines of the static phase report shown as the check runs
RATE_PHASE_LINES := : (port|pad|test_mux|gate|select|root)  |sinks, low phase|tree cells|up_tx_clk +(u_pad|up_tx_clk )|FAIL

.PHONY: $(RATE_TIMED)
SIGNOFF_SCRIPTS += $(RATE_TIMED)

# $(call rate_inputs,CORNER): stamp of the layout, netlist, constraints, scripts, testbench and extraction
# that a timed run reads, which the run leaves beside its log
rate_inputs = sha256sum $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_SDC) $(SDF_SCRIPT) $(PHASE_SCRIPT) $(RATE_TB) \
	$(CHECK_SPEF_DIR)/$(RATE_CORNER_$(1)).spef 2>/dev/null | sha256sum

# $(call tchk_judge,VIOLATIONS,LOG,SDF,MIN_TYP_MAX,COUNT,UNIT): sort every timing-check violation of a
# timed run into the synchronizer first flops that the crossing table names, rst_n's low time and the
# rest, and fail on the rest or on any input that it cannot read
TCHK_JUDGE := scripts/tchk_judge.py
TCHK_EXCUSED := constraints/synchronizer_first_flops.txt
TCHK_CROSSINGS := doc/spec.rst
RATE_SCOPE := rate_switch_tb.dut
tchk_judge = $(CHECK_PYTHON) $(TCHK_JUDGE) --violations $(1) --log $(2) --sdf $(3) --triple $(4) --count "$(5)" \
	--unit "$(6)" --scope $(RATE_SCOPE) --columns '$(SIM_TCHK_COLUMNS)' --excused $(TCHK_EXCUSED) \
	--crossings $(TCHK_CROSSINGS)
# $(call rate_judge,CORNER,LOG): the judge on the last timed run of the corner
rate_judge = dir=$(CHECK_DIR)/check-rate-switch-$(1); \
	$(call tchk_judge,$$dir/violations.txt,$$dir/run.log,$$dir/$(RATE_CORNER_$(1)).sdf,$(RATE_TRIPLE_$(1)),$$($(call sim_tchk_count,$$dir/run.log)),$$($(call sim_tchk_unit,$$dir/run.log))) \
		> $(2) 2>&1

# $(call check_files_timed,NAME,NETLIST,TESTBENCH FILES): the file list of a netlist simulation with the
# cells' specify blocks in force
check_files_timed = mkdir -p $(CHECK_DIR)/$(1) && \
	for file in $(CHECK_KIT_MODELS) $(2) tests/netlist/bondpad_70x70.v $(3); do echo $$file; done \
	> $(CHECK_DIR)/$(1)/files.f

# Write the corner's SDF and the timer's clock phases, then run the rate-switch testbench on it. The
# phase report of func_a also names the sinks that the testbench watches on this layout. The check
# passes on the testbench's verdict and the judge's. The simulator leaves a flop's value alone on a
# timing-check violation, so the judge must fail every violation outside the synchronizer first flops
# and rst_n's low time. The extraction is matched to the layout by its nets, in the SDF script, not by
# file age.
$(RATE_TIMED): check-rate-switch-%:
	@test -n '$(value run_sim_sdf)' || { echo "$@: FAIL the tools include defines no run_sim_sdf"; exit 1; }
	@$(call check_input,$(CHECK_DEF),$@)
	@$(call check_input,$(CHECK_NETLIST),$@)
	@$(call check_input,$(CHECK_SPEF_DIR)/$(RATE_CORNER_$*).spef,$@)
	@mkdir -p $(CHECK_DIR)/$@ && rm -f $(CHECK_DIR)/$@/*.sdf $(CHECK_DIR)/$@/violations.txt $(CHECK_DIR)/$@/probes.svh \
		$(CHECK_DIR)/$@/inputs.sha256
	@log=$(CHECK_DIR)/$@/write_sdf.log; start=$$(date +%s); status=0; \
	echo "$@: SDF of $(CHECK_DEF) at $(RATE_CORNER_$*)"; \
	SDF_CORNER=$(RATE_CORNER_$*) SDF_DEF=$(CURDIR)/$(CHECK_DEF) SDF_SPEF=$(CURDIR)/$(CHECK_SPEF_DIR)/$(RATE_CORNER_$*).spef \
		SDF_FILE=$(CURDIR)/$(CHECK_DIR)/$@/$(RATE_CORNER_$*).sdf \
		$(call check_layout,$(SDF_SCRIPT),$$log) || status=$$?; \
	grep -E '^write_sdf:' $$log; \
	if [ $$status -ne 0 ] || ! test -s $(CHECK_DIR)/$@/$(RATE_CORNER_$*).sdf; then \
		echo "$@: FAIL no SDF (exit $$status), see $$log"; exit 1; fi; \
	echo "$@: SDF written in $$(( $$(date +%s) - start )) s"
	@dir=$(CHECK_DIR)/$@; for mode in $(RATE_PHASE_MODES); do \
		log=$$dir/phase_$$mode.log; status=0; \
		echo "$@: clock phases in $$mode from the timer"; \
		PHASE_MODE=$$mode PHASE_CORNER=$(RATE_CORNER_$*) PHASE_DEF=$(CURDIR)/$(CHECK_DEF) PHASE_SDC=$(CURDIR)/$(CHECK_SDC) \
			PHASE_SPEF=$(CURDIR)/$(CHECK_SPEF_DIR)/$(RATE_CORNER_$*).spef \
			PHASE_PROBES=$$([ $$mode = $(firstword $(RATE_PHASE_MODES)) ] && echo $(CURDIR)/$$dir/probes.svh) \
			$(call check_layout,$(PHASE_SCRIPT),$$log) || status=$$?; \
		grep -E '^clock_phase:' $$log | grep -E '$(RATE_PHASE_LINES)' | grep -vE ': (near|far|shortest) '; \
		if [ $$status -ne 0 ] || ! grep -q '^clock_phase: .*: done' $$log; then \
			echo "$@: FAIL no phase report (exit $$status), see $$log"; exit 1; fi; \
	done; test -s $$dir/probes.svh || { echo "$@: FAIL no probes written"; exit 1; }
	@$(call check_files_timed,$@,$(CHECK_NETLIST),$(CHECK_DIR)/$@/probes.svh $(CHECK_BENCH_MODELS) $(RATE_TB))
	@dir=$(CHECK_DIR)/$@; start=$$(date +%s); status=0; \
	echo "$@: rate_switch_tb on $(CHECK_NETLIST), $(RATE_TRIPLE_$*) delays of $(RATE_CORNER_$*)"; \
	$(call run_sim_sdf,$$dir/files.f,rate_switch_tb,1,$$dir/$(RATE_CORNER_$*).sdf,$(RATE_SCOPE),$(RATE_TRIPLE_$*),$$dir/violations.txt,$$dir/run.log) \
		|| status=$$?; \
	echo "$@: simulated in $$(( $$(date +%s) - start )) s"; \
	$(call rate_inputs,$*) > $$dir/inputs.sha256; \
	$(call sim_sdf_summary,$$dir/run.log); \
	grep -E '$(RATE_LINES)' $$dir/run.log | head -40; \
	failed=0; echo "$@: judging the timing-check violations"; \
	$(call rate_judge,$*,$$dir/tchk_judge.log) || failed=1; \
	cat $$dir/tchk_judge.log; \
	if ! grep -q '^tchk_judge: PASS' $$dir/tchk_judge.log; then failed=1; fi; \
	if ! $(call sim_sdf_complete,$$dir/run.log); then echo "$@: FAIL the SDF was not annotated in full"; failed=1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^RATE SWITCH PASS' $$dir/run.log; then \
		echo "$@: FAIL the testbench (exit $$status), see $$dir/run.log"; failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; echo "$@: PASS"

# ---------------------------------------------------------------------------
# Upstream forwarded clock with the layout's delays: every status record back and both phases of
# up_tx_clk at the pin at least 4.5 ns, read from the timed rate-switch run's own verdict line, and
# the same run's timing-check violations judged as the rate switch judges them. core_clk's short
# phases do not count here.

UPSTREAM_CHECKS := upstream-clock-slow upstream-clock-fast
RESTORE_AND := u_core\\.u_clkrst\\.u_upclk_restore\\.u_and
RELEASE_1.0_LAYOUT = $(RELEASE_DIR)/1.0/build/pnr/5_final
UPSTREAM_SELFTEST_DIR := $(CHECK_DIR)/upstream_clock_selftest

.PHONY: $(UPSTREAM_CHECKS) upstream-clock-selftest
SIGNOFF_SCRIPTS += $(UPSTREAM_CHECKS) upstream-clock-selftest

# Run the rate switch again only where the stamp of its last run differs from the present inputs.
# The restore's AND must also keep its arc from A to X in the SDF: the timing constraint turns that
# arc off, but the falling edge of up_clk passes through it.
$(UPSTREAM_CHECKS): upstream-clock-%:
	@dir=$(CHECK_DIR)/check-rate-switch-$*; \
	if [ "$$($(call rate_inputs,$*))" != "$$(cat $$dir/inputs.sha256 2>/dev/null)" ]; then \
		echo "$@: no run of check-rate-switch-$* on these inputs, running it"; \
		$(MAKE) --no-print-directory check-rate-switch-$* || true; fi
	@dir=$(CHECK_DIR)/check-rate-switch-$*; status=0; \
	test -s $$dir/run.log || { echo "$@: FAIL no run log in $$dir"; exit 1; }; \
	grep -E '^RATE UPSTREAM|phases at up_tx_clk pin' $$dir/run.log; \
	grep -q '^RATE UPSTREAM PASS' $$dir/run.log || status=1; \
	mkdir -p $(CHECK_DIR)/$@; judge=$(CHECK_DIR)/$@/tchk_judge.log; \
	$(call rate_judge,$*,$$judge) || status=1; \
	grep -E '^tchk_judge: (.* violations in|at a synchronizer|crossing row|other:|FAIL|PASS)' $$judge; \
	grep -q '^tchk_judge: PASS' $$judge || status=1; \
	if ! grep -A4 'INSTANCE $(RESTORE_AND))' $$dir/$(RATE_CORNER_$*).sdf 2>/dev/null | grep -q 'IOPATH A X'; then \
		echo "$@: FAIL the SDF has no arc from A to X on the restore's AND"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; echo "$@: PASS"

# Judge release 1.0's layout at the fast corner, whose up_tx_clk low phase of 4.487 ns at the pin and
# missing restore must fail both parts. It takes release 1.0's build and the sign-off extraction of
# its layout, so it runs in make signoff and not in CI. The layout is timed with its own constraints,
# which do not name the restore, and its SDF is written by release 1.0's copy of the SDF script,
# because that script reads the constraints of the tree it lies in.
RELEASE_1.0_SDC = $(RELEASE_DIR)/1.0/constraints/petrolina_vbi.sdc

upstream-clock-selftest: release-1.0
	@mkdir -p $(UPSTREAM_SELFTEST_DIR)
	@echo "$@: sign-off extraction of $(RELEASE_1.0_LAYOUT).def"
	@$(SIGNOFF_RUN) --only parasitics -D layout=$(RELEASE_1.0_LAYOUT) -D sdc=$(RELEASE_1.0_SDC) \
		--out $(UPSTREAM_SELFTEST_DIR)/signoff > $(UPSTREAM_SELFTEST_DIR)/signoff.log 2>&1 || \
		{ tail -5 $(UPSTREAM_SELFTEST_DIR)/signoff.log; echo "$@: FAIL no extraction of release 1.0"; exit 1; }
	@echo "$@: upstream-clock-fast on release 1.0"; mkdir -p $(UPSTREAM_SELFTEST_DIR); status=0; \
	$(MAKE) --no-print-directory upstream-clock-fast CHECK_DEF=$(RELEASE_1.0_LAYOUT).def \
		CHECK_NETLIST=$(RELEASE_1.0_LAYOUT).v CHECK_SDC=$(RELEASE_1.0_SDC) SDF_SCRIPT=$(RELEASE_DIR)/1.0/scripts/write_sdf.tcl \
		CHECK_SPEF_DIR=$(UPSTREAM_SELFTEST_DIR)/signoff/parasitics CHECK_DIR=$(UPSTREAM_SELFTEST_DIR) \
		> $(UPSTREAM_SELFTEST_DIR)/check.log 2>&1 || status=$$?; \
	echo $$status > $(UPSTREAM_SELFTEST_DIR)/check.status
	@log=$(UPSTREAM_SELFTEST_DIR)/check.log; grep -E '^RATE UPSTREAM|phases at up_tx_clk pin|^upstream-clock-fast: FAIL' $$log | awk '!seen[$$0]++'; \
	if ! grep -q "no arc from A to X" $$log; then echo "$@: FAIL the arc check passed on release 1.0"; exit 1; fi; \
	$(call expect_fault,upstream-clock,$$log,$$(cat $(UPSTREAM_SELFTEST_DIR)/check.status),RATE UPSTREAM FAIL)

# ---------------------------------------------------------------------------
# The timing-check judge on planted inputs: reports of the simulator's form, an SDF that holds each
# listed flop and logs of the testbench's form. It reads the committed list and the specification's
# crossing table, and needs no layout.

TCHK_FAULTS := tools/faults/tchk_judge
TCHK_SELFTEST_DIR := $(CHECK_DIR)/tchk_judge_selftest

.PHONY: check-tchk-judge-selftest ci-tchk-judge-selftest
SIGNOFF_SCRIPTS += check-tchk-judge-selftest
CI_EXTRA += ci-tchk-judge-selftest

# $(call tchk_planted,NAME,WHAT,REPORT,LOG,COUNT): the judge on planted inputs, its output in NAME.log
tchk_planted = echo "check-tchk-judge-selftest: $(2)"; log=$(TCHK_SELFTEST_DIR)/$(1).log; status=0; \
	$(call tchk_judge,$(3),$(4),$(TCHK_FAULTS)/layout.sdf,max,$(5),1ps) > $$log 2>&1 || status=$$?; \
	grep -E '^tchk_judge: (at a|other: [0-9]|FAIL|PASS)' $$log
# $(call tchk_rows,REPORT): the rows of a report below its header
tchk_rows = $$(( $$(wc -l < $(1)) - 1 ))

check-tchk-judge-selftest:
	@mkdir -p $(TCHK_SELFTEST_DIR) && rm -f $(TCHK_SELFTEST_DIR)/missing.txt
	@$(call tchk_planted,excused,excused rows only,$(TCHK_FAULTS)/excused.txt,$(TCHK_FAULTS)/run.log,$(call tchk_rows,$(TCHK_FAULTS)/excused.txt)); \
	if [ $$status -ne 0 ] || ! grep -q '^tchk_judge: PASS 7 violations' $$log; then \
		echo "$@: FAIL the judge did not pass a report of excused rows only, see $$log"; exit 1; fi; \
	echo "$@: the judge passed the excused rows"
	@$(call tchk_planted,plain_flop,flop outside any synchronizer,$(TCHK_FAULTS)/plain_flop.txt,$(TCHK_FAULTS)/run.log,$(call tchk_rows,$(TCHK_FAULTS)/plain_flop.txt)); \
	$(call expect_fault,check-tchk-judge,$$log,$$status,other: .* u_core.u_gather.vmax5_q.1.* pin D)
	@$(call tchk_planted,second_stage,second stage of a synchronizer,$(TCHK_FAULTS)/second_stage.txt,$(TCHK_FAULTS)/run.log,$(call tchk_rows,$(TCHK_FAULTS)/second_stage.txt)); \
	$(call expect_fault,check-tchk-judge,$$log,$$status,other: .*u_rx.u_sync.sync_q.1.* pin D)
	@$(call tchk_planted,scan_pin,scan data pin of a first flop,$(TCHK_FAULTS)/scan_pin.txt,$(TCHK_FAULTS)/run.log,$(call tchk_rows,$(TCHK_FAULTS)/scan_pin.txt)); \
	$(call expect_fault,check-tchk-judge,$$log,$$status,other: .*u_rx.u_sync.sync_q.0.* pin SCD)
	@$(call tchk_planted,recovery_sync,recovery at a data synchronizer,$(TCHK_FAULTS)/recovery_sync.txt,$(TCHK_FAULTS)/run.log,$(call tchk_rows,$(TCHK_FAULTS)/recovery_sync.txt)); \
	$(call expect_fault,check-tchk-judge,$$log,$$status,other: .*u_sync_a.sync_q.0.* pin RESET_B)
	@$(call tchk_planted,bad_row,row cut short,$(TCHK_FAULTS)/bad_row.txt,$(TCHK_FAULTS)/run.log,$(call tchk_rows,$(TCHK_FAULTS)/bad_row.txt)); \
	$(call expect_fault,check-tchk-judge,$$log,$$status,FAIL .*bad_row.txt:4 not understood)
	@$(call tchk_planted,no_count,no count in the log,$(TCHK_FAULTS)/excused.txt,$(TCHK_FAULTS)/run.log,$$($(call sim_tchk_count,$(TCHK_FAULTS)/run.log))); \
	$(call expect_fault,check-tchk-judge,$$log,$$status,FAIL the run gives no count)
	@$(call tchk_planted,count_differs,count unlike the rows,$(TCHK_FAULTS)/excused.txt,$(TCHK_FAULTS)/run.log,8); \
	$(call expect_fault,check-tchk-judge,$$log,$$status,FAIL the simulator counted 8 violations)
	@$(call tchk_planted,no_report,no report,$(TCHK_SELFTEST_DIR)/missing.txt,$(TCHK_FAULTS)/run.log,0); \
	$(call expect_fault,check-tchk-judge,$$log,$$status,FAIL violation report .* is missing)
	@$(call tchk_planted,no_reset,no rst_n line,$(TCHK_FAULTS)/excused.txt,$(TCHK_FAULTS)/no_reset.log,$(call tchk_rows,$(TCHK_FAULTS)/excused.txt)); \
	$(call expect_fault,check-tchk-judge,$$log,$$status,FAIL .* gives no rst_n low time)

ci-tchk-judge-selftest:
	@$(call target,check-tchk-judge-selftest)

# ---------------------------------------------------------------------------
# Calibration multiplier in carry-save form: every multiplicand against every value of each
# multiplier byte, on the RTL

MULTIPLIER_FILES := rtl/cg_cell.sv rtl/gather_mult.sv tests/multiplier/mult_tb.sv

# $(call multiplier_sim,NAME,MULTIPLIER RTL): simulate the multiplier check on the given RTL
multiplier_sim = test -n '$(value run_sim)' || { echo "$(1): FAIL the tools include defines no run_sim"; exit 1; }; \
	mkdir -p $(CHECK_DIR)/$(1) && \
	{ echo "+define+FUNCTIONAL"; for file in $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
		$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v rtl/cg_cell.sv $(2) tests/multiplier/mult_tb.sv; do \
		echo $$file; done; } > $(CHECK_DIR)/$(1)/files.f; \
	status=0; $(call run_sim,$(CHECK_DIR)/$(1)/files.f,mult_tb,1,,$(CHECK_DIR)/$(1)/run.log) || status=$$?

check-multiplier:
	@$(call multiplier_sim,$@,rtl/gather_mult.sv); grep -E '^multiplier:|^MULTIPLIER' $(CHECK_DIR)/$@/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^MULTIPLIER PASS' $(CHECK_DIR)/$@/run.log; then \
		echo "$@: FAIL (exit $$status), see $(CHECK_DIR)/$@/run.log"; exit 1; fi; echo "$@: PASS"

check-multiplier-selftest:
	@mkdir -p $(CHECK_DIR)/$@ && sed -f tests/faults/multiplier_drop_carry.sed rtl/gather_mult.sv > $(CHECK_DIR)/$@/gather_mult.sv; \
	if cmp -s rtl/gather_mult.sv $(CHECK_DIR)/$@/gather_mult.sv; then \
		echo "$@: FAIL tests/faults/multiplier_drop_carry.sed changed nothing"; exit 1; fi; \
	$(call multiplier_sim,$@,$(CHECK_DIR)/$@/gather_mult.sv); \
	$(call expect_fault,check-multiplier,$(CHECK_DIR)/$@/run.log,$$status,MULTIPLIER MISS)

# ---------------------------------------------------------------------------
# Transmit frame bound: a proof on the link front end that a sending link never counts
# past its frame

FRAME_BOUND_SBY := tb/formal/frame_bound.sby

# $(call frame_bound_proof,NAME,SBY FILE): run the proof into the check's folder
frame_bound_proof = command -v sby > /dev/null || { echo "$(1): FAIL sby is not installed"; exit 1; }; \
	rm -rf $(CHECK_DIR)/$(1)/proof && mkdir -p $(CHECK_DIR)/$(1); status=0; \
	sby -f $(2) -d $(CHECK_DIR)/$(1)/proof > $(CHECK_DIR)/$(1)/run.log 2>&1 || status=$$?; \
	grep -E 'summary: (Elapsed|engine)|DONE' $(CHECK_DIR)/$(1)/run.log | tail -3

check-frame-bound:
	@$(call frame_bound_proof,$@,$(FRAME_BOUND_SBY)); \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' $(CHECK_DIR)/$@/run.log; then \
		echo "$@: FAIL (exit $$status), see $(CHECK_DIR)/$@/run.log"; exit 1; fi; echo "$@: PASS"

# Prove the same property on a link that ends its frame one bit late, with every file named
# by its full path
check-frame-bound-selftest:
	@mkdir -p $(CHECK_DIR)/$@ && sed -f tests/faults/frame_bound_late_end.sed rtl/lnk_fe.sv > $(CHECK_DIR)/$@/lnk_fe.sv; \
	if cmp -s rtl/lnk_fe.sv $(CHECK_DIR)/$@/lnk_fe.sv; then \
		echo "$@: FAIL tests/faults/frame_bound_late_end.sed changed nothing"; exit 1; fi; \
	sed -e 's#^rtl/lnk_fe.sv$$#$(CURDIR)/$(CHECK_DIR)/$@/lnk_fe.sv#' -e 's#^\(rtl\|tb\)/#$(CURDIR)/\1/#' \
		$(FRAME_BOUND_SBY) > $(CHECK_DIR)/$@/frame_bound.sby; \
	$(call frame_bound_proof,$@,$(CHECK_DIR)/$@/frame_bound.sby); \
	$(call expect_fault,check-frame-bound,$(CHECK_DIR)/$@/run.log,$$status,DONE .FAIL)

# ---------------------------------------------------------------------------
# Pulse width and period at every clock pin against the kit's Liberty, in func_a on the layout with
# its sign-off extraction, at slow and fast

PULSE_MODE := func_a
PULSE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
PULSE_WORST := 5
PULSE_DIR := $(CHECK_DIR)/pulse_width
PULSE_LINES := ^pulse_width: .*(\((MET|VIOLATED)\)$$|worst|period check|FAIL|PASS)

.PHONY: check-pulse-width check-pulse-width-selftest

# $(call pulse_width,CORNER,SPEF,LOG,SETTINGS): run the pulse width script, its output in LOG
pulse_width = PULSE_MODE=$(PULSE_MODE) PULSE_CORNER=$(1) PULSE_DEF=$(CURDIR)/$(CHECK_DEF) PULSE_SDC=$(CURDIR)/$(CHECK_SDC) \
	PULSE_SPEF=$(2) PULSE_WORST=$(PULSE_WORST) $(4) $(call check_layout,scripts/pulse_width.tcl,$(3))

check-pulse-width:
	@$(call check_input,$(CHECK_DEF),$@)
	@mkdir -p $(PULSE_DIR)
	@status=0; for corner in $(PULSE_CORNERS); do \
		log=$(PULSE_DIR)/$(PULSE_MODE)_$$corner.log; spef=$(CHECK_SPEF_DIR)/$$corner.spef; \
		echo "$@: $(PULSE_MODE) at $$corner"; \
		if ! test -s $$spef; then echo "$@: FAIL $$spef is missing"; status=1; continue; fi; \
		$(call pulse_width,$$corner,$(CURDIR)/$$spef,$$log) || status=1; \
		grep -E '$(PULSE_LINES)' $$log || { echo "$@: FAIL no result in $$log"; tail -5 $$log; status=1; }; \
		grep -q '^pulse_width: .*: PASS ' $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; echo "$@: PASS"

# Planted faults at slow: the clock net of the recorder gate with the least margin, every resistance
# and capacitance doubled, so that its clock pin's slew asks for a longer low pulse than it gets
# (1.897 ns against 1.391 ns on release 1.2); a copy of the cells' Liberty that gives the scan flop a minimum period longer than core_clk's;
# and constraints without clocks, which leave the timer no pulse width check to report.
PULSE_FAULT_CORNER := slow_1p08V_125C
PULSE_FAULT_SPEF = $(CHECK_SPEF_DIR)/$(PULSE_FAULT_CORNER).spef
PULSE_PLANTED := u_core.u_frec.g_rec[1].u_cg.u_icg/CLK

check-pulse-width-selftest:
	@$(call check_input,$(CHECK_DEF),$@)
	@$(call check_input,$(PULSE_FAULT_SPEF),$@)
	@mkdir -p $(PULSE_DIR)
	@echo "$@: scaling the clock net of $(PULSE_PLANTED) in $(PULSE_FAULT_SPEF)"
	@$(CHECK_PYTHON) tests/faults/clock_net_scale.py $(PULSE_FAULT_SPEF) $(PULSE_DIR)/selftest_slew.spef \
		--factor 400 $(PULSE_PLANTED) || { echo "$@: FAIL no planted extraction"; exit 1; }
	@log=$(PULSE_DIR)/selftest_slew.log; status=0; \
	$(call pulse_width,$(PULSE_FAULT_CORNER),$(abspath $(PULSE_DIR)/selftest_slew.spef),$$log) || status=$$?; \
	grep -E '^pulse_width: .* FAIL' $$log | head -5; \
	$(call expect_fault,check-pulse-width,$$log,$$status,FAIL u_core.u_frec.g_rec.1..u_cg.u_icg/CLK low pulse)
	@rm -f $(PULSE_DIR)/selftest_slew.spef
	@lib=$(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(PULSE_FAULT_CORNER).lib; \
	$(call check_input,$$lib,$@); \
	echo "$@: minimum period of 6.0 ns on sg13g2_sdfrbpq_1 in a copy of $$lib"; \
	sed -f tests/faults/pulse_width_min_period.sed $$lib > $(PULSE_DIR)/selftest_period.lib; \
	if cmp -s $$lib $(PULSE_DIR)/selftest_period.lib; then \
		echo "$@: FAIL tests/faults/pulse_width_min_period.sed changed nothing"; exit 1; fi
	@log=$(PULSE_DIR)/selftest_period.log; status=0; \
	$(call pulse_width,$(PULSE_FAULT_CORNER),$(CURDIR)/$(PULSE_FAULT_SPEF),$$log,PULSE_CELL_LIB=$(abspath $(PULSE_DIR)/selftest_period.lib)) \
		|| status=$$?; \
	grep -E '^pulse_width: .*(FAIL|worst period)' $$log | head -3; \
	$(call expect_fault,check-pulse-width,$$log,$$status,FAIL .* clock period 5.555 ns. shorter than the 6.000 ns)
	@rm -f $(PULSE_DIR)/selftest_period.lib
	@log=$(PULSE_DIR)/selftest_no_clock.log; status=0; \
	echo "$@: constraints without clocks"; \
	$(call pulse_width,$(PULSE_FAULT_CORNER),$(CURDIR)/$(PULSE_FAULT_SPEF),$$log,PULSE_SDC=$(CURDIR)/tests/faults/pulse_width_no_clock.sdc) \
		|| status=$$?; \
	grep -E '^pulse_width: .*FAIL' $$log | head -3; \
	$(call expect_fault,check-pulse-width,$$log,$$status,FAIL the timer reports no pulse width check)
