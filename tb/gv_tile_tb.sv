// ---------------------------------------------------------------------------
// gv_tile_tb.sv    Self-checking testbench of the checker tile
// ---------------------------------------------------------------------------

module gv_tile_tb;

  import gv_pkg::*;
  import gv_tile_model_pkg::*;

  localparam logic [2:0] TILE_ID   = 3'd5;
  localparam logic [3:0] TILE_NODE = 4'd6;
  localparam int         MAX_ERRORS = 20;

  localparam int READY_ALWAYS   = 0;
  localparam int READY_NEVER    = 1;
  localparam int READY_RANDOM   = 2;
  localparam int READY_PERIODIC = 3;

  // ===========================================================================
  // Clocks, ports and the design
  // ===========================================================================

  real         clk_period  = 0.68;
  real         ring_period = 2.0;
  real         watchdog_ns = 100000.0;
  string       test_name   = "";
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
  logic        evt_ready   = 1'b0;
  wire         ring_in_valid;
  wire  [15:0] ring_in_data;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [5:0]  scan_in     = '0;
  wire  [5:0]  scan_out;

  gv_tile dut (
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
    .tile_id        (3'd5),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_out       (scan_out)
  );

  gv_ring_host host (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  gv_tile_model model;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.13;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + host.errors;
    if (total == 0 && model.records_inside() != 0)
      $display("note: %0d records still inside the tile at the end", model.records_inside());
    $display("%s: %0d clk cycles, %0d samples accepted, %0d records taken, %0d overflow records",
             test_name, clk_cycles, model.accepted, model.records_taken, model.overflow_taken);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  always @(negedge clk)
    if (errors + host.errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors + host.errors);
      finish_run();
    end

  // ===========================================================================
  // Random numbers, independent of the simulator's own generator
  // ===========================================================================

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
  // Cycle engine
  // ===========================================================================
  // Every falling edge of clk compares the outputs with the model, sets the
  // inputs for the next rising edge and steps the model through that edge.

  typedef struct {
    logic        valid;
    logic [95:0] data;
  } vector_t;

  vector_t     stimulus [$];
  logic [95:0] idle_data        = '0;
  int          ready_mode       = READY_ALWAYS;
  int          ready_percent    = 100;
  int          ready_period     = 1;
  int          ready_on         = 1;
  logic        ready_hold_low   = 1'b0;
  logic        checking         = 1'b0;
  int          evt_ignore       = 0;
  int          unchecked_records = 0;
  logic [63:0] unchecked_record = '0;
  real         unchecked_ns     = 0.0;
  longint      clk_cycles       = 0;
  int          reset_age        = 0;
  int          release_age      = 1000;
  longint      transfers        = 0;
  longint      evt_valid_cycles = 0;

  // Reserve rule bookkeeping over the records taken
  int          overflow_records         = 0;
  int          violations_since_overflow = 0;
  int          smallest_overflow_gap    = 1000000;

  // Expected stream of a replayed case
  logic [63:0] case_records [$];
  logic        case_active  = 1'b0;
  int          case_taken   = 0;
  logic        case_any_tile = 1'b0;
  logic [2:0]  case_tile    = 3'd5;

  // ===========================================================================
  // Full load
  // ===========================================================================
  // One tile's share of the top's full load, as the top's testbench drives
  // tile TILE_ID. Bus slots 0 to 7 each follow a Gray counter that steps once
  // a sample, and a step of two on one of them in every eighth sample raises
  // the only record. Handshake slots 8 and 9 run four-phase cycles and pulse
  // slots 10 and 11 toggle every six samples, with one noise bit beside each.

  localparam int LOAD_PERIOD = 8;
  localparam int LOAD_TILE   = int'(TILE_ID);
  localparam int LOAD_PHASE  = (LOAD_PERIOD - LOAD_TILE % LOAD_PERIOD) % LOAD_PERIOD;

  logic        load_running = 1'b0;
  longint      load_index   = 0;
  logic [95:0] load_last    = '0;
  logic [7:0]  gray_count [8];

  function automatic logic [95:0] load_vector();
    logic [95:0] vector;
    logic [31:0] draw;
    logic        fire;
    int          fire_slot;
    int          noise;

    vector = load_last;
    fire = load_index >= 4 && ((load_index + LOAD_PHASE) % LOAD_PERIOD) == 0;
    fire_slot = random_below(8);
    for (int s = 0; s < 8; s++) begin
      gray_count[s] += (fire && s == fire_slot) ? 8'd2 : 8'd1;
      vector[8*s +: 8] = gray_count[s] ^ (gray_count[s] >> 1);
    end

    for (int h = 0; h < 2; h++) begin
      case (int'((load_index + 3 * h + LOAD_TILE) % 10))
        0: begin
          draw = random32();
          vector[66 + 8*h +: 6] = draw[5:0];
        end
        2: vector[64 + 8*h] = 1'b1;
        4: vector[65 + 8*h] = 1'b1;
        6: vector[64 + 8*h] = 1'b0;
        8: vector[65 + 8*h] = 1'b0;
        default: ;
      endcase
      if ((load_index + 2 * h + LOAD_TILE) % 6 == 0)
        vector[80 + 8*h] = ~vector[80 + 8*h];
      noise = 81 + 8 * h + random_below(7);
      vector[noise] = ~vector[noise];
    end

    load_index++;
    load_last = vector;
    return vector;
  endfunction

  function automatic void start_load();
    load_index = 0;
    load_last = '0;
    for (int s = 0; s < 8; s++)
      gray_count[s] = '0;
    load_running = 1'b1;
  endfunction

  // Port statistics over a window
  logic        measuring          = 1'b0;
  longint      measure_cycles     = 0;
  longint      measure_transfers  = 0;
  longint      measure_changed    = 0;
  longint      measure_unknown    = 0;
  longint      measure_evt_valid  = 0;
  longint      measure_evt_ready  = 0;
  longint      measure_taken      = 0;
  longint      bit_toggles [96];
  logic [95:0] measure_last       = '0;
  logic        measure_primed     = 1'b0;

  function automatic void start_measure();
    measure_cycles = 0;
    measure_transfers = 0;
    measure_changed = 0;
    measure_unknown = 0;
    measure_evt_valid = 0;
    measure_evt_ready = 0;
    measure_taken = 0;
    foreach (bit_toggles[i])
      bit_toggles[i] = 0;
    measure_primed = 1'b0;
    measuring = 1'b1;
  endfunction

  function automatic void measure_cycle(logic transfer, logic [95:0] data, logic ready);
    logic [95:0] changed;
    logic [95:0] injected;
    measure_cycles++;
    if (evt_valid === 1'b1)
      measure_evt_valid++;
    if (ready)
      measure_evt_ready++;
    if (ready && evt_valid === 1'b1)
      measure_taken++;
    if (!transfer)
      return;
    measure_transfers++;
    if (measure_primed) begin
      changed = data ^ measure_last;
      for (int i = 0; i < 96; i++) begin
        injected[i] = (model.probability[i] != 8'h00);
        if (changed[i])
          bit_toggles[i]++;
      end
      measure_changed += $countones(changed);
      measure_unknown += $countones(changed & injected);
    end
    measure_last = data;
    measure_primed = 1'b1;
  endfunction

  function automatic real bit_rate(int first, int last, int step);
    longint total;
    int     count;
    total = 0;
    count = 0;
    for (int i = first; i <= last; i += step) begin
      total += bit_toggles[i];
      count++;
    end
    return real'(total) / real'(count) / real'(measure_transfers > 1 ? measure_transfers - 1 : 1);
  endfunction

  function automatic void report_measure(string label);
    real samples;
    samples = real'(measure_transfers > 1 ? measure_transfers - 1 : 1);
    $display("%s: %0d cycles, smp_valid %0.1f%%, %0.2f bits of smp_data change per sample, %0.2f in transition, evt_valid %0.1f%%, evt_ready %0.1f%%, %0.3f records per cycle",
             label, measure_cycles, 100.0 * real'(measure_transfers) / real'(measure_cycles),
             real'(measure_changed) / samples, real'(measure_unknown) / samples,
             100.0 * real'(measure_evt_valid) / real'(measure_cycles),
             100.0 * real'(measure_evt_ready) / real'(measure_cycles),
             real'(measure_taken) / real'(measure_cycles));
    $display("%s: toggles per sample, Gray bit k of slots 0 to 7: %0.4f %0.4f %0.4f %0.4f %0.4f %0.4f %0.4f %0.4f",
             label, bit_rate(0, 63, 8), bit_rate(1, 63, 8), bit_rate(2, 63, 8), bit_rate(3, 63, 8),
             bit_rate(4, 63, 8), bit_rate(5, 63, 8), bit_rate(6, 63, 8), bit_rate(7, 63, 8));
    $display("%s: toggles per sample, request %0.4f, acknowledge %0.4f, handshake data %0.4f, pulse %0.4f, noise %0.4f",
             label, (bit_rate(64, 64, 1) + bit_rate(72, 72, 1)) / 2.0,
             (bit_rate(65, 65, 1) + bit_rate(73, 73, 1)) / 2.0,
             (bit_rate(66, 71, 1) + bit_rate(74, 79, 1)) / 2.0,
             (bit_rate(80, 80, 1) + bit_rate(88, 88, 1)) / 2.0,
             (bit_rate(81, 87, 1) + bit_rate(89, 95, 1)) / 2.0);
  endfunction

  always @(negedge clk) begin
    vector_t     next;
    logic        ready;
    logic        transfer;
    logic        taken;

    clk_cycles++;

    // Reset tracking
    if (!rst_n) begin
      reset_age++;
      release_age = 0;
      if (reset_age == 4)
        checking = 1'b1;
    end else begin
      reset_age = 0;
      if (release_age < 1000)
        release_age++;
    end

    // Output checks
    if (checking) begin
      if (!rst_n) begin
        if (reset_age >= 4) begin
          if (smp_ready !== 1'b0)
            fail("smp_ready is not 0 during rst_n");
          if (evt_valid !== 1'b0)
            fail("evt_valid is not 0 during rst_n");
        end
      end else begin
        if (release_age > 6 && smp_ready !== 1'b1)
          fail($sformatf("smp_ready is %b out of reset", smp_ready));
        if (release_age == 1 && smp_ready !== 1'b0)
          fail("smp_ready rose within one clk edge of the rst_n release");
        if (evt_ignore > 0) begin
          evt_ignore--;
        end else if (evt_valid !== model.out_valid) begin
          fail($sformatf("evt_valid is %b, expected %b (record %h)", evt_valid, model.out_valid,
                         model.out_record));
        end else if (model.out_valid && evt_data !== model.out_record) begin
          fail($sformatf("evt_data is %h, expected %h", evt_data, model.out_record));
        end
      end
    end

    // Next inputs
    if (stimulus.size() > 0)
      next = stimulus[0];
    else if (load_running)
      next = '{valid: 1'b1, data: load_vector()};
    else
      next = '{valid: 1'b0, data: idle_data};
    case (ready_mode)
      READY_NEVER:    ready = 1'b0;
      READY_RANDOM:   ready = (random_below(100) < ready_percent);
      READY_PERIODIC: ready = ((clk_cycles % longint'(ready_period)) < longint'(ready_on));
      default:        ready = 1'b1;
    endcase
    if (ready_hold_low)
      ready = 1'b0;

    smp_valid = next.valid;
    smp_data = next.data;
    evt_ready = ready;

    // Records that leave while the output is not compared
    if (evt_ignore > 0 && rst_n && ready && evt_valid === 1'b1) begin
      unchecked_records++;
      unchecked_record = evt_data;
      unchecked_ns = $realtime;
    end

    transfer = next.valid && rst_n && (smp_ready === 1'b1);
    if (stimulus.size() > 0 && (!next.valid || transfer))
      void'(stimulus.pop_front());
    if (transfer)
      transfers++;
    if (evt_valid === 1'b1)
      evt_valid_cycles++;
    if (measuring)
      measure_cycle(transfer, next.data, ready);

    // Records taken at the next edge
    taken = rst_n && ready && model.out_valid && checking && evt_ignore == 0;
    if (taken) begin
      if (model.out_record[60]) begin
        if (overflow_records > 0 && violations_since_overflow < smallest_overflow_gap)
          smallest_overflow_gap = violations_since_overflow;
        overflow_records++;
        violations_since_overflow = 0;
      end else begin
        violations_since_overflow++;
      end
      if (case_active)
        check_case_record(model.out_record);
    end

    // Model
    if (!rst_n)
      model.reset();
    else
      model.step(transfer, next.data, ready);
  end

  function automatic void check_case_record(logic [63:0] record);
    logic [63:0] expected;
    if (case_taken >= case_records.size()) begin
      fail($sformatf("case record %0d (%h) is beyond the %0d expected", case_taken, evt_data,
                     case_records.size()));
    end else begin
      expected = case_records[case_taken];
      if (case_any_tile && evt_data[63:61] === TILE_ID)
        expected[63:61] = TILE_ID;
      if (evt_data !== expected)
        fail($sformatf("case record %0d is %h, the case file expects %h", case_taken, evt_data,
                       expected));
    end
    case_taken++;
  endfunction

  // ===========================================================================
  // Stimulus helpers
  // ===========================================================================

  task automatic clk_cycles_wait(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles_wait(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic push_vector(logic valid, logic [95:0] data);
    stimulus.push_back('{valid: valid, data: data});
  endtask

  task automatic push_idle(int count);
    repeat (count)
      stimulus.push_back('{valid: 1'b0, data: random96()});
  endtask

  task automatic wait_stimulus();
    while (stimulus.size() > 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  // Samples that are accepted have passed the slots
  task automatic quiesce();
    wait_stimulus();
    clk_cycles_wait(8);
  endtask

  // Every record has left the tile
  task automatic drain();
    int waited;
    quiesce();
    waited = 0;
    while (model.records_inside() > 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (model.records_inside() > 0)
      fail($sformatf("%0d records did not leave the tile", model.records_inside()));
    clk_cycles_wait(4);
  endtask

  // One sample, evaluated by the model on return
  task automatic present(logic [95:0] data);
    push_vector(1'b1, data);
    wait_stimulus();
  endtask

  // Random vectors, each bit toggling with probability 1 / 2^toggle_shift
  logic [95:0] traffic_last = '0;

  task automatic push_traffic(int count, int valid_percent, int toggle_shift);
    logic [95:0] flips;
    for (int k = 0; k < count; k++) begin
      flips = random96();
      for (int t = 1; t < toggle_shift; t++)
        flips = flips & random96();
      if (random_below(100) < valid_percent) begin
        traffic_last = traffic_last ^ flips;
        push_vector(1'b1, traffic_last);
      end else begin
        push_vector(1'b0, random96());
      end
    end
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic settle();
    ring_cycles_wait(4);
    clk_cycles_wait(12);
  endtask

  // Writes are made while no sample is on its way to the slots, so the model
  // can take them at once.
  task automatic reg_write(logic [8:0] address, logic [31:0] data, logic wait_made = 1'b1);
    host.write(TILE_NODE, address, data);
    model.write(address, data);
    if (wait_made)
      settle();
  endtask

  // A FIFO_DROPS write above 0 raises an overflow record at an edge that the
  // model cannot know. The output is held and left unchecked until it is made.
  task automatic reg_write_drops(logic [31:0] data);
    if (model.records_inside() != 0)
      fail("FIFO_DROPS written with records inside the tile");
    ready_hold_low = 1'b1;
    evt_ignore = 1000000;
    host.write(TILE_NODE, ADDRESS_FIFO_DROPS, data);
    model.write(ADDRESS_FIFO_DROPS, data);
    settle();
    clk_cycles_wait(8);
    evt_ignore = 0;
    ready_hold_low = 1'b0;
  endtask

  task automatic reg_check(logic [8:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    host.read(TILE_NODE, address, data);
    expected = model.read(address);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // Registers that hardware advances: the value read lies between the model's
  // values when the read started and when it returned.
  task automatic reg_check_rising(logic [8:0] address);
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] last;
    first = model.read(address);
    host.read(TILE_NODE, address, data);
    last = model.read(address);
    if (data < first || data > last)
      fail($sformatf("register %h reads %h, expected %h to %h", address, data, first, last));
  endtask

  task automatic seed_check_running(int generator);
    logic [31:0] data;
    logic [31:0] state;
    longint      first;
    logic        found;
    state = model.seed[generator];
    first = model.accepted;
    host.read(TILE_NODE, 9'(ADDRESS_SEED + generator), data);
    found = 1'b0;
    for (longint k = first; k <= model.accepted; k++) begin
      if (state == data)
        found = 1'b1;
      state = xorshift(state);
    end
    if (!found)
      fail($sformatf("SEED[%0d] reads %h, not a state of its run", generator, data));
  endtask

  task automatic check_counters(int slot);
    if (slot >= SLOTS)
      return;
    reg_check(9'(ADDRESS_SLOT + 4 * slot + 1));
    reg_check(9'(ADDRESS_SLOT + 4 * slot + 2));
    reg_check(9'(ADDRESS_SLOT + 4 * slot + 3));
  endtask

  task automatic check_all_counters();
    for (int s = 0; s < SLOTS; s++)
      check_counters(s);
    reg_check(ADDRESS_SAMPLES);
    reg_check(ADDRESS_FIFO_DROPS);
  endtask

  // ===========================================================================
  // Configuration helpers
  // ===========================================================================

  function automatic logic [31:0] select_word(int a, int b, int c, int d);
    return {1'b0, 7'(d), 1'b0, 7'(c), 1'b0, 7'(b), 1'b0, 7'(a)};
  endfunction

  function automatic logic [31:0] slot_word(logic [1:0] protocol, logic armed, logic [7:0] used,
                                            logic [7:0] spacing);
    return {8'h00, spacing, used, 5'b00000, armed, protocol};
  endfunction

  task automatic set_slot(int slot, logic [1:0] protocol, logic armed, logic [7:0] used,
                          logic [7:0] spacing, int s0, int s1, int s2, int s3, int s4, int s5,
                          int s6, int s7);
    if (slot >= SLOTS)
      return;
    reg_write(9'(ADDRESS_SELECT + 2 * slot), select_word(s0, s1, s2, s3), 1'b0);
    reg_write(9'(ADDRESS_SELECT + 2 * slot + 1), select_word(s4, s5, s6, s7), 1'b0);
    reg_write(9'(ADDRESS_SLOT + 4 * slot), slot_word(protocol, armed, used, spacing), 1'b0);
  endtask

  task automatic set_probability(int bit_index, logic [7:0] value);
    logic [31:0] word;
    word = model.read(9'(ADDRESS_PROB + bit_index / 4));
    word[8 * (bit_index % 4) +: 8] = value;
    reg_write(9'(ADDRESS_PROB + bit_index / 4), word, 1'b0);
  endtask

  // Slot s reads bits 8s to 8s+7, which covers every bit with 12 slots
  task automatic set_spread_slots(logic [1:0] protocol, logic [7:0] used);
    for (int s = 0; s < SLOTS; s++)
      set_slot(s, protocol, 1'b1, used, 8'd3, (8 * s) % 96, (8 * s + 1) % 96, (8 * s + 2) % 96,
               (8 * s + 3) % 96, (8 * s + 4) % 96, (8 * s + 5) % 96, (8 * s + 6) % 96,
               (8 * s + 7) % 96);
  endtask

  task automatic set_all_probabilities(logic [7:0] value);
    for (int k = 0; k < GENERATORS; k++)
      reg_write(9'(ADDRESS_PROB + k), {4{value}}, 1'b0);
  endtask

  task automatic enable_tile(logic on);
    reg_write(ADDRESS_CTRL, {31'h0, on});
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #50;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    clk_cycles_wait(10);
    ring_cycles_wait(12);
  endtask

  task automatic core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Directed expectations
  // ===========================================================================

  task automatic expect_record(int slot, logic [2:0] kind, string label);
    if (slot >= SLOTS)
      return;
    if (model.raised[slot] !== (kind != 0) || (kind != 0 && model.raised_record[slot][54:52] !== kind))
      fail($sformatf("%s: slot %0d raised %b kind %b, the rule table gives kind %b", label, slot,
                     model.raised[slot], model.raised_record[slot][54:52], kind));
  endtask

  task automatic check_step(logic [95:0] data, int slot, logic [2:0] kind, string label);
    present(data);
    expect_record(slot, kind, label);
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================

  // Every slot armed and every bit injected, with slot s on bits 8s to 8s+7,
  // one bit in eight delaying always, as the top's testbench configures tiles
  task automatic configure_load();
    logic [31:0] word;
    for (int k = 0; k < GENERATORS; k++) begin
      for (int j = 0; j < 4; j++)
        word[8*j +: 8] = (random_below(8) == 0) ? 8'hFF : 8'(1 + random_below(254));
      reg_write(9'(ADDRESS_PROB + k), word, 1'b0);
    end
    for (int s = 0; s < SLOTS; s++)
      set_slot(s, (s < 8) ? PROTOCOL_BUS : (s < 10) ? PROTOCOL_HANDSHAKE : PROTOCOL_PULSE, 1'b1,
               (s == 8 || s == 9) ? 8'hFC : 8'hFF, (s < 10) ? 8'd0 : 8'd4,
               8 * s, 8 * s + 1, 8 * s + 2, 8 * s + 3, 8 * s + 4, 8 * s + 5, 8 * s + 6,
               (s == SLOTS - 1) ? 127 : 8 * s + 7);
  endtask

  task automatic run_workload();
    longint      window;
    longint      first_cycle;
    longint      first_transfers;
    longint      first_valid_cycles;
    real         window_start;
    real         samples_per_cycle;
    real         records_per_cycle;

    // The window stays below 65,535 samples, so no capture counter saturates
    window = 20000;
    void'($value$plusargs("load_cycles=%d", window));

    power_up();
    configure_load();
    enable_tile(1'b1);

    start_load();
    clk_cycles_wait(200);
    first_cycle = clk_cycles;
    window_start = $realtime;
    first_transfers = transfers;
    first_valid_cycles = evt_valid_cycles;
    start_measure();
    clk_cycles_wait(int'(window));
    measuring = 1'b0;
    samples_per_cycle = real'(transfers - first_transfers) / real'(clk_cycles - first_cycle);
    records_per_cycle = real'(evt_valid_cycles - first_valid_cycles) / real'(clk_cycles - first_cycle);
    $display("FIGURE workload_start_ns %0.0f", window_start);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    $display("FIGURE tile_samples_per_cycle %0.3f", samples_per_cycle);
    $display("FIGURE tile_records_per_cycle %0.3f", records_per_cycle);
    report_measure("workload");
    if (samples_per_cycle < 1.0)
      fail($sformatf("intake of %0.3f vectors per cycle under full load", samples_per_cycle));
    if (model.slot_drop_events != 0 || model.fifo_drop_events != 0)
      fail("model: records dropped under the full load");

    // Registers read under load, so that the tile stays at full load to the end
    reg_check(ADDRESS_CTRL);
    reg_check(ADDRESS_FIFO_DROPS);
    reg_check(9'(ADDRESS_PROB + 5));
    reg_check(9'(ADDRESS_SELECT + 2 * SLOTS - 1));
    reg_check(9'(ADDRESS_SLOT + 4 * 9));
    reg_check_rising(ADDRESS_SAMPLES);
    seed_check_running(0);
    seed_check_running(GENERATORS - 1);
    for (int s = 0; s < SLOTS; s++) begin
      reg_check_rising(9'(ADDRESS_SLOT + 4 * s + 1));
      reg_check_rising(9'(ADDRESS_SLOT + 4 * s + 2));
      reg_check(9'(ADDRESS_SLOT + 4 * s + 3));
    end

    load_running = 1'b0;
    drain();
  endtask

  // ===========================================================================
  // Test: rules
  // ===========================================================================

  task automatic run_rules();
    logic [95:0] v;
    logic [7:0]  p_option [4];
    logic [7:0]  r_option [4];
    logic        d_option [4];
    logic [1:0]  from_value;
    logic [1:0]  to_value;
    logic [1:0]  resolved;
    logic        any_injection;
    string       label;

    power_up();

    // Pulse counters start saturated: a first toggle is never too close
    for (int s = 0; s < SLOTS; s++)
      set_slot(s, PROTOCOL_PULSE, 1'b1, 8'h01, 8'd255, s, 0, 0, 0, 0, 0, 0, 0);
    enable_tile(1'b1);
    v = '0;
    present(v);
    v[SLOTS-1:0] = '1;
    present(v);
    for (int s = 0; s < SLOTS; s++)
      expect_record(s, 3'b000, "first toggle after reset");
    quiesce();
    enable_tile(1'b0);

    // Slot layout
    set_slot(0, PROTOCOL_BUS, 1'b1, 8'h03, 8'd0, 0, 1, 2, 3, 4, 5, 6, 7);
    set_slot(1, 2'd3, 1'b1, 8'h03, 8'd0, 0, 1, 2, 3, 4, 5, 6, 7);
    set_slot(2, PROTOCOL_HANDSHAKE, 1'b1, 8'h3F, 8'd0, 8, 9, 10, 11, 12, 13, 14, 15);
    set_slot(3, PROTOCOL_HANDSHAKE, 1'b1, 8'h3C, 8'd0, 8, 9, 10, 11, 12, 13, 14, 15);
    set_slot(4, PROTOCOL_PULSE, 1'b1, 8'hFF, 8'd4, 16, 40, 41, 42, 43, 44, 45, 46);
    set_slot(5, PROTOCOL_PULSE, 1'b1, 8'h00, 8'd1, 16, 40, 41, 42, 43, 44, 45, 46);
    set_slot(6, PROTOCOL_PULSE, 1'b1, 8'h01, 8'd255, 17, 40, 41, 42, 43, 44, 45, 46);
    set_slot(7, PROTOCOL_BUS, 1'b1, 8'h07, 8'd0, 127, 95, 96, 31, 63, 0, 0, 0);
    set_slot(8, PROTOCOL_BUS, 1'b1, 8'hFF, 8'd0, 24, 25, 26, 27, 28, 29, 30, 31);
    set_slot(9, PROTOCOL_BUS, 1'b0, 8'h03, 8'd0, 0, 1, 2, 3, 4, 5, 6, 7);
    set_slot(10, PROTOCOL_BUS, 1'b1, 8'h01, 8'd0, 0, 1, 2, 3, 4, 5, 6, 7);
    set_slot(11, PROTOCOL_HANDSHAKE, 1'b1, 8'h0F, 8'd0, 18, 19, 20, 21, 22, 23, 0, 0);
    set_probability(13, 8'hFF);
    set_probability(18, 8'hFF);
    set_probability(95, 8'hFF);
    enable_tile(1'b1);

    // History sample: bits that differ from the reset state raise nothing
    v = '1;
    present(v);
    if (!model.last_was_history)
      fail("model: the first sample after enable is not history");
    for (int s = 0; s < SLOTS; s++)
      expect_record(s, 3'b000, "history");
    v = '0;
    present(v);
    present(v);

    // -- Bus: every draw of a two-bit change ------------------------------------
    // Options per bit: p = 0, p = 128 with draw 0x7F (delay), p = 128 with draw
    // 0x80 (no delay), p = 255 with draw 0xFF (delay).
    p_option = '{8'h00, 8'h80, 8'h80, 8'hFF};
    r_option = '{8'h00, 8'h7F, 8'h80, 8'hFF};
    d_option = '{1'b0, 1'b1, 1'b0, 1'b1};
    for (int transition = 0; transition < 2; transition++) begin
      from_value = (transition == 0) ? 2'b01 : 2'b00;
      to_value = (transition == 0) ? 2'b10 : 2'b11;
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          label = $sformatf("bus %b->%b option %0d,%0d", from_value, to_value, a, b);
          quiesce();
          reg_write(9'(ADDRESS_PROB), {8'h00, 8'h00, p_option[b], p_option[a]}, 1'b0);
          v[1:0] = from_value;
          present(v);
          present(v);
          quiesce();
          reg_write(9'(ADDRESS_SEED), {8'h5A, 8'hA5, r_option[b], r_option[a]});
          v[1:0] = to_value;
          present(v);
          any_injection = (a != 0) || (b != 0);
          expect_record(0, any_injection ? 3'b001 : 3'b000, label);
          expect_record(1, any_injection ? 3'b001 : 3'b000, label);
          expect_record(9, 3'b000, label);
          expect_record(10, 3'b000, label);
          resolved[0] = d_option[a] ? from_value[0] : to_value[0];
          resolved[1] = d_option[b] ? from_value[1] : to_value[1];
          if (model.raised_record[0][17:16] !== resolved || model.raised_record[0][25:24] !== {b != 0, a != 0})
            fail($sformatf("model: %s gives unknown %b value %b, expected %b %b", label,
                           model.raised_record[0][25:24], model.raised_record[0][17:16],
                           {b != 0, a != 0}, resolved));
        end
      end
    end
    check_counters(0);
    check_counters(1);
    check_counters(9);
    check_counters(10);

    // -- Bus: Gray sequences do not flag ---------------------------------------
    quiesce();
    reg_write(9'(ADDRESS_PROB), 32'h0000_8080, 1'b0);
    reg_write(9'(ADDRESS_PROB + 6), 32'h8080_8080);
    v[1:0] = 2'b00;
    v[31:24] = 8'h00;
    present(v);
    present(v);
    for (int k = 0; k < 12; k++) begin
      v[1:0] = (k % 4 == 0) ? 2'b01 : (k % 4 == 1) ? 2'b11 : (k % 4 == 2) ? 2'b10 : 2'b00;
      v[26:24] = 3'((k + 1) ^ ((k + 1) >> 1));
      present(v);
      expect_record(0, 3'b000, "gray step");
      expect_record(8, 3'b000, "three-bit gray step");
      if (k % 3 == 2) begin
        present(v);
        expect_record(0, 3'b000, "gray hold");
      end
    end
    quiesce();
    reg_write(9'(ADDRESS_PROB), 32'h0000_FF00);
    for (int k = 0; k < 8; k++) begin
      v[1:0] = (k % 4 == 0) ? 2'b01 : (k % 4 == 1) ? 2'b11 : (k % 4 == 2) ? 2'b10 : 2'b00;
      present(v);
      expect_record(0, 3'b000, "gray step, one bit injected");
    end

    // Two of eight inputs change, then three
    v[31:24] = 8'h00;
    present(v);
    present(v);
    v[31:24] = 8'h03;
    present(v);
    expect_record(8, 3'b001, "two injected inputs of eight");
    v[31:24] = 8'h1C;
    present(v);
    expect_record(8, 3'b001, "five injected inputs of eight");
    present(v);
    expect_record(8, 3'b000, "known after unknown");

    // Second review: one input without injection, one with
    quiesce();
    reg_write(9'(ADDRESS_PROB), 32'h0000_FF00);
    v[1:0] = 2'b00;
    present(v);
    present(v);
    v[1:0] = 2'b11;
    present(v);
    expect_record(0, 3'b001, "00 to 11 with p = 0 and p = 255");
    v[1:0] = 2'b00;
    present(v);
    expect_record(0, 3'b001, "11 to 00 with p = 0 and p = 255");
    present(v);
    expect_record(0, 3'b000, "steady");

    // -- Handshake ------------------------------------------------------------
    // Bits 8 request, 9 acknowledge, 10 to 13 data (13 always delays)
    v[15:8] = 8'h00;
    present(v);
    present(v);
    v[8] = 1'b1;
    check_step(v, 2, 3'b000, "request rises");
    v[10] = 1'b1;
    check_step(v, 2, 3'b001, "data changes while waiting");
    expect_record(3, 3'b001, "data changes while waiting");
    check_step(v, 2, 3'b000, "data stable");
    v[14] = 1'b1;
    check_step(v, 2, 3'b000, "unused input changes");
    v[9] = 1'b1;
    check_step(v, 2, 3'b000, "acknowledge rises");
    v[10] = 1'b0;
    check_step(v, 2, 3'b000, "data changes after acknowledge");
    v[8] = 1'b0;
    check_step(v, 2, 3'b000, "request falls");
    v[8] = 1'b1;
    check_step(v, 2, 3'b100, "request before acknowledge fell");
    expect_record(3, 3'b100, "request before acknowledge fell");
    v[8] = 1'b0;
    check_step(v, 2, 3'b000, "request falls again");
    v[9] = 1'b0;
    check_step(v, 2, 3'b000, "acknowledge falls");
    v[8] = 1'b1;
    check_step(v, 2, 3'b000, "request rises again");
    v[8] = 1'b0;
    check_step(v, 2, 3'b010, "request withdrawn");
    expect_record(3, 3'b010, "request withdrawn");
    v[8] = 1'b1;
    check_step(v, 2, 3'b000, "request rises a third time");
    v[13] = 1'b1;
    check_step(v, 2, 3'b001, "data unknown while waiting");
    check_step(v, 2, 3'b000, "data known again");
    v[8] = 1'b0;
    check_step(v, 2, 3'b010, "request withdrawn with data");

    // Request with injection, judged on its resolved value (bits 18 to 21)
    v[21:18] = 4'h0;
    present(v);
    present(v);
    v[18] = 1'b1;
    check_step(v, 11, 3'b000, "request rises late");
    check_step(v, 11, 3'b000, "request seen");
    v[20] = 1'b1;
    check_step(v, 11, 3'b001, "data changes while waiting");
    v[18] = 1'b0;
    check_step(v, 11, 3'b000, "request falls late");
    check_step(v, 11, 3'b010, "late withdrawal seen");

    // -- Pulse ------------------------------------------------------------------
    // Bit 16 feeds slot 4 (spacing 4) and slot 5 (spacing 1)
    v[16] = 1'b0;
    present(v);
    v[16] = ~v[16];
    check_step(v, 4, 3'b000, "first toggle");
    repeat (3) present(v);
    v[16] = ~v[16];
    check_step(v, 4, 3'b000, "toggle at spacing");
    repeat (2) present(v);
    v[16] = ~v[16];
    check_step(v, 4, 3'b001, "toggle one sample early");
    expect_record(5, 3'b000, "toggle at distance 3, spacing 1");
    v[16] = ~v[16];
    check_step(v, 4, 3'b001, "toggles in consecutive samples");
    expect_record(5, 3'b000, "toggles in consecutive samples, spacing 1");
    repeat (4) present(v);
    v[16] = ~v[16];
    check_step(v, 4, 3'b000, "toggle beyond spacing");
    quiesce();
    set_probability(16, 8'hFF);
    settle();
    repeat (5) present(v);
    v[16] = ~v[16];
    check_step(v, 4, 3'b000, "unknown toggle after quiet");
    v[16] = ~v[16];
    check_step(v, 4, 3'b011, "unknown toggle twice");
    expect_record(5, 3'b010, "unknown toggle twice, spacing 1");
    v[16] = ~v[16];
    check_step(v, 4, 3'b011, "unknown toggle three times");
    check_step(v, 4, 3'b000, "known after unknown toggle");
    v[16] = ~v[16];
    check_step(v, 4, 3'b001, "unknown toggle at distance 2");
    expect_record(5, 3'b000, "unknown toggle at distance 2, spacing 1");

    // Spacing 255 on bit 17, with the counter near saturation
    v[17] = 1'b0;
    repeat (300) push_vector(1'b1, v);
    v[17] = 1'b1;
    check_step(v, 6, 3'b000, "toggle from saturation, spacing 255");
    repeat (253) push_vector(1'b1, v);
    v[17] = 1'b0;
    check_step(v, 6, 3'b001, "toggle at distance 254");
    repeat (254) push_vector(1'b1, v);
    v[17] = 1'b1;
    check_step(v, 6, 3'b000, "toggle at distance 255");
    repeat (300) push_vector(1'b1, v);
    v[17] = 1'b0;
    check_step(v, 6, 3'b000, "toggle after saturation");

    // -- Select above 95 -------------------------------------------------------
    v[95] = 1'b0;
    present(v);
    present(v);
    v[95] = 1'b1;
    check_step(v, 7, 3'b001, "three inputs on bit 95");
    if (SLOTS > 7 && model.raised_record[7][31:24] !== 8'h07)
      fail("model: selects above 95 do not read bit 95");
    v[31] = ~v[31];
    v[63] = ~v[63];
    check_step(v, 7, 3'b000, "bits 31 and 63 unused");

    // -- Arming ------------------------------------------------------------------
    quiesce();
    reg_write(9'(ADDRESS_PROB), 32'h0000_8080);
    v[1:0] = 2'b00;
    present(v);
    expect_record(9, 3'b000, "unarmed slot");
    quiesce();
    reg_write(9'(ADDRESS_SLOT + 4 * 9), slot_word(PROTOCOL_BUS, 1'b1, 8'h03, 8'd0));
    v[1:0] = 2'b11;
    present(v);
    expect_record(9, 3'b001, "slot armed");

    drain();
    check_all_counters();
    for (int s = 0; s < SLOTS; s++)
      reg_check(9'(ADDRESS_SLOT + 4 * s));

    sweep_draws();
    sweep_probability_bits();
    sweep_slots();
  endtask

  // Each draw is set through SEED so that one bit of each probability decides
  // it. With bit k of p set and r = p without bit k, the bit delays only
  // because of bit k. With bit k clear and r = p, it would delay only if bit k
  // were set. Bit k moves across the eight positions from bit to bit, and the
  // last two passes hold p = 255 with r = 255, and p = 255 less one bit with
  // r = p. Every bit toggles, so every slot raises a record showing its
  // resolved values.
  task automatic sweep_probability_bits();
    logic [95:0] v;
    logic [31:0] probability_word;
    logic [31:0] seed_word;
    logic [7:0]  p;
    logic [7:0]  r;
    int          k;

    drain();
    set_spread_slots(PROTOCOL_BUS, 8'hFF);
    v = random96();
    present(v);
    for (int pass = 0; pass < 18; pass++) begin
      drain();
      for (int g = 0; g < GENERATORS; g++) begin
        do begin
          for (int j = 0; j < 4; j++) begin
            k = (4 * g + j + pass) % 8;
            p = 8'(random32());
            if (pass < 8) begin
              p[k] = 1'b1;
              if (p == 8'hFF)
                p[(k + 1) % 8] = 1'b0;
              r = p;
              r[k] = 1'b0;
            end else if (pass < 16) begin
              p[k] = 1'b0;
              if (p == 8'h00)
                p[(k + 1) % 8] = 1'b1;
              r = p;
            end else if (pass == 16) begin
              p = 8'hFF;
              r = 8'hFF;
            end else begin
              p = 8'hFF;
              p[k] = 1'b0;
              r = p;
            end
            probability_word[8*j +: 8] = p;
            seed_word[8*j +: 8] = r;
          end
        end while (seed_word == 32'h0);
        reg_write(9'(ADDRESS_PROB + g), probability_word, 1'b0);
        reg_write(9'(ADDRESS_SEED + g), seed_word, 1'b0);
      end
      settle();
      v = ~v;
      present(v);
      for (int s = 0; s < SLOTS; s++)
        expect_record(s, 3'b001, $sformatf("probability bit pass %0d", pass));
    end
    drain();
    check_all_counters();
  endtask

  // Random vectors, one in SLOTS cycles, each bit toggling with probability
  // 1 / 2^toggle_shift
  task automatic push_spaced(int count, int toggle_shift);
    for (int k = 0; k < count; k++) begin
      push_traffic(1, 100, toggle_shift);
      push_idle(SLOTS - 1);
    end
  endtask

  // Random selects on every slot input, then every slot as handshake and as pulse
  task automatic sweep_slots();
    logic [31:0] word;

    drain();
    set_all_probabilities(8'hFF);
    for (int configuration = 0; configuration < 24; configuration++) begin
      drain();
      for (int s = 0; s < SLOTS; s++)
        set_slot(s, PROTOCOL_BUS, 1'b1, 8'hFF, 8'd0, random_below(128), random_below(96),
                 random_below(96), random_below(96), random_below(96), random_below(96),
                 random_below(96), random_below(96));
      settle();
      push_spaced(6, 1);
    end

    drain();
    for (int k = 0; k < GENERATORS; k++) begin
      word = random32();
      reg_write(9'(ADDRESS_PROB + k), (k % 2 == 0) ? 32'h0000_0000 : word, 1'b0);
    end
    set_spread_slots(PROTOCOL_HANDSHAKE, 8'hFF);
    settle();
    push_spaced(120, 2);

    drain();
    for (int s = 0; s < SLOTS; s++)
      set_slot(s, PROTOCOL_PULSE, 1'b1, 8'hFF, 8'(1 + s % 6), (8 * s) % 96, 0, 0, 0, 0, 0, 0, 0);
    settle();
    push_spaced(120, 2);
    drain();
    check_all_counters();
  endtask

  // Every bit toggles in every sample, so each record shows the unknown flags
  // and draws of its eight inputs. One sample in SLOTS cycles lets every record
  // out. Probabilities are one-hot in every position, then random, then 0, then
  // 0 on even bits and 255 on odd ones.
  task automatic sweep_draws();
    logic [95:0] v;
    logic [31:0] word;
    logic [7:0]  value;
    int          source [8];
    int          index;
    int          bit_index;

    v = '0;
    for (int configuration = 0; configuration < 11; configuration++) begin
      drain();
      for (int s = 0; s < SLOTS; s++) begin
        for (int j = 0; j < 8; j++) begin
          index = 8 * s + j;
          case (configuration % 6)
            4:       source[j] = (index * 37) % 96;
            5:       source[j] = (index * 59 + 5) % 96;
            default: source[j] = (index + configuration % 6) % 96;
          endcase
        end
        set_slot(s, PROTOCOL_BUS, 1'b1, 8'hFF, 8'd0, source[0], source[1], source[2], source[3],
                 source[4], source[5], source[6], source[7]);
      end
      for (int k = 0; k < GENERATORS; k++) begin
        word = random32();
        for (int j = 0; j < 4; j++) begin
          bit_index = 4 * k + j;
          if (configuration < 8)
            value = 8'h01 << ((bit_index + configuration) % 8);
          else if (configuration == 8)
            value = (word[8*j +: 8] == 8'h00) ? 8'h01 : word[8*j +: 8];
          else if (configuration == 9)
            value = 8'h00;
          else
            value = bit_index[0] ? 8'hFF : 8'h00;
          word[8*j +: 8] = value;
        end
        reg_write(9'(ADDRESS_PROB + k), word, 1'b0);
      end
      settle();
      for (int k = 0; k < ((configuration == 8) ? 240 : 40); k++) begin
        v = ~v;
        push_vector(1'b1, v);
        push_idle(SLOTS - 1);
      end
    end
    drain();
    check_all_counters();
  endtask

  // ===========================================================================
  // Test: idle
  // ===========================================================================

  task automatic run_idle();
    int gaps [4];

    power_up();
    set_spread_slots(PROTOCOL_BUS, 8'hFF);
    for (int k = 0; k < GENERATORS; k++)
      reg_write(9'(ADDRESS_PROB + k), (k < GENERATORS / 2) ? 32'hFFFF_FFFF : 32'h80C0_4010, 1'b0);
    enable_tile(1'b1);

    // First sample after enable is history
    present(random96());
    if (!model.last_was_history)
      fail("model: the first sample after enable is not history");
    for (int s = 0; s < SLOTS; s++)
      expect_record(s, 3'b000, "history");

    gaps = '{1, 2, 8, 100};
    for (int round = 0; round < 2; round++) begin
      for (int g = 0; g < 4; g++) begin
        for (int burst = 1; burst <= 5; burst += 4) begin
          push_idle(gaps[g]);
          push_traffic(burst, 100, 1);
          if (round == 1)
            push_idle(gaps[g]);
        end
      end
      wait_stimulus();
      clk_cycles_wait(150);
      reg_check(ADDRESS_SAMPLES);
      reg_check(9'(ADDRESS_SEED + 0));
      reg_check(9'(ADDRESS_SEED + 13));
    end

    // Single samples spaced by every gap up to 12, with a stalling receiver
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int gap = 1; gap <= 12; gap++) begin
      push_idle(gap);
      push_traffic(1, 100, 1);
    end
    drain();
    ready_mode = READY_ALWAYS;
    check_all_counters();
    reg_check(9'(ADDRESS_SEED + GENERATORS - 1));

    // Random data in every cycle with smp_valid low is never taken. Counters
    // and generators stand still, and a repeat of the last accepted vector
    // finds every bit unchanged, so no slot raises a record.
    for (int round = 0; round < 4; round++) begin
      push_idle(1 + 60 * round);
      wait_stimulus();
      clk_cycles_wait(10);
      reg_check(ADDRESS_SAMPLES);
      reg_check(9'(ADDRESS_SEED + 6 * round));
      present(traffic_last);
      for (int s = 0; s < SLOTS; s++)
        expect_record(s, 3'b000, "the last accepted vector again after idle data");
      push_traffic(3, 100, 1);
    end
    drain();
    check_all_counters();
  endtask

  // ===========================================================================
  // Test: ring
  // ===========================================================================

  task automatic expect_pass(logic [8:0] address, logic want_done, string label);
    logic        done;
    logic [31:0] data;
    host.read_once(TILE_NODE, address, done, data);
    if (done !== want_done)
      fail($sformatf("%s: read of %h answered %s", label, address, done ? "done" : "busy"));
    else if (done && data !== model.read(address))
      fail($sformatf("%s: read of %h returned %h, expected %h", label, address, data,
                     model.read(address)));
  endtask

  task automatic idle_write_check(logic [8:0] address, logic [31:0] data);
    clk_cycles_wait(300);
    host.write(TILE_NODE, address, data);
    model.write(address, data);
    clk_cycles_wait(300);
    reg_check(address);
  endtask

  task automatic run_ring();
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] old_value;
    logic        done;
    int          packet_a;
    int          packet_b;
    logic [8:0]  address;
    logic [8:0]  held;
    logic [8:0]  other;

    power_up();

    // -- Every address at reset, then written and read back -----------------
    for (int a = 0; a < 512; a++)
      reg_check(9'(a));
    for (int a = 2; a < 512; a++) begin
      written = random32();
      if (a == ADDRESS_SAMPLES)
        written[7:0] = model.samples[7:0];
      if (a >= ADDRESS_SEED && a < ADDRESS_SEED + GENERATORS && a % 5 == 0)
        written = 32'h0;
      if (a >= ADDRESS_SLOT && a < ADDRESS_SLOT + 4 * SLOTS && a % 4 == 0)
        written[2] = 1'b0;
      reg_write(9'(a), written, 1'b0);
    end
    reg_write(ADDRESS_CTRL, 32'hFFFF_FFFE, 1'b0);
    for (int a = 0; a < 512; a++)
      reg_check(9'(a));

    // Saturated fields read back their full width
    reg_write(9'(ADDRESS_SELECT + 2 * SLOTS - 1), 32'hFFFF_FFFF, 1'b0);
    reg_write(9'(ADDRESS_SLOT + 4 * (SLOTS - 1)), 32'hFFFF_FFFB, 1'b0);
    reg_write(9'(ADDRESS_SLOT + 4 * (SLOTS - 1) + 1), 32'hFFFF_FFFF, 1'b0);
    reg_check(9'(ADDRESS_SELECT + 2 * SLOTS - 1));
    reg_check(9'(ADDRESS_SLOT + 4 * (SLOTS - 1)));
    reg_check(9'(ADDRESS_SLOT + 4 * (SLOTS - 1) + 1));

    // FIFO_DROPS raises its overflow record and clears
    reg_write_drops(32'h0001_2345);
    if (!model.out_valid || model.out_record !== {TILE_ID, 1'b1, 44'h0, 16'h2345})
      fail("model: FIFO_DROPS write gives no overflow record");
    clk_cycles_wait(4);
    reg_check(ADDRESS_FIFO_DROPS);

    // -- Passes -------------------------------------------------------------------
    held = 9'(ADDRESS_SEED + 3);
    other = 9'(ADDRESS_PROB + 5);

    // First pass busy, retry done, and a held word returned once only
    expect_pass(held, 1'b0, "first pass");
    ring_cycles_wait(30);
    expect_pass(held, 1'b1, "retry");
    expect_pass(held, 1'b0, "read after the held word was returned");
    ring_cycles_wait(30);
    expect_pass(held, 1'b1, "second retry");

    // A read of another address discards the hold
    expect_pass(held, 1'b0, "first pass");
    ring_cycles_wait(30);
    expect_pass(other, 1'b0, "other address while one is held");
    ring_cycles_wait(30);
    expect_pass(held, 1'b0, "first address after its hold was discarded");
    ring_cycles_wait(30);
    expect_pass(held, 1'b1, "first address collected");

    // A write discards the hold
    expect_pass(held, 1'b0, "first pass before a write");
    ring_cycles_wait(30);
    host.write_once(TILE_NODE, other, 32'h1357_9BDF, done);
    if (!done)
      fail("write to an idle node answered busy");
    else
      model.write(other, 32'h1357_9BDF);
    ring_cycles_wait(30);
    expect_pass(held, 1'b0, "read after a write discarded the hold");
    ring_cycles_wait(30);
    expect_pass(held, 1'b1, "read collected after the write");
    reg_check(other);

    // Back-to-back reads of two addresses, then of one
    host.send(host.header_of(TILE_NODE, 1'b0, held), 32'h0, 1, 1'b0, packet_a);
    host.send(host.header_of(TILE_NODE, 1'b0, other), 32'h0, 1, 1'b0, packet_b);
    host.await(packet_a);
    host.await(packet_b);
    if (!host.answered_busy(packet_a) || !host.answered_busy(packet_b))
      fail("back-to-back first passes were not both busy");
    for (int k = 0; k < 4; k++) begin
      address = (k % 2 == 0) ? held : other;
      host.read(TILE_NODE, address, data);
      if (data !== model.read(address))
        fail($sformatf("back-to-back read of %h returned %h, expected %h", address, data,
                       model.read(address)));
    end
    for (int k = 0; k < 6; k++)
      host.send(host.header_of(TILE_NODE, 1'b0, other), 32'h0, 1, 1'b0, packet_a);
    host.await(packet_a);
    host.read(TILE_NODE, other, data);
    if (data !== model.read(other))
      fail("read after six back-to-back passes returned the wrong word");

    // A write that meets an access under way is made only when done
    host.send(host.header_of(TILE_NODE, 1'b0, held), 32'h0, 1, 1'b0, packet_a);
    host.write_once(TILE_NODE, other, 32'h2468_ACE0, done);
    if (done)
      model.write(other, 32'h2468_ACE0);
    ring_cycles_wait(30);
    reg_check(other);
    reg_check(held);

    // -- Packets for other nodes, and words that are not headers -----------
    for (int node = 0; node < 16; node++) begin
      if (node == TILE_NODE)
        continue;
      host.send(host.header_of(4'(node), node[0], 9'(node * 7)), random32(), 1, 1'b0, packet_a);
    end
    host.await(packet_a);
    old_value = model.read(other);
    host.send(host.header_of(4'd3, 1'b0, 9'h000), random32(), 0, 1'b0, packet_a);
    host.send(host.header_of(TILE_NODE, 1'b1, other), 32'hFFFF_0000, 1, 1'b1, packet_b);
    host.await(packet_b);
    ring_cycles_wait(20);
    reg_check(other);
    if (model.read(other) !== old_value)
      fail("model changed by a packet that was not a header");

    // -- Idle tile, disabled and enabled ----------------------------------------
    // Each write and each read meets a tile whose root gate has shut
    quiesce();
    idle_write_check(ADDRESS_SAMPLES, 32'h8765_4300 | 32'(model.samples[7:0]));
    idle_write_check(9'(ADDRESS_SEED + 9), 32'h0BAD_F00D);
    idle_write_check(9'(ADDRESS_SEED + 10), 32'h0);
    idle_write_check(9'(ADDRESS_PROB + 1), 32'h0102_0304);
    idle_write_check(9'(ADDRESS_SELECT + 3), 32'h5F60_2A15);
    idle_write_check(9'(ADDRESS_SLOT + 4 * 3), 32'h0011_2203);
    idle_write_check(9'(ADDRESS_SLOT + 4 * 3 + 1), 32'h0000_1111);
    idle_write_check(9'(ADDRESS_SLOT + 4 * 3 + 2), 32'h0000_2222);
    idle_write_check(9'(ADDRESS_SLOT + 4 * 3 + 3), 32'h0000_3333);
    idle_write_check(ADDRESS_CTRL, 32'h0);
    clk_cycles_wait(300);
    reg_write_drops(32'h0000_0042);
    clk_cycles_wait(300);
    reg_check(ADDRESS_FIFO_DROPS);

    set_spread_slots(PROTOCOL_BUS, 8'hFF);
    set_all_probabilities(8'h90);
    enable_tile(1'b1);
    push_traffic(60, 80, 1);
    drain();
    clk_cycles_wait(300);
    reg_check(9'(ADDRESS_SLOT + 1));
    reg_write(9'(ADDRESS_SLOT + 4 + 1), 32'h0000_0100);
    clk_cycles_wait(300);
    check_counters(1);

    // -- Reads while samples flow -----------------------------------------------
    push_traffic(1500, 90, 1);
    reg_check(ADDRESS_CTRL);
    reg_check(9'(ADDRESS_PROB + 7));
    reg_check(9'(ADDRESS_SELECT + 3));
    reg_check(9'(ADDRESS_SLOT + 8));
    reg_check_rising(ADDRESS_SAMPLES);
    seed_check_running(4);
    reg_check_rising(9'(ADDRESS_SLOT + 1));
    reg_check_rising(9'(ADDRESS_SLOT + 4 * (SLOTS - 1) + 2));
    reg_check_rising(9'(ADDRESS_SLOT + 4 * 2 + 3));
    reg_check(9'h1FF);
    drain();
    check_all_counters();
  endtask

  // ===========================================================================
  // Test: enable
  // ===========================================================================

  task automatic run_enable();
    logic [95:0] last;
    longint      taken_before;

    power_up();
    set_spread_slots(PROTOCOL_BUS, 8'hFF);
    set_all_probabilities(8'hFF);
    enable_tile(1'b1);

    // Disable with records in the queue
    ready_mode = READY_NEVER;
    push_traffic(40, 100, 1);
    quiesce();
    if (model.records_inside() < 8)
      fail("model: fewer records queued than the test needs");
    enable_tile(1'b0);
    clk_cycles_wait(20);
    ready_mode = READY_ALWAYS;
    drain();
    clk_cycles_wait(100);
    check_all_counters();

    // Vectors offered while disabled are discarded
    last = traffic_last;
    push_traffic(50, 100, 1);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    drain();
    ready_mode = READY_ALWAYS;
    reg_check(ADDRESS_SAMPLES);
    reg_check(9'(ADDRESS_SEED + 2));
    check_counters(0);

    // Re-enable: the first sample is history
    enable_tile(1'b1);
    present(~last);
    if (!model.last_was_history)
      fail("model: first sample after re-enable is not history");
    for (int s = 0; s < SLOTS; s++)
      expect_record(s, 3'b000, "history after re-enable");
    present(last);
    expect_record(0, 3'b001, "sample after history");

    // Writing 1 while enabled is not a rise
    quiesce();
    enable_tile(1'b1);
    present(~last);
    if (model.last_was_history)
      fail("model: a write of 1 while enabled made a history sample");
    expect_record(0, 3'b001, "sample after CTRL rewritten");

    // Off and on with nothing in between
    quiesce();
    enable_tile(1'b0);
    enable_tile(1'b1);
    present(last);
    if (!model.last_was_history)
      fail("model: history lost across a quick disable");
    push_traffic(200, 70, 1);
    drain();

    // A history sample neither counts toward a pulse spacing nor restarts it.
    // Toggle, one quiet sample, disable and enable, history, one quiet sample,
    // toggle: the distance is 3, below the spacing of 4.
    quiesce();
    for (int s = 0; s < SLOTS; s++)
      set_slot(s, PROTOCOL_PULSE, 1'b1, 8'h01, 8'd4, s, 0, 0, 0, 0, 0, 0, 0);
    set_all_probabilities(8'h00);
    settle();
    last = '0;
    present(last);
    present(last);
    last[SLOTS-1:0] = '1;
    present(last);
    present(last);
    quiesce();
    enable_tile(1'b0);
    enable_tile(1'b1);
    present(last);
    if (!model.last_was_history)
      fail("model: no history sample after re-enable");
    present(last);
    last[SLOTS-1:0] = '0;
    present(last);
    for (int s = 0; s < SLOTS; s++)
      expect_record(s, 3'b001, "toggle at distance 3 across a history sample");
    drain();
    set_spread_slots(PROTOCOL_BUS, 8'hFF);
    set_all_probabilities(8'hFF);
    settle();

    // Toggle the enable between bursts, with a stalling receiver
    ready_mode = READY_PERIODIC;
    ready_period = 3;
    ready_on = 1;
    for (int k = 0; k < 4; k++) begin
      push_traffic(30, 100, 1);
      quiesce();
      enable_tile(1'b0);
      push_traffic(10, 100, 1);
      quiesce();
      enable_tile(1'b1);
    end
    drain();
    ready_mode = READY_ALWAYS;
    taken_before = model.records_taken;
    clk_cycles_wait(200);
    if (model.records_taken != taken_before)
      fail("records after the queue drained");
    check_all_counters();
  endtask

  // ===========================================================================
  // Test: resets
  // ===========================================================================

  // Every slot armed, so each one holds state when a reset arrives
  task automatic configure_small();
    set_spread_slots(PROTOCOL_BUS, 8'hFF);
    set_slot(1, PROTOCOL_HANDSHAKE, 1'b1, 8'hFF, 8'd0, 8, 9, 10, 11, 12, 13, 14, 15);
    set_slot(2, PROTOCOL_PULSE, 1'b1, 8'hFF, 8'd3, 16, 17, 18, 19, 20, 21, 22, 23);
    set_slot(SLOTS - 1, PROTOCOL_BUS, 1'b1, 8'hF0, 8'd0, 90, 91, 92, 93, 94, 95, 0, 1);
    reg_write(9'(ADDRESS_PROB + 0), 32'hFFFF_FFFF, 1'b0);
    reg_write(9'(ADDRESS_PROB + 1), 32'h8080_8080, 1'b0);
    reg_write(9'(ADDRESS_PROB + 23), 32'hFF40_FF40, 1'b0);
    enable_tile(1'b1);
  endtask

  task automatic check_reset_values();
    reg_check(ADDRESS_CTRL);
    reg_check(ADDRESS_SAMPLES);
    reg_check(ADDRESS_FIFO_DROPS);
    reg_check(9'(ADDRESS_SEED + 0));
    reg_check(9'(ADDRESS_SEED + GENERATORS - 1));
    reg_check(9'(ADDRESS_PROB + 0));
    reg_check(9'(ADDRESS_PROB + GENERATORS - 1));
    reg_check(9'(ADDRESS_SELECT + 0));
    reg_check(9'(ADDRESS_SELECT + 2 * SLOTS - 1));
    for (int s = 0; s < SLOTS; s++) begin
      reg_check(9'(ADDRESS_SLOT + 4 * s));
      check_counters(s);
    end
  endtask

  task automatic run_resets();
    logic        done;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [8:0]  address;
    int          packet;

    ring_period = 10.0;
    power_up();
    configure_small();

    // -- rst_n alone in mid-traffic, at its minimum length --------------------
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    push_traffic(400, 100, 1);
    clk_cycles_wait(200);
    core_reset(40.0);
    clk_cycles_wait(20);
    quiesce();
    ready_mode = READY_ALWAYS;
    check_reset_values();
    configure_small();
    push_traffic(100, 100, 1);
    drain();
    check_all_counters();

    // -- ring_rst_n alone in mid-traffic ---------------------------------------
    push_traffic(600, 100, 1);
    clk_cycles_wait(100);
    ring_reset(40.0);
    reg_check(9'(ADDRESS_PROB + 1));
    reg_check(9'(ADDRESS_SLOT + 4));
    reg_check_rising(ADDRESS_SAMPLES);
    drain();
    check_all_counters();

    // -- Both together ---------------------------------------------------------
    push_traffic(300, 100, 1);
    clk_cycles_wait(100);
    fork
      core_reset(40.0);
      ring_reset(40.0);
    join
    quiesce();
    check_reset_values();
    configure_small();

    // -- A core reset during a read, and the first cycle after it -------------
    address = 9'(ADDRESS_PROB + 1);
    expect_pass(address, 1'b0, "read before rst_n");
    #3;
    core_reset(40.0);
    expect_pass(address, 1'b0, "read in the first cycle after rst_n");
    host.read(TILE_NODE, address, data);
    if (data !== model.read(address))
      fail($sformatf("read after rst_n returned %h, expected %h", data, model.read(address)));
    configure_small();

    // A held word is discarded by rst_n
    expect_pass(address, 1'b0, "read before rst_n");
    ring_cycles_wait(10);
    core_reset(40.0);
    ring_cycles_wait(6);
    expect_pass(address, 1'b0, "read after rst_n, hold discarded");
    host.read(TILE_NODE, address, data);
    if (data !== model.read(address))
      fail($sformatf("read after rst_n returned %h, expected %h", data, model.read(address)));
    configure_small();

    // A write done just before rst_n is gone after it
    host.write_once(TILE_NODE, 9'(ADDRESS_PROB + 2), 32'h5555_AAAA, done);
    if (!done)
      fail("write to an idle node answered busy");
    core_reset(40.0);
    clk_cycles_wait(10);
    reg_check(9'(ADDRESS_PROB + 2));

    // Accesses answer busy while the core is in reset
    rst_n = 1'b0;
    ring_cycles_wait(3);
    host.read_once(TILE_NODE, ADDRESS_CTRL, done, data);
    if (done)
      fail("read answered done during rst_n");
    host.write_once(TILE_NODE, ADDRESS_CTRL, 32'h1, done);
    if (done)
      fail("write answered done during rst_n");
    rst_n = 1'b1;

    // A write in the first cycle after rst_n ends
    host.write_once(TILE_NODE, 9'(ADDRESS_PROB + 3), 32'h0F0F_0F0F, done);
    if (done)
      model.write(9'(ADDRESS_PROB + 3), 32'h0F0F_0F0F);
    ring_cycles_wait(10);
    reg_check(9'(ADDRESS_PROB + 3));
    configure_small();

    // -- Ring reset: a hold is discarded, a write is made once ----------------
    expect_pass(address, 1'b0, "read before ring_rst_n");
    ring_cycles_wait(10);
    ring_reset(40.0);
    expect_pass(address, 1'b0, "read after ring_rst_n, hold discarded");
    host.read(TILE_NODE, address, data);
    if (data !== model.read(address))
      fail($sformatf("read after ring_rst_n returned %h, expected %h", data, model.read(address)));

    old_value = model.read(9'(ADDRESS_PROB + 4));
    host.write_once(TILE_NODE, 9'(ADDRESS_PROB + 4), 32'h3C3C_3C3C, done);
    ring_reset(40.0);
    host.read(TILE_NODE, 9'(ADDRESS_PROB + 4), data);
    if (data === 32'h3C3C_3C3C)
      model.write(9'(ADDRESS_PROB + 4), data);
    else if (data !== old_value)
      fail($sformatf("write across ring_rst_n left %h, neither old %h nor new", data, old_value));

    // A write in the first cycle allowed after ring_rst_n ends
    ring_reset(40.0);
    host.write(TILE_NODE, 9'(ADDRESS_PROB + 5), 32'h7777_1111);
    model.write(9'(ADDRESS_PROB + 5), 32'h7777_1111);
    reg_check(9'(ADDRESS_PROB + 5));

    // A word already valid in the first cycle after ring_rst_n ends follows no
    // idle cycle, so the node takes it for no header and passes the packet on
    // untouched. The release lands 1 ns after a falling edge, the node's
    // synchronizer lets it go at the third rising edge, and a host that waits
    // two falling edges drives the word just before it.
    for (int k = 0; k < 2; k++) begin
      old_value = model.read(9'(ADDRESS_PROB + 9));
      ring_rst_n = 1'b0;
      #40;
      @(negedge ring_clk);
      #1;
      host.release_wait = 2;
      ring_rst_n = 1'b1;
      host.send(host.header_of(TILE_NODE, k == 0, 9'(ADDRESS_PROB + 9)), 32'hA5A5_5A5A, 1, 1'b1,
                packet);
      host.await(packet);
      host.release_wait = 9;
      reg_check(9'(ADDRESS_PROB + 9));
      if (model.read(9'(ADDRESS_PROB + 9)) !== old_value)
        fail("model changed by a packet in the first cycle after ring_rst_n");
    end

    // -- Resets at several phases of a read ----------------------------------
    // The first pass starts the read; the reset lands before, during or after
    // the answer crosses back. The read afterwards returns the current value.
    for (int k = 0; k < 24; k++) begin
      host.send(host.header_of(TILE_NODE, 1'b0, address), 32'h0, 1, 1'b0, packet);
      #(1.0 + 1.7 * k);
      if (k % 3 != 2)
        core_reset(40.0);
      else
        ring_reset(40.0);
      host.await(packet);
      ring_cycles_wait(2);
      host.read(TILE_NODE, address, data);
      if (data !== model.read(address))
        fail($sformatf("read after a reset at phase %0d returned %h, expected %h", k, data,
                       model.read(address)));
      if (k % 3 != 2)
        reg_write(address, 32'h1234_0000 + k);
    end

    // -- Pulse counters return to 255 under a reset with the clock stopped ---
    // Every slot toggled in its last sample, so a counter that missed the reset
    // makes the first toggle afterwards too close.
    for (int s = 0; s < SLOTS; s++)
      set_slot(s, PROTOCOL_PULSE, 1'b1, 8'h01, 8'd255, s, 0, 0, 0, 0, 0, 0, 0);
    enable_tile(1'b1);
    present('0);
    present('1);
    present('0);
    if (model.toggle_count[0] !== 8'h00)
      fail("model: pulse counters not restarted before the reset");
    drain();
    clk_cycles_wait(300);
    core_reset(40.0);
    clk_cycles_wait(20);
    for (int s = 0; s < SLOTS; s++)
      set_slot(s, PROTOCOL_PULSE, 1'b1, 8'h01, 8'd255, s, 0, 0, 0, 0, 0, 0, 0);
    enable_tile(1'b1);
    present('0);
    present('1);
    for (int s = 0; s < SLOTS; s++)
      expect_record(s, 3'b000, "first toggle after a reset");
    drain();
    configure_small();

    // -- Reset with records in the FIFO -------------------------------------
    ready_mode = READY_NEVER;
    push_traffic(60, 100, 1);
    quiesce();
    if (model.fifo.size() < 4)
      fail("model: FIFO not filled before the reset");
    core_reset(40.0);
    ready_mode = READY_ALWAYS;
    clk_cycles_wait(200);
    check_reset_values();

    // -- rst_n while a write crosses, at several phases ------------------------
    for (int k = 0; k < 4; k++) begin
      configure_small();
      push_traffic(200, 100, 1);
      host.send(host.header_of(TILE_NODE, 1'b1, 9'(ADDRESS_PROB + 6)), 32'h9999_0000 + k, 1,
                1'b0, packet);
      #(3.0 + 2.7 * k);
      core_reset(40.0 + 1.3 * k);
      host.await(packet);
      quiesce();
      clk_cycles_wait(10);
      reg_check(9'(ADDRESS_PROB + 6));
    end
    check_reset_values();
  endtask

  // ===========================================================================
  // Test: sweep
  // ===========================================================================
  // A reset of minimum length starts in every clk cycle of one ring access,
  // which also places it on both sides of every ring_clk edge, from 1 ns
  // before the rising edge ahead of the one that takes the header until the
  // node is idle again. After each reset the next access is sent at once and
  // a vector waits for smp_ready. The access in flight is judged by the
  // specification's rules: rst_n abandons it, ring_rst_n lets an access that
  // reached the core finish once, and either discards a held read.

  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  localparam real SWEEP_WRITE_NS = 100.0;
  localparam real SWEEP_READ_NS  = 140.0;

  logic        sweep_complete = 1'b0;
  logic        sweep_done     = 1'b0;
  logic        sweep_pass_done [2];
  logic [31:0] sweep_pass_data [2];
  real         sweep_pass_ns   [2];
  real         sweep_pass_sent = 0.0;

  function automatic string reset_name(int kind);
    return (kind == RESET_CORE) ? "rst_n" : (kind == RESET_RING) ? "ring_rst_n" : "both resets";
  endfunction

  task automatic sweep_reset(int kind);
    if (kind != RESET_RING)
      rst_n = 1'b0;
    if (kind != RESET_CORE)
      ring_rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // A write of FIFO_DROPS shows each time that it is made as one overflow
  // record, so the records that leave count the writes made.
  task automatic sweep_write(int kind, real offset_ns, int point);
    logic [31:0] value;
    real         asserted;

    value = 32'h0000_8000 | 32'(point);
    evt_ignore = 1000000;
    unchecked_records = 0;
    sweep_done = 1'b0;
    sweep_complete = 1'b0;
    @(negedge ring_clk);
    #0.5;
    fork
      begin
        host.write_once(TILE_NODE, ADDRESS_FIFO_DROPS, value, sweep_done);
        sweep_complete = 1'b1;
      end
    join_none
    #(0.5 * ring_period - 1.5 + offset_ns);
    asserted = $realtime;
    sweep_reset(kind);
    push_vector(1'b1, random96());
    host.write(TILE_NODE, ADDRESS_CTRL, 32'h1);
    model.write(ADDRESS_CTRL, 32'h1);
    wait (sweep_complete);
    settle();
    evt_ignore = 0;

    if (unchecked_records > 1)
      fail($sformatf("%s at %0.2f ns of a write: the write was made %0d times", reset_name(kind),
                     offset_ns, unchecked_records));
    if (unchecked_records == 1 && unchecked_record !== {TILE_ID, 1'b1, 44'h0, value[15:0]})
      fail($sformatf("%s at %0.2f ns of a write: record %h", reset_name(kind), offset_ns,
                     unchecked_record));
    if (kind == RESET_RING && sweep_done && unchecked_records != 1)
      fail($sformatf("ring_rst_n at %0.2f ns of a write answered done: the write was not made",
                     offset_ns));
    if (kind != RESET_RING && unchecked_records == 1 && unchecked_ns > asserted)
      fail($sformatf("%s at %0.2f ns of a write: the write was made after the reset",
                     reset_name(kind), offset_ns));
    reg_check(ADDRESS_FIFO_DROPS);
    present(random96());
    reg_check(ADDRESS_SAMPLES);
  endtask

  // The read is of SAMPLES in two passes, the retry 4 ring_clk cycles after
  // the first returns, as the ring host makes it, and the access after the
  // reset is a first pass of the same read. A vector taken at the release
  // moves SAMPLES after a ring_rst_n alone, and rst_n clears it, so a word
  // held across either reset would return the old count.
  task automatic sweep_read(int kind, real offset_ns);
    logic [31:0] counted;
    logic [31:0] expected;
    real         asserted;
    real         released;
    logic        first_done;
    logic [31:0] first_data;

    counted = model.samples;
    sweep_complete = 1'b0;
    @(negedge ring_clk);
    #0.5;
    fork
      begin
        for (int k = 0; k < 2; k++) begin
          if (k > 0) begin
            ring_cycles_wait(4);
            sweep_pass_sent = $realtime;
          end
          host.read_once(TILE_NODE, ADDRESS_SAMPLES, sweep_pass_done[k], sweep_pass_data[k]);
          sweep_pass_ns[k] = $realtime;
        end
        sweep_complete = 1'b1;
      end
    join_none
    #(0.5 * ring_period - 1.5 + offset_ns);
    asserted = $realtime;
    sweep_reset(kind);
    released = $realtime;
    push_vector(1'b1, random96());
    host.read_once(TILE_NODE, ADDRESS_SAMPLES, first_done, first_data);
    host.write(TILE_NODE, ADDRESS_CTRL, 32'h1);
    model.write(ADDRESS_CTRL, 32'h1);
    wait (sweep_complete);

    expected = model.samples;
    if (first_done && first_data !== expected)
      fail($sformatf("%s at %0.2f ns of a read: the first read after it returned %h, expected %h",
                     reset_name(kind), offset_ns, first_data, expected));
    if (sweep_pass_done[0])
      fail($sformatf("%s at %0.2f ns of a read: the first pass answered done", reset_name(kind),
                     offset_ns));
    if (sweep_pass_ns[1] < asserted && !sweep_pass_done[1])
      fail($sformatf("%s at %0.2f ns of a read: the retry before the reset answered busy",
                     reset_name(kind), offset_ns));
    if (sweep_pass_done[1] && sweep_pass_data[1] !== counted && sweep_pass_data[1] !== expected)
      fail($sformatf("%s at %0.2f ns of a read: the retry returned %h, neither %h nor %h",
                     reset_name(kind), offset_ns, sweep_pass_data[1], counted, expected));
    if (sweep_pass_done[1] && sweep_pass_ns[1] < asserted && sweep_pass_data[1] !== counted)
      fail($sformatf("%s at %0.2f ns of a read: the retry before the reset returned %h, expected %h",
                     reset_name(kind), offset_ns, sweep_pass_data[1], counted));
    if (sweep_pass_done[1] && sweep_pass_sent > released && sweep_pass_data[1] !== expected)
      fail($sformatf("%s at %0.2f ns of a read: the retry after the reset returned %h, expected %h",
                     reset_name(kind), offset_ns, sweep_pass_data[1], expected));
    reg_check(ADDRESS_SAMPLES);
    present(random96());
    reg_check(ADDRESS_SAMPLES);
  endtask

  task automatic run_sweep();
    string access;
    int    points;
    int    point;

    access = "write";
    void'($value$plusargs("access=%s", access));
    if (access != "write" && access != "read") begin
      fail($sformatf("unknown access '%s'", access));
      return;
    end

    power_up();
    set_spread_slots(PROTOCOL_BUS, 8'hFF);
    enable_tile(1'b1);
    points = int'(((access == "write") ? SWEEP_WRITE_NS : SWEEP_READ_NS) / clk_period) + 1;
    point = 0;
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int k = 0; k < points; k++) begin
        if (access == "write")
          sweep_write(kind, k * clk_period, point);
        else
          sweep_read(kind, k * clk_period);
        point++;
      end
      check_all_counters();
    end
    $display("sweep: %0d resets in %s accesses", point, access);
  endtask

  // ===========================================================================
  // Test: overflow
  // ===========================================================================

  task automatic run_overflow();
    power_up();
    set_spread_slots(PROTOCOL_BUS, 8'hFF);
    set_all_probabilities(8'hFF);
    for (int s = 0; s < SLOTS; s++)
      for (int k = 1; k < 4; k++)
        reg_write(9'(ADDRESS_SLOT + 4 * s + k), 32'h0000_FFF0 | 32'(s), 1'b0);
    enable_tile(1'b1);

    // Every slot flags and the receiver is always ready: a record every cycle
    push_traffic(700, 100, 1);
    clk_cycles_wait(200);
    start_measure();
    clk_cycles_wait(400);
    measuring = 1'b0;
    $display("FIGURE tile_peak_records_per_cycle %0.3f",
             real'(measure_taken) / real'(measure_cycles));
    if (measure_taken != measure_cycles)
      fail($sformatf("%0d records in %0d cycles with every slot flagging", measure_taken,
                     measure_cycles));
    drain();
    check_all_counters();

    // Sustained overload: every slot flags, the receiver takes one in three
    ready_mode = READY_PERIODIC;
    ready_period = 3;
    ready_on = 1;
    push_traffic(1200, 100, 1);
    clk_cycles_wait(300);
    overflow_records = 0;
    smallest_overflow_gap = 1000000;
    clk_cycles_wait(800);
    if (overflow_records < 3)
      fail($sformatf("only %0d overflow records under sustained overload", overflow_records));
    if (smallest_overflow_gap < OVERFLOW_RESERVE)
      fail($sformatf("only %0d violation records between overflow records", smallest_overflow_gap));
    drain();
    check_all_counters();

    // Long stall, then FIFO_DROPS driven into saturation while the FIFO is full
    ready_mode = READY_NEVER;
    push_traffic(400, 100, 1);
    clk_cycles_wait(200);
    host.write(TILE_NODE, ADDRESS_FIFO_DROPS, 32'h0000_FFFE);
    model.write(ADDRESS_FIFO_DROPS, 32'h0000_FFFE);
    wait_stimulus();
    clk_cycles_wait(20);
    if (model.fifo_drops !== 16'hFFFF)
      fail("model: FIFO_DROPS did not saturate");
    ready_mode = READY_ALWAYS;
    drain();
    check_all_counters();

    // Stall of 150 cycles with sparse traffic, then bursts against a slow receiver
    ready_mode = READY_NEVER;
    push_traffic(150, 30, 1);
    wait_stimulus();
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    push_traffic(600, 60, 2);
    drain();
    ready_mode = READY_ALWAYS;
    check_all_counters();
  endtask

  // ===========================================================================
  // Test: random
  // ===========================================================================

  task automatic random_configuration();
    logic [31:0] word;
    int          choice;
    for (int s = 0; s < SLOTS; s++) begin
      choice = random_below(8);
      set_slot(s, 2'(random_below(4)), random_below(5) != 0, 8'(random32()),
               (choice == 0) ? 8'd255 : 8'(random_below(7)),
               random_below(128), random_below(96), random_below(96), random_below(96),
               random_below(96), random_below(96), random_below(96), random_below(100));
    end
    for (int k = 0; k < GENERATORS; k++) begin
      for (int j = 0; j < 4; j++) begin
        choice = random_below(6);
        word[8*j +: 8] = (choice == 0) ? 8'h00 : (choice == 1) ? 8'hFF : (choice == 2) ? 8'h01 :
                         8'(random32());
      end
      reg_write(9'(ADDRESS_PROB + k), word, 1'b0);
    end
    for (int k = 0; k < 4; k++)
      reg_write(9'(ADDRESS_SEED + random_below(GENERATORS)), (k == 0) ? 32'h0 : random32(), 1'b0);
    if (random_below(3) == 0)
      reg_write(9'(ADDRESS_SLOT + 4 * random_below(SLOTS) + 1 + random_below(3)),
                32'h0000_FFF0 | 32'(random_below(16)), 1'b0);
    if (random_below(2) == 0)
      enable_tile(1'b0);
    enable_tile(1'b1);
  endtask

  task automatic random_traffic(int cycles);
    int left;
    int length;
    left = cycles;
    while (left > 0) begin
      length = 20 + random_below(300);
      case (random_below(4))
        0: ready_mode = READY_ALWAYS;
        1: begin
          ready_mode = READY_RANDOM;
          ready_percent = 20 + random_below(80);
        end
        2: begin
          ready_mode = READY_PERIODIC;
          ready_period = 2 + random_below(6);
          ready_on = 1;
        end
        default: ready_mode = READY_NEVER;
      endcase
      case (random_below(4))
        0: push_traffic(length, 100, 1);
        1: push_traffic(length, 50, 2);
        2: push_traffic(length, 10, 1);
        default: begin
          push_idle(random_below(120));
          push_traffic(length, 100, 4);
        end
      endcase
      wait_stimulus();
      left -= length;
    end
    ready_mode = READY_ALWAYS;
  endtask

  task automatic run_random();
    int choice;
    power_up();
    for (int episode = 0; episode < 6; episode++) begin
      quiesce();
      random_configuration();
      push_traffic(500, 100, 1);
      choice = random_below(4);
      if (choice == 0) begin
        reg_check(9'(ADDRESS_SLOT + 4 * random_below(SLOTS)));
        reg_check_rising(9'(ADDRESS_SLOT + 4 * random_below(SLOTS) + 1));
      end else if (choice == 1) begin
        seed_check_running(random_below(GENERATORS));
      end
      random_traffic(1500);
      if (episode == 2) begin
        push_traffic(300, 100, 1);
        clk_cycles_wait(50 + random_below(100));
        #(random_below(100) * 0.01);
        core_reset(40.0 + random_below(40));
        quiesce();
        check_reset_values();
        continue;
      end
      if (episode == 4) begin
        push_traffic(300, 100, 1);
        ring_cycles_wait(5 + random_below(20));
        #(random_below(100) * 0.01);
        ring_reset(40.0 + random_below(40));
      end
      drain();
      check_all_counters();
      for (int k = 0; k < 3; k++)
        reg_check(9'(ADDRESS_SEED + random_below(GENERATORS)));
    end
  endtask

  // ===========================================================================
  // Test: cases
  // ===========================================================================

  logic [47:0]  case_config  [4096];
  logic [103:0] case_samples [4096];
  logic [67:0]  case_expect  [4096];

  function automatic logic file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic run_case(string name);
    string       base;
    int          count;
    int          position;

    base = {"tests/cases/", name};
    foreach (case_config[k])
      case_config[k] = '0;
    foreach (case_samples[k])
      case_samples[k] = '0;
    foreach (case_expect[k])
      case_expect[k] = '0;
    if (!file_exists({base, ".cfg.hex"}) || !file_exists({base, ".smp.hex"}) ||
        !file_exists({base, ".rec.hex"})) begin
      fail($sformatf("case %s: a file of the case is missing", name));
      return;
    end
    $readmemh({base, ".cfg.hex"}, case_config);
    $readmemh({base, ".smp.hex"}, case_samples);
    $readmemh({base, ".rec.hex"}, case_expect);

    // A fresh tile for every case
    core_reset(40.0);
    clk_cycles_wait(10);

    case_records.delete();
    position = 0;
    while (position < 4096 && case_expect[position][67:64] == 4'h1) begin
      case_records.push_back(case_expect[position][63:0]);
      position++;
    end
    case_any_tile = 1'b0;
    for (int k = 0; k + 4 < name.len(); k++)
      if (name.substr(k, k + 3) == "tile" && name[k + 4] >= 8'h30 && name[k + 4] <= 8'h37)
        case_any_tile = 1'b1;
    case_taken = 0;
    case_active = 1'b1;

    count = 0;
    while (count < 4096 && case_config[count][47:44] == 4'h1) begin
      if (case_config[count][40:32] == ADDRESS_FIFO_DROPS && case_config[count][15:0] != 16'h0)
        reg_write_drops(case_config[count][31:0]);
      else
        reg_write(case_config[count][40:32], case_config[count][31:0], 1'b0);
      count++;
    end
    if (count == 0 || case_config[count - 1][43:32] != 12'h000 || case_config[count - 1][31:0] != 32'h1) begin
      fail($sformatf("case %s: configuration does not end with CTRL = 1", name));
      case_active = 1'b0;
      return;
    end
    settle();

    position = 0;
    while (position < 4096 && case_samples[position][103:100] == 4'h1) begin
      push_vector(case_samples[position][96], case_samples[position][95:0]);
      position++;
    end
    drain();
    clk_cycles_wait(50);
    case_active = 1'b0;
    if (case_taken != case_records.size())
      fail($sformatf("case %s: %0d records left the tile, the case file has %0d", name, case_taken,
                     case_records.size()));
    $display("case %s: %0d configuration writes, %0d vectors, %0d records", name, count, position,
             case_taken);
  endtask

  // Case names come from +cases=NAME,NAME or else from tests/cases/index.txt
  task automatic run_cases();
    int    handle;
    string list;
    string line;
    string name;
    string names [$];

    list = "";
    if ($value$plusargs("cases=%s", list)) begin
      name = "";
      for (int k = 0; k <= list.len(); k++) begin
        if (k == list.len() || list[k] == 8'h2C) begin
          if (name.len() > 0)
            names.push_back(name);
          name = "";
        end else begin
          name = $sformatf("%s%c", name, list[k]);
        end
      end
    end else begin
      handle = $fopen("tests/cases/index.txt", "r");
      if (handle == 0) begin
        fail("no +cases= list and no tests/cases/index.txt: the case vectors cannot be found");
        return;
      end
      while (!$feof(handle)) begin
        line = "";
        void'($fgets(line, handle));
        name = "";
        for (int k = 0; k < line.len(); k++)
          if (line[k] > 8'h20)
            name = $sformatf("%s%c", name, line[k]);
        if (name.len() > 0 && name[0] != 8'h23)
          names.push_back(name);
      end
      $fclose(handle);
    end
    if (names.size() == 0) begin
      fail("the case list names no case");
      return;
    end

    power_up();
    foreach (names[k])
      run_case(names[k]);
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    for (int k = 0; k < 4; k++)
      void'(random32());
    model = new(TILE_ID);
    host.latency = 1;
    host.served_nodes = 16'h0001 << TILE_NODE;
    host.retry_gap = 1;

    case (test_name)
      "workload": begin
        ring_period = 10.0;
        watchdog_ns = 400000.0;
      end
      "resets": begin
        ring_period = 10.0;
        watchdog_ns = 200000.0;
      end
      "sweep": begin
        ring_period = 10.0;
        watchdog_ns = 1000000.0;
      end
      "cases":    watchdog_ns = 400000.0;
      default:    watchdog_ns = 100000.0;
    endcase

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "rules":    run_rules();
      "idle":     run_idle();
      "ring":     run_ring();
      "enable":   run_enable();
      "resets":   run_resets();
      "sweep":    run_sweep();
      "overflow": run_overflow();
      "random":   run_random();
      "cases":    run_cases();
      default:    fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
