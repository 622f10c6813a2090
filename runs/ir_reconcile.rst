..
   ---------------------------------------------------------------------------
   ir_reconcile.rst    Drop map against the sign-off's drop checks
   ---------------------------------------------------------------------------

======================
Drop reconciliation
======================

After the first full pass the project's drop map gave 1.35% VDD and 1.41%
VSS for both levels together at 1.25 x full load, while the top's sign-off
figure alone, scaled from its 51.2 mW to the map's load, came near 1.5% at
1.0 x. The two were compared again on the routed top built from the tree of
commit bcc0f6c with the merge held in the BIST finish cycle (its DEF has the
SHA-256 c2842e37...), with the tile's own run on the working tree of commit
1f72408. The runs were:

- ``signoff run signoff/gv_tile.toml --only power,ir``, over the tile's
  workload window.
- ``signoff run signoff/gavial_cdc.toml --only power,ir``, once as
  configured and once with each tile counted at 20 mW.
- ``make check-ir-map`` with the tile's report of the first run, the top's
  report of the run with the tiles at 20 mW and the workload activity of
  the flat netlist.

1. What each models
===================

The models are compared in the following table.

==================  ==========================================  ==========================================
Item                Drop map (both levels)                      Sign-off (top, and tile alone)
==================  ==========================================  ==========================================
Feed points         the points of                               the same points, as 1.6 um pin boxes;
                    ``signoff/gavial_cdc_bumps.toml`` on M9,    the tile is fed over the whole of each
                    as 1 um squares                             of its 14 M6 straps
Resistances         ``ir(sheet_ohms)`` of the top's settings,   the same values
                    M8 and M9 at M7's 0.401 ohm a square
Top cells           the power table (flat netlist activity of   its own run of the top's workload window
                    the workload window, or the sign-off's)
Tiles               each at the tile's own sign-off power       each copy at its own run's power, found
                                                                under ``build/signoff`` or at the
                                                                macro's report, else 0 W
SRAMs               2.5 mW for tag and log0, 0.2 mW for log1    Liberty power plus 2.5 mW each
Load factor         1.25 on every load                          1.0
Tile current        spread over each M6 strap where the M7      at the middle of each M6 strap
                    straps cross it
Figure              worst pin of the top, and each tile's pin   worst node of the grid
                    node plus the tile's own drop scaled by
                    its power
==================  ==========================================  ==========================================

2. Why they differed
====================

The first-pass figures came from the tile's part. The tile's run of commit
8354369 gave 6.12 mW and 0.17%, and the map scaled that drop by the 25 mW
that the flat table gives a tile at 1.25 x, which put 4.85 mV inside each
tile. The map as it stood before this change, run on the new layout with
those tile figures, gives 1.361% and 1.406%, the first-pass figures. With
the tile's run over its workload window (19.687 mW, 0.378% VDD, 0.367% VSS)
it gives 1.147% and 1.179%.

Scaling the top's sign-off figure by its total power does not hold. As
configured, the top's run found no run of the tile and counted every tile at
0 W (9.78 mW in all), and its worst points lay at the SRAMs:

.. code-block:: text

   drop/VDD pass 0.43043 % (at most 1.7), 3.01 mV at clkbuf_leaf_10_clk (245.754, 190.35)
   drop/VSS pass 0.65686 % (at most 1.7), 4.6 mV at clkbuf_leaf_10_clk (245.754, 190.08)

With each tile at 20 mW (169.8 mW in all) the worst points moved onto the
tiles:

.. code-block:: text

   drop/VDD pass 1.572 % (at most 1.7), 11 mV at u_tile2 (322.68, 41.397)
   drop/VSS pass 1.5297 % (at most 1.7), 10.7 mV at u_tile0 (68.568, 41.013)

The two models differ in where a tile's current enters the grid. In the
sign-off's current file 196 vias from M6 to M7 carry tile 2's 29 mA, and the
current then runs along each M6 strap to its middle, up to 1.44 mA between
the last crossing (x = 318.44 um) and the middle (x = 322.68 um). The place
and route tool draws the same current through 392 via connections and at
most 0.13 mA flows along any piece of M6. The same tool was run on the
sign-off's loads with the tile's straps taken as plain wires and the current
drawn at chosen points. The drop at the tile pins is listed in the following
table, at 1.0 x with each tile at 20 mW.

===============================================  =================  =================
Model of the tile's current                      VDD, mV            VSS, mV
===============================================  =================  =================
Sign-off                                         6.78 to 11.00      6.17 to 10.71
Map (the tile as one pin)                        3.37 to 3.70       3.21 to 3.94
One point at the middle of each strap            9.08 to 12.02      7.68 to 12.04
27 points along each strap, straps not joined    3.39 to 3.71       3.22 to 3.94
===============================================  =================  =================

The tool therefore reads the sign-off's figure when it takes the current
where the sign-off does, and the map's figure when the current is spread.
The tile's pin node also equals the worst of its 378 points within 0.05 mV,
so it is the tile's worst node. With the tiles at 0 W the two analyses
differ by the solver alone: 3.26 mV against 3.01 mV on VDD and 4.74 mV
against 4.60 mV on VSS, the map higher. The sign-off's database resistances
and 1.6 um feed squares in the map gave the same 3.25 to 3.27 mV.

A tile draws its current along the whole of each strap, through its own M5
straps, and its own sign-off run holds every strap at the supply over its
whole length. The run along the strap to its middle, about 8 mV of tile 2's
11.0 mV, belongs to neither level. The sum of the two sign-off figures
counts it, so the map's figure for both levels lies well below that sum, and
its model stands. Its loads and bookkeeping were corrected.

3. Changes to the map
=====================

- Each tile draws the power of the tile's own sign-off run. It took the flat
  table's sum of the tile's cells before, and the run's figure only where
  the table had none. The table's figure is kept, and the check fails when
  it exceeds the run's by more than 5%, because the run would then not be
  the tile's share of full load.
- Each instance keeps its worst row of the voltage file, not the last one
  read. The tool writes one row for a tile, so no figure moved.
- The feed points are checked against the bump map of the bump step
  (``build/gavial_cdc/bumps/bumps.csv``). Each point must lie under a pad of
  its rail and each pad must hold a point, or the check fails.
- The top's sign-off report is read for its power and drop figures, which
  are printed beside the map's and not judged.
- The pictures draw the pads of each rail, the other rail's dimmed, and the
  feed points. ``scripts/ir_map.py pictures`` draws smaller copies of a
  finished run for the documents.

4. Figures
==========

The map's figures for both levels at 1.25 x are listed in the following
table. The first row is from the project's checks of commit 8354369; the
others are of the layout named above.

=============================================  =============  =============  ================
Map                                            VDD            VSS            Verdict
=============================================  =============  =============  ================
First full pass                                1.35%          1.41%          PASS
Old map, first-pass tile figures               1.361%         1.406%         PASS
Old map, tile run over its window              1.147%         1.179%         PASS
New map, same inputs                           1.133%         1.164%         FAIL (feeds)
New map, feed points of this bump map          1.157%         1.111%         PASS
New map, the sign-off's table for the top      1.147%         1.103%         PASS
=============================================  =============  =============  ================

The new map's comparison with the sign-off, for the feed points of this bump
map, reads as follows (tile and top at 1.0 x, the rest at 1.25 x).

.. code-block:: text

   top's power 169.78 mW, the map's 167.62 mW at 1.0 x
   rail       tile       top     sum_x       map     top_x   map_top
   VDD       0.378     1.572     2.438     1.157     1.965     0.910
   VSS       0.367     1.530     2.371     1.111     1.912     1.008

Both levels together use 39% of the 3% limit on VDD and 37% on VSS. The
top's sign-off figure, 1.572% against its 1.7%, holds the strap run of
section 2. Supply pins given in the tile's abstract as one rectangle per
crossing span would take most of it out, because the sign-off draws a
current at the middle of each rectangle. The last row of the table in
section 2 stands for that case in the place and route tool, and the
sign-off was not run on it.

5. Misses and what was not checked
==================================

- ``signoff/gavial_cdc_bumps.toml`` holds the feed points of the previous
  die. 14 VDD and 9 VSS points lie under no pad of the current bump map, and
  the bump step lists 246 VDD and 234 VSS points against 226 and 228. Both
  the map and the sign-off read that file, and the map fails on it until it
  is copied from the bump step.
- The top's sign-off run counts each tile at 0 W unless the tile's run stands
  under ``build/signoff/gv_tile`` or the macro names its report. Its figures
  of section 2 with the tiles at 20 mW are from a run with that power given.
- The flat table gives the top's own cells 4.92 mW at 1.0 x and the sign-off
  1.40 mW. The difference was not traced. It moves the map's figure by
  0.07 mV.
- The 3% to 8% between the two solvers was not traced further.
- No analysis of both levels' grids together was made. The map adds the
  tile's worst drop to the top's worst at the tile, which counts both even
  where they do not coincide.
- The pictures for the documents were drawn in a build folder. None is
  committed yet.
