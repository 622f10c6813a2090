# ---------------------------------------------------------------------------
# power.mk    Netlist activity and power of the top's windows
# ---------------------------------------------------------------------------

POWER_SIM           := poppy
POWER_SIM_VERSION    = $(shell $(POWER_SIM) --version 2>&1 | head -1)

POWER               := $(BUILD)/power
POWER_THREADS       ?= 4
POWER_SEED          ?= 1
POWER_CORNER        ?= TT
POWER_TOP_NETLIST   ?= $(TOP)/final.v
POWER_TILE_NETLIST  ?= $(TILE)/final.v
POWER_TOP_SPEF      ?= $(TOP)/final.spef
POWER_TILE_SPEF     ?= $(TILE)/route.spef
POWER_SCOPE         := gavial_cdc_tb/dut
POWER_WINDOWS       := workload idle partial

# Bench, SRAM model and the netlist run's own modules. The kit models its
# cells at the regular threshold only, so the simulated copies of the
# netlists name that threshold's cells.
POWER_BENCH         := rtl/gv_pkg.sv tb/fakeram_256x64.sv tb/gv_tile_model.sv tb/gv_top_model.sv \
                       tb/gv_ring_host.sv tb/gv_jtag_host.sv tb/gavial_cdc_tb.sv \
                       $(sort $(wildcard tb/netlist/activity/*.sv))
POWER_CELL_MODELS   := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
                       $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
POWER_SIM_NETLISTS  := $(POWER)/netlist/gavial_cdc.v $(POWER)/netlist/gv_tile.v

POWER_LOGS          := $(foreach window,$(POWER_WINDOWS),$(POWER)/$(window).log)
POWER_NET_ACTIVITY  := $(foreach window,$(POWER_WINDOWS),$(POWER)/$(window)_nets.saif)
POWER_ACTIVITY      := $(foreach window,$(POWER_WINDOWS),$(POWER)/$(window).saif)
POWER_REPORTS       := $(foreach window,$(POWER_WINDOWS),$(POWER)/$(window)_power.rpt)

# Simulator command line: $(1) is the test, $(2) further options. The
# cells' registers start from a random state, as in silicon, so that state
# which no reset or write reaches is not unknown through the windows.
power_sim = $(POWER_SIM) sim $(POWER_BENCH) $(POWER_SIM_NETLISTS) $(POWER_CELL_MODELS) \
            --top gavial_cdc_tb --top gv_activity_stop -nospecify --threads $(POWER_THREADS) \
            --seed $(POWER_SEED) -initreg random:$(POWER_SEED) +test=$(1) $(2)

POWER_ENV = FLOW_KIT=flow/common/kit.tcl FLOW_COMMON=flow/common FLOW_SETTINGS=$(TOP_SETTINGS) \
            FLOW_LEVEL=gavial_cdc FLOW_OUT=$(POWER) FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(POWER_THREADS) \
            FLOW_HOOKS=$(FLOW_HOOKS) TOP_SRAM_LIB=$(TOP_SRAM_LIB) POWER_CORNER=$(POWER_CORNER) \
            POWER_SCOPE=$(POWER_SCOPE) POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) \
            POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
            POWER_TILE_SPEF=$(POWER_TILE_SPEF)

.PHONY: check-power check-sram-idle power-activity
.SECONDARY: $(POWER_SIM_NETLISTS) $(POWER_LOGS) $(POWER_NET_ACTIVITY) $(POWER_ACTIVITY) $(POWER_REPORTS)

# ---------------------------------------------------------------------------
# Input stamps
# ---------------------------------------------------------------------------

# A stamp holds the hash of the named files, their paths and the tool's
# version, and is rewritten only when that changes. A missing file fails.
define power_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -r $$file || { echo "missing $$file"; exit 1; }; done
	@{ echo '$(1) $(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(POWER)/simulation.stamp: FORCE
	$(call power_stamp,$(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) $(POWER_BENCH) $(POWER_CELL_MODELS),$(POWER_SIM_VERSION) $(call power_sim,TEST))

$(POWER)/parasitics.stamp: FORCE
	$(call power_stamp,$(POWER_TOP_SPEF) $(POWER_TILE_SPEF) $(TOP_SDC) $(TOP_SRAM_LIB),$(PNR_VERSION))

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

$(POWER_SIM_NETLISTS) &: $(POWER)/simulation.stamp
	@mkdir -p $(POWER)/netlist
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(POWER_TOP_NETLIST) > $(POWER)/netlist/gavial_cdc.v
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(POWER_TILE_NETLIST) > $(POWER)/netlist/gv_tile.v

# Whole run of each test, which gives its window and the SRAM enables
$(POWER_LOGS): $(POWER)/%.log: $(POWER_SIM_NETLISTS)
	$(call power_sim,$*) > $@.part 2>&1 || { tail -20 $@.part; false; }
	@grep -h '^FIGURE $*_\|^BENCH' $@.part
	@grep -q '^BENCH PASS' $@.part || { echo "the run of $* failed, see $@.part"; false; }
	@mv -f $@.part $@

# The same run again, stopped at the window's end, with activity from its start
$(POWER_NET_ACTIVITY): $(POWER)/%_nets.saif: $(POWER)/%.log scripts/power_activity.py
	window="$$($(PYTHON) scripts/power_activity.py window --log $< --test $*)" && \
	  set -- $$window && \
	  $(call power_sim,$*,+activity_end_ns=$$2 --activity $@ --activity-scope gavial_cdc_tb.dut \
	    --activity-from $$1) > $(POWER)/$*_window.log 2>&1 || { tail -20 $(POWER)/$*_window.log; false; }
	@! grep -m5 '^ERROR' $(POWER)/$*_window.log || { echo "errors in the window run of $*"; false; }
	@grep -q '^ACTIVITY END' $(POWER)/$*_window.log || { echo "the run of $* did not reach its window's end"; false; }

power-activity: $(POWER_ACTIVITY)

$(POWER_ACTIVITY): $(POWER)/%.saif: $(POWER)/%_nets.saif $(POWER)/simulation.stamp scripts/power_activity.py
	$(PYTHON) scripts/power_activity.py pins --activity $< --netlists $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) \
	  --scope $(POWER_SCOPE) --log $(POWER)/$*.log --test $* --out $@ --summary $(POWER)/$*_activity.json

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

$(POWER_REPORTS): $(POWER)/%_power.rpt: $(POWER)/%.saif $(POWER)/parasitics.stamp flow/top/power.tcl
	$(POWER_ENV) POWER_WINDOW=$* POWER_ACTIVITY=$< \
	  $(PNR) -exit -no_init -no_splash -threads $(POWER_THREADS) flow/top/power.tcl > $(POWER)/$*_power.log 2>&1 \
	  || { tail -20 $(POWER)/$*_power.log; false; }

check-power: $(POWER_REPORTS)
	$(PYTHON) scripts/power_ratio.py --dir $(POWER) --windows $(POWER_WINDOWS) --out $(POWER)/power.rpt

# ---------------------------------------------------------------------------
# SRAM enables in the idle window
# ---------------------------------------------------------------------------

# SRAM_IDLE_TEST and SRAM_IDLE_WINDOW (START:END in ns) move the window.
SRAM_IDLE_TEST      ?= idle

check-sram-idle: $(POWER)/$(SRAM_IDLE_TEST).log
	$(PYTHON) scripts/power_activity.py sram-idle --log $< --test $(SRAM_IDLE_TEST) \
	  --netlist $(POWER_TOP_NETLIST) $(if $(SRAM_IDLE_WINDOW),--window $(SRAM_IDLE_WINDOW))
