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

# Sinks of a leaf buffer, and the span of its cluster in um. Clusters of 32
# within 40 um built the first 1.2 tile's tree with 283 buffers, 238 of them
# at the leaves, where clusters of 20 within 30 um took 439 and 378, and the
# tree's power fell from 3.86 to 2.90 mW in the tile's own full load. Wider
# clusters (40 within 50 um, 48 within 60 um) and a looser slew aim each
# gave over 380 leaf buffers.
set cts(cluster_size)         32
set cts(cluster_diameter)     40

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
