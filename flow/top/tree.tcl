# ---------------------------------------------------------------------------
# tree.tcl    Clock trees of the top, aligned with the tiles
# ---------------------------------------------------------------------------

source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/clock.tcl
source flow/top/load.tcl

# Arrivals are read at the slow corner alone, so this stage loads no other.
load_top_stage place SS
set_routing_layers -signal $place(min_layer)-$place(max_layer) -clock $place(clock_min)-$place(max_layer)
set_dont_use $synth(dont_use)
estimate_parasitics -placement

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own with the tiles
# and clock them well before the registers. Their clock pins are taken off
# their gates while the tree is built and put back after it, so each SRAM
# follows its gate, which is a sink of the register tree.
set sram_clocks {}
foreach inst [insts_of $floorplan(sram_master)] {
  set pin [$inst findITerm $cts(sram_clock_pin)]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# One tree for each clock: clk to the registers, the clock gates and the
# tiles, balanced against the tiles' own insertion delay from their views,
# ring_clk to the ring node and the tiles' ring pins, jtag_tck to the TAP.
set tree_options [list -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter)]
run_hook pre_cts
clock_tree_synthesis {*}$tree_options

foreach {pin net} $sram_clocks {
  $pin connect $net
}

# A gate with few sinks, as each SRAM gate, may be left without a tree, so
# it gets a buffer.
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set sinks 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      set sink [$iterm getInst]
      if {![[$sink getMaster] isBlock] && [$sink findITerm CLK] eq "NULL"} {
        set buffered 1
      }
    }
  }
  if {!$buffered && $sinks <= $cts(min_leaf_sinks)} {
    puts "leaf gate [$inst getName]: $sinks sinks, buffered"
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cts(leaf_buffer) \
      -buffer_name [$inst getName]_leaf -net_name [$inst getName]_leaf
  }
}

# ---------------------------------------------------------------------------
# Tile clock pins
# ---------------------------------------------------------------------------

# The tree balances each tile pin against the latest register inside the
# tile, as its view states, while the port budgets of both levels count from
# the mean arrival at the registers. Each tile pin is therefore delayed until
# its arrival plus the tile's mean insertion delay meets the mean arrival at
# the top's registers, within half a delay buffer. Routing then puts the
# top's registers about 45 ps later and leaves the shallow tile branches
# where they are, so the pins aim cts(tile_lag) past the placed estimate.
proc tile_latency {file corner clock} {
  set channel [open $file r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign $line row_corner stage row_clock registers mean
    if {$row_corner eq $corner && $row_clock eq $clock} {
      close $channel
      return $mean
    }
  }
  close $channel
  error "$file has no $corner latency of $clock"
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

proc top_register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ni [list $::floorplan(tile_master) $::floorplan(sram_master)]} {
      lappend pins $pin
    }
  }
  return $pins
}

set alignment [open $::out_dir/tree_alignment.rpt w]
puts $alignment [format "%-10s %-8s %10s %10s %10s %10s %7s" clock tile top_ps pin_ps inside_ps delta_ps buffers]
estimate_parasitics -placement
foreach clock $cts(tile_clocks) {
  set inside [tile_latency $::env(TOP_TILE_LATENCY) SS $clock]
  set top [mean_arrival [top_register_clock_pins $clock]]
  foreach tile [insts_of $floorplan(tile_master)] {
    set name [$tile getName]
    set pin [get_pins $name/$clock]
    set delta [expr {$top + $cts(tile_lag) - [mean_arrival $pin] - $inside}]
    set buffers 0
    while {$delta > $cts(align_step) / 2.0 && $buffers < $cts(align_limit)} {
      set buffer [insert_buffer -buffer_cell $cts(align_buffer) -load_pins [list $pin] \
        -buffer_name ${name}_${clock}_delay -net_name ${name}_${clock}_delay]
      set_dont_touch $buffer
      incr buffers
      estimate_parasitics -placement
      set delta [expr {$top + $cts(tile_lag) - [mean_arrival $pin] - $inside}]
    }
    puts $alignment [format "%-10s %-8s %10.1f %10.1f %10.1f %10.1f %7d" $clock $name $top \
      [mean_arrival $pin] $inside $delta $buffers]
  }
}
close $alignment
puts [read_text $::out_dir/tree_alignment.rpt]

detailed_placement
check_placement -verbose

save_stage tree
