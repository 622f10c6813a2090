..
   ---------------------------------------------------------------------------
   runs.rst    Table of the decisive runs
   ---------------------------------------------------------------------------

==================
gavial-cdc runs
==================

1. Table
========

Every run that decided something is listed in the following table, with the
stage it reached. Slacks are at SS for setup and at FF for hold, in ps. The
record of each run is the file named in the first column, which may hold
several stages.

==========================  ========  ========  =========  ========  ========  ========  =====  ===========
Run                         Level     Stage     WNS        TNS       Hold      Overflow  DRC    Cell area
==========================  ========  ========  =========  ========  ========  ========  =====  ===========
tile_trial_placement        gv_tile   synth     -110 (1)   -1667     --        --        --     5,099 um2
tile_trial_placement        gv_tile   place     -2.4       -5.1      --        --        --     5,704 um2
tile_first_route            gv_tile   route     +11.3      0         +8.7      0         0      5,956 um2
top_first_route             top       place     -79.0      -491      --        --        --     1,401 um2
top_first_route             top       grt       -20.6      -35.9     +3.0      0         --     see record
top_first_route             top       route     +1.1 (2)   0         +5.3      0         0      see record
tile_first_route            gv_tile   route     +12.1 (2)  0         +9.0      0         0      6,080 um2
top_second_route            top       route     -23.1 (2)  --        +9.7      0         0      see record
top_second_route            top       route     +0.7 (2)   0         +7.4      0         0      see record
closure                     top       route     -1.4 (2)   --        +2.2      0         0      see record
closure                     top       route     +0.0 (3)   0         +2.9      0         0      see record
closure                     top       route     +18.4 (2)  0         +9.3      0         0      1,738 um2
closure                     gv_tile   route     +12.1 (2)  0         +9.0      0         0      6,080 um2
signoff_gv_tile (4)         gv_tile   route     +12.1 (2)  0         +9.0      0         0      6,080 um2
signoff_gavial_cdc (4)      top       route     +18.4 (2)  0         +9.3      0         0      1,738 um2
release_gv_tile (5)         gv_tile   route     +12.1 (2)  0         +9.0      0         0      6,080 um2
release_gavial_cdc (5)      top       route     +18.4 (2)  0         +9.3      0         0      1,738 um2
eco (6)                     gv_tile   eco       -17.1 (3)  -110.6    +9.3      --        0      see record
eco (6)                     gv_tile   eco       +6.1 (2)   0         +9.2      --        0      6,151 um2
eco (6)                     top       eco       +9.1 (2)   0         +9.5      --        0      1,745 um2
signoff_gv_tile_eco (7)     gv_tile   eco       +6.1 (2)   0         +9.2      --        0      6,151 um2
signoff_gavial_cdc_eco (7)  top       eco       +9.1 (2)   0         +9.5      --        0      1,745 um2
release_gv_tile_eco (8)     gv_tile   eco       +6.1 (2)   0         +9.2      --        0      6,151 um2
release_gavial_cdc_eco (8)  top       eco       +9.1 (2)   0         +9.5      --        0      1,745 um2
release_1_2 (9)             gv_tile   route     +12.0 (3)  0         +9.3      0         0      6,048 um2
release_1_2 (9)             gv_tile   route     +9.3 (3)   0         +9.1      0         0      6,086 um2
release_1_2 (9)             gv_tile   route     +8.4 (2)   0         +8.6      0         0      6,053 um2
release_1_2 (9)             top       route     +10.5 (3)  0         +4.6      0         0      1,789 um2
release_1_2 (10)            gv_tile   route     +17.4 (3)  0         +8.4      0         0      see record
release_1_2 (10)            gv_tile   route     +16.3 (2)  0         +8.1      0         0      6,068 um2
release_1_2 (10)            top       route     -1.3 (2)   --        --        1         0      see record
release_1_2 (10)            top       eco       +6.2 (3)   0         +7.4      --        0      see record
release_1_2 (10)            top       eco       +6.0 (2)   0         +4.6      --        0      1,761 um2
release_1_2 (11)            top       eco       +11.9 (3)  0         +9.8      --        0      see record
release_1_2 (11)            top       eco       +4.4 (2)   0         +9.5      --        0      1,770 um2
release_1_2 (12)            gv_tile   route     +16.3 (2)  0         +8.1      0         0      6,068 um2
release_1_2 (12)            top       eco       +16.7 (2)  0         +2.6      --        0      see record
release_1_2 (12)            top       eco       +6.7 (3)   0         +10.6     --        0      see record
release_1_2 (12)            top       eco       +21.0 (2)  0         +10.0     --        0      1,760 um2
==========================  ========  ========  =========  ========  ========  ========  =====  ===========

(1) With ideal clocks and wires by fan-out, before any repair.

(2) From the sign-off run, which extracts the parasitics afresh.

(3) The flow's own final report of the same layout as the row above it.

(4) The whole sign-off runs of ``make signoff`` in a clean clone of commit
b92c8a3, which rebuilt both levels from an empty ``build/``. Both gave
SIGNOFF PASS.

(5) The release runs of ``make release`` in a clean clone of commit 28ec674,
which rebuilt both levels from an empty ``build/`` into the same layouts as
(4). Both gave SIGNOFF PASS with their record checks (``release.rst``).

(6) Release 1.1 ECO stages on the routed 1.0 databases (``eco.rst``): the
tile's edit before and after its sizing round, and the top's edit, the last
two from the sign-off command's layout checks. The ECO reroutes only the
nets it touched, with incremental global routing, so no overflow figure is
taken.

(7) The whole sign-off runs of the 1.1 levels, made stage by stage in one
working tree (``eco.rst``, sections 5 and 7). Both gave SIGNOFF PASS.

(8) The release runs of the 1.1 levels in ``make release`` in a clean clone
of commit 305b80b, which rebuilt the same layouts as (7) from an empty
``build/``. Both gave SIGNOFF PASS with their record checks
(``release_1_1.rst``).

(9) Release 1.2 layouts (``release_1_2.rst``): the first 1.2 tile, the
committed 1.2 tile of commit 32ab430 in the flow's report and in a whole
sign-off run without ``--record`` (every check passed but the record), and
the 1.2 top with that tile in the flow's report. Overflow is from the last
global route of each.

(10) The mended 1.2 layouts (``release_1_2.rst``, section 11): the tile in
the flow's report and in its whole sign-off run (SIGNOFF PASS); the top in
a sign-off slack run before the stage that swaps tile clock delay cells by
slack, after that stage in the flow's report, and in its whole sign-off
run, which passed every check but its goals (the FF clock arrival).

(11) The 1.2 top of commit ce320e7, with the tree of clusters of 32 sinks
and the trunk cells chosen for the latency at SS and FF (``release_1_2.rst``,
sections 11.6 and 11.7): in the flow's report after its repair on the
extracted top, and in its whole sign-off run (SIGNOFF PASS).

(12) The 1.2 top with the BIST fail bits crossing beside the state
(``release_1_2.rst``, section 11.8): the tile of commit 2913d6c in a new
whole sign-off run on its GDS as streamed again (SIGNOFF PASS); the top of
commit 4927387, replaced, in a sign-off slack run; the top of commit
48d2c41 in the flow's report and in its whole sign-off run (SIGNOFF PASS).

Overflow is the global router's count of overflowed edges, taken after the
last global route of the run. The top's cell area counts its own cells only.

2. RTL freeze
=============

RTL freeze is declared at commit 8354369, after the first whole sign-off
runs of both levels and the project's checks (``project_checks.rst``). The
runs since the first full pass asked for no change to the logic: the last
change to ``rtl/`` was a comment on the scan chain order. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit.

One change followed, at commit f4cbbe9: the merge is also held in the BIST
finish cycle. Its reason is the top bench's run bist, which failed on the
frozen RTL with 21 errors once its load section tested each SRAM
(``closure.rst`` and review table F1).
