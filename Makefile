# Petrolina-VBI

SHELL := /bin/bash
.DEFAULT_GOAL := ci

# Build paths shared with the fragments
SYNTH_NETLIST := build/synth/petrolina_vbi.v
PLACED_DEF := build/pnr/2_place.def
FINAL_DEF := build/pnr/5_final.def
FINAL_GDS := build/pnr/5_final.gds

# Steps that the fragments add: CI_EXTRA runs in make ci after the flow, SIGNOFF_SCRIPTS in make signoff
CI_EXTRA :=
SIGNOFF_SCRIPTS :=

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

CONFIG := signoff/petrolina_vbi.toml
JOBS ?= 4
SIGNOFF_RUN := signoff run $(CONFIG) -j $(JOBS)
CI_DIR := build/ci
# The RTL checks and the flow are two chains of steps that run side by side
CI_PARALLEL ?= 2

# ---------------------------------------------------------------------------
# Sign-off command, by group

lock:
	signoff lock

rtl-check:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage --out build/signoff/rtl

mutants:
	$(SIGNOFF_RUN) --only mutants --out build/signoff/mutants

# constraints against the synthesized netlist and, once it exists, the placed design
early: early-synth
	@if [ -f $(PLACED_DEF) ]; then $(MAKE) --no-print-directory early-place; else echo "early: no placed design yet"; fi

early-synth: $(SYNTH_NETLIST)
	$(SIGNOFF_RUN) --early $(SYNTH_NETLIST) --out build/signoff/early-synth

early-place: $(PLACED_DEF)
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out build/signoff/early-place

# What CI holds the routed layout to. Items that signoff/pending lists leave the run open, not failed.
layout-check: $(FINAL_DEF)
	$(SIGNOFF_RUN) --only placement,macros,grid,routing,slack,constrained,exceptions --out build/signoff/layout

# ---------------------------------------------------------------------------
# CI

# Each step leaves a mark in build/ci. A step that fails counts as a listed miss where signoff/pending
# has a row ci:STEP with its reason, and the steps that need it are then skipped as well. Such rows are
# for what the sign-off command does not judge (flow stages, equivalence, the floorplan script), because
# its own items are listed under their own keys.
CI_STEPS := ci-lock ci-rtl ci-mutants ci-synth ci-early-synth ci-place ci-early-place ci-route ci-layout \
	ci-equivalence ci-floorplan $(CI_EXTRA)

# $(call step,TARGET,NEEDED STEP): run a target, unless the step it needs was a listed miss
step = name=$(@:ci-%=%); \
	if [ -n "$(2)" ] && [ -f $(CI_DIR)/$(2).listed ]; then \
		echo "ci-$$name: skipped after the listed miss of $(2)"; touch $(CI_DIR)/$@.listed; \
	elif $(MAKE) --no-print-directory $(1); then \
		touch $(CI_DIR)/$@.pass; \
	elif grep -q "^ci:$$name[[:space:]]" signoff/pending; then \
		echo "ci-$$name: failed, listed in signoff/pending"; touch $(CI_DIR)/$@.listed; \
	else \
		exit 1; \
	fi

# $(call target,TARGETS): a step with no step before it, for the fragments' CI_EXTRA
target = $(call step,$(1))

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j $(CI_PARALLEL) ci-steps; status=$$?; \
	passed=$$(ls $(CI_DIR) | grep -c '\.pass$$'); listed=$$(ls $(CI_DIR) | grep -c '\.listed$$'); \
	failed=$$(( $(words $(CI_STEPS)) - passed - listed )); \
	echo "ci: $$passed passed, $$failed failed, $$listed skipped"; exit $$status

ci-steps: $(CI_STEPS)

ci-lock:
	@$(call step,lock)

ci-rtl:
	@$(call step,rtl-check)

ci-mutants: ci-rtl
	@$(call step,mutants,ci-rtl)

ci-synth:
	@$(call step,$(SYNTH_NETLIST))

ci-early-synth: ci-synth
	@$(call step,early-synth,ci-synth)

ci-place: ci-synth
	@$(call step,$(PLACED_DEF),ci-synth)

ci-early-place: ci-place
	@$(call step,early-place,ci-place)

ci-route: ci-place
	@$(call step,$(FINAL_DEF),ci-place)

ci-layout: ci-route
	@$(call step,layout-check,ci-route)

# on the last netlist that the flow reached, so after the route step however it ended
ci-equivalence: ci-synth ci-route
	@$(call step,equivalence,ci-synth)

ci-floorplan: ci-place
	@$(call step,check-floorplan,ci-place)

.PHONY: lock rtl-check mutants early early-synth early-place layout-check ci ci-steps signoff $(CI_STEPS)

# ---------------------------------------------------------------------------
# Sign-off, outside CI

# Build release 1.2, the reference of the frozen check, and release 1.1, then rebuild the layout from
# scratch and run every check and the project's own scripts. The sign-off run keeps a line of its own,
# because make -n runs every line that calls make and would start it.
signoff:
	$(MAKE) --no-print-directory release-1.2
	$(MAKE) --no-print-directory release-1.1
	rm -rf build/synth build/pnr
	$(MAKE) --no-print-directory $(FINAL_GDS)
	@rm -f build/signoff.failed
	$(SIGNOFF_RUN) --record || touch build/signoff.failed
	$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) || touch build/signoff.failed
	@test ! -f build/signoff.failed || { echo "signoff: FAIL, see the run and scripts above"; exit 1; }
