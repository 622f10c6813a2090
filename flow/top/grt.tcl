# ---------------------------------------------------------------------------
# grt.tcl    Global route and repair on the routed estimates
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/clock.tcl
source flow/top/load.tcl

load_top_stage cts $cts(corners)
set ::clock_tree_built 1
read_sdc $::sdc_file
aim_reset_pins
set_propagated_clock [all_clocks]
set_dont_use $synth(dont_use)

# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 carry power only.
set_routing_layers -signal $place(min_layer)-$place(max_layer) -clock $place(clock_min)-$place(max_layer)
set_global_routing_layer_adjustment $place(min_layer)-$place(max_layer) $place(adjustment)

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Without -allow_congestion any overflow left at the end stops the run.
global_route -congestion_report_file $::out_dir/grt_congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
write_slack_summary $::out_dir/grt_slack_before.rpt grt $cts(corners)

# Repair of limits here also buffers nets over the tiles against crosstalk,
# which no limit asks for. That took 3,000 buffers and lost 250 ps of setup,
# so only timing is repaired.
global_route -start_incremental
repair_timing -setup -setup_margin $route(setup_margin)

# Hold repair picks RVT buffers. On the sample inputs of the tiles the same
# paths are short of setup at the slow corner, where an RVT buffer is slower
# by more than it gains at the fast one, so hold is repaired with LVT buffers
# alone, and every hold buffer of the tree stage takes its LVT twin first.
set_dont_use [get_lib_cells $route(hold_dont_use)]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match hold* [$inst getName]] && [string match *_ASAP7_75t_R $master]} {
    replace_cell [$inst getName] [string map {_75t_R _75t_L} $master]
    incr swapped
  }
}
puts "Hold buffers in LVT: $swapped"
repair_timing -hold -hold_margin $route(hold_margin)
unset_dont_use [get_lib_cells $route(hold_dont_use)]
set_dont_use $synth(dont_use)

# The samples of the north row cross the south row with their driver alone,
# so hold repair leaves them. A delay buffer in the channel right below a
# north tile's pin mends each that is short of the margin.
set north_row_bottom 0
foreach tile [insts_of $floorplan(tile_master)] {
  set north_row_bottom [expr {max($north_row_bottom, [[$tile getBBox] yMin])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set hold_buffers 0
foreach tile [insts_of $floorplan(tile_master)] {
  if {[[$tile getBBox] yMin] != $north_row_bottom} {
    continue
  }
  foreach iterm [$tile getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getBBox] yMin] > $north_row_bottom} {
      continue
    }
    set pin [get_pins [$tile getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $route(hold_margin)} {
      continue
    }
    set name [$tile getName]_hold_$hold_buffers
    set pin_x [[$iterm getBBox] xMin]
    set crossing [$iterm getNet]
    $crossing setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $route(hold_buffer) -load_pins [list $pin] \
      -buffer_name $name -net_name $name]
    $crossing setDoNotTouch 1
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setDoNotTouch 1
    $inst setLocation $pin_x [expr {$north_row_bottom - 2 * $row_height}]
    $inst setDoNotTouch 1
    incr hold_buffers
  }
}
puts "Hold buffers below the north row: $hold_buffers"

detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------------------
# Reports and save
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
write_slack_summary $::out_dir/grt_slack.rpt grt $cts(corners)
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::out_dir/grt_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $::out_dir/grt_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $::out_dir/grt_electrical.rpt

save_stage grt
