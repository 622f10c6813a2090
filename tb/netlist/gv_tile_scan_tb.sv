// ---------------------------------------------------------------------------
// gv_tile_scan_tb.sv    Scan shift through every chain of the tile
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gv_tile_scan_tb;

  import gv_scan_pkg::*;

  localparam int      CHAINS = 6;
  localparam realtime PERIOD = 10ns;

  // ===========================================================================
  // Clocks and design
  // ===========================================================================

  // Both clocks shift at 100 MHz in phase, as the tester drives them
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;
  logic              smp_ready;
  logic [63:0]       evt_data;
  logic              evt_valid;
  logic              ring_out_valid;
  logic [15:0]       ring_out_data;

  gv_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .smp_data       (96'd0),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .evt_data       (evt_data),
    .evt_valid      (evt_valid),
    .evt_ready      (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tile_id        (3'd0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Probes 0 to 5 are the scan inputs, 6 to 11 the scan outputs
  logic [2*CHAINS-1:0] probes;
  assign probes = {scan_out, scan_in};

  int unsigned pattern [CHAINS];

  function automatic logic next_bit(int chain);
    pattern[chain] ^= pattern[chain] << 13;
    pattern[chain] ^= pattern[chain] >> 17;
    pattern[chain] ^= pattern[chain] << 5;
    return pattern[chain][0];
  endfunction

  initial begin : main
    string chain_file;
    int    shifts;
    int    seed;

    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "no +chains= file given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_expectation(chain_file);
    if (chain_count != CHAINS)
      $fatal(1, "%s lists %0d chains, the tile has %0d", chain_file, chain_count, CHAINS);

    // Every chain is first filled and then shifted out whole once more
    shifts = 2 * longest_chain() + 64;
    start_trace(2 * CHAINS, shifts);
    foreach (pattern[chain])
      pattern[chain] = 32'h9E37_79B9 * (seed + chain + 1);
    $display("SCAN shifting %0d cycles through %0d chains", shifts, CHAINS);

    // A new bit on each falling edge, every probe sampled ahead of the rising one
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = next_bit(chain);
      #(PERIOD / 2 - 1ns);
      for (int probe = 0; probe < 2 * CHAINS; probe++)
        record(probe, cycle, probes[probe]);
    end

    // One line a chain
    for (int chain = 0; chain < CHAINS; chain++)
      void'(report_link("chain", $sformatf("%0d %s", chain, chain_clock[chain]),
                        chain, CHAINS + chain, chain_length[chain], chain_invert[chain]));

    $display("SCAN %s", failures == 0 ? "PASS" : "FAIL");
    if (failures != 0)
      $error("%0d scan chains failed", failures);
    $finish;
  end

  initial begin : watchdog
    #10ms;
    $fatal(1, "scan shift did not end");
  end

endmodule
