# ---------------------------------------------------------------------------
# round.tcl    Opening and finishing an ECO on a routed database
# ---------------------------------------------------------------------------

# The released database, its cells' places and the fill taken out
proc eco_open {corners signal_layers clock_layers} {
  set ::eco_corners $corners
  read_views $corners
  if {[llength [info procs read_macro_views]]} {
    read_macro_views $corners
  }
  read_db $::env(ECO_START)
  read_timing
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers

  set ::eco_start_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set ::eco_start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
}

# New cells legalised among the fixed old ones, touched nets rerouted, fill,
# outputs and the record of the edit
proc eco_finish {stage fill_cells physical_cells} {
  global route
  set block [ord::get_db_block]

  global_connect

  # The new nets are buffered and repaired with the released cells held as
  # they are, so that only new cells are sized and placed.
  set released {}
  foreach inst [$block getInsts] {
    if {[dict exists $::eco_start_cells [$inst getName]]} {
      lappend released $inst
    }
  }
  foreach inst $released {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement

  # Repair may size and buffer only what the edit made or loaded. Released
  # nets elsewhere keep their wires, so their timing is that of the release.
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $::eco_touched [$net getName]] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend held_nets $net
    }
  }
  set_dont_touch $released
  set_dont_touch $held_nets
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::out_dir/eco_setup_before.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $::out_dir/eco_hold_before.rpt
  write_slack_summary $::out_dir/eco_slack_before.rpt edit $::eco_corners
  repair_design
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::out_dir/eco_setup_design.rpt
  if {![info exists ::env(ECO_NO_SETUP_REPAIR)]} {
    repair_timing -setup -setup_margin $route(setup_margin)
  }
  repair_timing -hold -hold_margin $route(hold_margin)
  unset_dont_touch $released
  unset_dont_touch $held_nets
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $::eco_start_cells $name] 1]
    }
  }
  check_placement -verbose

  # Every net whose pins changed loses its wires and is routed again
  foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::out_dir/eco_drc.rpt -verbose 1

  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  eco_write $stage $physical_cells

  eco_count_violations $::out_dir/eco_drc.rpt

  # Extraction, and a round of sizing on the extracted wires where the new
  # gates made a released path late
  global kit
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit(rcx_rules)
  read_spef_from_extraction $stage
  write_slack_summary $::out_dir/eco_slack_routed.rpt routed $::eco_corners
  if {[worst_slack -max] < 0} {
    eco_size_round $stage $fill_cells $physical_cells
    extract_parasitics -ext_model_file $kit(rcx_rules)
    read_spef_from_extraction $stage
  }
  eco_record $::out_dir/eco_edit.rpt
  report_design_area
  write_slack_summary $::out_dir/eco_slack.rpt eco $::eco_corners
  report_checks -path_delay max -scenes [lindex $::eco_corners 0] -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::out_dir/eco_setup.rpt
  report_checks -path_delay min -scenes [lindex $::eco_corners end] -group_path_count 20 -digits 1 > $::out_dir/eco_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > $::out_dir/eco_electrical.rpt
  report_cell_mix $::out_dir/route_cells.rpt
}

# Cells added, removed, moved and resized against the released database
proc eco_record {file} {
  set block [ord::get_db_block]
  set added 0
  set moved {}
  set resized {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set present $name 1
    if {![dict exists $::eco_start_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $::eco_start_cells $name] location status master
    if {$location ne [$inst getLocation]} {
      lappend moved $name
    }
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  set removed {}
  foreach name [dict keys $::eco_start_cells] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  set channel [open $file w]
  puts $channel [format "%-16s %6d" cells_added $added]
  puts $channel [format "%-16s %6d" cells_removed [llength $removed]]
  puts $channel [format "%-16s %6d" cells_moved [llength $moved]]
  puts $channel [format "%-16s %6d" cells_resized [llength $resized]]
  puts $channel [format "%-16s %6d" nets_touched [dict size $::eco_touched]]
  foreach kind {removed moved resized} {
    foreach name [set $kind] {
      puts $channel "$kind $name"
    }
  }
  close $channel
  puts "eco: $added cells added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized, [dict size $::eco_touched] nets touched"
}

proc eco_write {stage physical_cells} {
  save_stage $stage
  write_def $::out_dir/final.def
  write_verilog -remove_cells $physical_cells $::out_dir/final.v
}

proc read_spef_from_extraction {stage} {
  write_spef $::out_dir/$stage.spef
  read_spef $::out_dir/$stage.spef
}

# Sizing alone, no buffers and no moves, on the late paths. Only the sized
# cells are legalized again, and only their nets are rerouted.
proc eco_size_round {stage fill_cells physical_cells} {
  global route
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 2 -skip_buffering -skip_buffer_removal -skip_remap -skip_pin_swap -skip_cell_moves -skip_last_gasp

  set sized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend sized $inst
    }
  }
  puts "eco: sizing round changed [llength $sized] cells"
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[lsearch -exact $sized $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
  foreach inst $sized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        eco_touch $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::out_dir/eco_size_drc.rpt -verbose 1
  eco_count_violations $::out_dir/eco_size_drc.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  eco_write $stage $physical_cells
}

# Router violations of the last detailed route
proc eco_count_violations {report} {
  set violations 0
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $channel
  set channel [open $::out_dir/route_violations.rpt w]
  puts $channel "router violations $violations"
  close $channel
  puts "router violations: $violations"
}
