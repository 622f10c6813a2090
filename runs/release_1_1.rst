..
   ---------------------------------------------------------------------------
   release_1_1.rst    Release 1.1: release runs, views and DRC draws
   ---------------------------------------------------------------------------

====================
Release 1.1 record
====================

1. Release commit and tree
==========================

Release 1.1 is the commit that adds this record. Its runs were made on the
tree of commit 305b80b, in a fresh clone of it with an empty ``build/``, on
a machine of 15 cores and 48 GB, with ``THREADS=8``. The release commit
differs from 305b80b only in ``README.md`` and in records under ``runs/``,
so no input of the build or of the sign-off changed. CI runs on the release
commit when it lands; its result is not part of this record.

2. Commands run
===============

The following commands were run in the clean clone of commit 305b80b, one
after the other.

==========================  ======================================================  ==============
Command                     What it ran                                             Result
==========================  ======================================================  ==============
``make release``            ``make signoff`` with ``--release`` in place of         exit 0,
                            ``--record``: both 1.0 levels from RTL to GDS, their    13,219 s
                            check against the release fingerprints, the 1.1 patch   (3 h 40 min)
                            and the ECO stages, the release run of the 1.1 tile
                            at four checks at a time, the release run of the 1.1
                            top at two, then the ten project checks on the 1.1
                            levels
``make views``              the 1.1 hand-off views of both levels in both modes     exit 0, 30 s
                            and the check of the top's LEF and Liberty against
                            its port budgets in each mode
==========================  ======================================================  ==============

The time of ``make release`` split as shown in the following table, in
seconds from its start.

==================================================================  ===========  ==========
Step                                                                Ended at     Took
==================================================================  ===========  ==========
1.0 rebuild of both levels, fingerprint check, patch, ECO stages    259          259
Release run of gv_tile_eco (``-j 4``)                               1,697        1,438
Release run of gavial_cdc_eco (``-j 2``)                            12,625       10,928
Project checks on the 1.1 levels                                    13,219       594
==================================================================  ===========  ==========

The top's run is most of the time. Its DRC check ended at 10,580 s and its
mutant check at 10,913 s. The load average, read several times during the
run, stayed between 3 and 4 of the machine's 15 cores with the DRC draws of
section 5 beside it, because the checks that hold the run (bench builds,
gate simulation, DRC windows) use one or two cores each. Used memory, sampled every 20 s,
peaked at 36.4 GB at 4,882 s, when the top's equivalence and RTL checks
synthesized side by side. The DRC draws of section 5 ran beside the
command from about 40 minutes in, at two windows at a time and about 2 GB.

``make signoff`` runs the same sequence with ``--record``, so its time on
this machine is that of the table above, within the five-hour aim. It was
not run again as a command of its own, since it would only have rewritten
``runs/signoff.csv`` with the figures that the release runs' record checks
found equal.

3. Results
==========

Each result of the release is listed in the following table.

=========================================  =============================================  ================================
Run                                        Result                                         Excerpt
=========================================  =============================================  ================================
1.0 rebuild against the fingerprints       ``release_same: PASS``, 7 files equal to the   this section
                                           release, before the ECO and again among the
                                           project checks
Release run, gv_tile_eco                   SIGNOFF PASS, 29 passed; macros, antenna,      ``release_gv_tile_eco.txt``
                                           rebuilt, levels and faults N/A; frozen 4 of
                                           4, goals 6 of 6, record 21 of 21
Release run, gavial_cdc_eco                SIGNOFF PASS, 31 passed; antenna, rebuilt      ``release_gavial_cdc_eco.txt``
                                           and faults N/A; levels passed on the 1.1
                                           tile's release run; frozen 4 of 4, goals 8
                                           of 8, record 25 of 25
Project checks (all ten)                   passed                                         this section
Hand-off views and their check             ``check_views: PASS`` in func and shift        this section
=========================================  =============================================  ================================

Both release runs include the lock check against the specification's
limits, which passed. The record check of each run compared its figures
with the committed ``runs/signoff.csv``, which holds the figures of the
whole runs on the tree of commit 5bc62cd (``eco.rst``). Every figure was
equal to its recorded value, apart from the top's core area, printed as
1.1357e+05 against the recorded 1.1358e+05 um2 (within 2%).

The ECO stages of the clean clone rebuilt the layouts of those whole runs.
The final DEF, the routed netlist, the SPEF, the tile's LEF and the tile's
Liberty at SS and FF are equal byte for byte to the files of the working
tree in which ``eco.rst`` was recorded, and the GDS of each level differs
only in the dates of its library and structure records
(``python3 scripts/gds_same.py A.gds B.gds``: PASS for the tile with 212
dated records and for the top with 248).

The main figures of the release runs are listed in the following table.

=============================  ===============  =================
Figure                         gv_tile_eco      gavial_cdc_eco
=============================  ===============  =================
Setup at SS                    +6.1 ps          +9.1 ps
Hold at FF                     +9.2 ps          +9.5 ps
Power at TT, full load         19.71 mW         177.7 mW
IR drop VDD / VSS              0.378% / 0.368%  1.178% / 1.114%
Coverage, lines / branches     100% / 100%      99.753% / 98.762%
Mutants, all / control         30/30, 19/20     30/30, 20/20
Cells added (goal)             812 (900)        84 (100)
Cells removed                  0                0
Moved beyond sized             -49              0
Nets rerouted (goal)           1,788 (1,862)    148 (172)
=============================  ===============  =================

The project checks of the same command printed the figures of ``eco.rst``
again: both edited netlists equivalent to the patched RTL, the routed
floorplan (tile utilization 70.9%), the gated-flop shares (99.6%, 93.2%,
chip 99.4%), the scan chains (6 and 43 passing), the reset checks, the power
ratios (idle 2.4%, two tiles 26.9%), no SRAM enable in the idle window, flat
timing (func SS setup +5.3 ps at registers and +14.7 ps at ports, FF hold
+9.2 and +6.2 ps, in both modes) and the drop map at 1.25 x full load
(1.070% VDD, 1.015% VSS, against 3%).

The views check passed in both modes. The tile's views were written one
corner a session, and their clock-to-output grows from FF to SS as it
should (``smp_ready`` at the smallest load: 215 ps at FF, 275 ps at TT and
379 ps at SS).

4. Pending lists
================

``signoff/pending`` holds no row, and there is no ``tb/pending``: no bench
run fails.

5. DRC draws
============

The sign-off command runs the DRC deck on a sample of 240 of the top's 1196
windows, and ``--seed`` draws another sample. Draws with seeds 2 to 6 were
run with ``signoff run signoff/gavial_cdc_eco.toml --only drc --seed N -j 2
--out FOLDER``, each into a folder of its own, in the project's working
tree, whose built 1.1 layouts equal those of the clean clone (section 3). Every
draw passed, with no violation in a judged rule and the GDS equal to the
database in wires, vias, pins and cells. The windows covered were counted
with ``$PYTHON_EXE scripts/drc_windows.py --total 1196 release=FOLDER
seed2=FOLDER ...``, and are listed in the following table.

==================================  =======  ====  =======  ==========  ===================  ========
Run                                 Windows  New   Covered  Violations  Stock markers (1)    Time
==================================  =======  ====  =======  ==========  ===================  ========
release run of ``make release``     240      240   240      0           417,790 in 17 rules  (2)
seed 2                              240      154   394      0           417,130 in 17 rules  3,040 s
seed 3                              240      118   512      0           414,980 in 17 rules  3,677 s
seed 4                              240      105   617      0           419,287 in 17 rules  4,356 s
seed 5                              240      73    690      0           416,551 in 17 rules  4,402 s
seed 6                              239 (3)  73    763      0           419,154 in 17 rules  4,470 s
==================================  =======  ====  =======  ==========  ===================  ========

The six draws covered 763 of the top's 1196 windows (64%) on the 1.1
layout. Seeds 5 and 6 ran side by side after ``make release`` had ended. The tile's draws of ``eco.rst`` (seeds 2 to 9 with the whole run,
93 of 96 windows) were made on the same tile layout and were not repeated.
The count is an estimate, for the reason that ``release.rst`` gives: a
window is named by the shapes near it.

(1) Markers in rules that stock blocks of the kit break too, which the
sign-off command counts and does not judge.

(2) The check ran beside the run's other checks and ended at 10,580 s.

(3) Two windows of seed 6 got one name, as in the 1.0 draw of that seed
(``release.rst``, section 5).

6. Not run
==========

- A DRC run over every window of the 1.1 top: 433 of its 1196 windows lie
  outside the draws above and are unchecked on the 1.1 layout (on the 1.0
  layout, whose base differs by 84 cells and 148 nets, draws covered about
  997).
- ``make signoff`` as a command of its own on this tree (section 2).
- ``make ci`` as one command on the release tree in this clone; CI runs it on
  the release commit.
