# ---------------------------------------------------------------------------
# floorplan.tcl    Release 1.2: floorplan procedures, fixed outline
# ---------------------------------------------------------------------------

source flow/common/floorplan.tcl

# Release 1.2 keeps the outline and pins of 1.1, so the die comes from the
# settings and not from the synthesized area. Pins are then spread as in
# 1.1. The margin still sets the core inside the die.
proc outline_for_area {core_area aspect margin} {
  global floorplan
  lassign $floorplan(die) die_width die_height
  return [list $die_width $die_height [expr {$die_width - 2.0 * $margin}] [expr {$die_height - 2.0 * $margin}]]
}
