# ---------------------------------------------------------------------------
# load.tcl    Views and database of a top stage by corner
# ---------------------------------------------------------------------------

# The SRAM has one typical view, which serves every corner; the constraints
# derate it. The tile has a view for each corner.
proc read_macro_views {corners} {
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$options $::env(TOP_SRAM_LIB)
    read_liberty {*}$options $::env(TOP_TILE_LIB_$corner)
  }
}

proc load_top_stage {stage {corners SS}} {
  read_views $corners
  read_macro_views $corners
  read_db $::out_dir/$stage.odb
  read_timing
  run_hook top_estimates
}

# Instances of a master
proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# A tile's Liberty states the tile's part of the reset bound as a setup arc
# against its clock pin, which credits the tile's clock insertion to the
# top's reset paths. So the flow aims the resets at the tile pins within
# place(reset_pin_ps), leaving the tile's own path (about 110 ps at SS)
# inside the constraints' 680 ps, which the flat run checks.
proc aim_reset_pins {} {
  set_max_delay -ignore_clock_latency $::place(reset_pin_ps) -from [get_ports {rst_n ring_rst_n}] \
    -to [get_pins {u_tile*/rst_n u_tile*/ring_rst_n}]
}
