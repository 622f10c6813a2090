# ---------------------------------------------------------------------------
# skew.tcl    Release 1.2 top: tile clock delay cells by slack
# ---------------------------------------------------------------------------

# An ECO on the filled, routed top. A tile whose input ports miss the setup
# floor at SS has its clock delay cells swapped to the slower threshold of
# the same footprint, which moves its capture later and needs no new wire.
# The SS session makes the swaps that leave the tile's outputs above the
# floor; the FF session takes back any that leaves hold at the tile's inputs
# under its floor, and extracts the final database again.

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/clock.tcl
source flow/top/load.tcl

set corner $::env(SKEW_CORNER)

load_top_stage final $corner
set ::clock_tree_built 1
read_sdc $::sdc_file
set_propagated_clock [all_clocks]
read_spef $::out_dir/final.spef

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Tile pins and delay cells
# ---------------------------------------------------------------------------

proc tile_data_pins {tile direction} {
  set pins {}
  foreach pin [get_pins [$tile getName]/*] {
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] ne $direction} {
      continue
    }
    set skipped 0
    foreach pattern $::skew(skipped_pins) {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {!$skipped} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_pin_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Delay cells that tree.tcl put before the tile's clock pin
proc tile_delay_cells {tile} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "[$tile getName]_$::skew(clock)_delay*" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc swap_cells {cells from to} {
  set master [[ord::get_db] findMaster $to]
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq $from} {
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch 1
    }
  }
}

lassign $skew(cells) fast_cell slow_cell
set report_file $::out_dir/skew.rpt

# ---------------------------------------------------------------------------
# Setup at SS
# ---------------------------------------------------------------------------

if {$corner eq "SS"} {
  set report [open $report_file w]
  puts $report [format "%-8s %12s %12s %12s %12s %7s" tile in_before in_after out_after cells swap]
  foreach tile [insts_of $floorplan(tile_master)] {
    set inputs  [tile_data_pins $tile input]
    set outputs [tile_data_pins $tile output]
    set cells   [tile_delay_cells $tile]
    set before  [expr {[worst_pin_slack $inputs slack_max]}]
    set after   $before
    set out     [expr {[worst_pin_slack $outputs slack_max]}]
    set swap    no
    if {$before < $skew(setup_floor) && [llength $cells] > 0} {
      swap_cells $cells $fast_cell $slow_cell
      set after [expr {[worst_pin_slack $inputs slack_max]}]
      set out   [expr {[worst_pin_slack $outputs slack_max]}]
      if {$after > $before && $out >= $skew(setup_floor)} {
        set swap yes
      } else {
        swap_cells $cells $slow_cell $fast_cell
      }
    }
    puts $report [format "%-8s %12.1f %12.1f %12.1f %12d %7s" [$tile getName] $before $after $out \
      [llength $cells] $swap]
  }
  close $report
  puts [read_text $report_file]
  write_db $::out_dir/final.odb
  exit
}

# ---------------------------------------------------------------------------
# Hold at FF, then the final views again
# ---------------------------------------------------------------------------

set report [open $report_file a]
foreach tile [insts_of $floorplan(tile_master)] {
  set cells [tile_delay_cells $tile]
  set slow  [lsearch -all -inline [lmap inst $cells {[$inst getMaster] getName}] $slow_cell]
  if {[llength $slow] == 0} {
    continue
  }
  set hold [expr {[worst_pin_slack [tile_data_pins $tile input] slack_min]}]
  if {$hold < $skew(hold_floor)} {
    swap_cells $cells $slow_cell $fast_cell
    puts $report [format "%-8s hold at FF %.1f ps under %.1f: swap taken back" [$tile getName] $hold $skew(hold_floor)]
  } else {
    puts $report [format "%-8s hold at FF %.1f ps: swap kept" [$tile getName] $hold]
  }
}
close $report
puts [read_text $report_file]

write_db $::out_dir/final.odb
write_def $::out_dir/final.def
write_verilog $::out_dir/final.v

extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::out_dir/final.spef
