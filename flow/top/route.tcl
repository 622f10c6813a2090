# ---------------------------------------------------------------------------
# route.tcl    Detailed route of the top
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl
source flow/top/load.tcl

load_top_stage grt $cts(corners)
set_dont_use $synth(dont_use)
set ::clock_tree_built 1
read_sdc $::sdc_file
aim_reset_pins
set_propagated_clock [all_clocks]
set_routing_layers -signal $place(min_layer)-$place(max_layer) -clock $place(clock_min)-$place(max_layer)

detailed_route -output_drc $::out_dir/route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
run_hook top_post_route

save_stage route
