# Hand-off views and pin order

VIEWS_DIR ?= build/views
VIEWS_DB ?= $(PNR_DIR)/5_final.odb
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_SDC := constraints/petrolina_vbi.sdc
VIEWS_MODES := func_a func_b shift
VIEWS_MODEL_MODES := func_a func_b
VIEWS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEWS_THREADS := 4
VIEWS_FILES := petrolina_vbi.gds petrolina_vbi.lef petrolina_vbi.v petrolina_vbi_pg.v \
	$(VIEWS_CORNERS:%=petrolina_vbi_%.spef) \
	$(foreach mode,$(VIEWS_MODEL_MODES),$(VIEWS_CORNERS:%=petrolina_vbi_$(mode)_%.lib)) \
	$(VIEWS_MODES:%=petrolina_vbi_%.sdc) pin_order.csv

# Read-back sessions, each KIND or KIND:MODE:CORNER
VIEWS_READS := read_abstract read_supplies \
	$(foreach mode,$(VIEWS_MODEL_MODES),$(VIEWS_CORNERS:%=read_model:$(mode):%)) \
	read_timing:func_a:slow_1p08V_125C read_timing:func_b:fast_1p32V_m40C read_timing:shift:slow_1p08V_125C

PIN_ORDER_DEF ?= $(PLACED_DEF)
PIN_ORDER_DOC := doc/integration.rst

views_env = VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) VIEWS_DB=$(CURDIR)/$(VIEWS_DB) VIEWS_SDC=$(CURDIR)/$(VIEWS_SDC)

# $(call views_layout,SCRIPT,LOG): a session of the layout tool, its output in LOG
views_layout = $(PNR_TOOL) -threads $(VIEWS_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

# $(call views_write,KIND,LOG,SETTINGS): write views of one kind from the final database
views_write = $(views_env) VIEWS_KIND=$(1) $(3) $(call views_layout,scripts/write_views.tcl,$(2)) || \
	{ tail -20 $(2); echo "views: FAIL $(1), see $(2)"; exit 1; }

.PHONY: views views-check pin-order pin-order-selftest ci-pin-order

SIGNOFF_SCRIPTS += views pin-order-selftest
CI_EXTRA += ci-pin-order

# ---------------------------------------------------------------------------
# Views of the final layout

views: $(VIEWS_GDS) pin-order
	@$(call check_input,$(VIEWS_DB),views)
	@mkdir -p $(VIEWS_DIR)/logs && rm -f $(VIEWS_DIR)/petrolina_vbi*
	@cp $(VIEWS_GDS) $(VIEWS_DIR)/petrolina_vbi.gds
	@echo "views: abstract and netlists from $(VIEWS_DB)"
	@$(call views_write,abstract,$(VIEWS_DIR)/logs/abstract.log)
	@echo "views: parasitics"
	@$(call views_write,spef,$(VIEWS_DIR)/logs/spef.log)
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		if [ $$mode = shift ] && [ $$corner != $(firstword $(VIEWS_CORNERS)) ]; then continue; fi; \
		echo "views: $$mode at $$corner"; log=$(VIEWS_DIR)/logs/$${mode}_$$corner.log; \
		$(call views_write,timing,$$log,VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
			VIEWS_SPEF=$(CURDIR)/$(VIEWS_DIR)/petrolina_vbi_$$corner.spef); \
	done; done
	@$(MAKE) --no-print-directory views-check

# Read every view back into the tool that uses it. A timer warning while reading fails
# the view too, because a constraint that names a missing object is only warned about.
views-check:
	@status=0; for view in $(VIEWS_FILES); do \
		test -s $(VIEWS_DIR)/$$view || { echo "views: FAIL $$view is missing or empty"; status=1; }; \
	done; exit $$status
	@status=0; for entry in $(VIEWS_READS); do \
		IFS=: read kind mode corner <<< "$$entry"; log=$(VIEWS_DIR)/logs/$$(echo $$entry | tr : _).log; \
		echo "views: $$(echo $$entry | tr : ' ')"; \
		VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) VIEWS_KIND=$$kind VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
			$(VIEW_TOOL) -no_splash -exit scripts/write_views.tcl > $$log 2>&1 || status=1; \
		grep -E '^views: (PASS|FAIL) |^worst slack' $$log || { echo "views: FAIL no result in $$log"; tail -5 $$log; status=1; }; \
		if grep -qE '^\[WARNING STA|^\[ERROR|^Error' $$log; then \
			echo "views: FAIL $$kind gave timer warnings or errors:"; grep -E '^\[WARNING STA|^\[ERROR|^Error' $$log | head -5; status=1; \
		fi; \
	done; \
	echo "views: GDS in KLayout"; \
	die=$$(awk '$$1 == "SIZE" {print $$2; exit}' $(VIEWS_DIR)/petrolina_vbi.lef); \
	sites=$$(( $$(wc -l < $(VIEWS_DIR)/pin_order.csv) - 1 )); \
	$(CHECK_PYTHON) -c "$$VIEWS_GDS_CHECK" $(VIEWS_DIR)/petrolina_vbi.gds "$$die" "$$sites" $(FLOW_PLATFORM)/fill.json \
		> $(VIEWS_DIR)/logs/read_gds.log 2>&1 || status=1; \
	grep -E '^views: ' $(VIEWS_DIR)/logs/read_gds.log || { tail -5 $(VIEWS_DIR)/logs/read_gds.log; status=1; }; \
	if [ $$status -ne 0 ]; then echo "views: FAIL"; exit 1; fi; \
	ls -l $(VIEWS_DIR) | grep petrolina_vbi; echo "views: PASS"

# GDS: one top cell as large as the die, with the seal ring, a bond pad for every site
# of the pin order, a layout for every cell, and fill on every layer of the fill rules
define VIEWS_GDS_CHECK
import json, sys
import klayout.db as db
gds, die, sites, rules = sys.argv[1], float(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
layout = db.Layout()
layout.read(gds)
failures = 0
def verdict(name, ok, detail):
    global failures
    failures += 0 if ok else 1
    print(f"views: {'PASS' if ok else 'FAIL'} {name}: {detail}")
tops = [cell.name for cell in layout.top_cells()]
verdict("gds_top", tops == ["petrolina_vbi"], f"top cells {tops}")
top = layout.top_cell()
box = top.dbbox()
verdict("gds_size", abs(box.left) < 0.01 and abs(box.bottom) < 0.01 and abs(box.width() - die) < 0.01 and abs(box.height() - die) < 0.01,
    f"{box.width():.2f} x {box.height():.2f} um from ({box.left:.2f}, {box.bottom:.2f}), die {die:.2f} um")
children = [layout.cell(index) for index in top.each_child_cell()]
verdict("gds_seal_ring", any(cell.name == "sealring" for cell in children), "seal ring cell under the top")
bonds = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("bondpad"))
verdict("gds_bond_pads", bonds == sites, f"{bonds} bond pads, {sites} sites in the pin order")
empty = sorted(cell.name for cell in children if cell.is_empty() or cell.is_ghost_cell())
verdict("gds_cells", not empty, f"{len(children)} cells, {len(empty)} without a layout {empty[:5]}")
missing = []
for name, layer in json.load(open(rules))["layers"].items():
    index = layout.find_layer(layer["layer"], layer["non-opc"]["datatype"])
    if index is None or top.begin_shapes_rec(index).at_end():
        missing.append(name)
verdict("gds_fill", not missing, f"no fill on {missing}" if missing else "fill on every layer of the fill rules")
sys.exit(1 if failures else 0)
endef
export VIEWS_GDS_CHECK

# ---------------------------------------------------------------------------
# Pin order of the pad ring, against the table of the integration notes

pin-order: $(PIN_ORDER_DEF)
	@$(call check_input,$(PIN_ORDER_DEF),$@)
	@mkdir -p $(VIEWS_DIR)/logs
	@status=0; PIN_ORDER_DEF=$(CURDIR)/$(PIN_ORDER_DEF) PIN_ORDER_CSV=$(CURDIR)/$(VIEWS_DIR)/pin_order.csv \
		PIN_ORDER_DOC=$(CURDIR)/$(PIN_ORDER_DOC) $(call views_layout,scripts/pin_order.tcl,$(VIEWS_DIR)/logs/pin_order.log) || status=1; \
	grep -E '^pin_order:' $(VIEWS_DIR)/logs/pin_order.log || { tail -5 $(VIEWS_DIR)/logs/pin_order.log; status=1; }; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; echo "$@: PASS, $(VIEWS_DIR)/pin_order.csv"

# Swap two links' receive pads in a copy of the table, which the check must refuse
pin-order-selftest: $(PIN_ORDER_DEF)
	@$(call check_input,$(PIN_ORDER_DEF),$@)
	@mkdir -p $(VIEWS_DIR)/selftest
	@sed -e 's/lnk_rx\[0\]/@/; s/lnk_rx\[1\]/lnk_rx[0]/; s/@/lnk_rx[1]/' $(PIN_ORDER_DOC) > $(VIEWS_DIR)/selftest/swapped.rst
	@if cmp -s $(PIN_ORDER_DOC) $(VIEWS_DIR)/selftest/swapped.rst; then echo "$@: FAIL the swap changed nothing"; exit 1; fi
	@log=$(VIEWS_DIR)/selftest/pin_order.log; status=0; \
	PIN_ORDER_DEF=$(CURDIR)/$(PIN_ORDER_DEF) PIN_ORDER_CSV=$(CURDIR)/$(VIEWS_DIR)/selftest/pin_order.csv \
		PIN_ORDER_DOC=$(CURDIR)/$(VIEWS_DIR)/selftest/swapped.rst $(call views_layout,scripts/pin_order.tcl,$$log) || status=$$?; \
	grep -E '^pin_order: (mismatch|FAIL)' $$log | head -5; \
	$(call expect_fault,pin-order,$$log,$$status,mismatch east 1: layout lnk_rx)

ci-pin-order: ci-place
	@$(call step,pin-order pin-order-selftest,ci-place)
