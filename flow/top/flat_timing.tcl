# ---------------------------------------------------------------------------
# flat_timing.tcl    Flat timing of the top with every tile
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl

set mode          $::env(FLAT_MODE)
set corner        $::env(FLAT_CORNER)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set tile_netlist  $::env(FLAT_TILE_NETLIST)
set tile_spef     $::env(FLAT_TILE_SPEF)
set name          ${mode}_$corner

file mkdir $::out_dir
set failures {}

foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef $::sdc_file $::env(TOP_SRAM_LIB)] {
  if {![file readable $file]} {
    puts "flat $mode $corner: missing $file"
    exit 2
  }
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Every threshold of the kit is read, because each level chooses its own.
# The sign-off timer reads the clock gates without the when condition of
# their CLK to GCLK arcs, so run-time copies of the SEQ files without it are
# read here too.
set library_dir $::out_dir/liberty_$corner
file mkdir $library_dir
foreach library [kit_libs {R L SL} $corner] {
  if {[string match *_SEQ_* [file tail $library]]} {
    set stream [open $library r]
    set text [read $stream]
    close $stream
    regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text
    set library $library_dir/[file tail $library]
    set stream [open $library w]
    puts -nonewline $stream $text
    close $stream
  }
  read_liberty $library
}
read_liberty $::env(TOP_SRAM_LIB)

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------

# No LEF is read, so the design is linked from Liberty for timing alone.
read_verilog $top_netlist
read_verilog $tile_netlist
link_design $::level

set tiles [lsort [lmap cell [get_cells -filter "ref_name == $floorplan(tile_master)"] {get_full_name $cell}]]
if {[llength $tiles] != $floorplan(tile_columns) * $floorplan(tile_rows)} {
  puts "flat $mode $corner: [llength $tiles] tiles in $top_netlist"
  exit 2
}

# A cell without a Liberty view would be linked as an empty box. Fill, decap
# and tap cells have none and are left so.
set masters [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  dict set masters [get_property $cell ref_name] 1
}
foreach master [dict keys $masters] {
  set physical [expr {$master eq $kit(tap_cell)}]
  foreach pattern $route(fill_cells) {
    set physical [expr {$physical || [string match $pattern $master]}]
  }
  if {!$physical && [llength [get_lib_cells -quiet */$master]] == 0} {
    puts "flat $mode $corner: no Liberty view of $master"
    exit 2
  }
}

proc read_parasitics {} {
  foreach tile $::tiles {
    read_spef -path $tile $::tile_spef
  }
  read_spef $::top_spef
}
read_parasitics

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# As the sign-off timer does: the mode's variables, the tree taken as built,
# the SDC from the project's root, propagated clocks and on-chip variation.
foreach {variable value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner] \
                                SIGNOFF_MODE $mode] {
  set ::$variable $value
  set ::env($variable) $value
}
set ::clock_tree_built 1
source $::sdc_file
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Port budgets count from the mean arrival over the registers of both
# levels here, where the top's own run takes its own registers alone.
set arrivals [lmap clock [all_clocks] {
  format "%s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]
}]

# The SDC asks for clock arrivals, after which the timer keeps each net's
# reduced model. The parasitics are read again so that every net is timed
# with the constraints' drivers and loads.
read_parasitics

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------

# A driver whose net has no other pin (an unused adder carry, say) has no
# wire and is not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    lappend bare $pin_name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $pin_name
  }
}
set bare_limit 10
set stream [open $::out_dir/${name}_unannotated.txt w]
puts $stream [join $bare \n]
close $stream
if {[llength $bare] > $bare_limit} {
  lappend failures "[llength $bare] loaded nets without parasitics"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

# Level of a pin: its tile, or top
proc pin_level {name} {
  foreach tile $::tiles {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return top
}

# Class of a path by the levels of its data pins, from the startpoint on
proc path_class {path_end} {
  set start [get_full_name [[[$path_end path] start_path] pin]]
  set levels {}
  foreach pin [[$path_end path] pins] {
    set pin_name [get_full_name $pin]
    dict set levels [pin_level $pin_name] 1
    if {$pin_name eq $start} {
      break
    }
  }
  set levels [dict keys $levels]
  if {[llength $levels] > 1} {
    return crossing
  }
  expr {$levels eq "top" ? "top" : "tile"}
}

proc slack_ps {path_end} {
  expr {[$path_end slack] * 1e12}
}

set path_count 2000
set summary {}
set violations {}
set worst_ends {}
foreach {side delay} {setup max hold min} {
  set wns [worst_slack -$delay]
  set tns [total_negative_slack -$delay]

  set violating [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
    set end_name [get_full_name [$path_end pin]]
    if {[$path_end slack] < 0 && (![dict exists $violating $end_name] || [$path_end slack] < [[dict get $violating $end_name] slack])} {
      dict set violating $end_name $path_end
    }
  }
  dict for {end_name path_end} $violating {
    lappend violations [list $side [slack_ps $path_end] [path_class $path_end] \
      [get_full_name [[[$path_end path] start_path] pin]] $end_name]
  }
  lappend summary [list $side $wns $tns [dict size $violating]]
  if {$wns < 0} {
    lappend failures "$side [format %.1f $wns] ps"
  }

  # Each endpoint counts with its worst path, among the worst of every group.
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    set class [path_class $path_end]
    if {![dict exists $found $class] || [$path_end slack] < [[dict get $found $class] slack]} {
      dict set found $class $path_end
    }
  }
  foreach class {crossing tile top} {
    if {[dict exists $found $class]} {
      lappend worst_ends [list $side $class [dict get $found $class]]
    }
  }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set stream [open $::out_dir/$name.rpt w]
puts $stream "mode $mode, corner $corner, [llength $tiles] tiles"
puts $stream "top:  $top_netlist $top_spef"
puts $stream "tile: $tile_netlist $tile_spef"
puts $stream "mean clock arrival at the registers: [join $arrivals {, }]"
puts $stream [format "\n%-6s %10s %12s %10s" check wns_ps tns_ps endpoints]
foreach line $summary {
  lassign $line side wns tns count
  puts $stream [format "%-6s %10.1f %12.1f %10d" $side $wns $tns $count]
}
puts $stream "\nloaded nets without parasitics: [llength $bare] (at most $bare_limit)"

puts $stream "\nworst path of each class (slack ps, start, end)"
puts $stream "crossing: data pins on more than one level; tile: inside one tile; top: top only"
foreach entry $worst_ends {
  lassign $entry side class path_end
  puts $stream [format "  %-6s %-9s %9.1f  %-50s %s" $side $class [slack_ps $path_end] \
    [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
}
puts $stream "\n$verdict [join $failures {, }]"
close $stream

set stream [open $::out_dir/${name}_violations.txt w]
puts $stream [format "%-6s %9s %-9s %-50s %s" check slack_ps class startpoint endpoint]
foreach line [lsort -real -index 1 $violations] {
  puts $stream [format "%-6s %9.1f %-9s %-50s %s" {*}$line]
}
close $stream

set stream [open $::out_dir/${name}_paths.rpt w]
close $stream
foreach entry $worst_ends {
  lassign $entry side class path_end
  set stream [open $::out_dir/${name}_paths.rpt a]
  puts $stream "\n### $side, $class\n"
  close $stream
  report_checks -path_delay [dict get {setup max hold min} $side] \
    -from [[[$path_end path] start_path] pin] -to [$path_end pin] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::out_dir/${name}_paths.rpt
}

lassign [lindex $summary 0] - setup_wns setup_tns setup_count
lassign [lindex $summary 1] - hold_wns hold_tns hold_count
puts [format "flat %-5s %-2s  setup %8.1f ps  tns %9.1f ps  %5d ends  hold %8.1f ps  tns %9.1f ps  %5d ends  unannotated %3d  %s" \
  $mode $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count [llength $bare] $verdict]
if {[llength $failures]} {
  exit 1
}
