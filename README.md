# gavial-cdc

gavial-cdc checks the clock-domain crossings of a design that runs on an
emulator. Every core cycle it takes eight 96-bit vectors of synchronizer inputs,
models each synchronizer with zero or one extra cycle of delay, tracks every
bit as 0, 1 or in transition, and reports every incoherent multi-bit capture
and every broken handshake or pulse protocol as a 64-bit record. It is built in
ASAP7 at 1.47 GHz as two levels: the tile `gv_tile`, hardened once and placed
eight times, and the top `gavial_cdc`, which merges, tags and logs the records
in three 256x64 SRAMs and holds a memory BIST, a JTAG TAP and a configuration
ring.

![Routed top level: eight tiles in two rows, SRAMs and top logic in the north band](doc/images/gavial_cdc_routed.png)

## Status

The current version is 1.1, released by the commit that adds
`runs/release_1_1.rst`. Version 1.0 stays buildable by make. Release 1.2,
a new layout with lower full-load power, spare cells and four mends of the
1.1 function, gives SIGNOFF PASS at both levels in whole runs with
`--record`; its release run, views and tag are still to come.

**Release 1.2, signed off at both levels, not yet released.** The 1.2 RTL is that of 1.1 with one more
patch, `eco/release_1_2.patch`, which make applies after the 1.1 patch to
a copy of the sources (`flow/release_1_2/sources.mk`). It mends four faults
of 1.1 (`doc/spec.rst`, section 10.2; `doc/interface.rst`, section 8). A
handshake slot flags an acknowledge that rises without a request or falls
while the request is high, and judges its data on resolved values. A ring
node no longer leaves reset before its core side when `clk` is slow. The
BIST state crosses to `jtag_tck` as one code in which every change moves
one bit, and its fail bits cross beside it, so that MBIST_STATUS reads done
only with the fail bits of the test that set it, also around a core reset
or a new start. ID reads 0x6A7C_0003. Each mend has a test that failed on
the 1.1 RTL and passes on the 1.2 RTL (`make check-mend-1-2`). Both 1.2
levels are laid out afresh from the mended RTL through detailed routing
and GDS with their own settings and steps (`flow/release_1_2`), while
`rtl/`, `tb/`, `flow/` and the 1.1 patch stay as released. The 1.2 tile
(commit 2913d6c) and the 1.2 top (commit 48d2c41) each give SIGNOFF PASS
in a whole run with `--record`, their goals included: the top's tree keeps
the mean `clk` arrival at its registers within 5 ps of 1.1's at SS and FF.
The record is `runs/release_1_2.rst`, section 11.

**Release 1.1, signed off at both levels.** Release 1.1 makes a ring
read of each event counter (SLOT_CAPTURES, SLOT_VIOLATIONS, SLOT_DROPS and
LOG_LOST) return its count and clear it in the same access, keeps a node's
held answer across a ring reset, and changes ID to 0x6A7C_0002
(`doc/interface.rst`, section 7). It is made as an ECO on the routed 1.0
databases: `rtl/`, `tb/` and `flow/` stay as released, `eco/release_1_1.patch`
is applied by make to a copy of the sources, and `flow/eco/` edits each
level's routed database. The 1.0 layouts hold no spare cells, so the change
is made in the base layers and is not metal-only. `make release` in a clean
clone of commit 305b80b, with `build/` empty, rebuilt both 1.0 levels and
found them equal to the release, applied the ECO, gave SIGNOFF PASS in the
release runs of the 1.1 tile (`runs/release_gv_tile_eco.txt`) and of the
1.1 top (`runs/release_gavial_cdc_eco.txt`), each record check finding the
figures of `runs/signoff.csv`, and every project check passed, in
13,219 s (3 h 40 min). `make views` then built the 1.1 hand-off views
and passed their check. The release record is `runs/release_1_1.rst`, and the ECO record is
`runs/eco.rst`. The release commit is the one that adds the release record;
it changes no input of the build.

**Release 1.0, signed off at both levels.** `make release` (now named
`make release-1-0`) in a clean clone of commit 28ec674, with `build/` empty, rebuilt both levels from RTL, gave
SIGNOFF PASS in the release run (`--release`) of the tile
(`runs/release_gv_tile.txt`) and of the top (`runs/release_gavial_cdc.txt`),
each record check finding the figures of `runs/signoff.csv`, and every
project check passed; `make views` then built the hand-off views and
passed their check. The release record is `runs/release.rst`. The release
commit is the one that adds that record; it changes no input of the build.
The open items are listed below.

**RTL freeze** is declared at commit 8354369. One change to `rtl/` came after
it, with its failing test named in its commit (f4cbbe9): the merge is held
in the BIST finish cycle.

## Release 1.2 targets and results so far

The figures are of the mended levels: the tile laid out at commit
2913d6c and the top at commit 48d2c41 (both unchanged since). The tile's
come from its whole sign-off run with `--record` in the tree of commit
ad8cb9e (`runs/signoff_gv_tile_1_2.txt`), the top's from its whole
sign-off run with `--record` in the tree of commit c5eccef
(`runs/signoff_gavial_cdc_1_2.txt`), and the netlist power, cell mix, flat
timing and drop map from the project's checks on both 1.2 netlists in the
tree of commit f54a868 (`make project-checks-1-2`; `runs/release_1_2.rst`,
section 11.8). Both give SIGNOFF PASS. The power figures that
include the SRAMs rest on their typical-only model and are estimates.

| Target                                           | Goal                  | Tile (gv_tile_1_2)      | Top (gavial_cdc_1_2)    |
|--------------------------------------------------|-----------------------|-------------------------|-------------------------|
| Whole sign-off run                               | SIGNOFF PASS          | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks |
| Mend tests, fail on 1.1 and pass on 1.2          | 5 of 5                | 2 of 2                  | 3 of 3                  |
| Full-load power in the tile's own window, TT     | <= 17.6 mW            | 17.38 mW (1.1: 19.71)   | --                      |
| Top sign-off power, full load                    | <= 161 mW             | --                      | 159.2 mW (1.1: 177.7)   |
| Standard-cell power in the top's full load       | <= 148 mW             | 17.65 to 17.69 mW a tile | 145.8 mW (1.1: 164.7)  |
| Clock group, both levels, top's full load        | <= 42 mW              | --                      | 34.0 mW (1.1: 51.6)     |
| Idle and two-tile power, of full load            | <= 15% / <= 35%       | --                      | 2.0% / 26.6%            |
| SRAM enable in the idle window                   | never                 | --                      | never                   |
| Clock-gated flops, spare flops ungated           | >= 92%                | 99.0%                   | 92.4% (block 98.8%)     |
| Top registers' mean clk arrival, SS / FF         | within 5 ps of 1.1    | --                      | 545.2 / 341.2 ps (1.1: 548.6 / 344.3) |
| Setup at SS / hold at FF (sign-off)              | >= 0                  | +16.3 / +8.1 ps         | +21.0 / +10.0 ps        |
| Static IR drop at full load (sign-off)           | <= 0.7% / <= 1.7%     | 0.420%                  | 1.040% (estimate)       |
| Outline, pins and pin order                      | equal to 1.1          | pass (frozen)           | pass (frozen)           |
| Mutants caught, all / control                    | 85% / 70%             | 30 of 30 / 19 of 20     | 29 of 30 / 20 of 20     |
| Spare cells                                      | about 1% of own cells | 40 groups, 400 cells, 0.99% | 8 groups, 80 cells  |
| Router violations                                | 0                     | 0                       | 0                       |

## Release 1.1 targets and results

The figures come from `make release` in a clean clone of commit 305b80b:
the release runs of `signoff/gv_tile_eco.toml` and
`signoff/gavial_cdc_eco.toml` (SIGNOFF PASS, excerpts in
`runs/release_gv_tile_eco.txt` and `runs/release_gavial_cdc_eco.txt`), the
ECO stages and the project checks of the same command
(`runs/release_1_1.rst`). The whole runs made stage by stage on the tree of
commit 5bc62cd gave the same figures (`runs/eco.rst`), and the ECO stages
rebuilt the same layouts. Figures that rest on the SRAM's abstract or
typical-only model are estimates.

| Target                                       | Limit or goal    | Tile (gv_tile_eco)    | Top (gavial_cdc_eco)   |
|----------------------------------------------|------------------|-----------------------|------------------------|
| Release run (`--release`)                    | SIGNOFF PASS     | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks |
| Setup at SS, 0.680 ns, 5% OCV (sign-off)     | slack >= 0       | +6.1 ps               | +9.1 ps                |
| Hold at FF (sign-off)                        | slack >= 0       | +9.2 ps               | +9.5 ps                |
| Cells added                                  | <= 900 / <= 100  | 812                   | 84                     |
| Cells removed                                | 0 (no gate replaced) | 0                 | 0                      |
| Released cells moved                         | fewer than sized | 7 (56 sized)          | 0                      |
| Nets rerouted                                | <= 1,862 / <= 172 | 1,788                | 148                    |
| Frozen pins, pin order, outline, clock tree  | unchanged        | pass                  | pass                   |
| Router violations                            | 0                | 0                     | 0                      |
| Equivalence with the patched RTL             | proved           | proved (project check and sign-off equiv, rtl) | proved (project check) |
| 1.0 rebuild equal to the release             | equal            | DEF, netlist, LEF equal; GDS apart from dates | DEF, netlist equal; GDS apart from dates |
| Routed tile utilization                      | <= 75%           | 70.9%                 | --                     |
| Power at full load, TT (sign-off)            | --               | 19.71 mW              | 177.7 mW (estimate)    |
| Idle and two-tile power, of full load        | <= 15% / <= 35%  | --                    | 2.4% / 26.9%           |
| SRAM enable in the idle window               | never            | --                    | never                  |
| Static IR drop at full load (sign-off)       | 0.7% / 1.7%      | 0.378% VDD, 0.368% VSS | 1.178% VDD, 1.114% VSS (estimate) |
| Coverage, lines / branches                   | >= 90%           | 100% / 100%           | 99.75% / 98.76%        |
| Mutants caught, all / control                | 26 of 30 / 14 of 20 | 30 / 19            | 30 / 20                |
| DRC windows covered, all passing             | --               | 93 of 96              | 763 of 1,196           |
| Scan shift, reset from X on edited netlists  | pass             | pass                  | pass                   |
| Hand-off views, both modes, port budgets     | pass             | --                    | pass (func and shift)  |

## Release 1.0 targets and results

Figures come from `make signoff` in a clean clone of commit b92c8a3 (whole
sign-off runs of `signoff/gv_tile.toml` and `signoff/gavial_cdc.toml`, then
the project's checks; excerpts in `runs/signoff_gv_tile.txt`,
`runs/signoff_gavial_cdc.txt` and `runs/project_checks.rst`). `make release`
on commit 28ec674 rebuilt the same layouts and gave the same figures
(`runs/release.rst`, section 3). Figures that
rest on the SRAM's abstract or typical-only model are estimates.

| Target                                        | Limit          | Tile                  | Top                          |
|-----------------------------------------------|----------------|-----------------------|------------------------------|
| Setup at SS, 0.680 ns, 5% OCV                 | slack >= 0     | +12.1 ps              | +18.4 ps                     |
| Hold at FF                                    | slack >= 0     | +9.0 ps               | +9.3 ps                      |
| Flat timing, both levels, func SS / FF        | slack >= 0     | --                    | +14.4 ps / +5.8 ps           |
| Router DRC violations                         | 0              | 0                     | 0                            |
| Synthesized cells (setting)                   | 78,000 / 14,000| 36,953                | 6,987 (own logic)            |
| Die area                                      | 9,140 / 115,300 um2 | 9,135 um2        | 115,238 um2                  |
| Starting utilization, 3:2 tile                | 64%            | 63.8%                 | --                           |
| Routed tile utilization (routed ceiling)      | <= 75%         | 70.1%                 | --                           |
| Channels between tiles                        | <= 10 um       | --                    | 9.954 to 9.984 um            |
| Vectors accepted per cycle                    | >= 1 / >= 8    | 1.000                 | 8.000                        |
| Records per cycle at the event port           | >= 1           | 1.000 (peak run)      | 1.000                        |
| Sample-to-record latency                      | <= 16 cycles   | --                    | 11                           |
| Power at full load, TT (sign-off)             | --             | 19.68 mW              | 177.4 mW (estimate)          |
| Static IR drop at full load (sign-off)        | 0.7% / 1.7%    | 0.378% VDD, 0.368% VSS| 1.176% VDD, 1.113% VSS (estimate) |
| IR drop at 1.25 x full load, both levels      | 3%             | --                    | 1.069% VDD, 1.014% VSS (estimate) |
| SLVT share of logic cells                     | <= 28%         | 0%                    | 0% (chip 0%)                 |
| Clock-gated flops                             | >= 92%         | 99.6%                 | 93.2% (chip 99.4%)           |
| Idle power, of full-load cell power           | <= 15%         | --                    | 2.4% (164.4 mW full load)    |
| Two tiles enabled, of full load               | <= 35%         | --                    | 26.9%                        |
| SRAM enable in the idle window                | never          | --                    | never                        |
| Scan shift on the routed netlists             | pass           | 6 chains pass         | 43 chains pass               |
| No control output unknown after reset         | pass           | pass (RTL, netlist)   | pass (RTL, netlist)          |
| BIST and TAP on the routed netlist            | pass           | --                    | pass (sign-off gate sim)     |
| Equivalence of the routed netlist to the RTL  | proved         | proved                | proved (tiles at their pins) |
| Coverage, lines and branches                  | >= 90%         | 100% / 100%           | 99.75% / 98.74%              |
| Mutants caught, all / control                 | 26 of 30 / 14 of 20 | 30 / 19          | 30 / 20                      |

The tile's sign-off power is taken over its own full-load workload, one
tile's share of the top's full load (19.68 mW against 19.97 mW for a tile in
the top's run from netlist activity, `runs/closure.rst`). The top counts each
tile at that power and each SRAM at 2.5 mW.

## What is closed and what is open

Release 1.2, closed so far:
- CI checks the inputs of the 1.0 and 1.1 builds and checks against a
  committed manifest (`runs/release_inputs.sha256`) in place of repeating
  their function checks and flows, and runs those of the current release
  (still 1.1) with the top's mutant check beside the tile's checks and the
  flow. The 1.1 layouts have fingerprints of their own
  (`runs/release_1_1.sha256`). `make signoff` still rebuilds both and
  checks them; `make signoff-1-1` and `make release-1-1` re-sign 1.1.
- The 1.1 full-load window split by unit and class for one tile and the top
  (`runs/power_split_1_1.rst`).
- The 1.2 flow of both levels: the 1.1 outline and pins, the sample
  registers beside their pins, 40 spare groups in the tile and 8 at the
  top with their check (`check_spares.py`), a clock tree of BUFx4 and BUFx8
  at a 40 ps skew limit in clusters of 32, and at the top a tree in
  clusters of 32 whose shared trunk cells are chosen to keep the 1.1
  latency at SS and FF (`flow/release_1_2/top/latency.tcl`). Ten other levers were tried and
  recorded, and a trial RTL change was dropped (`runs/release_1_2.rst`).
- The four mends of 1.1 (`eco/release_1_2.patch`, applied after the 1.1
  patch): the RTL, the model with release 1.2's rules (78 unit tests), the
  benches and the cases, with a test of each mend that fails on the 1.1
  RTL with its own message and passes on the 1.2 RTL (`make
  check-mend-1-2`, also run by CI, five tests); the added 1.1 tests pass on the 1.2
  RTL (`make check-extra-1-2`). The specification (sections 4.5, 5.3, 5.4
  and 10.2), the interface (sections 2, 3.4, 5.1, 6 and 8) and the
  integration notes (sections 5.1, 5.2, 6.2 and 9) describe the mended
  design.
- MBIST_STATUS after a failed test: it could read done with clear fail
  bits (0x01, a pass) for about two `jtag_tck` cycles after a core reset,
  and after a start with `clk` slow, since the fail bits cleared at once
  and were captured directly while done came through the synchronizer.
  The fail bits now clear one `clk` edge or more after done falls, cross
  through the status synchronizer beside {done, started}, and read only
  while done reads 1. The top bench's run `bist_status` (core resets from
  6 ns after to 28 ns before the capture, starts with `clk` at 47 to 68
  ns, a passing test after a failed one) failed on the earlier 1.2 RTL
  with 19 errors and passes; the status crossing bench now skews the fail
  bits too and has failing rounds (`runs/release_1_2.rst`, section 11.8).
- Both 1.2 levels laid out afresh from the mended RTL. The top has a
  scripted stage after routing that swaps the clock delay cells of a tile
  whose inputs are short of setup to the slower threshold of the same
  footprint (`flow/release_1_2/top/skew.tcl`); it mended a 1.25 ps setup
  miss into tile 5 of the layout of commit 2913d6c, and swaps none in the
  layouts of commits ce320e7 and 48d2c41.
- Sign-off configurations of both 1.2 levels with the goals of the job and
  the outline and pins held to the routed 1.1 databases. The mended 1.2
  tile gives SIGNOFF PASS in a whole run with `--record` (28 checks, goals
  3 of 3, frozen pins, pin order and outline; setup +16.3 ps, hold +8.1 ps,
  17.38 mW, drop 0.420%; `runs/signoff_gv_tile_1_2.txt`).
- The top's clock latency at both corners: the first mended top read
  333.4 ps at FF against the goal's 339.3 to 349.3 ps, because its tree
  held too little wire delay against cell delay. The top's tree now has
  clusters of 32 sinks within 40 um, and its latency stage chooses the
  three shared trunk cells, timed one corner a session, nearest to both
  aims (`runs/release_1_2.rst`, section 11.6).
- The 1.2 top with the mended BIST status (commit 48d2c41, laid out anew
  by the 1.2 flow) gives SIGNOFF PASS in a whole run with `--record`, 30
  checks, in 12,885 s: bench, coverage, mutants, gate simulation,
  equivalence, crossings (the fail bits as a synchronizer crossing),
  timing (setup +21.0 ps, hold +10.0 ps), clocks, goals 9 of 9 (mean `clk`
  arrival 545.2 / 341.2 ps at SS / FF, power 159.2 mW against 161), drop,
  DRC, LVS, frozen outline and pins, and the levels check against the
  tile's new run on its GDS as streamed again by make, which
  also passed (`runs/signoff_gavial_cdc_1_2.txt`,
  `runs/signoff_gv_tile_1_2.txt`, `runs/release_1_2.rst`, section 11.8).
- The project's checks on the 1.2 netlists, all 16 passing in `make
  project-checks-1-2` on the tree of commit f54a868 (465 s): the model's and the
  mend and added tests, equivalence, routed floorplan, spares, cell mix
  (99.0% and 92.4% gated flops), scan shift, reset from X, the 1.0 and 1.1
  rebuilds against their fingerprints, and netlist power in the top bench's
  windows: 145.8 mW of standard cells at full load (target 148 mW), a clock
  group of 34.0 mW (target 42 mW), idle 2.0% and two tiles 26.6%, no SRAM
  enable in the idle window; flat timing of both levels (setup +10.5 ps at
  ports and +20.9 ps at registers at SS, hold +8.1 ps at registers and
  +12.1 ps at ports at FF) and the drop map of both levels at 1.25 x full
  load (1.110% VDD, 0.940% VSS against 3%, estimate) (`runs/release_1_2.rst`,
  section 11.8).
- Added tests in `tests/extra` (`make check-extra`): every leaf of the
  tile's sample input holds with `smp_valid` low, and at the top a ring
  reset in the answer's loss window, a core reset around a LOG_LOST read
  and a LOG_LOST write on a bank move. Each fails on its broken copy of the
  RTL. They are not sign-off benches, and extra benches would not count at
  a release in any case.

Release 1.2, open:
- A new top mutant survives: stage 1 of the ring node's core reset
  synchronizer held out of reset. It has no effect with a reset of four
  `ring_clk` cycles or more, as the integration notes require, and no test
  covers it.
- `make signoff`, `make release` and `make views` of 1.2, the 1.2
  integration views and the tag. CI still runs the 1.1 levels, with the
  1.2 model's tests and mend tests; moving it to the 1.2 levels, with the
  1.1 databases built for the frozen checks, is still to be done now that
  both 1.2 levels are signed off.
- CI takes 62 minutes against the 30-minute aim (3,704 s on the tree of
  commit d3490f8). The cause is the top's mutant check: 41 minutes there,
  and used memory up to 47.7 GB of the machine's 47 in an earlier run, so
  it runs alone.
- The tile mutant that holds leaf 2's enable at 1 still survives in the
  sign-off's count. The added tile test catches it, but reads inside the
  tile, which a sign-off bench may not.
- Margins at the top: the mean `clk` arrival is 1.6 ps above the goal's
  lower bound at SS and 1.9 ps above it at FF; the top's gated flops are
  92.4% against 92%, the six new synchronizer flops of the BIST status
  being ungated.
- The sign-off bench keeps its 12 runs and does not run `bist_status`;
  the mend is tested by `make check-mend-1-2` alone. In a simulation
  without delays, `bist_status` cannot see the order of done and the last
  fail bit; only the status crossing bench, with its skews, does. A core
  reset that clears the fail bits at its first edge is caught by
  `bist_status` alone, and a start that clears none by `bist_status`
  alone.
- The released 1.0 and 1.1 sign-off configurations still take the BIST
  fail bits as a crossing on its reason alone ("change only while the test
  runs"), which the fault above shows untrue of those releases; they stay
  as released. The constraints' comment on that crossing ("the fail bits
  are held while they settle") is unchanged and holds for 1.2.
- No change in the 1.1 ECO scripts or patches became unneeded with the new
  layout: the 1.1 ECO still makes the 1.1 levels, whose routed databases
  hold the 1.2 outline and pins.

Release 1.1, closed:
- The specification of the change and how 1.0 differs (`doc/interface.rst`
  section 7, `doc/spec.rst` section 9) and its review table (E1 to E5 in
  `doc/design_review.rst`).
- The patch in `eco/` with the RTL, the benches and the model (55 unit
  tests, 12 of them new), applied by make to a copy under `build/eco/src`.
- ECO stages of both levels on the routed 1.0 databases, within the cell
  goals (812 of 900 in the tile, 84 of 100 at the top), with frozen pins,
  pin order, outline and clock tree and no router violation.
- The 1.1 tile: SIGNOFF PASS in its whole run (`runs/signoff_gv_tile_eco.txt`),
  and DRC on further draws covering 93 of its 96 windows, all passing.
- The 1.1 top: SIGNOFF PASS in its whole run, 30 checks passed (`runs/signoff_gavial_cdc_eco.txt`), with the 1.1 tile's run as its levels check; flat timing of both levels passes at SS and FF, and the drop map of both
  levels together at 1.25 x full load gives 1.070% VDD and 1.015% VSS
  against 3% (estimate).
- The project's checks on the 1.1 levels: equivalence of both edited
  netlists with the patched RTL, routed floorplan, cell mix, scan shift,
  reset from X, netlist power (idle 2.4%, two tiles 26.9%) and SRAM enables
  in the idle window, all passing. The rebuilt 1.0 layouts equal the
  release's fingerprints (`runs/release_1_0.sha256`).
- `make signoff` rebuilds 1.0, checks it against those fingerprints, runs
  the ECO stages, the whole sign-off runs of the 1.1 levels and the
  project's checks on them; `make signoff-1-0` re-signs 1.0.
- Release 1.1: `make release` in a clean clone of commit 305b80b passed in
  13,219 s, within the five-hour aim (1.0 rebuild and ECO 259 s, tile
  1,438 s at four checks at a time, top 10,928 s at two, project checks
  594 s; memory peaked at 36.4 GB), and `make views` passed
  (`runs/release_1_1.rst`).
- DRC draws of the 1.1 top with seeds 2 to 6, all passing, cover 763 of its
  1,196 windows with the release run's sample.
- `make views` builds the 1.1 views of both levels in both modes, and the
  top's views of each mode pass their check against the port budgets.
- CI runs the ECO stages and the 1.1 levels' design, bench, coverage,
  mutant, early, layout and frozen checks and the project's checks on the
  edited netlists, with the tiles' design checks beside the tops'.
- The 1.1 benches: the tile's run clear (read and clear, saturation, the
  held answer, additions swept across the clearing edge, ring, core and
  both resets at 20 positions over a read) and the top's ID, LOG_LOST clear
  swept over a bank move and over the end of a stopped BIST run,
  saturation and a ring reset during a read. Each new test failed on the
  1.0 RTL, and both benches pass on the 1.1 RTL.
- The 1.0 bench weaknesses are closed in the same patch: a top test sets
  all three BIST fail bits at once, the reset sweeps select each SRAM in
  turn, and a test clears the BIST start bit during a run.

Release 1.1, open:
- `make signoff` was not run as a command of its own on the release tree.
  `make release` runs the same sequence with `--release` in place of
  `--record`, and its record checks found the committed figures.
- Weaknesses of the 1.1 benches. The tile's reset sweeps read one slot's
  SLOT_CAPTURES only, at one clk phase, and accept either outcome in the
  stated loss window. The top's clear is swept onto the end of a stopped
  BIST run, not of a completed one, and its reset sweep rotates the SRAM
  selection (6 of 24 offsets each) rather than sweeping each. A ring reset
  while the answer travels to `ring_out`, `rst_n` during a LOG_LOST read and
  a ring write of LOG_LOST on an addition edge are not tested at the top.
  The top's 12 runs took 44 s together in one sign-off run, over the
  40-second aim.
- The tile mutant that holds the enable of sample leaf 2 at 1 still
  survives. Its leaf feeds only the tracker, which loads it only after a
  sample with `smp_valid` high, when the correct leaf loads the same data,
  so it shows in idle power and at no port that a bench can see.
- CI time: CI passed in 7,721 s on commit 305b80b, against the 30-minute
  aim and 3,569 s for 1.0 alone. Most of it is the two top mutant checks
  (2,171 s measured for 1.0), each of which builds the mutated top with
  the RTL of all eight tiles flattened in (a 179 MB netlist, 29 minutes of
  C++ build) and needs about 25 GB, so neither can run beside the other or
  beside the layout checks. The four top bench builds (bench and coverage
  of each top) come next (`runs/eco.rst`, section 6). The one cut made
  runs the tiles' design checks beside the tops'.
- DRC: 433 of the 1.1 top's 1,196 windows are outside the draws made.
  Margins stay thin: setup +6.1 ps in the tile and +9.1 ps at the top, hold
  +9.2 and +9.5 ps.

Release 1.0:

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- The reference model (`model/`) with 43 unit tests and 11 generated tile cases.
- The RTL of both levels at full size, with SLOTS = 12. Every unit of the top
  is present; its own logic is 6,987 cells, which corrected the plan's
  25,000, and nothing is padded.
- Both levels give SIGNOFF PASS in one whole run each of the sign-off
  command from a clean checkout: bench, coverage, mutants, gate simulation,
  equivalence, RTL match, crossings, timing in both modes at every corner,
  clocks, constraints, exceptions, power, the grid, IR drop, placement,
  macros, routing, DRC and LVS.
- The project's checks of scan shift, reset from X, equivalence, cell mix,
  routed floorplan, power ratios, SRAM enables in idle, flat timing and the
  drop map at 1.25 x full load pass on the routed levels.
- The BIST finish-cycle defect is fixed (review table F1), the tile's full
  load, the drop shares, flat timing, the routed utilization, two of the
  three surviving tile mutants and the reset sweeps are closed
  (`runs/closure.rst`).
- `make views` builds the hand-off views of both levels and checks the top's
  LEF and Liberty against its port budgets (`runs/handoff_views.rst`).
- Records for the hand-off from the same run: the simulations on the final
  netlists (`runs/final_netlists.rst`) and the power of the three windows
  split into tiles, top logic, SRAMs and clock tree (`runs/power.rst`).
- Release 1.0: `make release` and `make views` on commit 28ec674, both
  release runs SIGNOFF PASS with their record checks, and DRC on further
  draws of both layouts, all passing (`runs/release.rst`).

Open:
- The margins are thin: setup +12.1 ps in the tile and +18.4 ps at the top
  at SS, hold +9.0 and +9.3 ps at FF, the top's minimum period +9.4 ps at
  the tiles' clock pins at SS, and flat hold +5.8 ps at ports at FF.
- Power, drop and the timing of paths through the SRAMs rest on the SRAM's
  abstract and typical-only model, and are estimates. ASAP7 has no LVS deck:
  the sign-off's LVS traces metal and vias to the cells' pins and extracts
  no device.
- One tile mutant survives and is argued equivalent: the leaf gate enable of
  sample leaf 2 stuck at 1 (`gv_smp_in.sv` line 28, `runs/closure.rst`,
  section 6). The sign-off still counts it (19 of 20 control mutants).
- Weaknesses of the benches: no top bench test sets all three BIST fail bits
  at once, the reset sweeps select no SRAM and do not cover clearing the
  BIST start bit in a test, and the top's views are functional-mode only.
- DRC runs on samples of windows. With further draws (`runs/release.rst`,
  section 5), all passing, 95 of the tile's 96 windows and
  about 997 of the top's 1196 have been checked; the rest have not. The
  count of windows names each window by the shapes near it, and is an
  estimate (two windows of one draw got one name). fakeram has no GDS
  (abstract only).
- No BIST run on the kit's SRAM model, which ORs each write into the
  stored word; the benches use a model of their own. No power at a corner
  other than TT, and no glitch power.
- CI takes about an hour against the 30-minute aim (3,569 s on commit
  1f0da1d), because the top's mutant check needs the machine alone.

## Building and testing

The project needs the sign-off command `signoff` and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, with the ASAP7
kit and OpenROAD's flow scripts installed where `$PDK_ROOT` and `$FLOW_HOME`
point.

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the inputs of the 1.0 and 1.1 builds and checks against
`runs/release_inputs.sha256` (sources, benches, cases, the 1.1 patch,
scripts, settings, constraints, configurations, release fingerprints and
tool versions) instead of repeating their function checks and flows, whose
inputs are then the released ones. It does not check this README, `doc/`,
`runs/` apart from the fingerprints, `signoff/pending` or the current
release's sequences in `signoff/current.mk`, which are not inputs of those
builds. It then runs the current release's levels, which are the 1.1
levels until the 1.2 levels are signed off: the 1.2 model's unit tests and
the tests of the 1.2 mends on the 1.2 and 1.1 RTL, the patched model's unit tests,
the sign-off command's lock, design, bench, coverage and mutant checks of
both 1.1 levels, and the flow from RTL through detailed routing to GDS (the
1.0 base layouts and the ECO stages) with the floorplan checks, the
fingerprint checks, the sign-off command's early check and its layout and
frozen checks (unconstrained endpoints, constraints that match nothing,
macros, supplies, unrouted nets, router violations and slack, each failing
unless `signoff/pending` lists it), the equivalence of each level's netlist
to the patched RTL, the cell-mix and routed floorplan checks, and the scan
and reset simulations of the netlists. The top's mutant check needs about
25 GB at its peak, so it runs beside the tile's checks and the flow alone,
and the top's bench and coverage check beside the layout and project
checks. Each step's time goes to `build/ci_times.txt`.

`make signoff`, outside CI, builds both 1.0 levels from `rtl/` and `flow/`,
checks them against the release fingerprints, applies the 1.1 patch and
ECO stages, checks the 1.1 layouts against theirs, runs the whole sign-off
of the 1.1 tile and then of the 1.1 top (two checks at a time, for memory)
with `--record`, and then the project's checks on the 1.1 levels. Until the
1.2 levels are signed off, it is `make signoff-1-1`. `make release` runs
the same sequence with `--release` in place of `--record`. `make
signoff-1-0` and `make release-1-0` run the 1.0 sequence: the whole
sign-off of both 1.0 levels and every project check, including netlist
power, flat timing and the drop map.

| Target               | Result                                                     |
|----------------------|------------------------------------------------------------|
| `make tile`          | the tile from RTL to GDS, views and pictures, in `build/gv_tile/` |
| `make top`           | the top from RTL to GDS in `build/gavial_cdc/`             |
| `make check-model`   | the model's unit tests                                     |
| `make check-design`  | sign-off checks of sources and benches                     |
| `make check-layout`  | sign-off checks of the routed layouts                      |
| `make check-early`   | sign-off check of constraints and taps on placed DEFs      |
| `make check-equiv`   | routed netlists against the RTL                            |
| `make check-scan`    | scan shift through every chain of the routed netlists      |
| `make check-reset-x` | control outputs known after reset, RTL and netlists        |
| `make check-cells`   | clock-gated flop share and SLVT share                      |
| `make check-routed`  | utilization, channels, orientations and layers when routed |
| `make check-power`   | idle and two-tile power against full load                  |
| `make check-sram-idle` | no SRAM enable in the idle window                        |
| `make check-flat-timing` | both levels timed flat at SS and FF                    |
| `make check-ir-map`  | drop map at 1.25 x full load                               |
| `make eco-sources`   | the 1.1 patch applied to a copy under `build/eco/src`      |
| `make eco-tile`      | the tile ECO on the routed 1.0 tile, in `build/gv_tile_eco/` |
| `make eco-top`       | the top ECO on the routed 1.0 top, in `build/gavial_cdc_eco/` |
| `make check-release-1-0` | rebuilt 1.0 layouts against the release fingerprints   |
| `make project-checks-eco` | the project's checks that run on the 1.1 levels       |
| `make check-release-inputs` | the 1.0 and 1.1 inputs against their manifest       |
| `make check-release-1-1` | rebuilt 1.1 layouts against the release fingerprints   |
| `make signoff-1-1`   | 1.0 rebuild and check, ECO, 1.1 check, whole sign-off of the 1.1 levels |
| `make release-1-1`   | `make signoff-1-1` with the release bars                   |
| `make signoff`       | the current release's sign-off, now `make signoff-1-1`     |
| `make sources-1-2`   | the 1.1 and 1.2 patches applied to a copy under `build/src_1_2` |
| `make tile-1-2`      | the 1.2 tile from the 1.2 RTL to GDS and views, in `build/gv_tile_1_2/` |
| `make top-1-2`       | the 1.2 tile and then the 1.2 top, in `build/gavial_cdc_1_2/` |
| `make check-tile-1-2`, `check-routed-tile-1-2`, `check-top-1-2` | floorplan checks of the 1.2 levels, spare flops off the chains |
| `make check-spares-tile-1-2`, `check-spares-top-1-2` | spare groups against the settings |
| `make check-power-1-2` | the bench's three power windows on the 1.2 netlists      |
| `make check-model-1-2` | the 1.2 model's unit tests                              |
| `make check-mend-1-2` | each mend's test, passing on the 1.2 RTL and caught on the 1.1 RTL |
| `make check-extra-1-2` | the added benches of 1.1 on the 1.2 RTL                 |
| `make project-checks-1-2` | the project's checks on the 1.2 levels              |
| `make signoff-1-2`   | 1.0 rebuild, 1.1 ECO, 1.2 flows, whole sign-off of both 1.2 levels, project checks |
| `make release-1-2`   | `make signoff-1-2` with the release bars                   |
| `make power-split-1-1` | the 1.1 full-load window split by unit and class         |
| `make check-extra`   | the added benches on the 1.1 RTL and its broken copies     |
| `make release`       | `make signoff` with the release bars, now `make release-1-1` |
| `make signoff-1-0`   | all of the 1.0 checks and the whole sign-off of both 1.0 levels |
| `make release-1-0`   | `make signoff-1-0` with the release bars, records unchanged |
| `make views`         | hand-off views of both levels and their check              |
| `make doc-images`    | layout pictures and drop maps in `doc/images`              |

CI last passed on a landing on commit 305b80b, in 7,721 s. The sequence
above was run here in clean clones with an empty home: on commit d95668c
it passed in 3,192 s, and on commit 209b4f0 it failed at
`check-release-1-1`, because the 1.1 ECO's term search gave one counter's
increment in the other of two equal orders, one via apart from the release.
Commit 818a062 runs that search at a fixed hash seed, and on commit
e8bbc16 the whole sequence passed in 3,173 s (53 minutes), over the
30-minute aim, because the top's mutant check alone takes 35 minutes and
needs the machine to itself (`runs/release_1_2.rst`, section 2).

`build/` is made by the flow. It may be a link to a folder elsewhere.

## Layout of the repository

| Folder         | Contents                                                  |
|----------------|-----------------------------------------------------------|
| `rtl/`         | SystemVerilog, one module per file                        |
| `tb/`          | tile and top benches, models of the SRAM and clock gate   |
| `model/`       | Python reference model and case generator                 |
| `tests/cases/` | generated tile cases                                      |
| `tests/extra/` | benches added after the 1.1 bench was locked              |
| `constraints/` | SDC per level and mode                                    |
| `flow/`        | floorplan, grid, scan, placement, tree and routing scripts |
| `flow/eco/`    | release 1.1 ECO stages on the routed 1.0 databases        |
| `flow/release_1_2/` | release 1.2 settings, steps and make rules of both levels |
| `eco/`         | release 1.1 patch of the RTL, benches and model           |
| `tools/`       | tool names, the synthesis script and hooks                |
| `signoff/`     | sign-off configuration, locked limits and pending list    |
| `scripts/`     | the project's own checks                                  |
| `runs/`        | run table and run records                                 |
| `doc/`         | specification, interface, review and integration notes    |
