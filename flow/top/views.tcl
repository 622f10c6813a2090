# ---------------------------------------------------------------------------
# views.tcl    Abstract and timing views of the top, one corner
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl
source flow/top/load.tcl

set corner    $::env(VIEW_CORNER)
set views_dir $::out_dir/views
file mkdir $views_dir

# Only this corner's cells and the tile's view of this corner are loaded.
# With several corners in one session the fast view takes the slow
# clock-to-output.
read_views $corner
read_macro_views $corner
read_db $::out_dir/final.odb

# The port drivers of the constraints would be counted into every arc of the
# model, so they are left out here.
set ::skip_port_drivers 1
set ::clock_tree_built 1
read_sdc $::sdc_file
source $kit(rc_script)
set_propagated_clock [all_clocks]
read_spef $::out_dir/final.spef

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

write_timing_model -library_name ${::level}_$corner $views_dir/${::level}_$corner.lib

# ---------------------------------------------------------------------------
# Clock reference
# ---------------------------------------------------------------------------

# Mean arrival over the top's own edge-triggered registers, each at the edge
# that triggers it and midway between its early and late arrival. The port
# budgets count from it. Tiles and SRAMs are left out.
# A register on the falling edge may see it as a rise at its pin, behind an
# inverter, so each pin takes the transition of its own clock edge: the
# earlier one for the rising edge, the later one for the falling edge.
proc pin_latency {pin side pick offset} {
  expr {[tcl::mathfunc::$pick [get_property $pin arrival_${side}_rise] [get_property $pin arrival_${side}_fall]] - $offset}
}

proc clock_reference {clock} {
  global floorplan
  set name [get_name $clock]
  set edges [list rise min 0.0 fall max [sta::time_sta_ui [lindex [$clock waveform] 1]]]
  set arrivals {}
  foreach {edge pick offset} $edges {
    foreach pin [all_registers -${edge}_clock $name -edge_triggered -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {$master in [list $floorplan(tile_master) $floorplan(sram_master)]} {
        continue
      }
      lappend arrivals [expr {([pin_latency $pin min $pick $offset] + [pin_latency $pin max $pick $offset]) / 2.0}]
    }
  }
  return $arrivals
}

set lines [list [format "%-6s %-9s %9s %8s %8s %8s" corner clock registers mean_ps min_ps max_ps]]
foreach clock [all_clocks] {
  set arrivals [clock_reference $clock]
  set count [llength $arrivals]
  if {$count == 0} {
    error "no register of the top is clocked by [get_name $clock]"
  }
  lappend lines [format "%-6s %-9s %9d %8.1f %8.1f %8.1f" $corner [get_name $clock] $count \
    [expr {[tcl::mathop::+ {*}$arrivals] / $count}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set channel [open $views_dir/${::level}_${corner}_reference.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The grid has no supply ports, since the bumps feed its M9 straps from
# above. Each M9 strap becomes a shape of its rail's pin, in this session
# alone, so that the abstract carries the supplies.
proc add_supply_pin {net_name sig_type layer_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $sig_type
  set bpin [odb::dbBPin_create $bterm]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  $bpin setPlacementStatus FIRM
  if {$count == 0} {
    error "$net_name has no strap on $layer_name"
  }
  puts "supply pin $net_name: $count shapes on $layer_name"
}

if {$corner eq "SS"} {
  add_supply_pin VDD POWER M9
  add_supply_pin VSS GROUND M9
  write_abstract_lef -bloat_occupied_layers $views_dir/$::level.lef
}
