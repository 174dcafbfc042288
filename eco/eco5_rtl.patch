--- a/rtl/ploam_queue.v
+++ b/rtl/ploam_queue.v
@@ -18,23 +18,38 @@
 
     localparam MESSAGE_BYTES = 13;
 
-    // Three slots: up to two complete messages and the one being assembled
+    // Three slots: the message being delivered and two more, each taken at a message's first byte
     reg  [1:0]  write_slot;
     reg  [1:0]  read_slot;
     reg  [1:0]  read_beat;
     reg  [1:0]  count;
     reg  [2:0]  slot_crc_ok;
+    reg         refused;
 
     wire [3:0]  index0 = pm_index[7:4];
     wire [3:0]  index1 = pm_index[3:0];
-    wire        accepted = pm_commit & (count != 2'd2);
     wire [1:0]  following_slot = (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
 
-    // A message can end in lane 0 with the next one starting in lane 1
-    wire        lane1_moves = pm_valid[1] & (index0 == MESSAGE_BYTES - 1) & accepted;
+    // The write slot is the delivered one while three messages are held
+    wire        full = (count == 2'd3);
+    wire        accepted = pm_commit & ~refused & ~full;
+
+    // Mask each lane's byte while its slot is held
+    // A message can end in lane 0 with the next one starting in lane 1, in the following slot, which is held
+    // when two messages were held before.
+    wire        lane0_valid = pm_valid[1] & ~full;
+    wire        lane1_moves = lane0_valid & (index0 == MESSAGE_BYTES - 1) & accepted;
+    wire        lane1_full = lane1_moves ? count[1] : full;
+    wire        lane1_valid = pm_valid[0] & ~lane1_full;
     wire [1:0]  lane0_slot = write_slot;
     wire [1:0]  lane1_slot = lane1_moves ? following_slot : write_slot;
 
+    // Remember a refused byte of the message being assembled until the next message's first byte is taken
+    wire        first0 = lane0_valid & (index0 == 4'd0);
+    wire        first1 = lane1_valid & (index1 == 4'd0);
+    wire        refused_any = (refused & ~first0) | (pm_valid[1] & full) | (pm_valid[0] & lane1_full);
+    wire        refused_next = refused_any & ~first1;
+
     wire [3*8*MESSAGE_BYTES-1:0] stored;
 
     genvar slot;
@@ -42,8 +57,8 @@
     generate
         for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
             for (position = 0; position < MESSAGE_BYTES; position = position + 1) begin : g_byte
-                wire       from_lane0 = pm_valid[1] & (index0 == position);
-                wire       from_lane1 = pm_valid[0] & (index1 == position);
+                wire       from_lane0 = lane0_valid & (index0 == position);
+                wire       from_lane1 = lane1_valid & (index1 == position);
                 wire       gated_clk;
                 reg  [7:0] value;
 
@@ -64,7 +79,7 @@
     endgenerate
 
     always @(posedge clk) begin
-        if (pm_commit) begin
+        if (accepted) begin
             slot_crc_ok[write_slot] <= pm_crc_ok;
         end
     end
@@ -116,6 +131,7 @@
             read_slot <= 2'd0;
             read_beat <= 2'd0;
             count <= 2'd0;
+            refused <= 1'b0;
             ploam_valid <= 1'b0;
             ploam_last <= 1'b0;
             ev_ploam_drop <= 1'b0;
@@ -125,6 +141,7 @@
                 write_slot <= following_slot;
             end
             count <= count + {1'b0, accepted} - {1'b0, release_slot};
+            refused <= refused_next;
             if (load) begin
                 ploam_valid <= 1'b1;
                 ploam_last <= (read_beat == 2'd3);
