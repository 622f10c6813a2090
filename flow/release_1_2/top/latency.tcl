# ---------------------------------------------------------------------------
# latency.tcl    Release 1.2 top clock latency held to 1.1
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/clock.tcl
source flow/top/load.tcl

# Arrivals are read at the slow corner alone, as the tree stage reads them.
load_top_stage tree SS
set_routing_layers -signal $place(min_layer)-$place(max_layer) -clock $place(clock_min)-$place(max_layer)
set_dont_use $synth(dont_use)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Mean arrival at the top's registers
# ---------------------------------------------------------------------------

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

proc top_register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ni [list $::floorplan(tile_master) $::floorplan(sram_master)]} {
      lappend pins $pin
    }
  }
  return $pins
}

# A buffer put in by insert_buffer, taken out again
proc take_out_buffer {buffer} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $buffer]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  $output setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# ---------------------------------------------------------------------------
# Delay at the root
# ---------------------------------------------------------------------------

# The tree balances the top's registers against the tiles' insertion delay,
# so a faster tile brings every register of the top earlier, and the chip's
# tree would have to follow it to keep the port budgets. The top's clock is
# therefore delayed at its root, ahead of every register and tile pin, until
# the mean arrival at the top's registers is nearest to that of release 1.1
# in the same estimate. Each step tries every delay cell and keeps the one
# that comes nearest, and the steps end when none comes nearer.
set pins [top_register_clock_pins clk]
set arrival [mean_arrival $pins]
set first $arrival
set added {}
set kept {}
while {[llength $added] < $cts(latency_limit)} {
  set root [[$block findBTerm clk] getNet]
  set best {}
  foreach cell $cts(latency_buffers) {
    set buffer [insert_buffer -net [get_nets [$root getName]] -buffer_cell $cell \
      -buffer_name clk_latency -net_name clk_latency]
    estimate_parasitics -placement
    set trial [mean_arrival $pins]
    if {$best eq "" || abs($cts(latency_target) - $trial) < abs($cts(latency_target) - [lindex $best 1])} {
      set best [list $cell $trial]
    }
    take_out_buffer $buffer
    estimate_parasitics -placement
  }
  if {abs($cts(latency_target) - [lindex $best 1]) >= abs($cts(latency_target) - $arrival)} {
    break
  }
  lappend kept [insert_buffer -net [get_nets [$root getName]] -buffer_cell [lindex $best 0] \
    -buffer_name clk_latency -net_name clk_latency]
  estimate_parasitics -placement
  set arrival [mean_arrival $pins]
  lappend added [lindex $best 0]
}
# The steps come in whole cells, so each cell kept is then tried as every
# other delay cell, and the nearest stays.
foreach buffer $kept {
  set inst [$block findInst [get_full_name $buffer]]
  set best [list [[$inst getMaster] getName] $arrival]
  foreach cell $cts(latency_buffers) {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set trial [mean_arrival $pins]
    if {abs($cts(latency_target) - $trial) < abs($cts(latency_target) - [lindex $best 1])} {
      set best [list $cell $trial]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  set arrival [lindex $best 1]
}
estimate_parasitics -placement
set added [lmap buffer $kept {[[$block findInst [get_full_name $buffer]] getMaster] getName}]
foreach buffer $kept {
  set_dont_touch $buffer
}

set report [open $::out_dir/latency.rpt w]
puts $report [format "%-10s %10s %10s %10s  %s" clock target_ps before_ps after_ps cells]
puts $report [format "%-10s %10.1f %10.1f %10.1f  %s" clk $cts(latency_target) $first $arrival $added]
close $report
puts [read_text $::out_dir/latency.rpt]

detailed_placement
check_placement -verbose

save_stage latency
