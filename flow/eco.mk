# ---------------------------------------------------------------------------
# eco.mk    Release 1.1: patched sources and ECO stages
# ---------------------------------------------------------------------------

ECO_PATCH        := eco/release_1_1.patch
ECO_SRC          := $(BUILD)/eco/src
TILE_ECO         := $(BUILD)/gv_tile_eco
TOP_ECO          := $(BUILD)/gavial_cdc_eco
ECO_SOURCES      := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*/*.sv tb/*/*.v tb/*/*.f tb/*/*/*.sv model/*.py tests/cases/*))
ECO_TILE_RTL      = $(ECO_SRC)/rtl/gv_pkg.sv $(filter-out $(ECO_SRC)/rtl/gv_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_KIT_LIBS      = $(call tile_kit,kit_libs $$synth(vt) TT)

.PHONY: eco-sources eco-tile check-model-eco clean-eco

eco-sources: $(ECO_SRC)/applied.stamp

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# The patch applies to a copy, so that rtl/ and tb/ keep release 1.0 and
# make still rebuilds its databases.
$(ECO_SRC)/source.stamp: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(call stamp,synth,eco)

$(ECO_SRC)/applied.stamp: $(ECO_SRC)/source.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH) > $(ECO_SRC)/patch.log
	@cat $(ECO_SRC)/patch.log
	touch $@

check-model-eco: $(ECO_SRC)/applied.stamp
	python3 -B -m unittest discover --start-directory $(ECO_SRC)/model --pattern test_model.py

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

TILE_ECO_ENV = FLOW_KIT=flow/common/kit.tcl FLOW_COMMON=flow/common FLOW_ECO=flow/eco \
               FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_LEVEL=gv_tile FLOW_OUT=$(TILE_ECO) FLOW_SDC=$(TILE_SDC) \
               FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS)

eco-tile: $(TILE_ECO)/synth.v $(TILE_ECO)/final.gds $(TILE_ECO)/route_timing_SS.rpt $(TILE_ECO)/route_timing_FF.rpt
	@$(MAKE) --no-print-directory eco-tile-views

# Synthesis of the patched RTL, the reference of the equivalence check
$(TILE_ECO)/synth.stamp: $(ECO_SRC)/applied.stamp $(TILE_SDC) $(SYNTH_SCRIPT) flow/common/kit.tcl FORCE
	$(call stamp,synth,$(SYNTH_VERSION))

$(TILE_ECO)/synth.v: $(TILE_ECO)/synth.stamp
	$(TILE_ECO_ENV) SYNTH_TOP=gv_tile SYNTH_SOURCES="$(ECO_TILE_RTL)" SYNTH_SDC=$(TILE_SDC) \
	  SYNTH_OUT=$(TILE_ECO) SYNTH_THREADS=$(THREADS) SIGNOFF_HOME=$(SIGNOFF_HOME) \
	  $(call run_synth,$(SYNTH_SCRIPT),$(TILE_ECO)/synth.log)
	@$(call synth_summary,$(TILE_ECO)/synth.log)

# Increment and decode nets of the released netlist. The search draws its
# patterns in an order that follows Python's string hashing, which changes
# from run to run, and one counter's increment then comes out in one of two
# equal orders, each of which routes one via apart. The hash seed is fixed
# at 3, which gives the order of the 1.1 release.
$(TILE_ECO)/terms.tcl: $(TILE)/final.v flow/eco/find_terms.py
	@mkdir -p $(@D)
	PYTHONHASHSEED=3 $(PYTHON) flow/eco/find_terms.py --netlist $< $(addprefix --lib ,$(ECO_KIT_LIBS)) \
	  --counter 'captures=g_slot\[(\d+)\]\.u_slot\.captures\[(\d+)\]\$$.*' \
	  --counter 'violations=g_slot\[(\d+)\]\.u_slot\.violations\[(\d+)\]\$$.*' \
	  --counter 'drops=u_event_queue\.g_pending\[(\d+)\]\.drops\[(\d+)\]\$$.*' \
	  --hold 'u_ring_node\.access_valid\$$.*=0' --hold 'u_core_reset_sync\.stage2\$$.*=1' \
	  --address 'u_ring_node\.access_address\[(\d+)\]\$$.*' \
	  --decode captures=0x101,4 --decode violations=0x102,4 --decode drops=0x103,4 \
	  --reset 'u_core_reset_sync\.stage2\$$.*' \
	  --out $@ > $(TILE_ECO)/terms.log 2>&1 || { tail -5 $(TILE_ECO)/terms.log; false; }
	@tail -1 $(TILE_ECO)/terms.log

# The edit on the routed release database
$(TILE_ECO)/eco.stamp: $(TILE)/route.odb $(TILE_ECO)/terms.tcl $(TILE_SDC) $(wildcard flow/eco/*.tcl) $(COMMON_TCL) FORCE
	$(call stamp,synth cts route,$(PNR_VERSION))

$(TILE_ECO)/route.odb $(TILE_ECO)/route.def $(TILE_ECO)/route.spef $(TILE_ECO)/final.def $(TILE_ECO)/final.v &: $(TILE_ECO)/eco.stamp
	$(TILE_ECO_ENV) ECO_START=$(TILE)/route.odb ECO_TERMS=$(TILE_ECO)/terms.tcl \
	  $(call run_pnr,flow/eco/tile.tcl,$(TILE_ECO)/eco.log)
	@cat $(TILE_ECO)/eco_edit.rpt | head -6
	@cat $(TILE_ECO)/eco_slack.rpt

$(TILE_ECO)/route_timing_%.rpt: $(TILE_ECO)/route.odb flow/tile/timing.tcl
	$(TILE_ECO_ENV) TIMING_CORNER=$* $(call run_pnr,flow/tile/timing.tcl,$(TILE_ECO)/timing_$*.log)

$(TILE_ECO)/final.gds: $(TILE_ECO)/final.def flow/common/merge_gds.py flow/common/kit.tcl
	$(PYTHON) flow/common/merge_gds.py --def $< --tech $(call tile_kit,set kit(lyt)) \
	  --lef $(call tile_kit,concat $$kit(tech_lef) [kit_cell_lefs $$synth(vt)]) \
	  --gds $(call tile_kit,kit_cell_gds $$synth(vt)) --out $@ > $(TILE_ECO)/gds.log 2>&1 || { tail -20 $(TILE_ECO)/gds.log; false; }
	@tail -1 $(TILE_ECO)/gds.log

# Views of the 1.1 tile for the top, each corner in a session of its own
TILE_ECO_VIEWS = $(TILE_ECO)/gv_tile.lef $(foreach corner,SS TT FF,$(TILE_ECO)/gv_tile_$(corner).lib) $(TILE_ECO)/gv_tile_latency.rpt

.PHONY: eco-tile-views
eco-tile-views: $(TILE_ECO_VIEWS)

tile_eco_view = $(TILE_ECO_ENV) VIEW_STAGE=route VIEW_CORNER=$(1) \
                $(call run_pnr,flow/tile/views.tcl,$(TILE_ECO)/views_$(1).log)

$(TILE_ECO)/gv_tile_SS.lib $(TILE_ECO)/gv_tile_SS_latency.rpt $(TILE_ECO)/gv_tile.lef &: $(TILE_ECO)/route.odb $(TILE_ECO)/route.spef flow/tile/views.tcl
	$(call tile_eco_view,SS)

$(TILE_ECO)/gv_tile_TT.lib $(TILE_ECO)/gv_tile_TT_latency.rpt &: $(TILE_ECO)/route.odb $(TILE_ECO)/route.spef flow/tile/views.tcl
	$(call tile_eco_view,TT)

$(TILE_ECO)/gv_tile_FF.lib $(TILE_ECO)/gv_tile_FF_latency.rpt &: $(TILE_ECO)/route.odb $(TILE_ECO)/route.spef flow/tile/views.tcl
	$(call tile_eco_view,FF)

$(TILE_ECO)/gv_tile_latency.rpt: $(foreach corner,SS TT FF,$(TILE_ECO)/gv_tile_$(corner)_latency.rpt)
	{ head -1 $<; for file in $^; do tail -n +2 $$file; done; } > $@

$(TILE_ECO)/final.png: $(TILE_ECO)/final.def flow/common/picture.tcl
	FLOW_KIT=flow/common/kit.tcl FLOW_SETTINGS=$(TILE_SETTINGS) PICTURE_DEF=$< \
	  PICTURE_OUT=$@ $(call run_view,flow/common/picture.tcl,$(TILE_ECO)/final_picture.log)

clean: clean-eco
clean-eco:
	rm -rf $(BUILD)/eco $(TILE_ECO) $(TOP_ECO)

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

# The top's edit starts from the released top database and times the tiles
# by the 1.1 tile's views, whose pins and outline are those of 1.0.
TOP_ECO_ENV = FLOW_KIT=flow/common/kit.tcl FLOW_COMMON=flow/common FLOW_ECO=flow/eco FLOW_SETTINGS=$(TOP_SETTINGS) \
              FLOW_LEVEL=gavial_cdc FLOW_OUT=$(TOP_ECO) FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(THREADS) \
              FLOW_HOOKS=$(FLOW_HOOKS) TOP_TILE_LEF=$(TILE_ECO)/gv_tile.lef TOP_TILE_LIB=$(TILE_ECO)/gv_tile_SS.lib \
              TOP_TILE_LIB_SS=$(TILE_ECO)/gv_tile_SS.lib TOP_TILE_LIB_TT=$(TILE_ECO)/gv_tile_TT.lib \
              TOP_TILE_LIB_FF=$(TILE_ECO)/gv_tile_FF.lib TOP_TILE_LATENCY=$(TILE_ECO)/gv_tile_latency.rpt \
              TOP_SRAM_LEF=$(TOP_SRAM_LEF) TOP_SRAM_LIB=$(TOP_SRAM_LIB)

.PHONY: eco-top
eco-top: $(TOP_ECO)/synth.v $(TOP_ECO)/final.gds $(TOP_ECO)/final_timing_SS.rpt $(TOP_ECO)/final_timing_FF.rpt

$(TOP_ECO)/synth.stamp: $(ECO_SRC)/applied.stamp $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_SCRIPTS) $(TILE_ECO)/gv_tile_SS.lib FORCE
	$(call stamp,synth,$(SYNTH_VERSION))

$(TOP_ECO)/synth.v: $(TOP_ECO)/synth.stamp
	$(TOP_ECO_ENV) SYNTH_TOP=gavial_cdc SYNTH_SOURCES="$(ECO_TILE_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_OUT=$(TOP_ECO) SYNTH_THREADS=$(THREADS) SIGNOFF_HOME=$(SIGNOFF_HOME) \
	  SYNTH_BLACKBOXES=gv_tile SYNTH_EXTRA_LIBS="$(TILE_ECO)/gv_tile_SS.lib $(TOP_SRAM_LIB)" \
	  $(call run_synth,$(SYNTH_SCRIPT),$(TOP_ECO)/synth.log)

$(TOP_ECO)/eco.stamp: $(TOP)/final.odb $(TILE_ECO_VIEWS) $(TOP_SDC) $(wildcard flow/eco/*.tcl) $(TOP_SCRIPTS) $(COMMON_TCL) FORCE
	@mkdir -p $(@D)
	$(call stamp,synth cts route,$(PNR_VERSION))

$(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO)/final.spef &: $(TOP_ECO)/eco.stamp
	$(TOP_ECO_ENV) ECO_START=$(TOP)/final.odb $(call run_pnr,flow/eco/top.tcl,$(TOP_ECO)/eco.log)
	@cat $(TOP_ECO)/eco_edit.rpt | head -6
	@cat $(TOP_ECO)/eco_slack.rpt

$(TOP_ECO)/final_timing_%.rpt: $(TOP_ECO)/final.odb $(TOP_ECO)/final.spef flow/top/timing.tcl $(TOP_SCRIPTS)
	$(TOP_ECO_ENV) TIMING_STAGE=final TIMING_CORNER=$* $(call run_pnr,flow/top/timing.tcl,$(TOP_ECO)/final_timing_$*.log)

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(TILE_ECO)/final.gds $(TILE_ECO)/gv_tile.lef flow/top/merge_gds.py flow/common/kit.tcl
	$(PYTHON) flow/top/merge_gds.py --def $< --tech $(call top_kit,set kit(lyt)) \
	  --lef $(call top_kit,concat $$kit(tech_lef) [kit_cell_lefs $$synth(vt)]) $(TOP_SRAM_LEF) $(TILE_ECO)/gv_tile.lef \
	  --gds $(call top_kit,kit_cell_gds $$synth(vt)) $(TILE_ECO)/final.gds --allow-empty '$(floorplan_sram)' \
	  --out $@ > $(TOP_ECO)/gds.log 2>&1 || { tail -20 $(TOP_ECO)/gds.log; false; }
	@tail -1 $(TOP_ECO)/gds.log

$(TOP_ECO)/final.png: $(TOP_ECO)/final.def flow/top/image.tcl
	$(TOP_ECO_ENV) TOP_IMAGE_DEF=$(TOP_ECO)/final.def TOP_IMAGE=$@ \
	  $(call run_view,flow/top/image.tcl,$(TOP_ECO)/final_image.log)

# ---------------------------------------------------------------------------
# Hand-off views of the 1.1 levels, both modes
# ---------------------------------------------------------------------------

# Each mode's views are written by the level's own view script in a folder
# of that mode, which links the edited database and parasitics, so that the
# script reads that mode's constraints and, at the top, the tile's views of
# the same mode.
VIEW_MODES       := func shift
VIEWS            := $(BUILD)/views
TILE_HANDOFF_ECO := $(VIEWS)/gv_tile/gv_tile.gds $(VIEWS)/gv_tile/gv_tile.lef $(VIEWS)/gv_tile/gv_tile.v \
                    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/gv_tile/gv_tile_$(mode)_$(corner).lib)) \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/gv_tile/gv_tile_$(corner).spef) \
                    $(foreach mode,$(VIEW_MODES),$(VIEWS)/gv_tile/gv_tile_$(mode).sdc)
TOP_HANDOFF_ECO  := $(VIEWS)/gavial_cdc/gavial_cdc.gds $(VIEWS)/gavial_cdc/gavial_cdc.lef $(VIEWS)/gavial_cdc/gavial_cdc.v \
                    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/gavial_cdc/gavial_cdc_$(mode)_$(corner).lib \
                      $(VIEWS)/gavial_cdc/gavial_cdc_$(mode)_$(corner)_reference.rpt)) \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/gavial_cdc/gavial_cdc_$(corner).spef) \
                    $(foreach mode,$(VIEW_MODES),$(VIEWS)/gavial_cdc/gavial_cdc_$(mode).sdc)

.PHONY: views views-eco check-views-eco

views:
	@$(MAKE) --no-print-directory eco-tile eco-top
	@$(MAKE) --no-print-directory views-eco check-views-eco

views-eco: $(TILE_HANDOFF_ECO) $(TOP_HANDOFF_ECO)

# Mode folders with links to the edited databases
$(TILE_ECO)/mode_%/route.odb: $(TILE_ECO)/route.odb $(TILE_ECO)/route.spef
	@mkdir -p $(@D)
	ln -sf ../route.odb $(@D)/route.odb
	ln -sf ../route.spef $(@D)/route.spef

$(TOP_ECO)/mode_%/final.odb: $(TOP_ECO)/final.odb $(TOP_ECO)/final.spef
	@mkdir -p $(@D)
	ln -sf ../final.odb $(@D)/final.odb
	ln -sf ../final.spef $(@D)/final.spef

# Tile: one corner of one mode a session
define tile_mode_views
$(TILE_ECO)/mode_$(1)/gv_tile_$(2).lib: $(TILE_ECO)/mode_$(1)/route.odb constraints/gv_tile_$(1).sdc flow/tile/views.tcl
	$(TILE_ECO_ENV) FLOW_OUT=$(TILE_ECO)/mode_$(1) FLOW_SDC=constraints/gv_tile_$(1).sdc VIEW_STAGE=route VIEW_CORNER=$(2) \
	  $(call run_pnr,flow/tile/views.tcl,$(TILE_ECO)/mode_$(1)/views_$(2).log)

$(VIEWS)/gv_tile/gv_tile_$(1)_$(2).lib: $(TILE_ECO)/mode_$(1)/gv_tile_$(2).lib
	$$(copy_view)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call tile_mode_views,$(mode),$(corner)))))

# Top: one corner of one mode a session, with the tile's views of that mode
define top_mode_views
$(TOP_ECO)/mode_$(1)/views/gavial_cdc_$(2).lib $(TOP_ECO)/mode_$(1)/views/gavial_cdc_$(2)_reference.rpt &: \
    $(TOP_ECO)/mode_$(1)/final.odb $(TILE_ECO)/mode_$(1)/gv_tile_$(2).lib constraints/gavial_cdc_$(1).sdc flow/top/views.tcl $(TOP_SCRIPTS)
	$(TOP_ECO_ENV) FLOW_OUT=$(TOP_ECO)/mode_$(1) FLOW_SDC=constraints/gavial_cdc_$(1).sdc VIEW_CORNER=$(2) \
	  TOP_TILE_LIB_$(2)=$(TILE_ECO)/mode_$(1)/gv_tile_$(2).lib \
	  $(call run_pnr,flow/top/views.tcl,$(TOP_ECO)/mode_$(1)/views_$(2).log)

$(VIEWS)/gavial_cdc/gavial_cdc_$(1)_$(2).lib: $(TOP_ECO)/mode_$(1)/views/gavial_cdc_$(2).lib
	$$(copy_view)

$(VIEWS)/gavial_cdc/gavial_cdc_$(1)_$(2)_reference.rpt: $(TOP_ECO)/mode_$(1)/views/gavial_cdc_$(2)_reference.rpt
	$$(copy_view)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_mode_views,$(mode),$(corner)))))

# Copies under the hand-off names. The abstracts are the same in both
# modes, and the kit's one extraction serves every corner.
$(TILE_ECO)/mode_func/gv_tile.lef: $(TILE_ECO)/mode_func/gv_tile_SS.lib
$(TOP_ECO)/mode_func/views/gavial_cdc.lef: $(TOP_ECO)/mode_func/views/gavial_cdc_SS.lib

$(VIEWS)/gv_tile/gv_tile.lef: $(TILE_ECO)/mode_func/gv_tile.lef
	$(copy_view)
$(VIEWS)/gv_tile/gv_tile.gds: $(TILE_ECO)/final.gds
	$(copy_view)
$(VIEWS)/gv_tile/gv_tile.v: $(TILE_ECO)/final.v
	$(copy_view)
$(VIEWS)/gv_tile/gv_tile_%.spef: $(TILE_ECO)/route.spef
	$(copy_view)
$(VIEWS)/gv_tile/%.sdc: constraints/%.sdc
	$(copy_view)
$(VIEWS)/gavial_cdc/gavial_cdc.lef: $(TOP_ECO)/mode_func/views/gavial_cdc.lef
	$(copy_view)
$(VIEWS)/gavial_cdc/gavial_cdc.gds: $(TOP_ECO)/final.gds
	$(copy_view)
$(VIEWS)/gavial_cdc/gavial_cdc.v: $(TOP_ECO)/final.v
	$(copy_view)
$(VIEWS)/gavial_cdc/gavial_cdc_%.spef: $(TOP_ECO)/final.spef
	$(copy_view)
$(VIEWS)/gavial_cdc/%.sdc: constraints/%.sdc
	$(copy_view)

# Each mode's top views against the port budgets of that mode. The ports of
# 1.1 are those of 1.0, so the released design file names them.
check-views-eco: $(foreach mode,$(VIEW_MODES),$(VIEWS)/gavial_cdc/check_$(mode).rpt)

$(VIEWS)/gavial_cdc/check_%.rpt: scripts/check_views.py $(VIEWS)/gavial_cdc/gavial_cdc.lef \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/gavial_cdc/gavial_cdc_%_$(corner).lib $(VIEWS)/gavial_cdc/gavial_cdc_%_$(corner)_reference.rpt)
	$(PYTHON) scripts/check_views.py --design design.json --limits signoff/gavial_cdc.limits.toml \
	  --settings $(TOP_SETTINGS) --sdc constraints/gavial_cdc_$*.sdc --lef $(VIEWS)/gavial_cdc/gavial_cdc.lef \
	  --lib $(foreach corner,$(CHECK_VIEW_CORNERS),$(corner)=$(VIEWS)/gavial_cdc/gavial_cdc_$*_$(corner).lib) \
	  --reference $(foreach corner,$(CHECK_VIEW_CORNERS),$(corner)=$(VIEWS)/gavial_cdc/gavial_cdc_$*_$(corner)_reference.rpt) \
	  --driver-lib $(foreach corner,$(CHECK_VIEW_CORNERS),$(corner)=$(call view_driver_lib,$(corner))) \
	  > $@ || { cat $@; false; }
	@cat $@

# Layout pictures of the 1.1 levels
.PHONY: doc-images-eco
doc-images-eco: $(TILE_ECO)/final.png $(TOP_ECO)/final.png
	convert $(TOP_ECO)/final.png -resize 800x -colors 256 doc/images/gavial_cdc_eco_routed.png
	convert $(TILE_ECO)/final.png -resize 500x -colors 256 doc/images/gv_tile_eco_routed.png
	$(PYTHON) scripts/eco_picture.py --def $(TILE_ECO)/final.def --start $(TILE)/route.def \
	  --record $(TILE_ECO)/eco_edit.rpt --out $(TILE_ECO)/eco_cells.svg
	convert $(TILE_ECO)/eco_cells.svg -resize 600x -colors 16 doc/images/gv_tile_eco_cells.png
	$(PYTHON) scripts/eco_picture.py --def $(TOP_ECO)/final.def --start $(TOP)/final.def \
	  --record $(TOP_ECO)/eco_edit.rpt --out $(TOP_ECO)/eco_cells.svg
	convert $(TOP_ECO)/eco_cells.svg -resize 800x -colors 16 doc/images/gavial_cdc_eco_cells.png
