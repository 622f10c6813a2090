# ---------------------------------------------------------------------------
# synth.tcl    gatesyn script for any level of the design
# ---------------------------------------------------------------------------

source $::env(FLOW_KIT)
source $::env(FLOW_SETTINGS)

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
read_liberty -dont_use $synth(dont_use) {*}[kit_libs $synth(vt) SS]
if {[info exists ::env(SYNTH_EXTRA_LIBS)] && $::env(SYNTH_EXTRA_LIBS) ne ""} {
  read_liberty {*}$::env(SYNTH_EXTRA_LIBS)
}
read_lef $kit(tech_lef) {*}[kit_cell_lefs $synth(vt)]

# Registers stay one to one with the RTL, in their own polarity, so that the
# kept copies of the tracker survive and the sign-off register check can pair
# every bit.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)
set_keep_hierarchy {*}$synth(units) {*}$synth(synchronizers)

# Constraints
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical $synth(clock_gates)]

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $synth(effort) -stages $out_dir/synth_stages

# Reports and netlist
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_cell_usage > $out_dir/synth_units.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist $out_dir/synth_hier.v
write_netlist -flat $out_dir/synth.v

# Synchronizer instances by their full path, for the scan swap
set netlist [open $out_dir/synth_hier.v r]
set module ""
set children [dict create]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> name]} {
    set module $name
  } elseif {[regexp {^\s*(\S+)\s+\\?(\S+)\s*\($} $line -> type name]} {
    dict lappend children $module [list $type $name]
  }
}
close $netlist

proc list_synchronizers {module path channel} {
  global children synth
  if {![dict exists $children $module]} {
    return
  }
  foreach child [dict get $children $module] {
    lassign $child type name
    set full [expr {$path eq "" ? $name : "$path.$name"}]
    foreach kind $synth(synchronizers) {
      if {[string match "$kind*" $type]} {
        puts $channel $full
      }
    }
    if {[dict exists $children $type]} {
      list_synchronizers $type $full $channel
    }
  }
}

set listing [open $out_dir/synth_synchronizers.txt w]
list_synchronizers $top "" $listing
close $listing
