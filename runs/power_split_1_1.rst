..
   ---------------------------------------------------------------------------
   power_split_1_1.rst    Power split of the 1.1 full-load window
   ---------------------------------------------------------------------------

=======================================
Power split of release 1.1 at full load
=======================================

The figures below come from one run of the target ``power-split-1-1``
(``flow/release_1_2/power_split.mk``) in the working tree of commit e499e70.
The target read the activity of the full-load window and the routed 1.1
netlists and parasitics as ``make check-power-eco`` had left them under
``build/``, so no window was simulated again. The run wrote into a build
folder of its own, with the split's inputs pointed at those files:

::

   make -f Makefile -f flow/release_1_2/power_split.mk power-split-1-1 BUILD=<folder> \
     POWER_SPLIT_ACTIVITY=build/power_eco/workload.saif \
     POWER_SPLIT_TOP_NETLIST=build/gavial_cdc_eco/final.v \
     POWER_SPLIT_TILE_NETLIST=build/gv_tile_eco/final.v \
     POWER_SPLIT_TOP_SPEF=build/gavial_cdc_eco/final.spef \
     POWER_SPLIT_TILE_SPEF=build/gv_tile_eco/route.spef

Where the Makefile includes the rules of ``flow/release_1_2`` and
``check-power-eco`` has run, ``make power-split-1-1`` alone reads the same
files. The router's power analysis
(``flow/release_1_2/power_split.tcl``) wrote the data of every cell, and
``scripts/power_split.py`` wrote the tables, as text and as CSV, to
``power_split_1_1/workload_split_u_tile0.txt`` and ``.csv`` in the build
folder. The target took about 40 s at four threads, in at most 2.4 GB.

1. Window and netlists
======================

The inputs are listed in the following table. They are those of the 1.1
power check, whose report gives the same totals (173.030 mW in all,
164.675 mW of standard cells, 20.007 mW for ``u_tile0`` and 4.676 mW for the
top's own logic).

==============  ==========================================================
Input           Value
==============  ==========================================================
Window          full load, 22,929.3 to 24,289.3 ns of the test ``workload``
Activity        ``power_eco/workload.saif``, 1,546,523 of 1,546,523 pins
Top             ``gavial_cdc_eco/final.v`` with ``final.spef``
Tile            ``gv_tile_eco/final.v`` with ``route.spef``, read once for
                each of the eight copies
Corner          TT, with the Liberty of every threshold of the kit
Tile shown      ``u_tile0``
==============  ==========================================================

2. Method
=========

Every leaf cell is put in one class. A tree buffer is any buffer or inverter
at whose output a clock arrives, in the tile's and the top's trees alike,
the top's delay cells in front of the tiles included. The clock gates are
the ICG cells, and with the tree buffers they make up the report's clock
group. Hold buffers are the cells named ``hold<N>`` by the repair step.
Combinational logic is the rest: the synthesized gates, the repair and port
buffers, tie cells and the cells of the 1.1 ECO.

The flops' clock-pin power comes from a second pass in the same session, in
which every register pin but the clock is set to zero activity at its own
duty, so a register's internal power is then that of its clock pin alone.
Flop data is the register's total less that figure. The 19,841 registers
whose other pins did not move in the window measure the same in both
passes, as they must.

Leakage is a column of every class. A flop's leakage is counted in flop
data, so the clock-pin row holds internal power only. The timer books a
net's switching power on its driver, so charging the flops' clock pins is
part of the tree buffers' and gates' switching power.

Units are read from the instance names, which keep the unit as a prefix.
Tree buffers carry none, so a leaf buffer is counted in the unit of most of
the registers it drives, and every other tree buffer in the clock trunk.
Repair, hold and port buffers and the ECO cells have no unit either and are
shown as "no unit".

3. Whole design
===============

The classes of the whole design are listed in the following table, in mW.
They add up to 173.027 mW against the report's 173.030 mW, a difference of
-0.003 mW from the report's four digits. The tree buffers and gates give
51.585 mW, equal to the report's clock group.

=====================  =======  ========  =========  =======  =======
Class                  Cells    Internal  Switching  Leakage  Total
=====================  =======  ========  =========  =======  =======
Tree buffers           6,506    20.854    20.086     0.026    40.967
Clock gates            1,534    4.352     6.257      0.010    10.618
Flop clock pins        52,112   43.319    0.000      0.000    43.319
Flop data              52,112   12.010    8.446      0.017    20.473
Combinational logic    272,293  15.456    32.637     0.097    48.191
Hold buffers           13,522   0.818     0.282      0.005    1.105
SRAM macros (e)        3        7.912     0.056      0.387    8.355
Sum of classes                  104.722   67.764     0.541    173.027
=====================  =======  ========  =========  =======  =======

(e) Estimate: rests on the SRAM's abstract Liberty view.

The 113,537 filler, decap and tap cells have no power view and draw
nothing.

4. One tile
===========

The classes of ``u_tile0`` are listed in the following table, in mW. The
tile draws 20.007 mW in the top's window, against 19.71 mW in the tile's own
sign-off run, which was not split.

=====================  =======  ========  =========  =======  =======  =====
Class                  Cells    Internal  Switching  Leakage  Total    Share
=====================  =======  ========  =========  =======  =======  =====
Tree buffers           779      2.528     2.415      0.003    4.945    24.7%
Clock gates            187      0.533     0.774      0.001    1.308    6.5%
Flop clock pins        6,305    5.297     0.000      0.000    5.297    26.5%
Flop data              6,305    1.481     1.051      0.002    2.533    12.7%
Combinational logic    32,975   1.851     3.955      0.011    5.818    29.1%
Hold buffers           1,352    0.080     0.025      0.000    0.105    0.5%
Tile total             41,598   11.769    8.219      0.018    20.007
=====================  =======  ========  =========  =======  =======  =====

The eight tiles differ little, as the following table shows (mW).

=====================  ====================  ====================  ======
Class                  Lowest                Highest               Spread
=====================  ====================  ====================  ======
Tree buffers           4.945 (``u_tile2``)   4.946 (``u_tile4``)   0.01%
Clock gates            1.308 (``u_tile3``)   1.308 (``u_tile2``)   0.01%
Flop clock pins        5.297 (``u_tile7``)   5.297 (``u_tile5``)   0.01%
Flop data              2.531 (``u_tile2``)   2.537 (``u_tile7``)   0.23%
Combinational logic    5.796 (``u_tile4``)   5.818 (``u_tile7``)   0.37%
Hold buffers           0.105 (``u_tile5``)   0.105 (``u_tile1``)   0.35%
Tile total             19.983 (``u_tile4``)  20.010 (``u_tile7``)  0.14%
=====================  ====================  ====================  ======

The units of ``u_tile0`` are listed in the following table, in mW. The
synchronizers and the root gate draw under 0.02 mW together and are left
out, so the rows add up to 19.992 mW of the tile's 20.007 mW.

===================  ======  =====  =====  =========  =========  =====  =====  ======
Unit                 Cells   Tree   Gates  Clock pin  Flop data  Logic  Hold   Total
===================  ======  =====  =====  =========  =========  =====  =====  ======
``u_injector``       5,413   0.249  0.362  1.244      1.494      2.285  --     5.634
``u_gather``         14,777  0.742  0.236  1.326      0.474      1.675  --     4.453
slots (12)           5,426   0.742  0.532  1.914      0.288      0.322  --     3.797
``u_tracker``        967     0.285  0.024  0.510      0.142      0.233  --     1.195
``u_smp_in``         212     0.148  0.054  0.159      0.035      0.023  --     0.419
``u_event_queue``    3,503   0.053  0.037  0.067      0.093      0.055  --     0.304
``u_regs``           2,059   0.034  0.060  0.058      0.008      0.000  --     0.158
``u_ring_node``      619     0.015  0.002  0.012      0.000      0.000  --     0.029
clock trunk          244     2.663  --     --         --         --     --     2.663
no unit              8,367   0.007  --     0.002      0.000      1.225  0.105  1.339
===================  ======  =====  =====  =========  =========  =====  =====  ======

Of the tile's cells without a unit, the repair buffers (``rebuffer<N>``,
2,106 cells) draw 1.119 mW, the hold buffers 0.105 mW and the port buffers
0.049 mW.

5. Top's own logic
==================

The classes of the top's own cells are listed in the following table, in
mW. The SRAMs are not included.

=====================  =======  ========  =========  =======  =======  =====
Class                  Cells    Internal  Switching  Leakage  Total    Share
=====================  =======  ========  =========  =======  =======  =====
Tree buffers           274      0.633     0.769      0.001    1.403    30.0%
Clock gates            38       0.086     0.065      0.000    0.151    3.2%
Flop clock pins        1,672    0.944     0.000      0.000    0.944    20.2%
Flop data              1,672    0.160     0.045      0.001    0.206    4.4%
Combinational logic    8,493    0.643     1.056      0.005    1.704    36.4%
Hold buffers           2,706    0.183     0.081      0.004    0.267    5.7%
Top total              13,183   2.650     2.016      0.011    4.676
=====================  =======  ========  =========  =======  =======  =====

The units of the top are listed in the following table, in mW. The SRAM
wrappers, the TAP and the synchronizers draw 0.062 mW together and are left
out.

====================  ======  =====  =====  =========  =========  =====  =====  =====
Unit                  Cells   Tree   Gates  Clock pin  Flop data  Logic  Hold   Total
====================  ======  =====  =====  =========  =========  =====  =====  =====
links (8)             3,134   0.159  0.050  0.226      0.035      0.062  --     0.532
``u_tagger``          447     0.124  0.032  0.206      0.070      0.069  --     0.500
``u_event_out``       414     0.107  0.021  0.218      0.082      0.062  --     0.489
``u_event_log``       839     0.082  0.039  0.208      0.013      0.046  --     0.388
``u_mbist``           811     0.037  0.002  0.032      0.000      0.134  --     0.205
``u_merge``           287     0.012  0.000  0.014      0.005      0.078  --     0.109
``u_top_regs``        312     0.019  0.001  0.022      0.000      0.001  --     0.043
``u_ring_node``       620     0.009  0.002  0.012      0.000      0.000  --     0.023
clock trunk           111     0.805  --     --         --         --     --     0.805
no unit               5,967   0.000  --     0.000      0.000      1.252  0.267  1.520
====================  ======  =====  =====  =========  =========  =====  =====  =====

Of the top's cells without a unit, the port buffers draw 0.622 mW, the
repair buffers (``load_slew``, ``rebuffer`` and ``max_length``) 0.625 mW and
the hold buffers 0.267 mW. The 18 delay cells in front of the tiles' clock
pins draw 0.051 mW.

6. Tree buffers and clock gates
===============================

A tree buffer is a leaf where it drives at least one register clock pin, a
feed where it drives only clock gates or SRAM clock pins, and trunk
otherwise. Every tree buffer of both levels is a low-threshold cell. The
tile's buffers are listed in the following table, with power in mW.

=======================  =====  =====  =====  =======  =======  =======
Master                   Leaf   Feed   Trunk  Leaf     Feed     Trunk
=======================  =====  =====  =====  =======  =======  =======
``BUFx4_ASAP7_75t_L``    205    3      24     0.554    0.022    0.107
``BUFx8_ASAP7_75t_L``    136    41     8      1.125    0.432    0.067
``BUFx12f_ASAP7_75t_L``  194    79     53     0.603    1.328    0.475
``BUFx16f_ASAP7_75t_L``  0      1      35     0.000    0.014    0.219
All                      535    124    120    2.282    1.795    0.868
=======================  =====  =====  =====  =======  =======  =======

The tree builder's log of the 1.0 tile, whose tree the 1.1 edit kept,
counts 639 leaf buffers on ``clk`` and 20 on ``ring_clk``. These are the
leaves and feeds above, 518 and 121 on ``clk`` and 17 and 3 on
``ring_clk``. Counted in clock cells below the tile's ``clk`` pin, the root
gate is at depth 1, the other gates at depths 5 to 8 and the register
leaves at depths 7 to 9 (450 of the 518 at depth 8). The ``ring_clk`` tree
has 27 buffers and three gates and draws 0.006 mW.

The top's buffers are listed in the following table, with power in mW.

=======================  =====  =====  =====  =======  =======  =======
Master                   Leaf   Feed   Trunk  Leaf     Feed     Trunk
=======================  =====  =====  =====  =======  =======  =======
``BUFx4_ASAP7_75t_L``    63     3      55     0.175    0.044    0.202
``BUFx8_ASAP7_75t_L``    31     3      11     0.182    0.022    0.085
``BUFx12f_ASAP7_75t_L``  65     13     23     0.195    0.251    0.210
``BUFx16f_ASAP7_75t_L``  0      0      6      0.000    0.000    0.036
``INVx6_ASAP7_75t_L``    0      0      1      0.000    0.000    0.000
All                      159    19     96     0.553    0.317    0.533
=======================  =====  =====  =====  =======  =======  =======

The tile's clock gates are listed in the following table, with the
registers that each gate reaches through buffers alone and the power in mW.
The root gate reaches no register in that way, because every bank lies
behind a gate of its own.

==========================  =====  =========  ========  =====
Master                      Gates  Regs mean  Regs max  mW
==========================  =====  =========  ========  =====
``ICGx1_ASAP7_75t_R``       1      0          0         0.003
``ICGx2_ASAP7_75t_L``       2      30.0       32        0.001
``ICGx3_ASAP7_75t_L``       26     37.2       53        0.032
``ICGx3_ASAP7_75t_R``       1      28.0       28        0.001
``ICGx4_ASAP7_75t_L``       4      44.5       46        0.002
``ICGx4DC_ASAP7_75t_L``     3      31.0       32        0.028
``ICGx4DC_ASAP7_75t_R``     1      32.0       32        0.009
``ICGx5_ASAP7_75t_L``       3      110.0      192       0.011
``ICGx5p33DC_ASAP7_75t_L``  21     24.4       34        0.080
``ICGx5p33DC_ASAP7_75t_R``  4      31.0       32        0.022
``ICGx6p67DC_ASAP7_75t_L``  21     48.3       192       0.105
``ICGx6p67DC_ASAP7_75t_R``  8      28.8       33        0.054
``ICGx8DC_ASAP7_75t_L``     79     29.6       192       0.878
``ICGx8DC_ASAP7_75t_R``     13     28.5       32        0.083
All                         187                         1.308
==========================  =====  =========  ========  =====

The top's clock gates are listed in the following table in the same way.
The three x1 gates clock the SRAMs, each through one buffer.

==========================  =====  =========  ========  =====
Master                      Gates  Regs mean  Regs max  mW
==========================  =====  =========  ========  =====
``ICGx1_ASAP7_75t_R``       3      0          0         0.005
``ICGx4DC_ASAP7_75t_L``     1      32.0       32        0.001
``ICGx5_ASAP7_75t_L``       1      52.0       52        0.001
``ICGx5p33DC_ASAP7_75t_L``  9      46.2       64        0.038
``ICGx6p67DC_ASAP7_75t_L``  4      52.0       64        0.017
``ICGx8DC_ASAP7_75t_L``     18     43.8       66        0.079
``ICGx8DC_ASAP7_75t_R``     2      31.0       32        0.011
All                         38                          0.151
==========================  =====  =========  ========  =====

7. Checks of the split
======================

The script stops with an error where a line of the data files cannot be
read, a file or a report section is missing, the instance lines do not
reproduce the timer's sums by kind, or the classes miss the report's total
or its clock group by more than 0.1%. It also stops where a register's
clock pin draws more than its internal power, or where a register with
still data draws anything else. Copies of this run's data files were
spoiled in four ways, and the script failed on each as the following table
shows.

==================================================  ====  =============================
Bad input                                           Exit  Message
==================================================  ====  =============================
One instance line cut short by a field              1     line not understood
``Total`` group removed from the report's JSON      1     power groups not understood
Sums by kind deleted                                2     missing
Clock-pin figure of one still register halved       1     data still in the window, yet
                                                          its clock pin draws
==================================================  ====  =============================

The power script itself exits with 2 where an input is missing, and was
seen to do so on an activity file that does not exist.

8. Not run
==========

The idle and two-tile windows were not split (``POWER_SPLIT_WINDOW`` selects
them), nor was the tile's own sign-off workload. The activity comes from a
zero-delay simulation, so glitch power is left out, and only TT and one seed
of the bench were run. The duties are set back at the three decimals that
the timer prints, and the effect of that rounding on the clock pins' figure
was not measured apart. Hold buffers are known by their names alone. In 48
cells (six in each tile) the first pass differs from the power check's
instance report by up to 8%, 0.09 µW in all, which was not traced.
