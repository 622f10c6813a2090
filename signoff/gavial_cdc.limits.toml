# gavial_cdc: the specification's limits for the top level

kind = "block"
kit  = "asap7"

# Cell setting for the top's own logic: twice the 7,000 of the first synthesis, which
# corrected the planned 25,000; the size check allows 1.5 times it.
cells = 14000

# Static drop at full-load power. The block's 3% per rail holds at 1.25 x full load,
# so the levels share 2.4% at 1.0 x: 1.7% at the top and 0.7% in the tile. Each tile
# counts at its own run's power, which is its share of the full load.
[limits]
ir_drop_pct = 1.7

# Each SRAM counts 2.5 mW when enabled and 0.2 mW when deselected. All three take the
# enabled figure, which covers the full load's tag and active log bank with margin.
[power]
macro_mw.fakeram_256x64 = 2.5

# Top signals stay on M1 to M7; M8 and M9 carry power only.
[routing]
top_layer = "M7"

# Core clock: 1.47 GHz in func, 100 MHz scan shift.
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Configuration ring clock: 100 MHz, asynchronous to clk.
[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Test access port clock: 100 MHz, asynchronous to clk.
[[timing.clock]]
name           = ["jtag_tck"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Sample ports, south edge: the processor clusters sit a tile away.
[[timing.port]]
name      = ["smp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Event port, north edge.
[[timing.port]]
name      = ["evt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

# Ring and test access ports, west edge: 4 ns each way.
[[timing.port]]
name      = ["ring_in*", "ring_out*", "jtag_tms", "jtag_tdi", "jtag_tdo"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan data ports, west edge: 4 ns each way while shifting.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained intake: one vector per tile per cycle.
[[goal]]
figure = "bench_samples_per_cycle"
min    = 8.0

# Full load: one record per cycle at the event port.
[[goal]]
figure = "bench_events_per_cycle"
min    = 1.0

# A sample reaches its record at the block output within 16 cycles when nothing contends.
[[goal]]
figure = "bench_max_event_latency_cycles"
max    = 16

# Outline at RTL freeze: two rows of four tiles, 10 um channels and the north band.
[[goal]]
figure = "die_area_um2"
max    = 115300
