# ---------------------------------------------------------------------------
# signoff.mk    Sign-off checks and the CI sequence
# ---------------------------------------------------------------------------

SIGNOFF        ?= signoff
SIGNOFF_OUT    ?= build/signoff_ci
TILE_BUILD     ?= build/gv_tile
TOP_BUILD      ?= build/gavial_cdc
PLACED_DEF     ?= place.def
SYNTH_NETLIST  ?= synth.v

# The placed DEF of a level where the flow has left one, else its netlist.
# Expanded as the recipe runs, so it sees what the flow built just before.
early_input = $(firstword $(wildcard $(1)/$(PLACED_DEF)) $(1)/$(SYNTH_NETLIST))

.PHONY: check-design check-layout check-cells check-routed check-early check-model project-checks

# ---------------------------------------------------------------------------
# Sources, benches and configuration
# ---------------------------------------------------------------------------

DESIGN_CHECKS  ?= lock,design,bench,coverage,mutants

# The top's bench builds take up to 17 GB each, and one run of all its
# design checks builds three at once, which ran out of the machine's 48 GB.
# The top's mutants therefore run on their own.
check-design:
	$(SIGNOFF) run signoff/gv_tile.toml --only $(DESIGN_CHECKS) --out $(SIGNOFF_OUT)/gv_tile
	$(SIGNOFF) run signoff/gavial_cdc.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/gavial_cdc
	$(SIGNOFF) run signoff/gavial_cdc.toml --only mutants --out $(SIGNOFF_OUT)/gavial_cdc.mutants

# ---------------------------------------------------------------------------
# Routed layouts
# ---------------------------------------------------------------------------

# Unconstrained endpoints, constraints that match nothing, illegal macros,
# unconnected supplies, unrouted nets, router violations and negative slack
# fail here, unless signoff/pending lists them.
LAYOUT_CHECKS  ?= structure,placement,macros,grid,routing,parasitics,slack,electrical,constrained,sdc,exceptions

check-layout:
	$(SIGNOFF) run signoff/gv_tile.toml --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/gv_tile.layout
	$(SIGNOFF) run signoff/gavial_cdc.toml --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/gavial_cdc.layout

# ---------------------------------------------------------------------------
# Cell mix and the routed floorplans
# ---------------------------------------------------------------------------

# Clock-gated flop share and SLVT share of each level and of the chip
check-cells:
	$(PYTHON) scripts/check_cells.py --tile-netlist $(TILE)/final.v --tile-def $(TILE)/final.def \
	  --tile-lef $(TILE)/gv_tile.lef --top-netlist $(TOP)/final.v --top-def $(TOP)/final.def \
	  --sram-lef $(TOP_SRAM_LEF) --cell-lefs $(FLOW_HOME)/platforms/asap7/lef

# Utilization, channels, orientations and layers of the routed levels
check-routed:
	$(PYTHON) scripts/check_floorplan.py --routed --def $(TILE)/final.def --floorplan-def $(TILE)/floorplan.def \
	  --settings $(TILE_SETTINGS) --chains $(TILE)/place_chains.txt \
	  --synchronizers $(TILE)/synth_synchronizers.txt
	$(TOP_CHECK) --def $(TOP)/final.def

# ---------------------------------------------------------------------------
# Constraints and taps before routing
# ---------------------------------------------------------------------------

check-early:
	$(SIGNOFF) run signoff/gv_tile.toml --early $(call early_input,$(TILE_BUILD)) --out $(SIGNOFF_OUT)/gv_tile.early
	$(SIGNOFF) run signoff/gavial_cdc.toml --early $(call early_input,$(TOP_BUILD)) --out $(SIGNOFF_OUT)/gavial_cdc.early

# ---------------------------------------------------------------------------
# Release 1.1 levels
# ---------------------------------------------------------------------------

.PHONY: check-release-1-0 check-design-eco check-layout-eco check-equiv-eco check-scan-eco \
        check-reset-x-eco check-cells-eco check-routed-eco check-power-eco check-sram-idle-eco \
        check-flat-timing-eco check-ir-map-eco check-early-eco

# The rebuilt 1.0 layouts against the fingerprints of the release
check-release-1-0:
	$(PYTHON) scripts/release_same.py --record runs/release_1_0.sha256

check-design-eco: $(ECO_SRC)/applied.stamp
	$(SIGNOFF) run signoff/gv_tile_eco.toml --only $(DESIGN_CHECKS) --out $(SIGNOFF_OUT)/gv_tile_eco
	$(SIGNOFF) run signoff/gavial_cdc_eco.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/gavial_cdc_eco
	$(SIGNOFF) run signoff/gavial_cdc_eco.toml --only mutants --out $(SIGNOFF_OUT)/gavial_cdc_eco.mutants

# The edited levels' constraints and taps, on their routed DEFs
check-early-eco:
	$(SIGNOFF) run signoff/gv_tile_eco.toml --early $(TILE_ECO)/final.def --out $(SIGNOFF_OUT)/gv_tile_eco.early
	$(SIGNOFF) run signoff/gavial_cdc_eco.toml --early $(TOP_ECO)/final.def --out $(SIGNOFF_OUT)/gavial_cdc_eco.early

check-layout-eco:
	$(SIGNOFF) run signoff/gv_tile_eco.toml --only $(LAYOUT_CHECKS),frozen --out $(SIGNOFF_OUT)/gv_tile_eco.layout
	$(SIGNOFF) run signoff/gavial_cdc_eco.toml --only $(LAYOUT_CHECKS),frozen --out $(SIGNOFF_OUT)/gavial_cdc_eco.layout

# The project's own checks, pointed at the edited netlists. The scan chains
# and synchronizers are those of the release databases, which the edit keeps.
check-equiv-eco:
	@failed=""; \
	$(MAKE) --no-print-directory check-equiv-tile EQUIV_OUT=$(BUILD)/equiv_eco EQUIV_DESIGN=designs/gv_tile_eco.json \
	  EQUIV_TILE_NETLIST=$(TILE_ECO)/final.v || failed="$$failed gv_tile_eco"; \
	$(MAKE) --no-print-directory check-equiv-top EQUIV_OUT=$(BUILD)/equiv_eco EQUIV_DESIGN=designs/gavial_cdc_eco.json \
	  EQUIV_TOP_NETLIST=$(TOP_ECO)/final.v || failed="$$failed gavial_cdc_eco"; \
	if [ -n "$$failed" ]; then echo "equivalence failed:$$failed"; exit 1; fi

ECO_SIM = NETLIST_SIM=$(BUILD)/netlist_sim_eco SIM_TILE_NETLIST=$(TILE_ECO)/final.v SIM_TOP_NETLIST=$(TOP_ECO)/final.v \
          SIM_TILE_CHAINS=$(TILE)/place_chains.txt SIM_TOP_CHAINS=$(TOP)/place_chains.txt SIM_RTL="$(ECO_TILE_RTL)"

check-scan-eco:
	$(MAKE) --no-print-directory check-scan $(ECO_SIM)

check-reset-x-eco:
	$(MAKE) --no-print-directory check-reset-x $(ECO_SIM)

check-routed-eco:
	$(PYTHON) scripts/check_floorplan.py --routed --def $(TILE_ECO)/final.def --floorplan-def $(TILE)/floorplan.def \
	  --settings $(TILE_SETTINGS) --chains $(TILE)/place_chains.txt \
	  --synchronizers $(TILE)/synth_synchronizers.txt
	$(TOP_CHECK) --def $(TOP_ECO)/final.def

# Netlist power of the three windows, and the SRAM enables in the idle one,
# from the patched top bench on the edited netlists
ECO_POWER = POWER=$(BUILD)/power_eco POWER_TOP_NETLIST=$(TOP_ECO)/final.v POWER_TILE_NETLIST=$(TILE_ECO)/final.v \
            POWER_TOP_SPEF=$(TOP_ECO)/final.spef POWER_TILE_SPEF=$(TILE_ECO)/route.spef \
            POWER_BENCH="$(ECO_SRC)/rtl/gv_pkg.sv $(addprefix $(ECO_SRC)/tb/,fakeram_256x64.sv gv_tile_model.sv gv_top_model.sv \
              gv_ring_host.sv gv_jtag_host.sv gavial_cdc_tb.sv) $(sort $(wildcard tb/netlist/activity/*.sv))"

check-power-eco:
	$(MAKE) --no-print-directory check-power $(ECO_POWER)

check-sram-idle-eco:
	$(MAKE) --no-print-directory check-sram-idle $(ECO_POWER)

# Flat timing and the drop map read the 1.1 levels' sign-off runs
check-flat-timing-eco:
	$(MAKE) --no-print-directory check-flat-timing FLAT_OUT=$(BUILD)/flat_timing_eco \
	  FLAT_TILE_SIGNOFF=build/signoff/gv_tile_eco FLAT_TOP_SIGNOFF=build/signoff/gavial_cdc_eco

check-ir-map-eco:
	$(MAKE) --no-print-directory check-ir-map IR_OUT=$(BUILD)/ir_map_eco IR_DEF=$(TOP_ECO)/final.def \
	  IR_TILE_REPORT=build/signoff/gv_tile_eco/report.json IR_TOP_REPORT=build/signoff/gavial_cdc_eco/report.json \
	  IR_SOURCE="$(firstword $(wildcard $(BUILD)/power_eco/workload.saif) build/signoff/gavial_cdc_eco/power/instances.tsv)" \
	  IR_TOP_NETLIST=$(TOP_ECO)/final.v IR_TILE_NETLIST=$(TILE_ECO)/final.v IR_TOP_SPEF=$(TOP_ECO)/final.spef \
	  IR_TILE_SPEF=$(TILE_ECO)/route.spef TOP_TILE_LEF=$(TILE_ECO)/gv_tile.lef

check-cells-eco:
	$(PYTHON) scripts/check_cells.py --tile-netlist $(TILE_ECO)/final.v --tile-def $(TILE_ECO)/final.def \
	  --tile-lef $(TILE_ECO)/gv_tile.lef --top-netlist $(TOP_ECO)/final.v --top-def $(TOP_ECO)/final.def \
	  --sram-lef $(TOP_SRAM_LEF) --cell-lefs $(FLOW_HOME)/platforms/asap7/lef

# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------

check-model:
	python3 -B -m unittest discover --start-directory model --pattern test_model.py

# ---------------------------------------------------------------------------
# Project checks behind their pending rows
# ---------------------------------------------------------------------------

# The project's own checks run through their pending rows: a miss that
# signoff/pending lists under the check's target name lets the run go on,
# and a listed check that passes fails until its row is removed.
gated = $(PYTHON) scripts/pending_gate.py $(1) -- $(MAKE) --no-print-directory -j1 $(1)
define newline


endef
CI_PROJECT_CHECKS_ECO ?= check-release-1-0 check-release-1-1 check-equiv-eco check-routed-eco check-cells-eco \
                         check-scan-eco check-reset-x-eco

# ---------------------------------------------------------------------------
# Released inputs
# ---------------------------------------------------------------------------

# Every input of the 1.0 and 1.1 builds and of their checks: sources,
# benches, cases, the patch, scripts, settings, constraints, configurations,
# the release fingerprints and the tools' versions. The documents, the run
# records, the pending list and the current release's sequences are not
# inputs. The recorded figures that the sign-off's record check reads
# (runs/signoff.csv) grow with every recorded run, so they are left out too.
RELEASE_INPUTS      := runs/release_inputs.sha256
RELEASE_FOLDERS     := rtl tb tests/cases model constraints flow/common flow/tile flow/top flow/eco \
                       tools/hooks tools/equiv
RELEASE_FILES       := Makefile design.json eco/release_1_1.patch designs/gv_tile.json designs/gv_tile_eco.json designs/gavial_cdc_eco.json \
                       flow/top.mk flow/eco.mk tools/flow.mk tools/synth.tcl tools/netlist.mk tools/eqcheck.mk \
                       tools/power.mk tools/analysis.mk \
                       signoff/signoff.mk signoff/gv_tile.toml signoff/gavial_cdc.toml signoff/gv_tile_eco.toml \
                       signoff/gavial_cdc_eco.toml signoff/gv_tile.limits.toml signoff/gavial_cdc.limits.toml \
                       signoff/gavial_cdc_bumps.toml runs/release_1_0.sha256 runs/release_1_1.sha256 \
                       $(addprefix scripts/,check_cells.py check_floorplan.py check_top_floorplan.py check_views.py \
                         drc_windows.py eco_picture.py gds_same.py ir_map.py netlist_check.py netlist_fault.py \
                         pending_gate.py power_activity.py power_ratio.py release_same.py scan_chains.py \
                         input_manifest.py)
RELEASE_TOOLS        = --tool synthesis="$(SYNTH_VERSION)" --tool layout="$(PNR_VERSION)" \
                       --tool simulation="$(POWER_SIM_VERSION)" \
                       --tool equivalence="$(shell $(EQUIV) --version 2>&1 | head -1)" \
                       --tool signoff="$(shell $(SIGNOFF) --version 2>&1 | head -1)"

.PHONY: check-release-inputs write-release-inputs check-release-1-1

check-release-inputs:
	$(PYTHON) scripts/input_manifest.py --manifest $(RELEASE_INPUTS) $(RELEASE_TOOLS)

# Written once, on a tree whose rebuilds of 1.0 and 1.1 equalled their
# release fingerprints
write-release-inputs:
	$(PYTHON) scripts/input_manifest.py --manifest $(RELEASE_INPUTS) --write \
	  --title "Inputs of the release 1.0 and 1.1 builds and checks" \
	  --folders $(RELEASE_FOLDERS) --files $(RELEASE_FILES) $(RELEASE_TOOLS)

# The rebuilt 1.1 layouts against the fingerprints of the release
check-release-1-1:
	$(PYTHON) scripts/release_same.py --record runs/release_1_1.sha256

# ---------------------------------------------------------------------------
# Whole sign-off, outside CI
# ---------------------------------------------------------------------------

# Every level from its sources to GDS, the whole sign-off run of each level
# in order (the top's levels check reads the tile's run under build/signoff),
# then the project's own checks. Every step runs; the target fails at the
# end if any of them failed.
PROJECT_CHECKS ?= check-equiv check-routed check-cells check-scan check-reset-x check-power \
                  check-sram-idle check-flat-timing check-ir-map

project-checks:
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	  $(PYTHON) scripts/pending_gate.py $$check -- $(MAKE) --no-print-directory -j1 $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks passed: $(PROJECT_CHECKS)"

# The whole runs write their figures to runs/signoff.csv, which the record
# check of the next run compares with.
SIGNOFF_RUN_OPTIONS ?= --record

# The top's mutant bench build takes up to 17 GB, and beside every other
# check of a whole run it was killed for memory (48 GB), so the top's whole
# run keeps to two checks at a time.
SIGNOFF_TOP_JOBS ?= 2

# The tile's whole run at two checks at a time took 57 minutes, most of it
# waiting behind its DRC windows and gate simulations, with the machine
# nearly idle; its checks are small, so it runs four at a time.
SIGNOFF_TILE_JOBS ?= 4

# Release 1.1: the 1.0 databases are rebuilt and shown equal to the
# release, then edited, and the two 1.1 levels are signed off with the
# project's checks that have been pointed at them.
PROJECT_CHECKS_ECO ?= check-release-1-0 check-release-1-1 check-equiv-eco check-routed-eco check-cells-eco check-scan-eco \
                      check-reset-x-eco check-power-eco check-sram-idle-eco check-flat-timing-eco check-ir-map-eco

.PHONY: signoff-1-0 release-1-0 signoff-1-1 release-1-1 project-checks-eco

signoff-1-1:
	$(MAKE) top
	@failed=""; \
	$(MAKE) --no-print-directory check-release-1-0 || failed="$$failed check-release-1-0"; \
	$(MAKE) --no-print-directory eco-tile eco-top || failed="$$failed eco"; \
	$(MAKE) --no-print-directory check-release-1-1 || failed="$$failed check-release-1-1"; \
	$(SIGNOFF) run signoff/gv_tile_eco.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_RUN_OPTIONS) || failed="$$failed gv_tile_eco"; \
	$(SIGNOFF) run signoff/gavial_cdc_eco.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RUN_OPTIONS) || failed="$$failed gavial_cdc_eco"; \
	$(MAKE) --no-print-directory project-checks-eco || failed="$$failed project-checks-eco"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

project-checks-eco:
	@failed=""; \
	for check in $(PROJECT_CHECKS_ECO); do \
	  $(PYTHON) scripts/pending_gate.py $$check -- $(MAKE) --no-print-directory -j1 $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks passed: $(PROJECT_CHECKS_ECO)"

# Release 1.1: the same sequence with the release bars in place of --record.
release-1-1:
	$(MAKE) signoff-1-1 SIGNOFF_RUN_OPTIONS=--release

# Release 1.0 signed off again: both levels rebuilt from rtl/ and flow/ as
# released, their whole runs and every project check.
signoff-1-0:
	$(MAKE) top
	@failed=""; \
	$(SIGNOFF) run signoff/gv_tile.toml $(SIGNOFF_RUN_OPTIONS) || failed="$$failed gv_tile"; \
	$(SIGNOFF) run signoff/gavial_cdc.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RUN_OPTIONS) || failed="$$failed gavial_cdc"; \
	$(MAKE) --no-print-directory project-checks || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

release-1-0:
	$(MAKE) signoff-1-0 SIGNOFF_RUN_OPTIONS=--release
