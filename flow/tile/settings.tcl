# ---------------------------------------------------------------------------
# settings.tcl    Tile flow settings by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The xp and x1p sizes are barred as in the kit's own flow, to ease routing.
# DFFHQx4 has no scan twin, DFFLQ takes the falling edge, and scan cells come
# only from the scan swap after the floorplan.
set synth(vt)                 {R L}
set synth(dont_use)           {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF*}
set synth(effort)             medium

# Units stay modules, so that every cell carries its unit's name for the
# floorplan. Synchronizers stay modules so that they can be listed and kept
# off the scan chains.
set synth(units)              {gv_smp_in gv_injector gv_tracker gv_gather gv_slot gv_event_queue gv_ring_node}
set synth(synchronizers)      {gv_sync gv_reset_sync}
set synth(clock_gates)        {*u_icg}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Utilization counts the synthesized cells and the growth of the scan swap.
set floorplan(utilization)    0.64
set floorplan(aspect)         1.5
set floorplan(core_margin)    1.08
set floorplan(pin_layer_ns)   M5
set floorplan(pin_layer_ew)   M4

# Units by instance name, from the south edge to the north edge
set floorplan(intake)         {u_smp_in.* u_injector.* u_tracker.*}
set floorplan(queue)          {u_event_queue.*}

# Slot groups side by side above the gather, west to east. Below each lies
# its part of the gather: its copy of the tracker state and the registers of
# its slot inputs.
set floorplan(slot_groups)    {{0 3} {4 7} {8 13}}
set floorplan(slot_pattern)   {g_slot\[%d\].*}
set floorplan(copy_pattern)   {u_gather.group%d_states*}
set floorplan(input_pattern)  {u_gather.g_slot\[%d\].*}

# Cells outside the units follow their neighbours, over nets of this fan-out
set floorplan(glue_fanout)    32
set floorplan(glue_fallback)  gather1

# West column beside the gather and the slots
set floorplan(west)           {u_ring_node.*}
set floorplan(root_gate)      u_root_gate.u_icg
set floorplan(root_depth)     3

# Pins by edge, evenly spread in order from west to east and from south to
# north. Each chain's scan pins lie level with the band of registers that the
# chain runs through, from the west edge to the east edge.
set floorplan(pins_south)     {smp_data[0:47] smp_valid smp_ready smp_data[48:95]}
set floorplan(pins_north)     {evt_data[0:31] evt_valid evt_ready evt_data[32:63]}
set floorplan(pins_west)      {rst_n ring_rst_n test_mode scan_in[0] scan_en ring_in_valid ring_in_data[0:2] scan_in[1] ring_in_data[3:7] clk scan_in[2] ring_clk ring_in_data[8:11] scan_in[3] ring_in_data[12:15] scan_in[5] scan_in[4] tile_id[0:2]}
set floorplan(pins_east)      {ring_out_data[0:1] scan_out[0] ring_out_data[2:4] scan_out[1] ring_out_data[5:8] scan_out[2] ring_out_data[9:11] scan_out[3] ring_out_data[12:15] scan_out[4] ring_out_valid scan_out[5]}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chains 0 to 4 on clk and chain 5 on ring_clk, each in bands from south to
# north and running from west to east
set scan(enable)              scan_en
set scan(scan_in)             scan_in
set scan(scan_out)            scan_out
set scan(domains)             {clk {0 1 2 3 4} ring_clk {5}}
set scan(max_length)          1500
set scan(column_width)        4.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Rails on M1 and M2 under the rows, straps on M5 and M6, supply pins on M6
set pdn(rail_width)           0.018
set pdn(rail_pitch)           0.54
set pdn(m5_width)             0.12
set pdn(m5_spacing)           0.072
set pdn(m5_pitch)             5.4
set pdn(m5_offset)            0.300
set pdn(m6_width)             0.288
set pdn(m6_spacing)           0.096
set pdn(m6_pitch)             5.4
set pdn(m6_offset)            0.513
set pdn(pin_layer)            M6

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place(layers)             M2-M6
set place(clock_layers)       M4-M6
set place(density)            0.70
# Taps, repair and the scan swap may take the placed utilization up to this
set place(max_utilization)    0.70
set place(seed)               1
set place(output_buffer)      BUFx6f_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# LVT buffers keep the insertion delay short, which the root gate's enable
# loses. Clock wires are estimated on M5, well under the platform's value.
set cts(buffers)              {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer)          BUFx16f_ASAP7_75t_L
set cts(wire_layer)           M5
set cts(cluster_size)         20
set cts(cluster_diameter)     30
# Skew and clock pin slew at SS, in ps
set cts(max_skew)             25
set cts(max_slew)             60
# A gate with this many registers or fewer may be left without a tree.
set cts(min_leaf_sinks)       10
set cts(leaf_buffer)          BUFx4_ASAP7_75t_L

# Repair after the tree, with the fast corner for hold, margins in ps
set cts(corners)              {SS FF}
set cts(setup_margin)         10
set cts(hold_margin)          10

# Root clock gate: logic cells between its enable registers and its latch,
# buffers and inverters aside
set cts(root_enable_depth)    2

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Signals on M2 to M6, which leaves M7 over the tile to the top. M1 serves
# for pin access alone, beside the cells' rails.
set route(layers)             M2-M6
set route(clock_layers)       M4-M6
# Pairs of layers and the share of their capacity held back from global
# routing. The tile routes without overflow at none.
set route(adjustments)        {}
set route(setup_margin)       5
set route(hold_margin)        10
# Detailed routing starts only from a global route this close to timing, ps
set route(least_wns)          -15
# The routed cells may fill this much of the core: the placement ceiling, the
# tree and the repairs after placement, and room for an ECO (specification,
# section 8)
set route(max_utilization)    0.75
set route(fillers)            {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set route(physical_cells)     {FILLER* TAPCELL*}
