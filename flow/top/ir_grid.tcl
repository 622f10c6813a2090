# ---------------------------------------------------------------------------
# ir_grid.tcl    Grid-only static drop from the bump map
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl

# Liberty sets the units that the layer resistances below are read in.
foreach library [kit_libs $synth(vt) TT] {
  read_liberty $library
}
read_db $::out_dir/pdn.odb
source $kit(rc_script)

# The drop analysis reads each layer's sheet resistance and each via's
# resistance from the database, which the technology LEF leaves at zero.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {layer ohms} $ir(sheet_ohms) {
  [$tech findLayer $layer] setResistance $ohms
}

# ---------------------------------------------------------------------------
# Loads at full load
# ---------------------------------------------------------------------------

# The top's own logic is not placed yet, so its power is spread over the tap
# cells of the band, which sit on every row at the tap distance. The tag SRAM
# and one log bank are enabled in every cycle, the other bank is deselected.
set tile_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(tile_master)} {
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
  }
}

set band_taps {}
set loads [dict create tile 0.0 sram 0.0 band 0.0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $floorplan(tile_master)} {
    set power [expr {$ir(tile_mw) * 1e-3}]
    dict set loads tile [expr {[dict get $loads tile] + $power}]
  } elseif {$master eq $floorplan(sram_master)} {
    regexp {u_sram_(tag|log0|log1)} [$inst getName] -> role
    if {$role in $ir(sram_active)} {
      set power [expr {$ir(sram_active_mw) * 1e-3}]
    } else {
      set power [expr {$ir(sram_idle_mw) * 1e-3}]
    }
    dict set loads sram [expr {[dict get $loads sram] + $power}]
  } elseif {$master eq $kit(tap_cell) && [[$inst getBBox] yMin] >= $tile_top} {
    lappend band_taps $inst
    continue
  } else {
    set power 0.0
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
set tap_power [expr {$ir(logic_mw) * 1e-3 / [llength $band_taps]}]
foreach inst $band_taps {
  set_pdnsim_inst_power -inst [$inst getName] -power $tap_power
}
dict set loads band [expr {$ir(logic_mw) * 1e-3}]

# ---------------------------------------------------------------------------
# Drop per rail
# ---------------------------------------------------------------------------

set report_dir $::out_dir/ir_grid
file mkdir $report_dir
set_pdnsim_net_voltage -net VDD -voltage $ir(supply)
set_pdnsim_net_voltage -net VSS -voltage 0.0

set report [list [format "%-6s %10s %10s %10s" rail worst_mv worst_pct limit_pct]]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::out_dir/bumps/$net.vsrc \
    -voltage_file $report_dir/$net.voltage.csv -error_file $report_dir/$net.errors.txt
  set worst 0.0
  set csv [open $report_dir/$net.voltage.csv r]
  gets $csv
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $ir(supply) - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $csv
  lappend report [format "%-6s %10.2f %10.3f %10.1f" $net [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $ir(supply)}] $ir(limit_pct)]
}
lappend report [format "loads: tiles %.1f mW, SRAMs %.1f mW, band logic %.1f mW on %d taps" \
  [expr {[dict get $loads tile] * 1e3}] [expr {[dict get $loads sram] * 1e3}] \
  [expr {[dict get $loads band] * 1e3}] [llength $band_taps]]

set stream [open $report_dir/ir_grid.rpt w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]
