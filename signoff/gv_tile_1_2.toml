# ---------------------------------------------------------------------------
# gv_tile_1_2.toml    Sign-off of the release 1.2 tile
# ---------------------------------------------------------------------------

include = "signoff/gv_tile.limits.toml"
design  = "designs/gv_tile_1_2.json"

# The build folder may be given as -D build=FOLDER, to judge a trial layout.
[vars]
build = "build"

[files]
synth = "$build/gv_tile_1_2/synth.v"
def   = "$build/gv_tile_1_2/route.def"
gds   = "$build/gv_tile_1_2/final.gds"

# ===========================================================================
# Release 1.2 against release 1.1
# ===========================================================================

# A new layout of the 1.1 function with the mends of release 1.1 (the
# specification, section 10). Chip integration keeps the tile's
# outline and pins, so those are held to the routed 1.1 tile.
[frozen]
start = "build/gv_tile_eco/route.def"
keep  = ["pins", "pin_order", "outline"]

# Full-load power a tenth under 1.1 (19.71 mW in its release run), in the
# tile's own full-load window. The top's 148 mW target needs about
# 17.85 mW a tile in the top's window, 1.3% above the tile's own run.
[[goal]]
figure = "power_mw"
max    = 17.6

# ===========================================================================
# Power
# ===========================================================================

# Power and drop are taken over the workload's full-load window, which the
# bench prints, and not over its configuration through the ring.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/gv_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gv_tile_shift.sdc"]

# ===========================================================================
# Port budgets
# ===========================================================================

# Drivers and loads at every port, as at the top
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Samples: the top's 340 ps plus its buffered 150 um M7 run to the north row.
# The data allow for part of the top's registers clocked up to 50 ps after the tile's.
[[timing.port]]
name      = ["smp_data*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.420]

[[timing.port]]
name      = ["smp_valid"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = ["smp_ready"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.400]

# Records: about 160 um of M7 from the south row to its link register
[[timing.port]]
name      = ["evt_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.150]
output_ns = [0.0, 0.200]

# Ring: the two ends of a hop share one period plus up to 420 um of route
[[timing.port]]
name      = ["ring_in*", "ring_out*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Scan while the chains are held: the top's 100 ps and its route to the west edge
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Scan while shifting: chain 5 runs from tile to tile like the ring
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

# ===========================================================================
# Crossings
# ===========================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asserted asynchronously and released by a two-flop synchronizer in each domain that uses it"

[[crossing]]
scheme = "static"
from   = ["tile_id"]
reason = "tied to a constant at the top"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2$*"]
reason = "the core side's synchronized reset into ring_clk, through u_ring_node.u_core_reset_sync, which the rst_n port clears at once"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request$*"]
reason = "four-phase ring request into clk, through u_ring_node.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.acknowledge$*"]
reason = "four-phase acknowledge into ring_clk, through u_ring_node.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write*", "u_ring_node.request_address*", "u_ring_node.request_data*"]
reason = "held while the request is up, and loaded in clk only on the synchronized request's rise"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.acknowledge_data*"]
reason = "held while the acknowledge is up, and loaded in ring_clk only on the synchronized acknowledge"

# ===========================================================================
# Structure
# ===========================================================================

[[allow]]
what   = "constant_output"
names  = ["evt_data[40]", "evt_data[41]", "evt_data[42]", "evt_data[43]", "evt_data[44]", "evt_data[45]", "evt_data[46]", "evt_data[47]", "evt_data[48]", "evt_data[49]", "evt_data[50]", "evt_data[51]"]
reason = "the crossing field of a tile record is 0, and the top fills it from the tag table"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile holds no SRAM, and the port is kept so that every tile and the top share one test wiring"

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
