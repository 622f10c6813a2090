..
   ---------------------------------------------------------------------------
   handoff_views.rst    Hand-off views of both levels and their check
   ---------------------------------------------------------------------------

==============
Hand-off views
==============

1. Views
========

``make views`` first brings both levels up to date, as ``make top`` does, and
then writes the views of each level into a folder of its own. The top's
timing views are written by ``flow/top/views.tcl`` in one session per
corner. Each session loads that corner's cells and the tile's Liberty view of
the same corner, reads the routed top with its extracted parasitics, and
reads the functional SDC without its port drivers, as the tile's views do.
The slow session also writes the abstract. The tile's own views are those
that ``tile-views`` writes, copied under the names of the hand-off. None of
these files is committed. They are listed in the following table.

=========  ============================================  ==================================================
View       ``build/gv_tile/views/``                      ``build/gavial_cdc/views/``
=========  ============================================  ==================================================
GDS        ``gv_tile.gds``                               ``gavial_cdc.gds``
LEF        ``gv_tile.lef``                               ``gavial_cdc.lef``
Liberty    ``gv_tile_SS.lib``, ``_TT``, ``_FF``          ``gavial_cdc_SS.lib``, ``_TT``, ``_FF``
Netlist    ``gv_tile.v``                                 ``gavial_cdc.v``
SPEF       ``gv_tile_SS.spef``, ``_TT``, ``_FF``         ``gavial_cdc_SS.spef``, ``_TT``, ``_FF``
SDC        ``gv_tile_func.sdc``, ``gv_tile_shift.sdc``   ``gavial_cdc_func.sdc``, ``gavial_cdc_shift.sdc``
Clocks     --                                            ``gavial_cdc_SS_reference.rpt``, ``_TT``, ``_FF``
Check      --                                            ``check.rpt``
=========  ============================================  ==================================================

The routed top has no supply ports, because the bumps feed its M9 straps from
above. The views session therefore makes each rail's M9 straps the shapes of
a supply pin before it writes the abstract, and does not save the database.
The abstract holds the 981 signal pins of the RTL, VDD and VSS with 95
full-height M9 shapes each, and an obstruction over the whole outline on
every layer in use (M1 to M9 and the four threshold layers). It holds no
antenna figures.

The run described here was made at commit e7144c2 on copies of the layouts
in ``build/``, with ``BUILD`` pointing at the copies and ``THREADS=4``. The
tile's stamps matched that tree and make found the top up to date, so
nothing was rebuilt.

2. Parasitics per corner
========================

The kit has one set of extraction rules, and it holds a single model with no
process corners. The extraction takes one model of the rules by its index,
so an extraction per corner would give three identical files. Each level is
therefore extracted once, after fill, by its own routing stage, and the SPEF
of each corner is a copy of that extraction (``route.spef`` of the tile,
``final.spef`` of the top). The corners therefore differ in their cell views
alone, and the wires take the same parasitics at every corner, with the
SDC's 5% derate for on-chip variation.

3. Clock reference
==================

The port budgets count from each clock's mean arrival at the top's own
edge-triggered registers, each register at its triggering edge and midway
between its early and late arrival, as the integration notes define it
(section 2.1). Each views session writes this reference beside its Liberty
view. It is given in the following table, in ps after the edge at the clock
pin, with no driver on the clock port.

=========  =========  ======  ======  ======
Clock      Registers  SS      TT      FF
=========  =========  ======  ======  ======
clk        1,510      530.7   405.0   332.8
ring_clk   109        360.8   276.0   227.3
jtag_tck   53         160.3   126.2   106.4
=========  =========  ======  ======  ======

With the limits' BUFx4_ASAP7_75t_R on the clock port, the same session reads
542.8 ps for ``clk`` at SS and 338.2 ps at FF, and the routed top's own timing
report gives the same 542.8 ps. The reference table of the integration notes
gives 562.4 ps and 349.5 ps, and was not brought up to date here.

4. Check of the views
=====================

``make check-views`` runs ``scripts/check_views.py`` on the top's abstract and
on its Liberty views at SS and FF, and writes ``check.rpt``. The check fails
on any of the following:

- A port of the design file's top module that is not a LEF pin, or is one
  of another direction, more than 1 um inside the outline, on another side
  or on another layer than the floorplan gives it. Sample ports lie south,
  the south row's on M5 and the north row's on M7, the event port north on
  M5, and all other ports west on M4.
- A LEF signal pin that is not a port, a missing VDD or VSS pin, or a pin
  layer without an obstruction.
- A port that is not a Liberty pin of the same direction, or a clock that
  the view does not mark as one.
- A port under a budget of ``[[timing.port]]`` in the top's limits without a
  setup and a hold arc (inputs) or a clock-to-output arc (outputs), or with
  a negative margin on any arc.

The margins are taken as listed in the following table. T is the period of
the port's clock in the budget's modes and u its uncertainty, both from the
limits (20 ps for setup and 8 ps for hold). R is the clock reference of
section 3, and B the budget's maximum or minimum. The capture edge C is T
after the launch for setup and 0 for hold, or T/2 and -T/2 where the arc
belongs to the falling edge. The launch L is 0, or T/2 for a falling-edge
output (``jtag_tdo``).

==============  ===========================================  ====================================
Check           Arc                                          Limit
==============  ===========================================  ====================================
Input setup     setup at the pin                             C - u - R - B - d
Input hold      hold at the pin                              R + B + d - C - u, arc at most this
Output setup    L + late clock-to-output x 1.05              T + R - u - B
Output hold     L + early clock-to-output x 0.95             R + B + u, arc at least this
==============  ===========================================  ====================================

The views' clock-to-output arcs carry no on-chip variation, which the timer
that reads them adds from the constraints, while their setup and hold arcs
already hold it. The check therefore applies the SDC's derates to the delay
arcs alone. In the slow session, at 0 ps on the clock pin and 10 fF, the late
arc of ``smp_ready[1]`` reads 775.7 ps and the session's own path report
813.8 ps, 1.049 times as much. At 0 ps slews, the setup arc of
``smp_data[219]`` (-274.6 ps) and the hold arc of ``smp_data[385]``
(471.7 ps) equal that report's paths exactly.

Each data input is driven by the limits' driver, so its tables are read at
the driver's slew into the pin's capacitance (16 ps at SS, 7 ps at FF), and
d is the delay that this load adds to the driver (about 2 ps at SS). Clock
pins are read at 0 ps, as in the sessions that measured R. Outputs are read
at the limits' 10 fF.

5. Results
==========

Every port of the RTL is a pin of the abstract on its own side and layer, and
every budgeted port has its arcs. The worst arc of each interface against its
budget is given in the following table, with the margin in ps.

=========================  =====  ======  ==================  =======  ==================  =======
Interface (budget)         Dir    Check   SS port             SS       FF port             FF
=========================  =====  ======  ==================  =======  ==================  =======
Sample (340 ps)            in     setup   smp_data[219]         +56.1  smp_valid[7]         +177.8
Sample (340 ps)            in     hold    smp_data[385]         +58.1  smp_data[487]         +33.5
Sample (340 ps)            out    setup   smp_ready[1]          +36.2  smp_ready[3]         +177.8
Sample (340 ps)            out    hold    smp_ready[2]         +111.4  smp_ready[2]          +55.2
Event (270 ps)             in     setup   evt_ready             +74.2  evt_ready            +216.0
Event (270 ps)             in     hold    evt_ready            +100.3  evt_ready             +50.3
Event (270 ps)             out    setup   evt_data[8]          +178.6  evt_data[8]          +286.7
Event (270 ps)             out    hold    evt_data[42]          +83.2  evt_data[42]          +32.7
Ring and TAP (4 ns)        in     setup   ring_in_data[14]    +5118.6  ring_in_data[15]    +5558.4
Ring and TAP (4 ns)        in     hold    jtag_tms             +152.5  jtag_tms              +72.4
Ring and TAP (4 ns)        out    setup   jtag_tdo             +692.6  jtag_tdo             +841.1
Ring and TAP (4 ns)        out    hold    ring_out_data[7]     +573.9  ring_out_data[10]    +297.1
Scan, shift (4 ns)         in     setup   scan_in[37]         +5448.4  scan_in[37]         +5692.2
Scan, shift (4 ns)         in     hold    scan_in[1]            +83.5  scan_in[41]           +38.3
Scan, shift (4 ns)         out    setup   scan_out[37]        +5402.9  scan_out[35]        +5659.8
Scan, shift (4 ns)         out    hold    scan_out[40]         +196.0  scan_out[40]          +84.6
=========================  =====  ======  ==================  =======  ==================  =======

The worst sample ports are the ones that the routed top's own timing report
gives, but its slack is smaller: +14.4 ps on ``smp_ready[1]`` and +17.5 ps
on ``smp_data[219]`` at SS, +10.3 ps of hold on ``smp_data[487]`` at FF.
That report counts from the late or early arrival at the register nearest
the mean, 566.6 ps and 493.4 ps for ``clk`` at SS against the mean of
530.7 ps, and returns the common part as reconvergence credit. For
``smp_ready[1]`` the check's +36.2 ps, less the 37.3 ps to the early
arrival and plus the 14.8 ps of credit, gives +13.7 ps. The check's margins
are therefore no sign-off figures: they show that the views meet the
budgets under the reference of the integration notes.

The check was seen to fail on each bad input of the following table, every
time with exit 1.

==========================================  =========================================================
Bad input                                   Result
==========================================  =========================================================
abstract without the pin ``evt_valid``      ``FAIL LEF has no pin evt_valid``
``smp_data[400]`` moved from M7 to M5       ``FAIL LEF pin smp_data[400] on M5, wanted M7``
``evt_valid`` moved to the south edge       ``FAIL LEF pin evt_valid on the south side, wanted north``
abstract without the pin ``VSS``            ``FAIL LEF has no GROUND pin VSS with shapes``
``smp_ready[1]`` 100 ps slower at SS        ``FAIL SS: setup of smp_ready[1] at 919.5 ps against
                                            850.7 ps``, margin -68.8 ps. Through make the target
                                            fails and ``check.rpt`` is deleted.
FF reference given as the SS one            ``cannot check: ... reference of corner FF, wanted SS``
reference file that does not exist          ``cannot check`` and the path
==========================================  =========================================================

The slower arc was the late clock-to-output group of ``smp_ready[1]`` in a
copy of the SS view, with 100 ps added to every entry of its delay tables.

6. Open points
==============

The following were not checked, or are weak:

- The TT views are written but not checked, since the budgets are judged at
  SS and FF.
- Only the functional mode has timing views. The scan ports are judged with
  the functional arcs against the shift budget and period, and ``scan_en``
  and ``test_mode`` have no arcs at all, because the functional SDC holds
  them by case analysis.
- The resets ``rst_n``, ``ring_rst_n`` and ``jtag_trst_n`` have setup arcs
  only, and no budget in the limits, so they are not judged. Their bound is
  the SDC's 680 ps from the port, counted without clock latency, which an
  arc against the clock pin does not state.
- The timing views leave out the path exceptions that name ``-through`` or
  ``-to`` points, as the SDC's bounds between clocks do, so a view may be
  tighter than the constraints. Every budgeted port's arcs belong to its own
  clock alone.
- Each SDC sources a Tcl file of the sign-off command for its reference
  pins, so it cannot be read where that file is missing.
- The supply pins are the M9 straps under the whole-outline obstruction of
  M9. A tool that refuses pins inside an obstruction needs another abstract.
- The three SPEF files of each level are copies of one extraction (about
  190 MB for the tile).

7. Run times
============

Each views session of the top took about 3 s of wall time on 4 threads, the
slow one in 0.4 GB. The whole of ``make views`` on built layouts took 12 s,
and a second run, with nothing to do, 2 s. The check takes about 1 s.
