# ---------------------------------------------------------------------------
# release_1_2.mk    Sign-off of the release 1.2 levels
# ---------------------------------------------------------------------------

.PHONY: check-design-1-2 check-early-1-2 check-layout-1-2 check-equiv-1-2 check-scan-1-2 \
        check-reset-x-1-2 check-routed-1-2 check-flat-timing-1-2 check-ir-map-1-2 \
        project-checks-1-2 signoff-1-2 release-1-2

# ---------------------------------------------------------------------------
# Sign-off checks in parts
# ---------------------------------------------------------------------------

check-design-1-2: $(SRC12)/applied.stamp
	$(SIGNOFF) run signoff/gv_tile_1_2.toml --only $(DESIGN_CHECKS) --out $(SIGNOFF_OUT)/gv_tile_1_2
	$(SIGNOFF) run signoff/gavial_cdc_1_2.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/gavial_cdc_1_2
	$(SIGNOFF) run signoff/gavial_cdc_1_2.toml --only mutants --out $(SIGNOFF_OUT)/gavial_cdc_1_2.mutants

check-early-1-2:
	$(SIGNOFF) run signoff/gv_tile_1_2.toml --early $(TILE12)/final.def --out $(SIGNOFF_OUT)/gv_tile_1_2.early
	$(SIGNOFF) run signoff/gavial_cdc_1_2.toml --early $(TOP12)/final.def --out $(SIGNOFF_OUT)/gavial_cdc_1_2.early

check-layout-1-2:
	$(SIGNOFF) run signoff/gv_tile_1_2.toml --only $(LAYOUT_CHECKS),frozen --out $(SIGNOFF_OUT)/gv_tile_1_2.layout
	$(SIGNOFF) run signoff/gavial_cdc_1_2.toml --only $(LAYOUT_CHECKS),frozen --out $(SIGNOFF_OUT)/gavial_cdc_1_2.layout

# ---------------------------------------------------------------------------
# Project checks on the 1.2 netlists
# ---------------------------------------------------------------------------

check-equiv-1-2: $(SRC12)/applied.stamp
	@failed=""; \
	$(MAKE) --no-print-directory check-equiv-tile EQUIV_OUT=$(BUILD)/equiv_1_2 EQUIV_DESIGN=designs/gv_tile_1_2.json \
	  EQUIV_SETTINGS=$(TILE12_SETTINGS) EQUIV_TILE_NETLIST=$(TILE12)/final.v || failed="$$failed gv_tile_1_2"; \
	$(MAKE) --no-print-directory check-equiv-top EQUIV_OUT=$(BUILD)/equiv_1_2 EQUIV_DESIGN=designs/gavial_cdc_1_2.json \
	  EQUIV_SETTINGS=$(TOP12_SETTINGS) EQUIV_TOP_NETLIST=$(TOP12)/final.v || failed="$$failed gavial_cdc_1_2"; \
	if [ -n "$$failed" ]; then echo "equivalence failed:$$failed"; exit 1; fi

# The 1.2 levels have chains of their own, and the spare flops are on none.
SIM_1_2 = NETLIST_SIM=$(BUILD)/netlist_sim_1_2 SIM_TILE_NETLIST=$(TILE12)/final.v SIM_TOP_NETLIST=$(TOP12)/final.v \
          SIM_TILE_CHAINS=$(TILE12)/place_chains.txt SIM_TOP_CHAINS=$(TOP12)/place_chains.txt SIM_RTL="$(SRC12_RTL)"

check-scan-1-2: $(SRC12)/applied.stamp
	$(MAKE) --no-print-directory check-scan $(SIM_1_2)

check-reset-x-1-2: $(SRC12)/applied.stamp
	$(MAKE) --no-print-directory check-reset-x $(SIM_1_2)

check-routed-1-2: check-routed-tile-1-2
	$(MAKE) --no-print-directory check-routed-top-level $(TOP12_VARS)

# Run in a second make with the 1.2 top's variables
.PHONY: check-routed-top-level
check-routed-top-level:
	$(TOP_CHECK) --def $(TOP)/final.def

# Flat timing and the drop map read the 1.2 levels' sign-off runs
check-flat-timing-1-2:
	$(MAKE) --no-print-directory check-flat-timing FLAT_OUT=$(BUILD)/flat_timing_1_2 \
	  FLAT_TILE_SIGNOFF=build/signoff/gv_tile_1_2 FLAT_TOP_SIGNOFF=build/signoff/gavial_cdc_1_2

check-ir-map-1-2:
	$(MAKE) --no-print-directory check-ir-map IR_OUT=$(BUILD)/ir_map_1_2 IR_DEF=$(TOP12)/final.def \
	  IR_TILE_REPORT=build/signoff/gv_tile_1_2/report.json IR_TOP_REPORT=build/signoff/gavial_cdc_1_2/report.json \
	  IR_SOURCE="$(firstword $(wildcard $(BUILD)/power_1_2/workload.saif) build/signoff/gavial_cdc_1_2/power/instances.tsv)" \
	  IR_TOP_NETLIST=$(TOP12)/final.v IR_TILE_NETLIST=$(TILE12)/final.v IR_TOP_SPEF=$(TOP12)/final.spef \
	  IR_TILE_SPEF=$(TILE12)/route.spef TOP_TILE_LEF=$(TILE12)/gv_tile.lef

PROJECT_CHECKS_1_2 ?= check-model-1-2 check-mend-1-2 check-extra-1-2 check-release-1-0 check-release-1-1 check-equiv-1-2 check-routed-1-2 \
                      check-spares-tile-1-2 check-spares-top-1-2 check-cells-1-2 check-scan-1-2 check-reset-x-1-2 \
                      check-power-1-2 check-sram-idle-1-2 check-flat-timing-1-2 check-ir-map-1-2

project-checks-1-2:
	@failed=""; \
	for check in $(PROJECT_CHECKS_1_2); do \
	  $(PYTHON) scripts/pending_gate.py $$check -- $(MAKE) --no-print-directory -j1 $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks passed: $(PROJECT_CHECKS_1_2)"

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# The 1.0 layouts are rebuilt and shown equal to the release, and the 1.1
# layouts are edited from them, because the 1.2 outline and pins are held
# to the routed 1.1 databases. The 1.2 levels are then built and signed off
# in order (the top's levels check reads the tile's run), and the project's
# checks follow. Every step runs; the target fails at the end if any failed.
signoff-1-2:
	$(MAKE) top
	@failed=""; \
	$(MAKE) --no-print-directory eco-tile eco-top || failed="$$failed eco"; \
	$(MAKE) --no-print-directory top-1-2 || failed="$$failed top-1-2"; \
	$(SIGNOFF) run signoff/gv_tile_1_2.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_RUN_OPTIONS) || failed="$$failed gv_tile_1_2"; \
	$(SIGNOFF) run signoff/gavial_cdc_1_2.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RUN_OPTIONS) || failed="$$failed gavial_cdc_1_2"; \
	$(MAKE) --no-print-directory project-checks-1-2 || failed="$$failed project-checks-1-2"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

release-1-2:
	$(MAKE) signoff-1-2 SIGNOFF_RUN_OPTIONS=--release
