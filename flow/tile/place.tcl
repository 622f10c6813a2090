# ---------------------------------------------------------------------------
# place.tcl    Timing-driven placement, scan stitching and repair
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/floorplan.tcl

load_stage pdn
set_routing_layers -signal $place(layers) -clock $place(clock_layers)
set_dont_use $synth(dont_use)
set timed_placement {-incremental -timing_driven}
run_hook pre_place

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The unit regions guide a first placement by wire length. The placer closes
# every region to cells of no region, and timing-driven placement adds such
# cells at the ports, so the regions are released before it and it starts
# from where the first pass left the cells.
global_placement -skip_io -density $place(density) -random_seed $place(seed)
release_regions
global_placement {*}$timed_placement -density $place(density) -random_seed $place(seed)

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set chain_file $::out_dir/place_chains.txt
file delete $chain_file
foreach {clock chains} $scan(domains) {
  set stitched [scan_stitch $clock $chains $scan(scan_in) $scan(scan_out) $scan(column_width)]
  foreach {chain members} $stitched {
    set length [llength $members]
    puts "scan chain $chain on $clock: $length registers"
    if {$length > $scan(max_length)} {
      error "scan chain $chain holds $length registers, over $scan(max_length)"
    }
  }
  write_chains $chain_file $clock $stitched
}
global_placement {*}$timed_placement -density $place(density) -random_seed $place(seed)

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

# Each input meets a buffer ahead of any logic, and the repairs keep it.
estimate_parasitics -placement
buffer_ports -inputs

# The records of the south row cross the north row at the top, where no
# repeater can stand, so every output leaves through a fixed strong buffer.
# At the top an INVx1 there broke the slew limit by 150 ps.
buffer_ports -outputs -buffer_cell $place(output_buffer)
set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [all_outputs]] -filter "direction == output"]]
repair_design
detailed_placement
improve_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::out_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::out_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $::out_dir/place_electrical.rpt
report_cell_mix $::out_dir/place_cells.rpt
report_path_depths $::out_dir/place_depth.rpt 30

save_stage place
