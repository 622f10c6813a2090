# ---------------------------------------------------------------------------
# analysis.mk    Flat timing and drop map of the routed levels
# ---------------------------------------------------------------------------

ANALYSIS_THREADS ?= 2

run_analysis = $(PNR) -exit -no_init -no_splash -threads $(ANALYSIS_THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

ANALYSIS_ENV = FLOW_KIT=flow/common/kit.tcl FLOW_COMMON=flow/common FLOW_SETTINGS=$(TOP_SETTINGS) \
               FLOW_LEVEL=gavial_cdc FLOW_THREADS=$(ANALYSIS_THREADS) FLOW_HOOKS=$(FLOW_HOOKS)

.PHONY: check-flat-timing check-ir-map

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# Both levels as the sign-off command left them. CORNER in a SPEF path is
# replaced by the corner of each run.
FLAT_OUT          ?= $(BUILD)/flat_timing
FLAT_TILE_SIGNOFF ?= build/signoff/gv_tile
FLAT_TOP_SIGNOFF  ?= build/signoff/gavial_cdc
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_TILE_NETLIST ?= $(FLAT_TILE_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF     ?= $(FLAT_TOP_SIGNOFF)/parasitics/CORNER.spef
FLAT_TILE_SPEF    ?= $(FLAT_TILE_SIGNOFF)/parasitics/CORNER.spef
FLAT_RUNS         ?= func_SS func_FF shift_SS shift_FF

# Every mode and corner runs in a session of its own, and all run before
# the check fails. A run passes only on exit 0 with exactly one summary line,
# which must hold all four slack figures and PASS.
FLAT_SUMMARY = ^flat [a-z]+ +[A-Z]+ +setup register [-+][0-9.]+ port [-+][0-9.]+ +hold register [-+][0-9.]+ port [-+][0-9.]+ +unannotated [0-9]+ +(PASS|FAIL)$$

check-flat-timing:
	@mkdir -p $(FLAT_OUT)
	@: > $(FLAT_OUT)/summary.rpt; status=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  $(ANALYSIS_ENV) FLOW_OUT=$(FLAT_OUT) FLOW_SDC=constraints/gavial_cdc_$$mode.sdc TOP_SRAM_LIB=$(TOP_SRAM_LIB) \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    FLAT_TOP_SPEF=$(subst CORNER,$${corner},$(FLAT_TOP_SPEF)) FLAT_TILE_SPEF=$(subst CORNER,$${corner},$(FLAT_TILE_SPEF)) \
	    $(PNR) -exit -no_init -no_splash -threads $(ANALYSIS_THREADS) flow/top/flat_timing.tcl \
	    > $(FLAT_OUT)/$$run.log 2>&1 || status=1; \
	  line=$$(grep '^flat ' $(FLAT_OUT)/$$run.log); \
	  if [ $$(grep -c '^flat ' $(FLAT_OUT)/$$run.log) -eq 1 ] && echo "$$line" | grep -Eq '$(FLAT_SUMMARY)'; then \
	    echo "$$line" | tee -a $(FLAT_OUT)/summary.rpt; \
	    case "$$line" in *PASS) ;; *) status=1 ;; esac; \
	  else \
	    echo "flat $$mode $$corner: no summary line that can be read" | tee -a $(FLAT_OUT)/summary.rpt; \
	    tail -5 $(FLAT_OUT)/$$run.log; status=1; \
	  fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Drop map at 1.25 x full load
# ---------------------------------------------------------------------------

# Power by instance comes from the workload's activity on the flat netlist
# where that has been written, else from the table of the top's last
# sign-off run (IR_SOURCE, a .saif, .vcd or .tsv). Tiles draw the power of
# the tile's own sign-off run, and the top's sign-off report is only compared.
IR_OUT            ?= $(BUILD)/ir_map
IR_DEF            ?= $(TOP)/final.def
IR_BUMPS          ?= signoff/gavial_cdc_bumps.toml
IR_BUMP_MAP       ?= $(TOP)/bumps/bumps.csv
IR_TILE_REPORT    ?= build/signoff/gv_tile/report.json
IR_TOP_REPORT     ?= build/signoff/gavial_cdc/report.json
IR_SOURCE         ?= $(firstword $(wildcard $(BUILD)/power/workload.saif $(BUILD)/power/workload.vcd) \
                     build/signoff/gavial_cdc/power/instances.tsv)
IR_ACTIVITY_SCOPE ?= gavial_cdc_tb/dut
IR_TOP_NETLIST    ?= $(TOP)/final.v
IR_TILE_NETLIST   ?= $(TILE)/final.v
IR_TOP_SPEF       ?= $(TOP)/final.spef
IR_TILE_SPEF      ?= $(TILE)/route.spef

IR_POWER = $(if $(filter %.tsv,$(IR_SOURCE)),$(IR_SOURCE),$(IR_OUT)/instances.tsv)

check-ir-map:
	@mkdir -p $(IR_OUT)
	$(PYTHON) scripts/ir_map.py tile --report $(IR_TILE_REPORT) --out $(IR_OUT)/tile.txt
ifeq ($(filter %.tsv,$(IR_SOURCE)),)
	$(ANALYSIS_ENV) FLOW_OUT=$(IR_OUT) FLOW_SDC=constraints/gavial_cdc_func.sdc TOP_SRAM_LIB=$(TOP_SRAM_LIB) \
	  IR_STEP=power IR_ACTIVITY=$(IR_SOURCE) IR_ACTIVITY_SCOPE=$(IR_ACTIVITY_SCOPE) \
	  IR_TOP_NETLIST=$(IR_TOP_NETLIST) IR_TILE_NETLIST=$(IR_TILE_NETLIST) IR_TOP_SPEF=$(IR_TOP_SPEF) IR_TILE_SPEF=$(IR_TILE_SPEF) \
	  $(call run_analysis,flow/top/ir_map.tcl,$(IR_OUT)/power.log)
	@grep -A3 'Annotated' $(IR_OUT)/power.log || true
	$(PYTHON) scripts/ir_map.py power --json $(IR_OUT)/power.json --out $(IR_OUT)/instances.tsv
endif
	$(ANALYSIS_ENV) FLOW_OUT=$(IR_OUT) FLOW_SDC=constraints/gavial_cdc_func.sdc TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_SRAM_LEF=$(TOP_SRAM_LEF) \
	  IR_STEP=drop IR_DEF=$(IR_DEF) IR_POWER=$(IR_POWER) IR_SOURCE=$(IR_SOURCE) IR_TILE_FIGURES=$(IR_OUT)/tile.txt \
	  IR_BUMPS=$(IR_BUMPS) $(call run_analysis,flow/top/ir_map.tcl,$(IR_OUT)/drop.log)
	$(PYTHON) scripts/ir_map.py map --dir $(IR_OUT) --bumps $(IR_BUMP_MAP) --top-report $(IR_TOP_REPORT)
