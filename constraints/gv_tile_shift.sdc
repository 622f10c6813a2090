# ---------------------------------------------------------------------------
# gv_tile_shift.sdc    Tile constraints, scan shift mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

set core_period 10000
set ring_period 10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ===========================================================================
# Mode
# ===========================================================================

# Scan shift: every clock gate passes the clock and the chains shift
set_case_analysis 1 [get_ports scan_en]
# Test mode is on while the chains shift
set_case_analysis 1 [get_ports test_mode]

# ===========================================================================
# Drivers and loads
# ===========================================================================

# A flow sets skip_port_drivers to 1 while it writes the tile's timing views,
# because the driver on clk would otherwise be counted into every arc.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Sample port, south edge
# The top's 340 ps plus 60 ps for its port buffer and the 150 um M7 run to
# the north row of tiles. The data take 20 ps more, because the top's
# registers are clocked up to 50 ps after the tile's once the top is routed,
# and the top's tree takes up the rest. smp_valid gates the leaf clocks,
# whose gates sit early on the tree, so it keeps the plain budget. The nets
# to the north row can't take hold buffers at the top, so the tile holds
# from a minimum of 0.
set_input_delay  {*}$core -max 420 [get_ports smp_data[*]]
set_input_delay  {*}$core -min 0   [get_ports smp_data[*]]
set_input_delay  {*}$core -max 400 [get_ports smp_valid]
set_input_delay  {*}$core -min 0   [get_ports smp_valid]
set_output_delay {*}$core -max 400 [get_ports smp_ready]
set_output_delay {*}$core -min 0   [get_ports smp_ready]

# Event port, north edge
# The records of the south row cross the north row to their link registers
# in the band, about 160 um of M7 (70 ps). evt_ready adds the link's
# clock-to-Q (50 ps) and the records its setup (30 ps), each with margin for
# skew between the levels.
set_input_delay  {*}$core -max 150 [get_ports evt_ready]
set_input_delay  {*}$core -min 0   [get_ports evt_ready]
set event_outputs [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$core -max 200 $event_outputs
set_output_delay {*}$core -min 0   $event_outputs

# Ring port, west in and east out
# One node's register feeds the next over up to 420 um of buffered M7, so
# the two ends of a hop must share one ring period plus that route.
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 5500 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 5500 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# Scan ports
# Tile t's chain 5 feeds the same chain of tile t+1, so its ends share one
# period like a ring hop. The clk chains take the same figure, which holds
# the top's 4 ns plus its route to the west edge.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay  {*}$core -max 5500 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 5500 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out
set_input_delay  {*}$ring -max 5500 [get_ports {scan_in[5]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[5]}]
set_output_delay {*}$ring -max 5500 [get_ports {scan_out[5]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[5]}]

# ===========================================================================
# Asynchronous and static inputs
# ===========================================================================

# rst_n is asserted asynchronously and released by a synchronizer in each
# domain, so only its delay to them is bounded. The top aims its part at the
# tile's pins within 480 ps, and the routed path here takes about 110 ps at
# SS, so the flat run holds the whole path to the top's 680 ps.
set_max_delay -ignore_clock_latency 400 -from [get_ports rst_n]
# rst_n has no hold or removal relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n reaches only its ring_clk synchronizer, bounded like rst_n.
set_max_delay -ignore_clock_latency 400 -from [get_ports ring_rst_n]
# ring_rst_n has no hold or removal relation to any clock.
set_false_path -hold -from [get_ports ring_rst_n]

# tile_id is tied at the top and never changes while a clock runs, so its
# paths are only bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {tile_id[*]}]
# tile_id is static, so it has no hold relation to any clock.
set_false_path -hold -from [get_ports {tile_id[*]}]

# ===========================================================================
# Crossings between clk and ring_clk
# ===========================================================================

# Ring requests enter clk through a synchronizer, and their address and data
# are held while it settles. One core period bounds the skew between them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# The ring_clk to clk crossings have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Acknowledges enter ring_clk through a synchronizer, and read data is held
# while it settles. One core period bounds the skew between them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The clk to ring_clk crossings have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
