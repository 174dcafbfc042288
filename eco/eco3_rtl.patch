--- a/rtl/grant_tracker.v
+++ b/rtl/grant_tracker.v
@@ -13,7 +13,10 @@
     /* verilator lint_on UNUSEDSIGNAL */
     input  wire        grant_valid,
     output reg         grant_ready,
+    // Bit 0 of the line position is always zero
+    /* verilator lint_off UNUSEDSIGNAL */
     input  wire [14:0] li_position,
+    /* verilator lint_on UNUSEDSIGNAL */
     input  wire [1:0]  li_frame_number,
     input  wire        li_locked,
     input  wire        ds_found,
@@ -56,9 +59,9 @@
     reg                        window_seen;
     reg  [1:0]                 alloc_frame;
     reg  [15:0]                alloc_stop_next;
-    reg                        inside_stage1;
-    reg                        before_stage1;
-    reg  [7:0]                 relative_stage1;
+    reg  [13:0]                word_stage1;
+    reg  [1:0]                 frame_stage1;
+    reg                        locked_stage1;
     reg                        inside_stage2;
     reg                        after_stage2;
     reg  [15:0]                mask_stage2;
@@ -193,33 +196,48 @@
         end
     end
 
-    // Place the stage-1 word against the head grant's window
+    // Carry the line word's place to stage 1
+    always @(posedge clk) begin
+        word_stage1 <= li_position[14:1];
+        frame_stage1 <= li_frame_number;
+    end
+
+    // The head switches when its window has passed and the queue holds the next grant
+    // A find in the same cycle also loads the next grant, so the switch does not wait for ds_found.
+    wire        switch_head = (state == STATE_SEARCH) & after_stage2 & (fifo_count != 3'd0);
+    wire [1:0]  window_frame = switch_head ? fifo_head[49:48] : head_frame;
+    wire [15:0] window_start = switch_head ? fifo_head[31:16] : head_start;
+
+    // Place the stage-1 word against the window of the grant that is the head when the word reaches stage 2
     // Words taken before the lock carry no frame number, so they count as early.
-    wire [1:0]  frame_relation = li_frame_number - head_frame;
-    wire [17:0] relative = {3'd0, li_position} - {2'd0, head_start};
+    wire [1:0]  frame_relation = frame_stage1 - window_frame;
+    wire [17:0] relative = {3'd0, word_stage1, 1'b0} - {2'd0, window_start};
     wire        above_low = ~relative[17] | (&relative[16:4]);
     wire        below_high = relative[17] | ((relative[16:5] == 12'd0) & (relative[4:0] != 5'd31));
     wire        same_frame = (frame_relation == 2'd0);
+    wire        inside_stage1 = locked_stage1 & same_frame & above_low & below_high;
+    wire        before_stage1 = ~locked_stage1 | (frame_relation == 2'd3) | (same_frame & ~above_low);
+
+    // The window's last word: 29 or 30 bytes after the start, or the last word of its frame
+    wire        last_stage1 = inside_stage1 & (((relative[7:2] == 6'd7) & (relative[1] ^ relative[0])) | (li_frame_number != frame_stage1));
 
+    // after_stage2 marks a passed window: a word past it, or its last word
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            inside_stage1 <= 1'b0;
-            before_stage1 <= 1'b0;
+            locked_stage1 <= 1'b0;
             inside_stage2 <= 1'b0;
             after_stage2 <= 1'b0;
             mask_stage2 <= 16'd0;
         end else begin
-            inside_stage1 <= li_locked & same_frame & above_low & below_high;
-            before_stage1 <= ~li_locked | (frame_relation == 2'd3) | (same_frame & ~above_low);
+            locked_stage1 <= li_locked;
             inside_stage2 <= inside_stage1;
-            after_stage2 <= ~inside_stage1 & ~before_stage1;
+            after_stage2 <= (~inside_stage1 & ~before_stage1) | last_stage1;
             mask_stage2 <= inside_stage1 ? guard_mask : 16'd0;
         end
     end
 
     always @(posedge clk) begin
-        relative_stage1 <= relative[7:0];
-        gt_relative_position <= relative_stage1;
+        gt_relative_position <= relative[7:0];
     end
 
     // Guard time after a burst
@@ -261,6 +279,8 @@
     wire        burst_stale = head_impossible | (head_distance[1] & (head_frame != alloc_frame));
     wire        stale_retire = head_present & (((state == STATE_IDLE) & head_stale) | ((state == STATE_BURST) & burst_stale));
     wire        search_ends = (state == STATE_SEARCH) & ~ds_found & after_stage2;
+    wire        window_counted = window_seen | inside_stage2;
+    wire        next_searchable = ~fifo_head[50] & (fifo_head[49:48] == li_frame_number);
 
     assign retire = stale_retire | search_ends;
     assign gt_search_mask = (state == STATE_SEARCH) ? mask_stage2 : 16'd0;
@@ -273,8 +293,8 @@
             ev_grant_retired <= 1'b0;
             ev_delim_missed <= 1'b0;
         end else begin
-            ev_grant_retired <= stale_retire | (search_ends & ~window_seen);
-            ev_delim_missed <= search_ends & window_seen;
+            ev_grant_retired <= stale_retire | (search_ends & ~window_counted);
+            ev_delim_missed <= search_ends & window_counted;
             case (state)
                 STATE_IDLE: begin
                     if (head_ready && !head_stale && head_distance == 2'd0) begin
@@ -286,9 +306,9 @@
                     if (ds_found) begin
                         state <= STATE_BURST;
                     end else if (after_stage2) begin
-                        state <= STATE_IDLE;
+                        state <= (switch_head & next_searchable) ? STATE_SEARCH : STATE_IDLE;
                     end
-                    window_seen <= window_seen | inside_stage2;
+                    window_seen <= ~after_stage2 & (window_seen | inside_stage2);
                 end
                 default: begin
                     if (bs_valid) begin
