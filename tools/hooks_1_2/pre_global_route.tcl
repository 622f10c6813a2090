# ---------------------------------------------------------------------------
# pre_global_route.tcl    laypnr estimates of the release 1.2 routing
# ---------------------------------------------------------------------------

source tools/hooks/pre_global_route.tcl

if {[info exists place(area_per_power)]} {
  set_opt_config -area_per_power $place(area_per_power)
}
