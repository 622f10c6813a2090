# ---------------------------------------------------------------------------
# gavial_cdc_eco.toml    Sign-off of the release 1.1 top ECO
# ---------------------------------------------------------------------------

include = ["signoff/gavial_cdc.limits.toml", "signoff/gavial_cdc_bumps.toml"]
design  = "designs/gavial_cdc_eco.json"

# The reference of equivalence is a synthesis of the patched RTL, and the
# layout is the edited release database with the 1.1 tiles.
[files]
synth = "build/gavial_cdc_eco/synth.v"
def   = "build/gavial_cdc_eco/final.def"
gds   = "build/gavial_cdc_eco/final.gds"

# ===========================================================================
# ECO against release 1.0
# ===========================================================================

# The edit adds cells beside the logic they join and legalizes only them, so
# the ports, the outline and the clock tree are those of the release.
[frozen]
start = "build/gavial_cdc/final.def"
keep  = ["pins", "pin_order", "outline", "clock_tree"]

# Goals fixed before the edit ran (architecture budget: under 100 cells)
[[goal]]
figure = "cells_added"
max    = 100

# No gate is replaced, so no cell is removed.
[[goal]]
figure = "cells_removed"
max    = 0

# Legalization places the new cells among locked release cells. A released
# cell moves only where the sizing round made it or a neighbour larger, so
# fewer cells move than are sized.
[[goal]]
figure = "moved_beyond_sized"
value  = "cells_moved - cells_resized"
max    = 0

# The edit touches 149 nets: new cells' outputs, split D and enable nets and
# nets with new loads (ECO record). The router may rip up neighbours of
# these, for which 15% is allowed.
[[goal]]
figure = "nets_rerouted"
max    = 172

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
model = ["build/eco/src/tb/fakeram_256x64.sv"]

[[macro]]
name = "gv_tile"
lef  = "build/gv_tile_eco/gv_tile.lef"
gds  = "build/gv_tile_eco/final.gds"
lib  = { slow = "build/gv_tile_eco/gv_tile_SS.lib", typical = "build/gv_tile_eco/gv_tile_TT.lib", fast = "build/gv_tile_eco/gv_tile_FF.lib" }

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
from   = ["u_mbist.running$*", "u_mbist.done$*"]
reason = "BIST running and done into jtag_tck, through u_tap.u_status_sync"

[[crossing]]
scheme = "other"
from   = ["u_mbist.fail*"]
reason = "fail bits change only while the test runs and are read over the TAP after the synchronized done is seen"

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
