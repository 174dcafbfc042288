--- a/rtl/grant_tracker.v
+++ d/rtl/grant_tracker.v
@@ -56,6 +56,14 @@
     reg                        window_seen;
     reg  [1:0]                 alloc_frame;
     reg  [15:0]                alloc_stop_next;
+    reg  [17:0]                next_window;
+    reg                        next_valid;
+    reg                        stage1_next;
+    reg                        switched;
+    reg  [1:0]                 frame_stage1;
+    reg                        next_inside_stage1;
+    reg                        next_before_stage1;
+    reg  [7:0]                 next_relative_stage1;
     reg                        inside_stage1;
     reg                        before_stage1;
     reg  [7:0]                 relative_stage1;
@@ -201,25 +209,67 @@
     wire        below_high = relative[17] | ((relative[16:5] == 12'd0) & (relative[4:0] != 5'd31));
     wire        same_frame = (frame_relation == 2'd0);
 
+    // Keep the next grant's window, a cycle late
+    always @(posedge clk) begin
+        next_window <= {fifo_head[49:48], fifo_head[31:16]};
+        frame_stage1 <= li_frame_number;
+    end
+
+    // Place the line word against the next grant's window too
+    wire [1:0]  next_frame_relation = li_frame_number - next_window[17:16];
+    wire [17:0] next_relative = {3'd0, li_position} - {2'd0, next_window[15:0]};
+    wire        next_above_low = ~next_relative[17] | (&next_relative[16:4]);
+    wire        next_below_high = next_relative[17] | ((next_relative[16:5] == 12'd0) & (next_relative[4:0] != 5'd31));
+    wire        next_same_frame = (next_frame_relation == 2'd0);
+
+    // Take the stage-1 flags of the grant that heads the queue when the word reaches stage 2
+    // After a switch, the next grant's flags serve the word in stage 1 and the word behind it.
+    wire        switch_search;
+    wire        use_next = switch_search | switched;
+    wire        stage1_inside = use_next ? next_inside_stage1 : inside_stage1;
+    wire        stage1_before = use_next ? next_before_stage1 : before_stage1;
+    wire [7:0]  stage1_relative = use_next ? next_relative_stage1 : relative_stage1;
+
+    // A window passes on its last word, 29 or 30 bytes after the start or the last word of its frame
+    wire        last_stage1 = stage1_inside & (((stage1_relative[7:2] == 6'd7) & (stage1_relative[1] ^ stage1_relative[0])) | (li_frame_number != frame_stage1));
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             inside_stage1 <= 1'b0;
             before_stage1 <= 1'b0;
+            next_inside_stage1 <= 1'b0;
+            next_before_stage1 <= 1'b0;
             inside_stage2 <= 1'b0;
             after_stage2 <= 1'b0;
             mask_stage2 <= 16'd0;
         end else begin
             inside_stage1 <= li_locked & same_frame & above_low & below_high;
             before_stage1 <= ~li_locked | (frame_relation == 2'd3) | (same_frame & ~above_low);
-            inside_stage2 <= inside_stage1;
-            after_stage2 <= ~inside_stage1 & ~before_stage1;
-            mask_stage2 <= inside_stage1 ? guard_mask : 16'd0;
+            next_inside_stage1 <= li_locked & next_same_frame & next_above_low & next_below_high;
+            next_before_stage1 <= ~li_locked | (next_frame_relation == 2'd3) | (next_same_frame & ~next_above_low);
+            inside_stage2 <= stage1_inside;
+            after_stage2 <= (~stage1_inside & ~stage1_before) | last_stage1;
+            mask_stage2 <= stage1_inside ? guard_mask : 16'd0;
         end
     end
 
     always @(posedge clk) begin
         relative_stage1 <= relative[7:0];
-        gt_relative_position <= relative_stage1;
+        next_relative_stage1 <= next_relative[7:0];
+        gt_relative_position <= stage1_relative;
+    end
+
+    // Trust the next grant's flags only when the queue entry has stayed in place since they were made
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            next_valid <= 1'b0;
+            stage1_next <= 1'b0;
+            switched <= 1'b0;
+        end else begin
+            next_valid <= (fifo_count != 3'd0) & ~head_load;
+            stage1_next <= next_valid & ~head_load;
+            switched <= switch_search;
+        end
     end
 
     // Guard time after a burst
@@ -261,6 +311,11 @@
     wire        burst_stale = head_impossible | (head_distance[1] & (head_frame != alloc_frame));
     wire        stale_retire = head_present & (((state == STATE_IDLE) & head_stale) | ((state == STATE_BURST) & burst_stale));
     wire        search_ends = (state == STATE_SEARCH) & ~ds_found & after_stage2;
+    wire        window_counted = window_seen | inside_stage2;
+
+    // The next grant takes over the search in the cycle that the head's window passes
+    wire        next_searchable = ~fifo_head[50] & (fifo_head[49:48] == li_frame_number);
+    assign      switch_search = (state == STATE_SEARCH) & after_stage2 & (fifo_count != 3'd0) & stage1_next & next_searchable;
 
     assign retire = stale_retire | search_ends;
     assign gt_search_mask = (state == STATE_SEARCH) ? mask_stage2 : 16'd0;
@@ -273,8 +328,8 @@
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
@@ -286,9 +341,9 @@
                     if (ds_found) begin
                         state <= STATE_BURST;
                     end else if (after_stage2) begin
-                        state <= STATE_IDLE;
+                        state <= switch_search ? STATE_SEARCH : STATE_IDLE;
                     end
-                    window_seen <= window_seen | inside_stage2;
+                    window_seen <= ~after_stage2 & (window_seen | inside_stage2);
                 end
                 default: begin
                     if (bs_valid) begin
