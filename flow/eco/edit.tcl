# ---------------------------------------------------------------------------
# edit.tcl    Netlist edits on a routed database
# ---------------------------------------------------------------------------

set ::eco_cells {}
set ::eco_nets  {}
set ::eco_touched [dict create]
set ::eco_count 0

# Objects by their kept names, which must exist. The database keeps the
# escapes of hierarchical names, which the lookups drop.
proc eco_index {} {
  array unset ::eco_inst_by_name
  array unset ::eco_net_by_name
  foreach inst [[ord::get_db_block] getInsts] {
    set ::eco_inst_by_name([string map {\\ ""} [$inst getName]]) $inst
  }
  foreach net [[ord::get_db_block] getNets] {
    set ::eco_net_by_name([string map {\\ ""} [$net getName]]) $net
  }
}

proc eco_plain {object} {
  return [string map {\\ ""} [$object getName]]
}

proc eco_inst {name} {
  if {![info exists ::eco_inst_by_name($name)]} {
    error "eco: no instance $name"
  }
  return $::eco_inst_by_name($name)
}

proc eco_insts {pattern} {
  set found [insts_matching [list $pattern]]
  if {[llength $found] == 0} {
    error "eco: no instance matches $pattern"
  }
  return $found
}

proc eco_net {name} {
  if {![info exists ::eco_net_by_name($name)]} {
    error "eco: no net $name"
  }
  return $::eco_net_by_name($name)
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] 1
}

# A register's stored value as a net. The scan flops have only QN, so the
# true value comes through an inverter of the edit's own, made once.
proc eco_register {inst} {
  set name [eco_plain $inst]
  if {[info exists ::eco_value($name)]} {
    return $::eco_value($name)
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set net [eco_pin_net $inst Q]
  } else {
    set net [eco_gate INVx1 $inst [list A [eco_pin_net $inst QN]]]
  }
  set ::eco_value($name) $net
  return $net
}

proc eco_register_inverse {inst} {
  set output [$inst findITerm QN]
  if {$output ne "NULL"} {
    return [eco_pin_net $inst QN]
  }
  return [eco_gate INVx1 $inst [list A [eco_pin_net $inst Q]]]
}

# A new cell beside an anchor cell, with its inputs on the given nets and
# its output on a new net, which is returned
proc eco_gate {cell anchor inputs {vt R}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "eco: no cell $cell"
  }
  incr ::eco_count
  set name [format "eco_%04d_%s" $::eco_count [string tolower $cell]]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  set output [odb::dbNet_create $block [format "eco_net_%04d" $::eco_count]]
  [$inst findITerm Y] connect $output
  eco_touch $output
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  lappend ::eco_nets $output
  return $output
}

# Moves a pin of an existing cell onto another net
proc eco_reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# The input net of a pin, replaced by a gate of that net and others
proc eco_insert {inst pin cell inputs} {
  set old [eco_pin_net $inst $pin]
  set new [eco_gate $cell $inst [concat $inputs [list [lindex [eco_free_pin $cell $inputs] 0] $old]]]
  eco_reconnect $inst $pin $new
  return $new
}

# The first input pin of a cell that the given pin list leaves free
proc eco_free_pin {cell inputs} {
  set pins {A B C D E}
  if {[string match AO* $cell] || [string match OA* $cell]} {
    set pins {A1 A2 A3 B1 B2 B3 B C}
  }
  set used [dict keys $inputs]
  foreach candidate $pins {
    if {$candidate ni $used} {
      return $candidate
    }
  }
  error "eco: no free pin on $cell"
}
