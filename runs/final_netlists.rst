..
   ---------------------------------------------------------------------------
   final_netlists.rst    Simulations on the routed netlists
   ---------------------------------------------------------------------------

==========================
Final-netlist simulations
==========================

The routed netlists of both levels (``final.v``) were simulated in
``make signoff`` in a clean clone of commit b92c8a3. The sign-off command's
gate simulation runs every bench run on the synthesized and on the routed
netlist, from three random starts and from all ones. The project's scripts
run the scan shift and the four-state reset check. The runs are listed in
the following table. ``make release`` on commit 28ec674, which rebuilt the
same layouts (``release.rst``, section 3), ran all of them again on its own
routed netlists, with the same results.

=====================================  =================================  ==========================  ========
Simulation                             Netlist                            Run by                      Result
=====================================  =================================  ==========================  ========
Every tile bench run (11)              tile synthesized and routed        sign-off gatesim            PASS
Every top bench run (12), BIST and     top synthesized and routed, the    sign-off gatesim            PASS
TAP among them                         tiles as their RTL
Scan shift, 6 tile chains, both        tile routed                        check-scan                  PASS
polarities, lengths 1,238 to 1,239
and 103
Scan shift, 43 top chains (40 and      top and tile routed                check-scan                  PASS
41 of 752, 42 of 8 x 103 + 103),
both polarities
No control output unknown after        tile and top, RTL and routed       check-reset-x (four-state   PASS
reset                                                                     simulator)
=====================================  =================================  ==========================  ========

Chain lengths are judged against the chain list that placement wrote and the
specification's bound of 1,500 flops a chain (specification, section 6): the
longest chain holds 1,239 flops in the tile and 1,239 at the top (chain 42,
on ``ring_clk``, holds 927).

The top bench's run bist tests each of the three SRAMs under full load
through MBIST_CTRL and MBIST_STATUS, with a stuck bit planted in the bench's
SRAM model while the test runs, and each test must end with its own fail bit
alone; a test of good SRAMs must end with no fail bit. Its TAP part runs as
follows:

- after ``jtag_trst_n`` at the start of the run: IDCODE as the reset
  instruction and by its code, BYPASS by its code and by an unused code, and
  MBIST_STATUS before any test;
- after a reset by TMS: IDCODE as the reset instruction and by its code
  across Pause-DR, BYPASS, the instruction register's capture across
  Pause-IR, and then MBIST_CTRL and MBIST_STATUS in the BIST tests that
  follow;
- after ``jtag_trst_n`` in the middle of a test: IDCODE, and the tag table
  is seen released.

The run resets reads MBIST_CTRL and MBIST_STATUS after ``jtag_trst_n``,
``rst_n`` and both at every point of its sweep of the BIST start crossing.

No run tests BIST on the kit's SRAM model itself: the benches use a model of
their own, because the kit's model ORs each write into the stored word
instead of replacing it, so a March test fails on it with no fault planted.

Not run: the TT corner of any netlist simulation with delays (gate
simulation is zero-delay), and a BIST run with all three fail bits set at
once.
