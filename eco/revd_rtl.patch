--- a/design.json
+++ b/design.json
@@ -22,6 +22,7 @@
     "rtl/reassembly_word_crc.v",
     "rtl/reassembly_write_buffer.v",
     "rtl/reg_bridge.v",
+    "rtl/metal_id.v",
     "rtl/reg_file.v",
     "rtl/reg_port.v",
     "rtl/gtc_deframer.v"
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -59,7 +59,7 @@
 
     localparam COUNTERS = 9;
     localparam STATUS_BITS = 13;
-    localparam [31:0] ID_VALUE = 32'h47544301;
+    localparam [23:0] ID_PREFIX = 24'h475443;
 
     wire        read = rf_req & ~rf_write;
     wire        write = rf_req & rf_write;
@@ -69,6 +69,7 @@
     reg  [STATUS_BITS-1:0] burst_status;
     reg  [23:0] last_burst;
     wire        rdata_clk;
+    wire [7:0]  stepping;
     reg  [31:0] read_value;
     genvar      slot;
 
@@ -83,6 +84,11 @@
                            ev_dbru_drop, ev_frame_drop, ev_hec_uncorrectable, ev_ploam_crc_error,
                            ev_dbru_crc_error, ev_bip_error, ev_grant_retired, ev_delim_missed};
 
+    // Read the stepping number from its tie cells
+    metal_id u_metal_id (
+        .id (stepping)
+    );
+
     // Hold delimiter configuration
     // Registers with a reset value stay on the free clock, so that the reset reaches them at power-up.
     always @(posedge clk or negedge rst_n) begin
@@ -146,7 +152,7 @@
     // Select read data
     always @(*) begin
         case (rf_addr)
-            ADDR_ID:              read_value = ID_VALUE;
+            ADDR_ID:              read_value = {ID_PREFIX, stepping};
             ADDR_DELIM_PATTERN:   read_value = {8'd0, cfg_delim_pattern};
             ADDR_DELIM_MASK:      read_value = {8'd0, cfg_delim_mask};
             ADDR_DELIM_THRESHOLD: read_value = {27'd0, cfg_delim_threshold};
