# ---------------------------------------------------------------------------
# top_post_route.tcl    laypnr repair of the routed top on extraction
# ---------------------------------------------------------------------------

# The repairs before routing work on estimates, and hold buffers put in there
# on the sample ports turned out to cost setup once extracted. This repair
# times the extracted top, reroutes what it changes and keeps only the rounds
# that gain.
# The top has room to spare, so a period's worth of slack may cost more area
# than the default allows (the first routed runs stopped 0.5 ps short).
set_opt_config -area_per_period $route(area_per_period)
repair_routed_timing -setup_margin $route(post_setup_margin) -hold_margin $route(post_hold_margin) \
  -extract_args [list -ext_model_file $kit(rcx_rules)]
