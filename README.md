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

**Not signed off.** The tile gives SIGNOFF PASS on the tree of commit 8354369
(record in `runs/signoff_gv_tile.txt`). The top passes every layout, timing,
equivalence, DRC and LVS check of the sign-off command on the same tree
(`runs/signoff_gavial_cdc.txt`), and its benches catch every drawn mutant.
Its whole run was made in parts, so no single run of the top has yet given
SIGNOFF PASS. The project's own checks pass but for two misses listed in
`signoff/pending`: flat timing across the hierarchy and the routed tile's
utilization (`runs/project_checks.rst`).

**RTL freeze** is declared at commit 8354369: later changes to `rtl/` need a
reason from a report, a review or a failing test.

## Targets and results

Figures of both levels come from `make top` and the sign-off runs of
`signoff/gv_tile.toml` and `signoff/gavial_cdc.toml` on the tree of commit
8354369, and from the project's checks on the same layouts (see `runs/`).

| Target                                        | Limit          | Tile                  | Top                          |
|-----------------------------------------------|----------------|-----------------------|------------------------------|
| Setup at SS, 0.680 ns, 5% OCV                 | slack >= 0     | +12.1 ps (sign-off)   | +0.7 ps (sign-off)           |
| Hold at FF                                    | slack >= 0     | +9.0 ps (sign-off)    | +7.4 ps (sign-off)           |
| Flat timing, both levels, func SS / FF        | slack >= 0     | --                    | -29.6 ps / +4.6 ps (1)       |
| Router DRC violations                         | 0              | 0                     | 0                            |
| Synthesized cells                             | 78,000 / 50,000| 36,953                | 6,992 (own logic)            |
| Starting utilization, 3:2 tile                | 64%            | 63.8%                 | --                           |
| Channels between tiles                        | <= 10 um       | --                    | 9.984 um                     |
| Vectors accepted per cycle                    | >= 1 / >= 8    | 1.000                 | 8.000                        |
| Records per cycle at the event port           | >= 1           | 1.000                 | 1.000                        |
| Sample-to-record latency                      | <= 16 cycles   | 7 (tile only)         | 11                           |
| Static IR drop at full load (sign-off)        | 0.4% / 2.0%    | 0.17% VDD, 0.17% VSS  | 0.48% VDD, 0.47% VSS         |
| IR drop at 1.25 x full load, both levels      | 3%             | --                    | 1.35% VDD, 1.41% VSS         |
| SLVT share of logic cells                     | <= 28%         | 0%                    | 0% (chip 0%)                 |
| Clock-gated flops                             | >= 92%         | 99.6%                 | 93.2% (chip 99.4%)           |
| Idle power, of full-load cell power           | <= 15%         | --                    | 2.4% (164.7 mW full load)    |
| Two tiles enabled, of full load               | <= 35%         | --                    | 26.8%                        |
| SRAM enable in the idle window                | never          | --                    | never                        |
| Scan shift on the routed netlists             | pass           | 6 chains pass         | 43 chains pass               |
| No control output unknown after reset         | pass           | pass (RTL, netlist)   | pass (RTL, netlist)          |
| BIST and TAP on the routed netlist            | pass           | --                    | pass (sign-off gate sim)     |
| Equivalence of the routed netlist to the RTL  | proved         | proved                | proved (tiles at their pins) |
| Coverage, lines and branches                  | >= 90%         | 100% / 100%           | 99.8% / 98.7%                |
| Mutants caught, all / control                 | 26 of 30 / 14 of 20 | 29 / 18          | 30 / 20                      |

(1) The flat run counts the port budgets from the mean clock arrival over
both levels' registers, 28 ps after the top's own registers that the
sign-off counts from, so the sample ports of the south row read short
there. No path between registers fails flat.

The top's figures for idle and partial power and the drop at 1.25 x come
from netlist activity of the top's bench, in which each tile draws about
20 mW at TT. The tile's own workload drives fewer bits, and the tile's
sign-off power (6.12 mW) and drop (0.17%) are taken at that lighter load.
At the top's load the tile's own drop is about 0.55% at 1.0 x, over its
0.4% share, while the two levels together stay within 3% at 1.25 x. This is
open.

## What is closed and what is open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and the integration notes.
- The reference model (`model/`) with 43 unit tests and 11 generated tile cases.
- The RTL of both levels at full size, with SLOTS = 12. RTL freeze at
  commit 8354369.
- The tile gives SIGNOFF PASS: bench, coverage, mutants, gate simulation,
  equivalence, crossings, timing in both modes at every corner, the power
  grid, IR drop, DRC and LVS.
- The top passes the sign-off command's size, structure, equivalence, RTL
  match, crossings, placement, macros, grid, routing, DRC, LVS, corners,
  parasitics, slack, clocks, electrical, constraint, exception and levels
  checks.
- The project's checks of scan shift, reset from X, equivalence (the
  equivalence checker, in CI), cell mix, power ratios, SRAM enables in idle
  and the drop map at 1.25 x full load pass on the routed levels.

Open:
- No single run of the top covers every check yet: its layout checks and its
  bench, power and drop checks ran as two parts on the same tree, and its
  mutants alone. `make signoff` runs it whole.
- Flat timing across the hierarchy reads -29.6 ps at SS on top input ports
  (note 1 above). It is listed in `signoff/pending`.
- The routed tile's cells fill 70.1% of its core, over the 70% that the
  project's floorplan check holds the routed DEF to. Listed.
- The tile's own workload is lighter than its share of the top's full load,
  so its sign-off power and drop understate the load it meets in the top.
- The top's own logic is 6,992 cells against the planned 25,000; it was not
  padded.
- The margins are thin: +0.7 ps of setup and +7.4 ps of hold at the top.
- An RTL defect found by the top bench: when a BIST run ends or is stopped
  while records wait at the links, one record passes the merge in the
  finish cycle, before MERGE_HOLD acts, and is tagged with the SRAM contents
  left by the March test (specification 5.1 and 5.3). The bench's
  BIST-under-load section selects no SRAM until the merge hold covers the
  finish cycle. The fix is a change after RTL freeze, listed in
  `signoff/pending`.
- Three tile mutants survive and stand as weaknesses of the tile bench: an
  injector probability bit stuck at 0 (`gv_injector.sv` line 65), a leaf
  gate enable with `smp_valid` stuck at 1 (`gv_smp_in.sv` line 28, a power
  fault with no functional effect in the bench), and the ring node's
  `previous_valid` reset value (`gv_ring_node.sv` line 168).

## Building and testing

The project needs the sign-off command `signoff` and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, with the ASAP7
kit and OpenROAD's flow scripts installed where `$PDK_ROOT` and `$FLOW_HOME`
point.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's unit tests, then the sign-off command's lock, design,
bench, coverage and mutant checks at both levels (the top's mutant check
needs about 25 GB at its peak, so nothing runs beside it), and then the
flow of both levels from RTL through detailed routing to GDS with
the floorplan checks, the sign-off command's early check and its layout
checks (unconstrained endpoints, constraints that match nothing, macros,
supplies, unrouted nets, router violations and slack, each failing unless
`signoff/pending` lists it), the equivalence of each level's routed netlist
to the RTL, the cell-mix and routed floorplan checks, and the scan and
reset simulations of the routed netlists.

`make signoff`, outside CI, builds both levels, runs the whole sign-off of
the tile and then of the top, and then every project check, including
netlist power, flat timing and the drop map.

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
| `make signoff`       | all of the above and the whole sign-off of both levels     |
| `make doc-images`    | the layout pictures in `doc/images`                        |

In clean clones, the layout part of CI passed on commit 8857af3 and the
design part on commit 023f2cd; CI takes about 55 minutes, over the 30-minute aim,
because the top's mutant check needs the machine alone.

`build/` is made by the flow. It may be a link to a folder elsewhere.

## Layout of the repository

| Folder         | Contents                                                  |
|----------------|-----------------------------------------------------------|
| `rtl/`         | SystemVerilog, one module per file                        |
| `tb/`          | tile and top benches, models of the SRAM and clock gate   |
| `model/`       | Python reference model and case generator                 |
| `tests/cases/` | generated tile cases                                      |
| `constraints/` | SDC per level and mode                                    |
| `flow/`        | floorplan, grid, scan, placement, tree and routing scripts |
| `tools/`       | tool names, the synthesis script and hooks                |
| `signoff/`     | sign-off configuration, locked limits and pending list    |
| `scripts/`     | the project's own checks                                  |
| `runs/`        | run table and run records                                 |
| `doc/`         | specification, interface, review and integration notes    |
