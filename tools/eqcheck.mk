# ---------------------------------------------------------------------------
# eqcheck.mk    Equivalence of each level's netlist with its RTL
# ---------------------------------------------------------------------------

EQUIV              := eqcheck
EQUIV_REFERENCE    := $(SYNTH) ref
EQUIV_SCRIPT       := tools/equiv/equiv.py
EQUIV_THREADS      ?= 2
EQUIV_BUDGET       ?= 900
EQUIV_OUT          ?= $(BUILD)/equiv

EQUIV_TILE_NETLIST ?= $(BUILD)/gv_tile/final.v
EQUIV_TOP_NETLIST  ?= $(BUILD)/gavial_cdc/final.v
EQUIV_TILE_HINTS   ?= $(dir $(EQUIV_TILE_NETLIST))synth_stages
EQUIV_TOP_HINTS    ?= $(dir $(EQUIV_TOP_NETLIST))synth_stages
EQUIV_SRAM_LIB     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: check-equiv check-equiv-tile check-equiv-top

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

# The scan chains are stitched after synthesis, so shift is held off and the
# scan outputs are left out of both sides.
check-equiv-tile: EQUIV_LEVEL    = gv_tile
check-equiv-tile: EQUIV_DESIGN   = designs/gv_tile.json
check-equiv-tile: EQUIV_SETTINGS = flow/tile/settings.tcl
check-equiv-tile: EQUIV_NETLIST  = $(EQUIV_TILE_NETLIST)
check-equiv-tile: EQUIV_HINTS    = $(EQUIV_TILE_HINTS)
check-equiv-tile: EQUIV_CLOCKS   = clk ring_clk
check-equiv-tile: EQUIV_MACROS   =
check-equiv-tile: EQUIV_BOXES    =

# The tiles and SRAMs are compared at their pins, the tiles' scan inputs
# included.
check-equiv-top: EQUIV_LEVEL     = gavial_cdc
check-equiv-top: EQUIV_DESIGN    = design.json
check-equiv-top: EQUIV_SETTINGS  = flow/top/settings.tcl
check-equiv-top: EQUIV_NETLIST   = $(EQUIV_TOP_NETLIST)
check-equiv-top: EQUIV_HINTS     = $(EQUIV_TOP_HINTS)
check-equiv-top: EQUIV_CLOCKS    = clk ring_clk jtag_tck
check-equiv-top: EQUIV_MACROS    = $(EQUIV_SRAM_LIB)
check-equiv-top: EQUIV_BOXES     = gv_tile

EQUIV_HELD         = scan_en=0 test_mode=0
EQUIV_REMOVED      = scan_out

equiv_libs    = $(shell echo 'source flow/common/kit.tcl; source $(EQUIV_SETTINGS); puts [kit_libs $$synth(vt) SS]' | tclsh) \
                $(EQUIV_MACROS)
equiv_sources = $(shell $(PYTHON) $(EQUIV_SCRIPT) sources $(EQUIV_DESIGN))

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the resolved folder with every input copied into in/ below it.
# The timeout only guards against a run that overstays its own budget.
equiv_work = $$(realpath $(EQUIV_OUT)/$(EQUIV_LEVEL))
equiv_fail = { echo "equivalence $(EQUIV_LEVEL): NOT RUN, $(1)"; exit 1; }

check-equiv-tile check-equiv-top:
	@test -f $(EQUIV_NETLIST) || $(call equiv_fail,$(EQUIV_NETLIST) is missing)
	@rm -rf $(EQUIV_OUT)/$(EQUIV_LEVEL)
	@mkdir -p $(EQUIV_OUT)/$(EQUIV_LEVEL)/in

	@$(EQUIV_REFERENCE) --top $(EQUIV_LEVEL) $(addprefix --lib ,$(equiv_libs)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_OUT)/$(EQUIV_LEVEL)/in/findings.txt -o $(EQUIV_OUT)/$(EQUIV_LEVEL)/in/ref.v \
	  $(equiv_sources) > $(EQUIV_OUT)/$(EQUIV_LEVEL)/reference.log 2>&1 \
	  || $(call equiv_fail,the reference was not written; see $(EQUIV_OUT)/$(EQUIV_LEVEL)/reference.log)

	@$(PYTHON) $(EQUIV_SCRIPT) netlist --input $(EQUIV_NETLIST) --output $(EQUIV_OUT)/$(EQUIV_LEVEL)/in/net.v \
	  --top $(EQUIV_LEVEL) --remove-port $(EQUIV_REMOVED) || $(call equiv_fail,the netlist was not copied)
	@if [ -d $(EQUIV_HINTS) ]; then cp -r $(EQUIV_HINTS) $(EQUIV_OUT)/$(EQUIV_LEVEL)/in/hints; fi \
	  || $(call equiv_fail,the hints were not copied)

	@$(PYTHON) $(EQUIV_SCRIPT) job --output $(EQUIV_OUT)/$(EQUIV_LEVEL)/job.yaml --top $(EQUIV_LEVEL) \
	  --reference in/ref.v --netlist in/net.v --lib $(equiv_libs) --clock $(EQUIV_CLOCKS) \
	  --constant $(EQUIV_HELD) $(if $(wildcard $(EQUIV_HINTS)),--hints in/hints) \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) || $(call equiv_fail,the job file was not written)

	@work=$(equiv_work); cd $$work && \
	  timeout $$(( $(EQUIV_BUDGET) + 600 )) $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; cd $(CURDIR); \
	  $(PYTHON) $(EQUIV_SCRIPT) verdict --level $(EQUIV_LEVEL) --exit $$status --report $$work/report.json \
	  --log $(EQUIV_OUT)/$(EQUIV_LEVEL)/run.log --held $(EQUIV_HELD) --removed $(EQUIV_REMOVED) \
	  $(if $(wildcard $(EQUIV_HINTS)),--hints)

# Both levels run, and the target fails at the end if either failed.
check-equiv:
	@failed=""; \
	$(MAKE) --no-print-directory check-equiv-tile || failed="$$failed gv_tile"; \
	$(MAKE) --no-print-directory check-equiv-top || failed="$$failed gavial_cdc"; \
	if [ -n "$$failed" ]; then echo "equivalence failed:$$failed"; exit 1; fi
