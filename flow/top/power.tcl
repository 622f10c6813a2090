# ---------------------------------------------------------------------------
# power.tcl    Power of the flat top from one window's activity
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
    puts "power $window: missing $file"
    exit 2
  }
}
file mkdir $::out_dir

# ---------------------------------------------------------------------------
# Views, netlists and parasitics
# ---------------------------------------------------------------------------

# Every threshold of the kit is read, because each level chooses its own.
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
  puts "power $window: [llength $tiles] tiles and [llength $macros] SRAMs in $top_netlist"
  exit 2
}

# Masters without a Liberty view, which draw no power
set masters [dict create]
foreach cell [get_cells -hierarchical *] {
  dict set masters [get_property $cell ref_name] 1
}
set unmapped {}
foreach master [lsort [dict keys $masters]] {
  if {$master ne $floorplan(tile_master) && [llength [get_lib_cells -quiet */$master]] == 0} {
    lappend unmapped $master
  }
}

# The clocks set the period that the activity is counted in, and propagate
# through the built trees.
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
set stream [open $::out_dir/${window}_annotation.rpt w]
puts -nonewline $stream $annotation
close $stream

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set stream [open $::out_dir/${window}_power.rpt w]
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
report_power -digits 4 >> $::out_dir/${window}_power.rpt
report_power -digits 4 -format json > $::out_dir/${window}_power.json

# Every leaf cell, the tiles' included, one line each
report_power -digits 4 -instances [get_cells *] > $::out_dir/${window}_instances.rpt

puts "power $window: reports in $::out_dir"
