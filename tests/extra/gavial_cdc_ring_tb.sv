// ---------------------------------------------------------------------------
// gavial_cdc_ring_tb.sv    Top resets and writes around LOG_LOST
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gavial_cdc_ring_tb;

  import gv_pkg::*;
  import gv_top_model_pkg::*;

  localparam logic [8:0] TILE_CTRL     = 9'h000;
  localparam logic [8:0] TILE_PROB     = 9'h040;
  localparam logic [8:0] TILE_SELECT   = 9'h080;
  localparam logic [8:0] TILE_SLOT     = 9'h100;
  localparam logic [8:0] TILE_CAPTURES = 9'h101;

  localparam realtime RESET_LENGTH = 40ns;
  localparam int      RING_STAGES  = 9;
  localparam int      PACKET_WORDS = 3;
  localparam int      RETRY_WAIT   = 20;

  // ===========================================================================
  // Settings and clocks
  // ===========================================================================

  string test_name;
  real   clk_period;
  real   ring_period  = 2.0;
  real   ring_stretch = 0.0;

  logic  clk      = 1'b0;
  logic  ring_clk = 1'b0;

  gv_top_model top_model;

  // One high phase of ring_clk can be stretched, so that a ring edge falls
  // at a chosen time (ring_align).
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "answer_reset";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.68;
    top_model = new();

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      forever begin
        #(ring_period / 2.0);
        ring_clk = 1'b1;
        #(ring_period / 2.0 + ring_stretch);
        ring_stretch = 0.0;
        ring_clk = 1'b0;
      end
    join_none
  end

  // ===========================================================================
  // Design and hosts
  // ===========================================================================

  logic [767:0] smp_data   = '0;
  logic [7:0]   smp_valid  = '0;
  logic [7:0]   smp_ready;
  logic [63:0]  evt_data;
  logic         evt_valid;
  logic         rst_n      = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         jtag_tck;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         jtag_trst_n;
  logic [42:0]  scan_out;

  gavial_cdc dut (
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
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (jtag_trst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (43'b0),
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

  gv_jtag_host u_jtag (
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo)
  );

  // ===========================================================================
  // Errors and the end of a run
  // ===========================================================================

  int    errors = 0;
  string results [$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic int total_errors();
    return errors + top_model.errors + u_ring.errors + u_jtag.errors;
  endfunction

  task automatic finish_run();
    foreach (results[k])
      $display("%s", results[k]);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", total_errors(), test_name);
    $finish;
  endtask

  initial begin : watchdog
    #200us;
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_run();
  end

  // ===========================================================================
  // Samples of tiles 0 and 1
  // ===========================================================================

  // Each tile's script is an object, because the simulator miscompiles push
  // and pop on an element of an array of queues picked by a variable index.
  class sample_script;
    logic [96:0] items [$];

    function void push(logic [96:0] entry);
      items.push_back(entry);
    endfunction

    function logic [96:0] pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  sample_script script [2];
  logic [95:0]  tile_vector [2];

  initial
    for (int t = 0; t < 2; t++) begin
      script[t] = new();
      tile_vector[t] = '0;
    end

  // Inputs change at the falling edge of clk for the next rising edge
  always @(negedge clk) begin
    logic [96:0] entry;
    for (int t = 0; t < 2; t++) begin
      entry = {1'b0, tile_vector[t]};
      if (script[t].size() > 0)
        entry = script[t].pop();
      smp_valid[t] = entry[96];
      smp_data[96*t +: 96] = entry[95:0];
    end
  end

  function automatic void script_sample(int t, logic [95:0] data);
    script[t].push({1'b1, data});
    tile_vector[t] = data;
  endfunction

  function automatic void script_idle(int t, int cycles);
    repeat (cycles)
      script[t].push({1'b0, tile_vector[t]});
  endfunction

  // Both bits of a bus slot change, so the slot raises one record
  function automatic void script_fire(int t, int slot);
    logic [95:0] vector;
    vector = tile_vector[t];
    vector[2*slot] = ~vector[2*slot];
    vector[2*slot+1] = ~vector[2*slot+1];
    script_sample(t, vector);
  endfunction

  // One logged record a cycle from tiles 0 and 1 in turn
  function automatic void logged_burst(int records);
    for (int k = 0; k < records; k++) begin
      if (k % 2 == 0) begin
        script_fire(0, (k / 2) % 2);
        script_idle(1, 1);
      end else begin
        script_idle(0, 1);
        script_fire(1, 2 * ((k / 2) % 2));
      end
      top_model.log_record(64'h0);
    end
  endfunction

  task automatic wait_scripts();
    while (script[0].size() > 0 || script[1].size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ===========================================================================
  // Ring access
  // ===========================================================================

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_reset(realtime length);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset(realtime length);
    rst_n = 1'b0;
    top_model.core_reset();
    #(length);
    rst_n = 1'b1;
  endtask

  function automatic bit header_driven(int packet);
    foreach (u_ring.in_flight[k])
      if (u_ring.in_flight[k].packet == packet && u_ring.in_flight[k].position == 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Returns 1 ps after the falling edge of ring_clk at which the host drove
  // the packet's header. Node n takes it n + 0.5 periods later.
  task automatic wait_header(int packet);
    #1ps;
    while (!header_driven(packet) && !u_ring.lost[packet % 256]) begin
      @(negedge ring_clk);
      #1ps;
    end
  endtask

  // Stretches one high phase of ring_clk so that a rising edge falls at the
  // given time, and returns at the rising edge before it. A packet sent
  // then has its header taken by the top's node at that time.
  task automatic ring_align(realtime at);
    real half;
    half = ring_period / 2.0;
    if (u_ring.transmit_queue.size() != 0)
      fail("ring_align called with words waiting to be sent");
    forever begin
      @(negedge ring_clk);
      if (at - $realtime < 3.0 * half) begin
        fail($sformatf("ring edge at %0t asked for too late", at));
        break;
      end
      if (at - $realtime < 5.0 * half) begin
        ring_stretch = (at - $realtime) - 3.0 * half;
        break;
      end
    end
    @(posedge ring_clk);
  endtask

  // ===========================================================================
  // Tile configuration
  // ===========================================================================

  // Slots 0 to 2 watch bits 2s and 2s+1 as a bus of two. Every one of these
  // bits is injected, so that a change of both is two X inputs and raises a
  // record in every sample that fires.
  task automatic configure_logging(int t);
    logic [7:0] entry;
    u_ring.write(4'(t + 1), TILE_PROB + 9'd0, 32'h8080_8080);
    u_ring.write(4'(t + 1), TILE_PROB + 9'd1, 32'h8080_8080);
    for (int s = 0; s < 3; s++) begin
      u_ring.write(4'(t + 1), TILE_SELECT + 9'(2 * s), {8'd127, 8'd127, 8'(2 * s + 1), 8'(2 * s)});
      u_ring.write(4'(t + 1), TILE_SLOT + 9'(4 * s), 32'h0000_0304);
      entry = {3'(t), 4'(s), 1'b0};
      u_ring.write(4'd9, {entry, 1'b1}, {18'b0, 1'b1, 1'b1, 12'(16 * t + s)});
    end
  endtask

  // ===========================================================================
  // Test: ring reset while an answer travels to ring_out
  // ===========================================================================

  // The retry's header is driven at a falling edge (cycle 0) and the ring
  // reset falls a quarter period after falling edge k. Node n takes the
  // header in cycle n. The answer is on its way to ring_out from then until
  // ring_out has shown the last data word, RING_STAGES cycles after it
  // entered, so the count is lost with no sign for n < k <= LAST_IN_WINDOW.
  localparam int LAST_IN_WINDOW = PACKET_WORDS - 1 + RING_STAGES - 1;

  typedef enum int {
    RETRY_BEHIND_RESET,
    ANSWER_IN_TRANSIT,
    ANSWER_DELIVERED
  } answer_case_t;

  function automatic answer_case_t answer_case(int node, int k);
    if (k <= node)
      return RETRY_BEHIND_RESET;
    if (k <= LAST_IN_WINDOW)
      return ANSWER_IN_TRANSIT;
    return ANSWER_DELIVERED;
  endfunction

  task automatic answer_reset_round(int node, logic [8:0] address, logic [31:0] value, int k,
                                    output string seen);
    logic         done;
    logic         busy;
    logic         lost;
    logic [31:0]  data;
    int           packet;
    int           p;
    string        name;
    answer_case_t outcome;

    outcome = answer_case(node, k);
    name = $sformatf("node %0d address %h, ring reset in cycle %0d of the retry", node, address, k);
    u_ring.write(4'(node), address, value);

    // First pass starts the read
    u_ring.exchange(u_ring.header_of(4'(node), 1'b0, address), 32'hC0DE_0000, done, busy, lost, data);
    if (done || lost)
      fail($sformatf("%s: first pass answered %s", name, done ? "done" : "lost"));
    ring_wait(RETRY_WAIT);

    // Retry, cut by the ring reset
    u_ring.send(u_ring.header_of(4'(node), 1'b0, address), 32'hC0DE_0000, 1, 1'b0, packet);
    p = packet % 256;
    wait_header(packet);
    repeat (k) @(negedge ring_clk);
    #(ring_period / 4.0 * 1ns);
    ring_reset(RESET_LENGTH);
    u_ring.await(packet);

    if (outcome == ANSWER_DELIVERED) begin
      if (!u_ring.complete[p] || !u_ring.answer_done[p]
          || {u_ring.returned_word[p][1], u_ring.returned_word[p][2]} !== value)
        fail($sformatf("%s: retry ahead of the reset not answered done with %h", name, value));
    end else if (u_ring.complete[p]) begin
      fail($sformatf("%s: retry returned whole across the reset", name));
    end

    // The host's first packet after the reset
    if (u_ring.complete[p])
      seen = "D";
    u_ring.exchange(u_ring.header_of(4'(node), 1'b0, address), 32'hC0DE_0000, done, busy, lost, data);
    if (!u_ring.complete[p])
      seen = (done && data === value) ? "H" : (!done && !lost) ? "L" : "?";
    if (lost) begin
      fail($sformatf("%s: first packet after the reset lost", name));
    end else if (outcome == RETRY_BEHIND_RESET) begin
      if (!done || data !== value)
        fail($sformatf("%s: first packet after the reset answered %s with %h, done with %h expected",
                       name, done ? "done" : "busy", data, value));
    end else if (done) begin
      fail($sformatf("%s: first packet after the reset answered done with %h, busy expected", name,
                     data));
    end

    // The read took the count, whatever became of its answer
    u_ring.read(4'(node), address, data);
    if (data !== 32'h0)
      fail($sformatf("%s: counter read %h after the reset, 0 expected", name, data));
  endtask

  // The result line gives each cycle's outcome: H answered from the hold
  // after the reset, L lost with the next read started anew, D delivered
  // ahead of the reset.
  task automatic answer_reset_sweep(int node, logic [8:0] address, logic [31:0] base);
    string seen;
    string pattern;
    pattern = "";
    for (int k = 0; k <= LAST_IN_WINDOW + 1; k++) begin
      seen = "?";
      answer_reset_round(node, address, base + 32'(k), k, seen);
      pattern = {pattern, seen};
    end
    results.push_back($sformatf("RESULT node %0d, ring reset in retry cycles 0 to %0d: %s", node,
                                LAST_IN_WINDOW + 1, pattern));
  endtask

  task automatic test_answer_reset();
    answer_reset_sweep(0, ADDRESS_LOG_LOST, 32'h7A00_0100);
    answer_reset_sweep(8, TILE_CAPTURES, 32'h0000_0C10);
  endtask

  // ===========================================================================
  // Test: core reset during a read of LOG_LOST
  // ===========================================================================

  // The core reset falls a quarter period after falling edge k of the first
  // pass, from before the node takes it to after the retry has returned.
  // Every third position resets the ring as well. The result line gives C
  // where the count was returned ahead of the reset and - where it was not.
  localparam int CORE_POSITIONS = 46;

  typedef struct {
    realtime     taken;
    logic        done;
    logic        lost;
    logic [31:0] data;
  } pass_t;

  task automatic core_reset_round(int k, logic with_ring, output int answered_before);
    pass_t       passes [$];
    pass_t       pass;
    logic [31:0] value;
    logic [31:0] data;
    realtime     reset_start;
    realtime     reset_end;
    int          first;
    int          packet;
    int          p;
    string       name;

    value = 32'h5C00_0000 + 32'(k) * 32'h0001_0001;
    name = $sformatf("core reset%s in cycle %0d of a LOG_LOST read", with_ring ? " and ring reset" : "",
                     k);
    answered_before = 0;
    u_ring.write(4'd0, ADDRESS_LOG_LOST, value);

    u_ring.send(u_ring.header_of(4'd0, 1'b0, ADDRESS_LOG_LOST), 32'hC0DE_0000, 1, 1'b0, first);
    fork
      begin
        packet = first;
        for (int tries = 0; tries < 40; tries++) begin
          if (tries > 0) begin
            ring_wait(tries == 1 ? RETRY_WAIT : 2);
            u_ring.send(u_ring.header_of(4'd0, 1'b0, ADDRESS_LOG_LOST), 32'hC0DE_0000, 1, 1'b0, packet);
          end
          p = packet % 256;
          wait_header(packet);
          pass.taken = $realtime - 0.001 + ring_period / 2.0;
          u_ring.await(packet);
          pass.done = u_ring.complete[p] && u_ring.answer_done[p];
          pass.lost = !u_ring.complete[p];
          pass.data = {u_ring.returned_word[p][1], u_ring.returned_word[p][2]};
          passes.push_back(pass);
          if (pass.done)
            break;
        end
      end
      begin
        wait_header(first);
        repeat (k) @(negedge ring_clk);
        #(ring_period / 4.0 * 1ns);
        reset_start = $realtime;
        fork
          core_reset(RESET_LENGTH);
          if (with_ring)
            ring_reset(RESET_LENGTH);
        join
        reset_end = $realtime;
      end
    join

    // Each pass is judged by when node 0 took its header. Packets on the
    // ring during a ring reset are lost.
    foreach (passes[j]) begin
      pass = passes[j];
      if (pass.lost) begin
        if (!with_ring)
          fail($sformatf("%s: pass %0d lost", name, j));
      end else if (pass.taken < reset_start) begin
        if (pass.done && j == 0)
          fail($sformatf("%s: first pass answered done", name));
        else if (pass.done && pass.data !== value)
          fail($sformatf("%s: answer ahead of the reset %h, %h expected", name, pass.data, value));
        answered_before += int'(pass.done);
      end else if (pass.taken < reset_end) begin
        if (pass.done)
          fail($sformatf("%s: pass %0d answered done with %h in core reset", name, j, pass.data));
      end else if (pass.done && pass.data !== 32'h0) begin
        fail($sformatf("%s: pass %0d after the reset answered done with %h, 0 expected", name, j,
                       pass.data));
      end
    end
    if (passes.size() == 0 || !passes[passes.size() - 1].done)
      fail($sformatf("%s: read never done", name));

    u_ring.read(4'd0, ADDRESS_LOG_LOST, data);
    if (data !== 32'h0)
      fail($sformatf("%s: LOG_LOST read %h after the reset, 0 expected", name, data));
  endtask

  task automatic test_core_reset_read();
    int    answered_before;
    string pattern;
    pattern = "";
    for (int k = 0; k < CORE_POSITIONS; k++) begin
      core_reset_round(k, k % 3 == 2, answered_before);
      pattern = {pattern, (answered_before > 0) ? "C" : "-"};
    end
    if (pattern[0] != "-" || pattern[CORE_POSITIONS - 1] != "C")
      fail("the reset positions do not reach from before the read to after its answer");
    results.push_back($sformatf("RESULT core reset in read cycles 0 to %0d: %s", CORE_POSITIONS - 1,
                                pattern));
  endtask

  // ===========================================================================
  // Test: ring write of LOG_LOST at a bank move
  // ===========================================================================

  // The active bank is empty and the other one full, so a burst of 256
  // records moves logging once, at the edge that writes the last of them,
  // and adds 256 two edges later. The write's header reaches node 0 one clk
  // cycle later in each round, so that the write crosses the edge of the
  // addition one cycle at a time.
  localparam int LOG_WRITE_EDGE = 11;
  localparam int LOST_DELAY     = 2;
  localparam int WRITE_OFFSETS  = 16;
  localparam int WRITE_LEAD     = 20;

  function automatic void log_status_check(string name, logic [31:0] status);
    logic [31:0] value;
    logic [31:0] care;
    logic [31:0] alternate;
    top_model.expect_read(4'd0, ADDRESS_LOG_STATUS, value, care, alternate);
    if (((status ^ value) & care) != 0 && ((status ^ alternate) & care) != 0)
      fail($sformatf("%s: LOG_STATUS %h, expected %h", name, status, value));
  endfunction

  // The result line gives each offset's outcome: K the written value plus
  // the move's 256, R the written value alone, ? neither.
  task automatic write_round(int offset, output bit early, output string seen);
    logic [31:0] held;
    logic [31:0] written;
    logic [31:0] data;
    realtime     start;
    realtime     addition;
    int          packet;
    string       name;

    name = $sformatf("write of LOG_LOST at offset %0d", offset);
    held = 32'h0000_4000 + 32'(offset);
    written = 32'h3100_0000 + 32'(offset) * 32'h0001_0000;
    u_ring.write(4'd0, ADDRESS_LOG_LOST, held);

    @(posedge clk);
    start = $realtime;
    script_idle(0, 2);
    script_idle(1, 2);
    logged_burst(LOG_DEPTH);
    addition = start + real'(2 + LOG_DEPTH + LOG_WRITE_EDGE + LOST_DELAY) * clk_period;

    // A quarter cycle off the clk edges, so that no crossing meets an edge
    fork
      begin
        ring_align(addition + (real'(offset - WRITE_LEAD) + 0.25) * clk_period);
        u_ring.send(u_ring.header_of(4'd0, 1'b1, ADDRESS_LOG_LOST), written, 1, 1'b0, packet);
        u_ring.await(packet);
        if (!u_ring.answer_done[packet % 256])
          fail($sformatf("%s: write not accepted", name));
      end
      wait_scripts();
    join
    wait_cycles(80);
    top_model.move_full_bank();

    u_ring.read(4'd0, ADDRESS_LOG_STATUS, data);
    log_status_check(name, data);
    u_ring.read(4'd0, ADDRESS_LOG_LOST, data);
    early = (data === written + 32'(LOG_DEPTH));
    seen = early ? "K" : (data === written) ? "R" : "?";
    if (!early && data !== written)
      fail($sformatf("%s: LOG_LOST %h after writing %h over %h at a move of %0d records", name,
                     data, written, held, LOG_DEPTH));
  endtask

  task automatic test_lost_write();
    bit          early [WRITE_OFFSETS];
    int          meeting;
    logic [31:0] data;
    string       seen;
    string       pattern;

    // Tiles 0 and 1 log every record
    for (int t = 0; t < 2; t++)
      configure_logging(t);
    u_ring.write(4'd1, TILE_CTRL, 32'h1);
    u_ring.write(4'd2, TILE_CTRL, 32'h1);
    u_ring.write(4'd0, ADDRESS_MERGE_HOLD, 32'h0);
    top_model.write(4'd0, ADDRESS_MERGE_HOLD, 32'h0);

    // History samples, then both banks filled in turn
    script_sample(0, tile_vector[0]);
    script_sample(1, tile_vector[1]);
    script_idle(0, 4);
    script_idle(1, 4);
    for (int fill = 0; fill < 2; fill++) begin
      logged_burst(LOG_DEPTH);
      wait_scripts();
      wait_cycles(80);
      top_model.move_full_bank();
    end
    u_ring.read(4'd0, ADDRESS_LOG_STATUS, data);
    log_status_check("after both banks filled", data);
    u_ring.read(4'd0, ADDRESS_LOG_LOST, data);
    if (data !== 32'(LOG_DEPTH))
      fail($sformatf("LOG_LOST %h after both banks filled, %h expected", data, LOG_DEPTH));

    // Writes before the addition's edge keep it, and writes at or after it
    // replace it
    pattern = "";
    for (int offset = 0; offset < WRITE_OFFSETS; offset++) begin
      write_round(offset, early[offset], seen);
      pattern = {pattern, seen};
    end
    meeting = -1;
    for (int offset = 0; offset < WRITE_OFFSETS; offset++)
      if (early[offset]) begin
        if (meeting != offset - 1)
          fail($sformatf("write at offset %0d kept the addition after offset %0d lost it", offset,
                         meeting + 1));
        meeting = offset;
      end
    if (meeting < 0 || meeting == WRITE_OFFSETS - 1)
      fail($sformatf("the %0d offsets do not reach across the addition's edge", WRITE_OFFSETS));
    results.push_back($sformatf("RESULT write offsets 0 to %0d: %s", WRITE_OFFSETS - 1, pattern));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    #1;
    u_ring.latency = RING_STAGES;
    u_ring.served_nodes = 16'h0FFF;

    fork
      u_jtag.assert_trst(100ns);
    join_none
    #100ns;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    u_jtag.idle(1);
    ring_wait(12);
    wait_cycles(20);

    case (test_name)
      "answer_reset":    test_answer_reset();
      "core_reset_read": test_core_reset_read();
      "lost_write":      test_lost_write();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(50);
    finish_run();
  end

endmodule
