# ---------------------------------------------------------------------------
# pre_place.tcl    laypnr options of the release 1.2 placement
# ---------------------------------------------------------------------------

source tools/hooks/pre_place.tcl

# With a price on power, placement lines registers up under the gate or
# buffer that clocks them, which shortens the clock wires.
if {[info exists place(area_per_power)]} {
  set_opt_config -area_per_power $place(area_per_power)
}
