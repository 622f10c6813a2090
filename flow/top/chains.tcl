# ---------------------------------------------------------------------------
# chains.tcl    Top scan chains, stitched by place
# ---------------------------------------------------------------------------

# Scan registers that a clock port drives, as {inst x y}
proc scan_registers {clock} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_port $inst] eq $clock} {
      lassign [$inst getLocation] x y
      lappend registers [list $inst $x $y]
    }
  }
  return $registers
}

# Registers in columns of the given width, each column walked up or down in
# turn, from west to east or from east to west
proc column_order {registers column_width eastward} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ordered {}
  foreach entry $registers {
    lassign $entry inst x y
    set column [expr {int($x / ($column_width * $dbu))}]
    if {!$eastward} {
      set column [expr {-$column}]
    }
    set key [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $inst $column $key]
  }
  # Tcl sorts are stable, so this gives columns, then places within a column.
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  return [lmap entry $ordered {lindex $entry 0}]
}

# Registers cut into bands from south to north, one a chain. Each chain runs
# east through the south half of its band and back west through the north
# half, so that both of its ends lie at the west edge beside its ports.
proc loop_chains {registers count column_width} {
  set registers [lsort -integer -index 2 $registers]
  set total [llength $registers]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set band [lrange $registers [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    lappend chains [concat \
      [column_order [lrange $band 0 [expr {$half - 1}]] $column_width 1] \
      [column_order [lrange $band $half end] $column_width 0]]
  }
  return $chains
}

# Registers in the order of a walk from a point, always to the nearest one
# not yet taken
proc nearest_order {registers x y} {
  set left $registers
  set ordered {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $left {
      lassign $entry inst register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Scan input of each register from the output of the one before; returns the
# output net of the last
proc thread_registers {registers first_net} {
  set previous $first_net
  foreach inst $registers {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [register_output $inst]
  }
  return $previous
}
