..
   ---------------------------------------------------------------------------
   flat_timing.rst    Flat timing against the top's clock reference
   ---------------------------------------------------------------------------

=======================
Flat timing reference
=======================

The project's flat timing check (``make check-flat-timing``) times the routed
top with the routed tile under each of its eight instances, one mode and
corner a session. It failed at func SS on the top's sample ports while every
path between registers passed. Every figure is from the top that
``make top`` built from the tree of commit bcc0f6c with the merge held in the
BIST finish cycle, and the tile of the same tree, read
as the sign-off command's slack checks of both levels exported and extracted
them (``FLAT_TOP_SIGNOFF`` and ``FLAT_TILE_SIGNOFF`` set to those runs).

1. Cause
========

The SDC counts every port budget from the clock's arrival at one register,
the one nearest the mean arrival over the registers that the session sees.
The top's sign-off run times each tile by its Liberty view, so there the
mean is taken over the top's own registers, 1,510 of them on ``clk``. Timed
flat, it also takes in the 49,568 registers of the tiles, which the clock
reaches later. At SS the flat mean of ``clk`` was 577.2 ps against 562.4 ps
at the top's registers, and the SDC named a register of tile 7 as the
reference. Every input budget on ``clk`` therefore started late in the flat
run. It failed 254 sample endpoints, 253 of them in the south row (tiles 0
to 3), by up to 24.5 ps, and ``rst_n`` at two endpoints.

2. Change
=========

While the SDC is read, the script replaces each reference pin that the SDC
names by the register nearest the mean over the top's own registers, for
the same clock in the session's corner. Each register counts at the edge
that triggers it, midway between its early and late arrival. The tiles'
registers and the SRAMs are left out, as in the top's sign-off run. The
means of the flat run and of the sign-off run on the same layout are listed
in the following table, in ps after the clock edge. The last column is the
mean that the SDC's own procedure takes in the flat session.

=========  ======  =========  ========  ========  ===========
Clock      Corner  Registers  Flat run  Sign-off  Both levels
=========  ======  =========  ========  ========  ===========
clk        SS      1,510      562.4     562.4     577.2
clk        FF      1,510      349.6     349.5     360.0
ring_clk   SS      109        424.3     424.2     440.5
ring_clk   FF      109        270.5     270.5     279.4
jtag_tck   SS      53         211.8     211.8     211.7
jtag_tck   FF      53         137.3     137.3     136.5
=========  ======  =========  ========  ========  ===========

Nine of the 53 ``jtag_tck`` registers take the falling edge. The reference
register is the sign-off run's own in five of the six pairs of clock and
corner. For ``clk`` at SS the flat run takes
``g_link[3].u_link.head_data[55]$_DFFE_PP_/CLK`` and the sign-off run
``g_link[4].u_link.spare_data[56]$_DFFE_PP_/CLK``, whose late arrivals differ
by 0.1 ps.

The results are now given in two classes. Port paths start at an input or
end at an output, and register paths start at a register and end anywhere
else. A run fails on negative slack in either class, on any loaded net
without parasitics (ten were allowed before), on a failing endpoint or a
worst slack that falls in neither class, on a class without paths, on a
path report without its path, and on a line of the timer's arrival or
annotation reports that the script does not understand. The make target
fails a run unless it exits 0 with exactly one summary line that holds all
four slack figures and PASS.

3. Results
==========

The worst slack of each run before and after the change is listed in the
following table, in ps, with the count of failing endpoints in brackets.
Before the change the check gave one figure for setup and one for hold.

========  ============  ==============  ==========  ===========  =============  =========
Run       Setup before  Setup register  Setup port  Hold before  Hold register  Hold port
========  ============  ==============  ==========  ===========  =============  =========
func SS   -24.5 (256)   +14.4           -23.9 (7)   +32.2        +32.2          +25.4
func FF   +139.1        +219.6          +152.9      +7.6         +9.0           +0.2
shift SS  +684.6        +4428.3         +684.6      +32.2        +32.2          +25.4
shift FF  +832.6        +4718.1         +833.5      +7.6         +9.0           +0.2
========  ============  ==============  ==========  ===========  =============  =========

.. code-block:: text

   flat func  SS  setup register +14.4 port -23.9  hold register +32.2 port +25.4  unannotated 0  FAIL
   flat func  FF  setup register +219.6 port +152.9  hold register +9.0 port +0.2  unannotated 0  PASS
   flat shift SS  setup register +4428.3 port +684.6  hold register +32.2 port +25.4  unannotated 0  PASS
   flat shift FF  setup register +4718.1 port +833.5  hold register +9.0 port +0.2  unannotated 0  PASS

The sample ports gained 21.7 ps of setup at SS (``smp_data[231]`` into
tile 2, from -24.5 to -2.8 ps). The same change counts hold at FF from a
mean 10.4 ps earlier, so ``smp_data[610]`` into tile 6 went from +7.6 to
+0.2 ps of hold, against +2.2 ps in the top's own sign-off run. No register
path fails, and the worst are +14.4 ps of setup inside tile 4 and +9.0 ps
of hold inside tile 5.

With the flow's own parasitics of both routed levels in place of the
sign-off's, the same paths miss: ``rst_n`` by 32.3 ps and the sample ports
by up to 1.3 ps at SS, with +3.9 ps of hold at FF.

4. Paths that still fail
========================

Seven endpoints fail setup at func SS, all of them port paths, as listed in
the following table. The layout was left as it is.

=============  ======================================================  ========
Start          End                                                     Slack ps
=============  ======================================================  ========
rst_n          ``u_tile3/u_core_reset_sync.stage2$_DFF_PN0_/RESETN``   -23.9
rst_n          ``u_tile3/u_core_reset_sync.stage1$_DFF_PN0_/RESETN``   -16.9
smp_data[231]  ``u_tile2/u_smp_in.g_leaf[1].leaf_data[15]$_DFF_P_/D``  -2.8
smp_data[228]  ``u_tile2/u_smp_in.g_leaf[1].leaf_data[12]$_DFF_P_/D``  -1.6
smp_data[380]  ``u_tile3/u_smp_in.g_leaf[3].leaf_data[20]$_DFF_P_/D``  -0.7
smp_data[195]  ``u_tile2/u_smp_in.g_leaf[0].leaf_data[3]$_DFF_P_/D``   -0.6
smp_data[365]  ``u_tile3/u_smp_in.g_leaf[3].leaf_data[5]$_DFF_P_/D``   -0.2
=============  ======================================================  ========

``rst_n`` is bounded at one core period, without clock latency, to every
synchronizer of the top and the tiles. It reaches tile 3's pin after
626.6 ps and the tile's core synchronizer after 724.9 ps, against 700.9 ps
with the recovery time. The top's sign-off run passes the same net at
+137.8 ps, because the tile's Liberty view checks ``rst_n`` against the
tile's clock pin with a negative setup time (-84.4 ps there). That setup
time holds the tile's inner clock latency, which the bound is meant to
leave out. The path is seen whole only in the flat run.

The sample paths also fail the top's own sign-off slack check on this
layout (-1.4 ps from ``smp_data[380]`` to ``u_tile3/smp_data[92]``, 4
endpoints), so they are a miss of the layout and not of the flat view.

4.1 After the layout fixes
--------------------------

Both misses were then fixed in the top's layout (commit edefd6e): the flow
aims the resets at the tile pins within 480 ps, because the tile's Liberty
credits the tile's clock insertion to the reset paths, and each tile's clock
pin is aimed at its own sample window. The flat check on that layout, with
the slack runs of both levels on the same tree, passes:

=========  ==========================  ==========================
Run        Setup, register / port      Hold, register / port
=========  ==========================  ==========================
func SS    +14.4 / +14.7               +32.4 / +15.0
func FF    +235.8 / +153.4             +9.0 / +5.8
shift SS   +4456.9 / +691.7            +32.4 / +15.0
shift FF   +4732.3 / +840.3            +9.0 / +5.8
=========  ==========================  ==========================

5. Bad inputs
=============

The check was run once on each of the bad inputs in the following table,
from the func mode at FF, which passes on the good inputs.

===================================================  ===================================================
Bad input                                            Result
===================================================  ===================================================
tile SPEF cut to its first 20,000 of 40,918 nets     ``unannotated 167344  FAIL``, with hold -6.8 ps
reference 100 ps early (input budgets less 100 ps,   ``hold register +9.0 port -99.8``, 957 endpoints,
output budgets more, in a copy of the script)        ``FAIL``
tile SPEF path that does not exist                   ``no summary line that can be read``, exit 2
top SPEF given as the tile's                         the parasitics stop the run, ``no summary line that
                                                     can be read``
===================================================  ===================================================

6. Not checked
==============

The TT corner is not in ``FLAT_RUNS`` and was not run. A register that
drives a clock counts as a register here, while the sign-off leaves it out.
The top has no generated clock, so this changes nothing yet. The test for
paths outside both classes was never seen to fire. The inputs came from the
sign-off command's slack checks alone and not from a whole sign-off run.

A session took 21 s in 2.1 GB on 4 threads, and the four runs 83 s.
