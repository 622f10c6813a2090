# ---------------------------------------------------------------------------
# power_split.tcl    Power of every leaf cell by class, one window
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl

set window        $::env(POWER_WINDOW)
set corner        $::env(POWER_CORNER)
set activity      $::env(POWER_ACTIVITY)
set scope         $::env(POWER_SCOPE)
set top_netlist   $::env(POWER_TOP_NETLIST)
set top_spef      $::env(POWER_TOP_SPEF)
set tile_netlist  $::env(POWER_TILE_NETLIST)
set tile_spef     $::env(POWER_TILE_SPEF)

foreach file [list $activity $top_netlist $top_spef $tile_netlist $tile_spef $::sdc_file $::env(TOP_SRAM_LIB)] {
  if {![file readable $file]} {
    puts "power split $window: missing $file"
    exit 2
  }
}
file mkdir $::out_dir

# ---------------------------------------------------------------------------
# Views, netlists and parasitics
# ---------------------------------------------------------------------------

foreach library [kit_libs {R L SL} $corner] {
  read_liberty $library
}
read_liberty $::env(TOP_SRAM_LIB)

read_verilog $top_netlist
read_verilog $tile_netlist
link_design $::level

set tiles  [lsort [lmap cell [get_cells -filter "ref_name == $floorplan(tile_master)"] {get_full_name $cell}]]
set macros [lsort [lmap cell [get_cells -filter "ref_name == $floorplan(sram_master)"] {get_full_name $cell}]]
if {[llength $tiles] != $floorplan(tile_columns) * $floorplan(tile_rows) || [llength $macros] == 0} {
  puts "power split $window: [llength $tiles] tiles and [llength $macros] SRAMs in $top_netlist"
  exit 2
}

set ::clock_tree_built 1
read_sdc $::sdc_file
set_propagated_clock [all_clocks]

foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
read_spef $top_spef
with_output_to_variable parasitics {report_parasitic_annotation}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

read_saif -scope $scope $activity
with_output_to_variable annotation {report_activity_annotation}
set stream [open $::out_dir/${window}_split_annotation.rpt w]
puts -nonewline $stream $annotation
close $stream

# ---------------------------------------------------------------------------
# Cells by kind
# ---------------------------------------------------------------------------

# Driver of a pin's net, found across the tile boundary, or the top's port
proc net_driver {pin} {
  set drivers {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_top_level_port]} {
      if {[get_property $other direction] eq "input"} {
        lappend drivers port:[get_full_name $other]
      }
    } elseif {[$other is_leaf] && [$other is_driver]} {
      lappend drivers [get_full_name [$other instance]]
    }
  }
  $iterator finish
  if {[llength $drivers] != 1} {
    return "-"
  }
  return [lindex $drivers 0]
}

# A cell is on the clock network when a clock arrives at every one of its
# outputs, as in the power report's clock group. Its parent is the driver of
# the pin that the clock enters by.
proc cell_kind {cell} {
  global has_view
  set master [get_property $cell ref_name]
  if {![info exists has_view($master)]} {
    set has_view($master) [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
  }
  if {!$has_view($master)} {
    return [list none -]
  }
  set outputs 0
  set clocked 0
  set clock_input ""
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      incr outputs
      if {[llength [get_property $pin clocks]] > 0} {
        incr clocked
      }
    } elseif {$direction eq "input"} {
      lappend inputs $pin
      if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
        set clock_input $pin
      }
    }
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {$outputs > 0 && $clocked == $outputs} {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind tree
      set clock_input [lindex $inputs 0]
    } else {
      set kind clock_other
    }
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } else {
    return [list logic -]
  }
  if {$clock_input eq ""} {
    return [list $kind -]
  }
  return [list $kind [net_driver $clock_input]]
}

set scene [sta::cmd_scene]
set records {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] eq $floorplan(tile_master)} {
    continue
  }
  lassign [cell_kind $cell] kind parent
  if {$kind eq "none"} {
    set power {0 0 0 0}
  } else {
    set power [sta::instance_power $cell $scene]
  }
  lappend records [list $cell [get_full_name $cell] [get_property $cell ref_name] $kind $parent $power]
}

# ---------------------------------------------------------------------------
# Groups of the window
# ---------------------------------------------------------------------------

set unmapped [lsort -unique [lmap record $records {
  if {[lindex $record 3] ne "none"} continue
  lindex $record 2
}]]

set stream [open $::out_dir/${window}_split_power.rpt w]
puts $stream "window    $window"
puts $stream "corner    $corner"
puts $stream "activity  $activity"
puts $stream "top       $top_netlist $top_spef"
puts $stream "tile      $tile_netlist $tile_spef"
puts $stream "tiles     $tiles"
puts $stream "macros    $macros"
puts $stream "unmapped  $unmapped"
puts $stream ""
puts $stream $parasitics
close $stream
report_power -digits 4 >> $::out_dir/${window}_split_power.rpt
report_power -digits 4 -format json > $::out_dir/${window}_split_power.json

# ---------------------------------------------------------------------------
# Clock pins of the registers
# ---------------------------------------------------------------------------

# Every register pin but the clock is set to zero activity at its own duty,
# so the Liberty conditions on data and state weigh the clock pin's energy as
# in the window, and a register's internal power is then its clock pin's.
# All duties are read before the first change, because each read after a
# change propagates the activity again. A register whose other pins did not
# move in the window must measure the same in both passes.
set quiet {}
foreach record $records {
  lassign $record cell name master kind
  if {$kind ne "register"} {
    continue
  }
  set still($name) 1
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    lassign [get_property $pin activity] density duty
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
      puts "power split $window: no activity on [get_full_name $pin]"
      exit 2
    }
    if {$density != 0} {
      set still($name) 0
    }
    lappend quiet $pin $duty
  }
}
foreach {pin duty} $quiet {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set quiet_pins [expr {[llength $quiet] / 2}]

# ---------------------------------------------------------------------------
# Instances and sums by kind
# ---------------------------------------------------------------------------

set fields {internal switching leakage total clock_pin}
foreach kind {tree gate clock_other register logic macro none} {
  set count($kind) 0
  foreach field $fields {
    set sum($kind,$field) 0.0
  }
}

set stream [open $::out_dir/${window}_split_instances.tsv w]
puts $stream [join [concat {instance master kind parent} $fields still] "\t"]
foreach record $records {
  lassign $record cell name master kind parent power
  lassign $power internal switching leakage total
  set clock_pin 0.0
  set data_still -
  if {$kind eq "register"} {
    set clock_pin [lindex [sta::instance_power $cell $scene] 0]
    set data_still $still($name)
  }
  puts $stream [format "%s\t%s\t%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e\t%.6e\t%s" \
    $name $master $kind $parent $internal $switching $leakage $total $clock_pin $data_still]
  incr count($kind)
  foreach field $fields {
    set sum($kind,$field) [expr {$sum($kind,$field) + [set $field]}]
  }
}
close $stream

set stream [open $::out_dir/${window}_split_kinds.tsv w]
puts $stream "window\t$window"
puts $stream "quiet_pins\t$quiet_pins"
puts $stream [join [concat {kind count} $fields] "\t"]
foreach kind {tree gate clock_other register logic macro none} {
  set line [list $kind $count($kind)]
  foreach field $fields {
    lappend line [format %.6e $sum($kind,$field)]
  }
  puts $stream [join $line "\t"]
}
close $stream

puts "power split $window: [llength $records] cells, $quiet_pins register pins quietened, files in $::out_dir"
