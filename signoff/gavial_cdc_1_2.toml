# ---------------------------------------------------------------------------
# gavial_cdc_1_2.toml    Sign-off of the release 1.2 top
# ---------------------------------------------------------------------------

include = ["signoff/gavial_cdc.limits.toml", "signoff/gavial_cdc_bumps.toml"]
design  = "designs/gavial_cdc_1_2.json"

# The build folder may be given as -D build=FOLDER, to judge a trial layout.
[vars]
build = "build"

[files]
synth = "$build/gavial_cdc_1_2/synth.v"
def   = "$build/gavial_cdc_1_2/final.def"
gds   = "$build/gavial_cdc_1_2/final.gds"

# ===========================================================================
# Release 1.2 against release 1.1
# ===========================================================================

# A new layout of the 1.1 function with the mends of release 1.1 (the
# specification, section 10). Chip integration keeps the top's outline and
# pins, so those are held to the routed 1.1 top.
[frozen]
start = "build/gavial_cdc_eco/final.def"
keep  = ["pins", "pin_order", "outline"]

# Full-load power a tenth under 1.1 (177.7 mW in its release run), with the
# tiles at their own runs' power and each SRAM at 2.5 mW
[[goal]]
figure = "power_mw"
max    = 161

# Mean clock arrival at the top's registers within 5 ps of the 1.1 release
# run (548.6 ps at SS and 344.3 ps at FF), so that the chip's tree and the
# port budgets stand as they are
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min    = 0.5436
max    = 0.5536

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min    = 0.3393
max    = 0.3493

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
sdc  = ["constraints/gavial_cdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gavial_cdc_shift.sdc"]

# ===========================================================================
# Macros
# ===========================================================================

# The kit's model ORs writes and drives X when deselected.
[[macro]]
name  = "fakeram_256x64"
model = ["build/src_1_2/tb/fakeram_256x64.sv"]

[[macro]]
name = "gv_tile"
lef  = "$build/gv_tile_1_2/gv_tile.lef"
gds  = "$build/gv_tile_1_2/final.gds"
lib  = { slow = "$build/gv_tile_1_2/gv_tile_SS.lib", typical = "$build/gv_tile_1_2/gv_tile_TT.lib", fast = "$build/gv_tile_1_2/gv_tile_FF.lib" }

# ===========================================================================
# Port budgets the specification leaves open
# ===========================================================================

# Samples while shifting: the neighbours' registers and wires are unchanged
[[timing.port]]
name      = ["smp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Records while shifting, as in the functional mode
[[timing.port]]
name      = ["evt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

# Scan ports in functional mode: nothing outside uses them, so the outside
# takes 10 ps and the long route to the west edge has the rest
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.010]
output_ns = [0.0, 0.010]

# ===========================================================================
# Crossings
# ===========================================================================

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_tile*"]
reason = "each tile synchronizes its own resets, which the tile's own sign-off run checks"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asserted asynchronously and released by a two-flop synchronizer in each domain that uses it"

[[crossing]]
scheme = "other"
from   = ["jtag_trst_n"]
reason = "IEEE 1149.1 test reset, which clears the TAP directly while jtag_tck is held, and reaches clk only through the start bit"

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
from   = ["u_ring_node.request_write*", "u_ring_node.request_node*", "u_ring_node.request_address*", "u_ring_node.request_data*"]
reason = "held while the request is up, and loaded in clk only on the synchronized request's rise"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.acknowledge_data*"]
reason = "held while the acknowledge is up, and loaded in ring_clk only on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_ctrl[0]*"]
reason = "BIST start bit into clk, through u_mbist.u_start_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.mbist_ctrl[1]*", "u_tap.mbist_ctrl[2]*", "u_tap.mbist_ctrl[3]*"]
reason = "SRAM select, held while the start bit is up and loaded in clk only on the synchronized start"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.started$*", "u_mbist.done$*"]
reason = "BIST state as {done, started} into jtag_tck, through u_tap.u_status_sync, in a code in which every change moves one bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.fail*"]
reason = "BIST fail bits into jtag_tck, through u_tap.u_status_sync beside {done, started}; steady for a clk cycle before done rises and after it falls, and read only while the synchronized done is set"

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
