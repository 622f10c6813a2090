// ---------------------------------------------------------------------------
// gv_ring_host.sv    Ring host with packet checks and retries
// ---------------------------------------------------------------------------

module gv_ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  // -- Settings, written by the testbench --------------------------------------
  int          latency      = 1;          // register stages from ring_in to ring_out
  logic [15:0] served_nodes = 16'h0000;   // nodes that may answer packets
  int          max_tries    = 64;
  int          retry_gap    = 2;
  int          release_wait = 9;          // first sending cycle after ring_rst_n rises

  // -- State ---------------------------------------------------------------------
  localparam int TABLE_SIZE = 256;

  typedef struct {
    logic        valid;
    logic [15:0] word;
    int          packet;
    int          position;
  } slot_word_t;

  typedef struct {
    int          cycle;
    logic [15:0] word;
    int          packet;
    int          position;
  } flight_word_t;

  int           errors        = 0;
  int           cycle         = 0;
  int           reset_low     = 0;
  int           since_release = 0;
  int           next_packet   = 0;
  int           busy_answers  = 0;
  int           done_answers  = 0;
  slot_word_t   transmit_queue [$];
  flight_word_t in_flight [$];

  logic [15:0]  sent_word     [TABLE_SIZE][3];
  logic [15:0]  returned_word [TABLE_SIZE][3];
  int           returned      [TABLE_SIZE];
  logic         lost          [TABLE_SIZE];
  logic         untouched     [TABLE_SIZE];
  logic         complete      [TABLE_SIZE];
  logic         answer_busy   [TABLE_SIZE];
  logic         answer_done   [TABLE_SIZE];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    for (int p = 0; p < TABLE_SIZE; p++) begin
      returned[p] = 0;
      lost[p] = 1'b0;
      untouched[p] = 1'b0;
      complete[p] = 1'b0;
      answer_busy[p] = 1'b0;
      answer_done[p] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        sent_word[p][k] = '0;
        returned_word[p][k] = '0;
      end
    end
  end

  function automatic void error(string message);
    errors++;
    $display("ERROR %0t ns ring: %s", $time, message);
  endfunction

  // -- Packet check --------------------------------------------------------------
  // A node that is named may set busy or done in the header and, on a read
  // that is done, replace both data words. Every other word passes unchanged.
  function automatic void check_packet(int p);
    logic [15:0] header;
    logic [15:0] answer;
    logic        served;

    header = sent_word[p][0];
    answer = returned_word[p][0];
    served = served_nodes[header[15:12]] && !untouched[p];
    complete[p] = 1'b1;

    if (!served) begin
      for (int k = 0; k < 3; k++)
        if (returned_word[p][k] !== sent_word[p][k])
          error($sformatf("packet %0d word %0d changed from %h to %h", p, k, sent_word[p][k],
                          returned_word[p][k]));
      return;
    end

    if ((answer & 16'hF9FF) !== (header & 16'hF9FF))
      error($sformatf("header %h returned as %h", header, answer));
    answer_busy[p] = (answer[10:9] == 2'b10);
    answer_done[p] = (answer[10:9] == 2'b01);
    if (!answer_busy[p] && !answer_done[p])
      error($sformatf("header %h returned with busy and done %b", header, answer[10:9]));
    if (answer_busy[p])
      busy_answers++;
    if (answer_done[p])
      done_answers++;

    if (header[11] || !answer_done[p])
      for (int k = 1; k < 3; k++)
        if (returned_word[p][k] !== sent_word[p][k])
          error($sformatf("header %h: data word %0d changed from %h to %h", answer, k,
                          sent_word[p][k], returned_word[p][k]));
  endfunction

  function automatic void abandon();
    for (int k = 0; k < in_flight.size(); k++)
      lost[in_flight[k].packet % TABLE_SIZE] = 1'b1;
    for (int k = 0; k < transmit_queue.size(); k++)
      if (transmit_queue[k].valid)
        lost[transmit_queue[k].packet % TABLE_SIZE] = 1'b1;
    in_flight.delete();
    transmit_queue.delete();
  endfunction

  // -- Line driver and monitor, on the falling edge ------------------------------
  always @(negedge ring_clk) begin
    flight_word_t arrival;
    slot_word_t   next;
    int           p;

    cycle++;
    if (!ring_rst_n) begin
      reset_low++;
      since_release = 0;
      abandon();
      if (reset_low >= 3 && (ring_out_valid !== 1'b0 || ring_out_data !== 16'h0000))
        error($sformatf("ring output %b %h while ring_rst_n is low", ring_out_valid, ring_out_data));
      ring_in_valid = 1'b0;
      ring_in_data = 16'h0000;
    end else begin
      reset_low = 0;
      if (since_release < 1000000)
        since_release++;

      // Output words
      if (ring_out_valid === 1'b1) begin
        if (in_flight.size() == 0) begin
          error($sformatf("word %h at ring_out that was never sent", ring_out_data));
        end else begin
          arrival = in_flight.pop_front();
          if (cycle != arrival.cycle + latency)
            error($sformatf("word %h took %0d cycles", arrival.word, cycle - arrival.cycle));
          p = arrival.packet % TABLE_SIZE;
          returned_word[p][arrival.position] = ring_out_data;
          returned[p]++;
          if (returned[p] == 3)
            check_packet(p);
        end
      end else if (ring_out_valid !== 1'b0) begin
        error("ring_out_valid unknown");
      end else if (ring_out_data !== 16'h0000) begin
        // The host sends 0 with every idle word, and every node passes it on
        error($sformatf("idle word at ring_out carries %h", ring_out_data));
      end
      while (in_flight.size() > 0 && in_flight[0].cycle + latency < cycle) begin
        arrival = in_flight.pop_front();
        error($sformatf("word %h of packet %0d did not return", arrival.word, arrival.packet));
        lost[arrival.packet % TABLE_SIZE] = 1'b1;
      end

      // Input words
      if (transmit_queue.size() > 0 && since_release >= release_wait) begin
        next = transmit_queue.pop_front();
        ring_in_valid = next.valid;
        ring_in_data = next.valid ? next.word : 16'h0000;
        if (next.valid)
          in_flight.push_back('{cycle: cycle, word: next.word, packet: next.packet, position: next.position});
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0000;
      end
    end
  end

  // -- Packets -------------------------------------------------------------------

  // Queue one packet, followed by the idle cycle that marks the next header.
  // With gap = 0 the next packet follows at once and is not a packet to any node.
  task automatic send(input logic [15:0] header, input logic [31:0] data, input int gap,
                      input logic pass_only, output int packet);
    int p;
    packet = next_packet;
    next_packet++;
    p = packet % TABLE_SIZE;
    sent_word[p][0] = header;
    sent_word[p][1] = data[31:16];
    sent_word[p][2] = data[15:0];
    returned[p] = 0;
    lost[p] = 1'b0;
    untouched[p] = pass_only;
    complete[p] = 1'b0;
    answer_busy[p] = 1'b0;
    answer_done[p] = 1'b0;
    for (int k = 0; k < 3; k++)
      transmit_queue.push_back('{valid: 1'b1, word: sent_word[p][k], packet: packet, position: k});
    for (int k = 0; k < gap; k++)
      transmit_queue.push_back('{valid: 1'b0, word: 16'h0000, packet: packet, position: 0});
  endtask

  task automatic await(input int packet);
    int p;
    int waited;
    p = packet % TABLE_SIZE;
    waited = 0;
    while (!complete[p] && !lost[p]) begin
      @(negedge ring_clk);
      waited++;
      if (waited == 2000) begin
        error($sformatf("packet %0d never returned", packet));
        lost[p] = 1'b1;
      end
    end
  endtask

  function automatic logic answered_busy(int packet);
    return answer_busy[packet % TABLE_SIZE];
  endfunction

  function automatic logic [15:0] header_of(logic [3:0] node, logic write, logic [8:0] address);
    return {node, write, 2'b00, address};
  endfunction

  function automatic logic [31:0] read_pattern(int packet);
    return 32'hC0DE_0000 | 32'(packet[15:0]);
  endfunction

  // One pass of a packet, answered by its status and the words that returned
  task automatic exchange(input logic [15:0] header, input logic [31:0] data,
                          output logic done, output logic busy, output logic is_lost,
                          output logic [31:0] answer);
    int packet;
    int p;
    send(header, data, 1, 1'b0, packet);
    await(packet);
    p = packet % TABLE_SIZE;
    done = answer_done[p];
    busy = answer_busy[p];
    is_lost = lost[p];
    answer = {returned_word[p][1], returned_word[p][2]};
  endtask

  task automatic write_once(input logic [3:0] node, input logic [8:0] address,
                            input logic [31:0] data, output logic done);
    logic        busy;
    logic        is_lost;
    logic [31:0] answer;
    exchange(header_of(node, 1'b1, address), data, done, busy, is_lost, answer);
  endtask

  task automatic read_once(input logic [3:0] node, input logic [8:0] address,
                           output logic done, output logic [31:0] data);
    logic busy;
    logic is_lost;
    exchange(header_of(node, 1'b0, address), read_pattern(next_packet), done, busy, is_lost, data);
  endtask

  // Write, repeated while the node answers busy
  task automatic write(input logic [3:0] node, input logic [8:0] address, input logic [31:0] data);
    logic done;
    int   tries;
    done = 1'b0;
    tries = 0;
    while (!done && tries < max_tries) begin
      if (tries > 0)
        repeat (retry_gap) @(negedge ring_clk);
      write_once(node, address, data, done);
      tries++;
    end
    if (!done)
      error($sformatf("write of node %0d address %h still busy after %0d tries", node, address, tries));
  endtask

  // Read in two passes or more: the first starts the access, a retry collects it
  task automatic read(input logic [3:0] node, input logic [8:0] address, output logic [31:0] data);
    logic done;
    int   tries;
    done = 1'b0;
    tries = 0;
    data = '0;
    while (!done && tries < max_tries) begin
      if (tries > 0)
        repeat (retry_gap) @(negedge ring_clk);
      read_once(node, address, done, data);
      tries++;
    end
    if (!done)
      error($sformatf("read of node %0d address %h still busy after %0d tries", node, address, tries));
  endtask

  task automatic wait_idle();
    while (transmit_queue.size() > 0 || in_flight.size() > 0)
      @(negedge ring_clk);
  endtask

endmodule
