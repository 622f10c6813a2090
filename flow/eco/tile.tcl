# ---------------------------------------------------------------------------
# tile.tcl    Read-and-clear counters on the routed tile
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_ECO)/edit.tcl
source $::env(FLOW_COMMON)/clock.tcl
source $::env(FLOW_ECO)/round.tcl

set ::clock_tree_built 1
eco_open $cts(corners) $route(layers) $route(clock_layers)
eco_index
source $::env(ECO_TERMS)

set slots [llength [eco_insts {g_slot\[*\].u_slot.u_counter_gate.u_icg}]]

# ===========================================================================
# Read decode at the ring node
# ===========================================================================

set node_valid [eco_insts {u_ring_node.access_valid$*}]
set node_write [eco_insts {u_ring_node.access_write$*}]

set ::read [eco_gate NOR2x1 $node_valid [list A [eco_register_inverse $node_valid] B [eco_register $node_write]]]

# ===========================================================================
# Clear of one counter
# ===========================================================================

# Bit 0 takes the increment of the clearing edge, the other bits 0. The
# increment is the net that find_terms.py found for the counter.
proc found_net {found anchor} {
  set terms [lassign $found form]
  set literals {}
  foreach {net_name polarity} $terms {
    set net [eco_net $net_name]
    if {!$polarity} {
      set net [eco_gate INVx1 $anchor [list A $net]]
    }
    lappend literals $net
  }
  switch $form {
    net {
      return [list [lindex $literals 0]]
    }
    and {
      return $literals
    }
    and_or {
      set rest [lrange $literals 1 end]
      set cell [lindex {- - OR2x2 OR3x1 OR4x1} [llength $rest]]
      set inputs {}
      foreach pin {A B C D} net $rest {
        if {$net ne ""} {
          lappend inputs $pin $net
        }
      }
      return [list [lindex $literals 0] [eco_gate $cell $anchor $inputs]]
    }
  }
  error "eco: unknown form $form"
}

proc clear_counter {name pattern} {
  set bits [eco_insts $pattern]
  set bit0 ""
  foreach inst $bits {
    if {[regexp {\[0\]\$[^\[]*$} [eco_plain $inst]]} {
      set bit0 $inst
    }
  }
  if {$bit0 eq ""} {
    error "eco: no bit 0 in $pattern"
  }

  # The write path's own decode of the counter's address, ANDed with the read
  set select [concat $::read [found_net $::eco_decode($name) $bit0]]
  set inputs {}
  foreach pin {A B C} net $select {
    if {$net ne ""} {
      lappend inputs $pin $net
    }
  }
  set size [llength $select]
  set clear [eco_gate [lindex {- - AND2x2 AND3x1} $size] $bit0 $inputs]
  set keep  [eco_gate [lindex {- - NAND2x2 NAND3x2} $size] $bit0 $inputs]

  foreach inst $bits {
    if {$inst eq $bit0} {
      continue
    }
    eco_insert $inst D AND2x2 [list A $keep]
  }

  # The reset keeps its priority over the clear in bit 0, whose increment
  # would otherwise be taken during a reset. The other bits follow the old
  # next state, which the reset already holds at 0. A local branch of the
  # reset tree is used, to keep load off the synchronizer's own net.
  set increment [concat [found_net $::eco_increment($name) $bit0] [found_net $::eco_reset($name) $bit0]]
  set old [eco_pin_net $bit0 D]
  if {[llength $increment] == 2} {
    set new [eco_gate AO32x1 $bit0 [list A1 $clear A2 [lindex $increment 0] A3 [lindex $increment 1] B1 $keep B2 $old]]
  } else {
    set term [eco_gate AND3x1 $bit0 [list A [lindex $increment 0] B [lindex $increment 1] C [lindex $increment 2]]]
    set new [eco_gate AO22x1 $bit0 [list A1 $clear A2 $term B1 $keep B2 $old]]
  }
  eco_reconnect $bit0 D $new
  return $clear
}

# ===========================================================================
# Slot counters and their bank gates
# ===========================================================================

for {set slot 0} {$slot < $slots} {incr slot} {
  set gate [eco_inst "g_slot\[$slot\].u_slot.u_counter_gate.u_icg"]
  set clear_captures [clear_counter "captures\[$slot\]" "g_slot\\\[$slot\\\].u_slot.captures\\\[*"]
  set clear_violations [clear_counter "violations\[$slot\]" "g_slot\\\[$slot\\\].u_slot.violations\\\[*"]
  eco_insert $gate ENA OR3x1 [list A $clear_captures B $clear_violations]

  set drops_gate [eco_inst "u_event_queue.g_pending\[$slot\].u_drops_gate.u_icg"]
  set clear_drops [clear_counter "drops\[$slot\]" "u_event_queue.g_pending\\\[$slot\\\].drops\\\[*"]
  eco_insert $drops_gate ENA OR2x2 [list A $clear_drops]
}

# ===========================================================================
# Ring node: hold and result flag kept through a ring reset
# ===========================================================================

# In a ring reset the node decodes no header, so the flags follow only the
# answer and the core reset there, and the 1.0 logic, which clears them, is
# bypassed.
set ring_reset   [eco_insts {u_ring_reset_sync.stage2$*}]
set node_reset   [eco_insts {u_ring_node.u_core_reset_sync.stage2$*}]
set hold_valid   [eco_insts {u_ring_node.hold_valid$*}]
set keep_result  [eco_insts {u_ring_node.keep_result$*}]
set request      [eco_insts {u_ring_node.request$*}]
set acknowledge  [eco_insts {u_ring_node.u_acknowledge_sync.stage2$*}]

set in_ring_reset [eco_gate AND2x2 $hold_valid [list A [eco_register_inverse $ring_reset] B [eco_register $node_reset]]]
set answered [eco_gate AO31x2 $hold_valid [list A1 [eco_register $request] A2 [eco_register $acknowledge] \
  A3 [eco_register $keep_result] B [eco_register $hold_valid]]]
set hold_kept [eco_gate AND2x2 $hold_valid [list A $in_ring_reset B $answered]]
eco_insert $hold_valid D OR2x2 [list A $hold_kept]

set waiting [eco_gate NAND2x1 $keep_result [list A [eco_register $request] B [eco_register $acknowledge]]]
set result_kept [eco_gate AND3x1 $keep_result [list A $in_ring_reset B [eco_register $keep_result] C $waiting]]
eco_insert $keep_result D OR2x2 [list A $result_kept]

# ===========================================================================
# Placement, routing and views
# ===========================================================================

eco_finish route $route(fillers) $route(physical_cells)
