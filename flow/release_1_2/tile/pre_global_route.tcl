# ---------------------------------------------------------------------------
# pre_global_route.tcl    Release 1.2 tile steps ahead of global routing
# ---------------------------------------------------------------------------

# Clock gate sizes, as in the tree's stage
if {[info exists cts(gate_dont_use)]} {
  set_dont_use $cts(gate_dont_use)
}

# ---------------------------------------------------------------------------
# Power recovery
# ---------------------------------------------------------------------------

# Cells on paths with slack to spare are made smaller, and buffers that no
# path needs are taken out, before the wires are routed. The slots' one-cycle
# update and the sample port paths, which set the tile's clock, are held as
# they are, and every other path keeps the margin.
if {[info exists route(recover_power)]} {
  set held [insts_matching $route(recover_held)]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  estimate_parasitics -placement
  repair_timing -recover_power $route(recover_power) -setup_margin $route(recover_margin)
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  detailed_placement
  check_placement -verbose
  report_design_area
}
