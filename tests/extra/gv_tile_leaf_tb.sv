// ---------------------------------------------------------------------------
// gv_tile_leaf_tb.sv    Sample leaf gates of the tile
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gv_tile_leaf_tb;

  import gv_pkg::*;
  import gv_tile_model_pkg::xorshift;

  localparam int         LEAF_BITS  = 24;
  localparam int         LEAVES     = SAMPLE_BITS / LEAF_BITS;
  localparam logic [2:0] TILE_ID    = 3'd3;
  localparam logic [3:0] TILE_NODE  = 4'(TILE_ID) + 4'd1;
  localparam int         MIN_EVENTS = 100;

  // ===========================================================================
  // Clocks, ports and the design
  // ===========================================================================

  real         clk_period  = 0.68;
  real         ring_period = 2.0;
  int          seed        = 1;

  logic        clk         = 1'b0;
  logic        ring_clk    = 1'b0;
  logic        rst_n       = 1'b0;
  logic        ring_rst_n  = 1'b0;

  logic [95:0] smp_data    = '0;
  logic        smp_valid   = 1'b0;
  wire         smp_ready;
  wire  [63:0] evt_data;
  wire         evt_valid;
  wire         ring_in_valid;
  wire  [15:0] ring_in_data;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire  [5:0]  scan_out;

  gv_tile dut (
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .evt_data       (evt_data),
    .evt_valid      (evt_valid),
    .evt_ready      (1'b1),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .tile_id        (TILE_ID),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (6'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_out       (scan_out)
  );

  gv_ring_host u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.13;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Edge-0 input registers
  // ===========================================================================

  // The leaves are read by name, because no port shows them. Their only
  // load is the tracker, which takes them only after a valid sample.
  logic [LEAF_BITS-1:0] leaf [LEAVES];

  for (genvar b = 0; b < LEAVES; b++) begin : g_probe
    assign leaf[b] = dut.u_smp_in.g_leaf[b].leaf_data;
  end

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int errors     = 0;
  int max_errors = 30;

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  int loads [LEAVES];
  int holds [LEAVES];

  task automatic finish_run();
    int total;
    total = errors + u_ring.errors;
    for (int b = 0; b < LEAVES; b++)
      $display("LEAF %0d  bits %0d to %0d  loads %0d  holds %0d", b, LEAF_BITS * b,
               LEAF_BITS * b + LEAF_BITS - 1, loads[b], holds[b]);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  initial begin : watchdog
    #200us;
    fail("watchdog: run still going");
    finish_run();
  end

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // ===========================================================================
  // Cycle engine
  // ===========================================================================

  // Valid patterns of the runs
  typedef enum int {
    VALID_NONE,
    VALID_ALL,
    VALID_RUNS
  } valid_mode_t;

  valid_mode_t          valid_mode   = VALID_NONE;
  logic                 checking     = 1'b0;
  int                   run_left     = 0;
  logic                 run_valid    = 1'b0;
  logic                 edge_valid   = 1'b0;
  logic                 edge_ready   = 1'b0;
  logic [95:0]          edge_data    = '0;
  logic [LEAF_BITS-1:0] earlier [LEAVES];

  // Every slice differs from what its leaf holds, so that a leaf which
  // loads when it should hold always shows it.
  function automatic logic [95:0] fresh_data();
    logic [95:0] data;
    data = {random32(), random32(), random32()};
    for (int b = 0; b < LEAVES; b++)
      if (data[LEAF_BITS * b +: LEAF_BITS] === leaf[b])
        data[LEAF_BITS * b +: LEAF_BITS] = ~leaf[b];
    return data;
  endfunction

  function automatic logic next_valid();
    case (valid_mode)
      VALID_ALL:  return 1'b1;
      VALID_RUNS: begin
        if (run_left == 0) begin
          run_valid = ~run_valid;
          run_left = 1 + random_below(run_valid ? 6 : 12);
        end
        run_left--;
        return run_valid;
      end
      default:    return 1'b0;
    endcase
  endfunction

  // Check the edge just taken
  // A leaf loads at an edge whose smp_valid is 1 and holds at every other
  // edge. The leaves also load in core reset, so edges with smp_ready low
  // are not judged.
  function automatic void check_edge();
    logic [LEAF_BITS-1:0] sent;
    for (int b = 0; b < LEAVES; b++) begin
      sent = edge_data[LEAF_BITS * b +: LEAF_BITS];
      if (checking && edge_ready) begin
        if (edge_valid) begin
          if (leaf[b] !== sent)
            fail($sformatf("leaf %0d holds %h after a valid sample of %h", b, leaf[b], sent));
          else if (earlier[b] !== sent)
            loads[b]++;
        end else if ($isunknown(earlier[b])) begin
          fail($sformatf("leaf %0d unknown before an idle edge", b));
        end else if (leaf[b] !== earlier[b]) begin
          fail($sformatf("leaf %0d changed from %h to %h with smp_valid low (input %h)", b,
                         earlier[b], leaf[b], sent));
        end else if (sent !== earlier[b]) begin
          holds[b]++;
        end
      end
      earlier[b] = leaf[b];
    end
  endfunction

  always @(negedge clk) begin
    check_edge();
    edge_ready = smp_ready;
    edge_valid = next_valid();
    edge_data = fresh_data();
    smp_valid = edge_valid;
    smp_data = edge_data;
  end

  task automatic run_cycles(valid_mode_t mode, int cycles);
    valid_mode = mode;
    repeat (cycles) @(posedge clk);
  endtask

  // ===========================================================================
  // Test
  // ===========================================================================

  initial begin : main
    logic [31:0] ctrl;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 32'h0)
      random_state = 32'h1;
    u_ring.latency = 1;
    u_ring.served_nodes = 16'h0001 << TILE_NODE;
    for (int b = 0; b < LEAVES; b++) begin
      loads[b] = 0;
      holds[b] = 0;
      earlier[b] = 'x;
    end
    if ($bits(dut.u_smp_in.g_leaf[0].leaf_data) != LEAF_BITS)
      fail($sformatf("leaf 0 is %0d bits wide, %0d expected", $bits(dut.u_smp_in.g_leaf[0].leaf_data),
                     LEAF_BITS));

    // Resets
    run_cycles(VALID_RUNS, 80);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    run_cycles(VALID_RUNS, 10);
    if (smp_ready !== 1'b1)
      fail("smp_ready low after the reset");
    checking = 1'b1;

    // Disabled tile
    run_cycles(VALID_RUNS, 400);
    run_cycles(VALID_NONE, 200);

    // Enabled tile, written while samples arrive
    valid_mode = VALID_RUNS;
    u_ring.write(TILE_NODE, 9'h000, 32'h1);
    u_ring.read(TILE_NODE, 9'h000, ctrl);
    if (ctrl !== 32'h1)
      fail($sformatf("CTRL read %h after enabling the tile", ctrl));
    run_cycles(VALID_RUNS, 600);
    run_cycles(VALID_NONE, 300);
    run_cycles(VALID_ALL, 100);
    run_cycles(VALID_RUNS, 300);
    run_cycles(VALID_NONE, 20);

    for (int b = 0; b < LEAVES; b++)
      if (loads[b] < MIN_EVENTS || holds[b] < MIN_EVENTS)
        fail($sformatf("leaf %0d judged at only %0d loads and %0d holds", b, loads[b], holds[b]));
    finish_run();
  end

endmodule
