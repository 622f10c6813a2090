# ---------------------------------------------------------------------------
# top.mk    Build of the top level
# ---------------------------------------------------------------------------

TOP              := $(BUILD)/gavial_cdc
TOP_SDC          ?= constraints/gavial_cdc_func.sdc
TOP_RTL          ?= $(TILE_RTL)
TOP_SETTINGS     := flow/top/settings.tcl
TOP_SCRIPTS      := flow/common/kit.tcl flow/common/stage.tcl flow/top/load.tcl $(TOP_SETTINGS) \
                    $(wildcard $(FLOW_HOOKS)/top_*.tcl)

# Views and layout of the hardened tile, as its flow writes them, and the
# SRAM's views, which come with the kit. The SRAM has no layout.
TOP_TILE_LEF     ?= $(TILE)/gv_tile.lef
TOP_TILE_LIB     ?= $(TILE)/gv_tile_SS.lib
TOP_TILE_LIB_TT  ?= $(TILE)/gv_tile_TT.lib
TOP_TILE_LIB_FF  ?= $(TILE)/gv_tile_FF.lib
TOP_TILE_LATENCY ?= $(TILE)/gv_tile_latency.rpt
TOP_TILE_GDS     ?= $(TILE)/final.gds
TOP_SRAM_LEF     ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
TOP_SRAM_LIB     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

TOP_ENV = FLOW_KIT=flow/common/kit.tcl FLOW_COMMON=flow/common FLOW_SETTINGS=$(TOP_SETTINGS) \
          FLOW_LEVEL=gavial_cdc FLOW_OUT=$(TOP) FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(THREADS) \
          FLOW_HOOKS=$(FLOW_HOOKS) TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB) \
          TOP_TILE_LIB_SS=$(TOP_TILE_LIB) TOP_TILE_LIB_TT=$(TOP_TILE_LIB_TT) TOP_TILE_LIB_FF=$(TOP_TILE_LIB_FF) \
          TOP_TILE_LATENCY=$(TOP_TILE_LATENCY) TOP_SRAM_LEF=$(TOP_SRAM_LEF) TOP_SRAM_LIB=$(TOP_SRAM_LIB)

# Kit files that the kit script names for the top's thresholds
top_kit = $(shell echo 'source flow/common/kit.tcl; source $(TOP_SETTINGS); puts [$(1)]' | tclsh)

.PHONY: top top-stages synth-top floorplan-top scan-top pdn-top bumps-top place-top cts-top route-top \
        gds-top ir-grid-top check-top top-reports clean-top

# The tile is built first, through its layout and the views of its routed
# database. The top's stages then run in a second pass, which reads those
# views.
top:
	@$(MAKE) --no-print-directory tile
	@$(MAKE) --no-print-directory top-stages

top-stages: place-top ir-grid-top $(TOP)/place.png cts-top route-top gds-top $(TOP)/final.png top-reports

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
scan-top: $(TOP)/scan.odb
pdn-top: $(TOP)/pdn.odb
bumps-top: $(TOP)/bumps/bumps.csv
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb $(TOP)/cts_timing_SS.rpt $(TOP)/cts_timing_FF.rpt
route-top: $(TOP)/final.odb $(TOP)/final_timing_SS.rpt $(TOP)/final_timing_FF.rpt
gds-top: $(TOP)/final.gds
ir-grid-top: $(TOP)/ir_grid/ir_grid.rpt

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The tile is a black box timed by its Liberty view.
$(TOP)/synth.v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_SCRIPTS) $(TOP_TILE_LIB)
	@mkdir -p $(TOP)
	$(TOP_ENV) SYNTH_TOP=gavial_cdc SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_OUT=$(TOP) SYNTH_THREADS=$(THREADS) SIGNOFF_HOME=$(SIGNOFF_HOME) \
	  SYNTH_BLACKBOXES=gv_tile SYNTH_EXTRA_LIBS="$(TOP_TILE_LIB) $(TOP_SRAM_LIB)" \
	  $(call run_synth,$(SYNTH_SCRIPT),$(TOP)/synth.log)

# ---------------------------------------------------------------------------
# Floorplan, scan, power grid, bumps and placement
# ---------------------------------------------------------------------------

$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP_TILE_LEF) $(TOP_TILE_LIB) flow/top/floorplan.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(call run_pnr,flow/top/floorplan.tcl,$(TOP)/floorplan.log)

# Scan twins of the top's registers
$(TOP)/scan.odb: $(TOP)/floorplan.odb flow/top/scan.tcl flow/common/scan.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(call run_pnr,flow/top/scan.tcl,$(TOP)/scan.log)

$(TOP)/pdn.odb: $(TOP)/scan.odb flow/top/pdn.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(call run_pnr,flow/top/pdn.tcl,$(TOP)/pdn.log)

$(TOP)/bumps/bumps.csv: $(TOP)/pdn.odb flow/top/bumps.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(call run_pnr,flow/top/bumps.tcl,$(TOP)/bumps.log)

# Placement, with the scan chains stitched after the first pass
$(TOP)/place.odb: $(TOP)/pdn.odb $(TOP_SDC) flow/top/place.tcl flow/top/chains.tcl flow/common/scan.tcl \
                  $(TOP_SCRIPTS) $(wildcard $(FLOW_HOOKS)/pre_place.tcl)
	$(TOP_ENV) $(call run_pnr,flow/top/place.tcl,$(TOP)/place.log)
	@cat $(TOP)/place_summary.rpt

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Trees, with the tile clock pins aligned to the tiles' insertion delay
$(TOP)/tree.odb: $(TOP)/place.odb $(TOP_TILE_LATENCY) flow/top/tree.tcl flow/common/clock.tcl \
                 $(TOP_SCRIPTS) $(wildcard $(FLOW_HOOKS)/pre_cts.tcl)
	$(TOP_ENV) $(call run_pnr,flow/top/tree.tcl,$(TOP)/tree.log)
	@cat $(TOP)/tree_alignment.rpt

# Setup and hold repair at SS and FF on the built trees
$(TOP)/cts.odb: $(TOP)/tree.odb $(TOP_SDC) $(TOP_TILE_LIB_FF) flow/top/cts.tcl flow/common/clock.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(call run_pnr,flow/top/cts.tcl,$(TOP)/cts.log)
	@cat $(TOP)/cts_slack.rpt

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

$(TOP)/grt.odb: $(TOP)/cts.odb flow/top/grt.tcl flow/common/clock.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(call run_pnr,flow/top/grt.tcl,$(TOP)/grt.log)
	@cat $(TOP)/grt_slack.rpt

$(TOP)/route.odb: $(TOP)/grt.odb flow/top/route.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(call run_pnr,flow/top/route.tcl,$(TOP)/route.log)

# Fill, final database and extraction
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/route.odb flow/top/final.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(call run_pnr,flow/top/final.tcl,$(TOP)/final.log)
	@grep 'router violations' $(TOP)/final.log

# Timing of a stage, one corner a session
$(TOP)/cts_timing_%.rpt: $(TOP)/cts.odb flow/top/timing.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) TIMING_STAGE=cts TIMING_CORNER=$* $(call run_pnr,flow/top/timing.tcl,$(TOP)/cts_timing_$*.log)

$(TOP)/final_timing_%.rpt: $(TOP)/final.odb $(TOP)/final.spef flow/top/timing.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) TIMING_STAGE=final TIMING_CORNER=$* $(call run_pnr,flow/top/timing.tcl,$(TOP)/final_timing_$*.log)

# GDS of the routed top with the kit's cells and the tile's layout
$(TOP)/final.gds: $(TOP)/final.def $(TOP_TILE_GDS) $(TOP_TILE_LEF) flow/top/merge_gds.py flow/common/kit.tcl
	$(PYTHON) flow/top/merge_gds.py --def $< --tech $(call top_kit,set kit(lyt)) \
	  --lef $(call top_kit,concat $$kit(tech_lef) [kit_cell_lefs $$synth(vt)]) $(TOP_SRAM_LEF) $(TOP_TILE_LEF) \
	  --gds $(call top_kit,kit_cell_gds $$synth(vt)) $(TOP_TILE_GDS) --allow-empty '$(floorplan_sram)' \
	  --out $@ > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; false; }
	@tail -1 $(TOP)/gds.log

floorplan_sram = $(call top_kit,set floorplan(sram_master))

# ---------------------------------------------------------------------------
# Grid-only drop
# ---------------------------------------------------------------------------

# Grid-only drop on the floorplan, with the bump map
$(TOP)/ir_grid/ir_grid.rpt: $(TOP)/pdn.odb $(TOP)/bumps/bumps.csv flow/top/ir_grid.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(call run_pnr,flow/top/ir_grid.tcl,$(TOP)/ir_grid.log)
	@cat $@

# ---------------------------------------------------------------------------
# Pictures, checks and report excerpts
# ---------------------------------------------------------------------------

$(TOP)/place.png: $(TOP)/place.odb flow/top/image.tcl
	$(TOP_ENV) TOP_IMAGE_DEF=$(TOP)/place.def TOP_IMAGE=$@ \
	  $(call run_view,flow/top/image.tcl,$(TOP)/image.log)

$(TOP)/final.png: $(TOP)/final.def flow/top/image.tcl
	$(TOP_ENV) TOP_IMAGE_DEF=$(TOP)/final.def TOP_IMAGE=$@ \
	  $(call run_view,flow/top/image.tcl,$(TOP)/final_image.log)

TOP_CHECK = $(PYTHON) scripts/check_top_floorplan.py --settings $(TOP_SETTINGS) --tile-lef $(TOP_TILE_LEF) \
            --sram-lef $(TOP_SRAM_LEF) --cell-lefs $(FLOW_HOME)/platforms/asap7/lef \
            --chains $(TOP)/place_chains.txt --synchronizers $(TOP)/synth_synchronizers.txt

check-top: $(TOP)/place.odb
	$(TOP_CHECK) --def $(TOP)/place.def

TOP_REPORTS = $(addprefix $(TOP)/reports/,timing.rpt clocks.rpt route.rpt scan.rpt check.rpt)

top-reports: $(TOP_REPORTS)

$(TOP)/reports/timing.rpt: $(foreach stage,cts final,$(foreach corner,SS FF,$(TOP)/$(stage)_timing_$(corner).rpt))
	@mkdir -p $(@D)
	for file in $^; do sed -n '1,/^worst setup/p' $$file | grep -v '^worst setup'; \
	  sed -n '/^worst setup/,/^$$/p' $$file | head -8; sed -n '/^worst hold/,/^$$/p' $$file | head -8; done > $@

$(TOP)/reports/clocks.rpt: $(TOP)/final_timing_SS.rpt $(TOP)/final_timing_FF.rpt $(TOP)/tree.odb
	@mkdir -p $(@D)
	{ cat $(TOP)/tree_alignment.rpt; grep -E 'CTS-0901|CTS-0010' $(TOP)/tree.log; \
	  for file in $(filter %.rpt,$^); do echo; head -1 $$file; sed -n '/^clock /,$$p' $$file; done; } > $@

$(TOP)/reports/route.rpt: $(TOP)/final.odb $(TOP)/final.gds
	@mkdir -p $(@D)
	{ sed -n '/Final congestion report/,/^Total /p' $(TOP)/grt.log | tail -13; \
	  grep -E 'GRT-0018|GRT-9011' $(TOP)/grt.log | tail -2; grep -E 'DRT-0199' $(TOP)/route.log | tail -1; \
	  grep -E 'RCX-0910|RCX-0911' $(TOP)/route.log; grep 'router violations' $(TOP)/final.log; \
	  grep -E 'DPL-0001' $(TOP)/final.log; tail -1 $(TOP)/gds.log; echo; cat $(TOP)/final_cells.rpt; } > $@

$(TOP)/reports/scan.rpt: $(TOP)/place.odb
	@mkdir -p $(@D)
	grep -E '^scan (swap|chain)' $(TOP)/scan.log $(TOP)/place.log | sed 's/^[^:]*://' > $@

$(TOP)/reports/check.rpt: $(TOP)/final.odb
	@mkdir -p $(@D)
	$(TOP_CHECK) --def $(TOP)/final.def > $@ || { cat $@; false; }
	@tail -1 $@

clean: clean-top
clean-top:
	rm -rf $(TOP)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

.PHONY: views-1-0 top-views tile-handoff check-views

VIEW_CORNERS     := SS TT FF
TOP_VIEWS_DIR    := $(TOP)/views
TILE_VIEWS_DIR   := $(TILE)/views
TOP_VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS_DIR)/gavial_cdc_$(corner).lib)
TOP_VIEW_REFS    := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS_DIR)/gavial_cdc_$(corner)_reference.rpt)
TOP_HANDOFF      := $(TOP_VIEWS_DIR)/gavial_cdc.gds $(TOP_VIEWS_DIR)/gavial_cdc.lef $(TOP_VIEW_LIBS) \
                    $(TOP_VIEW_REFS) $(TOP_VIEWS_DIR)/gavial_cdc.v \
                    $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS_DIR)/gavial_cdc_$(corner).spef) \
                    $(TOP_VIEWS_DIR)/gavial_cdc_func.sdc $(TOP_VIEWS_DIR)/gavial_cdc_shift.sdc
TILE_HANDOFF     := $(TILE_VIEWS_DIR)/gv_tile.gds $(TILE_VIEWS_DIR)/gv_tile.lef \
                    $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS_DIR)/gv_tile_$(corner).lib) $(TILE_VIEWS_DIR)/gv_tile.v \
                    $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS_DIR)/gv_tile_$(corner).spef) \
                    $(TILE_VIEWS_DIR)/gv_tile_func.sdc $(TILE_VIEWS_DIR)/gv_tile_shift.sdc

# Both levels are brought up to date first, as for the top, and the views
# are made in a second pass.
views-1-0:
	@$(MAKE) --no-print-directory top
	@$(MAKE) --no-print-directory tile-handoff top-views check-views

top-views: $(TOP_HANDOFF)
tile-handoff: $(TILE_HANDOFF)

# Timing views and the clock reference, one corner a session, and the
# abstract with the slow corner
TOP_VIEW_INPUTS  = $(TOP)/final.odb $(TOP)/final.spef $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_LIB_TT) \
                   $(TOP_TILE_LIB_FF) flow/top/views.tcl $(TOP_SCRIPTS)

top_view = $(TOP_ENV) VIEW_CORNER=$(1) $(call run_pnr,flow/top/views.tcl,$(TOP)/views_$(1).log)

$(TOP_VIEWS_DIR)/gavial_cdc_SS.lib $(TOP_VIEWS_DIR)/gavial_cdc_SS_reference.rpt $(TOP_VIEWS_DIR)/gavial_cdc.lef &: $(TOP_VIEW_INPUTS)
	$(call top_view,SS)

$(TOP_VIEWS_DIR)/gavial_cdc_TT.lib $(TOP_VIEWS_DIR)/gavial_cdc_TT_reference.rpt &: $(TOP_VIEW_INPUTS)
	$(call top_view,TT)

$(TOP_VIEWS_DIR)/gavial_cdc_FF.lib $(TOP_VIEWS_DIR)/gavial_cdc_FF_reference.rpt &: $(TOP_VIEW_INPUTS)
	$(call top_view,FF)

# Copies under the hand-off names
copy_view = @mkdir -p $(@D) && cp $< $@ && echo "$(@F) from $<"

$(TOP_VIEWS_DIR)/gavial_cdc.gds: $(TOP)/final.gds
	$(copy_view)

$(TOP_VIEWS_DIR)/gavial_cdc.v: $(TOP)/final.v
	$(copy_view)

# The kit has one set of extraction rules, with a single model and no
# corners, so every corner takes the level's one extraction.
$(TOP_VIEWS_DIR)/gavial_cdc_%.spef: $(TOP)/final.spef
	$(copy_view)

$(TOP_VIEWS_DIR)/%.sdc: constraints/%.sdc
	$(copy_view)

$(TILE_VIEWS_DIR)/gv_tile.gds: $(TILE)/final.gds
	$(copy_view)

$(TILE_VIEWS_DIR)/gv_tile.v: $(TILE)/final.v
	$(copy_view)

$(TILE_VIEWS_DIR)/gv_tile.lef: $(TILE)/gv_tile.lef
	$(copy_view)

$(TILE_VIEWS_DIR)/gv_tile_%.lib: $(TILE)/gv_tile_%.lib
	$(copy_view)

$(TILE_VIEWS_DIR)/gv_tile_%.spef: $(TILE)/route.spef
	$(copy_view)

$(TILE_VIEWS_DIR)/%.sdc: constraints/%.sdc
	$(copy_view)

# Pins, sides, layers, supplies and blockages of the abstract, and each
# port's arcs at SS and FF against its budget. The limits' port driver is an
# R cell, so its view is the kit's R buffer file of each corner.
CHECK_VIEW_CORNERS ?= SS FF
view_driver_lib    = $(strip $(foreach file,$(call top_kit,kit_libs R $(1)),$(if $(findstring _INVBUF_RVT_$(1)_,$(file)),$(file))))

check-views: $(TOP_VIEWS_DIR)/check.rpt

$(TOP_VIEWS_DIR)/check.rpt: scripts/check_views.py scripts/check_top_floorplan.py $(TOP_VIEWS_DIR)/gavial_cdc.lef \
                            $(TOP_VIEW_LIBS) $(TOP_VIEW_REFS) design.json signoff/gavial_cdc.limits.toml \
                            $(TOP_SETTINGS) $(TOP_SDC)
	$(PYTHON) scripts/check_views.py --design design.json --limits signoff/gavial_cdc.limits.toml \
	  --settings $(TOP_SETTINGS) --sdc $(TOP_SDC) --lef $(TOP_VIEWS_DIR)/gavial_cdc.lef \
	  --lib $(foreach corner,$(CHECK_VIEW_CORNERS),$(corner)=$(TOP_VIEWS_DIR)/gavial_cdc_$(corner).lib) \
	  --reference $(foreach corner,$(CHECK_VIEW_CORNERS),$(corner)=$(TOP_VIEWS_DIR)/gavial_cdc_$(corner)_reference.rpt) \
	  --driver-lib $(foreach corner,$(CHECK_VIEW_CORNERS),$(corner)=$(call view_driver_lib,$(corner))) \
	  > $@ || { cat $@; false; }
	@cat $@
