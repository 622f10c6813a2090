# ---------------------------------------------------------------------------
# extra_benches.mk    Added benches of the 1.1 function
# ---------------------------------------------------------------------------

EXTRA_SIM        := poppy
EXTRA_OUT        ?= $(BUILD)/extra_benches
EXTRA_THREADS    ?= 4
EXTRA_SEED       ?= 1
EXTRA_TIMEOUT    ?= 300

# The benches run on the patched copy that eco-sources makes, and take the
# host models of its benches as they are.
EXTRA_MODELS      = $(ECO_SRC)/tb
EXTRA_TILE_FILES  = $(EXTRA_MODELS)/cells/ICGx1_ASAP7_75t_R.v $(EXTRA_MODELS)/gv_tile_model.sv \
                    $(EXTRA_MODELS)/gv_ring_host.sv tests/extra/gv_tile_leaf_tb.sv
EXTRA_TOP_FILES   = $(EXTRA_MODELS)/cells/ICGx1_ASAP7_75t_R.v $(EXTRA_MODELS)/fakeram_256x64.sv \
                    $(EXTRA_MODELS)/gv_top_model.sv $(EXTRA_MODELS)/gv_ring_host.sv \
                    $(EXTRA_MODELS)/gv_jtag_host.sv tests/extra/gavial_cdc_ring_tb.sv
EXTRA_TOP_TESTS  := answer_reset core_reset_read lost_write

.PHONY: check-extra check-extra-tile check-extra-top check-extra-faults

check-extra: check-extra-tile check-extra-top check-extra-faults

# ---------------------------------------------------------------------------
# Command lines
# ---------------------------------------------------------------------------

# $(1) file list of the RTL, $(2) bench files, $(3) bench module, $(4) plusargs
extra_sim = $(EXTRA_SIM) sim -f $(1) $(2) --top $(3) --timescale 1ns/1ps --seed $(EXTRA_SEED) \
            --threads $(EXTRA_THREADS) --build-threads $(EXTRA_THREADS) +seed=$(EXTRA_SEED) $(4)

# $(1) run name, $(2) log, $(3) pass, or the message that a broken copy must
# print beside its BENCH FAIL. A run without exactly one verdict, one that
# times out, and a passing run with an error line or a non-zero exit fail
# the check, and so does a broken copy that passes or fails for another
# reason.
extra_judge = code=$$?; seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
  verdicts=$$(grep -c '^BENCH \(PASS\|FAIL\)' $(2)); \
  if [ $$code -eq 124 ]; then echo "$(1): timed out after $(EXTRA_TIMEOUT) s, log $(2)"; exit 1; fi; \
  if [ "$$verdicts" != 1 ]; then echo "$(1): $$verdicts verdicts, exit $$code, log $(2)"; tail -5 $(2); exit 1; fi; \
  grep '^RESULT\|^LEAF' $(2) | sed 's/^/  /'; \
  if [ "$(3)" = pass ]; then \
    if [ $$code -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ] && ! grep -q '^ERROR\|: error' $(2); then \
      echo "$(1): PASS in $$seconds s"; \
    else \
      grep -m 10 '^ERROR\|: error\|^BENCH' $(2); echo "$(1): FAIL (exit $$code), log $(2)"; exit 1; \
    fi; \
  elif grep -q '^BENCH FAIL' $(2) && grep -q -- '$(3)' $(2); then \
    echo "$(1): caught in $$seconds s: $$(grep -m 1 -- '$(3)' $(2))"; \
  else \
    grep -m 5 '^ERROR\|: error\|^BENCH' $(2); echo "$(1): NOT CAUGHT as expected ('$(3)'), log $(2)"; exit 1; \
  fi

# $(1) run name, $(2) log, $(3) as above, $(4) command
extra_run = mkdir -p $(dir $(strip $(2))); start=$$(date +%s%N); \
  timeout $(EXTRA_TIMEOUT) $(4) > $(2) 2>&1; $(call extra_judge,$(strip $(1)),$(strip $(2)),$(strip $(3)))

# File list of an RTL folder, the package first
$(EXTRA_OUT)/%/rtl.f: $(EXTRA_OUT)/%/rtl.stamp
	@ls $(@D)/rtl/*.sv > /dev/null
	@{ echo $(@D)/rtl/gv_pkg.sv; ls $(@D)/rtl/*.sv | grep -v '/gv_pkg\.sv$$'; } > $@

# ---------------------------------------------------------------------------
# The 1.1 RTL
# ---------------------------------------------------------------------------

$(EXTRA_OUT)/release/rtl.stamp: $(ECO_SRC)/applied.stamp
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/rtl
	@touch $@

# Leaf gates of the sample input, read inside the tile
check-extra-tile: $(EXTRA_OUT)/release/rtl.f
	@$(call extra_run,leaf gates on the 1.1 RTL,$(EXTRA_OUT)/release/leaf.log,pass,\
	  $(call extra_sim,$<,$(EXTRA_TILE_FILES),gv_tile_leaf_tb,))

# Resets and writes around LOG_LOST, at the top's ports
check-extra-top: $(EXTRA_OUT)/release/rtl.f
	@status=0; for test in $(EXTRA_TOP_TESTS); do \
	  ( $(call extra_run,$$test on the 1.1 RTL,$(EXTRA_OUT)/release/$$test.log,pass,\
	    $(call extra_sim,$<,$(EXTRA_TOP_FILES),gavial_cdc_ring_tb,+test=$$test)) ) || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Broken copies
# ---------------------------------------------------------------------------

# Each copy is the 1.1 RTL with one edit, which must change its file, and
# names the run that must fail on it and a message that run must print.
EXTRA_FAULTS := leaf_2_open leaf_0_open leaf_1_shut ring_reset_clears_hold hold_until_answer_left \
                hold_kept_in_core_reset addition_beats_write

fault_file_leaf_2_open             := gv_smp_in.sv
fault_run_leaf_2_open              := leaf
fault_says_leaf_2_open             := leaf 2 changed from
fault_edit_leaf_2_open              = sed -i 's/\.enable      (smp_valid | ~rst_n)/.enable      ((b == 2) | smp_valid | ~rst_n)/' $(1)

fault_file_leaf_0_open             := gv_smp_in.sv
fault_run_leaf_0_open              := leaf
fault_says_leaf_0_open             := leaf 0 changed from
fault_edit_leaf_0_open              = sed -i 's/\.enable      (smp_valid | ~rst_n)/.enable      ((b == 0) | smp_valid | ~rst_n)/' $(1)

fault_file_leaf_1_shut             := gv_smp_in.sv
fault_run_leaf_1_shut              := leaf
fault_says_leaf_1_shut             := leaf 1 holds
fault_edit_leaf_1_shut              = sed -i 's/\.enable      (smp_valid | ~rst_n)/.enable      ((b != 1) \& (smp_valid | ~rst_n))/' $(1)

# Release 1.0's node, whose ring reset clears the hold and the result flag
fault_file_ring_reset_clears_hold  := gv_ring_node.sv
fault_run_ring_reset_clears_hold   := answer_reset
fault_says_ring_reset_clears_hold  := first packet after the reset answered busy
fault_edit_ring_reset_clears_hold   = cp rtl/gv_ring_node.sv $(1)

# The hold is given up when the answer's last word passes the node, not
# when its header does
fault_file_hold_until_answer_left  := gv_ring_node.sv
fault_run_hold_until_answer_left   := answer_reset
fault_says_hold_until_answer_left  := first packet after the reset answered done
fault_edit_hold_until_answer_left   = sed -i 's/(named && (header_write || answer_hold || start_read))/((named \&\& (header_write || start_read)) || (reply_from_hold \&\& data_low))/' $(1)

fault_file_hold_kept_in_core_reset := gv_ring_node.sv
fault_run_hold_kept_in_core_reset  := core_reset_read
fault_says_hold_kept_in_core_reset := after the reset answered done with
fault_edit_hold_kept_in_core_reset  = sed -i '/Read hold/,/hold_valid <= 1.b0;/s/if (!core_ring_rst_n)/if (!ring_rst_n)/' $(1)

fault_file_addition_beats_write    := gv_event_log.sv
fault_run_addition_beats_write     := lost_write
fault_says_addition_beats_write    := after writing
fault_edit_addition_beats_write     = sed -i 's/end else if (lost_write) begin/end else if (lost_write \&\& !increment_valid) begin/' $(1)

# A write that also keeps the addition of its own edge looks, at the ports,
# like a write one cycle earlier, so lost_write passes on it. It stays out
# of EXTRA_FAULTS, and with EXTRA_FAULTS=write_keeps_addition it shows the
# check failing on a copy that passes.
fault_file_write_keeps_addition    := gv_event_log.sv
fault_run_write_keeps_addition     := lost_write
fault_says_write_keeps_addition    := after writing
fault_edit_write_keeps_addition     = sed -i "s/      log_lost <= lost_data;/      log_lost <= increment_valid ? lost_data + {21'd0, increment} : lost_data;/" $(1)

.SECONDARY: $(EXTRA_OUT)/release/rtl.stamp \
            $(foreach fault,$(EXTRA_FAULTS) write_keeps_addition,$(EXTRA_OUT)/faults/$(fault)/rtl.stamp)

$(EXTRA_OUT)/faults/%/rtl.stamp: $(ECO_SRC)/applied.stamp tools/extra_benches.mk
	@test -n "$(fault_file_$*)" || { echo "no broken copy named $*"; false; }
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)
	@cp -r $(ECO_SRC)/rtl $(@D)/rtl
	$(call fault_edit_$*,$(@D)/rtl/$(fault_file_$*))
	@! cmp -s $(ECO_SRC)/rtl/$(fault_file_$*) $(@D)/rtl/$(fault_file_$*) \
	  || { echo "the edit of $* left $(fault_file_$*) unchanged"; false; }
	@diff $(ECO_SRC)/rtl/$(fault_file_$*) $(@D)/rtl/$(fault_file_$*) | grep '^[<>]' | grep -v '//' | sed 's/^/  /'
	@touch $@

# Every copy runs, and the check fails after them if any passed
fault_command = $(if $(filter leaf,$(fault_run_$(1))),\
                  $(call extra_sim,$(EXTRA_OUT)/faults/$(1)/rtl.f,$(EXTRA_TILE_FILES),gv_tile_leaf_tb,),\
                  $(call extra_sim,$(EXTRA_OUT)/faults/$(1)/rtl.f,$(EXTRA_TOP_FILES),gavial_cdc_ring_tb,+test=$(fault_run_$(1))))

check-extra-faults: $(foreach fault,$(EXTRA_FAULTS),$(EXTRA_OUT)/faults/$(fault)/rtl.f)
	@status=0; \
	$(foreach fault,$(EXTRA_FAULTS),( $(call extra_run,$(fault) in $(fault_run_$(fault)),\
	  $(EXTRA_OUT)/faults/$(fault)/$(fault_run_$(fault)).log,$(fault_says_$(fault)),$(call fault_command,$(fault))) ) \
	  || status=1; ) \
	exit $$status
