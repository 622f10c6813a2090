# ---------------------------------------------------------------------------
# pre_cts.tcl    laypnr limits of the release 1.2 clock tree
# ---------------------------------------------------------------------------

source tools/hooks/pre_cts.tcl

# Rule of the clock nets, by level of the tree
if {[info exists cts(ndr)]} {
  lappend tree_options -apply_ndr $cts(ndr)
}
if {[info exists place(area_per_power)]} {
  set_opt_config -area_per_power $place(area_per_power)
}
