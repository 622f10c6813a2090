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

# Mean arrival at the top's registers in ps at SS, as the tree stage of the
# 1.1 top estimated it on placement (545.1 ps, which its sign-off read as
# 548.6 ps). Delay cells at the root bring the 1.2 top nearest to it.
set cts(latency_target)      545.1
set cts(latency_buffers)     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts(latency_limit)       6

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
