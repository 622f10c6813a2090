# ---------------------------------------------------------------------------
# settings.tcl    Release 1.2 tile settings by stage
# ---------------------------------------------------------------------------

# Release 1.2 starts from the released tile settings and changes only what
# is set below.
source flow/tile/settings.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Die of release 1.1 in um, which the 1.2 tile keeps with its pins
set floorplan(die)            {117.072 78.030}

# ---------------------------------------------------------------------------
# Steps of the release
# ---------------------------------------------------------------------------

# Scripts run at the stage scripts' hook points (pre_place, pre_cts,
# pre_global_route), after the tool's own
set release(steps)            flow/release_1_2/tile

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Tree cells, sinks of a leaf buffer, the span of its cluster in um and the
# skew limit in ps at SS. In the split of 1.1, the tile's tree buffers drew
# 4.95 mW, half of it in the buffers themselves, and in trial trees that
# share followed the count of BUFx12f leaf drivers (63 to 207 of them, 0.85
# to 1.22 mW). Without BUFx12f, with clusters of 32 within 40 um and a skew
# limit of 40 ps, the tree took 350 buffers, 260 of them BUFx4, and the
# tile's sign-off power in its own full load fell from 18.86 to 17.29 mW.
# At the released 25 ps the builder's own reserve for routing (about 56 ps)
# used up the limit, and small changes to the netlist or the settings swung
# the tree between 280 and 640 buffers. Wider clusters, a
# looser slew aim, BUFx6f, capped gate sizes, a price on power in placement,
# the clock nets' rule and power recovery gained nothing (1.2 run record).
set cts(buffers)              {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts(cluster_size)         32
set cts(cluster_diameter)     40
set cts(max_skew)             40

# Sample leaf registers, each moved beside its port's input buffer before
# the tree is built
set intake(pin_registers)      {{u_smp_in.g_leaf\[*\].leaf_data\[*\]$*}}
set intake(port_buffers)       input*
set intake(pin_register_count) 96

# Spare groups, one on each point of the grid over the core. A cell entry
# is {kind master tie}: each gate is tied at the input levels of least
# leakage in the kit's TT tables (NAND2 and the buffer low, the rest high).
# Every input of the flop, its clock pin included, is tied low. Groups and
# share are the bounds that the spare check holds the tile to, the share
# counting every spare cell, ties included, against the tile's own cells.
set spare(prefix)             spare
set spare(area)               core
set spare(pitch)              {15.0 15.0}
set spare(halo)               2.0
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
set spare(groups)             {36 44}
set spare(share)              {0.005 0.015}
