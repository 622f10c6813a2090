# ---------------------------------------------------------------------------
# spares.tcl    Spare cell groups on a grid over the core
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# Box of the groups in um, either the core or the part of it within the
# given height of the die's north edge
proc spare_area {setting} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]
  switch -- [lindex $setting 0] {
    core {}
    north {
      set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
      set y0 [expr {max($y0, $die_top - [lindex $setting 1])}]
    }
    default {
      error "spare area $setting is neither core nor north HEIGHT"
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

# One point at the middle of each grid cell, as {row column x y} in um, row 0
# at the south. The counts are rounded, so the real pitch is within half a
# cell of the setting.
proc spare_grid {area pitch} {
  lassign $area x0 y0 x1 y1
  lassign $pitch pitch_x pitch_y
  set columns [expr {max(1, round(($x1 - $x0) / $pitch_x))}]
  set rows    [expr {max(1, round(($y1 - $y0) / $pitch_y))}]
  set step_x  [expr {($x1 - $x0) / $columns}]
  set step_y  [expr {($y1 - $y0) / $rows}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $row $column \
        [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
    }
  }
  puts [format "spare grid: %d x %d, pitch %.2f x %.2f um" $columns $rows $step_x $step_y]
  return $points
}

# Macros grown by the halo, and placement blockages, as {x0 y0 x1 y1} in um
proc spare_keepouts {halo} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
                          [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  return $boxes
}

proc spare_box_clear {box area keepouts} {
  lassign $box x0 y0 x1 y1
  lassign $area area_x0 area_y0 area_x1 area_y1
  if {$x0 < $area_x0 || $y0 < $area_y0 || $x1 > $area_x1 || $y1 > $area_y1} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
    if {$x0 < $keep_x1 && $x1 > $keep_x0 && $y0 < $keep_y1 && $y1 > $keep_y0} {
      return 0
    }
  }
  return 1
}

# A point whose group would touch a keep-out moves along its row to the
# nearest clear place, and then up or down if the row has none. The grid
# spacing then holds across a macro, which a dropped point would not keep.
proc spare_clear_points {points area keepouts half_width half_height} {
  set step 0.5
  set reach [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1])}]
  set cleared {}
  foreach point $points {
    lassign $point row column x y
    set found 0
    for {set shift 0.0} {$shift <= $reach && !$found} {set shift [expr {$shift + $step}]} {
      foreach {dx dy} [list $shift 0 -$shift 0 0 $shift 0 -$shift] {
        set box [list [expr {$x + $dx - $half_width}] [expr {$y + $dy - $half_height}] \
                      [expr {$x + $dx + $half_width}] [expr {$y + $dy + $half_height}]]
        if {[spare_box_clear $box $area $keepouts]} {
          if {$shift > 0} {
            puts [format "spare group %d %d moved by %.1f, %.1f um, clear of keep-outs" $row $column $dx $dy]
          }
          lappend cleared [list $row $column [expr {$x + $dx}] [expr {$y + $dy}]]
          set found 1
          break
        }
      }
    }
    if {!$found} {
      error "no clear place for spare group $row $column near $x $y um"
    }
  }
  return $cleared
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# The net takes its own name, because a netlist reader can't hold a cell and
# a wire of one name.
proc spare_tie_net {block name net_name master_name pin} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no tie cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "$name exists already"
  }
  [$inst findITerm $pin] connect $net
  return [list $inst $net]
}

# One group at each point {row column x y}. Each cell entry {kind master
# level} ties every input of the cell, its clock pin included, to the
# group's high or low tie. Kinds listed in free get no dont_touch.
proc insert_spare_groups {points cells ties free prefix list_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $ties tie_high tie_low
  set untouched_names {}
  set free_names {}
  set tie_nets {}
  set spares {}

  foreach point $points {
    lassign $point row column x y
    set group ${prefix}_${row}_${column}

    # Ties
    lassign [spare_tie_net $block ${group}_tie_high ${group}_high {*}$tie_high] high_inst high_net
    lassign [spare_tie_net $block ${group}_tie_low ${group}_low {*}$tie_low] low_inst low_net
    set level_net [dict create high $high_net low $low_net]
    set members [list $high_inst $low_inst]
    lappend untouched_names ${group}_tie_high ${group}_tie_low
    lappend tie_nets ${group}_high ${group}_low

    # Gates and flops, every input on a tie
    set index [dict create]
    foreach entry $cells {
      lassign $entry kind master_name level
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no spare cell $master_name"
      }
      if {![dict exists $level_net $level]} {
        error "spare $kind: tie level $level is neither low nor high"
      }
      set number [expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
      dict set index $kind [expr {$number + 1}]
      set name ${group}_${kind}${number}
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "$name exists already"
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          [$inst findITerm [$mterm getName]] connect [dict get $level_net $level]
        }
      }
      lappend members $inst
      if {$kind in $free} {
        lappend free_names $name
      } else {
        lappend untouched_names $name
      }
    }

    # Starting row at the point
    set width 0
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set cell_x [expr {round($x * $dbu) - $width / 2}]
    set cell_x [expr {[$core xMin] + ($cell_x - [$core xMin]) / $site_width * $site_width}]
    set cell_y [expr {[$core yMin] + (round($y * $dbu) - [$core yMin]) / $row_height * $row_height}]
    foreach inst $members {
      lappend spares $inst
      $inst setOrient R0
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
  }

  # Flops stay free, because the tree builder stops at a dont_touch register.
  set_dont_touch [get_cells $untouched_names]
  set_dont_touch [get_nets $tie_nets]

  detailed_placement

  # Legalized groups are fixed. Timing repair after the clock tree places
  # movable cells again, and it carried these unconnected cells up to 28 um
  # off their grid points.
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose

  write_spare_list $prefix $list_file
  puts [format "spare cells: %d groups, %d cells, %d of them free" \
    [llength $points] [expr {[llength $untouched_names] + [llength $free_names]}] [llength $free_names]]
  return [llength $points]
}

# Spare list of the current database, one line a cell with its group,
# instance, master and lower left corner in um
proc write_spare_list {prefix file} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set lines {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^(${prefix}_\\d+_\\d+)_" $name -> group]} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    lappend lines [format "%-16s %-28s %-24s %9.3f %9.3f" $group $name [$master getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set channel [open $file w]
  puts $channel [format "# %-14s %-28s %-24s %9s %9s" group instance master x_um y_um]
  foreach line [lsort -dictionary $lines] {
    puts $channel $line
  }
  close $channel
  puts [format "spare list: %d cells, %.2f um2, in %s" [llength $lines] $area $file]
}

# ---------------------------------------------------------------------------
# Level
# ---------------------------------------------------------------------------

# Groups of a level from its settings array
proc insert_level_spares {array_name list_file} {
  upvar #0 $array_name spare
  global kit
  set area [spare_area $spare(area)]
  set points [spare_grid $area $spare(pitch)]

  # A group needs the width of its cells side by side and a row above and below.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width 0.0
  set height 0.0
  foreach entry $spare(cells) {
    set master [[ord::get_db] findMaster [lindex $entry 1]]
    if {$master eq "NULL"} {
      error "no spare cell [lindex $entry 1]"
    }
    set width [expr {$width + double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
  }
  set points [spare_clear_points $points $area [spare_keepouts $spare(halo)] \
    [expr {$width / 2 + $spare(margin)}] [expr {$height + $spare(margin)}]]

  return [insert_spare_groups $points $spare(cells) [list $kit(tie_high) $kit(tie_low)] \
    $spare(free) $spare(prefix) $list_file]
}
