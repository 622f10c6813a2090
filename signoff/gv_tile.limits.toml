# gv_tile: the specification's limits for the hardened tile

kind = "block"
kit  = "asap7"

# Cell setting: twice the planned 39,000; the size check allows 1.5 times it.
cells = 78000

# Static drop at full-load power. The block's 3% per rail holds at 1.25 x full load,
# so the levels share 2.4% at 1.0 x: 0.7% in the tile and 1.7% at the top. The tile's
# workload for this is its share of the top's full load.
[limits]
ir_drop_pct = 0.7

# Tile signals stay on M1 to M6.
[routing]
top_layer = "M6"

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

# Sustained intake of the tile's own workload.
[[goal]]
figure = "bench_tile_samples_per_cycle"
min    = 1.0

# Outline at RTL freeze: 3:2 at 64% starting utilization, 117.07 x 78.03 um die.
[[goal]]
figure = "die_area_um2"
max    = 9140
