# Power of mode B and of the 180 MHz grade of mode A

# Layout judged
POWER_LAYOUT ?= build/pnr/5_final
POWER_FIGURES := scripts/power_figures.tcl

.PHONY: power-mode-b

# ---------------------------------------------------------------------------
# Mode B: sign-off's power check in func_b on test=workload_b

MODE_B_CONFIG := signoff/petrolina_vbi_mode_b.toml
MODE_B_OUT := build/signoff/power_mode_b

power-mode-b:
	@$(call check_input,$(POWER_LAYOUT).def,$@)
	@echo "$@: sign-off's power check in func_b on test=workload_b, $(POWER_LAYOUT).def"
	@status=0; signoff run $(MODE_B_CONFIG) -j $(JOBS) --only power -D layout=$(POWER_LAYOUT) --out $(MODE_B_OUT) \
		|| status=1; \
	tclsh $(POWER_FIGURES) $(MODE_B_OUT)/report.json || status=1; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, see $(MODE_B_OUT)"; exit 1; fi; echo "$@: PASS"
