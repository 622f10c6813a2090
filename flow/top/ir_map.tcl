# ---------------------------------------------------------------------------
# ir_map.tcl    Static drop of the routed top at 1.25 x full load
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl

proc require {files} {
  foreach file $files {
    if {![file readable $file]} {
      puts "ir map: missing $file"
      exit 2
    }
  }
}
file mkdir $::out_dir

# ---------------------------------------------------------------------------
# Power from the workload's activity
# ---------------------------------------------------------------------------

# A session of its own on the flat netlist of both levels, at TT as the
# sign-off power check. It writes the power of every cell, which the drop
# session then reads.
if {$::env(IR_STEP) eq "power"} {
  set activity $::env(IR_ACTIVITY)
  require [list $activity $::env(IR_TOP_NETLIST) $::env(IR_TILE_NETLIST) $::env(IR_TOP_SPEF) \
    $::env(IR_TILE_SPEF) $::sdc_file $::env(TOP_SRAM_LIB)]

  foreach library [kit_libs {R L SL} TT] {
    read_liberty $library
  }
  read_liberty $::env(TOP_SRAM_LIB)
  read_verilog $::env(IR_TOP_NETLIST)
  read_verilog $::env(IR_TILE_NETLIST)
  link_design $::level
  foreach tile [get_cells -filter "ref_name == $floorplan(tile_master)"] {
    read_spef -path [get_full_name $tile] $::env(IR_TILE_SPEF)
  }
  read_spef $::env(IR_TOP_SPEF)

  set ::clock_tree_built 1
  source $::sdc_file
  if {[file extension $activity] eq ".saif"} {
    read_saif -scope $::env(IR_ACTIVITY_SCOPE) $activity
  } else {
    read_vcd -scope $::env(IR_ACTIVITY_SCOPE) $activity
  }
  report_activity_annotation
  report_power
  report_power -instances [get_cells -hierarchical -filter "is_hierarchical == false" *] -format json -digits 6 \
    > $::out_dir/power.json
  exit 0
}

# ---------------------------------------------------------------------------
# Inputs of the drop
# ---------------------------------------------------------------------------

set def_file     $::env(IR_DEF)
set power_file   $::env(IR_POWER)
set tile_file    $::env(IR_TILE_FIGURES)
set bumps_file   $::env(IR_BUMPS)
set report_dir   $::out_dir
require [list $def_file $power_file $tile_file $bumps_file $::env(TOP_TILE_LEF) $::env(TOP_SRAM_LEF)]

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Liberty sets the units that the layer resistances below are read in.
foreach library [kit_libs $synth(vt) TT] {
  read_liberty $library
}
read_lef $kit(tech_lef)
foreach lef [kit_cell_lefs $synth(vt)] {
  read_lef $lef
}
read_lef $::env(TOP_SRAM_LEF)
read_lef $::env(TOP_TILE_LEF)
read_def $def_file
source $kit(rc_script)

# The technology LEF leaves every layer at zero resistance, and the platform
# gives M8 and M9 no wire values, so the sheet and via values go into the
# database as in the grid-only run.
set tech [ord::get_db_tech]
dict for {layer ohms} $ir(sheet_ohms) {
  [$tech findLayer $layer] setResistance $ohms
}

set block [ord::get_db_block]
set dbu   [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Loads
# ---------------------------------------------------------------------------

# Full-load power by instance, named without escapes
set stream [open $power_file r]
gets $stream header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  puts "ir map: $power_file is no table of instance power"
  exit 2
}
set source_power [dict create]
set source_total 0.0
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  dict set source_power [lindex $fields 0] [lindex $fields end]
  set source_total [expr {$source_total + [lindex $fields end]}]
}
close $stream

# The tile's own sign-off run gives its power and inner drop at 1.0 x.
set stream [open $tile_file r]
set tile_figures [dict create {*}[read $stream]]
close $stream

# Drop is linear in the current, so every load is scaled by the margin. Each
# tile draws the power of the tile's own sign-off run, as in the sign-off's
# drop check of the top. The table's sum of the tile's cells is kept beside
# it, so the map can tell whether that run covers the top's workload. The
# tool spreads a tile's current over its M6 straps where the M7 straps
# cross them, as the tile draws it.
set load_scale 1.25
set limit_pct  3.0
set loads [dict create top 0.0 tile 0.0 sram 0.0]
set powered 0
set missing 0
set blocks {}
foreach inst [$block getInsts] {
  set name     [string map {\\ ""} [$inst getName]]
  set master   [[$inst getMaster] getName]
  set table_mw 0.0
  if {$master eq $floorplan(sram_master)} {
    regexp {u_sram_(tag|log0|log1)} $name -> role
    set power_mw [expr {$role in $ir(sram_active) ? $ir(sram_active_mw) : $ir(sram_idle_mw)}]
    set kind sram
  } elseif {$master eq $floorplan(tile_master)} {
    if {[dict exists $source_power $name]} {
      set table_mw [expr {[dict get $source_power $name] * 1e3}]
    }
    set power_mw [dict get $tile_figures power_mw]
    set kind tile
  } elseif {[dict exists $source_power $name]} {
    set power_mw [expr {[dict get $source_power $name] * 1e3}]
    set kind top
    incr powered
  } else {
    set power_mw 0.0
    set kind top
    set physical [expr {$master eq $kit(tap_cell)}]
    foreach pattern $route(fill_cells) {
      set physical [expr {$physical || [string match $pattern $master]}]
    }
    if {!$physical} {
      incr missing
    }
  }
  set power [expr {$power_mw * 1e-3 * $load_scale}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  dict set loads $kind [expr {[dict get $loads $kind] + $power}]
  if {$kind ne "top"} {
    set box [$inst getBBox]
    lappend blocks [list $kind $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [expr {$power * 1e3}] $table_mw]
  }
}

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------

# The sign-off configuration holds the bumps' feed points on M9, one list of
# ["M9", x, y] for each rail.
set stream [open $bumps_file r]
set bumps_text [read $stream]
close $stream
foreach net {VDD VSS} {
  set pattern [string map [list NET $net] {sources\.NET\s*=\s*\[([^\n]*)\]}]
  if {![regexp $pattern $bumps_text -> items]} {
    puts "ir map: no sources.$net in $bumps_file"
    exit 2
  }
  set volts [expr {$net eq "VDD" ? $ir(supply) : 0.0}]
  set stream [open $report_dir/$net.vsrc w]
  set count 0
  foreach {- layer x y} [regexp -all -inline {\[\s*"([^"]+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $items] {
    puts $stream [format "%.3f, %.3f, 1.0, %.2f" $x $y $volts]
    incr count
  }
  close $stream
  if {$count == 0} {
    puts "ir map: sources.$net in $bumps_file lists no point"
    exit 2
  }
  dict set feeds $net $count
}

# ---------------------------------------------------------------------------
# Drop per rail
# ---------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $ir(supply)
set_pdnsim_net_voltage -net VSS -voltage 0.0

set pin_drop [dict create]
foreach net {VDD VSS} {
  file delete $report_dir/$net.errors.txt
  analyze_power_grid -net $net -vsrc $report_dir/$net.vsrc \
    -voltage_file $report_dir/$net.voltage.csv -error_file $report_dir/$net.errors.txt
  if {[file exists $report_dir/$net.errors.txt]} {
    puts "ir map: $net grid faults in $report_dir/$net.errors.txt"
    exit 1
  }

  set worst {0.0 - 0 0}
  set stream [open $report_dir/$net.voltage.csv r]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name - - x y volts
    set drop [expr {$net eq "VDD" ? $ir(supply) - $volts : $volts}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $name $x $y]
    }

    # An instance can have several rows, so keep its worst.
    set key [string map {\\ ""} $name]
    if {![dict exists $pin_drop $net $key] || $drop > [dict get $pin_drop $net $key]} {
      dict set pin_drop $net $key $drop
    }
  }
  close $stream
  dict set worst_drop $net $worst
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

# Facts for the map and the verdict, which add the tiles' own drop
set die [$block getDieArea]
set stream [open $report_dir/drop.txt w]
puts $stream "supply       $ir(supply)"
puts $stream "load_scale   $load_scale"
puts $stream "limit_pct    $limit_pct"
puts $stream "power_source $::env(IR_SOURCE)"
puts $stream "source_mw    [format %.3f [expr {$source_total * 1e3}]]"
puts $stream "tile_figures $tile_file"
puts $stream "tile_mw      [dict get $tile_figures power_mw]"
puts $stream "die          [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach kind {top tile sram} {
  puts $stream [format "load_%-7s %.3f" $kind [expr {[dict get $loads $kind] * 1e3}]]
}
puts $stream "cells        $powered $missing"
foreach net {VDD VSS} {
  lassign [dict get $worst_drop $net] drop name x y
  puts $stream [format "worst_%s    %.4f %s %s %s %d" $net [expr {$drop * 1e3}] $x $y $name [dict get $feeds $net]]
}
close $stream

set stream [open $report_dir/blocks.csv w]
puts $stream "kind,name,xmin,ymin,xmax,ymax,power_mw,table_mw,VDD_mv,VSS_mv"
foreach entry $blocks {
  lassign $entry kind name xmin ymin xmax ymax power_mw table_mw
  set drops [lmap net {VDD VSS} {
    expr {[dict exists $pin_drop $net $name] ? [format %.4f [expr {[dict get $pin_drop $net $name] * 1e3}]] : ""}
  }]
  set values [lmap value [list $xmin $ymin $xmax $ymax $power_mw $table_mw] {format %.3f $value}]
  puts $stream [join [list $kind $name {*}$values {*}$drops] ,]
}
close $stream

set stream [open $report_dir/drop.txt r]
puts -nonewline [read $stream]
close $stream
