# ---------------------------------------------------------------------------
# place.tcl    Placement and repair of the band logic
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/scan.tcl
source flow/top/load.tcl
source flow/top/chains.tcl

read_views
read_liberty $::env(TOP_SRAM_LIB)
read_liberty $::env(TOP_TILE_LIB)
read_db $::out_dir/pdn.odb
read_timing
run_hook top_estimates
set_routing_layers -signal $place(min_layer)-$place(max_layer) -clock $place(clock_min)-$place(max_layer)
set_global_routing_layer_adjustment $place(min_layer)-$place(max_layer) $place(adjustment)
set_dont_use $synth(dont_use)
run_hook pre_place

set block [ord::get_db_block]
set tile_insts {}
set south_row_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(tile_master)} {
    lappend tile_insts $inst
    set top [[$inst getBBox] yMax]
    if {$south_row_top eq "" || $top < $south_row_top} {
      set south_row_top $top
    }
  }
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Buffer that alone loads or drives a port's net
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return [$inst getName]
}

# Every port that switches gets a buffer of its own before placement, and
# keeps it with the short net to its pin. Timing-driven placement would
# otherwise add buffers of its own there. Clock inputs and the ports under
# case analysis are left out. Synthesis drives the idle scan outputs with
# buffers of a tie, which the chains replace, so only the new buffers are
# kept. The ring chain's output moves to the top's ring registers, so its
# buffer goes too.
set synthesis_buffers [lmap bterm [$block getBTerms] {port_buffer $bterm}]
buffer_ports -buffer_cell $place(port_buffer)
set port_buffers {}
set ring_scan_out "$scan(scan_out)\[$scan(ring_chain)\]"
foreach bterm [$block getBTerms] {
  set name [port_buffer $bterm]
  if {$name ne "" && $name ni $synthesis_buffers && [$bterm getName] ne $ring_scan_out} {
    lappend port_buffers $name
    set_dont_touch [get_cells $name]
    [$bterm getNet] setDoNotTouch 1
  }
}

# ---------------------------------------------------------------------------
# Nets across a tile row
# ---------------------------------------------------------------------------

# The north row's samples and the south row's records run straight over the
# other row on M7, where no buffer can stand. Repair would detour them through
# the channels, so these nets keep their driver alone.
set crossing 0
foreach inst $tile_insts {
  set box [$inst getBBox]
  set south_row [expr {[$box yMax] == $south_row_top}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {($south_row && [$pin yMax] >= [$box yMax]) || (!$south_row && [$pin yMin] <= [$box yMin])} {
      $net setDoNotTouch 1
      incr crossing
    }
  }
}
puts "Nets across a tile row, left unbuffered: $crossing"

# ---------------------------------------------------------------------------
# Link guides
# ---------------------------------------------------------------------------

# Each tile's link goes in a strip at the foot of the band, half a tile wide,
# over the side of the tile's column that faces the middle. The registered
# evt_ready and the record then take a short way to the tile, and the link's
# head a short way to the merge. The SRAMs and the middle of the band stay
# outside every guide, and the rest of the band stays open to other units.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [$block getCoreArea]
set half_channel [expr {round($floorplan(channel) * $dbu / 2)}]
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
set band_bottom [$core_area yMin]
foreach inst $tile_insts {
  set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
}
set guide_y0 [expr {$band_bottom + $halo}]
set guide_y1 [expr {$guide_y0 + round($place(link_height) * $dbu)}]

set middle_x0 [$core_area xMax]
set middle_x1 [$core_area xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(sram_master)} {
    set middle_x0 [expr {min($middle_x0, [[$inst getBBox] xMin] - $halo)}]
    set middle_x1 [expr {max($middle_x1, [[$inst getBBox] xMax] + $halo)}]
  }
}

# Flat names keep the escapes of the bus index, as in g_link\[3\].u_link.
set links [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_link\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
    dict lappend links $index $inst
  }
}

set guides {}
foreach inst $tile_insts {
  regexp {u_tile(\d+)$} [$inst getName] -> index
  if {![dict exists $links $index]} {
    continue
  }
  set box [$inst getBBox]
  set width [expr {[$box dx] / 2}]
  if {[$box xMin] + [$box xMax] < $middle_x0 + $middle_x1} {
    set x1 [expr {min([$box xMax] + $half_channel, $middle_x0)}]
    set x0 [expr {$x1 - $width}]
  } else {
    set x0 [expr {max([$box xMin] - $half_channel, $middle_x1)}]
    set x1 [expr {$x0 + $width}]
  }
  set region [odb::dbRegion_create $block link$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $guide_y0 $x1 $guide_y1
  set group [odb::dbGroup_create $region link$index]
  foreach member [dict get $links $index] {
    $group addInst $member
  }
  lappend guides $region $group
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place(density) -random_seed $place(seed)

# Repair buffers belong to no group and could not enter a guide, so the guides
# go before repair.
foreach {region group} $guides {
  foreach member [$group getInsts] {
    $group removeInst $member
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set chain_file $::out_dir/place_chains.txt
file delete $chain_file

set stitched 0
proc check_chain_length {chain members} {
  set length [llength $members]
  puts "scan chain $chain: $length registers"
  if {$length > $::scan(max_length)} {
    error "scan chain $chain holds $length registers, over $::scan(max_length)"
  }
  incr ::stitched $length
}

# Chains 40 and 41 on clk, each from its scan input to its scan output
set chains [loop_chains [scan_registers clk] [llength $scan(clk_chains)] $scan(column_width)]
foreach chain $scan(clk_chains) members $chains {
  check_chain_length $chain $members
  set last [thread_registers $members [port_net "$scan(scan_in)\[$chain\]"]]
  move_output_port "$scan(scan_out)\[$chain\]" $last
  write_chains $chain_file clk [list $chain $members]
}

# The ring registers follow chain 5 of tile 7, in a walk from its scan
# output, and end the ring chain at its port. Every tile scan input then
# stays as the RTL connects it, which the equivalence checks compare.
set ring_port "$scan(scan_out)\[$scan(ring_chain)\]"
lassign $scan(ring_source) source_inst source_pin
set source [[$block findInst $source_inst] findITerm $source_pin]
set ring_out [$source getNet]
set port_net [[$block findBTerm $ring_port] getNet]
for {set depth 0} {$port_net ne $ring_out && $depth < 16} {incr depth} {
  set driver [lsearch -inline -all -not [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}}] ""]
  if {[llength $driver] != 1 || [[lindex $driver 0] findITerm A] eq "NULL"} {
    break
  }
  set port_net [[[lindex $driver 0] findITerm A] getNet]
}
if {$port_net ne $ring_out} {
  error "$ring_port is not driven by $source_inst/$source_pin"
}
set source_box [$source getBBox]
set source_x [$source_box xMin]
set source_y [$source_box yMin]
set members [nearest_order [scan_registers $scan(ring_clock)] $source_x $source_y]
check_chain_length $scan(ring_chain) $members
move_output_port $ring_port [thread_registers $members $ring_out]
write_chains $chain_file $scan(ring_clock) [list $scan(ring_chain) $members]

# Every scan register must be on a chain.
set scan_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$stitched != $scan_count} {
  error "$stitched of $scan_count scan registers are on chains"
}

# ---------------------------------------------------------------------------
# Port buffers at their pins
# ---------------------------------------------------------------------------

# The scan ports of chains 40 and 41, and the ring chain's output, switch
# only now, so they get their buffers here. Each port buffer then goes to
# its pin and stays there, and repair keeps it: the sample ports' buffers stand in the rows below the
# south tile row, so that the nets to the north row run over the south row
# from right above their pins.
set new_ports {}
foreach chain $scan(clk_chains) {
  lappend new_ports $scan(scan_in) $chain -net $scan(scan_out) $chain -load_pins
}
lappend new_ports $scan(scan_out) $scan(ring_chain) -load_pins
foreach {port chain direction} $new_ports {
  set name "$port\[$chain\]"
  if {$direction eq "-net"} {
    set target [get_nets -of_objects [get_ports $name]]
  } else {
    set target [get_ports $name]
  }
  insert_buffer -buffer_cell $place(port_buffer) $direction $target \
    -buffer_name ${port}_${chain}_buffer -net_name ${port}_${chain}_buffer
  set bterm [$block findBTerm $name]
  lappend port_buffers [port_buffer $bterm]
  [$bterm getNet] setDoNotTouch 1
}

foreach name $port_buffers {
  set inst [$block findInst $name]
  foreach term {A Y} {
    foreach bterm [[[$inst findITerm $term] getNet] getBTerms] {
      set pin [$bterm getBBox]
    }
  }
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core_area xMin]), [$core_area xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core_area yMin]), [$core_area yMax] - [$master getHeight])}]
  $inst setLocation $x $y
}
detailed_placement
foreach name $port_buffers {
  [$block findInst $name] setPlacementStatus FIRM
  set_dont_touch [get_cells $name]
}
puts "Port buffers at their pins: [llength $port_buffers]"

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

# The top's long nets (scan chains, ring returns, resets) cross the die in the
# channels. A length limit spaces their repeaters evenly from the start,
# which the later timing repair does not manage on its own.
estimate_parasitics -placement

# Repair leaves nets under case analysis alone, so the scan enable and test
# mode are released for it, which gives them buffer trees, and the
# constraints are read again after it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $place(max_wire)
read_sdc $::sdc_file
aim_reset_pins
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $::out_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out_dir/place_drv.rpt

report_worst_slack -max
report_tns

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    lappend logic $inst
  }
}
set summary [open $::out_dir/place_summary.rpt w]
puts $summary [format "%-24s %12.1f ps" "setup WNS (SS, ideal)" [sta::worst_slack -max]]
puts $summary [format "%-24s %12.1f ps" "setup TNS (SS, ideal)" [sta::total_negative_slack -max]]
puts $summary [format "%-24s %12d" "logic cells" [llength $logic]]
puts $summary [format "%-24s %12.1f um2" "logic area" [insts_area $logic]]
puts $summary [format "%-24s %12.1f um2" "core area" [expr {double([$core_area dx]) * [$core_area dy] / $dbu / $dbu}]]
close $summary

save_stage place
