# ---------------------------------------------------------------------------
# mend_benches.mk    Release 1.2 tests outside the sign-off runs
# ---------------------------------------------------------------------------

# The sign-off benches take at most 12 runs, so the tests of the 1.2 mends
# run here: each must pass on the 1.2 RTL and fail on the 1.1 RTL with its
# own message, both with the 1.2 benches. The added benches of the 1.1
# function run on the 1.2 RTL as well.
MEND_OUT          ?= $(BUILD)/mend_benches
MEND_BENCH         = $(SRC12)/tb
MEND_TILE_FILES    = $(MEND_BENCH)/cells/ICGx1_ASAP7_75t_R.v $(MEND_BENCH)/gv_tile_model.sv \
                     $(MEND_BENCH)/gv_ring_host.sv $(MEND_BENCH)/gv_tile_tb.sv
MEND_TOP_FILES     = $(MEND_BENCH)/cells/ICGx1_ASAP7_75t_R.v $(MEND_BENCH)/fakeram_256x64.sv \
                     $(MEND_BENCH)/gv_tile_model.sv $(MEND_BENCH)/gv_top_model.sv $(MEND_BENCH)/gv_ring_host.sv \
                     $(MEND_BENCH)/gv_jtag_host.sv $(MEND_BENCH)/gavial_cdc_tb.sv
MEND_STATUS_FILES  = $(MEND_BENCH)/cells/ICGx1_ASAP7_75t_R.v $(MEND_BENCH)/fakeram_256x64.sv \
                     $(MEND_BENCH)/gv_jtag_host.sv $(MEND_BENCH)/gv_tap_status_tb.sv
MEND_EXTRA_TILE    = $(MEND_BENCH)/cells/ICGx1_ASAP7_75t_R.v $(MEND_BENCH)/gv_tile_model.sv \
                     $(MEND_BENCH)/gv_ring_host.sv tests/extra/gv_tile_leaf_tb.sv
MEND_EXTRA_TOP     = $(MEND_BENCH)/cells/ICGx1_ASAP7_75t_R.v $(MEND_BENCH)/fakeram_256x64.sv \
                     $(MEND_BENCH)/gv_top_model.sv $(MEND_BENCH)/gv_ring_host.sv \
                     $(MEND_BENCH)/gv_jtag_host.sv tests/extra/gavial_cdc_ring_tb.sv

# Each test: name, bench files, bench module, plusargs, and the message that
# its run on the 1.1 RTL must print beside its BENCH FAIL
MEND_TESTS        := ack_rules data_resolved slow_reset status_crossing bist_status

mend_files_ack_rules        = $(MEND_TILE_FILES)
mend_top_ack_rules         := gv_tile_tb
mend_args_ack_rules        := +test=ack_rules
mend_says_ack_rules        := ack_rules, broken halves

mend_files_data_resolved    = $(MEND_TILE_FILES)
mend_top_data_resolved     := gv_tile_tb
mend_args_data_resolved    := +test=data_resolved
mend_says_data_resolved    := data_resolved

mend_files_slow_reset       = $(MEND_TOP_FILES)
mend_top_slow_reset        := gavial_cdc_tb
mend_args_slow_reset       := +test=slow_reset
mend_says_slow_reset       := still busy after

mend_files_status_crossing  = $(MEND_STATUS_FILES)
mend_top_status_crossing   := gv_tap_status_tb
mend_args_status_crossing  :=
mend_says_status_crossing  := not a state of the test

mend_files_bist_status      = $(MEND_TOP_FILES)
mend_top_bist_status       := gavial_cdc_tb
mend_args_bist_status      := +test=bist_status
mend_says_bist_status      := MBIST_STATUS read 01

.PHONY: check-mend-1-2 check-extra-1-2

$(MEND_OUT)/release_1_2/rtl.stamp: $(SRC12)/rtl.stamp
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)
	cp -r $(SRC12)/rtl $(@D)/rtl
	@touch $@

$(MEND_OUT)/release_1_1/rtl.stamp: $(ECO_SRC)/applied.stamp
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/rtl
	@touch $@

$(MEND_OUT)/%/rtl.f: $(MEND_OUT)/%/rtl.stamp
	@{ echo $(@D)/rtl/gv_pkg.sv; ls $(@D)/rtl/*.sv | grep -v '/gv_pkg\.sv$$'; } > $@

.SECONDARY: $(MEND_OUT)/release_1_2/rtl.stamp $(MEND_OUT)/release_1_1/rtl.stamp

mend_command = $(call extra_sim,$(MEND_OUT)/$(2)/rtl.f,$(mend_files_$(1)),$(mend_top_$(1)),$(mend_args_$(1)))

# Every run is made, and the check fails after them if any went wrong
check-mend-1-2: $(SRC12)/applied.stamp $(MEND_OUT)/release_1_2/rtl.f $(MEND_OUT)/release_1_1/rtl.f
	@status=0; \
	$(foreach test,$(MEND_TESTS),( $(call extra_run,$(test) on the 1.2 RTL,$(MEND_OUT)/release_1_2/$(test).log,pass,\
	  $(call mend_command,$(test),release_1_2)) ) || status=1; \
	  ( $(call extra_run,$(test) on the 1.1 RTL,$(MEND_OUT)/release_1_1/$(test).log,$(mend_says_$(test)),\
	  $(call mend_command,$(test),release_1_1)) ) || status=1; ) \
	exit $$status

# The added benches of the 1.1 function, on the 1.2 RTL
check-extra-1-2: $(SRC12)/applied.stamp $(MEND_OUT)/release_1_2/rtl.f
	@status=0; \
	( $(call extra_run,leaf gates on the 1.2 RTL,$(MEND_OUT)/release_1_2/leaf.log,pass,\
	  $(call extra_sim,$(MEND_OUT)/release_1_2/rtl.f,$(MEND_EXTRA_TILE),gv_tile_leaf_tb,)) ) || status=1; \
	$(foreach test,$(EXTRA_TOP_TESTS),( $(call extra_run,$(test) on the 1.2 RTL,$(MEND_OUT)/release_1_2/$(test).log,pass,\
	  $(call extra_sim,$(MEND_OUT)/release_1_2/rtl.f,$(MEND_EXTRA_TOP),gavial_cdc_ring_tb,+test=$(test))) ) || status=1; ) \
	exit $$status
