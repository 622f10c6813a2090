# ---------------------------------------------------------------------------
# pre_cts.tcl    Release 1.2 tile steps ahead of the clock tree
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Sample registers at their pins
# ---------------------------------------------------------------------------

# The sample port paths have the least room in the tile (420 ps of input
# delay in 680), and the placer left 13 of the 96 leaf registers more than
# 30 um from their pins in both the 1.0 and the first 1.2 placement. Each
# leaf register is moved beside its port's input buffer, which stands at the
# pin, and the next legalization finds it a site there. Its output then
# carries the distance, on a path of a whole cycle.
set block [ord::get_db_block]
set moved 0
foreach inst [insts_matching $intake(pin_registers)] {
  set driver ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match $intake(port_buffers) [$driver getName]]} {
    error "sample register [$inst getName] has no input buffer at its D pin"
  }
  $inst setLocation {*}[$driver getLocation]
  incr moved
}
if {$moved != $intake(pin_register_count)} {
  error "$moved sample registers found, $intake(pin_register_count) expected"
}
detailed_placement
puts "sample registers at their pins: $moved"

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------

# After global placement and ahead of the tree, so that the spare flops,
# whose clocks are tied low, stay out of it
source flow/release_1_2/spares.tcl
insert_level_spares spare $::out_dir/spares.txt

# ---------------------------------------------------------------------------
# Clock gate sizes
# ---------------------------------------------------------------------------

# The tree builder sizes each gate for the load below it, and took 128 of
# the 187 gates to x5 and larger in the first 1.2 tree. Such a gate draws
# several times the internal power of an x2 with a buffer below it, so the
# large gates are barred here and in the repairs that follow.
if {[info exists cts(gate_dont_use)]} {
  set_dont_use $cts(gate_dont_use)
}
