# ---------------------------------------------------------------------------
# top.tcl    LOG_LOST read and clear, and ID, on the routed top
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/clock.tcl
source flow/top/load.tcl
source $::env(FLOW_ECO)/edit.tcl
source $::env(FLOW_ECO)/round.tcl

set ::clock_tree_built 1
eco_open $cts(corners) $place(min_layer)-$place(max_layer) $place(clock_min)-$place(max_layer)
eco_index

# ===========================================================================
# Decode from the held access fields
# ===========================================================================

set pending     [eco_inst {u_top_regs.pending$_SDFF_PP0_}]
set kind_top    [eco_inst {u_top_regs.kind_top$_DFFE_PP_}]
set read_wait   [eco_inst {u_top_regs.read_wait$_SDFF_PP0_}]
set lost_write  [eco_inst {u_top_regs.log_lost_write$_SDFF_PP0_}]
set node_write  [eco_inst {u_ring_node.access_write$_DFFE_PP_}]
set core_reset  [eco_inst {u_core_reset_sync.stage2$_DFF_PN0_}]

foreach bit {0 1 2 3 4 5 6 7 8} {
  set register [eco_inst "u_ring_node.access_address\[$bit\]\$_DFFE_PP_"]
  set address($bit,1) [eco_register $register]
  set address($bit,0) [eco_register_inverse $register]
}

# Node 0 addresses 0x003 (LOG_LOST) and 0x004 (ID) share bits 8:4 at 0
set high_zero [eco_gate AND5x1 $pending [list A $address(8,0) B $address(7,0) C $address(6,0) \
  D $address(5,0) E $address(4,0)]]
set low_lost  [eco_gate AND4x1 $pending [list A $address(3,0) B $address(2,0) C $address(1,1) D $address(0,1)]]
set low_id    [eco_gate AND4x1 $pending [list A $address(3,0) B $address(2,1) C $address(1,0) D $address(0,0)]]

# A read of LOG_LOST in the cycle whose value it returns. A ring write and
# the reset keep their priority over the clear.
set top_read [eco_gate AND4x1 $pending [list A [eco_register $pending] B [eco_register $kind_top] \
  C [eco_register_inverse $node_write] D [eco_register_inverse $lost_write]]]
set inputs [list A $top_read B $high_zero C $low_lost D [eco_register $core_reset]]
set clear [eco_gate AND4x1 $pending $inputs]
set keep  [eco_gate NAND4xp75 $pending $inputs]

# ===========================================================================
# LOG_LOST
# ===========================================================================

# The clearing edge keeps its whole addition, which reaches only the low
# eleven bits.
set increment_valid [eco_register [eco_inst {u_event_log.increment_valid$_SDFF_PP0_}]]
for {set bit 0} {$bit < 32} {incr bit} {
  set counter [eco_inst "u_event_log.log_lost\[$bit\]\$_SDFFE_PP0P_"]
  if {$bit < 11} {
    set increment [eco_register [eco_inst "u_event_log.increment\[$bit\]\$_SDFF_PP0_"]]
    set old [eco_pin_net $counter D]
    set new [eco_gate AO32x1 $counter [list A1 $clear A2 $increment_valid A3 $increment B1 $keep B2 $old]]
    eco_reconnect $counter D $new
  } else {
    eco_insert $counter D AND2x2 [list A $keep]
  }
}
eco_insert [eco_inst {u_event_log.u_lost_gate.u_icg}] ENA OR2x2 [list A $clear]

# ===========================================================================
# ID 0x6A7C_0002
# ===========================================================================

# The answer register takes the node's read data, so bits 1:0 of an ID
# read are turned from 01 into 10 there.
set id_read [eco_gate AND4x1 $pending [list A [eco_register $kind_top] B [eco_register_inverse $read_wait] \
  C $high_zero D $low_id]]
set answer0 [eco_inst {u_ring_node.acknowledge_data[0]$_DFF_P_}]
set answer1 [eco_inst {u_ring_node.acknowledge_data[1]$_DFF_P_}]
eco_insert $answer0 D AND2x2 [list A [eco_gate INVx1 $answer0 [list A $id_read]]]
eco_insert $answer1 D OR2x2 [list A $id_read]

# ===========================================================================
# Ring node: hold and result flag kept through a ring reset
# ===========================================================================

set ring_reset  [eco_inst {u_ring_reset_sync.stage2$_DFF_PN0_}]
set node_reset  [eco_inst {u_ring_node.u_core_reset_sync.stage2$_DFF_PN0_}]
set hold_valid  [eco_inst {u_ring_node.hold_valid$_SDFFE_PP0P_}]
set keep_result [eco_inst {u_ring_node.keep_result$_SDFFE_PP0P_}]
set request     [eco_inst {u_ring_node.request$_DFFE_PP_}]
set acknowledge [eco_inst {u_ring_node.u_acknowledge_sync.stage2$_DFF_P_}]

set in_ring_reset [eco_gate AND2x2 $hold_valid [list A [eco_register_inverse $ring_reset] B [eco_register $node_reset]]]
set answered [eco_gate AO31x2 $hold_valid [list A1 [eco_register $request] A2 [eco_register $acknowledge] \
  A3 [eco_register $keep_result] B [eco_register $hold_valid]]]
set hold_kept [eco_gate AND2x2 $hold_valid [list A $in_ring_reset B $answered]]
eco_insert $hold_valid D OR2x2 [list A $hold_kept]

set waiting [eco_gate NAND2x1 $keep_result [list A [eco_register $request] B [eco_register $acknowledge]]]
set result_kept [eco_gate AND3x1 $keep_result [list A $in_ring_reset B [eco_register $keep_result] C $waiting]]
eco_insert $keep_result D OR2x2 [list A $result_kept]

# ===========================================================================
# Placement, routing and outputs
# ===========================================================================

eco_finish final $route(fill_cells) {}
