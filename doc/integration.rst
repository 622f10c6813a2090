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
Check      --                                                ``build/gavial_cdc/views/check.rpt``: pins and arcs
                                                             against the port budgets
=========  ================================================  ========================================================

These are the views of release 1.0 (``make views-1-0``). Release 1.1 is
delivered by ``make views`` in ``build/views/gv_tile/`` and
``build/views/gavial_cdc/`` under the same names, with the Liberty of each
mode and corner named ``LEVEL_MODE_CORNER.lib`` (for example
``gavial_cdc_shift_SS.lib``) and the clock reference of the top named
``gavial_cdc_MODE_CORNER_reference.rpt``. Section 8 lists what changes for
chip integration in release 1.1.

The state of each view, and whether it is signed off, is given in the
README. The limits of the views are listed in section 7.

2. Clocks
=========

``clk``, ``ring_clk`` and ``jtag_tck`` are asynchronous to each other and
need no phase relation. ``clk`` must be 1.47 GHz or slower in normal use and
100 MHz while scan chains shift. ``ring_clk`` and ``jtag_tck`` must be 100 MHz
or slower. The clocks of each mode, as the constraints time them, are listed
in the following table.

============  ==========  ==========  ======================  ==========
Clock         func        shift       Uncertainty             Port
============  ==========  ==========  ======================  ==========
``clk``       0.680 ns    10 ns       20 ps setup, 8 ps hold  west
``ring_clk``  10 ns       10 ns       20 ps setup, 8 ps hold  west
``jtag_tck``  10 ns       10 ns       20 ps setup, 8 ps hold  west
============  ==========  ==========  ======================  ==========

Every cell and wire delay is also derated by 5% each way for on-chip
variation.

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
clk        1,510      548.6   344.3
ring_clk   109        378.5   239.1
jtag_tck   53         171.6   110.7
=========  =========  ======  ======

Nine of the ``jtag_tck`` registers take the falling edge. Setup budgets
count from the late arrival at the register nearest the mean, and hold
budgets from its early arrival, which for ``clk`` at SS are about 586 ps
and 511 ps under the 5% on-chip variation. The figures change with each
layout, and the sign-off run reports them as
``clock_arrival_CLOCK_MODE_CORNER_ns``.

2.2 Insertion delay
-------------------

The top's insertion delay is its clock reference of section 2.1. The views
sessions write their reference reports with no driver on the clock port,
which gives about 12 ps less for ``clk`` at SS.

The tile's insertion delay is listed in the following table, as its views
session of each corner writes it, in ps after the edge at the tile's clock
pin with no driver on the pin. It is taken over the tile's rising-edge
registers, each midway between its early and late arrival.

============  =========  ===========  ===============  ===========  ===============
Clock         Registers  SS mean      SS range         FF mean      FF range
============  =========  ===========  ===============  ===========  ===============
``clk``       6,196      258.5        248.7 to 268.7   151.8        145.3 to 157.6
``ring_clk``  109        109.1        104.2 to 111.1   66.1         62.3 to 69.3
============  =========  ===========  ===============  ===========  ===============

The top's clock tree delays each tile's clock pin so that the tile's
registers are clocked close to the top's own. On the released layout the
mean over both levels' registers lies 16.8 ps after the top's for ``clk``
at SS (565.4 ps against 548.8 ps in the flat timing run), so a session that
counts them moves the reference later (section 7).

3. Port budgets
===============

Each budget is the part of its clock's period that the outside takes,
counted from the clock reference of section 2.1. An input budget is the
latest arrival of the data at the port after the reference edge. An output
budget is the time that the outside needs ahead of the next reference edge,
the setup of its register included. Every minimum is 0 ps, so an input may
change right after the reference edge, and the outside must not need an
output held past that edge. The budgets of the top's sign-off limits and
configuration are listed in the following table, and each holds for inputs
and outputs alike.

=========  =====================================  ============  ===========  ========
Interface  Ports                                  Clock         Mode         Budget
=========  =====================================  ============  ===========  ========
Sample     ``smp_data``, ``smp_valid``,           ``clk``       func, shift  340 ps
           ``smp_ready``
Event      ``evt_data``, ``evt_valid``,           ``clk``       func, shift  270 ps
           ``evt_ready``
Ring       ``ring_in_valid``, ``ring_in_data``,   ``ring_clk``  func, shift  4 ns
           ``ring_out_valid``, ``ring_out_data``
TAP        ``jtag_tms``, ``jtag_tdi``,            ``jtag_tck``  func, shift  4 ns
           ``jtag_tdo``
Scan       ``scan_in[41:0]``, ``scan_out[41:0]``  ``clk``       shift        4 ns
Scan       ``scan_in[41:0]``, ``scan_out[41:0]``  ``clk``       func         10 ps
Scan       ``scan_in[42]``, ``scan_out[42]``      ``ring_clk``  shift        4 ns
Scan       ``scan_in[42]``, ``scan_out[42]``      ``ring_clk``  func         10 ps
=========  =====================================  ============  ===========  ========

``jtag_tdo`` changes on the falling edge of ``jtag_tck`` and is taken at the
next rising edge, so its budget lies within the half period after the
falling edge. The scan ports carry nothing in func, and their 10 ps there
leave the rest of the period to the route from a chain end in tile 3 or 7,
over 500 um from the west edge. Every input is timed as driven by a
BUFx4_ASAP7_75t_R and every output with a 10 fF load.

The inputs without a budget are constrained as listed in the following
table.

============================================  ==============================================================
Ports                                         Constraint
============================================  ==============================================================
``rst_n``, ``ring_rst_n``, ``jtag_trst_n``    at most one ``clk`` period (680 ps in func, 10 ns in shift)
                                              from the port to every register that it reaches, clock
                                              latency left out, with no hold or removal check
``scan_en``, ``test_mode``                    static, held at 0 in func and at 1 in shift, and not timed
============================================  ==============================================================

4. Pins and power
=================

4.1 Signal pins
---------------

The die is 518.304 x 222.336 um. Signals use M1 to M7, and M8 and M9 carry
power only. The signal pins of the routed top are listed in the following
table, with positions in um from the lower left corner of the die. Every
pin is a 0.024 x 0.5 um shape that reaches the die edge, and the LEF
abstract holds the same pins.

==================================  =====  =====  ===========  ========================
Ports                               Edge   Layer  Pitch (um)   Span (um)
==================================  =====  =====  ===========  ========================
Sample ports of tiles 0 to 3        south  M5     tile's pins  x 10.620 to 507.660
Sample ports of tiles 4 to 7        south  M7     tile's pins  x 11.216 to 508.240
Event port                          north  M5     0.336        x 248.220 to 270.060
Scan chains 0 to 19                 west   M4     0.96         y 24.636 to 62.076
Scan chains 20 to 39                west   M4     0.96         y 112.620 to 150.060
Every other port                    west   M4     0.96         y 171.756 to 219.756
==================================  =====  =====  ===========  ========================

The sample ports of tile t lie under that tile's column in the order of the
tile's own pins, so ``smp_data[96t+95:96t]``, ``smp_valid[t]`` and
``smp_ready[t]`` stay within it. The north row's pins are offset by half a
pin step from the south row's. The scan pins of each tile row lie beside
that row. The other west pins lie beside the north band, and they are the
clocks, the resets, the ring and TAP ports, ``scan_en``, ``test_mode`` and
scan chains 40 to 42.

4.2 Supply pins and bumps
-------------------------

The routed top has no supply ports, because the bumps feed its M9 straps
from above. The LEF abstract gives VDD and VSS as pins of 95 full-height M9
straps each, 1.6 um wide, with a VDD and a VSS strap in every 5.44 um. M8
carries straps of the same width and pitch across them, and a bump reaches
its rail where that rail's M9 and M8 straps cross under its pad. The
abstract obstructs the whole outline on M1 to M9, so the supply pins lie
inside the M9 obstruction.

The drop figures rest on the bump map of the following table, which the
flow derives from the die. The package must place the bumps over the block
in the same way.

===========  ==================================================================
Item         Value
===========  ==================================================================
Pitch        50 um in both directions
Pad          16 um square
Array        11 columns by 5 rows, centered on the die
First bump   VDD at (9.152, 11.168) um
Rails        VDD where column + row is even, VSS elsewhere (28 VDD, 27 VSS)
Feed points  246 VDD and 234 VSS, where the rail's M9 straps cross its M8
             straps under a pad
===========  ==================================================================

4.3 Static drop
---------------

The static drop of the two levels adds, so the specification's 3% per rail
at 1.25 x full load is shared between them at full-load power. The shares
are listed in the following table.

=================  =============  ==================================================
Level              Share, 1.0 x   Counted at
=================  =============  ==================================================
Top                1.7%           each tile at its own full-load power, each SRAM
                                  at 2.5 mW
Tile               0.7%           its own share of the top's full load
Both               2.4%           the sum, which is 3% at 1.25 x full load
=================  =============  ==================================================

Each SRAM draws 2.5 mW when enabled and 0.2 mW when deselected, and the
limits count all three as enabled. The sign-off figures of both levels are
given in the README.

5. Resets and configuration
===========================

5.1 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in every domain that uses it, at the top and again in each
tile. The resets are independent of each other, and each may be asserted
at any time. The requirements of each are listed in the following table.

=================  ===========  ==================  ===============================================
Reset              Low for      Clocks that run     After the release
=================  ===========  ==================  ===============================================
``rst_n``          40 ns        ``clk``,            ``smp_ready`` rises after the second or third
                                ``ring_clk``        ``clk`` edge. Packets to a node are answered
                                                    busy until the third ``ring_clk`` edge
                                                    after its core side is out of reset, at
                                                    any ``clk`` frequency.
``ring_rst_n``     40 ns        ``ring_clk``        The host sends nothing for 8 ``ring_clk``
                                                    cycles.
``jtag_trst_n``    40 ns        ``clk``             The TAP is in Test-Logic-Reset with IDCODE.
=================  ===========  ==================  ===============================================

The 40 ns minimum is four cycles of the slowest clock that must see the reset, at
10 ns, and a slower ``ring_clk`` needs four of its own cycles. The clocks
must run while a reset is low, because every register behind the
synchronizers takes its reset synchronously. ``jtag_trst_n`` clears the TAP
without ``jtag_tck``, but a running BIST stops only when ``clk`` has seen
the cleared start bit. A core reset holds the merge (MERGE_HOLD = 1) and
disables every tile, so nothing is taken or sent until the host configures
the block again (section 5.3). A ring reset keeps the core configuration.
The effect of each reset is given in the specification, section 3.2.

5.2 Ring access
---------------

The host configures the block over the ring on ``ring_clk``, from
``ring_in`` through the top's node and the nodes of tiles 0 to 7 to
``ring_out``. A word leaves ``ring_out`` 9 ``ring_clk`` cycles after it enters. The nodes
are listed in the following table.

=====  ==================================================================
Node   Contents
=====  ==================================================================
0      top registers, with MERGE_HOLD at 0x000 and ID at 0x004 (0x6A7C_0001
       in release 1.0, 0x6A7C_0002 in release 1.1, 0x6A7C_0003 in release 1.2)
1-8    registers of tiles 0 to 7
9      tag table
10     log bank 0
11     log bank 1
=====  ==================================================================

A packet is three consecutive valid words, a header and then data bits 31:16
and 15:0, and the host must leave at least one cycle without a valid word
between packets. The header holds the node in bits 15:12, write in bit 11,
busy in bit 10, done in bit 9 and the word address in bits 8:0, and the host
sends busy and done as 0. The node that a packet names returns it with done
set when it took the write or returned the read data, and with busy set when
the packet must be sent again. A read takes two passes while the ``clk``
period is 16 ns or less, with ``ring_clk`` at 100 MHz. The first starts the
read and is answered busy, and a second read of the same address returns the
data with done. With a slower ``clk`` the second read can also be answered
busy, and it is sent again until it returns done. The host keeps one access
open at a time and must not send writes between the passes of a read,
because a write discards the data held for it. The rules in full are given in the interface document, section 3.

5.3 Bring-up sequence
---------------------

After a core reset the block must be configured over the ring before it
sends any record:

1. Wait 8 ``ring_clk`` cycles after the last reset release.
2. Write the tag table (node 9) for every {tile, slot, class} in use. The
   entry is 32 x tile + 2 x slot + class, and its lower half lies at
   address 2 x entry + 1. Only the lower half needs a write, because every
   field lies in bits 31:0 (crossing in 11:0, report in 12, log in 13).
3. Write each tile's probabilities, seeds, selects and slot configuration,
   and then its CTRL register with the enable bit set.
4. Write MERGE_HOLD = 0.

The tag SRAM has no reset and BIST overwrites it, so the tag table must be
loaded before the merge is released (MERGE_HOLD = 0) after every core reset
and after every BIST run. BIST leaves the tiles' registers as they were, so
after a run only steps 2 and 4 are needed. A write that had reached the core
when a core reset arrived may or may not have been made, and must be sent
again.

6. Test
=======

6.1 Test access port
--------------------

The TAP has the controller, the instruction register and the BYPASS
register of IEEE 1149.1, with no boundary-scan register (so no
SAMPLE/PRELOAD or EXTEST) and no manufacturer code in IDCODE. Its
instruction register is 4 bits long and captures 0b0001. Every register
shifts bit 0 first. The instructions are listed in the following table, and
every code not listed selects BYPASS.

================  ==============  ======  ================================================
Code              Instruction     Bits    Captured value
================  ==============  ======  ================================================
0b0001            IDCODE          32      0x10CD_C001, selected by Test-Logic-Reset
0b1000            MBIST_CTRL      4       the register's own value
0b1001            MBIST_STATUS    8       status of the last or running test
0b1111, others    BYPASS          1       0
================  ==============  ======  ================================================

The bits of the two BIST registers are listed in the following table.

=====  =========================  =========================
Bit    MBIST_CTRL                 MBIST_STATUS
=====  =========================  =========================
0      start                      done
1      tag SRAM selected          running
2      log bank 0 selected        tag SRAM failed
3      log bank 1 selected        log bank 0 failed
4      unused                     log bank 1 failed
7:5    unused                     read as 0
=====  =========================  =========================

MBIST_CTRL is loaded on the falling edge of ``jtag_tck`` in Update-DR and
cleared by Test-Logic-Reset. ``jtag_tdo`` changes on the falling edge and is
0 outside Shift-IR and Shift-DR.

6.2 Memory BIST
---------------

BIST runs March C- on ``clk`` in the functional mode, with ``scan_en`` and
``test_mode`` at 0, on the selected SRAMs in parallel, first with a solid
and then with a checkerboard background. A run makes 5,120 operations, one
per ``clk`` cycle, and takes about 5,200 cycles (3.5 us at 0.680 ns)
whatever the selection. A run is made as follows:

1. Read and release the log banks that are still needed, because the end of
   a run empties both banks and adds their counts to LOG_LOST.
2. Shift 0b0000 into MBIST_CTRL, and then the select bits with start set
   (0b1111 for all three SRAMs). A test starts on a rise of the start bit.
3. Poll MBIST_STATUS until done reads 1. Done, running and the fail bits
   reach ``jtag_tck`` two or three rising edges late, and every capture
   reads idle, running or done, never a mix of two states. While done reads
   1 the fail bits are those of the test that set it, also when a core reset
   or a new start follows.
4. The selected SRAMs pass when MBIST_STATUS reads 0x01. A fail bit at 1
   names a failing SRAM. The fail bits are valid once done reads 1, and read
   0 while done reads 0.
5. Shift 0b0000 into MBIST_CTRL, and then load the tag table and release
   the merge (section 5.3, steps 2 and 4).

While a test runs the merge takes no record, records wait in the links and
the tiles, and ring accesses to nodes 9 to 11 are answered busy. Nodes 0
and 9 to 11 are one ring node, so while such an access waits for the test to
end, packets to node 0 are answered busy too, for up to the rest of the test
(about 3.5 us). Clearing the start bit, ``jtag_trst_n`` or ``rst_n`` stops
a test, and done then stays 0. A core reset never starts a test again, which takes a new rise of
the start bit.

6.3 Scan
--------

Scan flops replace every register but the synchronizers and the TAP. The
chains are listed in the following table, with the lengths that the scan
shift check of the routed netlists expects. Both ends of every chain lie on
the west edge. The kit's scan flops have an inverting output, so a chain of
odd length returns its data inverted.

=====================  ============  ====================================================  ======  =========
Chain                  Clock         Path                                                  Flops   Inverts
=====================  ============  ====================================================  ======  =========
5t + c, c = 0, 1, 3    ``clk``       chain c of tile t                                     1,238   no
5t + c, c = 2, 4       ``clk``       chain c of tile t                                     1,239   yes
40, 41                 ``clk``       the top's own ``clk`` registers                       752     no
42                     ``ring_clk``  chain 5 of tiles 0 to 7 in order, then the top's      927     yes
                                     own ``ring_clk`` registers (8 x 103 + 103)
=====================  ============  ====================================================  ======  =========

During shift ``scan_en`` and ``test_mode`` must be 1 and ``clk`` and
``ring_clk`` 100 MHz. ``scan_en`` opens every clock gate, and ``test_mode``
holds every SRAM deselected. Both are static and are not timed, so they must
settle before the first shift edge and hold for the whole shift. In normal
use and during BIST both must be 0. Only the shift is constrained. A capture
cycle, with ``scan_en`` at 0 and ``test_mode`` at 1, belongs to no mode of
the constraints, and its timing has not been checked.

7. Known limits
===============

The following limits apply to the delivered views and their figures:

- The SRAM ``fakeram_256x64`` is an abstract with typical-only timing and no
  layout. The top's GDS holds it as a black box, and DRC and LVS take it as
  its LEF pins. The constraints derate its arcs by 10% each way, and every
  figure that rests on it is an estimate (paths through the SRAMs, their
  power and the static drop). The chip must merge a real SRAM layout and
  time it with that SRAM's own views.
- The sign-off DRC ran its deck on a sample of 240 of the die's 1,196
  windows, and did not judge 417,348 markers in 17 rules that the kit's
  stock blocks also break. The kit has no antenna rules, so antenna was not
  checked and the abstract holds no antenna figures. The kit has no LVS deck
  either, so LVS traced the metal and vias to the cells' pins and extracted
  no device. A full DRC of the merged chip GDS is needed.
- Each SDC, in the views as in the constraints, sources a Tcl file of the
  sign-off installation and cannot be read without it. That file gives the
  procedure ``at_mean_arrival``, which returns the clock together with a
  reference pin. That pin is the clock pin of the rising-edge register that
  lies nearest the mean arrival of the clock's registers at every corner of
  the session, macros and clock gates aside. With ideal clocks it returns
  the clock alone, and the budgets then count from the edge at the clock
  port. Where
  the file is missing, the integrator must supply a procedure of that name
  or replace each use by ``-clock`` and ``-reference_pin`` with a register
  clocked at the reference of section 2.1. The mean must be taken over the
  top's own registers. A session that sees the tiles' netlists moves it
  later (565.4 ps against 548.8 ps for ``clk`` at SS in the flat timing
  run), and the input budgets then start late.
- The kit has one set of extraction rules with a single model, so each level
  is extracted once and the SPEF of each corner is a copy of that
  extraction. The corners differ in their cell views alone, and the wires
  take the SDC's 5% derate for on-chip variation.
- The top's timing views are of the functional mode only (Hand-off views,
  section 6). The scan ports were judged with the functional arcs against
  the shift budget and period. ``scan_en`` and ``test_mode`` have no arcs,
  and the resets have setup arcs only, which do not state their bound from
  the port. The views leave out the path exceptions that name
  ``-through`` or ``-to`` points, so a view may be tighter than the
  constraints. The TT views were written but not checked.

8. Release 1.1
==============

Release 1.1 keeps the outline, pins, pin order, clock trees and supplies of
both levels, so the floorplan, the bump map and the top's placement in the
chip are unchanged. What changes for chip integration is listed in the
following table.

==============================  ==============================================================
Item                            Change in release 1.1
==============================  ==============================================================
Software                        A ring read of SLOT_CAPTURES, SLOT_VIOLATIONS, SLOT_DROPS or
                                LOG_LOST clears the counter. A driver that read a counter and
                                then wrote 0 must drop the write, or it loses the counts that
                                arrive in between (interface section 7).
Software                        ID reads 0x6A7C_0002, so a driver can tell the releases apart.
Software                        After a ring reset the first packet to a node must retry the
                                read that was open, which is then answered from the node's
                                hold.
Timing views                    Liberty of both modes, ``func`` and ``shift``, at SS, TT and
                                FF. Scan shift at 100 MHz is timed with the ``shift`` views.
Layout                          New cells in the base layers of both levels (812 in each tile,
                                84 at the top), placed in free sites beside the logic they
                                join. The GDS, netlist and SPEF of both levels are new.
==============================  ==============================================================

The 1.0 limits of section 7 hold for release 1.1 as well, except that the
top's timing views now cover the ``shift`` mode.

9. Release 1.2
==============

Release 1.2 is a new layout of both levels with the function of release
1.1 and four mends of it (specification, section 10.2). It keeps each
level's outline, pins and pin order, so the floorplan, the bump map and the
top's placement in the chip are unchanged. The figures below come from the
tile of commit 2913d6c, in the flow's report of its routed views, and the
top of commit 48d2c41, in the sign-off's timing of the routed top. What changes
for chip integration is listed in the following table.

==============================  ==============================================================
Item                            Change in release 1.2
==============================  ==============================================================
Software                        ID reads 0x6A7C_0003. Packets sent after ``rst_n`` are answered
                                busy until the third ``ring_clk`` edge after the core side
                                leaves reset (section 5.1), at any ``clk`` frequency. A handshake
                                slot flags two more cases (interface, section 8). MBIST_STATUS
                                reads its fail bits only while done reads 1, and then always
                                those of the test that set done (section 6.2). The bring-up
                                and BIST steps are unchanged.
Timing views                    New Liberty of both levels at SS, TT and FF. The tile's mean
                                insertion delay falls from 258.6 to 253.3 ps at SS and from
                                151.8 to 144.8 ps at FF.
Clock latency                   The top's tree keeps its registers' mean arrival within 5 ps
                                of 1.1's: 545.2 ps at SS and 341.2 ps at FF, against 548.6
                                and 344.3 ps. The clock reference of section 2.1, from
                                which the port budgets count, thus comes 3.4 ps earlier at
                                SS and 3.1 ps earlier at FF than in 1.1.
Power                           Lower full-load power (1.2 run record). The power views are
                                new.
Layout                          New GDS, netlist and SPEF of both levels, with spare groups
                                for a change in metal alone (section 9.1).
==============================  ==============================================================

9.1 Spare cells
---------------

Each level holds spare groups: 40 in the tile on a grid of about 14.4 by
15.2 um over the core, and 8 in one row along the top's logic band, clear of
the SRAMs by 6 um. A group holds a NAND2x1, a NOR2x1, two INVx1, an
AOI22x1, an OAI22x1, a BUFx2 and an SDFHx1, all of regular threshold, and a
tie-high and a tie-low cell of its own. Each gate's inputs are tied at their
level of least leakage at TT (the NAND2 and the buffer low, the others
high), and every input of the flop, its clock included, is tied low. The
gates, the tie cells and the tie nets are ``dont_touch``. A change in metal
must clear that on a tie net before it disconnects a spare input from it.
The flops are outside every scan chain and clock tree. A group is named
``spare_ROW_COLUMN``, row 0 at the south, and its cells
``spare_ROW_COLUMN_KINDN``.

.. include:: spares_1_2.rst
