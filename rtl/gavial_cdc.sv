// ---------------------------------------------------------------------------
// gavial_cdc.sv    Top level: tiles, record path, log, BIST, TAP
// ---------------------------------------------------------------------------

module gavial_cdc
  import gv_pkg::*;
(
  input  logic [767:0] smp_data,
  input  logic [7:0]   smp_valid,
  output logic [7:0]   smp_ready,
  output logic [63:0]  evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [42:0]  scan_in,
  output logic [42:0]  scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic ring_reset_n;

  gv_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  gv_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_reset_n)
  );

  // ===========================================================================
  // Ring
  // ===========================================================================

  // Node 0 answers for the top registers, the tag table and both log banks
  localparam logic [15:0] TOP_NODES = (16'd1 << NODE_TOP) | (16'd1 << NODE_TAG)
                                    | (16'd1 << NODE_LOG0) | (16'd1 << NODE_LOG1);

  logic [8:0]       ring_valid;
  logic [8:0][15:0] ring_data;

  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_node;
  logic [8:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        handshake_active;

  gv_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .core_rst_n_async  (rst_n),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .node_match        (TOP_NODES),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_valid[0]),
    .ring_out_data     (ring_data[0]),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_node       (access_node),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .handshake_active  (handshake_active)
  );

  assign ring_out_valid = ring_valid[8];
  assign ring_out_data  = ring_data[8];

  // ===========================================================================
  // Tiles
  // ===========================================================================

  logic [7:0]       tile_evt_valid;
  logic [7:0][63:0] tile_evt_data;
  logic [7:0]       tile_evt_ready;
  logic [7:0][5:0]  tile_scan_out;

  gv_tile u_tile0 (
    .smp_data       (smp_data[95:0]),
    .smp_valid      (smp_valid[0]),
    .smp_ready      (smp_ready[0]),
    .evt_data       (tile_evt_data[0]),
    .evt_valid      (tile_evt_valid[0]),
    .evt_ready      (tile_evt_ready[0]),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .tile_id        (3'd0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_in[42], scan_in[4:0]}),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_out       (tile_scan_out[0])
  );

  gv_tile u_tile1 (
    .smp_data       (smp_data[191:96]),
    .smp_valid      (smp_valid[1]),
    .smp_ready      (smp_ready[1]),
    .evt_data       (tile_evt_data[1]),
    .evt_valid      (tile_evt_valid[1]),
    .evt_ready      (tile_evt_ready[1]),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .tile_id        (3'd1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[0][5], scan_in[9:5]}),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_out       (tile_scan_out[1])
  );

  gv_tile u_tile2 (
    .smp_data       (smp_data[287:192]),
    .smp_valid      (smp_valid[2]),
    .smp_ready      (smp_ready[2]),
    .evt_data       (tile_evt_data[2]),
    .evt_valid      (tile_evt_valid[2]),
    .evt_ready      (tile_evt_ready[2]),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .tile_id        (3'd2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[1][5], scan_in[14:10]}),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_out       (tile_scan_out[2])
  );

  gv_tile u_tile3 (
    .smp_data       (smp_data[383:288]),
    .smp_valid      (smp_valid[3]),
    .smp_ready      (smp_ready[3]),
    .evt_data       (tile_evt_data[3]),
    .evt_valid      (tile_evt_valid[3]),
    .evt_ready      (tile_evt_ready[3]),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .tile_id        (3'd3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[2][5], scan_in[19:15]}),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_out       (tile_scan_out[3])
  );

  gv_tile u_tile4 (
    .smp_data       (smp_data[479:384]),
    .smp_valid      (smp_valid[4]),
    .smp_ready      (smp_ready[4]),
    .evt_data       (tile_evt_data[4]),
    .evt_valid      (tile_evt_valid[4]),
    .evt_ready      (tile_evt_ready[4]),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .tile_id        (3'd4),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[3][5], scan_in[24:20]}),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_out       (tile_scan_out[4])
  );

  gv_tile u_tile5 (
    .smp_data       (smp_data[575:480]),
    .smp_valid      (smp_valid[5]),
    .smp_ready      (smp_ready[5]),
    .evt_data       (tile_evt_data[5]),
    .evt_valid      (tile_evt_valid[5]),
    .evt_ready      (tile_evt_ready[5]),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .tile_id        (3'd5),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[4][5], scan_in[29:25]}),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_out       (tile_scan_out[5])
  );

  gv_tile u_tile6 (
    .smp_data       (smp_data[671:576]),
    .smp_valid      (smp_valid[6]),
    .smp_ready      (smp_ready[6]),
    .evt_data       (tile_evt_data[6]),
    .evt_valid      (tile_evt_valid[6]),
    .evt_ready      (tile_evt_ready[6]),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .tile_id        (3'd6),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[5][5], scan_in[34:30]}),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_out       (tile_scan_out[6])
  );

  gv_tile u_tile7 (
    .smp_data       (smp_data[767:672]),
    .smp_valid      (smp_valid[7]),
    .smp_ready      (smp_ready[7]),
    .evt_data       (tile_evt_data[7]),
    .evt_valid      (tile_evt_valid[7]),
    .evt_ready      (tile_evt_ready[7]),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .tile_id        (3'd7),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[6][5], scan_in[39:35]}),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .scan_out       (tile_scan_out[7])
  );

  // Scan chains
  // Chains 40 and 41 are stitched through the top's own flops after
  // placement, and chain 42 gets the top's ring flops behind tile 7.
  always_comb begin
    scan_out = '0;
    for (int t = 0; t < 8; t++) begin
      scan_out[5*t +: 5] = tile_scan_out[t][4:0];
    end
    scan_out[42] = tile_scan_out[7][5];
  end

  // ===========================================================================
  // Record path
  // ===========================================================================

  // Links (edge 8)
  logic [7:0]       link_valid;
  logic [7:0][63:0] link_data;
  logic [7:0]       link_pop;

  for (genvar t = 0; t < 8; t++) begin : g_link
    gv_link u_link (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .tile_valid (tile_evt_valid[t]),
      .tile_data  (tile_evt_data[t]),
      .tile_ready (tile_evt_ready[t]),
      .head_valid (link_valid[t]),
      .head_data  (link_data[t]),
      .pop        (link_pop[t])
    );
  end

  // Merge (edge 9)
  logic        merge_hold;
  logic        bist_running;
  logic        ring_tag_enable;
  logic        tagger_accept;
  logic        offer;
  logic        issue;
  logic [63:0] issue_data;

  // The finish cycle holds too: MERGE_HOLD is set only at its end, and the
  // tag table may hold the March test's leftovers.
  gv_merge u_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .link_valid (link_valid),
    .link_data  (link_data),
    .hold       (merge_hold | bist_running | bist_finish | ring_tag_enable),
    .accept     (tagger_accept),
    .link_pop   (link_pop),
    .offer      (offer),
    .issue      (issue),
    .issue_data (issue_data)
  );

  // Tagger (edges 9 and 10)
  logic        lookup_enable;
  logic [7:0]  lookup_address;
  logic [13:0] tag_read_data;
  logic        out_room;
  logic        send_valid;
  logic        log_valid;
  logic [63:0] tagged_data;

  gv_tagger u_tagger (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .offer          (offer),
    .issue          (issue),
    .issue_data     (issue_data),
    .accept         (tagger_accept),
    .lookup_enable  (lookup_enable),
    .lookup_address (lookup_address),
    .tag_data       (tag_read_data),
    .out_room       (out_room),
    .send_valid     (send_valid),
    .log_valid      (log_valid),
    .tagged_data    (tagged_data)
  );

  // Output (edge 11)
  gv_event_out u_event_out (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (send_valid),
    .push_data (tagged_data),
    .room      (out_room),
    .evt_ready (evt_ready),
    .evt_valid (evt_valid),
    .evt_data  (evt_data)
  );

  // Log (edge 11)
  logic             bist_finish;
  logic             log_read;
  logic             log_bank;
  logic [7:0]       log_entry;
  logic             log_grant;
  logic             log_ctrl_write;
  logic [1:0]       log_ctrl_data;
  logic             log_lost_write;
  logic [31:0]      log_lost_data;
  logic [1:0]       log_ctrl;
  logic [31:0]      log_status;
  logic [31:0]      log_lost;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [63:0]      bank_write_data;

  gv_event_log u_event_log (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .push            (log_valid),
    .push_data       (tagged_data),
    .bist_running    (bist_running),
    .bist_finish     (bist_finish),
    .ring_read       (log_read),
    .ring_bank       (log_bank),
    .ring_entry      (log_entry),
    .ring_grant      (log_grant),
    .ctrl_write      (log_ctrl_write),
    .ctrl_data       (log_ctrl_data),
    .lost_write      (log_lost_write),
    .lost_data       (log_lost_data),
    .log_ctrl        (log_ctrl),
    .log_status      (log_status),
    .log_lost        (log_lost),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic             ring_tag_write;
  logic [7:0]       ring_tag_address;
  logic [63:0]      ring_tag_write_data;
  logic [2:0][63:0] sram_read_data;

  gv_top_regs u_top_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_node       (access_node),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .bist_running      (bist_running),
    .bist_finish       (bist_finish),
    .merge_hold        (merge_hold),
    .tag_enable        (ring_tag_enable),
    .tag_write         (ring_tag_write),
    .tag_address       (ring_tag_address),
    .tag_write_data    (ring_tag_write_data),
    .tag_read_data     (sram_read_data[0]),
    .log_read          (log_read),
    .log_bank          (log_bank),
    .log_entry         (log_entry),
    .log_grant         (log_grant),
    .log_read_data     (sram_read_data[2:1]),
    .log_ctrl_write    (log_ctrl_write),
    .log_ctrl_data     (log_ctrl_data),
    .log_lost_write    (log_lost_write),
    .log_lost_data     (log_lost_data),
    .log_ctrl          (log_ctrl),
    .log_status        (log_status),
    .log_lost          (log_lost)
  );

  assign tag_read_data = sram_read_data[0][13:0];

  // ===========================================================================
  // SRAMs and BIST
  // ===========================================================================

  // Functional ports: 0 tag table, 1 and 2 log banks
  // A ring access to the tag table holds the merge, so the two tag users
  // never meet in one cycle.
  logic [2:0]       func_enable;
  logic [2:0]       func_write;
  logic [2:0][7:0]  func_address;
  logic [2:0][63:0] func_write_data;

  always_comb begin
    func_enable[0]     = ring_tag_enable | lookup_enable;
    func_write[0]      = ring_tag_enable & ring_tag_write;
    func_address[0]    = ring_tag_enable ? ring_tag_address : lookup_address;
    func_write_data[0] = ring_tag_write_data;
    for (int b = 0; b < 2; b++) begin
      func_enable[b+1]     = bank_enable[b];
      func_write[b+1]      = bank_write[b];
      func_address[b+1]    = bank_address[b];
      func_write_data[b+1] = bank_write_data;
    end
  end

  logic [3:0]       mbist_ctrl;
  logic             bist_done;
  logic [2:0]       bist_fail;
  logic [2:0]       sram_enable;
  logic [2:0]       sram_write;
  logic [2:0][7:0]  sram_address;
  logic [2:0][63:0] sram_write_data;

  gv_mbist u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .test_start      (mbist_ctrl[0]),
    .test_select     (mbist_ctrl[3:1]),
    .running         (bist_running),
    .done            (bist_done),
    .fail            (bist_fail),
    .finish          (bist_finish),
    .func_enable     (func_enable),
    .func_write      (func_write),
    .func_address    (func_address),
    .func_write_data (func_write_data),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data)
  );

  gv_sram u_sram_tag (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (sram_enable[0]),
    .write_enable (sram_write[0]),
    .address      (sram_address[0]),
    .write_data   (sram_write_data[0]),
    .read_data    (sram_read_data[0])
  );

  gv_sram u_sram_log0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (sram_enable[1]),
    .write_enable (sram_write[1]),
    .address      (sram_address[1]),
    .write_data   (sram_write_data[1]),
    .read_data    (sram_read_data[1])
  );

  gv_sram u_sram_log1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (sram_enable[2]),
    .write_enable (sram_write[2]),
    .address      (sram_address[2]),
    .write_data   (sram_write_data[2]),
    .read_data    (sram_read_data[2])
  );

  // ===========================================================================
  // Test access port
  // ===========================================================================

  gv_tap u_tap (
    .jtag_tck     (jtag_tck),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .scan_en      (scan_en),
    .mbist_ctrl   (mbist_ctrl),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

endmodule
