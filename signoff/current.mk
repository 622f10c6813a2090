# ---------------------------------------------------------------------------
# current.mk    CI and sign-off of the current release
# ---------------------------------------------------------------------------

# The current release is 1.1 until the 1.2 levels route. Released builds and
# their checks stay in signoff.mk, whose inputs the release manifest holds,
# so this file may change from release to release.

.PHONY: ci ci-phase-flow ci-phase-bench ci-mutants ci-tile-design ci-flow ci-top-design signoff release

# ---------------------------------------------------------------------------
# Step times
# ---------------------------------------------------------------------------

# Each CI step is timed and its largest process's peak memory noted, in the
# order the steps end.
CI_TIMES       ?= $(BUILD)/ci_times.txt
ci_step         = /usr/bin/time -a -o $(CI_TIMES) -f "$(1)  %e s  %M kB" \
                  $(MAKE) --no-print-directory -j1 $(1)

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# Release 1.0 and 1.1 are not rebuilt or rechecked here: the manifest shows
# that their inputs are the released ones, and make signoff rebuilds them
# against their fingerprints. CI runs the function checks and the flow of
# the current release's levels, and the 1.2 model's tests and mend tests,
# which take seconds.
#
# The top's mutant check builds the mutated top with all eight tiles (17 GB)
# while two proofs of its mutants run (13 and 12 GB), and used memory rose
# to 45 to 47.5 GB of the machine's 47 GB at its peaks in two CI runs. It
# therefore runs alone. Before it, the flow and the tile's design checks
# run side by side (under 4 GB each); after it, the top's bench and coverage
# check (up to 17 GB) runs beside the layout and project checks.
ci:
	@mkdir -p $(BUILD)
	@rm -f $(CI_TIMES)
	$(call ci_step,check-model-eco)
	$(call ci_step,check-model-1-2)
	$(call ci_step,check-mend-1-2)
	$(call ci_step,check-release-inputs)
	$(MAKE) --no-print-directory -j2 ci-phase-flow
	$(call ci_step,ci-mutants)
	$(MAKE) --no-print-directory -j2 ci-phase-bench
	@echo "CI step times (step, wall time, peak of its largest process):"
	@cat $(CI_TIMES)

ci-phase-flow: ci-flow-timed ci-tile-design-timed
ci-phase-bench: ci-top-design ci-layout-checks

.PHONY: ci-phase-flow ci-flow-timed ci-tile-design-timed ci-layout-checks

ci-mutants: $(ECO_SRC)/applied.stamp
	$(SIGNOFF) run signoff/gavial_cdc_eco.toml --only mutants --out $(SIGNOFF_OUT)/gavial_cdc_eco.mutants

ci-flow-timed: $(ECO_SRC)/applied.stamp
	$(call ci_step,ci-flow)

ci-tile-design-timed: $(ECO_SRC)/applied.stamp
	$(call ci_step,ci-tile-design)

ci-tile-design:
	$(SIGNOFF) run signoff/gv_tile_eco.toml --only $(DESIGN_CHECKS) --out $(SIGNOFF_OUT)/gv_tile_eco

# The 1.0 base layouts through detailed routing and GDS, with their
# floorplan checks, and the ECO stages that make the 1.1 levels
ci-flow:
	$(MAKE) -j1 tile
	$(MAKE) -j1 check-tile
	$(MAKE) -j1 top
	$(MAKE) -j1 check-top
	$(MAKE) -j1 eco-tile eco-top

ci-top-design:
	$(call ci_step,ci-top-bench)

.PHONY: ci-top-bench
ci-top-bench:
	$(SIGNOFF) run signoff/gavial_cdc_eco.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/gavial_cdc_eco

ci-layout-checks:
	$(call ci_step,check-early-eco)
	$(call ci_step,check-layout-eco)
	$(foreach check,$(CI_PROJECT_CHECKS_ECO),/usr/bin/time -a -o $(CI_TIMES) -f "$(check)  %e s  %M kB" $(call gated,$(check))$(newline))

# ---------------------------------------------------------------------------
# Whole sign-off of the current release
# ---------------------------------------------------------------------------

signoff:
	$(MAKE) signoff-1-1

release:
	$(MAKE) release-1-1

# ---------------------------------------------------------------------------
# Release 1.2
# ---------------------------------------------------------------------------

include flow/release_1_2/sources.mk
include flow/release_1_2/tile.mk
include flow/release_1_2/top.mk
include flow/release_1_2/power_split.mk
include signoff/release_1_2.mk
include tools/extra_benches.mk
include tools/mend_benches.mk
