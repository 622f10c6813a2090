# ---------------------------------------------------------------------------
# top.mk    Release 1.2 top from the patched RTL to GDS
# ---------------------------------------------------------------------------

# The released top rules run in a second make with the 1.2 folder,
# settings, procedures, RTL and tile views.
TOP12           := $(BUILD)/gavial_cdc_1_2
TOP12_SETTINGS  := flow/release_1_2/top/settings.tcl
TOP12_ENV        = $(subst FLOW_COMMON=flow/common,FLOW_COMMON=$(TILE12_COMMON),$(value TOP_ENV))

TOP12_VARS = TOP=$(TOP12) TOP_SETTINGS=$(TOP12_SETTINGS) TOP_RTL="$(SRC12_RTL)" \
             TOP_TILE_LEF=$(TILE12)/gv_tile.lef TOP_TILE_LIB=$(TILE12)/gv_tile_SS.lib \
             TOP_TILE_LIB_TT=$(TILE12)/gv_tile_TT.lib TOP_TILE_LIB_FF=$(TILE12)/gv_tile_FF.lib \
             TOP_TILE_LATENCY=$(TILE12)/gv_tile_latency.rpt TOP_TILE_GDS=$(TILE12)/final.gds \
             TOP_ENV='$(TOP12_ENV)' TOP_CHECK='$(TOP12_CHECK)'

# The floorplan check takes the spare flops off the chain coverage.
TOP12_CHECK      = $(subst scripts/check_top_floorplan.py,scripts/check_floorplan_1_2.py top --spares $(TOP12)/spares.txt,$(value TOP_CHECK))

.PHONY: top-1-2 top-1-2-stages check-top-1-2 check-spares-top-1-2

# The 1.2 tile is built first, through its routed views.
top-1-2:
	@$(MAKE) --no-print-directory tile-1-2
	@$(MAKE) --no-print-directory top-1-2-stages

# The stage scripts, the 1.2 steps and settings are inputs of every stage.
top-1-2-stages: $(SRC12)/applied.stamp
	@$(MAKE) --no-print-directory top-stages $(TOP12_VARS) \
	  TOP_SCRIPTS="$(TOP_SCRIPTS) $(TOP12_SETTINGS) $(wildcard $(TILE12_COMMON)/*.tcl flow/release_1_2/top/*.tcl) flow/release_1_2/spares.tcl"

check-top-1-2:
	@$(MAKE) --no-print-directory check-top $(TOP12_VARS)

check-spares-top-1-2:
	$(PYTHON) scripts/check_spares.py --def $(TOP12)/final.def --list $(TOP12)/spares.txt \
	  --chains $(TOP12)/place_chains.txt --settings $(TOP12_SETTINGS) --lef $(TOP_SRAM_LEF) --lef $(TILE12)/gv_tile.lef

# In the second make, the trees' shared trunk takes the cells that hold the
# latency to 1.1's at SS and FF, one corner a session, and the repair on
# them runs the 1.2 script in place of the released one (make notes the
# overridden recipe).
ifeq ($(TOP),$(TOP12))
$(TOP)/latency.odb: $(TOP)/tree.odb flow/release_1_2/top/latency.tcl flow/common/clock.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) LATENCY_CORNER=FF $(call run_pnr,flow/release_1_2/top/latency.tcl,$(TOP)/latency_FF.log)
	$(TOP_ENV) LATENCY_CORNER=SS $(call run_pnr,flow/release_1_2/top/latency.tcl,$(TOP)/latency.log)

# Fill and extraction, then the tile clock delay cells by slack at SS and
# FF, each corner in a session of its own
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/route.odb flow/top/final.tcl \
                                                                      flow/release_1_2/top/skew.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(call run_pnr,flow/top/final.tcl,$(TOP)/final.log)
	@grep 'router violations' $(TOP)/final.log
	$(TOP_ENV) SKEW_CORNER=SS $(call run_pnr,flow/release_1_2/top/skew.tcl,$(TOP)/skew_SS.log)
	$(TOP_ENV) SKEW_CORNER=FF $(call run_pnr,flow/release_1_2/top/skew.tcl,$(TOP)/skew_FF.log)
	@cat $(TOP)/skew.rpt

$(TOP)/cts.odb: $(TOP)/latency.odb $(TOP_SDC) $(TOP_TILE_LIB_FF) flow/release_1_2/top/cts.tcl flow/common/clock.tcl $(TOP_SCRIPTS)
	$(TOP_ENV) $(call run_pnr,flow/release_1_2/top/cts.tcl,$(TOP)/cts.log)
	@cat $(TOP)/cts_slack.rpt
endif

# ---------------------------------------------------------------------------
# Netlist power of the 1.2 levels
# ---------------------------------------------------------------------------

# The three windows of check-power-eco, run by the 1.2 bench on the 1.2
# netlists
POWER_1_2 = $(ECO_POWER) POWER=$(BUILD)/power_1_2 POWER_TOP_NETLIST=$(TOP12)/final.v \
            POWER_TILE_NETLIST=$(TILE12)/final.v POWER_TOP_SPEF=$(TOP12)/final.spef \
            POWER_TILE_SPEF=$(TILE12)/route.spef \
            POWER_BENCH="$(SRC12)/rtl/gv_pkg.sv $(addprefix $(SRC12)/tb/,fakeram_256x64.sv gv_tile_model.sv gv_top_model.sv \
              gv_ring_host.sv gv_jtag_host.sv gavial_cdc_tb.sv) $(sort $(wildcard tb/netlist/activity/*.sv))"

.PHONY: check-power-1-2 check-sram-idle-1-2

check-power-1-2: $(SRC12)/applied.stamp
	$(MAKE) --no-print-directory check-power $(POWER_1_2)

check-sram-idle-1-2: $(SRC12)/applied.stamp
	$(MAKE) --no-print-directory check-sram-idle $(POWER_1_2)

# Clock-gated flop share and SLVT share of the 1.2 levels, the spare flops
# counted as ungated
.PHONY: check-cells-1-2

check-cells-1-2:
	$(PYTHON) scripts/check_cells.py --tile-netlist $(TILE12)/final.v --tile-def $(TILE12)/final.def \
	  --tile-lef $(TILE12)/gv_tile.lef --top-netlist $(TOP12)/final.v --top-def $(TOP12)/final.def \
	  --sram-lef $(TOP_SRAM_LEF) --cell-lefs $(FLOW_HOME)/platforms/asap7/lef
