Testbench changes for revision B, ECO 1 (GEM delineation rules).

Apply with "patch -p1" from the project root, to a copy of the project whose
rtl/ carries eco/eco1_rtl.patch. Every run then expects the ECO 1 rules:
  - the receiver model in tb/gtc_upstream.svh restarts PRE-SYNC on a header
    with 2 corrected errors, and counts a correctable header that overruns its
    allocation in SYNC as uncorrectable and as an overrun, without delivering
    it, then hunts from the next byte
  - new directed phases in tb/gtc_revision_b.svh: "two corrected errors in
    PRE-SYNC" (run hec), "overrun in SYNC" and "overrun in PRE-SYNC" (run
    alloc), with the per-ONU HEC counts that the model must predict, and
    "PRE-SYNC rules at bit offsets" (run hec) and "SYNC overruns at bit
    offsets" (run alloc), which place the same rules in bursts at nonzero
    bit offsets among random bursts, count the lane of every header they
    aim at, and in the second end allocations 0 to 7 bytes after the
    overrunning header
  - the first 40 mismatches of every phase are printed, not of the run only
  - the model run takes its vector folder from +model_folder=, so that a patched
    copy run from the project root plays its own vectors
  - the reference model's revision B rules follow the interface description,
    model/make_vectors.py writes revision B vectors (--revision A for the
    old ones) with a 2-error header in pre-sync and a fragment that overruns
    in sync, and tests/cases/model holds the vectors it writes
  - model/test_model.py checks the revision B rules of the reference model

diff -ruN a/tb/gtc_deframer_tb.sv b/tb/gtc_deframer_tb.sv
--- a/tb/gtc_deframer_tb.sv	2026-12-23 15:47:18.329771068 +0000
+++ b/tb/gtc_deframer_tb.sv	2026-12-23 15:47:18.334375025 +0000
@@ -88,6 +88,7 @@
   `include "gtc_engine.svh"
   `include "gtc_runs.svh"
   `include "gtc_directed.svh"
+  `include "gtc_revision_b.svh"
   `include "gtc_player.svh"
   `include "gtc_upstream.svh"
 
diff -ruN a/tb/gtc_directed.svh b/tb/gtc_directed.svh
--- a/tb/gtc_directed.svh	2026-12-23 15:47:18.329835950 +0000
+++ b/tb/gtc_directed.svh	2026-12-23 15:47:18.334737685 +0000
@@ -5,6 +5,8 @@
   int good_packets_expected [int];
   int overruns_expected = -1;
   int unprovisioned_expected = -1;
+  int corrected_expected [int];
+  int uncorrectable_expected [int];
 
   // Context, limits and times that the background accesses of a directed phase use
   int directed_context;
@@ -81,8 +83,18 @@
     if (unprovisioned_expected >= 0 && count_unprovisioned != unprovisioned_expected)
       mismatch($sformatf("phase %s: the model counts %0d unprovisioned frames, the test expects %0d", name,
                          count_unprovisioned, unprovisioned_expected));
+    foreach (corrected_expected[n])
+      if (onu_hec_corrected[n] != corrected_expected[n])
+        mismatch($sformatf("phase %s: the model counts %0d corrected headers for ONU %0d, the test expects %0d", name,
+                           onu_hec_corrected[n], n, corrected_expected[n]));
+    foreach (uncorrectable_expected[n])
+      if (onu_hec_uncorrectable[n] != uncorrectable_expected[n])
+        mismatch($sformatf("phase %s: the model counts %0d uncorrectable headers for ONU %0d, the test expects %0d",
+                           name, onu_hec_uncorrectable[n], n, uncorrectable_expected[n]));
     shape_expected.delete();
     good_packets_expected.delete();
+    corrected_expected.delete();
+    uncorrectable_expected.delete();
     overruns_expected = -1;
     unprovisioned_expected = -1;
   endfunction
diff -ruN a/tb/gtc_engine.svh b/tb/gtc_engine.svh
--- a/tb/gtc_engine.svh	2026-12-23 15:47:18.329956766 +0000
+++ b/tb/gtc_engine.svh	2026-12-23 15:47:18.335259434 +0000
@@ -98,9 +98,12 @@
   real reg_request_time;
   real reg_ack_moment;
 
+  // The first 40 mismatches of each phase are printed, and every register mismatch
+  int phase_first_mismatch;
+
   function automatic void mismatch(string text);
     mismatches++;
-    if (mismatches <= 40 || text.substr(0, 7) == "register")
+    if (mismatches - phase_first_mismatch <= 40 || text.substr(0, 7) == "register")
       $display("ERROR %0t run %s: %s", $time, test_name, text);
   endfunction
 
@@ -621,6 +624,7 @@
   task automatic phase_body(string name, int drain_cycles);
     int total;
     phase_aborted = 1'b0;
+    phase_first_mismatch = mismatches;
     configure();
     upstream::receiver_run(0);
     if (model_errors > 0)
diff -ruN a/tb/gtc_player.svh b/tb/gtc_player.svh
--- a/tb/gtc_player.svh	2026-12-23 15:47:18.330030474 +0000
+++ b/tb/gtc_player.svh	2026-12-23 15:47:18.335114321 +0000
@@ -1,6 +1,7 @@
 // Model vector player
 
-  localparam string MODEL_FOLDER = "tests/cases/model/";
+  // The vectors may lie in a patched copy of the project: +model_folder= names its folder
+  string model_folder = "tests/cases/model/";
   localparam int MODEL_ENTRIES = 32768;
 
   bit [47:0] model_config [1024];
@@ -13,9 +14,9 @@
 
   function automatic bit model_file_present(string name);
     int handle;
-    handle = $fopen({MODEL_FOLDER, name}, "r");
+    handle = $fopen({model_folder, name}, "r");
     if (handle == 0) begin
-      mismatch($sformatf("model vector file %s%s is missing", MODEL_FOLDER, name));
+      mismatch($sformatf("model vector file %s%s is missing", model_folder, name));
       return 1'b0;
     end
     $fclose(handle);
@@ -26,6 +27,7 @@
   task automatic run_model();
     bit present;
     int count;
+    void'($value$plusargs("model_folder=%s", model_folder));
     present = 1'b1;
     present &= model_file_present("config.mem");
     present &= model_file_present("line.mem");
@@ -45,13 +47,13 @@
     foreach (model_dbru[i]) model_dbru[i] = {1'b1, 51'd0};
     foreach (model_ploam[i]) model_ploam[i] = {1'b1, 35'd0};
     foreach (model_reads[i]) model_reads[i] = {1'b1, 47'd0};
-    $readmemh({MODEL_FOLDER, "config.mem"}, model_config);
-    $readmemh({MODEL_FOLDER, "line.mem"}, model_line);
-    $readmemh({MODEL_FOLDER, "grants.mem"}, model_grants);
-    $readmemh({MODEL_FOLDER, "frames.mem"}, model_frames);
-    $readmemh({MODEL_FOLDER, "dbru.mem"}, model_dbru);
-    $readmemh({MODEL_FOLDER, "ploam.mem"}, model_ploam);
-    $readmemh({MODEL_FOLDER, "reads.mem"}, model_reads);
+    $readmemh({model_folder, "config.mem"}, model_config);
+    $readmemh({model_folder, "line.mem"}, model_line);
+    $readmemh({model_folder, "grants.mem"}, model_grants);
+    $readmemh({model_folder, "frames.mem"}, model_frames);
+    $readmemh({model_folder, "dbru.mem"}, model_dbru);
+    $readmemh({model_folder, "ploam.mem"}, model_ploam);
+    $readmemh({model_folder, "reads.mem"}, model_reads);
 
     // Configuration
     for (int i = 0; i < 1024 && !model_config[i][47]; i++)
diff -ruN a/tb/gtc_revision_b.svh b/tb/gtc_revision_b.svh
--- a/tb/gtc_revision_b.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/gtc_revision_b.svh	2026-12-23 15:47:18.335181247 +0000
@@ -0,0 +1,371 @@
+// Directed tests of the revision B delineation rules
+
+  // Lane of the next burst byte, 0 for line_data[15:8] of the aligned word.
+  // The aligner pairs the two bytes whose last bits lie in one line word, so a shifted burst takes its lane from there.
+  function automatic int next_lane();
+    return ((burst_first_bit + 8 * burst_sent.size() + 7) >> 3) & 1;
+  endfunction
+
+  // Lanes of the headers that the revision B rules act on, counted by the directed phases
+  int restart_lanes [2];
+  int confirm_lanes [2];
+  int overrun_lanes [2];
+
+  // Whole packet of length bytes in one frame, PTI 001
+  function automatic void whole_frame(int stream, int length, bit [39:0] flips);
+    upstream::stream_new_packet(stream, length, 1'b0);
+    upstream::stream_fragment(stream, length, flips);
+  endfunction
+
+  // Whole packet of 7 or 8 bytes, so that a header extra bytes after it starts in the given lane
+  function automatic void frame_to_lane(int stream, int lane, int extra);
+    whole_frame(stream, ((next_lane() + 5 + 7 + extra) & 1) == lane ? 7 : 8, 40'd0);
+  endfunction
+
+  // Frame of random payload whose sent header carries the flips
+  function automatic void junk_frame(bit [11:0] port, int size, bit [39:0] flips);
+    upstream::gem_random(port, 3'b001, size, flips);
+  endfunction
+
+  // Header with a PLI that runs past the allocation's end
+  function automatic void overrun_header(bit [11:0] port, bit [2:0] pti, bit [39:0] flips);
+    bit [39:0] header;
+    header = upstream::gem_header(12'(upstream::allocation_room() + 20), port, pti) ^ GEM_SCRAMBLE;
+    for (int i = 4; i >= 0; i--) begin
+      burst_sent.push_back(header[8 * i +: 8] ^ flips[8 * i +: 8]);
+      burst_clean.push_back(header[8 * i +: 8]);
+    end
+  endfunction
+
+  // Random bytes up to the allocation's end
+  function automatic void random_to_end();
+    while (upstream::allocation_room() > 0)
+      upstream::burst_push(8'(upstream::random_word()));
+  endfunction
+
+  function automatic void allocation_fits(string test);
+    if (upstream::allocation_room() < 0)
+      mismatch($sformatf("%s: the directed allocation is %0d bytes short", test, -upstream::allocation_room()));
+    upstream::allocation_close();
+  endfunction
+
+  // Overrunning header with the given number of errors whose last four bytes start a valid header.
+  // The first byte is searched for, over the Port-IDs of the hidden header, until the received word decodes with
+  // exactly that many errors to a user PTI and a PLI past the allocation's end. The decoded Port-ID is mapped to
+  // context_index, so that a delivery shows as a frame word.
+  function automatic void overrun_over_header(int errors, int hidden_pli, bit [11:0] hidden_port,
+                                              bit [7:0] context_index);
+    bit [39:0] hidden;
+    bit [39:0] received;
+    bit [39:0] corrected;
+    int room;
+    int found;
+    room = upstream::allocation_room();
+    found = -1;
+    for (int trial = 0; trial < 4096 && found < 0; trial++) begin
+      hidden = upstream::gem_header(12'(hidden_pli), hidden_port + 12'(trial), 3'b001) ^ GEM_SCRAMBLE;
+      for (int first = 0; first < 256 && found < 0; first++) begin
+        received = {8'(first), hidden[39:8]};
+        if (upstream::hec_decode(received ^ GEM_SCRAMBLE, corrected) == errors && 5 + int'(corrected[39:28]) > room
+            && corrected[15:13] <= 3'b001 && map_shadow[corrected[27:16]] == 8'hFF)
+          found = first;
+      end
+    end
+    if (found < 0) begin
+      mismatch($sformatf("no overrunning header with %0d errors over a valid one", errors));
+      return;
+    end
+    upstream::map_set(corrected[27:16], context_index);
+    upstream::burst_push(8'(found));
+    for (int i = 4; i >= 0; i--)
+      upstream::burst_push(hidden[8 * i +: 8]);
+    for (int i = 0; i < hidden_pli; i++)
+      upstream::burst_push(8'(upstream::random_word()));
+  endfunction
+
+  // One burst of ONU 41 whose headers with 2 corrected errors restart PRE-SYNC, and with 1 error confirm SYNC
+  function automatic void presync_restart_burst(int frame, int start, int shift);
+    int leading;
+    int restart;
+    int synced;
+    int later;
+    bit [11:0] junk;
+    leading = onu_stream_first[41];
+    junk = stream_port[leading + 1];
+    restart = leading + 2;
+    synced = leading + 3;
+    later = leading + 4;
+    upstream::burst_open(frame, start, shift, 41, 8'h41, 8'd0, 24'd0);
+
+    // HUNT, PRE-SYNC, 2 errors, then no error at 5 + PLI on, the restarting header in each lane
+    for (int lane = 0; lane < 2; lane++) begin
+      void'(upstream::allocation_open(12'h880 + 12'(lane), 12'h000, 3 * (1 - lane) + 90, 1'b0, 1'b0));
+      frame_to_lane(leading, lane, 9 + 8);
+      junk_frame(junk, 4, upstream::random_flips(3));
+      junk_frame(junk, 3, 40'd0);
+      restart_lanes[next_lane()]++;
+      whole_frame(restart, 8, upstream::random_flips(2));
+      whole_frame(synced, 8, 40'd0);
+      allocation_fits("PRE-SYNC restart");
+    end
+
+    // Two restarts in a row, then 1 error confirms SYNC, and 2 errors in SYNC are accepted
+    for (int lane = 0; lane < 2; lane++) begin
+      void'(upstream::allocation_open(12'h882 + 12'(lane), 12'h000, 110, 1'b0, 1'b0));
+      frame_to_lane(leading, lane, 10 + 7);
+      junk_frame(junk, 5, upstream::random_flips(3));
+      junk_frame(junk, 2, 40'd0);
+      restart_lanes[next_lane()]++;
+      whole_frame(restart, 8, upstream::random_flips(2));
+      restart_lanes[next_lane()]++;
+      whole_frame(restart, 7, upstream::random_flips(2));
+      confirm_lanes[next_lane()]++;
+      whole_frame(synced, 8, upstream::random_flips(1));
+      whole_frame(later, 8, upstream::random_flips(2));
+      allocation_fits("PRE-SYNC restart");
+    end
+
+    // A restart followed by an uncorrectable header goes back to HUNT
+    void'(upstream::allocation_open(12'h884, 12'h000, 90, 1'b0, 1'b0));
+    whole_frame(leading, 8, 40'd0);
+    junk_frame(junk, 4, upstream::random_flips(3));
+    junk_frame(junk, 4, 40'd0);
+    whole_frame(restart, 8, upstream::random_flips(2));
+    junk_frame(junk, 3, upstream::random_flips(3));
+    junk_frame(junk, 2, 40'd0);
+    whole_frame(synced, 8, upstream::random_flips(1));
+    allocation_fits("PRE-SYNC restart");
+    upstream::burst_close();
+  endfunction
+
+  task automatic test_presync_restart();
+    int frame;
+    $display("run %s: revision B, headers with 1 and 2 corrected errors in PRE-SYNC", test_name);
+    upstream::image_clear(900, 1'b1);
+    frame = upstream::add_mark(0, 2'd1);
+    upstream::streams_clear();
+    upstream::streams_add(41, 5, 12'h880, 8'h88);
+    presync_restart_burst(frame, 64, 0);
+
+    shape_expected[8'h88] = "FFFFF";
+    shape_expected[8'h89] = "";
+    shape_expected[8'h8A] = "";
+    shape_expected[8'h8B] = "FFFFF";
+    shape_expected[8'h8C] = "FF";
+    corrected_expected[41] = 12;
+    uncorrectable_expected[41] = 6;
+    phase_run("two corrected errors in PRE-SYNC", 2000);
+    test_done("PRE-SYNC restart");
+  endtask
+
+  // A correctable header in SYNC whose frame overruns counts as uncorrectable, and HUNT starts one byte on
+  task automatic test_sync_overrun();
+    int frame;
+    int leading;
+    int hidden;
+    int after;
+    $display("run %s: revision B, correctable headers overrunning their allocation in SYNC", test_name);
+    upstream::image_clear(1000, 1'b1);
+    frame = upstream::add_mark(0, 2'd2);
+    upstream::streams_clear();
+    upstream::streams_add(42, 3, 12'h8A0, 8'h90);
+    leading = onu_stream_first[42];
+    hidden = leading + 1;
+    after = leading + 2;
+    upstream::burst_open(frame, 64, 0, 42, 8'h42, 8'd0, 24'd0);
+
+    // 0, 1 and 2 errors with a valid header at the next byte, in the same line word and in the next one
+    for (int trial = 0; trial < 6; trial++) begin
+      void'(upstream::allocation_open(12'h8A0 + 12'(trial), 12'h000, 3 * (trial == 0) + 48, 1'b0, 1'b0));
+      frame_to_lane(leading, trial / 3, 0);
+      overrun_over_header(trial % 3, 4, stream_port[hidden], 8'h93);
+      whole_frame(after, 8, 40'd0);
+      allocation_fits("SYNC overrun");
+    end
+
+    // A valid header right after the overrunning one
+    void'(upstream::allocation_open(12'h8A6, 12'h000, 48, 1'b0, 1'b0));
+    whole_frame(leading, 8, 40'd0);
+    overrun_header(12'h8A3, 3'b001, upstream::random_flips(1));
+    junk_frame(stream_port[hidden], 4, 40'd0);
+    whole_frame(after, 8, 40'd0);
+    allocation_fits("SYNC overrun");
+    upstream::burst_close();
+    upstream::map_set(12'h8A3, 8'h93);
+
+    shape_expected[8'h90] = "FFFFFFF";
+    shape_expected[8'h91] = "";
+    shape_expected[8'h92] = "FFFFFFF";
+    shape_expected[8'h93] = "";
+    corrected_expected[42] = 0;
+    uncorrectable_expected[42] = 7;
+    overruns_expected = 7;
+    phase_run("overrun in SYNC", 2000);
+    test_done("SYNC overrun");
+  endtask
+
+  // Overrunning headers that confirm PRE-SYNC are still truncated, and with 2 errors PRE-SYNC restarts
+  task automatic test_presync_overrun();
+    int frame;
+    int leading;
+    bit [11:0] junk;
+    bit [11:0] port;
+    $display("run %s: revision B, overrunning headers in PRE-SYNC", test_name);
+    upstream::image_clear(700, 1'b1);
+    frame = upstream::add_mark(0, 2'd3);
+    upstream::streams_clear();
+    upstream::streams_add(43, 5, 12'h8C0, 8'h98);
+    leading = onu_stream_first[43];
+    junk = stream_port[leading + 1];
+    upstream::burst_open(frame, 64, 0, 43, 8'h43, 8'd0, 24'd0);
+
+    // 0 errors on a last fragment, 1 on a middle fragment, 2 errors
+    for (int errors = 0; errors < 3; errors++) begin
+      void'(upstream::allocation_open(12'h8C0 + 12'(errors), 12'h000, 3 * (errors == 0) + 41, 1'b0, 1'b0));
+      whole_frame(leading, 8, 40'd0);
+      junk_frame(junk, 4, upstream::random_flips(3));
+      junk_frame(junk, 3, 40'd0);
+      port = stream_port[leading + 2 + errors];
+      overrun_header(port, errors == 1 ? 3'b000 : 3'b001, upstream::random_flips(errors));
+      random_to_end();
+    end
+
+    // The middle fragment's packet ends in error
+    void'(upstream::allocation_open(12'h8C3, 12'h000, 30, 1'b0, 1'b0));
+    whole_frame(leading + 3, 8, 40'd0);
+    allocation_fits("PRE-SYNC overrun");
+    upstream::burst_close();
+
+    shape_expected[8'h98] = "FFF";
+    shape_expected[8'h99] = "";
+    shape_expected[8'h9A] = "f";
+    shape_expected[8'h9B] = "SX";
+    shape_expected[8'h9C] = "";
+    corrected_expected[43] = 2;
+    uncorrectable_expected[43] = 3;
+    overruns_expected = 3;
+    phase_run("overrun in PRE-SYNC", 2000);
+    context_state_expect(8'h9A, "PRE-SYNC overrun");
+    context_state_expect(8'h9B, "PRE-SYNC overrun");
+    test_done("PRE-SYNC overrun");
+  endtask
+
+  // Random bursts of ONUs 30 to 33 at nonzero bit offsets, with header errors
+  function automatic int random_shifted_burst(int frame, int start, int number);
+    int shift;
+    shift = upstream::random_range(1, 7) + 8 * upstream::random_range(0, 1);
+    return upstream::random_burst(frame, start, shift, 30 + number % 4, 1, 40, 140, 10);
+  endfunction
+
+  // The PRE-SYNC rules in bursts at bit offsets 3 and 5, among random bursts
+  task automatic test_presync_offsets();
+    int frame;
+    int start;
+    $display("run %s: revision B, 1 and 2 corrected errors in PRE-SYNC at bit offsets, in random traffic", test_name);
+    upstream::image_clear(2400, 1'b1);
+    frame = upstream::add_mark(0, 2'd3);
+    upstream::streams_clear();
+    upstream::streams_add(41, 5, 12'h880, 8'h88);
+    for (int onu = 30; onu < 34; onu++)
+      upstream::streams_add(onu, 2, 16 * onu, 2 * onu - 50);
+    header_error_profile = 1;
+    size_profile = 1;
+    restart_lanes = '{0, 0};
+    confirm_lanes = '{0, 0};
+    start = 64;
+    for (int round = 0; round < 2; round++) begin
+      start = random_shifted_burst(frame, start, 2 * round);
+      presync_restart_burst(frame, start, round == 0 ? 3 : 13);
+      start = burst_next_start + 22;
+      start = random_shifted_burst(frame, start, 2 * round + 1);
+    end
+    header_error_profile = 0;
+
+    // Each rule must have met a header in both lanes
+    $display("run %s: restarting headers in lanes 0 and 1: %0d and %0d, confirming headers: %0d and %0d", test_name,
+             restart_lanes[0], restart_lanes[1], confirm_lanes[0], confirm_lanes[1]);
+    if (restart_lanes[0] == 0 || restart_lanes[1] == 0 || confirm_lanes[0] == 0 || confirm_lanes[1] == 0)
+      mismatch("the PRE-SYNC headers at bit offsets do not cover both lanes");
+    shape_expected[8'h88] = "FFFFFFFFFF";
+    shape_expected[8'h89] = "";
+    shape_expected[8'h8A] = "";
+    shape_expected[8'h8B] = "FFFFFFFFFF";
+    shape_expected[8'h8C] = "FFFF";
+    corrected_expected[41] = 24;
+    uncorrectable_expected[41] = 12;
+    phase_run("PRE-SYNC rules at bit offsets", 2000);
+    test_done("PRE-SYNC rules at bit offsets");
+  endtask
+
+  // Single allocation of error-free frames ending in a header that overruns in SYNC.
+  // The header starts in the given lane, and tail bytes of the allocation follow it.
+  function automatic void sync_overrun_burst(int frame, int start, int shift, int lane, int tail, int errors,
+                                             bit [2:0] pti);
+    int length;
+    int ahead;
+    int stream;
+    length = upstream::random_range(40, 100);
+    if (((start + length - 5 - tail + (shift + 7) / 8) & 1) != lane)
+      length++;
+    upstream::burst_open(frame, start, shift, 46, 8'h46, 8'd0, 24'd0);
+    void'(upstream::allocation_open(12'h900 + 12'(tail), 12'h000, length, 1'b0, 1'b0));
+
+    // Fill with fragments, then one whole frame on the fourth stream's port that ends exactly at the header
+    ahead = upstream::allocation_room() - 5 - tail;
+    while (ahead >= 52) begin
+      stream = onu_stream_first[46] + upstream::random_range(0, 2);
+      upstream::stream_fragment(stream, upstream::random_range(1, 40), 40'd0);
+      ahead = upstream::allocation_room() - 5 - tail;
+    end
+    if (ahead >= 6)
+      junk_frame(stream_port[onu_stream_first[46] + 3], ahead - 5, 40'd0);
+    ahead = upstream::allocation_room() - 5 - tail;
+    if (ahead != 0 || next_lane() != lane)
+      mismatch($sformatf("SYNC overrun burst: %0d bytes before the header, lane %0d, expected 0 and %0d", ahead,
+                         next_lane(), lane));
+    overrun_lanes[next_lane()]++;
+    overrun_header(stream_port[onu_stream_first[46] + tail % 3], pti, upstream::random_flips(errors));
+    random_to_end();
+    upstream::allocation_close();
+    upstream::burst_close();
+  endfunction
+
+  // Headers overrunning in SYNC at every bit offset, in both lanes, with 0 to 7 bytes after them, in random traffic
+  task automatic test_overrun_offsets();
+    int frame;
+    int start;
+    int tails [6] = '{0, 1, 2, 3, 4, 7};
+    int count;
+    $display("run %s: revision B, SYNC overruns at bit offsets in random traffic", test_name);
+    upstream::image_clear(3800, 1'b1);
+    frame = upstream::add_mark(0, 2'd1);
+    upstream::streams_clear();
+    upstream::streams_add(46, 4, 12'h900, 8'hA8);
+    for (int onu = 30; onu < 34; onu++)
+      upstream::streams_add(onu, 2, 16 * onu, 2 * onu - 50);
+    packet_min = 5;
+    packet_max = 160;
+    size_profile = 1;
+    overrun_lanes = '{0, 0};
+    start = 64;
+    count = 0;
+    for (int lane = 0; lane < 2; lane++)
+      for (int k = 0; k < 12; k++) begin
+        int shift;
+        shift = 1 + (7 * lane + k) % 14;
+        shift += shift / 8;
+        header_error_profile = 1;
+        start = random_shifted_burst(frame, start, count);
+        header_error_profile = 0;
+        sync_overrun_burst(frame, start, shift, lane, tails[k % 6], count % 3, count % 2 ? 3'b000 : 3'b001);
+        start = burst_next_start + 22;
+        count++;
+      end
+    $display("run %s: %0d SYNC overruns at bit offsets, %0d in lane 0 and %0d in lane 1", test_name, count,
+             overrun_lanes[0], overrun_lanes[1]);
+    corrected_expected[46] = 0;
+    uncorrectable_expected[46] = count;
+    overruns_expected = count;
+    phase_run("SYNC overruns at bit offsets", 2000);
+    test_done("SYNC overruns at bit offsets");
+  endtask
diff -ruN a/tb/gtc_runs.svh b/tb/gtc_runs.svh
--- a/tb/gtc_runs.svh	2026-12-23 15:47:18.330145891 +0000
+++ b/tb/gtc_runs.svh	2026-12-23 15:47:18.335348390 +0000
@@ -99,6 +99,8 @@
       burst++;
     end
     phase_run("hec", 2000);
+    test_presync_restart();
+    test_presync_offsets();
   endtask
 
   // BIP, CRC, delimiter, Port-ID, PTI, grant and overrun errors
@@ -966,4 +968,7 @@
     test_m2();
     test_m6();
     test_m7();
+    test_sync_overrun();
+    test_presync_overrun();
+    test_overrun_offsets();
   endtask
diff -ruN a/tb/gtc_upstream.svh b/tb/gtc_upstream.svh
--- a/tb/gtc_upstream.svh	2026-12-23 15:47:18.330300511 +0000
+++ b/tb/gtc_upstream.svh	2026-12-23 15:47:18.334912302 +0000
@@ -538,11 +538,23 @@
           delineate_uncorrectable++;
           state = HUNT;
           position += 1;
+        end else if (state == SYNC && position + 5 + pli > length) begin
+          // An overrun in SYNC counts as uncorrectable and is not delivered, but GEM_OVERRUNS still takes it
+          delineate_uncorrectable++;
+          delineate_overruns++;
+          state = HUNT;
+          position += 1;
+        end else if (state == PRESYNC && errors == 2) begin
+          // Two corrected errors in PRE-SYNC restart PRE-SYNC from this header
+          delineate_corrected++;
+          if (position + 5 + pli > length)
+            delineate_overruns++;
+          position += 5 + pli;
         end else begin
           if (errors > 0)
             delineate_corrected++;
           if (position + 5 + pli > length) begin
-            // Count every accepted overrun, but deliver it only if a payload byte is left
+            // Count every overrun that confirms PRE-SYNC, but deliver it only if a payload byte is left
             delineate_overruns++;
             if (position + 5 < length) begin
               delivered_first.push_back(position + 5);
diff -ruN a/model/gtc_deframer_model.py b/model/gtc_deframer_model.py
--- a/model/gtc_deframer_model.py	2026-12-23 15:47:18.369099435 +0000
+++ b/model/gtc_deframer_model.py	2026-12-23 15:47:18.373132651 +0000
@@ -439,7 +439,11 @@
                 continue
             pli, port_id, pti = gem_fields(header)
             end = position + 5 + pli
-            if end > len(payload) and self.revision == "B":
+            overrun = end > len(payload)
+
+            # In revision B an overrun in sync counts as uncorrectable, and GEM_OVERRUNS still counts it
+            if self.revision == "B" and state == "sync" and overrun:
+                self._event("gem_overruns", GEM_OVERRUN)
                 counters.add("hec_uncorrectable")
                 self.status |= 1 << HEC_UNCORRECTABLE
                 state = "hunt"
@@ -447,11 +451,15 @@
                 continue
             if errors:
                 counters.add("hec_corrected")
-            if state == "presync" and errors == 2 and self.revision == "B":
+
+            # In revision B two corrected errors in pre-sync restart pre-sync from this header
+            if self.revision == "B" and state == "presync" and errors == 2:
+                if overrun:
+                    self._event("gem_overruns", GEM_OVERRUN)
                 position = end
                 continue
             state = "sync"
-            if end > len(payload):
+            if overrun:
                 self._event("gem_overruns", GEM_OVERRUN)
                 frames.append((port_id, pti, pli, payload[position + 5:], True))
                 return frames
diff -ruN a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py	2026-12-23 15:47:18.369176319 +0000
+++ b/model/make_vectors.py	2026-12-23 15:47:18.373332606 +0000
@@ -52,6 +52,12 @@
 FCS_FAULT_PORT = 0x103
 IDLE_LINE_BYTES = (15000, 15400)
 
+# Faults that the revision B rules treat differently. They draw nothing from the random generator, so the traffic
+# around them stays as it was.
+FIXED_HEADER_FLIPS = {(3, 0x071): {2: (3, 17, 30), 4: (9, 22)}}
+OVERRUN_CUT = (1, 0x031)
+OVERRUN_EXTRA = 16
+
 
 class AllocationStream:
     """GEM frames that an ONU sends for one Alloc-ID, fragmented at allocation ends."""
@@ -79,7 +85,8 @@
         self.sent_packets.append((port, packet))
         return port, 1, packet
 
-    def fill(self, size, header_errors):
+    def fill(self, size, header_errors, fixed_flips=None, overrun_cut=False):
+        fixed_flips = fixed_flips or {}
         payload = bytearray()
         frame_index = 0
         while size - len(payload) >= 5:
@@ -95,7 +102,7 @@
                 body = rest
                 self.current = None
             elif space > 0:
-                header = gem_header(space, port, 0)
+                header = gem_header(space + OVERRUN_EXTRA if overrun_cut else space, port, 0)
                 self.fragments += 1
                 body = rest[:space]
                 self.current = (port, pti, rest[space:])
@@ -105,6 +112,8 @@
             header = bytearray(header)
             for bit in self.rng.sample(range(40), header_errors.get(frame_index, 0)):
                 header[bit // 8] ^= 0x80 >> (bit % 8)
+            for bit in fixed_flips.get(frame_index, ()):
+                header[bit // 8] ^= 0x80 >> (bit % 8)
             payload += header + body
             frame_index += 1
         payload += bytes(size - len(payload))
@@ -161,7 +170,8 @@
                     data += report + bytes([crc])
                     expected_dbru.append((alloc_id, allocation["dbru"], here != DBRU_CRC_FAULT, report))
                 payload_size = allocation["length"] - (len(data) - begin)
-                data += streams[alloc_id].fill(payload_size, HEADER_ERRORS.get(here, {}))
+                data += streams[alloc_id].fill(payload_size, HEADER_ERRORS.get(here, {}),
+                                               FIXED_HEADER_FLIPS.get(here), here == OVERRUN_CUT)
 
             # BIP of the previous burst of this ONU
             data[0] = onu_bip.get(onu, 0x5A)
@@ -305,18 +315,19 @@
 Every file in this folder is generated by ``model/make_vectors.py``.
 Run ``make vectors`` to write them again, and do not edit them by hand.
 The generator builds {frames} upstream frames of traffic, runs the reference model
-(``model/gtc_deframer_model.py``, revision A) over it, and writes the inputs and
+(``model/gtc_deframer_model.py``, revision {revision}) over it, and writes the inputs and
 the outputs that the model expects, in the formats that the testbench's run
 ``test=model`` reads.
 
 The traffic has {onus} ONUs in {bursts} bursts, with continuation allocations,
 {fragments} packets split at an allocation end and continued in the next frame,
 PLOAMu, PLSu and DBRu of every mode. It also has GEM headers with one, two and
-three bit errors, a packet with a bad FCS, a frame on an unprovisioned Port-ID, a
-frame with a non-user PTI, a DBRu and a PLOAMu with a bad CRC, a burst with a
-wrong BIP, a delimiter with one bit error (threshold written to 2), a stale and
-an impossible grant, a grant offered one frame early, and line words with
-``line_valid`` low that carry random data.
+three bit errors, a header with two errors in pre-sync, a fragment whose header
+overruns its allocation in sync, a packet with a bad FCS, a frame on an
+unprovisioned Port-ID, a frame with a non-user PTI, a DBRu and a PLOAMu with a
+bad CRC, a burst with a wrong BIP, a delimiter with one bit error (threshold
+written to 2), a stale and an impossible grant, a grant offered one frame early,
+and line words with ``line_valid`` low that carry random data.
 
 .. list-table::
    :header-rows: 1
@@ -351,6 +362,7 @@
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--output", default="tests/cases/model")
+    parser.add_argument("--revision", choices=("A", "B"), default="B")
     arguments = parser.parse_args()
     rng = random.Random(SEED)
 
@@ -360,8 +372,9 @@
     grants = grant_schedule()
     config = register_config()
 
-    print(f"vectors: running the model over {len(line)} line words and {len(grants)} grants")
-    model = Deframer()
+    print(f"vectors: running the revision {arguments.revision} model over {len(line)} line words "
+          f"and {len(grants)} grants")
+    model = Deframer(revision=arguments.revision)
     for address, data in config:
         model.write_register(address, data)
     left = model.run(line, grants)
@@ -387,7 +400,7 @@
           f"{len(reads)} register reads")
     with open(os.path.join(arguments.output, "README.rst"), "w") as handle:
         handle.write(README.format(
-            frames=FRAMES, onus=len({a["onu"] for a in ALLOCATIONS.values()}),
+            revision=arguments.revision, frames=FRAMES, onus=len({a["onu"] for a in ALLOCATIONS.values()}),
             bursts=len(model.burst_log), fragments=fragments, config=len(config), line=len(line),
             grants=len(grants), frame_words=len(model.frame_words), good=good, bad=bad,
             dbru=len(model.dbru_reports), ploam=len(model.ploam_beats), reads=len(reads)))
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 15:47:18.369484067 +0000
+++ b/model/test_model.py	2026-12-23 15:47:18.373397428 +0000
@@ -71,6 +71,64 @@
     assert counters.hec_uncorrectable == 0
 
 
+def flipped(header, mask):
+    return bytes(a ^ b for a, b in zip(header, mask.to_bytes(5, "big")))
+
+
+def hunt_then_presync():
+    """Uncorrectable header in sync, then a header found in hunt whose next header is in pre-sync."""
+    return flipped(gem_header(2, 0x010, 1), 0xE000000000) + b"\xAA\xBB" + gem_header(1, 0x011, 1) + b"\xCC"
+
+
+def test_revision_b_two_errors_restart_presync():
+    confirming = gem_header(3, 0x013, 1) + b"\xDD" * 3
+    payload = hunt_then_presync() + flipped(gem_header(1, 0x012, 1), 0x0024000000) + b"\xEE" + confirming
+    counters = OnuCounters()
+    assert Deframer("B")._delineate(payload, counters) == [(0x013, 1, 3, b"\xDD" * 3, False)]
+    assert (counters.hec_corrected, counters.hec_uncorrectable) == (1, 1)
+    counters = OnuCounters()
+    assert Deframer("A")._delineate(payload, counters) == [(0x012, 1, 1, b"\xEE", False),
+                                                           (0x013, 1, 3, b"\xDD" * 3, False)]
+
+
+def test_revision_b_one_error_confirms_sync():
+    payload = hunt_then_presync() + flipped(gem_header(1, 0x012, 1), 0x0000000100) + b"\xEE"
+    counters = OnuCounters()
+    assert Deframer("B")._delineate(payload, counters) == [(0x012, 1, 1, b"\xEE", False)]
+    assert counters.hec_corrected == 1
+
+
+def test_revision_b_overrun_in_sync_hunts_from_the_next_byte():
+    overrun = flipped(gem_header(40, 0x012, 1), 0x0000100000)
+    payload = gem_header(1, 0x010, 1) + b"\x55" + overrun + gem_header(1, 0x014, 1) + b"\x66"
+    payload += gem_header(2, 0x015, 1) + b"\x77\x77"
+    model = Deframer("B")
+    counters = OnuCounters()
+    assert model._delineate(payload, counters) == [(0x010, 1, 1, b"\x55", False), (0x015, 1, 2, b"\x77\x77", False)]
+    assert (counters.hec_corrected, counters.hec_uncorrectable) == (0, 1)
+    assert model.events["gem_overruns"] == 1
+    assert model.read_register(0x004) == 1 << 5 | 1 << 10
+    assert Deframer("A")._delineate(payload, OnuCounters())[1] == (0x012, 1, 40, payload[11:], True)
+
+
+def test_revision_b_overrun_confirming_presync_is_truncated():
+    payload = hunt_then_presync() + gem_header(30, 0x016, 0) + b"\x88" * 4
+    model = Deframer("B")
+    counters = OnuCounters()
+    assert model._delineate(payload, counters) == [(0x016, 0, 30, b"\x88" * 4, True)]
+    assert (counters.hec_corrected, counters.hec_uncorrectable) == (0, 1)
+    assert model.events["gem_overruns"] == 1
+
+
+def test_revision_b_two_errors_overrunning_in_presync():
+    payload = hunt_then_presync() + flipped(gem_header(30, 0x016, 1), 0x8000000001) + b"\x88" * 4
+    model = Deframer("B")
+    counters = OnuCounters()
+    assert model._delineate(payload, counters) == []
+    assert (counters.hec_corrected, counters.hec_uncorrectable) == (1, 1)
+    assert model.events["gem_overruns"] == 1
+
+
 def single_burst(packet, frame_number=2):
     """One burst of ONU 5 at byte 1000: PLOu, DBRu mode 0 and one GEM frame on Port-ID 0x010."""
     burst = bytes([0x00, 5, 0x21, 0x12, crc8(b"\x12")]) + gem_header(len(packet), 0x010, 1) + packet
diff -ruN a/tests/cases/model/README.rst b/tests/cases/model/README.rst
--- a/tests/cases/model/README.rst	2026-12-23 15:47:18.408821651 +0000
+++ b/tests/cases/model/README.rst	2026-12-23 15:47:18.415586992 +0000
@@ -4,18 +4,19 @@
 Every file in this folder is generated by ``model/make_vectors.py``.
 Run ``make vectors`` to write them again, and do not edit them by hand.
 The generator builds 3 upstream frames of traffic, runs the reference model
-(``model/gtc_deframer_model.py``, revision A) over it, and writes the inputs and
+(``model/gtc_deframer_model.py``, revision B) over it, and writes the inputs and
 the outputs that the model expects, in the formats that the testbench's run
 ``test=model`` reads.
 
 The traffic has 3 ONUs in 11 bursts, with continuation allocations,
 13 packets split at an allocation end and continued in the next frame,
 PLOAMu, PLSu and DBRu of every mode. It also has GEM headers with one, two and
-three bit errors, a packet with a bad FCS, a frame on an unprovisioned Port-ID, a
-frame with a non-user PTI, a DBRu and a PLOAMu with a bad CRC, a burst with a
-wrong BIP, a delimiter with one bit error (threshold written to 2), a stale and
-an impossible grant, a grant offered one frame early, and line words with
-``line_valid`` low that carry random data.
+three bit errors, a header with two errors in pre-sync, a fragment whose header
+overruns its allocation in sync, a packet with a bad FCS, a frame on an
+unprovisioned Port-ID, a frame with a non-user PTI, a DBRu and a PLOAMu with a
+bad CRC, a burst with a wrong BIP, a delimiter with one bit error (threshold
+written to 2), a stale and an impossible grant, a grant offered one frame early,
+and line words with ``line_valid`` low that carry random data.
 
 .. list-table::
    :header-rows: 1
@@ -33,8 +34,8 @@
      - 16
      - grants with the cycle from which each is offered
    * - frames.mem
-     - 899
-     - expected frame words (56 good packets, 1 with ``frame_error``)
+     - 849
+     - expected frame words (52 good packets, 2 with ``frame_error``)
    * - dbru.mem
      - 11
      - expected DBRu reports
diff -ruN a/tests/cases/model/frames.mem b/tests/cases/model/frames.mem
--- a/tests/cases/model/frames.mem	2026-12-23 15:47:18.409003602 +0000
+++ b/tests/cases/model/frames.mem	2026-12-23 15:47:18.415642456 +0000
@@ -67,9 +67,6 @@
 07027654848c722a7602
 0702190d304222ade86b
 120245ceb70000000000
-27011b40f3b885cede2f
-07016ec096eab95f0071
-00015000000000000000
 27039a1def3e175b2713
 070346f93e5c4eff8a5f
 07034de3947fac2d2654
@@ -282,7 +279,7 @@
 0700069137a94418865d
 0700df155ef15ac909a1
 160074be74e369601d00
-07012ed5d143dabfe459
+27012ed5d143dabfe459
 070197874119cd065e5b
 0701782c6d6daeba297d
 0701aa825a78324a49c1
@@ -294,7 +291,7 @@
 07016ba967fab986db8b
 070125b080215b9d4582
 07012f741109ea5a874e
-170132f2f24a4a2c2032
+1f0132f2f24a4a2c2032
 270242e993d5c81e75f3
 0702a38837ee3fda04e2
 070236e7a81301bb7f65
@@ -733,53 +730,6 @@
 07fec7089cf4faa4ff50
 07fe81caa796d287e674
 11fedddc000000000000
-27fecfd7bb4c24e78d02
-07fe374bc5d6404b70ba
-07fea8002ecb7d8e798d
-07fef080ecbedd297fc4
-07fe4f129c19301a6a43
-07fe76e7a4e956474baf
-07fe2ee72d585e8dcf7c
-07fe0bad61bf426dcc02
-07fe688f9001116b5376
-07fef6e16f00e174ca73
-07fe52dce2e5f8123eec
-07fe31c398aeee834d22
-07feff6ed90d5ad3309f
-12fe0756e00000000000
-27fec1baf612cd592e25
-07fe67dead626705196a
-07fedfcf7bd8a4690cf4
-07feeb348b3d1680b4a8
-07fe3092da0c65bf8a63
-07feefa83e1234b5d7ca
-07fe28fc278bf96699b5
-07fee5742d8246942c1e
-07fe33aa04752dafac7f
-07fee386e958dbf4cda3
-07fefbfe34af5441c637
-07fe3a25285fc25924ce
-12fe6fe5dc0000000000
-27feb4f346c23e2a52d8
-07fe6ac155d40a6a7bd5
-07fef8f9ab486ca6489a
-07feee13a51fb99f833c
-07fe07c15d8343c8cb1d
-07fe8b3ff18d32b75c09
-07fe8c9180b7570b6585
-07fe578ec478f1863c0f
-07fe77bc7879d85688c8
-07fed5d94a17d2c5a285
-07fecfba6f01bc60447c
-07fef86a8ae0be28cd84
-07fea1134d339e24c35f
-07fe257bfcdd6d5678df
-07fe6b253a48e833b2c8
-07fe964016d74f0a5a3a
-07fe2e0f7f49a6de9932
-07fe3b059fdb466a9481
-07fe9898b51688ed133e
-17feda5fbe9c6f16b54c
 27feaa1cfa822103f30e
 07fe77d20ef2bb1a8a8f
 07fe7ac0f599860224fe
diff -ruN a/tests/cases/model/line.mem b/tests/cases/model/line.mem
--- a/tests/cases/model/line.mem	2026-12-23 15:47:18.409120872 +0000
+++ b/tests/cases/model/line.mem	2026-12-23 15:47:18.415936027 +0000
@@ -497,9 +497,9 @@
 822ad
 8e86b
 845ce
-8b7b7
+8b7b4
 8ba31
-8ef15
+8e5b3
 81b40
 8f3b8
 885ce
@@ -9930,7 +9930,7 @@
 85555
 85555
 8acc1
-8aa81
+8fd01
 8a101
 88498
 8161a
@@ -21160,9 +21160,9 @@
 82da5
 80fcc
 8e9bb
-8b960
-83263
-899bf
+8b940
+832e3
+89dbf
 89faf
 87698
 849cf
@@ -21269,7 +21269,7 @@
 8499c
 8dfcb
 8b979
-85263
+8d267
 8908d
 869e6
 88d84
diff -ruN a/tests/cases/model/reads.mem b/tests/cases/model/reads.mem
--- a/tests/cases/model/reads.mem	2026-12-23 15:47:18.409342779 +0000
+++ b/tests/cases/model/reads.mem	2026-12-23 15:47:18.416229648 +0000
@@ -2,7 +2,7 @@
 00100ab5983
 00200ffffff
 00300000002
-00400000a3e
+00400000e3e
 00400000000
 00543030011
 00600000003
@@ -14,7 +14,7 @@
 00d00000000
 00e00000000
 00f00000000
-01000000000
+01000000001
 44004030201
 480fffffffe
 488ffffffff
@@ -32,12 +32,12 @@
 80a00000000
 80b00000000
 a068f800000
-a0702000101
+a0702010101
 a068f800000
 a0700000000
-a0ea5000003
-a0f01000000
-a0ea5000000
+a0ead000003
+a0f02010000
+a0ead000000
 a0f00000000
 a18e7000000
 a1901010000
