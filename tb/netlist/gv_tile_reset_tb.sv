// ---------------------------------------------------------------------------
// gv_tile_reset_tb.sv    Tile outputs known after reset from X
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gv_tile_reset_tb;

  localparam realtime CLK_PERIOD   = 0.68ns;
  localparam realtime RING_PERIOD  = 10ns;
  localparam realtime RESET_LENGTH = 40ns;
  localparam int      SETTLE       = 4;
  localparam int      WINDOW       = 400;

  // ===========================================================================
  // Clocks, inputs and design
  // ===========================================================================

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // The ring clock starts off the core clock's grid, as an unrelated clock
  initial begin
    #1.3ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  always #(CLK_PERIOD / 2) clk = ~clk;

  logic        rst_n;
  logic        ring_rst_n;
  logic        smp_ready;
  logic [63:0] evt_data;
  logic        evt_valid;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [5:0]  scan_out;

  gv_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_data       ({3{32'hC3A5_0F96}}),
    .smp_valid      (1'b1),
    .smp_ready      (smp_ready),
    .evt_data       (evt_data),
    .evt_valid      (evt_valid),
    .evt_ready      (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tile_id        (3'd5),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (6'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  logic window = 1'b0;

  gv_known_check #(.WIDTH(1)) u_smp_ready (
    .sample_clk (clk),
    .window     (window),
    .value      (smp_ready)
  );

  gv_known_check #(.WIDTH(1)) u_evt_valid (
    .sample_clk (clk),
    .window     (window),
    .value      (evt_valid)
  );

  gv_known_check #(.WIDTH(1)) u_ring_out_valid (
    .sample_clk (ring_clk),
    .window     (window),
    .value      (ring_out_valid)
  );

  gv_data_check #(.WIDTH(64)) u_evt_data (
    .sample_clk (clk),
    .window     (window),
    .valid      (evt_valid),
    .value      (evt_data)
  );

  gv_data_check #(.WIDTH(16)) u_ring_out_data (
    .sample_clk (ring_clk),
    .window     (window),
    .valid      (ring_out_valid),
    .value      (ring_out_data)
  );

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin : main
    bit passed;

    // Every register starts unknown; the resets are low from the start and
    // released in the order of the specification's reset table.
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(RING_PERIOD);
    ring_rst_n = 1'b1;

    repeat (SETTLE)
      @(posedge ring_clk);
    window = 1'b1;
    $display("RESET window from %0.2f ns for %0d ring_clk cycles", $realtime, WINDOW);
    repeat (WINDOW)
      @(posedge ring_clk);
    window = 1'b0;
    @(posedge ring_clk);

    passed = u_smp_ready.report("smp_ready");
    passed &= u_evt_valid.report("evt_valid");
    passed &= u_ring_out_valid.report("ring_out_valid");
    passed &= u_evt_data.report("evt_data");
    passed &= u_ring_out_data.report("ring_out_data");
    $display("RESET note     scan_out unknown bits at the end: %0d of 6", unknown_bits(scan_out));

    $display("RESET %s", passed ? "PASS" : "FAIL");
    if (!passed)
      $error("outputs unknown after reset");
    $finish;
  end

  function automatic int unknown_bits(logic [5:0] value);
    int count = 0;
    foreach (value[index])
      if ($isunknown(value[index]))
        count++;
    return count;
  endfunction

  initial begin : watchdog
    #1ms;
    $fatal(1, "reset run did not end");
  end

endmodule
