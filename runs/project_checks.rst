..
   ---------------------------------------------------------------------------
   project_checks.rst    The project's own checks on the routed levels
   ---------------------------------------------------------------------------

======================
Project checks
======================

The targets that the sign-off command does not measure are judged by the
project's own checks. The figures below are from ``make signoff`` in a clean
clone of commit b92c8a3, which rebuilt both levels and ran each check after
the two whole sign-off runs (``signoff_gv_tile.txt``, ``signoff_gavial_cdc.txt``).
``make release`` on commit 28ec674 ran all nine again after the release runs,
and every one passed with the figures below (``release.rst``, section 3).
Each check was also run once on a planted fault, and failed as it should.
The results are listed in the following table. Figures resting on the
SRAM's abstract view or its typical-only model are estimates.

===================  ===================================================  ==========
Target               Result                                               Verdict
===================  ===================================================  ==========
check-scan           tile 6 chains (1238 to 1239 flops, chain 5 103),     PASS
                     top 43 chains (chain 42: 8 x 103 + 103), every
                     chain shifted in both polarities
check-reset-x        no control output unknown after reset, tile and      PASS
                     top, RTL and netlist, from X
check-equiv          tile and top netlists equal to the RTL, scan_en      PASS
                     and test_mode held at 0, scan outputs left out
check-cells          clock-gated flops 99.6% tile, 93.2% top, 99.4%       PASS
                     chip; SLVT 0% of logic cells
check-routed         channels 9.954 to 9.984 um, SRAMs R0/MY, layers;     PASS
                     routed tile cells 70.1% of the core against the
                     routed ceiling of 75%
check-power          full-load cell power 164.4 mW (tiles 19.95 to        PASS
                     19.98 mW each, top 4.68 mW), idle 2.4% and two
                     tiles 26.9% of it (estimate: SRAM model)
check-sram-idle      no SRAM enable in the idle window                    PASS
check-ir-map         1.069% VDD and 1.014% VSS at 1.25 x full load,       PASS
                     top and tile together, against 3% (estimate)
check-flat-timing    func SS setup +14.4 ps between registers, +14.7 ps   PASS
                     at ports; FF hold +9.0 and +5.8 ps; shift passes
===================  ===================================================  ==========

The drop map lies below the sum of the two sign-off figures at 1.25 x
(1.94% VDD), because the sign-off draws each tile's current at the middle
of each of its supply straps while the map spreads it where the top's
straps meet them (``ir_reconcile.rst``).

Planted faults and what the checks said:

.. code-block:: text

   check-scan       register bypassed in tile chain 2:
                    SCAN chain 2 clk length 1238 expected 1239 invert 0 expected 1 ... FAIL
   check-reset-x    evt_valid's flop fed from its own output:
                    RESET control evt_valid samples 5883 unknown 5883 ... FAIL
   check-equiv      one AND2 turned into an OR2 in the tile:
                    equivalence gv_tile: NOT EQUIVALENT (exit 1) ... differs at evt_data[0]
   check-cells      clock gates replaced by buffers: tile 0.0% gated, FAIL
   check-routed     SRAM turned to MX, tile placed MY, a 10.128 um channel, a via to M8: FAIL
   check-power      partial window's activity read as idle: idle draws 26.7% ... limit 15%
   check-sram-idle  window moved onto the workload: enable 1 at 22929.300 ns
   check-ir-map     one feed point a rail: VDD 191.5 mV (27.4%) FAIL
   check-flat-timing  tile SPEF cut to 2,000 nets: unannotated 305328 FAIL
   pending_gate     a listed check that passes, an unlisted failure and a row
                    without a reason each exit 1

Verdict lines of the same run (excerpt of its output):

.. code-block:: text

   equivalence gv_tile: EQUIVALENT in 12 s (held scan_en=0, test_mode=0;
      scan_out not compared, glitches and clock crossings unchecked)
   equivalence gavial_cdc: EQUIVALENT in 3 s (held scan_en=0, test_mode=0;
      scan_out not compared, glitches and clock crossings unchecked)
   PASS  cell utilization      70.1% of 8718 um2, window 64 to 75% (route ceiling)
   check_top_floorplan: PASS
   gv_tile                       6305    6281   99.6%      40786      0    0.0%     136894      0    0.0%   PASS
   gavial_cdc                    1672    1559   93.2%      13099      0    0.0%     126635      0    0.0%   PASS
   block (8 x tile + top)       52112   51807   99.4%     339387      0    0.0%    1221787      0    0.0%   PASS
   check_cells: PASS
   scan gv_tile: PASS (6 chains, 0 failed, 1.3 s)
   scan gavial_cdc: PASS (43 chains, 0 failed, 2.5 s)
   reset gv_tile rtl: PASS (5 outputs, 0 failed, 0.3 s)
   reset gv_tile netlist: PASS (5 outputs, 0 failed, 0.6 s)
   reset gavial_cdc rtl: PASS (6 outputs, 0 failed, 1.1 s)
   reset gavial_cdc netlist: PASS (6 outputs, 0 failed, 2.6 s)
   idle/workload            2.4%      15%  PASS
   partial/workload        26.9%      35%  PASS
   POWER PASS
   SRAM IDLE PASS
   flat func  SS  setup register +14.4 port +14.7  hold register +32.4 port +15.0  unannotated 0  PASS
   flat func  FF  setup register +235.8 port +153.4  hold register +9.0 port +5.8  unannotated 0  PASS
   flat shift SS  setup register +4456.9 port +691.7  hold register +32.4 port +15.0  unannotated 0  PASS
   flat shift FF  setup register +4732.3 port +840.3  hold register +9.0 port +5.8  unannotated 0  PASS
   VDD       7.484     1.069      3.00    4.177    3.307  PASS    u_tile3 (449.7, 43.3) um
   VSS       7.096     1.014      3.00    3.880    3.216  PASS    u_tile2 (322.7, 43.3) um
   project checks passed: check-equiv check-routed check-cells check-scan check-reset-x check-power check-sram-idle check-flat-timing check-ir-map
