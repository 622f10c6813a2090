..
   ---------------------------------------------------------------------------
   release.rst    Release runs and further DRC draws
   ---------------------------------------------------------------------------

==============================
Release runs and DRC draws
==============================

Release 1.0 is not made. This record holds the release runs and DRC draws
made so far, all in the clean clone of commit b92c8a3 after its
``make signoff`` (``runs.rst``, note 4). That run had rewritten the clone's
``runs/signoff.csv`` with its figures, which are the ones committed in
ee5a2a7, so the record check of the release run compared with them. Each
run wrote to a folder of its own, so the whole runs' reports were kept.

1. Release runs
===============

=========  ==============================================  ============================
Level      Run                                             Verdict
=========  ==============================================  ============================
gv_tile    ``signoff run signoff/gv_tile.toml --release``  SIGNOFF PASS, 28 passed;
           ``-j 4`` (``release_gv_tile.txt``)              record 20 of 20 items
top        ``signoff run signoff/gavial_cdc.toml``         not run
           ``--release``
=========  ==============================================  ============================

The tile's release run passed every check that the whole run passed, and its
record check found the run's 18 figures in ``signoff.csv``, each within 2% of
its recorded value (a slack within 2% of the period). The top's release
run needs the whole top run again, about three hours at two checks at a
time, and has not been made.

2. DRC draws
============

The sign-off command runs the DRC deck on a sample of each die's windows
(36 of the tile's 96, 240 of the top's 1196), and ``--seed`` draws another
sample. Four more draws of each level were run with
``signoff run ... --only drc --seed N`` (N from 2 to 5). Every draw passed:
no violation in a judged rule, the GDS equal to the database in wires, vias,
pins and cells. The windows covered were counted from the window layouts that
each run left, with ``scripts/drc_windows.py``; its command line names
each run's folder, as in
``$PYTHON_EXE scripts/drc_windows.py --total 96 whole=FOLDER seed2=FOLDER ...``.

The tile, 96 windows:

==================================  =======  ====  =======  ==========  ==================
Run                                 Windows  New   Covered  Violations  Stock markers (1)
==================================  =======  ====  =======  ==========  ==================
whole run of ``make signoff``       36       36    36       0           22,585 in 12 rules
seed 2                              36       23    59       0           23,061 in 13 rules
seed 3                              36       14    73       0           20,974 in 15 rules
seed 4                              36       6     79       0           22,221 in 15 rules
seed 5                              36       7     86       0           21,295 in 14 rules
==================================  =======  ====  =======  ==========  ==================

The five draws covered 86 of the tile's 96 windows (90%). The release run
drew the same 36 windows as the whole run.

The top, 1196 windows:

==================================  =======  ====  =======  ==========  =====================
Run                                 Windows  New   Covered  Violations  Stock markers (1)
==================================  =======  ====  =======  ==========  =====================
whole run of ``make signoff``       240      240   240      0           417,348 in 17 rules
seed 2                              240      154   394      0           416,623 in 17 rules
seed 3                              240      118   512      0           414,470 in 17 rules
seed 4                              240      105   617      0           418,906 in 17 rules
seed 5                              240      73    690      0           416,130 in 17 rules
==================================  =======  ====  =======  ==========  =====================

The five draws covered 690 of the top's 1196 windows (58%).

(1) Markers in rules that stock blocks of the kit break too, which the
sign-off command counts and does not judge.

3. Not run
==========

The top's release run. A DRC run over every window of either die: the
sign-off command draws samples, and the draws above leave the windows
outside their union unchecked.
