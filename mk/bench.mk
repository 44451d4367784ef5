# Testbench runs and reference vectors

# The sign-off command runs the first list (design.json). The long runs do not fit its 40 s
# budget, so only make bench and make signoff run them.
BENCH_RUNS := workload_a workload_b rate_switch reply_errors block_errors alignment spi trip resets protocol \
	expiry_race tx_stall
LONG_RUNS := all_links drift phase_sweep
BENCH_DIR := build/bench
BENCH_SEED ?= 1
BENCH_PERIOD_NS := 6.666
BENCH_TB := tb/vbi_tb_pkg.sv tb/submodule_model.sv tb/arm_model.sv tb/spi_master.sv tb/petrolina_tb.sv
BENCH_RTL = rtl/vbi_pkg.sv $(filter-out rtl/vbi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
VECTORS := tests/cases/cal_cases.hex tests/cases/frame_cases.hex tests/cases/crc16_cases.hex \
	tests/cases/crc32_cases.hex

.PHONY: bench vectors bench-files $(BENCH_RUNS:%=bench-%) $(LONG_RUNS:%=bench-%)

SIGNOFF_SCRIPTS += bench

# Run every testbench run; make -j3 bench runs three at a time
bench: $(BENCH_RUNS:%=bench-%) $(LONG_RUNS:%=bench-%)
	@echo "bench: $(words $(BENCH_RUNS) $(LONG_RUNS)) runs passed"

bench-files:
	@mkdir -p $(BENCH_DIR)
	@{ echo "+define+FUNCTIONAL"; for file in $(KIT_MODELS) $(BENCH_RTL) $(BENCH_TB); do echo $$file; done; } \
		> $(BENCH_DIR)/files.f

# A run passes when the simulator exits 0 and the testbench's verdict is BENCH PASS. The
# simulator may print its own summary after the verdict.
$(BENCH_RUNS:%=bench-%) $(LONG_RUNS:%=bench-%): bench-%: bench-files
	@test -n '$(value run_sim)' || { echo "bench: the tools include defines no run_sim"; exit 1; }
	@echo "bench: $* started"
	@status=0; $(call run_sim,$(BENCH_DIR)/files.f,petrolina_tb,$(BENCH_SEED),+test=$* +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/$*.log) \
		|| status=$$?; \
	grep -E '^FIGURE ' $(BENCH_DIR)/$*.log || true; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_DIR)/$*.log | tr '\n' ' '); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS " ]; then \
		grep -E 'ERROR|BENCH FAIL' $(BENCH_DIR)/$*.log | head -20; \
		echo "bench: $* FAILED (exit $$status), see $(BENCH_DIR)/$*.log"; exit 1; fi
	@echo "bench: $* passed"

# Regenerate the vectors from the reference model; the model's self-test runs first
vectors:
	python3 ref/vbi_ref.py --vectors tests/cases
