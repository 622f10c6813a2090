..
   ---------------------------------------------------------------------------
   top_second_route.rst    Slew, scan equivalence and sample-port timing
   ---------------------------------------------------------------------------

======================
Top second route
======================

The first whole sign-off run of the top (tree of commit ab81b23) left three
misses in the layout: slew on two record nets from the south row, the
equivalence of ``u_tile0/scan_in[5]``, and, once the tile was rebuilt for the
first of them, setup on the sample ports. Every figure below is from the
sign-off command's slack and electrical checks on the routed top, unless a
line names the flow's own report.

1. Slew on the records of the south row
=======================================

.. code-block:: text

   fail slew/func/SS: 10 pins over; worst g_link[3].u_link._394_/A3 0.473 ns (at most 0.32)

The records of the south row cross the north row on M7, where no repeater
can stand, so those nets keep their tile driver alone. Two of them were
driven by an INVx1 inside the tile. Every tile output now leaves through a
BUFx6f at its pin that repair may not resize. The slew check passed on the
next top, with no pin over its limit.

2. Scan input of tile 0
=======================

The top's ring registers stood in front of tile 0's chain 5, so
``u_tile0/scan_in[5]`` was driven by a register that the RTL does not have,
and the equiv and rtl checks failed on it. They now follow tile 7's chain 5
and end chain 42 at ``scan_out[42]``, which neither check compares. The
interface document (section 1.1) gives the new order. The flat equivalence
run of the project found the routed top equal to the RTL after the change.

3. Sample ports
===============

With the stronger tile outputs the tile's placement moved, and the top read
-23.1 ps of setup from ``smp_data[548]`` to ``u_tile5/smp_data[68]``. The
path showed the cause: the port budget counts from the top's mean register
arrival, 535 ps at SS once routed, while the tree had aligned the tile pins
to the placed estimate of 491 ps, so the tiles' flops were clocked about
50 ps early. Four changes followed, each judged on the next routed top.

=====================================================  ===========  ==========
Change                                                 Setup (ps)   Hold (ps)
=====================================================  ===========  ==========
Tile outputs buffered (start)                          -23.1        +9.7
Tile smp_data budget 420 ps and tree aims 15 ps late   +5.7         -2.6
Hold buffers in the channel below the north row        -3.6         +9.9
Hold buffers LVT, hold margins 5 ps                    -0.5         +9.1
Routed repair without its own hold padding             +0.7         +7.4
=====================================================  ===========  ==========

A tile budget of 440 ps with a hold minimum of 30 ps was also tried. The
tile then missed its global-route gate (-18.3 ps, ``smp_valid`` into the
leaf clock gates), and the north row's sample nets, which cannot take hold
buffers at the top, failed hold by 31 ps. ``smp_valid`` therefore keeps
400 ps, and the tile holds from a minimum of 0.

The hold buffers that repair put on the south row's sample inputs were RVT.
Swapped for their LVT twins in a scratch session, one path went from +0.5
to +24.5 ps of setup for 6 ps of hold at FF, so hold is now repaired with
LVT buffers only.

The margins are thin: +0.7 ps of setup and +7.4 ps of hold. The tile's own
run with the new budgets passed (setup +12.1 ps, hold +9.0 ps), and its
power rose from 5.50 to 6.12 mW at TT with the output buffers and the new
placement.
