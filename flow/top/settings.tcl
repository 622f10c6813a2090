# ---------------------------------------------------------------------------
# settings.tcl    Top-level flow settings by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The tile is a black box with its own views. Units stay modules so that the
# floorplan can find them by name.
set synth(vt)                {R L}
set synth(dont_use)          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF*}
set synth(effort)            medium
set synth(units)             {gv_link gv_merge gv_tagger gv_event_out gv_event_log gv_top_regs gv_mbist gv_tap gv_ring_node gv_sram}
set synth(synchronizers)     {gv_sync gv_reset_sync}
set synth(clock_gates)       {*u_icg}

# ---------------------------------------------------------------------------
# Floorplan (um)
# ---------------------------------------------------------------------------

set floorplan(tile_master)   gv_tile
set floorplan(sram_master)   fakeram_256x64
set floorplan(tile_columns)  4
set floorplan(tile_rows)     2
set floorplan(channel)       10.0
set floorplan(edge_west)     10.0
set floorplan(edge_east)     10.0
# Below the south tile row: four rows for the sample port buffers beneath
# the tiles' halo
set floorplan(edge_south)    4.32
set floorplan(band_height)   52.0
set floorplan(band_middle)   32.0
set floorplan(log_gap)       16.0
set floorplan(macro_halo)    2.0
set floorplan(core_margin)   1.08

# SRAM orientation by role: pins of log bank 0 and the tag SRAM face the
# middle of the band, those of log bank 1 the gap east of the tag SRAM.
set floorplan(sram_orient)   {log0 MY tag R0 log1 R0}

# Pins: the south row's samples on the lower layer, the north row's on M7
set floorplan(south_layers)  {M5 M7}
set floorplan(north_layer)   M5
set floorplan(west_layer)    M4
set floorplan(north_pitch)   0.336
set floorplan(west_pitch)    0.96
set floorplan(tile_chains)   5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chains 40 and 41 hold the top's clk registers. The top's ring_clk registers
# end chain 42, behind chain 5 of tile 7.
set scan(enable)             scan_en
set scan(scan_in)            scan_in
set scan(scan_out)           scan_out
set scan(excluded)           {u_tap}
set scan(clk_chains)         {40 41}
set scan(ring_chain)         42
set scan(ring_clock)         ring_clk
set scan(ring_source)        {u_tile7 scan_out[5]}
set scan(max_length)         1500
set scan(column_width)       4.0

# ---------------------------------------------------------------------------
# Power grid (um)
# ---------------------------------------------------------------------------

# Straps as {width pitch offset}, a VDD and a VSS strap in each pitch
set pdn(rail_width)          0.018
set pdn(m5)                  {0.12 4.32 1.5}
set pdn(m6)                  {0.288 4.32 1.5}
# M7 crosses each tile's M6 supply straps every 4.32 um, which halves the
# run of tile current along a strap to the nearest via array.
set pdn(m7)                  {0.544 4.32 1.0}
set pdn(m8)                  {1.6 5.44 1.0}
set pdn(m9)                  {1.6 5.44 1.0}
set pdn(sram_m5)             {0.12 2.88 1.0}
set pdn(v6_cut_pitch)        0.08
set pdn(v7_cut_pitch)        0.08
set pdn(v8_cut_pitch)        0.114

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place(min_layer)         M2
set place(max_layer)         M7
set place(clock_min)         M4
set place(density)           0.55
set place(seed)              1
set place(link_height)       12.0
set place(max_wire)          60
set place(adjustment)        0.25
set place(port_buffer)       BUFx6f_ASAP7_75t_L
# Reset arrival at the tile pins that the flow aims at, ps
set place(reset_pin_ps)      480

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# LVT buffers keep the insertion delay short.
set cts(buffers)             {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer)         BUFx16f_ASAP7_75t_L
set cts(cluster_size)        20
set cts(cluster_diameter)    30
set cts(sram_clock_pin)      clk
# Skew and clock pin slew at SS, in ps
set cts(max_skew)            25
set cts(max_slew)            60
# A gate with this many sinks or fewer may be left without a tree.
set cts(min_leaf_sinks)      10
set cts(leaf_buffer)         BUFx4_ASAP7_75t_L

# Tile clock pins are delayed by buffers of about this delay at SS (ps)
# until the tiles' mean insertion meets the top's registers.
set cts(tile_clocks)         {clk ring_clk}
set cts(align_buffer)        BUFx4_ASAP7_75t_L
set cts(align_step)          20
set cts(align_limit)         8
set cts(tile_lag)            15

# Setup of the sample paths fell 5 to 9 ps from the estimate after the tree
# to the routed top's sign-off, in ps. The tile pins' steps allow for it.
set cts(window_setup_loss)   8

# Repair after the tree, with the fast corner for hold, margins in ps
set cts(corners)             {SS FF}
set cts(setup_margin)        10
set cts(hold_margin)         5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Margins of the repair on global routes, in ps
set route(setup_margin)      5
set route(hold_margin)       5
set route(hold_buffer)       BUFx2_ASAP7_75t_R
set route(hold_dont_use)     {BUF*_ASAP7_75t_R}
set route(end_iteration)     64

# Margins of the repair on the extracted, routed top, in ps. Sign-off's
# extraction read the worst band path 4 ps slower than the flow's.
set route(post_setup_margin) 6
set route(post_hold_margin)  -0.1
set route(area_per_period)   20

# Fill of every row after routing. The filler placer needs cells of each
# threshold, since it matches the implant of the cells beside a gap.
set route(fill_cells)        {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

# ---------------------------------------------------------------------------
# Grid-only drop (TT, full load)
# ---------------------------------------------------------------------------

# Loads of the grid-only run before the routed levels' power is known: each
# tile at its share of the top's full load (20.0 mW at TT from netlist
# activity), the top's logic with margin, the tag SRAM and one log bank
# enabled. The sign-off's limit is the specification's share of the drop.
set ir(supply)               0.70
set ir(limit_pct)            1.7
set ir(bump_pitch)           50.0
set ir(bump_pad)             16.0
set ir(tile_mw)              20.0
set ir(logic_mw)             8.0
set ir(sram_active_mw)       2.5
set ir(sram_idle_mw)         0.2
set ir(sram_active)          {tag log0}
# Sheet resistance of each layer in ohm and of each via cut in ohm: the
# platform's values per um times the layer's minimum width. The platform
# gives M8 and M9 none, so they take M7's, as the sign-off's drop check does.
set ir(sheet_ohms)           {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
