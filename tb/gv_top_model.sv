// ---------------------------------------------------------------------------
// gv_top_model.sv    Model of the merge, tag table and log
// ---------------------------------------------------------------------------

package gv_top_model_pkg;

  localparam logic [8:0]  ADDRESS_MERGE_HOLD = 9'h000;
  localparam logic [8:0]  ADDRESS_LOG_CTRL   = 9'h001;
  localparam logic [8:0]  ADDRESS_LOG_STATUS = 9'h002;
  localparam logic [8:0]  ADDRESS_LOG_LOST   = 9'h003;
  localparam logic [8:0]  ADDRESS_ID         = 9'h004;
  localparam logic [31:0] TOP_ID             = 32'h6A7C_0001;

  localparam int LOG_DEPTH     = 256;
  localparam int TILE_TO_MERGE = 2;
  localparam int TILE_TO_PORT  = 4;

  // Strict: every record at its own cycle with nothing contending.
  // Order: all records wait at the merge and leave in round-robin order.
  // Loose: order kept per tile, drops allowed and counted by overflow records.
  typedef enum int {
    CHECK_STRICT,
    CHECK_ORDER,
    CHECK_LOOSE
  } check_mode_t;

  typedef struct {
    logic [63:0] record;
    logic        report;
    logic        log;
    longint      tile_edge;
  } entry_t;

  // Each link has its own queue object, because push and pop on an element
  // of an array of queues picked by a variable index are miscompiled by the
  // simulator.
  class entry_queue;
    entry_t items [$];

    function void push(entry_t entry);
      items.push_back(entry);
    endfunction

    function entry_t pop();
      return items.pop_front();
    endfunction

    function entry_t get(int k);
      return items[k];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  function automatic logic [7:0] tag_index(logic [63:0] record);
    return {record[63:61], record[59:56], record[55]};
  endfunction

  class gv_top_model;

    int           errors;
    int           error_limit;

    // -- Node 0 registers -------------------------------------------------------
    logic         merge_hold;
    logic [1:0]   log_ctrl;
    logic [31:0]  log_lost;

    // -- Tag table ----------------------------------------------------------------
    logic [63:0]  tag         [256];
    bit           tag_known   [256];
    bit           upper_known [256];
    logic [31:0]  stage;
    bit           stage_known;

    // -- Log banks -----------------------------------------------------------------
    int           count       [2];
    int           pointer     [2];
    int           active;
    bit           active_known;
    bit           log_known;
    logic [63:0]  log_word    [2][LOG_DEPTH];
    bit           word_known  [2][LOG_DEPTH];

    // -- Record path ---------------------------------------------------------------
    check_mode_t  mode;
    entry_queue   link        [8];
    entry_t       strict_queue [$];
    longint       strict_last_edge;
    int           last_link;
    bit           allow_drops;
    longint       skipped        [8];
    longint       overflow_count [8];
    bit           reserve_check;
    bit           overflow_seen  [8];
    int           since_overflow [8];

    // -- Statistics ------------------------------------------------------------------
    longint       port_records;
    longint       logged_records;
    longint       overflow_records;

    function new();
      errors = 0;
      error_limit = 30;
      for (int e = 0; e < 256; e++) begin
        tag[e] = '0;
        tag_known[e] = 1'b0;
        upper_known[e] = 1'b0;
      end
      stage = '0;
      stage_known = 1'b0;
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < LOG_DEPTH; a++) begin
          log_word[b][a] = '0;
          word_known[b][a] = 1'b0;
        end
      for (int t = 0; t < 8; t++)
        link[t] = new();
      mode = CHECK_STRICT;
      allow_drops = 1'b0;
      reserve_check = 1'b0;
      port_records = 0;
      logged_records = 0;
      overflow_records = 0;
      core_reset();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %0t: top model: %s", $time, message);
    endfunction

    // ---------------------------------------------------------------------------
    // Resets and BIST
    // ---------------------------------------------------------------------------

    // The SRAMs keep their words over a core reset, but a tag or log write
    // caught by the reset may or may not be made, so the log is taken as unknown.
    function void core_reset();
      merge_hold = 1'b1;
      log_ctrl = '0;
      log_lost = '0;
      for (int b = 0; b < 2; b++) begin
        count[b] = 0;
        pointer[b] = 0;
        for (int a = 0; a < LOG_DEPTH; a++)
          word_known[b][a] = 1'b0;
      end
      active = 0;
      active_known = 1'b1;
      log_known = 1'b1;
      stage_known = 1'b0;
      flush_records();
      last_link = 7;
    endfunction

    function void flush_records();
      for (int t = 0; t < 8; t++) begin
        link[t].clear();
        skipped[t] = 0;
        overflow_count[t] = 0;
        overflow_seen[t] = 1'b0;
        since_overflow[t] = 0;
      end
      strict_queue.delete();
      strict_last_edge = -1000;
    endfunction

    // March C- leaves its own pattern in every SRAM that it tests
    function void bist_end(bit tag_tested = 1'b1);
      add_lost(count[0] + count[1]);
      for (int b = 0; b < 2; b++) begin
        count[b] = 0;
        pointer[b] = 0;
        for (int a = 0; a < LOG_DEPTH; a++)
          word_known[b][a] = 1'b0;
      end
      if (tag_tested)
        for (int e = 0; e < 256; e++)
          tag_known[e] = 1'b0;
      merge_hold = 1'b1;
      active_known = 1'b0;
    endfunction

    function void learn_active(int bank);
      active = bank;
      active_known = 1'b1;
    endfunction

    // ---------------------------------------------------------------------------
    // Log
    // ---------------------------------------------------------------------------

    function void add_lost(longint amount);
      longint total;
      total = longint'(log_lost) + amount;
      log_lost = (total > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(total);
    endfunction

    function bit held(int bank);
      return log_ctrl[0] && (int'(log_ctrl[1]) == bank);
    endfunction

    function void move_to(int bank);
      add_lost(count[bank]);
      count[bank] = 0;
      pointer[bank] = 0;
      active = bank;
    endfunction

    // The bank moves when a record finds the active bank full. The hardware
    // may move as soon as the bank fills, which the status check allows for.
    function void log_record(logic [63:0] record);
      if (!active_known) begin
        error("record logged while the active bank is not known");
        return;
      end
      if (count[active] == LOG_DEPTH && !held(1 - active))
        move_to(1 - active);
      if (count[active] == LOG_DEPTH)
        add_lost(1);
      else
        count[active]++;
      log_word[active][pointer[active]] = record;
      word_known[active][pointer[active]] = 1'b1;
      pointer[active] = (pointer[active] + 1) % LOG_DEPTH;
      logged_records++;
    endfunction

    function void write_log_ctrl(logic [1:0] value);
      int released;
      if (log_ctrl[0] && (!value[0] || value[1] != log_ctrl[1])) begin
        released = int'(log_ctrl[1]);
        count[released] = 0;
        pointer[released] = 0;
      end
      log_ctrl = value;
      if (value[0] && active_known && int'(value[1]) == active)
        move_to(1 - active);
    endfunction

    // ---------------------------------------------------------------------------
    // Ring access to nodes 0, 9, 10 and 11
    // ---------------------------------------------------------------------------

    function void write(logic [3:0] node, logic [8:0] address, logic [31:0] data);
      int entry;
      case (node)
        4'd0: begin
          if (address == ADDRESS_MERGE_HOLD)
            merge_hold = data[0];
          else if (address == ADDRESS_LOG_CTRL)
            write_log_ctrl(data[1:0]);
          else if (address == ADDRESS_LOG_LOST)
            log_lost = data;
        end
        4'd9: begin
          entry = int'(address[8:1]);
          if (!address[0]) begin
            stage = data;
            stage_known = 1'b1;
          end else begin
            tag[entry] = {stage, data};
            tag_known[entry] = 1'b1;
            upper_known[entry] = stage_known;
          end
        end
        default: ;
      endcase
    endfunction

    // Value and care mask of a read, with a second value that is also right
    // where the hardware may already have moved a full bank.
    function void expect_read(logic [3:0] node, logic [8:0] address, output logic [31:0] value,
                              output logic [31:0] care, output logic [31:0] alternate);
      int          entry;
      int          bank;
      logic [63:0] word;
      bit          known;
      int          other;
      int          moved_count [2];

      value = '0;
      care = '1;
      alternate = '0;
      case (node)
        4'd0: begin
          case (address)
            ADDRESS_MERGE_HOLD: value = {31'b0, merge_hold};
            ADDRESS_LOG_CTRL:   value = {30'b0, log_ctrl};
            ADDRESS_LOG_STATUS: value = log_status(active, count[0], count[1]);
            ADDRESS_LOG_LOST:   value = log_lost;
            ADDRESS_ID:         value = TOP_ID;
            default:            value = '0;
          endcase
          if (address == ADDRESS_LOG_STATUS && !active_known)
            care[31] = 1'b0;
          if ((address == ADDRESS_LOG_STATUS || address == ADDRESS_LOG_LOST) && !log_known)
            care = '0;
        end
        4'd9, 4'd10, 4'd11: begin
          entry = int'(address[8:1]);
          if (node == 4'd9) begin
            word = tag[entry];
            known = tag_known[entry] && (address[0] || upper_known[entry]);
          end else begin
            bank = int'(node) - 10;
            word = log_word[bank][entry];
            known = word_known[bank][entry] && log_known;
          end
          value = address[0] ? word[31:0] : word[63:32];
          if (!known)
            care = '0;
        end
        default: value = '0;
      endcase
      alternate = value;

      // Moved at once when full
      if (node == 4'd0 && active_known && count[active] == LOG_DEPTH && !held(1 - active)) begin
        other = 1 - active;
        moved_count[active] = LOG_DEPTH;
        moved_count[other] = 0;
        if (address == ADDRESS_LOG_STATUS)
          alternate = log_status(other, moved_count[0], moved_count[1]);
        else if (address == ADDRESS_LOG_LOST)
          alternate = ((longint'(log_lost) + count[other]) > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF
                                                                           : log_lost + 32'(count[other]);
      end
    endfunction

    function logic [31:0] log_status(int bank, int count0, int count1);
      logic [31:0] status;
      status = '0;
      status[8:0] = 9'(count0);
      status[24:16] = 9'(count1);
      status[31] = bank[0];
      return status;
    endfunction

    // ---------------------------------------------------------------------------
    // Record path
    // ---------------------------------------------------------------------------

    function void set_mode(check_mode_t next, bit drops);
      for (int t = 0; t < 8; t++)
        if (link[t].size() != 0)
          error($sformatf("check mode changed with %0d records of tile %0d waiting", link[t].size(), t));
      if (strict_queue.size() != 0)
        error($sformatf("check mode changed with %0d records in flight", strict_queue.size()));
      flush_records();
      mode = next;
      allow_drops = drops;
    endfunction

    function bit empty();
      if (strict_queue.size() != 0)
        return 1'b0;
      for (int t = 0; t < 8; t++)
        if (link[t].size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // A record is tagged when it passes the merge, with the table of that time
    function entry_t with_tag(entry_t entry);
      logic [7:0]  index;
      logic [63:0] word;
      entry.report = 1'b1;
      entry.log = 1'b1;
      if (!entry.record[60]) begin
        index = tag_index(entry.record);
        word = tag[index];
        if (!tag_known[index])
          error($sformatf("record %h looks up tag entry %h, which the bench never wrote",
                          entry.record, index));
        entry.record[51:40] = word[11:0];
        entry.report = word[12];
        entry.log = word[13];
      end
      return entry;
    endfunction

    // Record that left tile t's output register at tile_edge
    function void push(int t, logic [63:0] record, longint tile_edge);
      entry_t entry;
      entry.record = record;
      entry.tile_edge = tile_edge;
      entry.report = 1'b1;
      entry.log = 1'b1;
      if (record[63:61] != 3'(t))
        error($sformatf("tile model %0d gave record %h", t, record));

      if (mode == CHECK_STRICT) begin
        if (tile_edge <= strict_last_edge)
          error($sformatf("records contend at the merge at edge %0d", tile_edge));
        strict_last_edge = tile_edge;
        strict_queue.push_back(with_tag(entry));
      end else begin
        link[t].push(entry);
      end
    endfunction

    function void pass_merge(entry_t entry);
      last_link = int'(entry.record[63:61]);
      if (entry.log)
        log_record(entry.record);
    endfunction

    // Strict mode, once a cycle: the port shows the record registered at
    // edge - 1, or nothing.
    function void cycle_check(longint at_edge, logic evt_valid, logic [63:0] evt_data);
      entry_t entry;
      bit     shown;
      shown = 1'b0;
      while (strict_queue.size() > 0 && strict_queue[0].tile_edge + TILE_TO_PORT <= at_edge - 1) begin
        entry = strict_queue.pop_front();
        pass_merge(entry);
        if (!entry.report)
          continue;
        if (entry.tile_edge + TILE_TO_PORT < at_edge - 1) begin
          error($sformatf("record %h was due at edge %0d", entry.record, entry.tile_edge + TILE_TO_PORT));
          continue;
        end
        shown = 1'b1;
        port_records++;
        if (evt_valid !== 1'b1)
          error($sformatf("record %h missing at edge %0d", entry.record, at_edge - 1));
        else if (evt_data !== entry.record)
          error($sformatf("record %h at edge %0d, expected %h", evt_data, at_edge - 1, entry.record));
      end
      if (!shown && evt_valid !== 1'b0)
        error($sformatf("evt_valid is %b at edge %0d with no record due (data %h)", evt_valid,
                        at_edge - 1, evt_data));
    endfunction

    // Order and loose modes: a record taken at the port
    function void transfer(logic [63:0] data);
      int     t;
      int     found;
      entry_t entry;

      port_records++;
      t = int'(data[63:61]);

      if (mode == CHECK_ORDER) begin
        forever begin
          t = next_link();
          if (t < 0) begin
            error($sformatf("record %h taken with none waiting", data));
            return;
          end
          entry = with_tag(link[t].pop());
          pass_merge(entry);
          if (entry.report)
            break;
        end
        if (data !== entry.record)
          error($sformatf("record %h taken, expected %h from link %0d", data, entry.record, t));
        return;
      end

      if (mode != CHECK_LOOSE) begin
        error($sformatf("record %h taken in strict mode outside its cycle", data));
        return;
      end

      // Loose: overflow records count the drops ahead of them. While the
      // FIFO never runs empty, 4 violation records separate two of them.
      last_link = t;
      if (data[60]) begin
        overflow_records++;
        if (reserve_check && overflow_seen[t] && since_overflow[t] < 4)
          error($sformatf("overflow record %h after only %0d violation records", data,
                          since_overflow[t]));
        overflow_seen[t] = 1'b1;
        since_overflow[t] = 0;
        if (data[59:16] != '0 || data[15:0] == '0)
          error($sformatf("malformed overflow record %h", data));
        if (!allow_drops)
          error($sformatf("overflow record %h where no drop may occur", data));
        overflow_count[t] += longint'(data[15:0]);
        if (overflow_count[t] < skipped[t])
          error($sformatf("tile %0d reported %0d drops after %0d records were missing", t,
                          overflow_count[t], skipped[t]));
        log_record(data);
        return;
      end

      found = -1;
      for (int k = 0; k < link[t].size(); k++)
        if (found < 0 && with_tag(link[t].get(k)).record === data)
          found = k;
      if (found < 0) begin
        error($sformatf("record %h from tile %0d is not among the %0d it has to send", data, t,
                        link[t].size()));
        return;
      end
      for (int k = 0; k < found; k++) begin
        entry = with_tag(link[t].pop());
        if (!entry.report) begin
          if (entry.log)
            log_known = 1'b0;
          continue;
        end
        skipped[t]++;
        if (!allow_drops)
          error($sformatf("record %h of tile %0d lost", entry.record, t));
      end
      entry = with_tag(link[t].pop());
      since_overflow[t]++;
      if (skipped[t] < overflow_count[t])
        error($sformatf("tile %0d reported %0d drops, but record %h follows only %0d", t,
                        overflow_count[t], data, skipped[t]));
      if (entry.log)
        log_record(entry.record);
    endfunction

    function int next_link();
      int t;
      for (int k = 1; k <= 8; k++) begin
        t = (last_link + k) % 8;
        if (link[t].size() > 0)
          return t;
      end
      return -1;
    endfunction

    // End of a phase, once every record had time to leave
    function void drain_check();
      entry_t entry;
      if (mode == CHECK_ORDER) begin
        while (next_link() >= 0) begin
          entry = with_tag(link[next_link()].pop());
          pass_merge(entry);
          if (entry.report)
            error($sformatf("record %h never left", entry.record));
        end
      end
      for (int t = 0; t < 8; t++) begin
        while (link[t].size() > 0) begin
          entry = with_tag(link[t].pop());
          if (!entry.report)
            continue;
          skipped[t]++;
          if (!allow_drops)
            error($sformatf("record %h of tile %0d never left", entry.record, t));
        end
        if (mode == CHECK_LOOSE && skipped[t] != overflow_count[t])
          error($sformatf("tile %0d lost %0d records and reported %0d", t, skipped[t],
                          overflow_count[t]));
        skipped[t] = 0;
        overflow_count[t] = 0;
      end
      if (strict_queue.size() != 0) begin
        error($sformatf("%0d records never reached the port", strict_queue.size()));
        strict_queue.delete();
      end
    endfunction

  endclass

endpackage
