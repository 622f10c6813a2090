..
   ---------------------------------------------------------------------------
   release_1_2.rst    Release 1.2 runs: CI, power split, levers, spares, mends
   ---------------------------------------------------------------------------

========================
Release 1.2 run record
========================

1. What was run
===============

Release 1.2 is a new layout of both levels of the 1.1 function with lower
full-load power and spare cells. The runs below were made in the working
tree of commits f3a5663 to 32ab430 with ``THREADS=8`` unless a row says
otherwise, on a machine of 15 cores and 48 GB. The trial layouts of the tile
ran in build folders of their own with three or four threads, each with a
settings file that sources ``flow/release_1_2/tile/settings.tcl`` and
overrides the keys named in section 4. A trial repeated at eight threads in
the project's build folder gave the same tree, slack and power (sections 4
and 5). Each tile power figure is the sign-off command's ``power`` check of
``signoff/gv_tile_1_2.toml`` (``--only power``) on that layout: the tile
bench's own full-load window, 5,794 to 19,394 ns, at TT.

Sections 2 to 9 record the layouts of the 1.1 function. Section 11
records the mends of 1.1 that release 1.2 takes in, and the layouts built
afresh from the mended RTL, made in the working tree of commits 8871f5d to
d3490f8 on a machine of 15 cores and 47 GB. The whole sign-off run of the
mended tile passed; that of the mended top passed every check but its
goals, and the release has not been run (section 10).

2. CI
=====

CI no longer repeats the 1.0 and 1.1 function checks and flows.
``check-release-inputs`` compares every input of their builds and checks
with ``runs/release_inputs.sha256``: 176 files, 11 folders that the build
reads whole, and the versions of the five tools, kept as hashes. It fails
on a changed file, on a new file in one of the folders and on another tool
version, each of which was tried once in a clone (a byte added to an RTL
file, a bench file added under ``tb/``, another synthesis version given).
``make signoff`` still rebuilds 1.0 and 1.1 and checks them against
``runs/release_1_0.sha256`` and the new ``runs/release_1_1.sha256`` (12
files, written from the release 1.1 rebuild, and equal to this tree's
rebuild). A fingerprint file with one hash changed fails that check.

Until the 1.2 levels are complete, CI runs the function checks and the flow
of the 1.1 levels alone: the 1.0 base layouts, the ECO stages, their early,
layout, frozen and project checks. The top's mutant check runs beside the
tile's design checks and the flow, and the top's bench and coverage check
beside the layout and project checks. Every step's time and the peak memory
of its largest process are written to ``build/ci_times.txt``. The times of
the CI run are given in section 8.

CI was run as ``.ci/run`` runs it, in clean clones with an empty home, four
times on this machine.

- The first run ended after 12 minutes, when the top's mutant build was
  killed for memory (Verilator, signal 9) while trial layouts and other
  simulations of this work ran beside it.
- The second (commit 32ab430, the mutants beside the tile's design checks
  and the flow) passed in 3,434 s. Used memory, sampled every 20 s, rose to
  45.9 GB while the top's mutant check held a Verilator build of 17 GB and
  two proofs of 13.5 and 12 GB.
- The third (commit d95668c, the mutants beside the flow alone) passed in
  3,192 s. Used memory rose to 47.5 GB with only the mutant check running,
  so from then on it runs alone.
- The fourth (commit 209b4f0, the sequence below) failed at
  ``check-release-1-1``: the 1.1 tile rebuilt one via apart from the
  release in 5 of the 12 files. The ECO's term search draws its patterns in
  an order that follows Python's string hashing, and the OR of one
  counter's increment came out in the other of its two equal orders. Of 13
  hash seeds tried, 3, 7, 8 and 10 gave the release's order. The search now
  runs at ``PYTHONHASHSEED=3`` (commit 818a062), which a clean clone
  rebuilt equal to both releases' fingerprints.
- The fifth (commit e8bbc16, the sequence below) passed in 3,173 s (53
  minutes). Used memory rose to 47.7 GB while the top's mutant check ran
  alone. Its steps took 267 s (flow), 306 s (tile design), 2,107 s (top
  mutants), 760 s (top bench) and 104 s, 462 s and 115 s (early, layout and
  frozen, project checks).
- A run on the tree of commit d3490f8 (then differing only by a path in
  the tile's sign-off excerpt, which CI does not read), which adds the 1.2
  model's tests and the mend tests (5 s together), failed at the top's mutant check
  (Verilator killed for memory, signal 9) while the 1.2 top's whole
  sign-off run was still in its mutant check beside it. Run again alone,
  it passed in 3,704 s (62 minutes): flow 304 s, tile design 345 s, top
  mutants 2,476 s, top bench 874 s, early 139 s, layout and frozen 537 s,
  project checks 132 s.

The steps of the fourth run are listed in the following table, in the order
in which they ran. The steps of one phase run side by side.

=======  ========================================  ========  ===========
Phase    Step                                      Time (s)  Peak (GB)
=======  ========================================  ========  ===========
0        patched model tests                       0.4       0.02
0        release inputs against the manifest       0.9       0.1
1        flow: 1.0 base, floorplan checks, ECO     272       1.5
1        tile design, bench, coverage, mutants     313       3.8
2        top mutants, alone                        2,259     17.3 (1)
3        top lock, design, bench, coverage         796       4.5
3        early checks of both 1.1 levels           115       0.9
3        layout and frozen checks of both levels   480       6.5
3        fingerprints of 1.0 and 1.1               24        0.1
=======  ========================================  ========  ===========

(1) Largest single process. Used memory of the whole machine rose to 47.2 GB.

The project checks that follow the fingerprints took 92 s in the third run
(equivalence 75 s, the rest under 6 s each). The sequence stays within the
70 minutes and misses the 30-minute aim, because the top's mutant check
alone takes 35 to 38 minutes and needs the machine to itself.

3. Power split of 1.1
=====================

The split of the 1.1 full-load window by unit and class is recorded in
``power_split_1_1.rst``. In one tile in the top's window the flops' own
clock pins draw 5.30 mW, the tree buffers 4.95 mW, combinational logic 5.82
mW (of which 1.12 mW in 2,106 repair buffers), flop data 2.53 mW, the
clock gates 1.31 mW and the hold buffers 0.11 mW, with 0.02 mW of leakage in
all. The tree has 779 buffers, all LVT, 194 of them BUFx12f at the leaves
and 92 of the 187 gates are ICGx8DC. The tile's own sign-off window gives
19.71 mW with the same shape (clock group 6.17 mW).

The levers were chosen from this split as follows, each measured against
the run that it changes (section 4). The expected savings were estimated
from the split ahead of each trial and were not written into the
repository before the trials ran.

================================  ==================================  ==============  ===================
Lever                             Reason in the split                 Expected        Measured (tile)
================================  ==================================  ==============  ===================
Larger leaf clusters              tree buffers 4.95 mW, 779 cells     -0.5 to -1 mW   -0.99 mW (A)
Smaller tree cells                internal power of BUFx12f leaves    -0.5 mW         +0.40 mW alone (B),
                                                                                      -1.57 mW with the
                                                                                      40 ps skew limit (N)
Skew limit at 40 ps               levels added to balance branches    not estimated   see section 4
Gates capped at x4                92 ICGx8DC                          -0.3 mW         +0.34 mW (E)
Power recovery                    combinational 5.82 mW               -0.5 mW         +0.07 mW (F)
Price on power in placement       clock wires 18 mm                   -0.3 mW         -0.14 mW (D)
Clock nets' rule on all levels    coupling of the clock wires         -0.1 mW         +0.02 mW (I)
Fewer hold cells                  hold buffers 0.11 mW                under 0.05 mW   not tried
RVT tree cells                    leakage 0.02 mW in all              under 0.01 mW   not tried
================================  ==================================  ==============  ===================

Hold buffers and leakage are too small to move the figure, so the plan's
hold and threshold levers were not tried. Power recovery was taken back by
the repair itself, which found that it cost slack.

4. Tile trials
==============

The first 1.2 tile (commit e499e70 settings: the 1.1 outline, the sample
registers at their pins and 40 spare groups, the released tree settings)
routed at +12.0 ps setup and +9.3 ps hold and drew 18.86 mW. Its global
route first missed setup by 52.8 ps on ``smp_data[2]``: the placer had left
the sample register 90 um from its pin, and hold buffers at the far end
slowed the wire. 13 of the 96 sample registers lay more than 30 um from
their pins, in the 1.0 placement as well. A 1.2 step before the tree now
moves each sample register beside its port's input buffer.

The trials are listed in the following table. Each row changes the keys
named from the first tile's settings (clusters of 20 within 30 um, BUFx4,
BUFx8 and BUFx12f, skew limit 25 ps). Rows J to L ran with a trial RTL
change (section 6). Power is the tile's sign-off power in its own window.

====  ========================================  ====  =====  =============  ======  =========  =====  =====
Run   Keys changed                              Leaf  Tree   Latency (ps)   Skew    Tree (mW)  Power  Setup
====  ========================================  ====  =====  =============  ======  =========  =====  =====
base  none                                      378   439    257 to 275     17.9    3.86       18.86  +12.0
A     clusters 32, 40 um                        238   283    250 to 266     15.6    2.90       17.87  +6.4
B     BUFx4, BUFx6f, BUFx8; root BUFx12f        853   955    290 to 305     14.4    4.39       19.25  +6.3
C     A and B                                   369   457    284 to 300     16.2    2.83       17.91  +10.2
D     price on power 1 in placement             382   479    261 to 284     23.5    3.69       18.72  +9.6
E     A, gates up to x4                         458   591    273 to 287     14.0    4.35       18.21  +12.4
F     A, power recovery at 50 ps                238   283    250 to 266     15.6    2.90       17.94  +13.9
A2    clusters 40, 50 um                        414   486    272 to 281     9.5     3.76       18.74  +8.4
A3    clusters 48, 60 um                        380   443    276 to 291     14.7    3.31       18.22  +9.5
G     A, slew aim 70 ps                         470   569    274 to 286     11.6    4.07       18.98  +7.7
G2    A2, slew aim 70 ps                        412   494    274 to 287     13.2    3.48       18.44  +11.3
H     A, BUFx6f added                           461   572    272 to 283     10.5    3.73       18.62  +9.8
I     A, rule on all clock levels               238   283    250 to 266     15.6    2.88       17.89  +12.7
J     A, skew 40 ps (trial RTL)                 256   318    250 to 282     32.3    2.63       17.48  +7.8
K     A, skew 55 ps (trial RTL)                 256   318    250 to 282     32.3    2.63       17.48  +7.8
L     skew 55 ps (trial RTL)                    359   425    249 to 280     30.8    2.93       17.76  +9.6
N     A, skew 40 ps, BUFx4 and BUFx8 only       307   350    see below      41.1    2.27       17.29  +9.3
====  ========================================  ====  =====  =============  ======  =========  =====  =====

Leaf and tree count the tree builder's leaf buffers and all its buffers of
``clk``. Latency and skew are the builder's estimates after the tree, setup
the flow's at SS on the routed tile.

The tree's power did not follow the settings smoothly. With the released
skew limit of 25 ps, the builder kept about 56 ps back for routing and
balanced the gated branches with extra levels, and the same clusters on a
netlist a few gates apart (the trial RTL) took 635 buffers. From a limit
of 40 ps the tree held at one shape. Within the trees, the buffers' own
power followed the count of BUFx12f leaf drivers (A 207, 1.22 mW; K 63,
0.85 mW). Run N drops BUFx12f from the tree cells, and the tree's own
power fell to 0.66 mW in 260 BUFx4, with the tree's switching power about
as before. N's settings are the committed ones. Rebuilt at eight threads in
the project's build folder they gave the same 307 leaf buffers, the same
routed slack and 17.292 mW.

5. The 1.2 tile
===============

The committed tile (commit 32ab430) is compared with 1.1 in the following
table. Power is split by the same classes as in section 3, from the sign-off
command's per-instance power of the tile's own window.

=========================  ==============  ==============  ==============
Figure                     1.1 release     1.2 first       1.2 (N)
=========================  ==============  ==============  ==============
Power, own window (mW)     19.711          18.858          17.292
Tree buffers (mW)          4.886 (779)     3.860 (439)     2.268 (350)
Clock gates (mW)           1.287 (187)     1.574 (187)     1.579 (187)
Flops (mW)                 7.777           7.777           7.750
Combinational (mW)         2.453           2.479           2.457
Other buffers (mW)         3.204           3.059           3.083
Hold buffers (mW)          0.104 (1,352)   0.107 (1,190)   0.154 (1,722)
Setup at SS (ps)           +6.1 (1)        +12.0           +9.3
Hold at FF (ps)            +9.2 (1)        +9.3            +9.1
Tile latency SS / FF (ps)  258.6 / 151.8   242.1 / 141.3   253.2 / 145.2
Routed utilization         70.9%           69%             70%
Router violations          0               0               0
Spare cells                none            400 (40 grp.)   400 (40 grp.)
=========================  ==============  ==============  ==============

(1) From the sign-off of the 1.1 release. The 1.2 slacks are the flow's own
on the extracted routed tile, at one corner a session.

The clock group of the tile, tree buffers and gates, falls from 6.17 to
3.85 mW. The spare groups add 43.2 um2, half a point of utilization
(``check-spares-tile-1-2``: PASS, 40 groups of 10 cells, 0.99% of the tile's
own cells). The released floorplan check fails the 1.2 tile on its chain
coverage (6,295 stitched of 6,335 scan registers, the 40 spare flops off
the chains), and ``check_floorplan_1_2.py`` passes it with the spare flops
taken out of the coverage. With a spare list that leaves the flops out it
fails the same way.

The routed 1.2 tile and top are drawn in ``doc/images/gv_tile_1_2_routed.png``
and ``doc/images/gavial_cdc_1_2_routed.png``.

5.1 Whole sign-off run of the tile
----------------------------------

A whole run of ``signoff/gv_tile_1_2.toml`` (``-j 4``, without
``--record``) on the tile of commit 32ab430 took 1,537 s. It passed 28
checks and failed one: the record check, because ``runs/signoff.csv`` had
no row for ``gv_tile_1_2`` yet. The same run with ``--record`` took
1,541 s, gave SIGNOFF PASS with 28 checks passed, and wrote its 18 figures
to ``runs/signoff.csv`` (excerpt in ``signoff_gv_tile_1_2.txt``). Its main
figures, the same in both runs, are listed in the following table.

===============================  ====================  =====================
Figure                           1.1 release run       1.2 whole run
===============================  ====================  =====================
Setup at SS / hold at FF         +6.1 / +9.2 ps        +8.4 / +8.6 ps
Power, own full load             19.71 mW              17.29 mW (goal 17.6)
Clock power                      6.17 mW               3.85 mW
Clock skew / port skew           --                    45.1 / 23.4 ps
Clock pin slew at TT             --                    39.6 ps (limit 60)
Static drop, VDD                 0.378%                0.387% (limit 0.7%)
Mutants, all / control           30/30, 19/20          30/30, 19/20
Frozen pins, pin order, outline  --                    pass
Goals                            6 of 6                3 of 3
===============================  ====================  =====================

The surviving control mutant is the one of 1.1: leaf 2's gate enable stuck
at 1 (section 9). The structure check found no constant output beyond the
12 listed ones, and the crossings check passed with the spare flops in the
layout.

6. A trial RTL change, not kept
===============================

The split showed the violation counters of the slots clocked in every cycle
of the window with no data switching (192 registers, 0.33 mW in the 1.1
tile). A trial patch gave each slot's capture and violation counter a gate
of its own, shut while the counter is saturated. In the tile's own window
it changed the flops' power by -0.08 mW against 12 more gates, because the
counters there were not saturated but idle, and a gate that follows the
increment itself would put the slot's one-cycle evaluation ahead of a gate
latch. The tree of the same run took 635 buffers and 19.50 mW, which led to
the skew limit of section 4. The patch was dropped, and the 1.2 RTL is that
of 1.1.

7. Top
======

The 1.2 top runs the released top rules with the 1.2 folder, settings, RTL
and tile views. Two 1.2 steps join them. The spare groups go in ahead of
the trees, 8 in one row along the logic band (80 cells, 8.6 um2). The
trees are then delayed at their root: the tree balances the top's registers
against the tiles' insertion delay, so the faster 1.2 tile brought every
register of the top earlier (520.8 against 545.1 ps in the tree stage's
estimate at SS). The step tries each LVT buffer at the root and keeps the
one that brings the mean arrival nearest to 1.1's estimate. With RVT cells
the routed top met 1.1 at SS and missed it by 8.4 ps at FF, because the
RVT buffer slows more from FF to SS than the tile's LVT tree. The repair on
the trees runs a 1.2 copy of the released script, which could not put a
second delay buffer ahead of a tile clock pin whose net was held; 1.1 never
needed one there.

The routed 1.2 top with the committed tile is compared with 1.1 in the
following table, in the flow's own routed reports at one corner a session.

==============================  ==============  ==============
Figure                          1.1 (flow)      1.2 (flow)
==============================  ==============  ==============
Setup at SS                     +0.8 ps         +10.5 ps
Hold at FF                      +10.3 ps        +4.6 ps
Top registers' mean, SS         542.8 ps        547.2 ps
Top registers' mean, FF         338.2 ps        337.4 ps
Root delay cells                none            one BUFx4
Router violations               0               0
Floorplan check                 pass            pass (spares off the chains)
==============================  ==============  ==============

The sign-off of 1.1 read the top's latency 5.8 and 6.1 ps later than the
flow at SS and FF, and setup +9.1 ps. The 1.2 top's sign-off has not run.

8. Netlist power and cell mix of the 1.2 levels
===============================================

``make check-power-1-2`` ran the top bench's three windows on the flat 1.2
netlists, with the 1.1 bench, at TT with the extracted parasitics of both
levels, as ``check-power-eco`` does for 1.1. Every window's run printed
BENCH PASS on the 1.2 netlists. The figures are listed in the following
table, in mW. The SRAMs rest on their typical-only model, so the totals are
estimates.

=======================  ==========  ==========  ========
Figure                   1.1         1.2         Target
=======================  ==========  ==========  ========
Standard cells, full     164.675     145.166     <= 148
Clock group, full        51.585      33.039      <= 42
Each tile, full          19.98       17.55 to    --
                                     17.58
Top's own cells, full    4.676       4.635       --
Idle, of full            2.4%        1.9%        <= 15%
Two tiles, of full       26.9%       26.6%       <= 35%
=======================  ==========  ==========  ========

``make check-sram-idle-1-2`` passed: no SRAM enable in the idle window.
``make check-cells-1-2`` passed with the spare flops counted as ungated:
99.0% of the tile's 6,345 flops and 92.8% of the top's 1,680 are gated
(98.8% of the block), and no cell is SLVT. The whole target took 3 minutes.

9. Added tests
==============

The benches are locked at their 1.1 state, so the new tests are new files
in ``tests/extra``, run by ``make check-extra`` on the 1.1 RTL in the
simulator (7 s). The tile test drives changing samples with ``smp_valid``
low and checks that every leaf register of the sample input holds, and
loads when ``smp_valid`` is high. It reads the leaf registers inside the
tile, so it cannot be a sign-off bench, and the surviving sign-off mutant
(leaf 2's enable stuck at 1) stays a survivor there. The top test covers a
ring reset in each cycle of the retry while the answer travels to
``ring_out`` (the specification's loss window, lost exactly in it), a core
reset at 46 positions around a LOG_LOST read, and a ring write of LOG_LOST
swept over 16 clk offsets of a bank move. Seven broken copies of the RTL
each fail their test with the stated message: leaf 2 or leaf 0 enable stuck
at 1, leaf 1 stuck at 0, the 1.0 ring node, the hold given up at the
answer's last word, the hold cleared by a ring reset instead of a core
reset, and an addition that wins over a LOG_LOST write. A write that keeps
the addition of its own edge looks, at the ports, like a write one cycle
earlier, and passes.

10. Not run
===========

- A whole sign-off run of the top that judges its goals with the pending
  row as corrected, so the top's verdict with that row (SIGNOFF OPEN, if
  the FF arrival stays its one failing item) is not yet shown by a whole
  run; section 11.4 gives the run that was made.
- ``make signoff``, ``make release`` and ``make views`` for 1.2, and CI on
  the 1.2 levels (CI runs the 1.2 model's tests and mend tests alone).
- A test of the surviving top mutant of section 11.4, which needs a reset
  shorter than the integration notes allow.

11. Mends of release 1.1 and the new layout
===========================================

Four faults of the 1.1 RTL against the requirements and the documents were
mended in release 1.2 (specification, section 10.2): a handshake slot
flagged no broken acknowledge; data that changed with the request was
missed when its synchronizer took the extra cycle; a ring node could hang
after ``rst_n`` with ``clk`` slower than ``ring_clk``; and the BIST done and
running bits crossed to ``jtag_tck`` bit by bit. The mend is one patch,
``eco/release_1_2.patch``, applied after the 1.1 patch to a copy of the
sources in ``build/src_1_2`` (``flow/release_1_2/sources.mk``). It holds
the RTL of ``gv_slot``, ``gv_reset_sync``, ``gv_ring_node``, ``gv_mbist``,
``gv_tap``, ``gv_tile``, ``gavial_cdc`` and ``gv_top_regs`` (ID
0x6A7C_0003), the model with release 1.2's rules (78 unit tests), the
benches, and two new cases with three regenerated ones. ``rtl/``, ``tb/``
and the 1.1 patch are unchanged, and ``check-release-1-0`` and
``check-release-1-1`` found the rebuilt 1.0 and 1.1 layouts equal to their
fingerprints (7 and 12 files).

11.1 Tests of the mends
-----------------------

Each mend has a test that fails on the 1.1 RTL and passes on the 1.2 RTL,
with the 1.2 benches. The sign-off benches already hold their 12 runs, so
the four tests run in ``make check-mend-1-2``, which also requires each
run on the 1.1 RTL to fail with its own message. The runs and the messages
on the 1.1 RTL are listed in the following table.

================  ========================  ========================================================
Test              Bench                     Run on the 1.1 RTL
================  ========================  ========================================================
ack_rules         tile, ``gv_tile_tb``      ERROR 289.000 ns: ack_rules, broken halves: no record
                                            a0a0000200020000 (slot 0, sample 2, kind 010)
data_resolved     tile, ``gv_tile_tb``      ERROR 275.400 ns: data_resolved, data with the request:
                                            no record a090000300050100 (slot 0, sample 3, kind 001)
slow_reset        top, ``gavial_cdc_tb``    ERROR 24490.0 ns: clk 40 ns, reset phase 0.1, read of
                                            node 2 address 043 at ring edge 3 after the release:
                                            still busy after 60 passes (61 errors)
status_crossing   ``gv_tap_status_tb``      status crossing: 24 rounds, 3213 captures, 12 not a
                                            state of the test
================  ========================  ========================================================

ack_rules drives a handshake slot through request and acknowledge vectors
that break each half, and expects records at samples 2, 10 and 11;
data_resolved drives data that changes with the request at p = 255 and,
separately, one sample ahead of it, which must raise nothing. slow_reset
runs ``clk`` at 40 to 100 ns against a ``ring_clk`` of 10 ns and sends
reads and writes before, at and after the first ``clk`` edge after the
release. status_crossing is a unit bench of the TAP that delays each bit of
the BIST state by its own skew around the ``jtag_tck`` edges. ``make check-
extra-1-2`` ran the added tests of 1.1 (leaf gates, ring reset in the loss
window, core reset around a LOG_LOST read, LOG_LOST write on a bank move)
on the 1.2 RTL: all passed.

The top bench's workload and partial tests then failed on the 1.2 RTL (61
errors each): the load pattern started two handshake slots in tiles 0, 1,
3 and 4 with the acknowledge's rise and the request low, which 1.2 flags
and which the tests, built to raise one bus record a cycle, had no tag
entry for. The pattern now lets the acknowledge rise only with the request
up, so the first partial cycle makes no edge (commit 9b37ccf). All 12 top
sign-off tests then passed on the 1.2 RTL.

11.2 The tile
-------------

The mended tile was laid out afresh by the 1.2 flow with the settings of
section 5, in about two minutes at eight threads. It is compared with the
1.2 tile of the 1.1 function in the following table.

===============================  ====================  =====================
Figure                           1.2 of 1.1 function   1.2 mended
===============================  ====================  =====================
Synthesized cells                37,035                36,999
Setup at SS, flow / sign-off     +9.3 / +8.4 ps        +17.4 / +16.3 ps
Hold at FF, flow / sign-off      +9.1 / +8.6 ps        +8.4 / +8.1 ps
Latency clk SS / FF (flow)       253.2 / 145.2 ps      253.3 / 144.8 ps
Cell area (sign-off)             6,053 um2             6,068 um2
Power, own full load (sign-off)  17.29 mW              17.38 mW (goal 17.6)
Static drop, VDD (sign-off)      0.387%                0.420% (limit 0.7%)
Mutants, all / control           30/30, 19/20          30/30, 19/20
===============================  ====================  =====================

The whole run of ``signoff/gv_tile_1_2.toml`` with ``-j 4`` and
``--record`` on the tile of commit 2913d6c gave SIGNOFF PASS with 28 checks
passed in 1,713 s (excerpt in ``signoff_gv_tile_1_2.txt``), with the
frozen pins, pin order and outline and its three goals. The surviving
control mutant is still leaf 2's gate enable stuck at 1 (section 9).

11.3 The top
------------

The mended top was laid out afresh with the tile of section 11.2. Its tree
came out 21 ps shorter at SS in the tree stage's estimate than the top of
the 1.1 function (499.5 against 520.8 ps), so the root delay step kept two
LVT buffers, BUFx4 and BUFx8, and brought the estimate to 545.7 ps against
the aim of 545.1.

The first sign-off slack run on the routed top failed setup by 1.25 ps at
SS, from ``smp_data[499]`` into tile 5 (``u_tile5/smp_data[19]``). Tiles 5
and 7 had 0.5 and 0.3 ps of setup at their data inputs in the flow, and
their outputs 56 and 59 ps. A scripted stage after fill and extraction,
``flow/release_1_2/top/skew.tcl``, now swaps the clock delay cells ahead of
a tile's ``clk`` pin from LVT to RVT of the same footprint when the tile's
input setup at SS is under 5 ps, keeps the swap only if the tile's outputs
stay above 5 ps, takes it back in an FF session if the inputs' hold falls
under 2 ps, and extracts again. It swapped the cells of tiles 5 and 7
(inputs 0.5 to 9.3 ps and 0.3 to 8.7 ps at SS, hold 7.9 and 8.6 ps at FF)
and needed no new wire. The flow's final report gave +6.2 ps setup at SS
and +7.4 ps hold at FF, and a sign-off run of the clocks and slack checks
(``--only clocks,slack``, 357 s) gave +6.0 ps setup and +4.6 ps hold at
FF, with every clock check passed.

The same run read the top registers' mean ``clk`` arrival at 549.5 ps at
SS and 333.4 ps at FF, against 548.6 and 344.3 ps for 1.1 and the goal's
5 ps either side. The FF figure misses by 5.9 ps. Probes on the routed
database, at one corner a session, looked for a root delay that moves FF
more than SS: both root buffers as RVT moved the mean by +16.1 ps at SS and
+5.0 ps at FF (with the extracted parasitics), and the BUFx4 moved 40 um
away, for wire, by +18.2 and +10.3 ps (with wires estimated from the
placement). Every choice tried adds delay at an SS/FF ratio of 1.7 or more,
and both windows together need 1.57 or less from the tree as it stands,
so the item is listed as pending (``signoff/pending``) and is open.

11.4 Whole sign-off run of the top
----------------------------------

A whole run of ``signoff/gavial_cdc_1_2.toml`` with ``-j 2`` and
``--record``, after the tile's run, took 11,839 s and wrote its 22 figures
to ``runs/signoff.csv`` (excerpt in ``signoff_gavial_cdc_1_2.txt``). 29
checks passed, and the goals check failed two of its ten items: the FF
arrival's lower bound (0.33336 against at least 0.3393 ns) and the pending
row, because the row named the figure without the bound's ``/min``, which
the goals check puts in each item's name, so that nothing failed under it.
The run ended SIGNOFF FAIL. The row now names
``clock_arrival_clk_func_FF_ns/min`` (commit d3490f8). A run of the clocks
and goals checks alone (``--only clocks,goals``, 453 s) then printed the FF
item as failing and open under that row; its other goal items could not be
judged, since such a run measures no power, area or bench figure, so it
shows the row's key and is no sign-off. The whole run's main figures are
listed in the following table.

===============================  ====================  =====================
Figure                           1.1 release run       1.2 whole run
===============================  ====================  =====================
Setup at SS / hold at FF         +9.1 / +9.5 ps        +6.0 / +4.6 ps
Power, full load (estimate)      177.7 mW              159.3 mW (goal 161)
Mean clk arrival SS / FF         548.6 / 344.3 ps      549.5 / 333.4 ps
Static drop, VDD (estimate)      1.178%                1.039% (limit 1.7%)
Mutants, all / control           30/30, 20/20          29/30, 20/20
Coverage, lines / branches       99.75% / 98.76%       99.75% / 98.76%
DRC windows of the run           --                    240 of 1,196
Frozen pins, pin order, outline  --                    pass
Goals                            --                    8 of 10
===============================  ====================  =====================

The surviving mutant of the whole draw holds stage 1 of the ring node's
new core reset synchronizer out of the reset (``gv_reset_sync``, line 15,
in tile 0). With ``rst_n`` low, the core side's synchronized reset that
feeds stage 1 is low at once, so stage 1 takes 0 at the first
``ring_clk`` edge of the reset. A reset of at least four ``ring_clk``
cycles, as the integration notes require, leaves the mutant no effect at
the ports; only a shorter pulse, outside those rules, would let the ring
side out for one edge. No test covers it, and it is listed as a weakness.

11.5 Project checks on the 1.2 levels
-------------------------------------

``make project-checks-1-2`` ran in three parts on the same layouts, the
last two, flat timing and the drop map, after the top's whole run, whose
timing and power they read. All passed but one, in the first part: ``check-power-1-2`` failed on the workload
window, because the top bench then still had the load pattern of section
11.1; it passed after commit 9b37ccf. The checks and their results are
listed in the following table.

=========================  ============================================================================
Check                      Result
=========================  ============================================================================
check-model-1-2            78 unit tests pass
check-mend-1-2             4 tests pass on 1.2 and are caught on 1.1 with their messages
check-extra-1-2            4 added tests of 1.1 pass on the 1.2 RTL
check-release-1-0, 1-1     rebuilt layouts equal to the fingerprints (7 and 12 files)
check-equiv-1-2            tile and top equivalent to the 1.2 RTL (644 and 1,470 points)
check-routed-1-2           routed floorplan checks of both levels pass
check-spares-tile-1-2      40 groups of 10 cells in the tile pass
check-spares-top-1-2       8 groups of 10 cells at the top pass
check-cells-1-2            99.0% and 92.7% gated flops (block 98.8%), no SLVT
check-scan-1-2             every chain of both levels shifts
check-reset-x-1-2          no control output unknown after reset, RTL and netlists
check-power-1-2            145.9 mW of cells at full load, idle 2.0%, two tiles 26.6%
check-sram-idle-1-2        no SRAM enable in the idle window
check-flat-timing-1-2      func SS setup +14.4 ps (registers), +5.4 ps (ports); FF hold +8.1, +4.7 ps
check-ir-map-1-2           both levels at 1.25 x full load: 1.051% VDD, 0.938% VSS (limit 3%)
=========================  ============================================================================

11.6 The top's clock latency at both corners
--------------------------------------------

The first mended top (sections 11.3 and 11.4) missed the goal on the mean
``clk`` arrival at the top's registers at FF (333.4 ps against 339.3 to
349.3 ps), with SS inside its window (549.5 ps). This section records how
the cause was found and the flow changed (commit ce320e7).

**Cause.** The flow's timing of the routed top, one corner a session, split
the mean arrival into the cells and wires of each register's clock path.
Wires gave 87.0 ps at SS and 85.7 ps at FF, the tree's LVT buffers about
1.8 times as much delay at SS as at FF at their loads. The goal asks for a
ratio of the two means between 1.556 and 1.632 (the windows' corners);
the mended top had 1.65, and every delay added at the root added more at
SS than that. The following probes on the routed database, with the
placement estimate, looked for a root delay of lower ratio.

- Pairs of LVT root buffers (BUFx4 to BUFx24, then BUFx2 to BUFx12f), the
  second moved 20 to 120 um away and its wire led back to the tree's root,
  for wire delay: the best pair (BUFx16f then BUFx12f at 40 um) moved the
  sign-off figures, by the estimate's differences, to 551.5 / 337.3 ps. A wire long enough to add FF delay also loads its driver, and
  the driver's delay has the LVT ratio.
- The trunk's cells turned RVT level by level from the root: each level
  added 2.3 to 3.2 times as much at SS as at FF, which lowers FF against
  SS.

Neither moves FF far enough without taking SS out of its window, so the
tree itself had to hold more wire delay against cell delay. Three trees
were built at the tree stage and estimated at both corners, each in one
session a corner (mean arrival at the top's registers, before any delay at
the root):

=====================================  =========  ==========  ==========
Tree                                   Buffers    SS (ps)     FF (ps)
=====================================  =========  ==========  ==========
Released clusters, 20 sinks in 30 um   187        499.5       303.0
Clock wires priced by M5 (trial)       179        508.0       327.8
Clusters of 32 sinks in 40 um          172        512.4       315.3
=====================================  =========  ==========  ==========

**Latency stage.** The stage no longer puts LVT buffers at the root. It
takes the three trunk cells that every register and tile pin shares, tries
every choice of cell for them (its own, or an RVT or LVT buffer from x8 to
x24), times each choice in an FF session and an SS session, and keeps the
one whose larger distance from the two aims is least
(``flow/release_1_2/top/latency.tcl``). The aims are in the stage's own
estimate, which sign-off reads later: 1.1's sign-off figures less the
difference seen on a trial of the chosen tree.

**Trials.** Each trial was laid out in a folder of its own and judged by
``signoff run --only clocks,goals`` on it (about three minutes), since the
flow's own extraction read the new trees' clocks earlier than sign-off's:
on the layout of trial 2, the same mean with the flow's parasitics was
548.8 / 336.7 ps and with sign-off's 565.8 / 350.2 ps.

=====  ====================  ===================  ======================  =====================  =====================
Trial  Tree                  Aims SS / FF (ps)    Stage estimate (ps)     Flow, routed (ps)      Sign-off (ps)
=====  ====================  ===================  ======================  =====================  =====================
1      M5 pricing            544.9 / 341.2        544.6 / 341.5           547.8 / 345.0          556.5 / 354.9
2      clusters 32 in 40 um  544.9 / 341.2        548.2 / 336.6           548.6 / 336.6          565.5 / 350.0
3      clusters, RVT only    531.3 / 330.9        530.9 / 326.7           532.3 / 327.4          546.9 / 339.1
4      clusters, RVT or LVT  532.6 / 331.9        534.4 / 330.3           537.2 / 331.4          547.4 / 340.4
=====  ====================  ===================  ======================  =====================  =====================

Trial 4 is the committed flow: clusters of 32 sinks in 40 um, and the
trunk as BUFx16f LVT (kept), BUFx24 RVT and BUFx24 LVT. Both windows are
met (SS 543.6 to 553.6 ps, FF 339.3 to 349.3 ps), FF by 1.1 ps. ``signoff
run --only slack,electrical`` on it gave setup +4.4 ps and hold +9.5 ps.
Rebuilt in the project's folder, the top's DEF was the trial's byte for
byte. The pending row of the FF arrival was then taken out (commit
7f9cfc8).

11.7 Whole sign-off run of the top of commit ce320e7
----------------------------------------------------

A whole run of ``signoff/gavial_cdc_1_2.toml`` with ``-j 2`` and
``--record`` on the top of commit ce320e7, in the tree of commit 8cbc022
(which differs from it only by the pending row and the spare list of the
integration notes), gave SIGNOFF PASS with 30 checks passed in 11,963 s
and wrote its 22 figures to ``runs/signoff.csv`` (excerpt in
``signoff_gavial_cdc_1_2.txt``). Its goals passed 9 of 9. A run of the same
configuration on the earlier layout, started before the trials, was
stopped after 47 minutes, since that layout was replaced. The main figures
are listed in the following table.

===============================  ====================  ====================  =====================
Figure                           1.1 release run       1.2, commit 2913d6c   1.2, commit ce320e7
===============================  ====================  ====================  =====================
Verdict                          SIGNOFF PASS          SIGNOFF FAIL (goals)  SIGNOFF PASS
Setup at SS / hold at FF         +9.1 / +9.5 ps        +6.0 / +4.6 ps        +4.4 / +9.5 ps
Power, full load (estimate)      177.7 mW              159.3 mW              159.4 mW (goal 161)
Mean clk arrival SS / FF         548.6 / 344.3 ps      549.5 / 333.4 ps      547.4 / 340.4 ps
Static drop, VDD (estimate)      1.178%                1.039%                1.040% (limit 1.7%)
Mutants, all / control           30/30, 20/20          29/30, 20/20          29/30, 20/20
Coverage, lines / branches       99.75% / 98.76%       99.75% / 98.76%       99.75% / 98.76%
DRC windows of the run           --                    240 of 1,196          240 of 1,196
Own cell area                    1,745 um2             1,761 um2             1,770 um2
===============================  ====================  ====================  =====================

The surviving mutant is the same as in section 11.4. The post-route stage
of ``skew.tcl`` swapped no tile's clock delay cells on this layout: every
tile's inputs had 10.4 ps or more of setup at SS in the flow.

``make project-checks-1-2`` then ran on the tree of commit 97c3266, the
flat timing and the drop map reading this run, and all 16 checks passed
in 221 s (the tile's and the model's parts were up to date). The figures
that the new top changed are listed in the following table; the others are
those of section 11.5.

=========================  =====================================  =====================================
Check                      Top of commit 2913d6c                  Top of commit ce320e7
=========================  =====================================  =====================================
check-equiv-1-2            tile 644, top 1,470 points             tile 644, top 1,470 points
check-power-1-2            145.9 mW, clock 33.9, idle 2.0%,       146.0 mW, clock 33.9, idle 1.9%,
                           two tiles 26.6%                        two tiles 26.6%
check-flat-timing-1-2      SS setup +14.4 / +5.4 ps,              SS setup +19.5 / +4.0 ps,
                           FF hold +8.1 / +4.7 ps                 FF hold +8.1 / +9.9 ps
                           (registers / ports)                    (registers / ports)
check-ir-map-1-2           1.051% VDD, 0.938% VSS                 1.051% VDD, 0.938% VSS
=========================  =====================================  =====================================

CI was not run on this tree: the files changed since its last landing
(the 1.2 top's flow, settings, records and documents) are not among those
that CI runs, which stay on the 1.1 levels with the 1.2 model and mend
tests.
