# ---------------------------------------------------------------------------
# tile.mk    Release 1.2 tile from the patched RTL to GDS
# ---------------------------------------------------------------------------

# The released stage scripts run with the 1.2 settings, procedures and
# steps, in a folder of their own, so the 1.0 and 1.1 builds are untouched.
TILE12          := $(BUILD)/gv_tile_1_2
TILE12_SETTINGS := flow/release_1_2/tile/settings.tcl
TILE12_COMMON   := flow/release_1_2/common
TILE12_HOOKS    := tools/hooks_1_2
TILE12_TCL       = $(COMMON_TCL) $(sort $(wildcard $(TILE12_COMMON)/*.tcl))

# Each stage's own steps of the release
tile12_steps     = $(wildcard flow/release_1_2/tile/$(1).tcl $(FLOW_HOOKS)/$(1).tcl $(TILE12_HOOKS)/$(1).tcl)

TILE12_ENV = FLOW_KIT=flow/common/kit.tcl FLOW_COMMON=$(TILE12_COMMON) FLOW_SETTINGS=$(TILE12_SETTINGS) \
             FLOW_LEVEL=gv_tile FLOW_OUT=$(TILE12) FLOW_SDC=$(TILE_SDC) FLOW_THREADS=$(THREADS) \
             FLOW_HOOKS=$(TILE12_HOOKS)

.PHONY: tile-1-2 synth-tile-1-2 place-tile-1-2 cts-tile-1-2 route-tile-1-2 tile-1-2-views clean-tile-1-2

# As the released stamp, with the 1.2 settings
define stamp_1_2
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	   echo 'source $(TILE12_SETTINGS); foreach array {$(1)} { foreach key [lsort [array names $$array]] { puts "$${array}($$key) [set $${array}($$key)]" } }' | tclsh; \
	   echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

tile-1-2: $(TILE12)/final.gds $(TILE12)/route_timing_SS.rpt $(TILE12)/route_timing_FF.rpt $(TILE12)/final.png
	@$(MAKE) --no-print-directory tile-1-2-views

synth-tile-1-2: $(TILE12)/synth.v
place-tile-1-2: $(TILE12)/place.odb
cts-tile-1-2: $(TILE12)/cts.odb
route-tile-1-2: $(TILE12)/route.odb

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(TILE12)/synth.stamp: $(SRC12)/rtl.stamp $(TILE_SDC) $(SYNTH_SCRIPT) flow/common/kit.tcl FORCE
	$(call stamp_1_2,synth,$(SYNTH_VERSION))

$(TILE12)/synth.v: $(TILE12)/synth.stamp
	$(TILE12_ENV) SYNTH_TOP=gv_tile SYNTH_SOURCES="$(SRC12_RTL)" SYNTH_SDC=$(TILE_SDC) \
	  SYNTH_OUT=$(TILE12) SYNTH_THREADS=$(THREADS) SIGNOFF_HOME=$(SIGNOFF_HOME) \
	  $(call run_synth,$(SYNTH_SCRIPT),$(TILE12)/synth.log)
	@$(call synth_summary,$(TILE12)/synth.log)

$(TILE12)/floorplan.stamp: $(TILE12)/synth.v $(TILE_SDC) flow/tile/floorplan.tcl $(TILE12_TCL) FORCE
	$(call stamp_1_2,synth floorplan,$(PNR_VERSION))

$(TILE12)/scan.stamp: $(TILE12)/floorplan.odb flow/tile/scan.tcl $(TILE12_TCL) FORCE
	$(call stamp_1_2,synth scan,$(PNR_VERSION))

$(TILE12)/pdn.stamp: $(TILE12)/scan.odb flow/tile/pdn.tcl $(TILE12_TCL) FORCE
	$(call stamp_1_2,synth pdn,$(PNR_VERSION))

$(TILE12)/place.stamp: $(TILE12)/pdn.odb $(TILE_SDC) flow/tile/place.tcl $(TILE12_TCL) $(call tile12_steps,pre_place) FORCE
	$(call stamp_1_2,synth scan place release,$(PNR_VERSION))

$(TILE12)/cts.stamp: $(TILE12)/place.odb $(TILE_SDC) flow/tile/cts.tcl $(TILE12_TCL) $(call tile12_steps,pre_cts) \
                       flow/release_1_2/spares.tcl FORCE
	$(call stamp_1_2,synth floorplan place cts intake spare release,$(PNR_VERSION))

$(TILE12)/grt.stamp: $(TILE12)/cts.odb $(TILE_SDC) flow/tile/grt.tcl $(TILE12_TCL) \
                       $(call tile12_steps,pre_global_route) FORCE
	$(call stamp_1_2,synth floorplan cts route recovery release,$(PNR_VERSION))

$(TILE12)/route.stamp: $(TILE12)/grt.odb $(TILE_SDC) flow/tile/route.tcl $(TILE12_TCL) FORCE
	$(call stamp_1_2,synth floorplan cts route,$(PNR_VERSION))

$(TILE12)/grt.odb $(TILE12)/grt.guide &: $(TILE12)/grt.stamp
	$(TILE12_ENV) $(call run_pnr,flow/tile/grt.tcl,$(TILE12)/grt.log)

$(TILE12)/route.odb $(TILE12)/route.def $(TILE12)/route.spef $(TILE12)/final.def $(TILE12)/final.v &: $(TILE12)/route.stamp
	$(TILE12_ENV) $(call run_pnr,flow/tile/route.tcl,$(TILE12)/route.log)

$(TILE12)/route_timing_%.rpt: $(TILE12)/route.odb flow/tile/timing.tcl
	$(TILE12_ENV) TIMING_CORNER=$* $(call run_pnr,flow/tile/timing.tcl,$(TILE12)/timing_$*.log)
	@cat $@

$(TILE12)/%.odb: $(TILE12)/%.stamp
	$(TILE12_ENV) $(call run_pnr,flow/tile/$*.tcl,$(TILE12)/$*.log)

# ---------------------------------------------------------------------------
# GDS, pictures and views
# ---------------------------------------------------------------------------

$(TILE12)/final.gds: $(TILE12)/final.def flow/common/merge_gds.py flow/common/kit.tcl
	$(PYTHON) flow/common/merge_gds.py --def $< --tech $(call tile_kit,set kit(lyt)) \
	  --lef $(call tile_kit,concat $$kit(tech_lef) [kit_cell_lefs $$synth(vt)]) \
	  --gds $(call tile_kit,kit_cell_gds $$synth(vt)) --out $@ > $(TILE12)/gds.log 2>&1 || { tail -20 $(TILE12)/gds.log; false; }
	@tail -1 $(TILE12)/gds.log

$(TILE12)/final.png: $(TILE12)/final.def flow/common/picture.tcl
	FLOW_KIT=flow/common/kit.tcl FLOW_SETTINGS=$(TILE12_SETTINGS) PICTURE_DEF=$< \
	  PICTURE_OUT=$@ $(call run_view,flow/common/picture.tcl,$(TILE12)/final_picture.log)

# Each corner's view is written in a session of its own.
TILE12_VIEWS = $(TILE12)/gv_tile.lef $(foreach corner,SS TT FF,$(TILE12)/gv_tile_$(corner).lib) $(TILE12)/gv_tile_latency.rpt

tile-1-2-views: $(TILE12_VIEWS)

$(TILE12)/views.stamp: $(TILE12)/route.odb $(TILE12)/route.spef $(TILE_SDC) flow/tile/views.tcl $(TILE12_TCL) FORCE
	$(call stamp_1_2,synth cts,$(PNR_VERSION) route)

tile12_view = $(TILE12_ENV) VIEW_STAGE=route VIEW_CORNER=$(1) $(call run_pnr,flow/tile/views.tcl,$(TILE12)/views_$(1).log)

$(TILE12)/gv_tile_SS.lib $(TILE12)/gv_tile_SS_latency.rpt $(TILE12)/gv_tile.lef &: $(TILE12)/views.stamp
	$(call tile12_view,SS)

$(TILE12)/gv_tile_TT.lib $(TILE12)/gv_tile_TT_latency.rpt &: $(TILE12)/views.stamp
	$(call tile12_view,TT)

$(TILE12)/gv_tile_FF.lib $(TILE12)/gv_tile_FF_latency.rpt &: $(TILE12)/views.stamp
	$(call tile12_view,FF)

$(TILE12)/gv_tile_latency.rpt: $(foreach corner,SS TT FF,$(TILE12)/gv_tile_$(corner)_latency.rpt)
	{ head -1 $<; for file in $^; do tail -n +2 $$file; done; } > $@
	@cat $@

clean-tile-1-2:
	rm -rf $(TILE12)

# ---------------------------------------------------------------------------
# Checks of the routed tile
# ---------------------------------------------------------------------------

.PHONY: check-spares-tile-1-2 check-tile-1-2 check-routed-tile-1-2

# Floorplan and scan targets, with the spare flops off the chain coverage
check-tile-1-2: $(TILE12)/route.odb
	$(PYTHON) scripts/check_floorplan_1_2.py tile --spares $(TILE12)/spares.txt --def $(TILE12)/place.def \
	  --settings $(TILE12_SETTINGS) --chains $(TILE12)/place_chains.txt --synchronizers $(TILE12)/synth_synchronizers.txt

check-routed-tile-1-2: $(TILE12)/route.odb
	$(PYTHON) scripts/check_floorplan_1_2.py tile --spares $(TILE12)/spares.txt --routed --def $(TILE12)/final.def \
	  --floorplan-def $(TILE12)/floorplan.def --settings $(TILE12_SETTINGS) --chains $(TILE12)/place_chains.txt \
	  --synchronizers $(TILE12)/synth_synchronizers.txt

check-spares-tile-1-2: $(TILE12)/route.odb
	$(PYTHON) scripts/check_spares.py --def $(TILE12)/final.def --list $(TILE12)/spares.txt \
	  --chains $(TILE12)/place_chains.txt --settings $(TILE12_SETTINGS)
