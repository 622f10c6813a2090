# ---------------------------------------------------------------------------
# latency.tcl    Release 1.2 top clock latency held to 1.1 at SS and FF
# ---------------------------------------------------------------------------

# The stage runs twice on the tree, one corner a session, since arrivals are
# read with one corner loaded. The FF session writes the mean arrival of
# every choice of trunk cells to latency_FF.txt. The SS session reads it,
# keeps the choice nearest to the aims at both corners and saves the stage.

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/clock.tcl
source flow/top/load.tcl

set corner $::env(LATENCY_CORNER)
load_top_stage tree $corner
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

# ---------------------------------------------------------------------------
# Shared trunk
# ---------------------------------------------------------------------------

# The buffers from the root down, as long as each is the only load of the
# net before it, so that every register and tile pin is behind them
proc shared_trunk {net depth} {
  set cells {}
  while {[llength $cells] < $depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set net [$output getNet]
  }
  return $cells
}

# Every choice of cells for the trunk, each cell keeping its own or taking
# one of the settings' trunk cells
proc trunk_choices {cells} {
  set choices {{}}
  foreach inst $cells {
    set options [lsort -unique [concat [list [[$inst getMaster] getName]] $::cts(trunk_buffers)]]
    set longer {}
    foreach choice $choices {
      foreach cell $options {
        lappend longer [concat $choice [list $cell]]
      }
    }
    set choices $longer
  }
  return $choices
}

proc apply_choice {cells choice} {
  foreach inst $cells cell $choice {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Trunk cells by their delay at both corners
# ---------------------------------------------------------------------------

# The tree balances the top's registers against the tiles' insertion delay,
# so a faster tile brings every register of the top earlier, and the chip's
# tree would have to follow it to keep the port budgets. The mean arrival at
# the top's registers is therefore held to that of release 1.1 at SS and at
# FF. Cells on the trunk that every sink shares move all sinks alike, and
# the ratio of their delay at SS to that at FF depends on the cell: about
# 1.7 for an LVT buffer at light load, 2.4 for an LVT trunk cell turned RVT,
# and near 1 for the tree's wires. Each choice is judged by the larger of its
# two distances from the aims, and the first of equal ones is kept.
set pins [top_register_clock_pins clk]
set trunk [shared_trunk [[$block findBTerm clk] getNet] $cts(trunk_depth)]
if {[llength $trunk] == 0} {
  error "the clk tree has no shared trunk cell"
}
set original [lmap inst $trunk {[$inst getMaster] getName}]
set first [mean_arrival $pins]

if {$corner eq "FF"} {
  set table [open $::out_dir/latency_FF.txt w]
  foreach choice [trunk_choices $trunk] {
    apply_choice $trunk $choice
    puts $table [format "%.3f %s" [mean_arrival $pins] [join $choice]]
  }
  close $table
  puts "wrote $::out_dir/latency_FF.txt"
  exit 0
}

if {$corner ne "SS"} {
  error "LATENCY_CORNER must be SS or FF, not $corner"
}
set fast {}
set channel [open $::out_dir/latency_FF.txt r]
while {[gets $channel line] >= 0} {
  dict set fast [lrange $line 1 end] [lindex $line 0]
}
close $channel

set aim_slow [dict get $cts(latency_target) SS]
set aim_fast [dict get $cts(latency_target) FF]
set best {}
foreach choice [trunk_choices $trunk] {
  if {![dict exists $fast $choice]} {
    error "latency_FF.txt has no FF arrival for the trunk choice $choice"
  }
  apply_choice $trunk $choice
  set slow [mean_arrival $pins]
  set distance [expr {max(abs($slow - $aim_slow), abs([dict get $fast $choice] - $aim_fast))}]
  if {$best eq "" || $distance < [lindex $best 1]} {
    set best [list $choice $distance $slow [dict get $fast $choice]]
  }
}
lassign $best choice distance slow fast_arrival
apply_choice $trunk $choice
foreach inst $trunk {
  set_dont_touch [get_cells [$inst getName]]
}

set report [open $::out_dir/latency.rpt w]
puts $report [format "%-10s %-6s %10s %10s %10s" clock corner aim_ps before_ps after_ps]
puts $report [format "%-10s %-6s %10.1f %10.1f %10.1f" clk SS $aim_slow $first $slow]
puts $report [format "%-10s %-6s %10.1f %10.1f %10.1f" clk FF $aim_fast [dict get $fast $original] $fast_arrival]
puts $report ""
puts $report "trunk cells:  [join [lmap inst $trunk {$inst getName}] { }]"
puts $report "before:       [join $original { }]"
puts $report "after:        [join $choice { }]"
puts $report [format "largest distance from the aims: %.1f ps" $distance]
close $report
puts [read_text $::out_dir/latency.rpt]

detailed_placement
check_placement -verbose

save_stage latency
