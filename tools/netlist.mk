# ---------------------------------------------------------------------------
# netlist.mk    Scan shift and reset simulations of the netlists
# ---------------------------------------------------------------------------

SIM               := poppy
SIM_THREADS       ?= 2
SIM_TIMEOUT       ?= 1800
NETLIST_SIM       ?= $(BUILD)/netlist_sim

SIM_TILE_NETLIST  ?= $(BUILD)/gv_tile/final.v
SIM_TOP_NETLIST   ?= $(BUILD)/gavial_cdc/final.v
SIM_TILE_CHAINS   ?= $(dir $(SIM_TILE_NETLIST))place_chains.txt
SIM_TOP_CHAINS    ?= $(dir $(SIM_TOP_NETLIST))place_chains.txt
SIM_RING_ORDER    ?= last
SIM_RTL           ?= $(TILE_RTL)

# Planted faults of check-scan-fault and check-reset-x-fault
SIM_FAULT_CHAIN    ?= 2
SIM_FAULT_POSITION ?= 600
SIM_FAULT_REGISTER ?= u_event_queue.evt_valid

.PHONY: check-scan check-scan-tile check-scan-top check-reset-x check-reset-x-tile \
        check-reset-x-top check-scan-fault check-reset-x-fault

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The kit models its RVT cells only. The LVT cells behave the same, so their
# models are the RVT ones renamed, written to the build folder.
SIM_CELL_DIR      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_FILES     = $(sort $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(wildcard $(SIM_CELL_DIR)/empty.v)
SIM_CELLS_LVT      = $(NETLIST_SIM)/cells/asap7_lvt.v

$(SIM_CELLS_LVT): $(SIM_CELL_FILES)
	@test -n "$(SIM_CELL_FILES)" || { echo "no cell models in $(SIM_CELL_DIR)"; false; }
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

# ---------------------------------------------------------------------------
# Command lines
# ---------------------------------------------------------------------------

# $(1) is the bench's top module. Netlists run from X without cell timing.
sim_command = $(SIM) sim --top $(1) -nospecify --timescale 1ns/1ps \
              --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
              $(foreach file,$(SIM_CELL_FILES) $(SIM_CELLS_LVT),-v $(file))

# $(1) run name, $(2) kind, $(3) log, $(4) further options of the judge
sim_check = $(PYTHON) scripts/netlist_check.py --name "$(1)" --kind $(2) --log $(3) \
            --timeout $(SIM_TIMEOUT) $(4) --

TILE_CONTROLS = --controls smp_ready,evt_valid,ring_out_valid --data evt_data,ring_out_data
TOP_CONTROLS  = --controls smp_ready,evt_valid,ring_out_valid,jtag_tdo --data evt_data,ring_out_data

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

check-scan: check-scan-tile check-scan-top

check-scan-tile: $(SIM_CELLS_LVT)
	@mkdir -p $(NETLIST_SIM)/gv_tile
	$(PYTHON) scripts/scan_chains.py --tile $(SIM_TILE_CHAINS) --out $(NETLIST_SIM)/gv_tile/chains.txt > /dev/null
	$(call sim_check,scan gv_tile,scan,$(NETLIST_SIM)/gv_tile/scan.log,\
	  --require $(SIM_TILE_NETLIST) --chains $(NETLIST_SIM)/gv_tile/chains.txt) \
	  $(call sim_command,gv_tile_scan_tb) $(SIM_TILE_NETLIST) -f tb/netlist/gv_tile_scan_tb.f \
	  +chains=$(NETLIST_SIM)/gv_tile/chains.txt

check-scan-top: $(SIM_CELLS_LVT)
	@mkdir -p $(NETLIST_SIM)/gavial_cdc
	$(PYTHON) scripts/scan_chains.py --tile $(SIM_TILE_CHAINS) --top $(SIM_TOP_CHAINS) \
	  --out $(NETLIST_SIM)/gavial_cdc/chains.txt > /dev/null
	$(call sim_check,scan gavial_cdc,scan,$(NETLIST_SIM)/gavial_cdc/scan.log,\
	  --require $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) --chains $(NETLIST_SIM)/gavial_cdc/chains.txt) \
	  $(call sim_command,gavial_cdc_scan_tb) $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) \
	  -f tb/netlist/gavial_cdc_scan_tb.f +chains=$(NETLIST_SIM)/gavial_cdc/chains.txt +ring_order=$(SIM_RING_ORDER)

# ---------------------------------------------------------------------------
# Reset from X, on the RTL and on the netlists
# ---------------------------------------------------------------------------

check-reset-x: check-reset-x-tile check-reset-x-top

check-reset-x-tile: $(SIM_CELLS_LVT)
	$(call sim_check,reset gv_tile rtl,reset,$(NETLIST_SIM)/gv_tile/reset_rtl.log,$(TILE_CONTROLS)) \
	  $(call sim_command,gv_tile_reset_tb) $(SIM_RTL) -f tb/netlist/gv_tile_reset_tb.f
	$(call sim_check,reset gv_tile netlist,reset,$(NETLIST_SIM)/gv_tile/reset_netlist.log,\
	  --require $(SIM_TILE_NETLIST) $(TILE_CONTROLS)) \
	  $(call sim_command,gv_tile_reset_tb) $(SIM_TILE_NETLIST) -f tb/netlist/gv_tile_reset_tb.f

check-reset-x-top: $(SIM_CELLS_LVT)
	$(call sim_check,reset gavial_cdc rtl,reset,$(NETLIST_SIM)/gavial_cdc/reset_rtl.log,$(TOP_CONTROLS)) \
	  $(call sim_command,gavial_cdc_reset_tb) $(SIM_RTL) -f tb/netlist/gavial_cdc_reset_tb.f
	$(call sim_check,reset gavial_cdc netlist,reset,$(NETLIST_SIM)/gavial_cdc/reset_netlist.log,\
	  --require $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) $(TOP_CONTROLS)) \
	  $(call sim_command,gavial_cdc_reset_tb) $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) \
	  -f tb/netlist/gavial_cdc_reset_tb.f

# ---------------------------------------------------------------------------
# Planted faults, each of which the checks must report
# ---------------------------------------------------------------------------

check-scan-fault: $(SIM_CELLS_LVT)
	@mkdir -p $(NETLIST_SIM)/fault
	$(PYTHON) scripts/scan_chains.py --tile $(SIM_TILE_CHAINS) --out $(NETLIST_SIM)/fault/chains.txt > /dev/null
	$(PYTHON) scripts/netlist_fault.py --netlist $(SIM_TILE_NETLIST) --out $(NETLIST_SIM)/fault/gv_tile_bypass.v \
	  bypass --chains $(SIM_TILE_CHAINS) --chain $(SIM_FAULT_CHAIN) --position $(SIM_FAULT_POSITION)
	$(call sim_check,scan gv_tile with a bypassed register,scan,$(NETLIST_SIM)/fault/scan.log,\
	  --expect-fail --chains $(NETLIST_SIM)/fault/chains.txt) \
	  $(call sim_command,gv_tile_scan_tb) $(NETLIST_SIM)/fault/gv_tile_bypass.v -f tb/netlist/gv_tile_scan_tb.f \
	  +chains=$(NETLIST_SIM)/fault/chains.txt

check-reset-x-fault: $(SIM_CELLS_LVT)
	@mkdir -p $(NETLIST_SIM)/fault
	$(PYTHON) scripts/netlist_fault.py --netlist $(SIM_TILE_NETLIST) --out $(NETLIST_SIM)/fault/gv_tile_hold.v \
	  hold --register $(SIM_FAULT_REGISTER)
	$(call sim_check,reset gv_tile with an unreset register,reset,$(NETLIST_SIM)/fault/reset.log,\
	  --expect-fail $(TILE_CONTROLS)) \
	  $(call sim_command,gv_tile_reset_tb) $(NETLIST_SIM)/fault/gv_tile_hold.v -f tb/netlist/gv_tile_reset_tb.f
