// ---------------------------------------------------------------------------
// gavial_cdc_scan_tb.sv    Scan shift through every chain of the top
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gavial_cdc_scan_tb;

  import gv_scan_pkg::*;

  localparam int      CHAINS      = 43;
  localparam int      TILES       = 8;
  localparam int      TILE_CHAINS = 6;
  localparam int      CORE_CHAINS = 5;
  localparam int      RING_CHAIN  = 42;
  localparam realtime PERIOD      = 10ns;

  // ===========================================================================
  // Clocks and design
  // ===========================================================================

  // Every clock shifts at 100 MHz in phase, as the tester drives them
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;
  logic [7:0]        smp_ready;
  logic [63:0]       evt_data;
  logic              evt_valid;
  logic              ring_out_valid;
  logic [15:0]       ring_out_data;
  logic              jtag_tdo;

  gavial_cdc dut (
    .smp_data       (768'd0),
    .smp_valid      (8'd0),
    .smp_ready      (smp_ready),
    .evt_data       (evt_data),
    .evt_valid      (evt_valid),
    .evt_ready      (1'b1),
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .jtag_tck       (clk),
    .jtag_tms       (1'b1),
    .jtag_tdi       (1'b0),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Probes
  // ===========================================================================

  // Scan inputs, then scan outputs, then each tile's scan inputs and outputs
  localparam int OUT_PROBE  = CHAINS;
  localparam int TILE_PROBE = 2 * CHAINS;
  localparam int PROBES     = TILE_PROBE + TILES * 2 * TILE_CHAINS;

  logic [2*TILE_CHAINS-1:0] tile_ports [TILES];

  assign tile_ports[0] = {dut.u_tile0.scan_out, dut.u_tile0.scan_in};
  assign tile_ports[1] = {dut.u_tile1.scan_out, dut.u_tile1.scan_in};
  assign tile_ports[2] = {dut.u_tile2.scan_out, dut.u_tile2.scan_in};
  assign tile_ports[3] = {dut.u_tile3.scan_out, dut.u_tile3.scan_in};
  assign tile_ports[4] = {dut.u_tile4.scan_out, dut.u_tile4.scan_in};
  assign tile_ports[5] = {dut.u_tile5.scan_out, dut.u_tile5.scan_in};
  assign tile_ports[6] = {dut.u_tile6.scan_out, dut.u_tile6.scan_in};
  assign tile_ports[7] = {dut.u_tile7.scan_out, dut.u_tile7.scan_in};

  function automatic logic probe_value(int probe);
    int tile;
    int port;

    if (probe < OUT_PROBE)
      return scan_in[probe];
    if (probe < TILE_PROBE)
      return scan_out[probe - OUT_PROBE];
    tile = (probe - TILE_PROBE) / (2 * TILE_CHAINS);
    port = (probe - TILE_PROBE) % (2 * TILE_CHAINS);
    return tile_ports[tile][port];
  endfunction

  function automatic int tile_in(int tile, int chain);
    return TILE_PROBE + 2 * TILE_CHAINS * tile + chain;
  endfunction

  function automatic int tile_out(int tile, int chain);
    return TILE_PROBE + 2 * TILE_CHAINS * tile + TILE_CHAINS + chain;
  endfunction

  // ===========================================================================
  // Parts of each chain
  // ===========================================================================

  // A part is printed only when it fails, and then fails its chain
  function automatic bit part_passes(string name, int source, int sink, int delay, bit invert);
    if (link_passes(source, sink, delay, invert))
      return 1'b1;
    void'(report_link("part", name, source, sink, delay, invert));
    return 1'b0;
  endfunction

  // Chain 5t+c: the top's join, chain c of tile t, the join back
  function automatic void check_tile_chain(int chain);
    int tile;
    int core;
    bit parts;

    tile = chain / CORE_CHAINS;
    core = chain % CORE_CHAINS;
    parts = part_passes($sformatf("scan_in[%0d] to tile %0d", chain, tile),
                        chain, tile_in(tile, core), 0, 1'b0);
    parts &= part_passes($sformatf("tile %0d chain %0d", tile, core),
                         tile_in(tile, core), tile_out(tile, core), tile_length[core], tile_invert[core]);
    parts &= part_passes($sformatf("tile %0d to scan_out[%0d]", tile, chain),
                         tile_out(tile, core), OUT_PROBE + chain, 0, 1'b0);
    void'(report_link("chain", $sformatf("%0d %s", chain, chain_clock[chain]),
                      chain, OUT_PROBE + chain, chain_length[chain], chain_invert[chain],
                      $sformatf("tile %0d chain %0d", tile, core), parts));
  endfunction

  // Chain 42: chain 5 of tiles 0 to 7 in order, with the top's own ring
  // registers either behind tile 7 or ahead of tile 0
  function automatic void check_ring_chain(string order);
    int    ring;
    bit    parts = 1'b1;
    bit    last;
    bit    first;
    string found;

    ring = TILE_CHAINS - 1;
    for (int tile = 0; tile < TILES; tile++) begin
      parts &= part_passes($sformatf("tile %0d chain %0d", tile, ring),
                           tile_in(tile, ring), tile_out(tile, ring), tile_length[ring], tile_invert[ring]);
      if (tile > 0)
        parts &= part_passes($sformatf("tile %0d to tile %0d", tile - 1, tile),
                             tile_out(tile - 1, ring), tile_in(tile, ring), 0, 1'b0);
    end

    last = link_passes(RING_CHAIN, tile_in(0, ring), 0, 1'b0)
           && link_passes(tile_out(TILES - 1, ring), OUT_PROBE + RING_CHAIN, top_ring_length, top_ring_invert);
    first = link_passes(RING_CHAIN, tile_in(0, ring), top_ring_length, top_ring_invert)
            && link_passes(tile_out(TILES - 1, ring), OUT_PROBE + RING_CHAIN, 0, 1'b0);
    if (last)
      found = "last";
    else if (first)
      found = "first";
    else
      found = "nowhere";
    if (!(order == "either" && (last || first)) && found != order) begin
      parts = 1'b0;
      void'(report_link("part", $sformatf("scan_in[%0d] to tile 0", RING_CHAIN),
                        RING_CHAIN, tile_in(0, ring), order == "first" ? top_ring_length : 0,
                        order == "first" ? top_ring_invert : 1'b0));
      void'(report_link("part", $sformatf("tile %0d to scan_out[%0d]", TILES - 1, RING_CHAIN),
                        tile_out(TILES - 1, ring), OUT_PROBE + RING_CHAIN,
                        order == "first" ? 0 : top_ring_length,
                        order == "first" ? 1'b0 : top_ring_invert));
    end

    void'(report_link("chain", $sformatf("%0d %s", RING_CHAIN, chain_clock[RING_CHAIN]),
                      RING_CHAIN, OUT_PROBE + RING_CHAIN, chain_length[RING_CHAIN],
                      chain_invert[RING_CHAIN],
                      $sformatf("tiles 0-7 chain %0d, top ring registers %s (%0d)",
                                ring, found, top_ring_length), parts));
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  int unsigned pattern [CHAINS];

  function automatic logic next_bit(int chain);
    pattern[chain] ^= pattern[chain] << 13;
    pattern[chain] ^= pattern[chain] >> 17;
    pattern[chain] ^= pattern[chain] << 5;
    return pattern[chain][0];
  endfunction

  initial begin : main
    string chain_file;
    string order;
    int    shifts;
    int    seed;

    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "no +chains= file given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ring_order=%s", order))
      order = "either";
    if (order != "either" && order != "first" && order != "last")
      $fatal(1, "+ring_order= takes either, first or last");
    read_expectation(chain_file);
    if (chain_count != CHAINS || tile_chain_count != TILE_CHAINS || top_ring_length < 1)
      $fatal(1, "%s does not describe the top's %0d chains", chain_file, CHAINS);

    // Every chain is first filled and then shifted out whole once more
    shifts = 2 * longest_chain() + 64;
    start_trace(PROBES, shifts);
    foreach (pattern[chain])
      pattern[chain] = 32'h9E37_79B9 * (seed + chain + 1);
    $display("SCAN shifting %0d cycles through %0d chains", shifts, CHAINS);

    // A new bit on each falling edge, every probe sampled ahead of the rising one
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = next_bit(chain);
      #(PERIOD / 2 - 1ns);
      for (int probe = 0; probe < PROBES; probe++)
        record(probe, cycle, probe_value(probe));
    end

    // One line a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain < TILES * CORE_CHAINS)
        check_tile_chain(chain);
      else if (chain == RING_CHAIN)
        check_ring_chain(order);
      else
        void'(report_link("chain", $sformatf("%0d %s", chain, chain_clock[chain]),
                          chain, OUT_PROBE + chain, chain_length[chain], chain_invert[chain], "top"));
    end

    $display("SCAN %s", failures == 0 ? "PASS" : "FAIL");
    if (failures != 0)
      $error("%0d scan chains or parts failed", failures);
    $finish;
  end

  initial begin : watchdog
    #10ms;
    $fatal(1, "scan shift did not end");
  end

endmodule
