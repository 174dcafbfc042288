--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -58,7 +58,7 @@
     localparam ADDR_GEM_OVERRUNS    = 6'h10;
 
     localparam COUNTERS = 9;
-    localparam STATUS_BITS = 13;
+    localparam STATUS_BITS = 14;
     localparam [23:0] ID_PREFIX = 24'h475443;
 
     wire        read = rf_req & ~rf_write;
@@ -76,11 +76,15 @@
     // Flag a delimiter more than eight bytes after its grant's start
     wire        late_delimiter = lb_valid & ~lb_offset[7] & (lb_offset[6:0] > 7'd8);
 
+    // Flag a delimiter more than eight bytes before its grant's start
+    // An offset of -8 is 8'hF8, so a negative offset below it has its low seven bits under 7'h78.
+    wire        early_delimiter = lb_valid & lb_offset[7] & (lb_offset[6:0] < 7'h78);
+
     // Order events as counters and status bits
     assign counter_event = {ev_gem_overrun, ev_ploam_drop, ev_dbru_drop, ev_frame_drop, ev_nonuser,
                             ev_unprovisioned, ev_grant_retired, ev_delim_missed, ev_burst};
 
-    assign status_event = {late_delimiter, ev_nonuser, ev_gem_overrun, ev_unprovisioned, ev_ploam_drop,
+    assign status_event = {early_delimiter, late_delimiter, ev_nonuser, ev_gem_overrun, ev_unprovisioned, ev_ploam_drop,
                            ev_dbru_drop, ev_frame_drop, ev_hec_uncorrectable, ev_ploam_crc_error,
                            ev_dbru_crc_error, ev_bip_error, ev_grant_retired, ev_delim_missed};
 
--- a/rtl/metal_id.v
+++ b/rtl/metal_id.v
@@ -7,8 +7,8 @@
     // Tie each bit to its cell's HI or LO pin
     // A later stepping changes a bit by moving its wire to the other pin, in metal alone, so the cells must
     // survive synthesis and tie repair as placed here.
-    (* keep *) sky130_fd_sc_hd__conb_1 u_bit0 (.HI(id[0]), .LO());
-    (* keep *) sky130_fd_sc_hd__conb_1 u_bit1 (.HI(), .LO(id[1]));
+    (* keep *) sky130_fd_sc_hd__conb_1 u_bit0 (.HI(), .LO(id[0]));
+    (* keep *) sky130_fd_sc_hd__conb_1 u_bit1 (.HI(id[1]), .LO());
     (* keep *) sky130_fd_sc_hd__conb_1 u_bit2 (.HI(), .LO(id[2]));
     (* keep *) sky130_fd_sc_hd__conb_1 u_bit3 (.HI(), .LO(id[3]));
     (* keep *) sky130_fd_sc_hd__conb_1 u_bit4 (.HI(), .LO(id[4]));
