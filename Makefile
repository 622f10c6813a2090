# ---------------------------------------------------------------------------
# Makefile    Build of the gavial-cdc levels
# ---------------------------------------------------------------------------

include tools/flow.mk

BUILD          := build
TILE           := $(BUILD)/gv_tile
TILE_SDC       ?= constraints/gv_tile_func.sdc
TILE_RTL       ?= rtl/gv_pkg.sv $(filter-out rtl/gv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_SETTINGS  := flow/tile/settings.tcl
COMMON_TCL     := $(filter-out flow/common/picture.tcl,$(sort $(wildcard flow/common/*.tcl)))
PYTHON         ?= python3

.PHONY: all tile synth-tile floorplan-tile scan-tile pdn-tile place-tile cts-tile route-tile gds-tile \
        tile-views tile-reports check-tile clean clean-tile FORCE
.DELETE_ON_ERROR:

all: tile

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the hash of its prerequisites, of the named settings arrays
# and of the tool's version. It is rewritten only when that hash changes, so
# a stage reruns on a change of content and never on a change of date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	   echo 'source $(TILE_SETTINGS); foreach array {$(1)} { foreach key [lsort [array names $$array]] { puts "$${array}($$key) [set $${array}($$key)]" } }' | tclsh; \
	   echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

TILE_ENV = FLOW_KIT=flow/common/kit.tcl FLOW_COMMON=flow/common FLOW_SETTINGS=$(TILE_SETTINGS) \
           FLOW_LEVEL=gv_tile FLOW_OUT=$(TILE) FLOW_SDC=$(TILE_SDC) FLOW_THREADS=$(THREADS) \
           FLOW_HOOKS=$(FLOW_HOOKS)

# The views and reports are made in a second pass, which finds the routed
# database that the first has built.
tile: gds-tile $(TILE)/place.png $(TILE)/final.png
	@$(MAKE) --no-print-directory tile-views tile-reports

synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.odb
scan-tile: $(TILE)/scan.odb
pdn-tile: $(TILE)/pdn.odb
place-tile: $(TILE)/place.odb
cts-tile: $(TILE)/cts.odb
route-tile: $(TILE)/route.odb $(TILE)/route_timing_SS.rpt $(TILE)/route_timing_FF.rpt
gds-tile: $(TILE)/final.gds

# Synthesis
$(TILE)/synth.stamp: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) flow/common/kit.tcl FORCE
	$(call stamp,synth,$(SYNTH_VERSION))

$(TILE)/synth.v: $(TILE)/synth.stamp
	$(TILE_ENV) SYNTH_TOP=gv_tile SYNTH_SOURCES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) \
	  SYNTH_OUT=$(TILE) SYNTH_THREADS=$(THREADS) SIGNOFF_HOME=$(SIGNOFF_HOME) \
	  $(call run_synth,$(SYNTH_SCRIPT),$(TILE)/synth.log)
	@$(call synth_summary,$(TILE)/synth.log)

# Floorplan, scan swap, power grid and placement
$(TILE)/floorplan.stamp: $(TILE)/synth.v $(TILE_SDC) flow/tile/floorplan.tcl $(COMMON_TCL) FORCE
	$(call stamp,synth floorplan,$(PNR_VERSION))

$(TILE)/scan.stamp: $(TILE)/floorplan.odb flow/tile/scan.tcl $(COMMON_TCL) FORCE
	$(call stamp,synth scan,$(PNR_VERSION))

$(TILE)/pdn.stamp: $(TILE)/scan.odb flow/tile/pdn.tcl $(COMMON_TCL) FORCE
	$(call stamp,synth pdn,$(PNR_VERSION))

$(TILE)/place.stamp: $(TILE)/pdn.odb $(TILE_SDC) flow/tile/place.tcl $(COMMON_TCL) $(wildcard $(FLOW_HOOKS)/pre_place.tcl) FORCE
	$(call stamp,synth scan place,$(PNR_VERSION))

# Clock tree
$(TILE)/cts.stamp: $(TILE)/place.odb $(TILE_SDC) flow/tile/cts.tcl $(COMMON_TCL) $(wildcard $(FLOW_HOOKS)/pre_cts.tcl) FORCE
	$(call stamp,synth floorplan place cts,$(PNR_VERSION))

# Global route with repair, then detailed route, fill and extraction
$(TILE)/grt.stamp: $(TILE)/cts.odb $(TILE_SDC) flow/tile/grt.tcl $(COMMON_TCL) $(wildcard $(FLOW_HOOKS)/pre_global_route.tcl) FORCE
	$(call stamp,synth floorplan cts route,$(PNR_VERSION))

$(TILE)/route.stamp: $(TILE)/grt.odb $(TILE_SDC) flow/tile/route.tcl $(COMMON_TCL) FORCE
	$(call stamp,synth floorplan cts route,$(PNR_VERSION))

# Files that a stage writes beside its database, made in the same run
$(TILE)/grt.odb $(TILE)/grt.guide &: $(TILE)/grt.stamp
	$(TILE_ENV) $(call run_pnr,flow/tile/grt.tcl,$(TILE)/grt.log)

$(TILE)/route.odb $(TILE)/route.def $(TILE)/route.spef $(TILE)/final.def $(TILE)/final.v &: $(TILE)/route.stamp
	$(TILE_ENV) $(call run_pnr,flow/tile/route.tcl,$(TILE)/route.log)

# Routed timing, one corner a session
$(TILE)/route_timing_%.rpt: $(TILE)/route.odb flow/tile/timing.tcl
	$(TILE_ENV) TIMING_CORNER=$* $(call run_pnr,flow/tile/timing.tcl,$(TILE)/timing_$*.log)
	@cat $@

# GDS from the routed DEF and the kit's cell layouts, whose files the kit
# script names
tile_kit = $(shell echo 'source flow/common/kit.tcl; source $(TILE_SETTINGS); puts [$(1)]' | tclsh)

$(TILE)/final.gds: $(TILE)/final.def flow/common/merge_gds.py flow/common/kit.tcl
	$(PYTHON) flow/common/merge_gds.py --def $< --tech $(call tile_kit,set kit(lyt)) \
	  --lef $(call tile_kit,concat $$kit(tech_lef) [kit_cell_lefs $$synth(vt)]) \
	  --gds $(call tile_kit,kit_cell_gds $$synth(vt)) --out $@ > $(TILE)/gds.log 2>&1 || { tail -20 $(TILE)/gds.log; false; }
	@tail -1 $(TILE)/gds.log

$(TILE)/%.odb: $(TILE)/%.stamp
	$(TILE_ENV) $(call run_pnr,flow/tile/$*.tcl,$(TILE)/$*.log)

# ---------------------------------------------------------------------------
# Tile views for the top
# ---------------------------------------------------------------------------

# The views come from the latest stage that has been built, so the top always
# reads the best one. Each corner is written in a session of its own.
TILE_VIEW_STAGE ?= $(lastword place $(patsubst $(TILE)/%.odb,%,$(wildcard $(TILE)/cts.odb $(TILE)/route.odb)))
TILE_VIEW_INPUTS = $(TILE)/$(TILE_VIEW_STAGE).odb $(if $(filter route,$(TILE_VIEW_STAGE)),$(TILE)/route.spef)
TILE_VIEWS       = $(TILE)/gv_tile.lef $(foreach corner,SS TT FF,$(TILE)/gv_tile_$(corner).lib) $(TILE)/gv_tile_latency.rpt

tile-views: $(TILE_VIEWS)

$(TILE)/views.stamp: $(TILE_VIEW_INPUTS) $(TILE_SDC) flow/tile/views.tcl $(COMMON_TCL) FORCE
	$(call stamp,synth cts,$(PNR_VERSION) $(TILE_VIEW_STAGE))

tile_view = $(TILE_ENV) VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_CORNER=$(1) \
            $(call run_pnr,flow/tile/views.tcl,$(TILE)/views_$(1).log)

$(TILE)/gv_tile_SS.lib $(TILE)/gv_tile_SS_latency.rpt $(TILE)/gv_tile.lef &: $(TILE)/views.stamp
	$(call tile_view,SS)

$(TILE)/gv_tile_TT.lib $(TILE)/gv_tile_TT_latency.rpt &: $(TILE)/views.stamp
	$(call tile_view,TT)

$(TILE)/gv_tile_FF.lib $(TILE)/gv_tile_FF_latency.rpt &: $(TILE)/views.stamp
	$(call tile_view,FF)

$(TILE)/gv_tile_latency.rpt: $(foreach corner,SS TT FF,$(TILE)/gv_tile_$(corner)_latency.rpt)
	{ head -1 $<; for file in $^; do tail -n +2 $$file; done; } > $@
	@cat $@

# Layout pictures
$(TILE)/place.png: $(TILE)/place.odb flow/common/picture.tcl
	FLOW_KIT=flow/common/kit.tcl FLOW_SETTINGS=$(TILE_SETTINGS) PICTURE_DEF=$(TILE)/place.def \
	  PICTURE_OUT=$@ $(call run_view,flow/common/picture.tcl,$(TILE)/picture.log)

$(TILE)/final.png: $(TILE)/final.def flow/common/picture.tcl
	FLOW_KIT=flow/common/kit.tcl FLOW_SETTINGS=$(TILE_SETTINGS) PICTURE_DEF=$< \
	  PICTURE_OUT=$@ $(call run_view,flow/common/picture.tcl,$(TILE)/final_picture.log)

# Report excerpts of the routed tile
TILE_REPORTS = $(addprefix $(TILE)/reports/,timing.rpt drc.rpt utilization.rpt clock.rpt)

tile-reports: $(TILE_REPORTS)

$(TILE)/reports/timing.rpt: $(TILE)/route.odb $(TILE)/route_timing_SS.rpt $(TILE)/route_timing_FF.rpt
	@mkdir -p $(@D)
	{ cat $(TILE)/cts_slack.rpt; tail -n +2 $(TILE)/grt_first_slack.rpt; tail -n +2 $(TILE)/grt_slack.rpt; \
	  tail -n +2 $(TILE)/route_slack.rpt; tail -n +2 $(TILE)/route_timing_SS.rpt; tail -n +2 $(TILE)/route_timing_FF.rpt; \
	  echo; cat $(TILE)/route_root_enable.rpt; echo; head -16 $(TILE)/route_depth.rpt; } > $@

$(TILE)/reports/drc.rpt: $(TILE)/route.odb
	@mkdir -p $(@D)
	{ cat $(TILE)/route_violations.rpt; grep -h 'Number of violations' $(TILE)/route.log | tail -3; } > $@

$(TILE)/reports/utilization.rpt: $(TILE)/route.odb
	@mkdir -p $(@D)
	{ for stage in place cts grt route; do printf '%-6s ' $$stage; grep -h '^Design area' $(TILE)/$$stage.log | tail -1; done; \
	  echo; cat $(TILE)/route_cells.rpt; } > $@

$(TILE)/reports/clock.rpt: $(TILE)/gv_tile_latency.rpt $(TILE)/route_timing_SS.rpt
	@mkdir -p $(@D)
	{ grep -h 'CTS-0901\|CTS-0100\|CTS-0102' $(TILE)/cts.log; echo; cat $<; } > $@

# Floorplan and scan targets of the placed tile
check-tile: $(TILE)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TILE)/place.def --settings $(TILE_SETTINGS) \
	  --chains $(TILE)/place_chains.txt --synchronizers $(TILE)/synth_synchronizers.txt

clean: clean-tile
clean-tile:
	rm -rf $(TILE)

FORCE:

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

-include flow/top.mk
include flow/eco.mk

# ---------------------------------------------------------------------------
# Sign-off checks and CI
# ---------------------------------------------------------------------------

include signoff/signoff.mk
include tools/netlist.mk
include tools/eqcheck.mk
include tools/power.mk
include tools/analysis.mk

# CI and sign-off of the current release, with the rules of the releases
# after 1.1
include signoff/current.mk

# ---------------------------------------------------------------------------
# Pictures for the documents
# ---------------------------------------------------------------------------

# The committed pictures in doc/images are the routed layouts, scaled down
# and reduced to 256 colours by ImageMagick.
.PHONY: doc-images doc-drop-maps
doc-images: $(TILE)/final.png $(TOP)/final.png
	convert $(TOP)/final.png -resize 800x -colors 256 doc/images/gavial_cdc_routed.png
	convert $(TILE)/final.png -resize 500x -colors 256 doc/images/gv_tile_routed.png

# Drop maps at full load: the tile's own from its sign-off run, and both
# levels together at 1.25 x from the project's map (make check-ir-map first)
doc-images: doc-drop-maps
doc-drop-maps:
	$(PYTHON) scripts/ir_map.py level-pictures --dir build/signoff/gv_tile/ir --def $(TILE)/final.def \
	  --scale 4 --prefix doc/images/gv_tile_ir_
	$(PYTHON) scripts/ir_map.py pictures --dir $(IR_OUT) --bumps $(IR_BUMP_MAP) --prefix doc/images/gavial_cdc_ir_
