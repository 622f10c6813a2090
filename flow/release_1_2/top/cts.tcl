# ---------------------------------------------------------------------------
# cts.tcl    Release 1.2 timing repair of the top on its trees
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/clock.tcl
source flow/top/load.tcl

load_top_stage latency $cts(corners)
set_routing_layers -signal $place(min_layer)-$place(max_layer) -clock $place(clock_min)-$place(max_layer)
set_global_routing_layer_adjustment $place(min_layer)-$place(max_layer) $place(adjustment)
set_dont_use $synth(dont_use)

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is there.
set ::clock_tree_built 1
read_sdc $::sdc_file
aim_reset_pins
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tile clock pins against their sample windows
# ---------------------------------------------------------------------------

# Worst slack in ps, 1e6 where no path is timed
proc worst_path_slack {side corner args} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

# Setup into a tile's sample pins and evt_ready at SS, hold at its sample
# pins and through its outputs at FF
proc tile_window {name} {
  set samples [get_pins $name/smp_*]
  set inputs  [get_pins "$name/smp_* $name/evt_ready"]
  set outputs [get_pins "$name/evt_data* $name/evt_valid $name/smp_ready"]
  list [worst_path_slack max SS -to $inputs] [worst_path_slack min FF -to $samples] \
    [worst_path_slack min FF -through $outputs]
}

# The tree aims every tile pin alike, yet the south row's samples rise from the
# edge with little wire, and there 69 to 97 of each tile's 97 were short of
# hold at FF. Hold repair then put two LVT buffers on most of them, about
# 60 ps of setup at SS, where one delay buffer less on the clock pin costs
# 25 ps for 15 ps of hold. So while a tile's sample hold is short of the
# margin, its clock pin loses a delay buffer, as long as its inputs keep the
# routed repair's setup margin after the loss to routing and its outputs
# keep the hold margin.
set block [ord::get_db_block]
set windows [open $::out_dir/cts_tile_clocks.rpt w]
puts $windows [format "%-8s %8s %8s %8s %10s %10s %10s %10s" tile removed added left setup_ps hold_ps new_setup_ps new_hold_ps]
foreach tile [insts_of $floorplan(tile_master)] {
  set name [$tile getName]
  set pin [$tile findITerm clk]
  lassign [tile_window $name] setup hold output_hold
  set first [list $setup $hold]
  set removed 0
  set left 0
  while {$hold < $cts(hold_margin)} {
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${name}_clk_delay* [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    $buffer setDoNotTouch 0
    $net setDoNotTouch 0
    $pin disconnect
    $pin connect [[$buffer findITerm A] getNet]
    estimate_parasitics -placement
    lassign [tile_window $name] trial_setup trial_hold trial_output_hold
    if {$trial_setup - $cts(window_setup_loss) < $route(post_setup_margin) || $trial_output_hold < $cts(hold_margin)} {
      $pin disconnect
      $pin connect $net
      $buffer setDoNotTouch 1
      $net setDoNotTouch 1
      estimate_parasitics -placement
      break
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    lassign [list $trial_setup $trial_hold] setup hold
    incr removed
  }

  # The other way round, a tile whose inputs are short of that setup while
  # its sample hold has room gets one delay buffer more on its clock pin.
  set added 0
  while {$removed == 0 && $setup - $cts(window_setup_loss) < $route(post_setup_margin) && $added < $cts(align_limit)} {
    # The pin's net may be a delay buffer's, which is held, and a buffer can
    # be put ahead of the pin, or taken out again, only on a net that is
    # free. The released script met no such pin, since 1.1 added no buffer
    # here.
    set held [$pin getNet]
    $held setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $cts(align_buffer) -load_pins [list [get_pins $name/clk]] \
      -buffer_name ${name}_clk_delay -net_name ${name}_clk_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    lassign [tile_window $name] trial_setup trial_hold trial_output_hold
    if {$trial_hold < $cts(hold_margin) || $trial_output_hold < $cts(hold_margin) || $trial_setup <= $setup} {
      set net [$pin getNet]
      set inst [[$net getFirstOutput] getInst]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $pin disconnect
      $pin connect [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      $held setDoNotTouch 1
      estimate_parasitics -placement
      break
    }
    $held setDoNotTouch 1
    lassign [list $trial_setup $trial_hold] setup hold
    incr added
  }
  foreach inst [$block getInsts] {
    if {[string match ${name}_clk_delay* [$inst getName]]} {
      incr left
    }
  }
  puts $windows [format "%-8s %8d %8d %8d %10.1f %10.1f %10.1f %10.1f" $name $removed $added $left {*}$first $setup $hold]
}
close $windows
puts [read_text $::out_dir/cts_tile_clocks.rpt]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair on the built tree
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports and save
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
write_slack_summary $::out_dir/cts_slack.rpt cts $cts(corners)
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::out_dir/cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $::out_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $::out_dir/cts_electrical.rpt
report_cell_mix $::out_dir/cts_cells.rpt

save_stage cts
