// ---------------------------------------------------------------------------
// gavial_cdc_tb.sv    Top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gavial_cdc_tb;

  import gv_pkg::*;
  import gv_tile_model_pkg::*;
  import gv_top_model_pkg::*;

  // ===========================================================================
  // Settings, clocks and models
  // ===========================================================================

  localparam logic [8:0] TILE_CTRL       = 9'h000;
  localparam logic [8:0] TILE_FIFO_DROPS = 9'h001;
  localparam logic [8:0] TILE_SAMPLES    = 9'h002;
  localparam logic [8:0] TILE_SEED       = 9'h010;
  localparam logic [8:0] TILE_PROB       = 9'h040;
  localparam logic [8:0] TILE_SELECT     = 9'h080;
  localparam logic [8:0] TILE_SLOT       = 9'h100;

  localparam logic [3:0] TAP_IDCODE       = 4'b0001;
  localparam logic [3:0] TAP_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] TAP_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] TAP_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE          = 32'h10CD_C001;

  localparam int RECORD_LATENCY = 11;

  string        test_name;
  int           seed;
  real          clk_period;
  real          ring_period;
  real          time_limit_ns;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;

  gv_tile_model tile_model [8];
  gv_top_model  top_model;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.68;
    void'($urandom(seed));

    // The ring runs at its own 10 ns where the run gives activity for power
    // or tests the minimum reset length, and faster elsewhere.
    if (test_name == "workload" || test_name == "idle" || test_name == "partial"
        || test_name == "resets")
      ring_period = 10.0;
    else if (test_name == "tiles" || test_name == "registers")
      ring_period = 1.0;
    else
      ring_period = 2.0;
    time_limit_ns = 200000.0;

    for (int t = 0; t < 8; t++)
      tile_model[t] = new(3'(t));
    top_model = new();

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      forever #(ring_period / 2.0) ring_clk = ~ring_clk;
    join_none
  end

  // ===========================================================================
  // Design and hosts
  // ===========================================================================

  logic [767:0] smp_data = '0;
  logic [7:0]   smp_valid = '0;
  logic [7:0]   smp_ready;
  logic [63:0]  evt_data;
  logic         evt_valid;
  logic         evt_ready = 1'b1;
  logic         rst_n = 1'b0;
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
    .evt_ready      (evt_ready),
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
  // Errors, figures and the end of a run
  // ===========================================================================

  int    errors = 0;
  bit    finishing = 1'b0;
  string figures [$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic int total_errors();
    return errors + top_model.errors + u_ring.errors + u_jtag.errors;
  endfunction

  function automatic void figure(string name, string value);
    figures.push_back($sformatf("FIGURE %s %s", name, value));
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    foreach (figures[k])
      $display("%s", figures[k]);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", total_errors(), test_name);
    $finish;
  endtask

  initial begin : watchdog
    #1;
    #(time_limit_ns * 1ns);
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_run();
  end

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  // The tiles and registers runs draw from a generator of their own, so that
  // they repeat on every simulator and from every start state.

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [95:0] random96();
    return {random32(), random32(), random32()};
  endfunction

  // ===========================================================================
  // Stimulus state
  // ===========================================================================

  typedef enum int {
    STIM_IDLE,
    STIM_SCRIPT,
    STIM_LOAD,
    STIM_FIRE
  } stim_kind_t;

  typedef enum int {
    READY_ALWAYS,
    READY_STALL,
    READY_RANDOM
  } ready_kind_t;

  // Queues are wrapped in objects, because push and pop on an element of an
  // array of queues picked by a variable index are miscompiled by the
  // simulator.
  class sample_queue;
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

    function void clear();
      items.delete();
    endfunction
  endclass

  stim_kind_t  stim_kind      [8];
  sample_queue script         [8];
  logic [95:0] tile_vector    [8];
  logic [95:0] driven_vector  [8];

  logic [7:0]  gray_count     [8][8];
  int          load_period;
  int          load_phase     [8];
  longint      load_index     [8];

  int          fire_period;
  int          fire_phase     [8];
  int          fire_slots     [8];
  int          fire_next_slot [8];
  longint      fire_index     [8];

  ready_kind_t ready_kind = READY_ALWAYS;
  int          ready_percent = 50;

  initial begin
    // Bit 95 stays 1, so the records show which bit a select above 95 takes
    for (int t = 0; t < 8; t++) begin
      stim_kind[t] = STIM_IDLE;
      script[t] = new();
      tile_vector[t] = 96'd1 << 95;
      driven_vector[t] = '0;
      load_phase[t] = 0;
      load_index[t] = 0;
      fire_phase[t] = 0;
      fire_slots[t] = 1;
      fire_next_slot[t] = 0;
      fire_index[t] = 0;
      for (int s = 0; s < 8; s++)
        gray_count[t][s] = '0;
    end
    load_period = 8;
    fire_period = 8;
  end

  // ===========================================================================
  // Cycle loop
  // ===========================================================================
  // Outputs are read and inputs driven at the falling edge of clk, so the
  // values read were registered at the rising edge before, and a transfer
  // happens at the next rising edge (edge_index).

  longint      edge_index = 0;
  bit          started = 1'b0;
  int          core_low_cycles = 0;
  int          core_high_cycles = 0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b1;
  logic [63:0] last_data = '0;
  longint      accept_edge [8][256];
  longint      accepted_total = 0;
  longint      port_total = 0;
  longint      latency_max = 0;
  longint      latency_count = 0;
  bit          check_latency = 1'b0;

  function automatic bit record_check_on();
    return started && rst_n && core_high_cycles >= 2;
  endfunction

  always @(negedge clk) begin : cycle_loop
    logic [7:0]  ready_seen;
    logic        valid_seen;
    logic [63:0] data_seen;
    logic        ready_now;
    logic        valid_now;
    logic [95:0] data_now;
    logic        transfer;
    logic        enabled;
    logic [7:0]  number;

    edge_index++;
    ready_seen = smp_ready;
    valid_seen = evt_valid;
    data_seen = evt_data;
    if (!rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_high_cycles++;
      core_low_cycles = 0;
    end

    if (started)
      check_ports(ready_seen, valid_seen, data_seen);

    case (ready_kind)
      READY_ALWAYS: ready_now = 1'b1;
      READY_STALL:  ready_now = 1'b0;
      default:      ready_now = ($urandom_range(0, 99) < ready_percent);
    endcase
    evt_ready = ready_now;

    for (int t = 0; t < 8; t++) begin
      next_sample(t, valid_now, data_now);
      smp_valid[t] = valid_now;
      smp_data[96*t +: 96] = data_now;
      driven_vector[t] = data_now;

      transfer = valid_now && ready_seen[t] && rst_n && started;
      number = tile_model[t].samples[7:0];
      enabled = tile_model[t].enable;
      tile_model[t].step(transfer, data_now, 1'b1);
      if (transfer) begin
        accepted_total++;
        if (enabled)
          accept_edge[t][number] = edge_index;
      end
      if (tile_model[t].out_valid)
        top_model.push(t, tile_model[t].out_record, edge_index);
    end

    if (record_check_on() && valid_seen && ready_now) begin
      port_total++;
      if (top_model.mode != CHECK_STRICT)
        top_model.transfer(data_seen);
    end

    last_valid = valid_seen;
    last_ready = ready_now;
    last_data = data_seen;

    if (total_errors() > 60)
      finish_run();
  end

  function automatic void check_ports(logic [7:0] ready_seen, logic valid_seen,
                                      logic [63:0] data_seen);
    if (!rst_n) begin
      if (core_low_cycles >= 4 && ready_seen !== 8'h00)
        fail($sformatf("smp_ready %b in core reset", ready_seen));
      if (core_low_cycles >= 4 && valid_seen !== 1'b0)
        fail("evt_valid high in core reset");
      return;
    end
    if (core_high_cycles >= 12 && ready_seen !== 8'hFF)
      fail($sformatf("smp_ready %b out of reset", ready_seen));
    if (core_high_cycles < 2)
      return;

    if (last_valid && !last_ready && (valid_seen !== 1'b1 || data_seen !== last_data))
      fail($sformatf("record %h not held while evt_ready was 0 (now %b %h)", last_data, valid_seen,
                     data_seen));
    if (top_model.mode == CHECK_STRICT)
      top_model.cycle_check(edge_index, valid_seen, data_seen);
    measure_latency(valid_seen, data_seen);
  endfunction

  function automatic void measure_latency(logic valid_seen, logic [63:0] data_seen);
    longint latency;
    int     t;
    if (valid_seen !== 1'b1 || (last_valid && !last_ready) || data_seen[60])
      return;
    t = int'(data_seen[63:61]);
    latency = (edge_index - 1) - accept_edge[t][data_seen[39:32]];
    latency_count++;
    if (latency > latency_max)
      latency_max = latency;
    if (check_latency && latency != RECORD_LATENCY)
      fail($sformatf("record %h took %0d cycles", data_seen, latency));
  endfunction

  // ===========================================================================
  // Sample generators
  // ===========================================================================

  function automatic void next_sample(int t, output logic valid, output logic [95:0] data);
    logic [96:0] entry;
    valid = 1'b0;
    data = driven_vector[t];
    case (stim_kind[t])
      STIM_SCRIPT: begin
        if (script[t].size() > 0) begin
          entry = script[t].pop();
          valid = entry[96];
          data = entry[95:0];
        end
      end
      STIM_LOAD: begin
        valid = 1'b1;
        data = load_vector(t);
      end
      STIM_FIRE: begin
        valid = 1'b1;
        data = fire_vector(t);
      end
      default: ;
    endcase
  endfunction

  // Full load on the load configuration. Bus slots 0 to 7 each follow a Gray
  // counter that steps once a sample, and a step of two raises the only
  // record. Handshake slots 8 and 9 run four-phase cycles with two samples
  // between edges, and pulse slots 10 and 11 toggle every six samples, so
  // neither flags.
  function automatic logic [95:0] load_vector(int t);
    logic [95:0] vector;
    bit          fire;
    int          fire_slot;
    int          phase;
    int          noise;

    vector = tile_vector[t];
    fire = load_index[t] >= 4 && ((load_index[t] + load_phase[t]) % load_period) == 0;
    fire_slot = $urandom_range(0, 7);
    for (int s = 0; s < 8; s++) begin
      gray_count[t][s] += (fire && s == fire_slot) ? 8'd2 : 8'd1;
      vector[8*s +: 8] = gray_count[t][s] ^ (gray_count[t][s] >> 1);
    end

    for (int h = 0; h < 2; h++) begin
      phase = int'((load_index[t] + 3 * h + t) % 10);
      case (phase)
        0: vector[66 + 8*h +: 6] = 6'($urandom);
        2: vector[64 + 8*h] = 1'b1;
        4: vector[65 + 8*h] = 1'b1;
        6: vector[64 + 8*h] = 1'b0;
        8: vector[65 + 8*h] = 1'b0;
        default: ;
      endcase
      if ((load_index[t] + 2 * h + t) % 6 == 0)
        vector[80 + 8*h] = ~vector[80 + 8*h];
      noise = 81 + 8 * h + $urandom_range(0, 6);
      vector[noise] = ~vector[noise];
    end

    load_index[t]++;
    tile_vector[t] = vector;
    return vector;
  endfunction

  // Valid in every cycle on the small configuration, firing the slots in turn
  function automatic logic [95:0] fire_vector(int t);
    logic [95:0] vector;
    int          slot;
    vector = tile_vector[t];
    if (fire_index[t] >= 1 && ((fire_index[t] + fire_phase[t]) % fire_period) == 0) begin
      slot = fire_next_slot[t];
      fire_next_slot[t] = (slot + 1) % fire_slots[t];
      vector[2*slot] = ~vector[2*slot];
      vector[2*slot+1] = ~vector[2*slot+1];
    end
    fire_index[t]++;
    tile_vector[t] = vector;
    return vector;
  endfunction

  function automatic void start_load(int period, int phase_step);
    load_period = period;
    for (int t = 0; t < 8; t++) begin
      load_phase[t] = (period - (t * phase_step) % period) % period;
      load_index[t] = 0;
      tile_vector[t] = '0;
    end
  endfunction

  function automatic void start_fire(int t, int period, int phase, int slots);
    fire_period = period;
    fire_phase[t] = phase;
    fire_slots[t] = slots;
    fire_next_slot[t] = 0;
    fire_index[t] = 0;
    stim_kind[t] = STIM_FIRE;
  endfunction

  function automatic void stop_stimulus();
    for (int t = 0; t < 8; t++) begin
      stim_kind[t] = STIM_IDLE;
      script[t].clear();
    end
  endfunction

  // -- Scripts: one entry per cycle ----------------------------------------------

  function automatic void script_sample(int t, logic [95:0] data);
    script[t].push({1'b1, data});
    tile_vector[t] = data;
    stim_kind[t] = STIM_SCRIPT;
  endfunction

  function automatic void script_idle(int t, int cycles);
    for (int k = 0; k < cycles; k++)
      script[t].push({1'b0, tile_vector[t]});
    stim_kind[t] = STIM_SCRIPT;
  endfunction

  // Both bits of a slot change: two inputs in transition
  function automatic void script_fire(int t, int slot);
    logic [95:0] vector;
    vector = tile_vector[t];
    vector[2*slot] = ~vector[2*slot];
    vector[2*slot+1] = ~vector[2*slot+1];
    script_sample(t, vector);
  endfunction

  function automatic void script_fire_slots(int t, logic [3:0] slots);
    logic [95:0] vector;
    vector = tile_vector[t];
    for (int s = 0; s < 4; s++)
      if (slots[s]) begin
        vector[2*s] = ~vector[2*s];
        vector[2*s+1] = ~vector[2*s+1];
      end
    script_sample(t, vector);
  endfunction

  function automatic void script_flip(int t, int bit_index);
    logic [95:0] vector;
    vector = tile_vector[t];
    vector[bit_index] = ~vector[bit_index];
    script_sample(t, vector);
  endfunction

  // One bit of a slot changes: a Gray step, which raises nothing
  function automatic void script_step(int t, int slot);
    logic [95:0] vector;
    vector = tile_vector[t];
    vector[2*slot] = ~vector[2*slot];
    script_sample(t, vector);
  endfunction

  function automatic void script_align();
    int longest;
    longest = 0;
    for (int t = 0; t < 8; t++)
      if (script[t].size() > longest)
        longest = script[t].size();
    for (int t = 0; t < 8; t++)
      if (stim_kind[t] == STIM_SCRIPT)
        script_idle(t, longest - script[t].size());
  endfunction

  task automatic wait_scripts();
    bit busy;
    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int t = 0; t < 8; t++)
        if (script[t].size() > 0)
          busy = 1'b1;
    end while (busy);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit models_busy();
    for (int t = 0; t < 8; t++)
      if (tile_model[t].records_inside() > 0 || script[t].size() > 0)
        return 1'b1;
    return top_model.mode == CHECK_STRICT && !top_model.empty();
  endfunction

  // Waits for every record to leave, then closes the phase's accounting
  task automatic settle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40) begin
      @(posedge clk);
      waited++;
      if (models_busy() || evt_valid)
        quiet = 0;
      else
        quiet++;
      if (waited > 40000) begin
        fail("records still flowing after 40000 cycles");
        break;
      end
    end
    note($sformatf("settled after %0d cycles", waited));
    top_model.drain_check();
  endtask

  task automatic set_mode(check_mode_t mode, bit drops);
    top_model.set_mode(mode, drops);
  endtask

  // ===========================================================================
  // Ring access
  // ===========================================================================

  typedef struct {
    logic [3:0]  node;
    logic        write;
    logic [8:0]  address;
    logic [31:0] data;
  } access_t;

  class access_queue;
    access_t items [$];

    function void push(access_t access);
      items.push_back(access);
    endfunction

    function void push_front(access_t access);
      items.push_front(access);
    endfunction

    function access_t pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  access_t     batch [$];
  access_queue station_queue [9];

  initial
    for (int k = 0; k < 9; k++)
      station_queue[k] = new();

  function automatic void batch_write(int node, logic [8:0] address, logic [31:0] data);
    batch.push_back('{node: 4'(node), write: 1'b1, address: address, data: data});
  endfunction

  function automatic void batch_read(int node, logic [8:0] address);
    batch.push_back('{node: 4'(node), write: 1'b0, address: address, data: 32'h0});
  endfunction

  // Nodes 0 and 9 to 11 share the top's ring stage, so they take one access at a time
  function automatic int station(logic [3:0] node);
    return (node >= 4'd1 && node <= 4'd8) ? int'(node) : 0;
  endfunction

  function automatic void apply_write(logic [3:0] node, logic [8:0] address, logic [31:0] data);
    if (node >= 4'd1 && node <= 4'd8)
      tile_model[node - 1].write(address, data);
    else
      top_model.write(node, address, data);
  endfunction

  function automatic void expected_read(logic [3:0] node, logic [8:0] address,
                                        output logic [31:0] value, output logic [31:0] care,
                                        output logic [31:0] alternate);
    if (node >= 4'd1 && node <= 4'd8) begin
      value = tile_model[node - 1].read(address);
      care = '1;
      alternate = value;
    end else begin
      top_model.expect_read(node, address, value, care, alternate);
    end
  endfunction

  function automatic void compare_read(logic [3:0] node, logic [8:0] address, logic [31:0] data);
    logic [31:0] value;
    logic [31:0] care;
    logic [31:0] alternate;
    expected_read(node, address, value, care, alternate);
    if (((data ^ value) & care) != 0 && ((data ^ alternate) & care) != 0)
      fail($sformatf("node %0d address %h read %h, expected %h", node, address, data, value));
  endfunction

  // Sends the batch with one access in flight per station, retrying every
  // busy answer. A write reaches the models when its done flag returns, and
  // a read is compared with them when its data returns.
  task automatic ring_batch();
    access_t current [9];
    int      packet  [9];
    bit      waiting [9];
    int      tries   [9];
    int      remaining;
    int      turn;
    int      p;
    int      s;
    longint  spins;

    foreach (batch[k])
      station_queue[station(batch[k].node)].push(batch[k]);
    remaining = batch.size();
    note($sformatf("ring batch of %0d accesses", remaining));
    batch.delete();
    for (int k = 0; k < 9; k++) begin
      waiting[k] = 1'b0;
      tries[k] = 0;
    end
    turn = 0;
    spins = 0;

    while (remaining > 0) begin
      @(negedge ring_clk);
      spins++;
      if (spins % 5000 == 0)
        note($sformatf("ring batch: %0d left, %0d sent, %0d busy, %0d done, %0d in flight",
                       remaining, u_ring.next_packet, u_ring.busy_answers, u_ring.done_answers,
                       u_ring.in_flight.size()));
      if (spins > 400000) begin
        fail("ring batch never finished");
        return;
      end

      for (int k = 0; k < 9; k++) begin
        if (!waiting[k])
          continue;
        p = packet[k] % 256;
        if (!u_ring.complete[p] && !u_ring.lost[p])
          continue;
        waiting[k] = 1'b0;
        if (u_ring.complete[p] && u_ring.answer_done[p]) begin
          if (!current[k].write && tries[k] == 1)
            fail($sformatf("read of node %0d address %h returned data in its first pass",
                           current[k].node, current[k].address));
          tries[k] = 0;
          remaining--;
          if (current[k].write)
            apply_write(current[k].node, current[k].address, current[k].data);
          else
            compare_read(current[k].node, current[k].address,
                         {u_ring.returned_word[p][1], u_ring.returned_word[p][2]});
        end else if (tries[k] > 2000) begin
          fail($sformatf("node %0d address %h busy after %0d tries", current[k].node,
                         current[k].address, tries[k]));
          remaining--;
        end else begin
          station_queue[k].push_front(current[k]);
        end
      end

      if (u_ring.transmit_queue.size() <= 1) begin
        for (int k = 0; k < 9; k++) begin
          s = (turn + k) % 9;
          if (!waiting[s] && station_queue[s].size() > 0) begin
            current[s] = station_queue[s].pop();
            u_ring.send(u_ring.header_of(current[s].node, current[s].write, current[s].address),
                        current[s].write ? current[s].data : 32'hC0DE_0000, 1, 1'b0, packet[s]);
            waiting[s] = 1'b1;
            tries[s]++;
            turn = (s + 1) % 9;
            break;
          end
        end
      end
    end
  endtask

  task automatic ring_write(int node, logic [8:0] address, logic [31:0] data);
    batch_write(node, address, data);
    ring_batch();
  endtask

  task automatic ring_check(int node, logic [8:0] address);
    batch_read(node, address);
    ring_batch();
  endtask

  // One pass, with the flags of the returned header
  task automatic ring_pass(int node, logic write, logic [8:0] address, logic [31:0] data,
                           output logic done, output logic [31:0] answer);
    logic busy;
    logic lost;
    u_ring.exchange(u_ring.header_of(4'(node), write, address), data, done, busy, lost, answer);
    if (lost)
      fail($sformatf("packet to node %0d address %h lost", node, address));
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // -- Configurations ------------------------------------------------------------

  // Slot s of the small configuration watches bits 2s and 2s+1 as a bus of
  // two, and bit 95 (selected as 127) on its unused inputs 2 and 3. Bit 2 takes no injection, so slot 1 flags a known change beside an
  // unknown one, and on odd tiles bit 3 takes none either, so slot 1 sees
  // two known changes and flags nothing.
  function automatic void configure_small(int t, int slots);
    logic [31:0] probability;
    for (int k = 0; k < (2 * slots + 3) / 4; k++) begin
      for (int j = 0; j < 4; j++)
        probability[8*j +: 8] = 8'($urandom_range(1, 255));
      if (k == 0) begin
        probability[23:16] = 8'h00;
        if (t % 2 == 1)
          probability[31:24] = 8'h00;
      end
      batch_write(t + 1, TILE_PROB + 9'(k), probability);
    end
    for (int s = 0; s < slots; s++) begin
      batch_write(t + 1, TILE_SELECT + 9'(2 * s), {8'd127, 8'd127, 8'(2 * s + 1), 8'(2 * s)});
      batch_write(t + 1, TILE_SLOT + 9'(4 * s), 32'h0000_0304);
    end
  endfunction

  // Every slot armed and every bit injected, with slot s on bits 8s to 8s+7
  function automatic void configure_load(int t);
    logic [31:0] probability;
    logic [31:0] select;
    for (int k = 0; k < GENERATORS; k++) begin
      for (int j = 0; j < 4; j++)
        probability[8*j +: 8] = ($urandom_range(0, 7) == 0) ? 8'hFF : 8'($urandom_range(1, 254));
      batch_write(t + 1, TILE_PROB + 9'(k), probability);
    end
    // Bit 95 is selected as 127, which any value above 95 stands for
    for (int s = 0; s < SLOTS; s++)
      for (int h = 0; h < 2; h++) begin
        for (int j = 0; j < 4; j++)
          select[8*j +: 8] = 8'(8 * s + 4 * h + j);
        if (s == SLOTS - 1 && h == 1)
          select[31:24] = 8'd127;
        batch_write(t + 1, TILE_SELECT + 9'(2 * s + h), select);
      end
    for (int s = 0; s < SLOTS; s++) begin
      if (s < 8)
        batch_write(t + 1, TILE_SLOT + 9'(4 * s), 32'h0000_FF04);
      else if (s < 10)
        batch_write(t + 1, TILE_SLOT + 9'(4 * s), 32'h0000_FC05);
      else
        batch_write(t + 1, TILE_SLOT + 9'(4 * s), 32'h0004_FF06);
    end
  endfunction

  // Slot 2 is a handshake on bits 4 to 7 (request, acknowledge and two data
  // bits), slot 3 a pulse on bit 8 with a spacing of 4. Request and
  // acknowledge take no injection, so their rules fire on every draw.
  function automatic void configure_protocol(int t);
    batch_write(t + 1, TILE_PROB + 9'd1, {8'($urandom_range(1, 255)), 8'($urandom_range(1, 255)),
                                          16'h0000});
    batch_write(t + 1, TILE_PROB + 9'd2, 32'h0000_00FF);
    batch_write(t + 1, TILE_SELECT + 9'd4, {8'd7, 8'd6, 8'd5, 8'd4});
    batch_write(t + 1, TILE_SELECT + 9'd6, {8'd8, 8'd8, 8'd8, 8'd8});
    batch_write(t + 1, TILE_SLOT + 9'd8, 32'h0000_0C05);
    batch_write(t + 1, TILE_SLOT + 9'd12, 32'h0004_0006);
    tag_entry(t, 2, 1, 1'b1, 1'b1);
    tag_entry(t, 3, 1, 1'b1, 1'b1);
  endfunction

  function automatic void tag_entry(int t, int slot, int protocol_class, bit report, bit log);
    logic [7:0] entry;
    entry = {3'(t), 4'(slot), 1'(protocol_class)};
    batch_write(9, {entry, 1'b1}, {18'b0, log, report, 12'($urandom)});
  endfunction

  // Small configuration on the tiles of the mask, logged and reported, then released
  task automatic bring_up(logic [7:0] tiles, int slots);
    for (int t = 0; t < 8; t++)
      if (tiles[t]) begin
        configure_small(t, slots);
        for (int s = 0; s < slots; s++)
          tag_entry(t, s, 0, 1'b1, 1'b1);
      end
    ring_batch();
    for (int t = 0; t < 8; t++)
      if (tiles[t])
        batch_write(t + 1, TILE_CTRL, 32'h1);
    batch_write(0, ADDRESS_MERGE_HOLD, 32'h0);
    ring_batch();
    wait_cycles(20);
  endtask

  // ===========================================================================
  // Test access port
  // ===========================================================================

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    u_jtag.shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
  endtask

  task automatic tap_idcode();
    logic [63:0] out;
    u_jtag.shift_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE read %h", out[31:0]));
  endtask

  task automatic mbist_control(logic [3:0] value);
    logic [63:0] out;
    tap_instruction(TAP_MBIST_CTRL);
    u_jtag.shift_dr(4, {60'b0, value}, out);
  endtask

  task automatic mbist_status(output logic [4:0] status);
    logic [63:0] out;
    tap_instruction(TAP_MBIST_STATUS);
    u_jtag.shift_dr(8, 64'h0, out);
    status = out[4:0];
  endtask

  // Polls until the status bit reaches the value, within the limit in clk cycles
  task automatic mbist_wait(int bit_index, logic value, longint limit, output logic [4:0] status);
    longint start;
    start = edge_index;
    do
      mbist_status(status);
    while (status[bit_index] !== value && edge_index - start < limit);
    if (status[bit_index] !== value)
      fail($sformatf("MBIST_STATUS bit %0d not %b after %0d cycles (%b)", bit_index, value, limit,
                     status));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset(realtime length);
    rst_n = 1'b0;
    for (int t = 0; t < 8; t++)
      tile_model[t].reset();
    top_model.core_reset();
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(realtime length);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================

  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint accepted_start;
    longint port_start;
    realtime time_start;
    real    samples;
    real    events;

    for (int t = 0; t < 8; t++) begin
      configure_load(t);
      for (int s = 0; s < 8; s++)
        tag_entry(t, s, 0, 1'b1, 1'b1);
    end
    ring_batch();
    for (int t = 0; t < 8; t++)
      batch_write(t + 1, TILE_CTRL, 32'h1);
    batch_write(0, ADDRESS_MERGE_HOLD, 32'h0);
    ring_batch();
    wait_cycles(20);

    // Tile t fires in the cycles t modulo 8, so one record a cycle reaches the
    // merge and none waits for another.
    set_mode(CHECK_STRICT, 1'b0);
    start_load(8, 1);
    for (int t = 0; t < 8; t++)
      stim_kind[t] = STIM_LOAD;

    wait_cycles(200);
    window_start = edge_index;
    accepted_start = accepted_total;
    port_start = port_total;
    time_start = $realtime;
    wait_cycles(2000);
    window_end = edge_index;
    samples = real'(accepted_total - accepted_start) / real'(window_end - window_start);
    events = real'(port_total - port_start) / real'(window_end - window_start);
    figure("samples_per_cycle", $sformatf("%0.3f", samples));
    figure("events_per_cycle", $sformatf("%0.3f", events));
    figure("workload_start_ns", $sformatf("%0.1f", time_start));
    figure("workload_end_ns", $sformatf("%0.1f", $realtime));

    stop_stimulus();
    settle();
    if (samples < 8.0)
      fail($sformatf("%0.3f samples a cycle under full load", samples));
    if (events < 1.0)
      fail($sformatf("%0.3f records a cycle under full load", events));
  endtask

  // ===========================================================================
  // Test: latency
  // ===========================================================================

  task automatic test_latency();
    bring_up(8'hFF, 2);
    for (int t = 0; t < 8; t++)
      configure_protocol(t);
    ring_batch();
    set_mode(CHECK_STRICT, 1'b0);
    check_latency = 1'b1;

    // One tile at a time, after idle gaps of 100, 1, 2 and 8 cycles, then bursts
    for (int t = 0; t < 8; t++) begin
      script_sample(t, tile_vector[t]);
      script_idle(t, 100);
      script_fire(t, 0);
      script_idle(t, 1);
      script_fire(t, 1);
      script_idle(t, 2);
      script_fire(t, 0);
      script_idle(t, 8);
      script_fire(t, 1);
      script_idle(t, 3);
      script_step(t, 0);
      script_idle(t, 100);
      script_fire(t, 0);
      script_fire(t, 1);
      script_fire(t, 0);
      script_fire(t, 1);
      script_idle(t, 8);
      script_fire(t, 1);
      script_fire(t, 0);
      script_fire(t, 1);
      script_idle(t, 30);

      // Handshake: data changes while the request waits, the request falls
      // before its acknowledge, and rises again before the acknowledge fell
      script_flip(t, 4);
      script_idle(t, 12);
      script_flip(t, 6);
      script_idle(t, 12);
      script_flip(t, 4);
      script_idle(t, 12);
      script_flip(t, 5);
      script_idle(t, 12);
      script_flip(t, 4);
      script_idle(t, 12);
      script_flip(t, 5);
      script_idle(t, 12);
      script_flip(t, 4);
      script_idle(t, 12);

      // Pulse: two toggles in a row while unknown, then two samples apart
      script_flip(t, 8);
      script_flip(t, 8);
      script_idle(t, 12);
      script_sample(t, tile_vector[t]);
      script_flip(t, 8);
      script_idle(t, 30);
      wait_scripts();
    end

    // Every tile once, in consecutive cycles
    for (int t = 0; t < 8; t++) begin
      script_idle(t, t);
      script_fire(t, t % 2);
    end
    script_align();
    wait_scripts();
    settle();

    if (latency_count != top_model.port_records || latency_count < 100)
      fail($sformatf("%0d records seen, %0d expected", latency_count, top_model.port_records));
    figure("event_latency_cycles", $sformatf("%0d", latency_max));
  endtask

  // ===========================================================================
  // Test: ring
  // ===========================================================================

  // Two-pass reads: a hold is returned once and discarded by a read of another
  // address or by a write.
  task automatic held_reads(int node);
    logic        done;
    logic [31:0] answer;
    logic [8:0]  first;
    logic [8:0]  second;

    first = TILE_SEED;
    second = TILE_SEED + 9'd1;

    ring_pass(node, 1'b0, first, 32'h0, done, answer);
    if (done)
      fail("first pass of a read returned data");
    ring_wait(20);
    ring_pass(node, 1'b0, second, 32'h0, done, answer);
    if (done)
      fail("read of another address returned data at once");
    ring_wait(20);
    ring_pass(node, 1'b0, second, 32'h0, done, answer);
    if (!done)
      fail("retry of a held read not done");
    else
      compare_read(4'(node), second, answer);
    ring_pass(node, 1'b0, first, 32'h0, done, answer);
    if (done)
      fail("a hold discarded by another address returned data");
    ring_wait(20);
    ring_pass(node, 1'b0, first, 32'h0, done, answer);
    if (!done)
      fail("retry of a held read not done");
    else
      compare_read(4'(node), first, answer);
    ring_pass(node, 1'b0, first, 32'h0, done, answer);
    if (done)
      fail("a held word was returned twice");
    ring_wait(20);
    ring_pass(node, 1'b1, TILE_SEED + 9'd2, 32'h5A5A_0001, done, answer);
    if (!done)
      fail("write through a node with a held word not accepted");
    else
      apply_write(4'(node), TILE_SEED + 9'd2, 32'h5A5A_0001);
    ring_wait(20);
    ring_pass(node, 1'b0, TILE_SEED + 9'd2, 32'h0, done, answer);
    if (done)
      fail("a read of a register just written returned data at once");
    ring_pass(node, 1'b0, first, 32'h0, done, answer);
    if (done)
      fail("a hold discarded by a write returned data");
    ring_wait(20);
    ring_pass(node, 1'b0, first, 32'h0, done, answer);
    if (!done)
      fail("retry of a held read not done");
    else
      compare_read(4'(node), first, answer);
  endtask

  task automatic test_ring();
    logic [31:0] first_read [4];
    logic [31:0] after;
    int          packet;
    logic [7:0]  entry;

    // Node 0 after reset, writes to read-only and unlisted addresses
    for (int a = 0; a < 6; a++)
      batch_read(0, 9'(a));
    batch_read(0, 9'h1FF);
    batch_write(0, ADDRESS_ID, 32'h0);
    batch_write(0, ADDRESS_LOG_STATUS, 32'hFFFF_FFFF);
    batch_write(0, 9'h005, 32'hFFFF_FFFF);
    batch_write(0, ADDRESS_LOG_LOST, 32'h1234_5678);
    batch_write(0, ADDRESS_LOG_CTRL, 32'hFFFF_FFFE);
    batch_write(0, ADDRESS_MERGE_HOLD, 32'hFFFF_FFFE);
    for (int a = 0; a < 6; a++)
      batch_read(0, 9'(a));
    batch_write(0, ADDRESS_LOG_LOST, 32'h0);
    batch_write(0, ADDRESS_LOG_CTRL, 32'h0);
    batch_write(0, ADDRESS_MERGE_HOLD, 32'h1);
    batch_read(0, ADDRESS_MERGE_HOLD);
    batch_read(0, ADDRESS_LOG_LOST);
    ring_batch();

    // Tag table halves and the staging register
    batch_write(9, {8'h21, 1'b0}, 32'hDEAD_BEEF);
    batch_write(9, {8'h21, 1'b1}, 32'h0000_2ABC);
    batch_write(9, {8'h62, 1'b1}, 32'h0000_1123);
    batch_write(9, {8'hFE, 1'b0}, 32'h0123_4567);
    batch_write(9, {8'hFE, 1'b1}, 32'hFFFF_C765);
    batch_read(9, {8'h21, 1'b0});
    batch_read(9, {8'h21, 1'b1});
    batch_read(9, {8'h62, 1'b0});
    batch_read(9, {8'h62, 1'b1});
    batch_read(9, {8'hFE, 1'b0});
    batch_read(9, {8'hFE, 1'b1});
    batch_read(9, {8'h21, 1'b0});
    ring_batch();

    // Log banks take no writes
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 2; a++)
        u_ring.read(4'(10 + b), 9'(a), first_read[2 * b + a]);
      u_ring.write(4'(10 + b), 9'h000, 32'hA5A5_A5A5);
      u_ring.write(4'(10 + b), 9'h001, 32'h5A5A_5A5A);
      for (int a = 0; a < 2; a++) begin
        u_ring.read(4'(10 + b), 9'(a), after);
        if (after !== first_read[2 * b + a])
          fail($sformatf("log bank %0d word %0d changed by a write: %h to %h", b, a,
                         first_read[2 * b + a], after));
      end
    end

    // Every tile node
    for (int t = 0; t < 8; t++) begin
      batch_write(t + 1, TILE_SLOT + 9'd44, 32'hFFFF_FFFF);
      batch_write(t + 1, TILE_SELECT + 9'd11, 32'hFFFF_FFFF);
      batch_write(t + 1, TILE_SEED + 9'd3, 32'h0);
      batch_write(t + 1, TILE_SEED + 9'd4, 32'h1234_5678 ^ 32'(t));
      batch_write(t + 1, TILE_PROB + 9'd23, 32'h0102_03FF);
      batch_write(t + 1, 9'h003, 32'hFFFF_FFFF);
      // The low byte stays 0, because the record's sample number counts
      // from the core reset whatever SAMPLES holds
      batch_write(t + 1, TILE_SAMPLES, 32'h8000_0000 + (32'(t) << 8));
      batch_write(t + 1, TILE_FIFO_DROPS, 32'h0);
      batch_write(t + 1, TILE_SLOT + 9'(4 * t + 1), 32'h0001_FFFE);
      batch_write(t + 1, TILE_SLOT + 9'(4 * t + 2), 32'h0000_0101);
      batch_write(t + 1, TILE_SLOT + 9'(4 * t + 3), 32'hFFFF_7FFF);
      batch_read(t + 1, TILE_SAMPLES);
      batch_read(t + 1, TILE_FIFO_DROPS);
      batch_read(t + 1, TILE_SLOT + 9'(4 * t + 1));
      batch_read(t + 1, TILE_SLOT + 9'(4 * t + 2));
      batch_read(t + 1, TILE_SLOT + 9'(4 * t + 3));
      batch_read(t + 1, TILE_SLOT + 9'd44);
      batch_read(t + 1, TILE_SELECT + 9'd11);
      batch_read(t + 1, TILE_SEED + 9'd3);
      batch_read(t + 1, TILE_SEED + 9'd4);
      batch_read(t + 1, TILE_SEED + 9'd0);
      batch_read(t + 1, TILE_PROB + 9'd23);
      batch_read(t + 1, TILE_CTRL);
      batch_read(t + 1, TILE_SAMPLES);
      batch_read(t + 1, 9'h003);
      batch_read(t + 1, 9'h1FF);
      batch_write(t + 1, TILE_SLOT + 9'd44, 32'h0);
    end
    ring_batch();

    // Nodes 12 to 15 pass packets on unchanged
    for (int n = 12; n < 16; n++) begin
      u_ring.send(u_ring.header_of(4'(n), 1'(n % 2), 9'(n * 7)), 32'h1357_9BDF + 32'(n), 1, 1'b1,
                  packet);
      u_ring.await(packet);
    end

    held_reads(1);
    held_reads(8);

    // Tag SRAM shared between ring and merge. Six tiles fire in the cycles t
    // modulo 8 while node 9 is read and written, so ring accesses take cycles
    // that records need; none may be lost or mistagged.
    bring_up(8'h3F, 2);
    set_mode(CHECK_LOOSE, 1'b0);
    for (int t = 0; t < 6; t++)
      start_fire(t, 8, (8 - t) % 8, 2);
    wait_cycles(30);
    for (int k = 0; k < 24; k++) begin
      entry = {3'(k % 8), 4'(4 + k % 8), 1'b1};
      batch_write(9, {entry, 1'b1}, 32'($urandom));
      batch_read(9, {entry, 1'b1});
      batch_read(9, {8'h00, 1'b1});
    end
    ring_batch();
    stop_stimulus();
    settle();
    if (top_model.port_records < 100)
      fail($sformatf("only %0d records during the tag SRAM test", top_model.port_records));

    // Counters after the traffic, tile 0's capture counter saturated
    for (int t = 0; t < 6; t++) begin
      batch_read(t + 1, TILE_SAMPLES);
      for (int a = 1; a < 4; a++)
        batch_read(t + 1, TILE_SLOT + 9'(a));
    end

    // The log holds what the port sent
    batch_read(0, ADDRESS_LOG_STATUS);
    batch_read(0, ADDRESS_LOG_LOST);
    for (int a = 0; a < 6; a++)
      batch_read(10, 9'(a));
    ring_batch();
  endtask

  // ===========================================================================
  // Test: log
  // ===========================================================================

  // Tile 0 and tile 1 fire in alternate cycles, each slot in turn
  function automatic void alternate_fires(int pairs);
    for (int k = 0; k < pairs; k++) begin
      script_fire(0, k % 4);
      script_idle(0, 1);
      script_idle(1, 1);
      script_fire(1, k % 4);
    end
  endfunction

  task automatic read_log_words(int bank, int first, int count);
    for (int a = first; a < first + count; a++) begin
      batch_read(10 + bank, 9'(2 * a));
      batch_read(10 + bank, 9'(2 * a + 1));
    end
    ring_batch();
  endtask

  task automatic log_state();
    batch_read(0, ADDRESS_LOG_STATUS);
    batch_read(0, ADDRESS_LOG_LOST);
    batch_read(0, ADDRESS_LOG_CTRL);
    ring_batch();
  endtask

  task automatic test_log();
    configure_small(0, 4);
    configure_small(1, 4);
    tag_entry(0, 0, 0, 1'b1, 1'b1);
    tag_entry(0, 1, 0, 1'b0, 1'b1);
    tag_entry(0, 2, 0, 1'b1, 1'b0);
    tag_entry(0, 3, 0, 1'b0, 1'b0);
    for (int s = 0; s < 4; s++)
      tag_entry(1, s, 0, 1'b1, 1'b1);
    ring_batch();
    batch_write(1, TILE_CTRL, 32'h1);
    batch_write(2, TILE_CTRL, 32'h1);
    batch_write(0, ADDRESS_MERGE_HOLD, 32'h0);
    ring_batch();
    wait_cycles(20);
    set_mode(CHECK_STRICT, 1'b0);

    // Bank 0 fills and logging moves to bank 1 while bank 0 is read
    script_sample(0, tile_vector[0]);
    script_sample(1, tile_vector[1]);
    script_idle(0, 4);
    script_idle(1, 4);
    alternate_fires(220);
    wait_cycles(120);
    read_log_words(0, 10, 2);
    wait_scripts();
    settle();
    log_state();
    read_log_words(0, 254, 2);
    read_log_words(1, 0, 1);

    // Bank 0 held: bank 1 fills and wraps, counting what it overwrites
    ring_write(0, ADDRESS_LOG_CTRL, 32'h1);
    alternate_fires(210);
    read_log_words(0, 0, 2);
    read_log_words(0, 128, 1);
    read_log_words(0, 255, 1);
    read_log_words(1, 100, 2);
    wait_scripts();
    settle();
    log_state();
    read_log_words(1, 0, 2);
    read_log_words(1, 255, 1);

    // Release empties bank 0, and the next record moves logging there
    ring_write(0, ADDRESS_LOG_CTRL, 32'h0);
    log_state();
    alternate_fires(4);
    wait_scripts();
    settle();
    log_state();

    // Holding the active bank moves logging at once; LOG_LOST saturates
    ring_write(0, ADDRESS_LOG_LOST, 32'hFFFF_FF01);
    ring_write(0, ADDRESS_LOG_CTRL, 32'h1);
    log_state();
    read_log_words(0, 0, 6);
    alternate_fires(2);
    wait_scripts();
    settle();
    log_state();
    ring_write(0, ADDRESS_LOG_CTRL, 32'h0);
    ring_write(0, ADDRESS_LOG_LOST, 32'h0);
    log_state();
    read_log_words(1, 0, 3);

    // Two and three slots of one tile in the same sample leave in slot order
    for (int k = 0; k < 4; k++) begin
      script_fire_slots(1, (k % 2 == 0) ? 4'b1101 : 4'b1001);
      script_idle(1, 8);
    end

    // One slot in consecutive samples: the grant frees the pending register
    // for the next record
    for (int k = 0; k < 3; k++)
      script_fire(1, 0);
    script_idle(1, 8);
    script_align();
    for (int k = 0; k < 2; k++)
      script_fire(0, 1);

    // The same slots again in the next sample: the later ones find their
    // pending records still waiting and drop the new ones
    script_idle(1, 8);
    script_align();
    script_fire_slots(1, 4'b1101);
    script_fire_slots(1, 4'b1101);
    wait_scripts();
    settle();
    for (int s = 0; s < 4; s++)
      for (int a = 1; a < 4; a++)
        batch_read(2, TILE_SLOT + 9'(4 * s + a));
    batch_read(2, TILE_SAMPLES);
    batch_read(2, TILE_FIFO_DROPS);
    ring_batch();
    wait_scripts();
    settle();
    log_state();

    if (top_model.logged_records < 500)
      fail($sformatf("only %0d records logged", top_model.logged_records));
  endtask

  // ===========================================================================
  // Test: BIST
  // ===========================================================================

  task automatic test_bist();
    logic [63:0] out;
    logic [3:0]  captured;
    logic [4:0]  status;
    logic [31:0] data;
    longint      port_before;
    int          busy_before;

    // TAP: IDCODE after reset and by instruction, BYPASS by code and by default
    tap_idcode();
    tap_instruction(TAP_IDCODE);
    tap_idcode();
    tap_instruction(TAP_BYPASS);
    u_jtag.shift_dr(9, 64'h1B3, out);
    if (out[8:0] !== {8'hB3, 1'b0})
      fail($sformatf("BYPASS shifted %h", out[8:0]));
    tap_instruction(4'b0101);
    u_jtag.shift_dr(9, 64'h0CA, out);
    if (out[8:0] !== {8'hCA, 1'b0})
      fail($sformatf("unused instruction shifted %h", out[8:0]));
    mbist_status(status);
    if (status !== 5'b00000)
      fail($sformatf("MBIST_STATUS %b before any test", status));
    u_jtag.tap_reset();
    tap_idcode();
    tap_instruction(TAP_IDCODE);
    u_jtag.shift_dr_paused(32, 13, 64'h0, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE read %h across Pause-DR", out[31:0]));
    tap_instruction(TAP_BYPASS);
    u_jtag.shift_ir_paused(TAP_IDCODE, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b across Pause-IR", captured));
    u_jtag.empty_dr_scan();
    tap_idcode();

    // Records in both banks, bank 0 held and partly read
    bring_up(8'h03, 2);
    set_mode(CHECK_STRICT, 1'b0);
    script_sample(0, tile_vector[0]);
    script_sample(1, tile_vector[1]);
    for (int k = 0; k < 5; k++) begin
      script_fire(0, k % 2);
      script_idle(0, 1);
      script_idle(1, 1);
      script_fire(1, k % 2);
    end
    wait_scripts();
    settle();
    ring_write(0, ADDRESS_LOG_CTRL, 32'h1);
    for (int k = 0; k < 2; k++) begin
      script_fire(0, k % 2);
      script_idle(0, 1);
      script_idle(1, 1);
      script_fire(1, k % 2);
    end
    wait_scripts();
    settle();
    read_log_words(0, 0, 1);
    log_state();

    // BIST: no record leaves and node 9 answers busy until the end
    set_mode(CHECK_ORDER, 1'b0);
    port_before = port_total;
    mbist_control(4'b1111);
    mbist_wait(1, 1'b1, 2000, status);
    for (int k = 0; k < 3; k++) begin
      script_fire(0, k % 2);
      script_idle(0, 2);
    end
    script_fire(1, 0);
    busy_before = u_ring.busy_answers;
    u_ring.max_tries = 4000;
    u_ring.read(4'd9, 9'h001, data);
    u_ring.max_tries = 64;
    mbist_wait(1, 1'b0, 20000, status);
    if (status !== 5'b00001)
      fail($sformatf("MBIST_STATUS %b after a test of good SRAMs", status));
    if (u_ring.busy_answers - busy_before < 10)
      fail($sformatf("tag read answered after %0d busy passes during BIST",
                     u_ring.busy_answers - busy_before));
    top_model.bist_end();
    if (port_total != port_before)
      fail("records left during BIST");

    batch_read(0, ADDRESS_LOG_STATUS);
    ring_batch();
    u_ring.read(4'd0, ADDRESS_LOG_STATUS, data);
    top_model.learn_active(int'(data[31]));
    log_state();
    ring_check(0, ADDRESS_MERGE_HOLD);

    // The merge stays held until the host releases it
    wait_cycles(300);
    if (port_total != port_before)
      fail("records left before MERGE_HOLD was cleared");
    ring_write(0, ADDRESS_LOG_CTRL, 32'h0);
    for (int t = 0; t < 2; t++)
      for (int s = 0; s < 2; s++)
        tag_entry(t, s, 0, 1'b1, 1'b1);
    ring_batch();
    ring_write(0, ADDRESS_MERGE_HOLD, 32'h0);
    settle();
    if (port_total - port_before != 4)
      fail($sformatf("%0d records after the release, 4 expected", port_total - port_before));
    log_state();

    // A core reset with the start bit still set starts no second test
    core_reset(40ns);
    ring_check(0, ADDRESS_MERGE_HOLD);
    for (int k = 0; k < 4; k++) begin
      wait_cycles(200);
      mbist_status(status);
      if (status[1] !== 1'b0)
        fail("BIST started again after a core reset");
    end
    bring_up(8'h03, 2);
    set_mode(CHECK_STRICT, 1'b0);
    busy_before = u_ring.busy_answers;
    ring_check(9, {8'h00, 1'b1});
    if (u_ring.busy_answers - busy_before > 2)
      fail("tag table blocked after a core reset");
    script_sample(0, tile_vector[0]);
    script_idle(0, 3);
    script_fire(0, 0);
    script_idle(0, 3);
    script_fire(0, 1);
    wait_scripts();
    settle();

    // A core reset stops a running test, which does not start again
    mbist_control(4'b0000);
    mbist_control(4'b1111);
    mbist_wait(1, 1'b1, 2000, status);
    wait_cycles(200);
    top_model.bist_end();
    core_reset(40ns);
    mbist_wait(1, 1'b0, 200, status);
    for (int k = 0; k < 3; k++) begin
      wait_cycles(200);
      mbist_status(status);
      if (status[1] !== 1'b0)
        fail("BIST running again after a core reset stopped it");
    end
    ring_check(0, ADDRESS_MERGE_HOLD);
    log_state();
    bring_up(8'h03, 2);
    script_fire(0, 0);
    script_idle(0, 3);
    script_fire(0, 1);
    wait_scripts();
    settle();

    // Clearing the start bit stops a test
    mbist_control(4'b0000);
    mbist_control(4'b1111);
    mbist_wait(1, 1'b1, 2000, status);
    wait_cycles(300);
    mbist_control(4'b0000);
    mbist_wait(1, 1'b0, 2000, status);
    top_model.bist_end();
    u_ring.read(4'd0, ADDRESS_LOG_STATUS, data);
    top_model.learn_active(int'(data[31]));
    log_state();
    ring_check(0, ADDRESS_MERGE_HOLD);

    // jtag_trst_n stops a test and clears MBIST_CTRL
    mbist_control(4'b0011);
    mbist_wait(1, 1'b1, 2000, status);
    wait_cycles(300);
    u_jtag.assert_trst(40ns);
    u_jtag.idle(1);
    tap_idcode();
    mbist_wait(1, 1'b0, 2000, status);
    top_model.bist_end();
    busy_before = u_ring.busy_answers;
    for (int t = 0; t < 2; t++)
      for (int s = 0; s < 2; s++)
        tag_entry(t, s, 0, 1'b1, 1'b1);
    ring_batch();
    if (u_ring.busy_answers - busy_before > 4)
      fail("tag table still blocked after jtag_trst_n");
    ring_check(0, ADDRESS_MERGE_HOLD);
    ring_write(0, ADDRESS_MERGE_HOLD, 32'h0);
    u_ring.read(4'd0, ADDRESS_LOG_STATUS, data);
    top_model.learn_active(int'(data[31]));
    log_state();
    script_fire(0, 0);
    script_idle(0, 3);
    script_fire(0, 1);
    wait_scripts();
    settle();
    read_log_words(int'(data[31]), 0, 2);

    // BIST under full load on each SRAM in turn. Bank 0 is held, so logging
    // stays in bank 1.
    mbist_control(4'b0000);
    u_ring.read(4'd0, ADDRESS_LOG_STATUS, data);
    top_model.learn_active(int'(data[31]));
    for (int t = 0; t < 8; t++) begin
      configure_load(t);
      for (int s = 0; s < 8; s++)
        tag_entry(t, s, 0, 1'b1, 1'b1);
    end
    ring_batch();
    for (int t = 0; t < 8; t++)
      batch_write(t + 1, TILE_CTRL, 32'h1);
    batch_write(0, ADDRESS_LOG_CTRL, 32'h1);
    batch_write(0, ADDRESS_MERGE_HOLD, 32'h0);
    ring_batch();
    wait_cycles(20);

    // The load pattern goes on from where it stopped, because a restart
    // would break the four-phase cycles of the handshake slots.
    start_load(8, 1);
    for (int sram = 0; sram < 3; sram++)
      bist_under_load(sram);
  endtask

  // One test of one SRAM under full load, with a stuck bit planted in it, so
  // that its fail bit alone is set. Bank 1 is full and wrapping when the
  // test starts, and a ring read of it keeps a record in the log's delay
  // register. The records in the pipeline at the start are dropped and
  // counted in LOG_LOST. Those that wait at the links when the test ends
  // must stay there until the tags are reloaded and MERGE_HOLD is cleared,
  // and then carry the new tags.
  task automatic bist_under_load(int sram);
    logic [63:0] out;
    logic [4:0]  status;
    logic [4:0]  expected;
    logic [3:0]  control;
    logic [31:0] data;
    logic        done;
    longint      port_start;
    longint      port_held;
    string       name;

    name = (sram == 0) ? "the tag SRAM" : $sformatf("log bank %0d", sram - 1);
    control = {3'(1 << sram), 1'b1};
    expected = 5'b00001 | (5'b00100 << sram);

    set_mode(CHECK_LOOSE, 1'b1);
    port_start = port_total;
    for (int t = 0; t < 8; t++)
      stim_kind[t] = STIM_LOAD;
    wait_cycles(300);
    tap_instruction(TAP_MBIST_CTRL);
    ring_pass(11, 1'b0, {8'd200, 1'b0}, 32'h0, done, data);
    u_jtag.shift_dr(4, {60'b0, control}, out);
    mbist_wait(1, 1'b1, 2000, status);
    port_held = port_total;
    if (port_held - port_start < 400)
      fail($sformatf("only %0d records under load before the test of %s", port_held - port_start,
                     name));

    // The stuck bit is planted only while the test runs
    stop_stimulus();
    fakeram_fault::enable = 1'b1;
    mbist_wait(1, 1'b0, 20000, status);
    fakeram_fault::enable = 1'b0;
    if (status !== expected)
      fail($sformatf("MBIST_STATUS %b after the test of %s, %b expected", status, name, expected));
    top_model.bist_end(sram == 0);

    // Both banks emptied and counted, merge held
    wait_cycles(300);
    u_ring.read(4'd0, ADDRESS_LOG_STATUS, data);
    if (data[8:0] != 9'd0 || data[24:16] != 9'd0)
      fail($sformatf("LOG_STATUS %h after the test of %s: records logged after both banks were emptied",
                     data, name));
    top_model.learn_active(int'(data[31]));
    ring_check(0, ADDRESS_LOG_LOST);
    ring_check(0, ADDRESS_MERGE_HOLD);

    // New crossing identifiers for every entry in use after the tag SRAM's
    // test, and for one tile after a log bank's
    for (int t = 0; t < 8; t++)
      if (sram == 0 || t == 3 * sram - 2)
        for (int s = 0; s < 8; s++)
          tag_entry(t, s, 0, 1'b1, 1'b1);
    ring_batch();
    if (port_total != port_held)
      fail($sformatf("%0d records left after the test of %s started, before MERGE_HOLD was cleared",
                     port_total - port_held, name));
    ring_write(0, ADDRESS_MERGE_HOLD, 32'h0);
    settle();
    if (port_total - port_held < 64)
      fail($sformatf("only %0d records left the links and tiles after the test of %s",
                     port_total - port_held, name));
    log_state();
    read_log_words(top_model.active, 0, 2);
    mbist_control(4'b0000);
  endtask

  // ===========================================================================
  // Test: resets
  // ===========================================================================

  task automatic two_tile_traffic();
    set_mode(CHECK_STRICT, 1'b0);
    start_fire(0, 8, 0, 1);
    start_fire(5, 8, 4, 1);
  endtask

  task automatic test_resets();
    logic        done;
    logic [31:0] answer;
    logic [31:0] data;
    longint      port_before;

    bring_up(8'h21, 1);
    two_tile_traffic();
    wait_cycles(300);

    // Core reset alone, at its minimum length, in traffic, with records
    // waiting in the FIFOs behind a stalled port
    stop_stimulus();
    settle();
    set_mode(CHECK_LOOSE, 1'b1);
    start_fire(0, 2, 0, 1);
    start_fire(5, 2, 1, 1);
    ready_kind = READY_STALL;
    wait_cycles(100);
    core_reset(40ns);
    ready_kind = READY_ALWAYS;
    set_mode(CHECK_STRICT, 1'b0);
    ring_check(0, ADDRESS_MERGE_HOLD);
    ring_check(1, TILE_CTRL);
    stop_stimulus();

    // After the reset the merge is held, and link 0 goes first
    for (int t = 0; t < 8; t++)
      if (t == 0 || t == 5) begin
        configure_small(t, 1);
        tag_entry(t, 0, 0, 1'b1, 1'b1);
      end
    ring_batch();
    batch_write(1, TILE_CTRL, 32'h1);
    batch_write(6, TILE_CTRL, 32'h1);
    ring_batch();
    set_mode(CHECK_ORDER, 1'b0);
    port_before = port_total;
    for (int k = 0; k < 4; k++) begin
      script_fire(5, 0);
      script_idle(5, 2);
      script_fire(0, 0);
      script_idle(0, 2);
    end
    wait_scripts();
    wait_cycles(100);
    if (port_total != port_before)
      fail("records left while MERGE_HOLD was 1 after a core reset");
    ring_write(0, ADDRESS_MERGE_HOLD, 32'h0);
    settle();
    if (port_total - port_before != 6)
      fail($sformatf("%0d records after the release, 6 expected", port_total - port_before));

    // Ring reset alone, with a write under way, while records flow
    two_tile_traffic();
    fork
      ring_write(2, TILE_SLOT + 9'd12, 32'h0000_0100);
      begin
        ring_wait(4);
        ring_reset(40ns);
      end
    join
    ring_check(2, TILE_SLOT + 9'd12);
    ring_check(0, ADDRESS_ID);

    // Test reset alone, and the TAP used in the first cycle after it
    u_jtag.assert_trst(40ns);
    u_jtag.idle(1);
    tap_idcode();
    wait_cycles(200);
    stop_stimulus();
    settle();

    // All three at once, at their minimum length
    two_tile_traffic();
    wait_cycles(200);
    fork
      core_reset(40ns);
      ring_reset(40ns);
      u_jtag.assert_trst(40ns);
    join
    stop_stimulus();
    u_jtag.idle(1);
    tap_idcode();
    ring_check(0, ADDRESS_MERGE_HOLD);
    ring_check(0, ADDRESS_ID);
    ring_check(6, TILE_CTRL);

    // Core reset during a ring read: the read is abandoned and the ring stays usable
    bring_up(8'h01, 1);
    set_mode(CHECK_STRICT, 1'b0);
    start_fire(0, 4, 0, 1);
    wait_cycles(100);
    fork
      u_ring.read(4'd1, TILE_SAMPLES, data);
      begin
        ring_wait(3);
        core_reset(40ns);
      end
    join
    stop_stimulus();
    if (data !== 32'h0)
      fail($sformatf("SAMPLES read %h across a core reset, 0 expected", data));

    // Long core reset: every access is busy, and a refused write is not made
    fork
      core_reset(400ns);
      begin
        ring_wait(6);
        ring_pass(0, 1'b0, ADDRESS_ID, 32'h0, done, answer);
        if (done)
          fail("node 0 answered in core reset");
        ring_pass(3, 1'b1, TILE_CTRL, 32'h1, done, answer);
        if (done)
          fail("tile 1 took a write in core reset");
      end
    join
    ring_check(3, TILE_CTRL);
    ring_check(0, ADDRESS_MERGE_HOLD);
    ring_check(0, ADDRESS_ID);

    crossing_sweep();
  endtask

  // -- Resets across the BIST crossings ------------------------------------------

  localparam realtime    RESET_LENGTH  = 40ns;
  localparam real        TCK_PERIOD_NS = 10.0;
  localparam logic [8:0] SWEEP_ENTRY   = {8'h5A, 1'b1};

  // MBIST_CTRL is written at the falling edge of jtag_tck in Update-DR. The
  // clk side starts the test at the third clk edge after it, and the running
  // bit has passed both synchronizer flops on jtag_tck 1.5 periods after it.
  // The reset is placed 1 ps after the update (cycle 0) or after the clk
  // edge that opens the cycle, so that no reset edge meets an edge of any
  // clock.
  task automatic crossing_sweep();
    int cycles;
    cycles = int'($ceil(1.5 * TCK_PERIOD_NS / clk_period)) + 1;

    // jtag_trst_n alone. A test that was started and stopped holds the
    // merge, so tile 0's record after each reset shows whether the start
    // was seen. No SRAM is selected, so the tag table stays intact and the
    // merge is released without reloading it. The record is not logged,
    // because the active bank is not known after a test.
    configure_small(0, 1);
    tag_entry(0, 0, 0, 1'b1, 1'b0);
    ring_batch();
    batch_write(1, TILE_CTRL, 32'h1);
    batch_write(0, ADDRESS_MERGE_HOLD, 32'h0);
    ring_batch();
    set_mode(CHECK_ORDER, 1'b0);
    script_sample(0, tile_vector[0]);
    wait_scripts();
    tap_instruction(TAP_MBIST_CTRL);
    for (int d = 0; d < cycles; d++)
      crossing_reset(1'b0, 1'b1, d);
    settle();

    // rst_n alone and both together
    for (int d = 0; d < cycles; d++) begin
      crossing_reset(1'b1, 1'b0, d);
      crossing_reset(1'b1, 1'b1, d);
    end
    ring_check(9, SWEEP_ENTRY);
    ring_check(0, ADDRESS_MERGE_HOLD);
  endtask

  task automatic crossing_reset(bit core, bit test, int cycles);
    logic [63:0] out;
    string       name;

    name = $sformatf("%s in cycle %0d of the start",
                     (core && test) ? "rst_n and jtag_trst_n" : core ? "rst_n" : "jtag_trst_n", cycles);

    // Start bit, no SRAM selected
    u_jtag.shift_dr_to_update(4, 64'h1, out);
    if (out[3:0] !== 4'b0000)
      fail($sformatf("MBIST_CTRL read %b before %s, 0000 expected", out[3:0], name));
    fork
      u_jtag.idle(1);
      begin
        @(negedge jtag_tck);
        repeat (cycles) @(posedge clk);
        #1ps;
        fork
          if (core) core_reset(RESET_LENGTH);
          if (test) u_jtag.assert_trst(RESET_LENGTH);
        join
      end
    join

    // First accesses after the release. The status is read after a core
    // reset. After jtag_trst_n alone the record probe shows that the test
    // stopped, and the first instruction is the next start's.
    fork
      begin
        if (test)
          u_jtag.leave_reset();
        if (core) begin
          tap_instruction(TAP_MBIST_STATUS);
          u_jtag.shift_dr(2, 64'h0, out);
          if (out[1:0] !== 2'b00)
            fail($sformatf("MBIST_STATUS done and running %b after %s", out[1:0], name));
        end
        tap_instruction(TAP_MBIST_CTRL);
        if (!test) begin
          u_jtag.shift_dr(4, 64'h0, out);
          if (out[3:0] !== 4'b0001)
            fail($sformatf("MBIST_CTRL read %b after %s, 0001 expected", out[3:0], name));
        end
      end
      if (core) first_ring_write(name);
      if (core) ready_rise(name);
      if (!core) start_probe(cycles);
    join
  endtask

  // The node's synchronizer of rst_n passes the release at the second
  // ring_clk edge, so the header is placed at the third.
  task automatic first_ring_write(string name);
    logic [31:0] value;
    int          packet;
    int          p;
    value = 32'($urandom);
    repeat (2) @(posedge ring_clk);
    u_ring.send(u_ring.header_of(4'd9, 1'b1, SWEEP_ENTRY), value, 1, 1'b0, packet);
    u_ring.await(packet);
    p = packet % 256;
    if (!u_ring.answer_done[p])
      fail($sformatf("tag table write in the first ring cycle after %s refused", name));
    else
      apply_write(4'd9, SWEEP_ENTRY, value);
  endtask

  task automatic ready_rise(string name);
    @(posedge clk);
    #1ps;
    if (smp_ready !== 8'h00)
      fail($sformatf("smp_ready %b at the first clk edge after %s", smp_ready, name));
    @(posedge clk);
    #1ps;
    if (smp_ready !== 8'hFF)
      fail($sformatf("smp_ready %b after the second clk edge after %s", smp_ready, name));
  endtask

  // Two clk edges with the start bit high start the test for certain, and
  // jtag_trst_n then stops it. With fewer the start may or may not be seen.
  task automatic start_probe(int cycles);
    longint port_before;
    bit     started;
    port_before = port_total;
    script_fire(0, 0);
    wait_scripts();
    wait_cycles(2 * RECORD_LATENCY);
    started = (port_total == port_before);
    if (cycles >= 2 && !started)
      fail($sformatf("jtag_trst_n in cycle %0d of the start: the record passed, so no test ran",
                     cycles));
    if (started) begin
      top_model.bist_end(1'b0);
      ring_write(0, ADDRESS_MERGE_HOLD, 32'h0);
      wait_cycles(2 * RECORD_LATENCY);
      if (port_total == port_before)
        fail($sformatf("jtag_trst_n in cycle %0d of the start: the record stayed after the release",
                       cycles));
    end
  endtask

  // ===========================================================================
  // Test: stall
  // ===========================================================================

  task automatic test_stall();
    bring_up(8'hFF, 4);
    set_mode(CHECK_LOOSE, 1'b1);
    top_model.reserve_check = 1'b1;
    for (int t = 0; t < 8; t++)
      start_fire(t, 3, $urandom_range(0, 2), 4);

    // Overload with the port open, a long stall, then a random stall
    ready_kind = READY_ALWAYS;
    wait_cycles(300);
    ready_kind = READY_STALL;
    wait_cycles(600);
    ready_kind = READY_RANDOM;
    ready_percent = 40;
    wait_cycles(400);
    ready_kind = READY_ALWAYS;
    stop_stimulus();
    top_model.reserve_check = 1'b0;
    settle();
    if (top_model.overflow_records < 8)
      fail($sformatf("only %0d overflow records under overload", top_model.overflow_records));

    // Every drop was reported, and no pending record was overwritten
    for (int t = 0; t < 8; t++) begin
      batch_read(t + 1, TILE_FIFO_DROPS);
      batch_read(t + 1, TILE_SAMPLES);
      for (int s = 0; s < 4; s++) begin
        batch_read(t + 1, TILE_SLOT + 9'(4 * s + 2));
        batch_read(t + 1, TILE_SLOT + 9'(4 * s + 3));
      end
    end
    batch_read(0, ADDRESS_LOG_STATUS);
    batch_read(0, ADDRESS_LOG_LOST);
    ring_batch();
  endtask

  // ===========================================================================
  // Test: enable
  // ===========================================================================

  task automatic test_enable();
    longint port_before;

    bring_up(8'h24, 2);
    set_mode(CHECK_STRICT, 1'b0);
    script_sample(2, tile_vector[2]);
    script_sample(5, tile_vector[5]);
    script_idle(2, 3);
    script_fire(2, 0);
    script_idle(5, 5);
    script_fire(5, 1);
    wait_scripts();
    settle();

    // Disable tile 2 with records in its queue and at the top, stalled at the port
    set_mode(CHECK_LOOSE, 1'b0);
    port_before = port_total;
    ready_kind = READY_STALL;
    for (int k = 0; k < 6; k++)
      script_fire(2, k % 2);
    script_idle(5, 2);
    for (int k = 0; k < 3; k++) begin
      script_fire(5, 0);
      script_idle(5, 1);
    end
    wait_scripts();
    wait_cycles(30);
    ring_write(3, TILE_CTRL, 32'h0);
    wait_cycles(50);

    // Vectors offered to the disabled tile are taken and dropped
    for (int k = 0; k < 6; k++) begin
      script_fire(2, k % 2);
      script_idle(2, 1);
    end
    wait_scripts();
    wait_cycles(50);
    ready_kind = READY_ALWAYS;
    settle();
    if (port_total - port_before != 9)
      fail($sformatf("%0d records left the stalled tiles, 9 expected", port_total - port_before));

    // Re-enabled: the first sample is history, even though two bits changed
    ring_write(3, TILE_CTRL, 32'h1);
    wait_cycles(20);
    set_mode(CHECK_STRICT, 1'b0);
    script_fire(2, 0);
    script_idle(2, 3);
    script_fire(2, 1);
    script_idle(2, 3);
    script_fire(2, 0);
    wait_scripts();
    settle();

    // A single record in the output register when the tile is disabled
    set_mode(CHECK_LOOSE, 1'b0);
    port_before = port_total;
    ready_kind = READY_STALL;
    script_fire(2, 1);
    wait_scripts();
    wait_cycles(20);
    ring_write(3, TILE_CTRL, 32'h0);
    wait_cycles(40);
    ready_kind = READY_ALWAYS;
    settle();
    if (port_total - port_before != 1)
      fail($sformatf("%0d records from one in the output register", port_total - port_before));

    batch_read(3, TILE_SAMPLES);
    batch_read(3, TILE_CTRL);
    batch_read(3, TILE_SLOT + 9'd1);
    batch_read(3, TILE_SLOT + 9'd2);
    batch_read(3, TILE_SLOT + 9'd6);
    batch_read(3, TILE_FIFO_DROPS);
    ring_batch();
  endtask

  // ===========================================================================
  // Test: idle
  // ===========================================================================

  task automatic test_idle();
    realtime idle_start;

    bring_up(8'h01, 1);
    for (int t = 1; t < 8; t++)
      batch_write(t + 1, TILE_CTRL, 32'h1);
    ring_batch();
    set_mode(CHECK_STRICT, 1'b0);
    script_sample(0, tile_vector[0]);
    script_idle(0, 3);
    script_step(0, 0);
    wait_scripts();
    settle();

    // Every valid low with the ring clock running
    idle_start = $realtime;
    wait_cycles(3000);
    figure("idle_start_ns", $sformatf("%0.1f", idle_start));
    figure("idle_end_ns", $sformatf("%0.1f", $realtime));

    script_fire(0, 0);
    wait_scripts();
    settle();
    if (top_model.port_records != 1 || top_model.logged_records != 1)
      fail("the record after the idle window was lost");
    log_state();
    read_log_words(0, 0, 1);
  endtask

  // ===========================================================================
  // Test: partial
  // ===========================================================================

  task automatic test_partial();
    realtime start;

    for (int t = 0; t < 8; t++)
      if (t == 0 || t == 5) begin
        configure_load(t);
        for (int s = 0; s < 8; s++)
          tag_entry(t, s, 0, 1'b1, 1'b1);
      end
    ring_batch();
    batch_write(1, TILE_CTRL, 32'h1);
    batch_write(6, TILE_CTRL, 32'h1);
    batch_write(0, ADDRESS_MERGE_HOLD, 32'h0);
    ring_batch();
    wait_cycles(20);

    set_mode(CHECK_STRICT, 1'b0);
    start_load(8, 1);
    stim_kind[0] = STIM_LOAD;
    stim_kind[5] = STIM_LOAD;
    wait_cycles(200);
    start = $realtime;
    wait_cycles(2000);
    figure("partial_start_ns", $sformatf("%0.1f", start));
    figure("partial_end_ns", $sformatf("%0.1f", $realtime));
    stop_stimulus();
    settle();
    if (top_model.port_records < 450)
      fail($sformatf("only %0d records under partial load", top_model.port_records));
  endtask

  // ===========================================================================
  // Test: tiles
  // ===========================================================================

  localparam int SWEEP_ROUNDS = 25;
  localparam int SWEEP_FRAMES = 6;
  localparam int FRAME_CYCLES = 8 * SLOTS;

  // Seeds and probabilities of the rounds that set each draw against its
  // probability: 255 against 255, then 0x55 against 0x55 and 0x54
  function automatic bit draw_round(int round);
    return round >= 8 && round <= 10;
  endfunction

  // Input i = 8s + j reads one bit, and every round is a permutation of the
  // 96 bits. In rounds 0 to 23 each input meets every group of four bits
  // once, at a place in the group that moves with the round, and round 24
  // uses values above 95.
  function automatic logic [6:0] sweep_select(int round, int s, int j);
    int i;
    i = 8 * s + j;
    if (round >= 24)
      return 7'(96 + random_below(32));
    return 7'(4 * ((i / 4 + round) % 24) + (i + round) % 4);
  endfunction

  function automatic logic [31:0] sweep_slot(int round);
    logic [1:0] protocol;
    logic       arm;
    logic [7:0] mask;
    logic [7:0] spacing;
    int         choice;

    if (draw_round(round))
      return {16'h0000, 8'hFF, 5'b00000, 1'b1, (random_below(2) == 0) ? 2'd3 : PROTOCOL_BUS};
    choice = random_below(20);
    if (choice < 8)
      protocol = PROTOCOL_BUS;
    else if (choice < 10)
      protocol = 2'd3;
    else if (choice < 15)
      protocol = PROTOCOL_HANDSHAKE;
    else
      protocol = PROTOCOL_PULSE;
    arm = (random_below(10) != 0);
    mask = (random_below(2) == 0) ? 8'hFF : 8'(random32());
    spacing = (random_below(6) == 0) ? 8'hFF : 8'(random_below(12));
    // Unused bits carry noise, which the tile must ignore
    return {8'(random32()), spacing, mask, 5'(random32()), arm, protocol};
  endfunction

  // One-hot values in every position first, then mixed values with 0 and 255
  function automatic logic [7:0] sweep_probability(int round, int bit_index);
    if (round < 8)
      return 8'h01 << ((bit_index + round) % 8);
    if (round == 8)
      return 8'hFF;
    if (round < 11)
      return 8'h55;
    case (random_below(8))
      0, 1:    return 8'h00;
      2:       return 8'hFF;
      3:       return 8'hFF ^ (8'h01 << random_below(8));
      4:       return 8'h01;
      default: return 8'(random32());
    endcase
  endfunction

  function automatic logic [31:0] sweep_seed(int round, int t, int g);
    case (round)
      8:       return 32'hFFFF_FFFF;
      9:       return 32'h5555_5555;
      10:      return 32'h5454_5454;
      default: return (g == 3 * t) ? 32'h0 : random32();
    endcase
  endfunction

  function automatic void configure_sweep(int round);
    logic [31:0] word;
    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < SLOTS; s++)
        for (int h = 0; h < 2; h++) begin
          word = random32();
          for (int j = 0; j < 4; j++)
            word[8*j +: 7] = sweep_select(round, s, 4 * h + j);
          batch_write(t + 1, TILE_SELECT + 9'(2 * s + h), word);
        end
      for (int s = 0; s < SLOTS; s++)
        batch_write(t + 1, TILE_SLOT + 9'(4 * s), sweep_slot(round));
      if (round <= 11 || round % 3 == 0)
        for (int k = 0; k < GENERATORS; k++) begin
          for (int j = 0; j < 4; j++)
            word[8*j +: 8] = sweep_probability(round, 4 * k + j);
          batch_write(t + 1, TILE_PROB + 9'(k), word);
        end
      if (round >= 8 && round <= 11)
        for (int g = 0; g < GENERATORS; g++)
          batch_write(t + 1, TILE_SEED + 9'(g), sweep_seed(round, t, g));
      // The next sample after a new enable is a history sample
      if (round % 6 == 5) begin
        batch_write(t + 1, TILE_CTRL, 32'h0);
        batch_write(t + 1, TILE_CTRL, 32'h1);
      end
    end
  endfunction

  function automatic logic [95:0] random_flips();
    case (random_below(10))
      0, 1, 2, 3: return random96();
      4, 5, 6:    return random96() & random96();
      7, 8:       return random96() & random96() & random96() & random96();
      default:    return 96'd1 << random_below(96);
    endcase
  endfunction

  // Tile t offers its sample in cycle SLOTS * t of each frame, so its records
  // (one at most for each slot) reach the merge while no other tile's do.
  task automatic sweep_frames(int round);
    logic [95:0] flips;
    for (int f = 0; f < SWEEP_FRAMES; f++)
      for (int t = 0; t < 8; t++) begin
        flips = (draw_round(round) && f == 0) ? '1 : random_flips();
        script_idle(t, SLOTS * t);
        script_sample(t, tile_vector[t] ^ flips);
        script_idle(t, FRAME_CYCLES - SLOTS * t - 1);
      end
    wait_scripts();
  endtask

  task automatic read_tile_counters();
    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < SLOTS; s++)
        for (int a = 1; a < 4; a++)
          batch_read(t + 1, TILE_SLOT + 9'(4 * s + a));
      batch_read(t + 1, TILE_SAMPLES);
      batch_read(t + 1, TILE_FIFO_DROPS);
      batch_read(t + 1, TILE_SEED + 9'(t));
      batch_read(t + 1, TILE_SEED + 9'(GENERATORS - 1 - t));
    end
    ring_batch();
  endtask

  task automatic test_tiles();
    logic [7:0] entry;

    // Tag words for every slot in both classes, one in eight not logged
    for (int t = 0; t < 8; t++)
      for (int s = 0; s < SLOTS; s++)
        for (int c = 0; c < 2; c++) begin
          entry = {3'(t), 4'(s), 1'(c)};
          batch_write(9, {entry, 1'b1}, {18'b0, random_below(8) != 0, 1'b1, 12'(random32())});
        end
    for (int t = 0; t < 8; t++)
      batch_write(t + 1, TILE_CTRL, 32'h1);
    batch_write(0, ADDRESS_MERGE_HOLD, 32'h0);
    ring_batch();
    set_mode(CHECK_STRICT, 1'b0);

    // Sweep rounds, counters read halfway and at the end
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      configure_sweep(round);
      ring_batch();
      wait_cycles(20);
      sweep_frames(round);
      if (round == SWEEP_ROUNDS / 2)
        read_tile_counters();
    end
    settle();
    read_tile_counters();
    log_state();
    note($sformatf("%0d records at the port, %0d logged", top_model.port_records,
                   top_model.logged_records));
    if (top_model.port_records < 4000)
      fail($sformatf("only %0d records in the sweep", top_model.port_records));
  endtask

  // ===========================================================================
  // Test: registers
  // ===========================================================================

  // Ring edges, and the edge at which each header entered the top's node
  longint ring_edge = 0;
  bit     ring_previous_valid = 1'b1;
  bit     watch_headers = 1'b0;
  longint header_edges [$];

  always @(posedge ring_clk) begin
    ring_edge++;
    if (watch_headers && ring_in_valid === 1'b1 && !ring_previous_valid)
      header_edges.push_back(ring_edge);
    ring_previous_valid = (ring_in_valid === 1'b1);
  end

  function automatic logic [8:0] release_address(int node);
    return (node == 0) ? ADDRESS_LOG_LOST : TILE_SEED + 9'd5;
  endfunction

  // Node n takes a header n ring edges after the top's node. A node answers
  // busy until its own two-flop synchronizer has passed the release of rst_n,
  // so a header at the second ring_clk edge after the release is refused.
  // Headers follow each other every four cycles, and the release is placed so
  // that one of them reaches each node of the group (group, group + 4 and
  // group + 8) at that edge. A second header reaches each node later, when
  // it must be taken.
  task automatic release_check(int group);
    int     packet [6];
    int     node   [6];
    longint first_edge;
    longint second_edge;
    longint reach;
    int     p;

    rst_n = 1'b0;
    for (int t = 0; t < 8; t++)
      tile_model[t].reset();
    top_model.core_reset();
    #(50ns);
    @(negedge ring_clk);
    header_edges.delete();
    watch_headers = 1'b1;
    for (int k = 0; k < 6; k++) begin
      node[k] = 8 + group - 4 * (k % 3);
      if (node[k] > 8)
        u_ring.send(u_ring.header_of(4'd12, 1'b0, 9'h000), 32'h0, 1, 1'b1, packet[k]);
      else
        u_ring.send(u_ring.header_of(4'(node[k]), 1'b1, release_address(node[k])), random32(), 1,
                    1'b0, packet[k]);
    end

    while (header_edges.size() == 0)
      @(negedge ring_clk);
    first_edge = header_edges[0];
    second_edge = first_edge + 8 + group;
    while (ring_edge < second_edge - 2)
      @(negedge ring_clk);
    if (ring_edge != second_edge - 2)
      fail("release check: rst_n was released late");
    #(ring_period / 4.0 * 1ns);
    rst_n = 1'b1;

    for (int k = 0; k < 6; k++)
      u_ring.await(packet[k]);
    watch_headers = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (header_edges.size() < 6 || header_edges[k] != first_edge + 4 * k) begin
        fail("release check: the headers did not follow each other every four ring cycles");
        break;
      end
      if (node[k] > 8)
        continue;
      p = packet[k] % 256;
      reach = header_edges[k] + node[k];
      if (reach <= second_edge && !u_ring.answer_busy[p])
        fail($sformatf("node %0d took a write %0d ring edges after the release of rst_n", node[k],
                       reach - second_edge + 2));
      if (k >= 3 && !u_ring.answer_done[p])
        fail($sformatf("node %0d refused a write %0d ring edges after the release of rst_n",
                       node[k], reach - second_edge + 2));
      if (u_ring.answer_done[p])
        apply_write(4'(node[k]), release_address(node[k]), {u_ring.sent_word[p][1],
                                                            u_ring.sent_word[p][2]});
    end
    for (int k = 0; k < 3; k++)
      if (node[k] <= 8)
        batch_read(node[k], release_address(node[k]));
    ring_batch();
  endtask

  // A packet right behind another to the same node finds the first access
  // under way and is answered busy. Reads then return each register's own
  // value.
  task automatic pipelined_pair(int node, logic first_write, logic [8:0] first_address,
                                logic [8:0] second_address);
    int packet [2];
    int p;
    ring_wait(16);
    u_ring.send(u_ring.header_of(4'(node), first_write, first_address),
                first_write ? random32() : 32'hC0DE_0000, 1, 1'b0, packet[0]);
    u_ring.send(u_ring.header_of(4'(node), 1'b0, second_address), 32'hC0DE_0000, 1, 1'b0, packet[1]);
    u_ring.await(packet[0]);
    u_ring.await(packet[1]);
    p = packet[0] % 256;
    if (first_write && !u_ring.answer_done[p])
      fail($sformatf("idle node %0d refused a write", node));
    if (!first_write && !u_ring.answer_busy[p])
      fail($sformatf("node %0d answered the first pass of a read", node));
    if (u_ring.answer_done[p])
      apply_write(4'(node), first_address, {u_ring.sent_word[p][1], u_ring.sent_word[p][2]});
    if (!u_ring.answer_busy[packet[1] % 256])
      fail($sformatf("node %0d took a read of %h while an access was under way", node,
                     second_address));
    batch_read(node, second_address);
    batch_read(node, first_address);
    ring_batch();
  endtask

  // Addresses that hold no register, beside the ends of each group
  localparam logic [8:0] UNLISTED [10] = '{9'h003, 9'h00F, 9'h010 + 9'(GENERATORS), 9'h03F,
                                          9'h040 + 9'(GENERATORS), 9'h07F,
                                          9'h080 + 9'(2 * SLOTS), 9'h0FF, 9'h100 + 9'(4 * SLOTS),
                                          9'h1FF};

  logic [8:0] tile_registers [$];

  initial begin
    tile_registers.push_back(TILE_CTRL);
    tile_registers.push_back(TILE_FIFO_DROPS);
    tile_registers.push_back(TILE_SAMPLES);
    for (int g = 0; g < GENERATORS; g++)
      tile_registers.push_back(TILE_SEED + 9'(g));
    for (int k = 0; k < GENERATORS; k++)
      tile_registers.push_back(TILE_PROB + 9'(k));
    for (int i = 0; i < 2 * SLOTS; i++)
      tile_registers.push_back(TILE_SELECT + 9'(i));
    for (int a = 0; a < 4 * SLOTS; a++)
      tile_registers.push_back(TILE_SLOT + 9'(a));
  end

  function automatic void read_tile_registers();
    for (int t = 0; t < 8; t++) begin
      foreach (tile_registers[k])
        batch_read(t + 1, tile_registers[k]);
      foreach (UNLISTED[k])
        batch_read(t + 1, UNLISTED[k]);
    end
  endfunction

  task automatic test_registers();
    logic [31:0] value;

    for (int group = 0; group < 4; group++)
      release_check(group);

    // Back-to-back packets to each node
    wait_cycles(20);
    for (int node = 1; node <= 8; node++) begin
      pipelined_pair(node, 1'b1, TILE_SEED + 9'd6, TILE_SEED + 9'd7);
      pipelined_pair(node, 1'b0, TILE_SEED + 9'd6, TILE_SEED + 9'd8);
    end
    pipelined_pair(0, 1'b1, ADDRESS_LOG_LOST, ADDRESS_ID);
    pipelined_pair(0, 1'b0, ADDRESS_LOG_LOST, ADDRESS_ID);

    // Every register of every tile written, then addresses that hold none.
    // A FIFO_DROPS above 0 sends an overflow record, which waits at the merge.
    set_mode(CHECK_ORDER, 1'b0);
    for (int t = 0; t < 8; t++) begin
      foreach (tile_registers[k]) begin
        value = random32();
        if (tile_registers[k] == TILE_FIFO_DROPS)
          value[15:12] = 4'(t + 1);
        if (tile_registers[k] == TILE_SEED + 9'(3 * t))
          value = 32'h0;
        batch_write(t + 1, tile_registers[k], value);
      end
      foreach (UNLISTED[k])
        batch_write(t + 1, UNLISTED[k], random32());
    end
    ring_batch();
    read_tile_registers();
    ring_batch();
    ring_write(0, ADDRESS_MERGE_HOLD, 32'h0);
    settle();
    if (top_model.port_records != 8)
      fail($sformatf("%0d overflow records from the FIFO_DROPS writes, 8 expected",
                     top_model.port_records));

    // Reset values
    core_reset(40ns);
    wait_cycles(20);
    read_tile_registers();
    ring_batch();
    set_mode(CHECK_STRICT, 1'b0);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  bit verbose = 1'b0;

  function automatic void note(string message);
    if (verbose)
      $display("%0t: %s", $time, message);
  endfunction

  initial begin : main
    $timeformat(-9, 1, " ns", 0);
    verbose = $test$plusargs("verbose");
    #1;
    u_ring.latency = 9;
    u_ring.served_nodes = 16'h0FFF;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 32'h0)
      random_state = 32'h1;

    fork
      u_jtag.assert_trst(100ns);
    join_none
    #100ns;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    started = 1'b1;
    u_jtag.idle(1);
    ring_wait(12);
    wait_cycles(20);

    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "ring":     test_ring();
      "log":      test_log();
      "bist":     test_bist();
      "resets":   test_resets();
      "stall":    test_stall();
      "enable":   test_enable();
      "idle":     test_idle();
      "partial":  test_partial();
      "tiles":    test_tiles();
      "registers": test_registers();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    stop_stimulus();
    wait_cycles(50);
    finish_run();
  end

endmodule
