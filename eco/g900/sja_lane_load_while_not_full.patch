--- a/rtl/sja_lane.sv
+++ b/rtl/sja_lane.sv
@@ -93,9 +93,21 @@
   logic [QUEUE_INDEX_W-1:0]   queue_write_index;
   logic [QUEUE_INDEX_W-1:0]   queue_read_index;
 
+  logic                       queue_full;
+  logic [KEY_QUEUE_DEPTH-1:0] entry_load;
+
   assign queue_write_index = queue_write_pointer[QUEUE_INDEX_W-1:0];
   assign queue_read_index = queue_read_pointer[QUEUE_INDEX_W-1:0];
 
+  // The entry at the write pointer loads the pins in every cycle while the queue has room, so
+  // its gate enable comes from the pointer registers alone and lane_valid only moves the pointer.
+  assign queue_full = (queue_write_pointer[QUEUE_INDEX_W] != queue_read_pointer[QUEUE_INDEX_W])
+    && (queue_write_index == queue_read_index);
+
+  // A row sent while the queue is full is lost and leaves the queue inconsistent.
+  assert property (@(posedge clk) disable iff (!rst_n) !(lane_valid && queue_full))
+    else $error("sja_lane: lane_valid while the key queue is full");
+
   for (genvar entry = 0; entry < KEY_QUEUE_DEPTH; entry++) begin : g_entry
     logic             entry_clk;
     logic [KEY_W-1:0] key;
@@ -103,9 +115,11 @@
     logic             epoch;
     logic             held;
 
+    assign entry_load[entry] = !queue_full && (queue_write_index == QUEUE_INDEX_W'(entry));
+
     sja_clock_gate u_gate (
       .clk         (clk),
-      .enable      (lane_valid && (queue_write_index == QUEUE_INDEX_W'(entry))),
+      .enable      (entry_load[entry]),
       .test_enable (test_enable),
       .gated_clk   (entry_clk)
     );
