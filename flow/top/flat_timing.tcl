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
set unparsed {}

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

# Tile or top level of a pin
proc pin_level {name} {
  foreach tile $::tiles {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return top
}

# Clock pin latency after the triggering edge, as {mean early late transition}
proc clock_pin_latency {pin clock edge} {
  set mark [dict get {rise ^ fall v} $edge]
  set edge_time [expr {[lindex [[get_clocks $clock] waveform] [dict get {rise 0 fall 1} $edge]] * 1e12}]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split [string trim $text] \n] {
    set line [string trim $line]
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name line_mark \
            rise_early rise_late fall_early fall_late]} {
      lappend ::unparsed "arrival at [get_full_name $pin]: $line"
      continue
    }
    if {$name ne $clock || $line_mark ne $mark} {
      continue
    }
    foreach {transition early late} [list r $rise_early $rise_late f $fall_early $fall_late] {
      if {$early ne "---" && $late ne "---"} {
        set early [expr {$early - $edge_time}]
        set late  [expr {$late - $edge_time}]
        lappend found [list [expr {($early + $late) / 2}] $early $late $transition]
      }
    }
  }
  if {[llength $found] != 1} {
    lappend ::unparsed "arrival at [get_full_name $pin]: [llength $found] arrivals from $clock $mark"
    return {}
  }
  lindex $found 0
}

# Top registers' mean and the register nearest it
proc port_reference {clock} {
  set latencies {}
  set candidates {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {[pin_level $name] ne "top" || [get_property [get_cells -of_objects $pin] ref_name] eq $::floorplan(sram_master)} {
        continue
      }
      set latency [clock_pin_latency $pin $clock $edge]
      if {$latency eq ""} {
        continue
      }
      lappend latencies [lindex $latency 0]
      if {$edge eq "rise" && [lindex $latency 3] eq "r"} {
        lappend candidates [list $name $pin {*}[lrange $latency 0 2]]
      }
    }
  }
  if {![llength $candidates]} {
    error "flat: no rising-edge register of $clock in the top"
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set ranked [lmap candidate [lsort -index 0 $candidates] {
    list {*}$candidate [expr {abs([lindex $candidate 2] - $mean)}]
  }]
  lassign [lindex [lsort -real -index end $ranked] 0] name pin - early late
  dict create pin $pin name $name mean $mean registers [llength $latencies] early $early late $late
}

# The SDC counts port budgets from the register nearest the mean clock
# arrival. Flat, that mean also takes in the tiles' registers, which the
# clock reaches later, while the top's sign-off run sees each tile as a
# Liberty cell. Each reference pin of the SDC is therefore replaced by the
# top's own for this clock and corner.
set references [dict create]
set replaced   [dict create]
proc top_reference {arguments} {
  global references replaced
  set pin_at   [lsearch -exact $arguments -reference_pin]
  set clock_at [lsearch -exact $arguments -clock]
  if {$pin_at < 0 || $clock_at < 0} {
    dict lappend replaced {} [lindex $arguments end]
    return $arguments
  }
  set clock [get_name [get_clocks [lindex $arguments $clock_at+1]]]
  if {![dict exists $references $clock]} {
    foreach other [all_clocks] {
      set_propagated_clock $other
    }
    dict set references $clock [port_reference $clock]
  }
  dict set replaced $clock [get_full_name [lindex $arguments $pin_at+1]]
  lset arguments $pin_at+1 [dict get $references $clock pin]
  return $arguments
}
rename set_input_delay  sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay  {args} { sdc_set_input_delay  {*}[top_reference $args] }
proc set_output_delay {args} { sdc_set_output_delay {*}[top_reference $args] }
source $::sdc_file
rename set_input_delay  {}
rename set_output_delay {}
rename sdc_set_input_delay  set_input_delay
rename sdc_set_output_delay set_output_delay

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

if {[dict exists $replaced {}]} {
  lappend failures "[llength [dict get $replaced {}]] port delays without a reference pin"
}
if {![dict size $references]} {
  lappend failures "no port budget reference"
}

# The SDC asks for clock arrivals, after which the timer keeps each net's
# reduced model. The parasitics are read again so that every net is timed
# with the constraints' drivers and loads.
read_parasitics

# Reference figures as timed
set reference_lines {}
dict for {clock reference} $references {
  set timed [clock_pin_latency [dict get $reference pin] $clock rise]
  set top_mean [dict get [port_reference $clock] mean]
  lappend reference_lines [list $clock [dict get $reference registers] $top_mean {*}[lrange $timed 1 2] \
    [mean_clock_arrival $clock] [dict get $reference name] [dict get $replaced $clock]]
}

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------

# A driver whose net has no other pin (an unused adder carry, say) has no
# wire and is not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
set listed 0
set headers [dict create]
foreach line [split $annotation \n] {
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $text -> count kind]} {
    dict set headers $kind $count
    continue
  }
  set object [get_pins -quiet $text]
  if {$object eq ""} {
    set object [get_ports -quiet $text]
  }
  if {$object eq "" || [llength $object] != 1} {
    lappend unparsed "parasitic annotation: $text"
    continue
  }
  incr listed
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $text
  }
}
foreach kind {unannotated "partially unannotated"} {
  if {![dict exists $headers $kind]} {
    lappend failures "no count of $kind drivers"
  }
}
if {[dict size $headers] == 2 && $listed != [tcl::mathop::+ {*}[dict values $headers]]} {
  lappend failures "$listed drivers listed against [join [dict values $headers] { + }] counted"
}
set stream [open $::out_dir/${name}_unannotated.txt w]
puts $stream [join $bare \n]
close $stream
if {[llength $bare]} {
  lappend failures "[llength $bare] loaded nets without parasitics"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

# Levels of the data pins from the startpoint
proc path_levels {path_end} {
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

proc start_name {path_end} {
  get_full_name [[[$path_end path] start_path] pin]
}

# Worst path by endpoint name
proc by_endpoint {path_ends {found {}}} {
  foreach path_end $path_ends {
    set end_name [get_full_name [$path_end pin]]
    if {![dict exists $found $end_name] || [$path_end slack] < [[dict get $found $end_name] slack]} {
      dict set found $end_name $path_end
    }
  }
  return $found
}

# Port paths start at an input or end at an output, and register paths
# start at a register and end anywhere else. Outputs may take the first
# paths of a group, so the register query reaches past all of them.
set inputs    [all_inputs -no_clocks]
set outputs   [all_outputs]
set registers [all_registers -clock_pins]
set all_ends  10000000
set past_outputs [expr {[llength $outputs] + 1}]

proc class_ends {class delay slack_limit} {
  set limit [expr {$slack_limit eq "" ? {} : [list -slack_max $slack_limit]}]
  if {$class eq "port"} {
    set found [by_endpoint [find_timing_paths -path_delay $delay -from $::inputs -group_path_count $::all_ends \
                             -endpoint_path_count 1 {*}$limit]]
    return [by_endpoint [find_timing_paths -path_delay $delay -to $::outputs -group_path_count $::all_ends \
                          -endpoint_path_count 1 {*}$limit] $found]
  }
  set count [expr {$slack_limit eq "" ? $::past_outputs : $::all_ends}]
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -from $::registers -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack {*}$limit] {
    if {![$path_end is_output_delay]} {
      set found [by_endpoint [list $path_end] $found]
    }
  }
  return $found
}

proc worst_of {ends} {
  set worst {}
  dict for {end_name path_end} $ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

set summary    {}
set violations {}
set worst_ends {}
foreach {side delay} {setup max hold min} {
  set outside [by_endpoint [find_timing_paths -path_delay $delay -group_path_count $all_ends \
                             -endpoint_path_count 1 -slack_max 0]]
  set class_worst {}
  foreach class {register port} {
    set worst [worst_of [class_ends $class $delay ""]]
    if {$worst eq ""} {
      lappend failures "no $side paths of class $class"
      lappend summary [list $side $class {} 0.0 0 {} {} {}]
      continue
    }
    lappend class_worst [$worst slack]
    lappend worst_ends [list $side $class $worst]

    set tns 0.0
    set count 0
    dict for {end_name path_end} [class_ends $class $delay 0] {
      if {[$path_end slack] < 0} {
        set tns [expr {$tns + [slack_ps $path_end]}]
        incr count
        dict unset outside $end_name
        lappend violations [list $side [slack_ps $path_end] $class [path_levels $path_end] [start_name $path_end] $end_name]
      }
    }
    lappend summary [list $side $class [slack_ps $worst] $tns $count [path_levels $worst] [start_name $worst] \
      [get_full_name [$worst pin]]]
    if {[$worst slack] < 0} {
      lappend failures "$side $class [format %+.1f [slack_ps $worst]] ps"
    }
  }

  # Paths outside both classes
  dict for {end_name path_end} $outside {
    if {[$path_end slack] < 0} {
      lappend failures "$side [format %+.1f [slack_ps $path_end]] ps outside both classes at $end_name"
    }
  }
  set wns [worst_slack -$delay]
  if {[llength $class_worst] && abs($wns - [tcl::mathfunc::min {*}$class_worst] * 1e12) > 0.05} {
    lappend failures "$side worst slack [format %+.1f $wns] ps is in neither class"
  }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Worst path of each section
set stream [open $::out_dir/${name}_paths.rpt w]
foreach entry $worst_ends {
  lassign $entry side class path_end
  with_output_to_variable text [list report_checks -path_delay [dict get {setup max hold min} $side] \
    -from [[[$path_end path] start_path] pin] -to [$path_end pin] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    lappend failures "no $side $class path in the path report"
  }
  puts $stream "\n### $side, $class\n"
  puts $stream $text
}
close $stream

if {[llength $unparsed]} {
  lappend failures "[llength $unparsed] lines not understood"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set stream [open $::out_dir/$name.rpt w]
puts $stream "mode $mode, corner $corner, [llength $tiles] tiles"
puts $stream "top:  $top_netlist $top_spef"
puts $stream "tile: $tile_netlist $tile_spef"

puts $stream "\nport budget reference: the top's own registers (ps after the clock edge, early and late at the reference)"
puts $stream [format "%-9s %9s %8s %8s %8s %11s  %s" clock registers mean early late both_levels reference]
foreach line $reference_lines {
  lassign $line clock count mean early late flat pin sdc_pin
  puts $stream [format "%-9s %9d %8.1f %8.1f %8.1f %11.1f  %s" $clock $count $mean $early $late $flat $pin]
  puts $stream [format "%-9s %9s %8s %8s %8s %11s  %s" "" "" "" "" "" "" "in place of $sdc_pin"]
}

puts $stream "\nslack by class (ps)"
puts $stream [format "%-6s %-9s %8s %10s %9s  %-9s %s" check class wns tns endpoints levels "worst start and end"]
foreach line $summary {
  lassign $line side class wns tns count levels start end
  if {$wns eq ""} {
    puts $stream [format "%-6s %-9s %8s" $side $class none]
    continue
  }
  puts $stream [format "%-6s %-9s %+8.1f %10.1f %9d  %-9s %s" $side $class $wns $tns $count $levels $start]
  puts $stream [format "%-6s %-9s %8s %10s %9s  %-9s %s" "" "" "" "" "" "" $end]
}
puts $stream "\nloaded nets without parasitics: [llength $bare]"
puts $stream "lines not understood: [llength $unparsed]"
foreach line [lrange $unparsed 0 19] {
  puts $stream "  $line"
}
puts $stream "\n[string trim "$verdict [join $failures {, }]"]"
close $stream

set stream [open $::out_dir/${name}_violations.txt w]
puts $stream [format "%-6s %9s %-9s %-9s %-50s %s" check slack_ps class levels startpoint endpoint]
foreach line [lsort -real -index 1 $violations] {
  puts $stream [format "%-6s %9.1f %-9s %-9s %-50s %s" {*}$line]
}
close $stream

set figures {}
foreach line $summary {
  lassign $line side class wns
  if {$wns eq ""} {
    lappend figures none
  } else {
    lappend figures [format %+.1f $wns]
  }
}
puts [format "flat %-5s %-2s  setup register %s port %s  hold register %s port %s  unannotated %d  %s" \
  $mode $corner {*}$figures [llength $bare] $verdict]
if {[llength $failures]} {
  exit 1
}
