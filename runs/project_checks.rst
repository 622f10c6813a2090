..
   ---------------------------------------------------------------------------
   project_checks.rst    First runs of the project's own checks
   ---------------------------------------------------------------------------

======================
Project checks
======================

The targets that the sign-off command does not measure are judged by the
project's own checks, run by make on the routed levels of commit 8354369
(tile and top as signed off in ``runs/signoff.csv``). Each was also run once
on a planted fault, and failed as it should. The results are listed in the
following table.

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
check-routed         channels 9.984 um, SRAMs R0/MY, layers; routed       FAIL
                     tile cells 70.1% of the core against 70%             (listed)
check-power          idle 2.4% and two tiles 26.8% of the full-load       PASS
                     cell power (164.7 mW)
check-sram-idle      no SRAM enable in the idle window                    PASS
check-ir-map         1.35% VDD and 1.41% VSS at 1.25 x full load,         PASS
                     top and tile together, against 3%
check-flat-timing    func SS -29.6 ps on 240 port endpoints; FF hold      FAIL
                     +4.6 ps; shift passes                                (listed)
===================  ===================================================  ==========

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

Two findings stand open. The flat run counts the port budgets from the mean
clock arrival over both levels' registers, which lands 28 ps after the
top's own registers that the sign-off run counts from, so the sample ports
of the south row read up to 29.6 ps short there. And in the top's workload
each tile draws about 20 mW at TT, against 6.1 mW in the tile's own
workload, which drives fewer bits. The tile's own drop at the top's load is
about 0.55% at 1.0 x, over its 0.4% share, though the sum of both levels
stays within 3% at 1.25 x.
