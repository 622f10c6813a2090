# ---------------------------------------------------------------------------
# power_split.mk    Power split of the 1.1 full-load window
# ---------------------------------------------------------------------------

# The 1.1 levels and the windows' activity are those that check-power-eco
# reads and writes. Neither is built here, so run check-power-eco first.
eco_power                 = $(patsubst $(1)=%,%,$(filter $(1)=%,$(ECO_POWER)))

POWER_SPLIT_1_1          := $(BUILD)/power_split_1_1
POWER_SPLIT_WINDOW       ?= workload
POWER_SPLIT_TILE         ?= u_tile0
POWER_SPLIT_ACTIVITY     ?= $(call eco_power,POWER)/$(POWER_SPLIT_WINDOW).saif
POWER_SPLIT_TOP_NETLIST  ?= $(call eco_power,POWER_TOP_NETLIST)
POWER_SPLIT_TILE_NETLIST ?= $(call eco_power,POWER_TILE_NETLIST)
POWER_SPLIT_TOP_SPEF     ?= $(call eco_power,POWER_TOP_SPEF)
POWER_SPLIT_TILE_SPEF    ?= $(call eco_power,POWER_TILE_SPEF)

POWER_SPLIT_INPUTS        = $(POWER_SPLIT_ACTIVITY) $(POWER_SPLIT_TOP_NETLIST) $(POWER_SPLIT_TILE_NETLIST) \
                            $(POWER_SPLIT_TOP_SPEF) $(POWER_SPLIT_TILE_SPEF) $(TOP_SDC) $(TOP_SRAM_LIB)
POWER_SPLIT_DATA          = $(addprefix $(POWER_SPLIT_1_1)/$(POWER_SPLIT_WINDOW)_split_,power.rpt power.json \
                            annotation.rpt kinds.tsv instances.tsv)
POWER_SPLIT_TABLES        = $(POWER_SPLIT_1_1)/$(POWER_SPLIT_WINDOW)_split_$(POWER_SPLIT_TILE)

.PHONY: power-split-1-1
.SECONDARY: $(POWER_SPLIT_DATA)

power-split-1-1: $(POWER_SPLIT_TABLES).txt

$(POWER_SPLIT_1_1)/inputs.stamp: FORCE
	$(call power_stamp,$(POWER_SPLIT_INPUTS),$(PNR_VERSION))

# One session measures every cell twice, the second time with the registers'
# data pins quiet. The split's own inputs follow POWER_ENV and replace its
# netlists, parasitics and output folder.
$(POWER_SPLIT_DATA) &: $(POWER_SPLIT_1_1)/inputs.stamp flow/release_1_2/power_split.tcl
	$(POWER_ENV) FLOW_OUT=$(POWER_SPLIT_1_1) POWER_WINDOW=$(POWER_SPLIT_WINDOW) \
	  POWER_ACTIVITY=$(POWER_SPLIT_ACTIVITY) POWER_TOP_NETLIST=$(POWER_SPLIT_TOP_NETLIST) \
	  POWER_TILE_NETLIST=$(POWER_SPLIT_TILE_NETLIST) POWER_TOP_SPEF=$(POWER_SPLIT_TOP_SPEF) \
	  POWER_TILE_SPEF=$(POWER_SPLIT_TILE_SPEF) \
	  $(PNR) -exit -no_init -no_splash -threads $(POWER_THREADS) flow/release_1_2/power_split.tcl \
	  > $(POWER_SPLIT_1_1)/$(POWER_SPLIT_WINDOW)_split.log 2>&1 \
	  || { tail -20 $(POWER_SPLIT_1_1)/$(POWER_SPLIT_WINDOW)_split.log; false; }

$(POWER_SPLIT_TABLES).txt: $(POWER_SPLIT_DATA) scripts/power_split.py scripts/power_ratio.py
	$(PYTHON) scripts/power_split.py --dir $(POWER_SPLIT_1_1) --window $(POWER_SPLIT_WINDOW) \
	  --tile $(POWER_SPLIT_TILE) --out $@ --csv $(POWER_SPLIT_TABLES).csv
