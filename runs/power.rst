..
   ---------------------------------------------------------------------------
   power.rst    Power of the routed top from netlist activity
   ---------------------------------------------------------------------------

================================
Power from netlist activity
================================

The figures below come from ``make check-power`` and ``make check-sram-idle``
as run by ``make signoff`` in a clean clone of commit b92c8a3, on the routed
netlists of both levels, at TT, with the extracted parasitics of the top
(``final.spef``) and of the tile (``route.spef``, read once for each of the
eight copies). The split table was then written by ``scripts/power_ratio.py``
of the following commit from the same run's reports; that script reads the
power tool's reports and runs no tool. ``make release`` on commit 28ec674,
which rebuilt the same layouts (``release.rst``, section 3), ran both checks
again, the split table included, and printed every figure below unchanged.

1. Windows
==========

The top bench runs each window as a test of its own, on the routed netlists
with the kit's regular-threshold cell models (the simulated copies name those
cells; the power tool reads each level's own thresholds). The windows are
those that the bench prints, and the activity is counted over them alone.

=========  ======================  ==============================================
Window     Run time (ns)           Load (specification, section 7)
=========  ======================  ==============================================
full load  22,929.3 to 24,289.3    every slot armed, injection on every bit, one
                                   record per cycle at the event port
idle       1,230.5 to 3,270.5      every ``smp_valid`` low, ring clock running
two tiles  7,889.0 to 9,249.0      tiles 0 and 5 at full load, the others idle
=========  ======================  ==============================================

2. Power and its split
======================

Power in mW at TT. The clock tree is the power report's clock group: the
tree buffers and the clock gates of both levels. In the full-load window the
instance report puts 40.9 mW on the tree buffers and 10.6 mW on the clock
gates, against 51.5 mW in the group. The clock tree is also counted inside
the tiles and the top logic, so the tiles, top logic and SRAMs add up to the
total. The SRAMs' figures rest on the SRAM's abstract Liberty view, which has
a typical corner only, so they and the totals are estimates.

=========  ========  =========  ==========  ===========  ==========  ==========
Window     Tiles     Top logic  SRAMs (e)   Total (e)    Clock tree  Cells
=========  ========  =========  ==========  ===========  ==========  ==========
full load  159.740   4.675      8.355       172.770      51.541      164.415
idle       2.807     1.130      0.387       4.323        3.502       3.937
two tiles  42.028    2.149      2.398       46.575       15.520      44.177
=========  ========  =========  ==========  ===========  ==========  ==========

(e) Estimate: rests on the SRAM's abstract or typical-only model.

Each tile draws 19.95 to 19.98 mW at full load and 0.351 mW idle. The tile's
own sign-off, over its own full-load workload, gives 19.68 mW
(``closure.rst``, section 1).

The sign-off command's power figure for the top, 177.4 mW, is not the same
sum: it counts each tile at the 19.68 mW of its own run and each SRAM at the
2.5 mW of the limits (``power.macro_mw``), and adds the top's own cells from
their activity.

3. Ratios and cell mix
======================

The ratios count standard cells alone (the cells column above), so they do
not rest on the SRAM's model.

============================================  ===============  ========  =======
Target                                        Figure           Limit     Verdict
============================================  ===============  ========  =======
Idle, of full-load cell power                 2.4%             <= 15%    PASS
Two tiles enabled, of full-load cell power    26.9%            <= 35%    PASS
Clock-gated flops, whole block                99.4%            >= 92%    PASS
Clock-gated flops, tile / top alone           99.6% / 93.2%    >= 92%    PASS
SLVT share of logic cells                     0.0%             <= 28%    PASS
SRAM enable in the idle window                never            never     PASS
============================================  ===============  ========  =======

The cell mix is from ``make check-cells`` of the same run, on the routed
netlists and DEFs: 52,112 flops of which 51,807 are gated, and no SLVT cell
among 339,387 logic cells. The SRAM check watched the three SRAM enables of
the routed top netlist over the idle window and saw none asserted.

4. Not run
==========

No run with cell delays: the activity comes from a zero-delay simulation, so
glitch power is left out. No corner other than TT was run. The split was not
run on another seed of the bench.
