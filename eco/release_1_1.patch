diff --git a/model/gv_model.py b/model/gv_model.py
index f17c3b7..72612e7 100644
--- a/model/gv_model.py
+++ b/model/gv_model.py
@@ -19,7 +19,8 @@ LOG_ENTRIES    = 256
 TAG_ENTRIES    = 256
 
 SEED_BASE      = 0x9E3779B9
-TOP_ID         = 0x6A7C0001
+RELEASE_IDS    = {"1.0": 0x6A7C0001, "1.1": 0x6A7C0002}
+TOP_ID         = RELEASE_IDS["1.0"]
 
 BUS            = 0
 HANDSHAKE      = 1
@@ -68,6 +69,12 @@ def popcount(x):
     return bin(x).count("1")
 
 
+def check_release(release):
+    if release not in RELEASE_IDS:
+        raise ValueError(f"unknown release {release!r}")
+    return release
+
+
 # ---------------------------------------------------------------------------
 # Records
 # ---------------------------------------------------------------------------
@@ -373,9 +380,11 @@ class EventQueue:
 # ---------------------------------------------------------------------------
 
 class Tile:
-    def __init__(self, tile_id=0, slots=SLOTS):
+    def __init__(self, tile_id=0, slots=SLOTS, release="1.0"):
         self.tile_id = tile_id
         self.slots = slots
+        self.release = check_release(release)
+        self.read_clears = release == "1.1"
         self.injector = Injector()
         self.tracker = Tracker()
         self.gather = Gather(slots)
@@ -484,10 +493,17 @@ class Tile:
             if field == 0:
                 return self.slot[slot].config
             if field == 1:
-                return self.slot[slot].captures
-            if field == 2:
-                return self.slot[slot].violations
-            return self.queue.slot_drops[slot]
+                count = self.slot[slot].captures
+            elif field == 2:
+                count = self.slot[slot].violations
+            else:
+                count = self.queue.slot_drops[slot]
+
+            # The clear is made at once, so the additions of the next step
+            # land on 0. That step stands for the edge that ends the read cycle.
+            if self.read_clears:
+                self.write(address, 0)
+            return count
         return 0
 
     def write(self, address, data):
@@ -603,8 +619,10 @@ class EventLog:
 
 
 class Top:
-    def __init__(self, slots=SLOTS):
-        self.tiles = [Tile(t, slots) for t in range(TILES)]
+    def __init__(self, slots=SLOTS, release="1.0"):
+        self.release = check_release(release)
+        self.read_clears = release == "1.1"
+        self.tiles = [Tile(t, slots, release) for t in range(TILES)]
         self.links = [Link() for _ in range(TILES)]
         self.tags = [0] * TAG_ENTRIES
         self.log = EventLog()
@@ -704,7 +722,8 @@ class Top:
         self.log.bist_done()
         self.merge_hold = 1
 
-    # ring accesses by node
+    # Ring accesses by node. Each call is the core access itself, because the
+    # ring packets, the node's hold and the ring reset are not modelled.
     def read(self, node, address):
         address &= 0x1FF
         if node == NODE_TOP:
@@ -715,9 +734,12 @@ class Top:
             if address == LOG_STATUS:
                 return self.log.status
             if address == LOG_LOST:
-                return self.log.lost
+                lost = self.log.lost
+                if self.read_clears:
+                    self.log.lost = 0
+                return lost
             if address == ID:
-                return TOP_ID
+                return RELEASE_IDS[self.release]
             return 0
         if 1 <= node <= TILES:
             return self.tiles[node - 1].read(address)
diff --git a/model/test_model.py b/model/test_model.py
index 9f4e260..dd40cd7 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -444,6 +444,178 @@ class LogTest(unittest.TestCase):
         self.assertEqual((log.active, log.lost), (1, 1))
 
 
+# ---------------------------------------------------------------------------
+# Read and clear
+# ---------------------------------------------------------------------------
+
+def bus_tile(release, slots=(0,)):
+    tile = gv.Tile(5, release=release)
+    for slot in slots:
+        setup_bus_slot(tile, slot, [2 * slot, 2 * slot + 1])
+    tile.write(gv.CTRL, 1)
+    return tile
+
+
+def feed(tile, vectors, tail=40):
+    for vector in vectors:
+        tile.step(1, vector)
+    for _ in range(tail):
+        tile.step()
+
+
+def slot_counts(tile, slot):
+    return (tile.slot[slot].captures, tile.slot[slot].violations,
+            tile.queue.slot_drops[slot])
+
+
+COUNTERS = (gv.SLOT_CAPTURES, gv.SLOT_VIOLATIONS, gv.SLOT_DROPS)
+
+
+class TileReadClearTest(unittest.TestCase):
+    release = "1.1"
+
+    def test_read_clears(self):
+        tile = bus_tile(self.release, slots=(0, 1, 2))
+        feed(tile, [0, 0x3F, 0x00])
+        self.assertEqual([slot_counts(tile, s) for s in range(3)],
+                         [(2, 2, 0), (2, 2, 1), (2, 2, 1)])
+
+        self.assertEqual(tile.read(gv.SLOT_DROPS + 4), 1)
+        self.assertEqual(slot_counts(tile, 1), (2, 2, 0))
+        self.assertEqual(slot_counts(tile, 2), (2, 2, 1))
+        self.assertEqual(tile.read(gv.SLOT_DROPS + 4), 0)
+
+        for slot, counts in ((0, [2, 2, 0]), (2, [2, 2, 1])):
+            first = [tile.read(address + 4 * slot) for address in COUNTERS]
+            second = [tile.read(address + 4 * slot) for address in COUNTERS]
+            self.assertEqual(first, counts, f"slot {slot}")
+            self.assertEqual(second, [0, 0, 0], f"slot {slot}")
+
+    def test_saturated_read(self):
+        tile = bus_tile(self.release)
+        tile.write(gv.SLOT_CAPTURES, 0xFFFE)
+        tile.write(gv.SLOT_VIOLATIONS, 0xFFFF)
+        tile.write(gv.SLOT_DROPS, 0xFFFF)
+        feed(tile, [0, 0b11, 0b00])
+        self.assertEqual(slot_counts(tile, 0), (0xFFFF, 0xFFFF, 0xFFFF))
+
+        for address in COUNTERS:
+            self.assertEqual(tile.read(address), 0xFFFF, f"address {address:#x}")
+            self.assertEqual(tile.read(address), 0, f"address {address:#x}")
+
+    def test_addition_at_clearing_edge(self):
+        tile = bus_tile(self.release)
+        tile.write(gv.SLOT_CAPTURES, 7)
+        tile.write(gv.SLOT_VIOLATIONS, 0xFFFF)
+
+        # sample 1 reaches the slots at the fourth edge after its intake
+        feed(tile, [0b00, 0b11], tail=3)
+        self.assertEqual(tile.read(gv.SLOT_CAPTURES), 7)
+        self.assertEqual(tile.read(gv.SLOT_VIOLATIONS), 0xFFFF)
+        tile.step()
+        self.assertEqual(tile.read(gv.SLOT_CAPTURES), 1)
+        self.assertEqual(tile.read(gv.SLOT_VIOLATIONS), 1)
+
+    def test_write_then_read(self):
+        tile = bus_tile(self.release, slots=(0, 1))
+        tile.write(gv.SLOT_CAPTURES, 100)
+        tile.write(gv.SLOT_DROPS + 4, 40)
+        feed(tile, [0, 0x0F, 0x00])
+        self.assertEqual(tile.read(gv.SLOT_CAPTURES), 102)
+        self.assertEqual(tile.read(gv.SLOT_DROPS + 4), 41)
+        self.assertEqual(tile.read(gv.SLOT_CAPTURES), 0)
+        self.assertEqual(tile.read(gv.SLOT_DROPS + 4), 0)
+
+        tile.write(gv.SLOT_VIOLATIONS + 4, 0x1234_5678)
+        self.assertEqual(tile.read(gv.SLOT_VIOLATIONS + 4), 0x5678)
+        self.assertEqual(tile.read(gv.SLOT_VIOLATIONS + 4), 0)
+
+    def test_other_registers_kept(self):
+        tile = bus_tile(self.release)
+        feed(tile, [0, 0b11, 0b00])
+        tile.write(gv.FIFO_DROPS, 0x0123)
+        tile.write(gv.SAMPLES, 0x1234_5678)
+        counts = slot_counts(tile, 0)
+
+        rc_addresses = {address + 4 * s for address in COUNTERS for s in range(gv.SLOTS)}
+        for address in range(0x200):
+            if address not in rc_addresses:
+                self.assertEqual(tile.read(address), tile.read(address), f"address {address:#x}")
+        self.assertEqual(tile.read(gv.FIFO_DROPS), 0x0123)
+        self.assertEqual(tile.read(gv.SAMPLES), 0x1234_5678)
+        self.assertEqual(slot_counts(tile, 0), counts)
+
+
+class TopReadClearTest(unittest.TestCase):
+    release = "1.1"
+
+    def test_id(self):
+        top = gv.Top(release=self.release)
+        self.assertEqual(top.read(gv.NODE_TOP, gv.ID), 0x6A7C0002)
+
+    def test_log_lost_read_clears(self):
+        top = gv.Top(release=self.release)
+        top.write(gv.NODE_TOP, gv.LOG_LOST, 77)
+        self.assertEqual(top.read(gv.NODE_TOP, gv.LOG_LOST), 77)
+        self.assertEqual(top.read(gv.NODE_TOP, gv.LOG_LOST), 0)
+
+        # saturation by a BIST end
+        top.write(gv.NODE_TOP, gv.LOG_LOST, 0xFFFF_FF00)
+        top.log.count = [256, 256]
+        top.finish_bist()
+        self.assertEqual(top.log.lost, gv.MASK32)
+        self.assertEqual(top.read(gv.NODE_TOP, gv.LOG_LOST), gv.MASK32)
+        self.assertEqual(top.read(gv.NODE_TOP, gv.LOG_LOST), 0)
+
+    def test_log_lost_clear_meets_bank_move(self):
+        top = gv.Top(release=self.release)
+        top.log.count = [255, 10]
+        top.log.pointer = [255, 10]
+        top.write(gv.NODE_TOP, gv.LOG_LOST, 3)
+
+        # the next edge fills bank 0 and moves to bank 1 with 10 unread
+        top.tagged = (gv.overflow_record(0, 1), False, True)
+        self.assertEqual(top.read(gv.NODE_TOP, gv.LOG_LOST), 3)
+        top.step()
+        self.assertEqual((top.log.active, top.log.count), (1, [256, 0]))
+        self.assertEqual(top.read(gv.NODE_TOP, gv.LOG_LOST), 10)
+        self.assertEqual(top.read(gv.NODE_TOP, gv.LOG_LOST), 0)
+
+    def test_log_lost_clear_meets_bist_end(self):
+        top = gv.Top(release=self.release)
+        top.log.count = [4, 6]
+        top.write(gv.NODE_TOP, gv.LOG_LOST, 2)
+        self.assertEqual(top.read(gv.NODE_TOP, gv.LOG_LOST), 2)
+        top.finish_bist()
+        self.assertEqual(top.read(gv.NODE_TOP, gv.LOG_LOST), 10)
+        self.assertEqual(top.read(gv.NODE_TOP, gv.LOG_LOST), 0)
+
+    def test_tile_nodes(self):
+        top = gv.Top(release=self.release)
+        top.write(3, gv.SLOT_CAPTURES + 8, 12)
+        top.write(4, gv.SLOT_CAPTURES + 8, 13)
+        self.assertEqual(top.read(3, gv.SLOT_CAPTURES + 8), 12)
+        self.assertEqual(top.read(3, gv.SLOT_CAPTURES + 8), 0)
+        self.assertEqual(top.tiles[3].slot[2].captures, 13)
+
+
+class ReleaseTest(unittest.TestCase):
+    def test_default_is_1_0(self):
+        tile = gv.Tile(5)
+        tile.write(gv.SLOT_VIOLATIONS, 9)
+        self.assertEqual([tile.read(gv.SLOT_VIOLATIONS) for _ in range(2)], [9, 9])
+        top = gv.Top()
+        top.write(gv.NODE_TOP, gv.LOG_LOST, 9)
+        self.assertEqual([top.read(gv.NODE_TOP, gv.LOG_LOST) for _ in range(2)], [9, 9])
+        self.assertEqual(top.read(gv.NODE_TOP, gv.ID), 0x6A7C0001)
+
+    def test_unknown_release(self):
+        with self.assertRaises(ValueError):
+            gv.Tile(5, release="1.2")
+        with self.assertRaises(ValueError):
+            gv.Top(release="2.0")
+
+
 class CaseFileTest(unittest.TestCase):
     def test_cases_are_current(self):
         import make_cases
diff --git a/rtl/gavial_cdc.sv b/rtl/gavial_cdc.sv
index 5b8b1d4..f14a961 100644
--- a/rtl/gavial_cdc.sv
+++ b/rtl/gavial_cdc.sv
@@ -385,6 +385,7 @@ module gavial_cdc
   logic             log_ctrl_write;
   logic [1:0]       log_ctrl_data;
   logic             log_lost_write;
+  logic             log_lost_clear;
   logic [31:0]      log_lost_data;
   logic [1:0]       log_ctrl;
   logic [31:0]      log_status;
@@ -409,6 +410,7 @@ module gavial_cdc
     .ctrl_write      (log_ctrl_write),
     .ctrl_data       (log_ctrl_data),
     .lost_write      (log_lost_write),
+    .lost_clear      (log_lost_clear),
     .lost_data       (log_lost_data),
     .log_ctrl        (log_ctrl),
     .log_status      (log_status),
@@ -455,6 +457,7 @@ module gavial_cdc
     .log_ctrl_write    (log_ctrl_write),
     .log_ctrl_data     (log_ctrl_data),
     .log_lost_write    (log_lost_write),
+    .log_lost_clear    (log_lost_clear),
     .log_lost_data     (log_lost_data),
     .log_ctrl          (log_ctrl),
     .log_status        (log_status),
diff --git a/rtl/gv_event_log.sv b/rtl/gv_event_log.sv
index be124fd..1f373f3 100644
--- a/rtl/gv_event_log.sv
+++ b/rtl/gv_event_log.sv
@@ -17,6 +17,7 @@ module gv_event_log (
   input  logic            ctrl_write,
   input  logic [1:0]      ctrl_data,
   input  logic            lost_write,
+  input  logic            lost_clear,
   input  logic [31:0]     lost_data,
   output logic [1:0]      log_ctrl,
   output logic [31:0]     log_status,
@@ -332,7 +333,7 @@ module gv_event_log (
 
   gv_clock_gate u_lost_gate (
     .clk         (clk),
-    .enable      (increment_valid | lost_write | ~rst_n),
+    .enable      (increment_valid | lost_write | lost_clear | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (lost_clk)
   );
@@ -342,6 +343,8 @@ module gv_event_log (
       log_lost <= '0;
     end else if (lost_write) begin
       log_lost <= lost_data;
+    end else if (lost_clear) begin
+      log_lost <= increment_valid ? {21'd0, increment} : '0;
     end else if (increment_valid) begin
       log_lost <= lost_saturate ? '1 : lost_sum;
     end
diff --git a/rtl/gv_event_queue.sv b/rtl/gv_event_queue.sv
index 6f98683..c91f6ac 100644
--- a/rtl/gv_event_queue.sv
+++ b/rtl/gv_event_queue.sv
@@ -10,6 +10,7 @@ module gv_event_queue (
   input  logic [gv_pkg::SLOTS-1:0]          event_valid,
   input  logic [gv_pkg::SLOTS-1:0][43:0]    event_record,
   input  logic [gv_pkg::SLOTS-1:0]          write_slot_drops,
+  input  logic [gv_pkg::SLOTS-1:0]          clear_slot_drops,
   input  logic                              write_fifo_drops,
   input  logic [15:0]                       write_data,
   output logic [gv_pkg::SLOTS-1:0][15:0]    slot_drops,
@@ -65,7 +66,7 @@ module gv_event_queue (
     // Slot drops
     gv_clock_gate u_drops_gate (
       .clk         (clk),
-      .enable      ((event_valid[s] & pending_full[s]) | write_slot_drops[s] | ~rst_n),
+      .enable      ((event_valid[s] & pending_full[s]) | write_slot_drops[s] | clear_slot_drops[s] | ~rst_n),
       .test_enable (scan_en),
       .gated_clk   (drops_clk)
     );
@@ -75,6 +76,8 @@ module gv_event_queue (
         drops <= 16'd0;
       end else if (write_slot_drops[s]) begin
         drops <= write_data;
+      end else if (clear_slot_drops[s]) begin
+        drops <= {15'd0, pending_drop[s]};
       end else if (pending_drop[s] && drops != 16'hFFFF) begin
         drops <= drops + 16'd1;
       end
diff --git a/rtl/gv_ring_node.sv b/rtl/gv_ring_node.sv
index e3c1773..6e7be38 100644
--- a/rtl/gv_ring_node.sv
+++ b/rtl/gv_ring_node.sv
@@ -210,8 +210,11 @@ module gv_ring_node (
     end
   end
 
+  // The result flag and the hold survive a ring reset, because a read that
+  // has reached the core may have cleared a counter whose count is then held
+  // only here.
   always_ff @(posedge ring_clk) begin
-    if (!ring_rst_n || !core_ring_rst_n) begin
+    if (!core_ring_rst_n) begin
       keep_result <= 1'b0;
     end else if (start_read) begin
       keep_result <= 1'b1;
@@ -249,7 +252,7 @@ module gv_ring_node (
 
   // Read hold
   always_ff @(posedge ring_clk) begin
-    if (!ring_rst_n || !core_ring_rst_n) begin
+    if (!core_ring_rst_n) begin
       hold_valid <= 1'b0;
     end else if (take_result) begin
       hold_valid <= 1'b1;
diff --git a/rtl/gv_slot.sv b/rtl/gv_slot.sv
index 6d5c209..fc52966 100644
--- a/rtl/gv_slot.sv
+++ b/rtl/gv_slot.sv
@@ -17,6 +17,8 @@ module gv_slot (
   input  logic [7:0]  spacing,
   input  logic        write_captures,
   input  logic        write_violations,
+  input  logic        clear_captures,
+  input  logic        clear_violations,
   input  logic [15:0] write_data,
   output logic [15:0] captures,
   output logic [15:0] violations,
@@ -141,7 +143,7 @@ module gv_slot (
 
   gv_clock_gate u_counter_gate (
     .clk         (clk),
-    .enable      (active | write_captures | write_violations | ~rst_n),
+    .enable      (active | write_captures | write_violations | clear_captures | clear_violations | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (counter_clk)
   );
@@ -153,11 +155,15 @@ module gv_slot (
     end else begin
       if (write_captures) begin
         captures <= write_data;
+      end else if (clear_captures) begin
+        captures <= {15'd0, capture};
       end else if (capture && captures != 16'hFFFF) begin
         captures <= captures + 16'd1;
       end
       if (write_violations) begin
         violations <= write_data;
+      end else if (clear_violations) begin
+        violations <= {15'd0, raise};
       end else if (raise && violations != 16'hFFFF) begin
         violations <= violations + 16'd1;
       end
diff --git a/rtl/gv_tile.sv b/rtl/gv_tile.sv
index c465a70..63ca91c 100644
--- a/rtl/gv_tile.sv
+++ b/rtl/gv_tile.sv
@@ -139,6 +139,9 @@ module gv_tile (
   logic [SLOTS-1:0][7:0]               spacing;
   logic [SLOTS-1:0]                    write_captures;
   logic [SLOTS-1:0]                    write_violations;
+  logic [SLOTS-1:0]                    clear_captures;
+  logic [SLOTS-1:0]                    clear_violations;
+  logic [SLOTS-1:0]                    clear_slot_drops;
   logic [SLOTS-1:0][15:0]              captures;
   logic [SLOTS-1:0][15:0]              violations;
   logic [SLOTS-1:0]                    write_slot_drops;
@@ -171,6 +174,9 @@ module gv_tile (
     .spacing           (spacing),
     .write_captures    (write_captures),
     .write_violations  (write_violations),
+    .clear_captures    (clear_captures),
+    .clear_violations  (clear_violations),
+    .clear_slot_drops  (clear_slot_drops),
     .captures          (captures),
     .violations        (violations),
     .write_slot_drops  (write_slot_drops),
@@ -285,6 +291,8 @@ module gv_tile (
       .spacing          (spacing[s]),
       .write_captures   (write_captures[s]),
       .write_violations (write_violations[s]),
+      .clear_captures   (clear_captures[s]),
+      .clear_violations (clear_violations[s]),
       .write_data       (write_data[15:0]),
       .captures         (captures[s]),
       .violations       (violations[s]),
@@ -307,6 +315,7 @@ module gv_tile (
     .event_valid      (event_valid),
     .event_record     (event_record),
     .write_slot_drops (write_slot_drops),
+    .clear_slot_drops (clear_slot_drops),
     .write_fifo_drops (write_fifo_drops),
     .write_data       (write_data[15:0]),
     .slot_drops       (slot_drops),
diff --git a/rtl/gv_tile_regs.sv b/rtl/gv_tile_regs.sv
index 7b929f2..c32738b 100644
--- a/rtl/gv_tile_regs.sv
+++ b/rtl/gv_tile_regs.sv
@@ -26,6 +26,9 @@ module gv_tile_regs (
   output logic [gv_pkg::SLOTS-1:0][7:0]                          spacing,
   output logic [gv_pkg::SLOTS-1:0]                               write_captures,
   output logic [gv_pkg::SLOTS-1:0]                               write_violations,
+  output logic [gv_pkg::SLOTS-1:0]                               clear_captures,
+  output logic [gv_pkg::SLOTS-1:0]                               clear_violations,
+  output logic [gv_pkg::SLOTS-1:0]                               clear_slot_drops,
   input  logic [gv_pkg::SLOTS-1:0][15:0]                         captures,
   input  logic [gv_pkg::SLOTS-1:0][15:0]                         violations,
   output logic [gv_pkg::SLOTS-1:0]                               write_slot_drops,
@@ -53,8 +56,10 @@ module gv_tile_regs (
   // ===========================================================================
 
   logic write_access;
+  logic read_access;
 
   assign write_access = access_valid & access_write;
+  assign read_access  = access_valid & ~access_write;
   assign write_data   = access_write_data;
 
   // Control and sample count
@@ -180,6 +185,12 @@ module gv_tile_regs (
     assign write_violations[s] = write_access & (access_address == BASE + 9'd2);
     assign write_slot_drops[s] = write_access & (access_address == BASE + 9'd3);
 
+    // The read takes the count at the access pulse, the same cycle as the
+    // group word below, so the counter clears at that edge.
+    assign clear_captures[s]   = read_access & (access_address == BASE + 9'd1);
+    assign clear_violations[s] = read_access & (access_address == BASE + 9'd2);
+    assign clear_slot_drops[s] = read_access & (access_address == BASE + 9'd3);
+
     gv_clock_gate u_gate (
       .clk         (clk),
       .enable      (config_write | ~rst_n),
diff --git a/rtl/gv_top_regs.sv b/rtl/gv_top_regs.sv
index 2406dcf..52281c4 100644
--- a/rtl/gv_top_regs.sv
+++ b/rtl/gv_top_regs.sv
@@ -31,6 +31,7 @@ module gv_top_regs
   output logic            log_ctrl_write,
   output logic [1:0]      log_ctrl_data,
   output logic            log_lost_write,
+  output logic            log_lost_clear,
   output logic [31:0]     log_lost_data,
   input  logic [1:0]      log_ctrl,
   input  logic [31:0]     log_status,
@@ -44,7 +45,7 @@ module gv_top_regs
   localparam logic [8:0] ADDRESS_LOG_LOST   = 9'h003;
   localparam logic [8:0] ADDRESS_ID         = 9'h004;
 
-  localparam logic [31:0] ID_VALUE = 32'h6A7C_0001;
+  localparam logic [31:0] ID_VALUE = 32'h6A7C_0002;
 
   // ===========================================================================
   // Access sequencing
@@ -167,6 +168,11 @@ module gv_top_regs
     end
   end
 
+  // A read of LOG_LOST clears it in the cycle whose value it returns. The
+  // decode reads only the node's held access fields and registers, so it
+  // stays out of the counter's carry path like the registered write decode.
+  assign log_lost_clear = pending & kind_top & ~access_write & (access_address == ADDRESS_LOG_LOST);
+
   assign log_ctrl_data = access_write_data[1:0];
   assign log_lost_data = access_write_data;
 
