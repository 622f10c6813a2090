..
   ---------------------------------------------------------------------------
   release.rst    Release 1.0: runs, views and further DRC draws
   ---------------------------------------------------------------------------

====================
Release 1.0 record
====================

1. Release commit and tree
==========================

Release 1.0 is the commit that adds this record. Its runs were made on the
tree of commit 28ec674, in a fresh clone of it with an empty ``build/``. The
release commit differs from 28ec674 only in ``README.md``, in records under
``runs/`` and in ``scripts/gds_same.py``, which no make target runs, so no
input of the build or of the sign-off changed. CI runs on the release commit
when it lands; its result is not part of this record.

2. Commands run
===============

In the clean clone of commit 28ec674, one after the other:

==========================  ======================================================  ==========
Command                     What it ran                                             Result
==========================  ======================================================  ==========
``make release``            ``make signoff`` with ``--release`` in place of         exit 0,
                            ``--record``: both levels from RTL to GDS, the          197 min
                            release run of the tile, the release run of the top
                            at two checks at a time, then the nine project
                            checks
``make views``              the hand-off views of both levels and the check of      exit 0,
                            the top's LEF and Liberty against its port budgets      23 s
==========================  ======================================================  ==========

The peak of used memory during ``make release`` was 34.2 GB, sampled every
20 s, with the tile's DRC draws of section 5 running beside it.

3. Results
==========

=========================================  =============================================  ==============================
Run                                        Result                                         Excerpt
=========================================  =============================================  ==============================
Release run, gv_tile                       SIGNOFF PASS, 28 passed; frozen, macros,       ``release_gv_tile.txt``
                                           antenna, rebuilt, levels and faults N/A;
                                           record 20 of 20 items
Release run, gavial_cdc                    SIGNOFF PASS, 30 passed; frozen, antenna,      ``release_gavial_cdc.txt``
                                           rebuilt and faults N/A; levels passed on the
                                           tile's release run; record 24 of 24 items
Project checks (all nine)                  passed                                         this section
Hand-off views and their check             ``check_views: PASS``                          ``handoff_views.rst``
=========================================  =============================================  ==============================

The record check of each release run compared the run's figures with the
committed ``runs/signoff.csv``, which holds the figures of ``make signoff``
on commit b92c8a3. Every figure was equal to its recorded value, apart from
the top's core area, printed as 1.1357e+05 against the recorded 1.1358e+05 um2 (within 2%).

The routed layouts equal those of ``make signoff`` on commit b92c8a3: the
final DEF, the routed netlist and the tile's LEF of each level are equal byte
for byte, and the GDS of each level differs only in the dates of its library
and structure records (``python3 scripts/gds_same.py A.gds B.gds``: PASS for
the tile with 185 dated records and for the top with 219). The figures of
the other records taken from the b92c8a3 run (``power.rst``,
``final_netlists.rst``, ``project_checks.rst``, ``flat_timing.rst``) were
printed again by the project checks of ``make release``, equal in every
figure compared: the three power windows and their split, the idle and
partial ratios (2.4% and 26.9%), the gated-flop shares (99.6%, 93.2%, chip
99.4%), the scan chains (6 and 43 passing), the reset checks, flat timing
(func SS setup +14.4 ps at registers and +14.7 at ports, FF hold +9.0 and
+5.8 ps) and the drop map at 1.25 x full load (1.069% VDD, 1.014% VSS).

Main figures of the release runs:

=============================  ===============  =================
Figure                         gv_tile          gavial_cdc
=============================  ===============  =================
Setup at SS                    +12.1 ps         +18.4 ps
Hold at FF                     +9.0 ps          +9.3 ps
Minimum period at SS           --               +9.4 ps
Power at TT, full load         19.68 mW         177.4 mW
IR drop VDD / VSS              0.378% / 0.368%  1.176% / 1.113%
Coverage, lines / branches     100% / 100%      99.751% / 98.744%
Mutants, all / control         30/30, 19/20     30/30, 20/20
=============================  ===============  =================

4. Pending lists
================

``signoff/pending`` holds no row. The project keeps its bench misses in no
separate file: no bench run fails, and there is no ``tb/pending``.

5. DRC draws
============

The sign-off command runs the DRC deck on a sample of each die's windows
(36 of the tile's 96, 240 of the top's 1196), and ``--seed`` draws another
sample. Further draws were run with
``signoff run ... --only drc --seed N -j J --out FOLDER``, each into a folder
of its own: the tile's seeds 2 to 5 and the top's seeds 2 to 5 in the clean
clone of b92c8a3 after its ``make signoff``, the tile's seeds 6 to 15 in the
same clone while ``make release`` ran, and the top's seeds 6 to 11 in the
release clone after ``make release``. The layouts of the two clones are the
same (section 3). Every draw passed: no violation in a judged rule, and the
GDS equal to the database in wires, vias, pins and cells. The windows covered
were counted from the window layouts that each run left, with
``$PYTHON_EXE scripts/drc_windows.py --total N whole=FOLDER seed2=FOLDER ...``.

The tile, 96 windows:

==================================  =======  ====  =======  ==========  ==================
Run                                 Windows  New   Covered  Violations  Stock markers (1)
==================================  =======  ====  =======  ==========  ==================
whole run of ``make signoff``       36       36    36       0           22,585 in 12 rules
seed 2                              36       23    59       0           23,061 in 13 rules
seed 3                              36       14    73       0           20,974 in 15 rules
seed 4                              36       6     79       0           22,221 in 15 rules
seed 5                              36       7     86       0           21,295 in 14 rules
seed 6                              36       4     90       0           22,445 in 15 rules
seed 7                              36       3     93       0           21,645 in 14 rules
seed 8                              36       0     93       0           22,444 in 14 rules
seed 9                              36       0     93       0           21,491 in 15 rules
seed 10                             36       0     93       0           22,222 in 13 rules
seed 11                             36       1     94       0           22,435 in 14 rules
seed 12                             36       0     94       0           22,094 in 12 rules
seed 13                             36       1     95       0           22,029 in 15 rules
seed 14                             36       0     95       0           22,223 in 12 rules
seed 15                             36       0     95       0           21,890 in 13 rules
==================================  =======  ====  =======  ==========  ==================

The fifteen draws covered 95 of the tile's 96 windows. The release run drew
the same 36 windows as the whole run.

The top, 1196 windows:

==================================  =======  ====  =======  ==========  =====================
Run                                 Windows  New   Covered  Violations  Stock markers (1)
==================================  =======  ====  =======  ==========  =====================
whole run of ``make signoff``       240      240   240      0           417,348 in 17 rules
seed 2                              240      154   394      0           416,623 in 17 rules
seed 3                              240      118   512      0           414,470 in 17 rules
seed 4                              240      105   617      0           418,906 in 17 rules
seed 5                              240      73    690      0           416,130 in 17 rules
seed 6                              239 (2)  73    763      0           418,656 in 17 rules
seed 7                              240      66    829      0           422,576 in 17 rules
seed 8                              240      54    883      0           419,010 in 17 rules
seed 9                              240      47    930      0           420,835 in 17 rules
seed 10                             240      34    964      0           419,168 in 17 rules
seed 11                             240      33    997      0           420,157 in 17 rules
==================================  =======  ====  =======  ==========  =====================

The eleven draws covered about 997 of the top's 1196 windows (83%). The
release run drew the same 240 windows as the whole run.

The count is an estimate. ``drc_windows.py`` names each window by the centre
of the layer extents of at most 30 um in its layout, since the window
layouts carry no coordinates of their own. (2) In seed 6, two of the 240
windows (window109 and window226, in the north band near x 492, y 188 um)
got the same name, as their extents differ by under 1 um; the run checked
240 windows, and the count of distinct windows can be low by such pairs.

(1) Markers in rules that stock blocks of the kit break too, which the
sign-off command counts and does not judge.

6. Not run
==========

- A DRC run over every window of either die: the sign-off command draws
  samples, and the windows outside the union of the draws above are
  unchecked (about one of the tile's and 199 of the top's).
- BIST on the kit's SRAM model: that model ORs each write into the stored
  word, so a March test fails on it with no fault planted
  (``final_netlists.rst``). The benches run BIST on their own SRAM model,
  with and without a planted stuck bit.
- Power at a corner other than TT, and glitch power: the activity comes
  from zero-delay netlist simulation.
- ``make ci`` as one command on the release tree in this clone; CI runs it on
  the release commit.
