..
   ---------------------------------------------------------------------------
   integration.rst    Notes for chip integration
   ---------------------------------------------------------------------------

==============================
gavial-cdc integration notes
==============================

1. Deliverables
===============

The block is delivered as the hardened top level ``gavial_cdc``, with the tile
``gv_tile`` inside it as a hardened macro. The views that ``make`` builds for
each level are listed in the following table.

=========  ================================================  ========================================================
View       Tile                                              Top
=========  ================================================  ========================================================
GDS        ``build/gv_tile/views/gv_tile.gds``               ``build/gavial_cdc/views/gavial_cdc.gds``
LEF        ``build/gv_tile/views/gv_tile.lef``               ``build/gavial_cdc/views/gavial_cdc.lef``
Liberty    ``build/gv_tile/views/gv_tile_SS.lib``,           ``build/gavial_cdc/views/gavial_cdc_SS.lib``,
           ``gv_tile_TT.lib``, ``gv_tile_FF.lib``            ``gavial_cdc_TT.lib``, ``gavial_cdc_FF.lib``
Netlist    ``build/gv_tile/views/gv_tile.v``                 ``build/gavial_cdc/views/gavial_cdc.v``
SPEF       ``build/gv_tile/views/gv_tile_SS.spef``,          ``build/gavial_cdc/views/gavial_cdc_SS.spef``,
           ``gv_tile_TT.spef``, ``gv_tile_FF.spef``,         ``gavial_cdc_TT.spef``, ``gavial_cdc_FF.spef``,
           one extraction                                    one extraction
SDC        ``build/gv_tile/views/gv_tile_func.sdc``,         ``build/gavial_cdc/views/gavial_cdc_func.sdc``,
           ``gv_tile_shift.sdc``                             ``gavial_cdc_shift.sdc``
Clocks     --                                                ``build/gavial_cdc/views/gavial_cdc_SS_reference.rpt``,
                                                             ``_TT`` and ``_FF``: reference of each clock
=========  ================================================  ========================================================

The state of each view, and whether it is signed off, is given in the
README.

2. Clocks and resets
====================

``clk``, ``ring_clk`` and ``jtag_tck`` are asynchronous to each other and
need no phase relation. ``clk`` must be 1.47 GHz or slower in normal use and
100 MHz while scan chains shift. ``ring_clk`` and ``jtag_tck`` must be 100 MHz
or slower.

Each reset may be asserted at any time, and each must stay low for at least
40 ns. After ``ring_rst_n`` is released the host must send nothing on the
ring for 8 ``ring_clk`` cycles.

2.1 Clock reference
-------------------

The port budgets of the block's SDC count from each clock's arrival at the
block's own registers, and not from its clock port. For each clock the
reference is the mean arrival over the top level's edge-triggered
registers, each at the edge that triggers it and midway between its early
and late arrival. The tiles' registers and the SRAMs are not counted. The
registers outside the block that drive or take its ports must be clocked
at this arrival, or their budgets moved by the difference. The reference
of the current layout is listed in the following table, in ps after the
clock edge at the block's clock port, with every port driven by a
BUFx4_ASAP7_75t_R.

=========  =========  ======  ======
Clock      Registers  SS      FF
=========  =========  ======  ======
clk        1,510      562.4   349.5
ring_clk   109        424.2   270.5
jtag_tck   53         211.8   137.3
=========  =========  ======  ======

Nine of the ``jtag_tck`` registers take the falling edge. Setup budgets
count from the late arrival at the register nearest the mean, and hold
budgets from its early arrival, which for ``clk`` at SS are about 601 ps
and 524 ps under the 5% on-chip variation. The figures change with each
layout, and the sign-off run reports them as
``clock_arrival_CLOCK_MODE_CORNER_ns``.

3. Bring-up sequence
====================

After a core reset the block must be configured over the ring before it
sends any record:

1. Wait 8 ``ring_clk`` cycles after the last reset release.
2. Write the tag table (node 9) for every {tile, slot, class} in use. Only
   the lower half of each entry needs a write, because every field lies in
   bits 31:0.
3. Write each tile's probabilities, seeds, selects and slot configuration,
   and then its CTRL register with the enable bit set.
4. Write MERGE_HOLD = 0.

Every write returns with the done flag set when the node took it, and with
busy set when it must be sent again. The same sequence, from step 2, is
needed after every BIST run, because BIST overwrites the tag table.

4. Test
=======

The scan chains are listed in the interface document, section 1.1. During
shift ``scan_en`` and ``test_mode`` must be 1 and ``clk`` and ``ring_clk``
100 MHz. The synchronizers and the TAP are not scanned.

Memory BIST is started and read over the TAP with the instructions
MBIST_CTRL and MBIST_STATUS. A run of all three SRAMs takes about 5,200
``clk`` cycles.

5. Power
========

The block expects VDD and VSS bumps on a 50 um pitch over its whole outline,
alternating in a checkerboard. Its own share of the static drop budget is
1.7% of the supply at the top level and 0.7% in each tile, at full-load
power, with each SRAM counted at 2.5 mW. Together they leave the 3% at
1.25 x full load.
