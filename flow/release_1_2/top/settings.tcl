# ---------------------------------------------------------------------------
# settings.tcl    Release 1.2 top settings by stage
# ---------------------------------------------------------------------------

# Release 1.2 starts from the released top settings and changes only what
# is set below. The die follows from the tile's outline, which 1.2 keeps.
source flow/top/settings.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Spare groups in one row along the logic band. A point that falls near an
# SRAM moves sideways to the nearest clear place. Groups keep 6 um from an
# SRAM, which closes the 12 um gap east of the tag SRAM, where the pins of
# log bank 1 face. The cells are those of the tile's groups.
set spare(prefix)             spare
set spare(area)               {north 52.0}
set spare(pitch)              {65.0 52.0}
set spare(halo)               6.0
set spare(margin)             0.5
set spare(cells)              {
  {nand NAND2x1_ASAP7_75t_R  low}
  {nor  NOR2x1_ASAP7_75t_R   high}
  {inv  INVx1_ASAP7_75t_R    high}
  {inv  INVx1_ASAP7_75t_R    high}
  {aoi  AOI22x1_ASAP7_75t_R  high}
  {oai  OAI22x1_ASAP7_75t_R  high}
  {buf  BUFx2_ASAP7_75t_R    low}
  {flop SDFHx1_ASAP7_75t_R   low}
}
set spare(free)               {flop}
set spare(groups)             {7 9}
set spare(share)              {0.005 0.015}

# ---------------------------------------------------------------------------
# Steps of the release
# ---------------------------------------------------------------------------

set release(steps)            flow/release_1_2/top

# ---------------------------------------------------------------------------
# Clock latency
# ---------------------------------------------------------------------------

# Leaf clusters of 32 sinks within 40 um, as in the 1.2 tile. Against the
# released 20 within 30 um, the tree of the mended top takes 172 buffers in
# place of 187, and more of its delay is wire, which is about as slow at FF
# as at SS. The tree stage's estimate of the mean arrival at the top's
# registers went from 499.5 to 512.4 ps at SS and from 303.0 to 315.3 ps at
# FF. With the released clusters, neither LVT buffers at the root nor RVT
# trunk cells brought both corners within 5 ps of 1.1 in the probes of
# section 11 of the 1.2 run record.
set cts(cluster_size)        32
set cts(cluster_diameter)    40

# Mean arrival at the top's registers in ps, in the latency stage's own
# estimate on placement: the 1.1 top's sign-off figures (548.6 ps at SS and
# 344.3 ps at FF) less what sign-off read above this estimate on a trial of
# this tree (16.0 ps at SS and 12.4 ps at FF), since sign-off's extraction
# reads the tree's long wires slower than the flow's estimate does.
set cts(latency_target)      {SS 532.6 FF 331.9}
# Cells of the shared trunk, from the root, that the stage may change, and
# the cells that each may take besides its own: buffers from x8 up, RVT,
# whose delay rises more from FF to SS, and LVT.
set cts(trunk_depth)         3
set cts(trunk_buffers)       {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# ---------------------------------------------------------------------------
# Tile clock delay cells after routing
# ---------------------------------------------------------------------------

# A tile whose data inputs miss this setup slack at SS (ps) has its clk
# delay cells swapped to the slower threshold, if its outputs keep the same
# floor and its inputs keep the hold floor at FF. A BUFx4 adds about 11 ps
# at SS and 4 ps at FF as RVT.
set skew(clock)               clk
set skew(cells)               {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
set skew(setup_floor)         5.0
set skew(hold_floor)          2.0
set skew(skipped_pins)        {clk ring_clk rst_n ring_rst_n scan_* test_mode}
