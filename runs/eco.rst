..
   ---------------------------------------------------------------------------
   eco.rst    Release 1.1 ECO runs of both levels
   ---------------------------------------------------------------------------

======================
Release 1.1 ECO record
======================

1. What was run
===============

The runs below were made in the working tree of commit c3430fd and its
successors, with ``THREADS=8``. The
1.0 databases were rebuilt by ``make top`` from an empty ``build/``, and
``make eco-tile eco-top`` then ran the ECO stages on them. A clean clone of
6f01445 rebuilt the same seven 1.0 files that ``runs/release_1_0.sha256``
lists (``make check-release-1-0``: PASS).

2. Tile
=======

The tile's stage (``flow/eco/tile.tcl``) found 36 counters of 16 bits, their
24 bank gates and the node's hold and result flags by name. The increment of
each counter, its address decode in the write path and a local branch of the
synchronized reset have no kept names. ``find_terms.py`` found them for all
36 counters by simulating the released netlist on 2,048 random register
states: a single net for 24 increments, an AND of two nets for 11, and a net
ANDed with an OR of three for one.

The first edit put the read decode at the ring node, with one AND5 for each
slot's address. Its repair added 688 buffers to the decode nets that cross the
tile (1,413 cells, setup -8.9 ps). Taking the write path's own address
decode of each counter cut that to 1,131 cells and +2.6 ps, but the repair
also buffered released nets and put a hold buffer on the ``smp_ready`` path,
which made the tile's ``smp_ready`` arc 24 ps slower and the top's port
path -33.7 ps. The repair now holds every released cell and net, and the
reset is taken from a local branch of its tree, which left 810 cells and
-17.1 ps on the violation counters' carry paths:

::

   u_gather.g_slot[9].inputs[8]  ->  g_slot[0].u_slot.violations[14]   -17.1 ps at SS
   ... g_slot[0].u_slot._664_/Y (AO32x1)   36.4   925.4
   ... eco_0029_and2x2/Y (AND2x2)          25.3   950.7   (the clear gate)

These paths had 8 to 12 ps in release 1.0, and the clear gate costs 25 to
45 ps. A sizing round on the extracted wires (no buffers, no moves of
unsized cells) then sized up 56 released cells on them, and closed setup.

=====================================  ===============  ===============
Figure (flow timing, tile alone)       Release 1.0      Release 1.1 ECO
=====================================  ===============  ===============
Setup WNS at SS                        +9.4 ps          +1.1 ps
Hold WNS at FF                         +9.3 ps          +9.4 ps
Utilization                            70% (6,113 um2)  71% (6,184 um2)
Cells added                            --               812
Cells removed                          --               0
Cells resized                          --               56
Cells moved                            --               7
Nets rerouted (touched by the edit)    --               1,619
Router violations                      0                0
=====================================  ===============  ===============

Six of the seven moved cells are among the 56 sized up. The seventh,
``hold4275``, a hold buffer of the release, was moved by the legalizer to
make room for a sized neighbour. No cell was removed, because no gate is
replaced. The list of moved and sized cells is ``eco_edit.rpt`` in the
stage's folder.

The nets rerouted are bounded by the edit: each new cell's output net, each
counter bit's D net and bank-gate enable that the edit split, each net that
gained a new load (increments, decodes, reset branches, node registers),
and the nets of the sized cells.

3. Top
======

The top's stage (``flow/eco/top.tcl``) clears LOG_LOST from a decode of the
held access fields (review table E5), keeps the clearing edge's addition in
the low 11 bits, turns bits 1:0 of an ID read from 01 into 10 at the node's
answer register, and keeps the node's hold and result flag through a ring
reset. It times the tiles by the 1.1 tile's views.

=====================================  ===============  ===============
Figure (flow timing, top)              Release 1.0      Release 1.1 ECO
=====================================  ===============  ===============
Setup WNS at SS                        +14.4 ps         +0.8 ps
Hold WNS at FF                         +10.3 ps         +10.3 ps
Cells added                            --               84
Cells removed, moved, resized          --               0, 0, 0
Nets rerouted (touched by the edit)    --               149
Router violations                      0                0
=====================================  ===============  ===============

The worst setup path of the ECO top is the new ID term into the answer
register, from ``u_ring_node.access_address[3]`` (+0.8 ps), ahead of the
LOG_LOST increment paths (+2.2 ps).

4. Checks on the edited levels
==============================

``make project-checks-eco`` passed every check that it runs:

- ``check-release-1-0``: the rebuilt 1.0 files equal the release.
- ``check-equiv-eco``: the edited tile netlist is equivalent to the patched
  RTL (644 points, 91 s), and so is the edited top (1,470 points, tiles at
  their pins). The same check of the edited tile against the 1.0 RTL failed,
  as it must, at ``ring_out_data[10]``.
- ``check-scan-eco``: 6 and 43 chains shift on the edited netlists.
- ``check-reset-x-eco``: no control output is unknown after reset.
- ``check-cells-eco``: gated flop and SLVT shares.

``make views`` wrote the Liberty of both levels in both modes at SS, TT and
FF, and the top's views of each mode passed ``check-views-eco``.

5. Sign-off of the 1.1 tile
===========================

The whole run of ``signoff/gv_tile_eco.toml`` (``-j 2 --record``) gave
SIGNOFF PASS, 28 checks passed (excerpt in ``signoff_gv_tile_eco.txt``). Its
main figures are listed in the following table, against the 1.0 release
run.

=====================================  ===============  ===============
Figure                                 gv_tile 1.0      gv_tile_eco 1.1
=====================================  ===============  ===============
Setup at SS                            +12.1 ps         +6.1 ps
Hold at FF                             +9.0 ps          +9.2 ps
Power at TT, full load                 19.68 mW         19.71 mW
Drop VDD / VSS                         0.378% / 0.368%  0.378% / 0.368%
Coverage, lines / branches             100% / 100%      100% / 100%
Mutants, all / control                 30/30, 19/20     30/30, 19/20
Cells added (goal 900)                 --               812
Nets rerouted (goal 1,862)             --               1,788
Cells moved beyond those sized         --               -49 (7 moved, 56 sized)
Utilization                            70.1%            70.9%
=====================================  ===============  ===============

The frozen check found the pins, pin order, outline and clock tree equal to
the released database, and equiv and rtl proved the edited netlist against
the patched RTL. The run took 3,424 s, most of it at two checks at a time
behind the DRC windows and gate simulations with the machine nearly idle,
so ``make signoff`` now runs the tile four checks at a time. The control
mutant that survives is the enable of sample leaf 2 held at 1, as in 1.0.

The DRC deck runs on a sample of 36 of the tile's 96 windows. Further draws
(``signoff run signoff/gv_tile_eco.toml --only drc --seed N``, seeds 2 to 9,
each into a folder of its own) all passed, and together with the whole run
they covered 93 of the 96 windows (``scripts/drc_windows.py``), the edited
regions along the slots and the event queue among them.

The top's layout checks (``make check-layout-eco``: structure, placement,
macros, grid, routing, parasitics, slack, electrical, constrained, sdc,
exceptions and frozen) passed on the edited top, with setup +9.1 ps at SS
and hold +9.5 ps at FF.

6. CI time
==========

The CI sequence of 1.0 was run in a clean clone of 638ee3a with an empty
home, and its steps were timed. The steps are listed in the following table.

=======================================================  =========
Step                                                     Time
=======================================================  =========
Model unit tests (1.0 and patched)                       1 s
Tile design checks with coverage and mutants (1.0)       294 s
Top lock, design, bench and coverage (1.0)               608 s
Top mutant check (1.0)                                   2,171 s
=======================================================  =========

The top's mutant check is the cause of most of the time. Of its 2,171 s,
29 minutes went to the C++ build of the mutated top's bench (a 179 MB
netlist of eight tiles and the top), and it needs about 25 GB, so nothing
else of size can run beside it. The 1.1 levels add the same checks again:
the patched top's bench check alone took 867 s, with another top bench
build beside it. The ECO stages, the layout checks of both ECO levels
(about 6 minutes each) and the project's checks on the edited netlists
(about 6 minutes) add less. The tiles' design checks now run beside the
tops' bench and coverage checks. A CI run of the whole 1.1 sequence was not
made as one command in this session, so its time is an estimate: about
1 hour 55 minutes, against the 30-minute aim, because of the two top mutant
checks (about 36 minutes each) and four top bench builds.

CI then ran the whole 1.1 sequence on the landing of commit 305b80b and
passed in 7,721 s, against 3,569 s for 1.0 alone on commit 1f0da1d. Its
steps were not timed one by one there, and no further cut was made.

7. Sign-off of the 1.1 top
==========================

The whole run of ``signoff/gavial_cdc_eco.toml`` (``-j 2 --record``, on the
tree of 5bc62cd) gave SIGNOFF PASS, 30 checks passed, with the 1.1 tile's
PASS as its levels check (excerpt in ``signoff_gavial_cdc_eco.txt``). It
began before the goal on nets rerouted was added to the configuration, so
it judged seven goals; its figure of 148 nets meets that goal's bound of
172. Its main figures are listed in the following table.

=====================================  ===================  ===================
Figure                                 gavial_cdc 1.0       gavial_cdc_eco 1.1
=====================================  ===================  ===================
Setup at SS                            +18.4 ps             +9.1 ps
Hold at FF                             +9.3 ps              +9.5 ps
Power at TT, full load (estimate)      177.4 mW             177.7 mW
Drop VDD / VSS (estimate)              1.176% / 1.113%      1.178% / 1.114%
Coverage, lines / branches             99.751% / 98.744%    99.753% / 98.762%
Mutants, all / control                 30/30, 20/20         30/30, 20/20
Cells added (goal 100)                 --                   84
=====================================  ===================  ===================

Flat timing of both 1.1 levels (``make check-flat-timing-eco``) passed:
setup at SS +5.3 ps at registers and +14.7 ps at ports, hold at FF +9.2 ps
and +6.2 ps, in both modes.

The run took 12,203 s. Its checks finished as listed in the following
table, in seconds from the start, at two checks at a time.

==========================================  ========
Checks                                      Finished
==========================================  ========
lock to lvs (structure, grid, crossings)    343
parasitics, slack, electrical, corners      3,954
equiv, rtl, routing, power                  3,978 to 5,599
clocks, constrained, sdc, ir                5,741 to 5,904
bench, coverage                             5,958 to 6,113
gatesim                                     7,929
drc                                         11,836
mutants                                     12,202
==========================================  ========

Memory was sampled every 20 s. It peaked at 34.7 GB about 85 minutes in,
when two synthesis processes of the equivalence and RTL checks held 15 and
13 GB beside the command's own 5.6 GB, and stayed under 25 GB otherwise. The
time goes to the bench builds, each one C++ compile on a single core for
about 10 minutes or more, to the gate simulations of every run on both
netlists, to the DRC windows and to the mutant bench's build. A third check
at a time could meet the two synthesis processes and pass 45 GB, so the top
stays at two. With the tile at four checks at a time, ``make signoff`` on
this machine is estimated at about 4 hours: 3.4 hours for the top's run,
well under an hour for the tile's, and minutes for the rebuild, the ECO and
the project checks. It was not run as one command in this session. The
release of 1.1 then ran it as ``make release`` in a clean clone: 13,219 s,
of which the top's run took 10,928 s (``release_1_1.rst``).

8. Not run
==========

The drop map of both 1.1 levels together (``make check-ir-map-eco``) gave
1.070% on VDD and 1.015% on VSS at 1.25 x full load, against 3% (an
estimate, as it rests on the SRAM's figures).

``make signoff`` and ``make release`` of 1.1 as one command from a clean
checkout, and further DRC draws of the 1.1 top, were not run.
