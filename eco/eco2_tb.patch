Testbench changes for revision B, ECO 2 (BURST_STATUS bit 12).

Apply with "patch -p1" from the project root after eco/eco1_tb.patch, to a
copy of the project whose rtl/ carries eco/eco1_rtl.patch and
eco/eco2_rtl.patch. Every run then expects bit 12 of BURST_STATUS:
  - the receiver model sets it for a burst whose delimiter offset, as
    LAST_BURST reports it, is greater than +8, and every status check
    compares all 13 bits
  - six directed phases at the end of run registers. Offsets of +8 and
    less, negative ones included, never set the bit. An offset of +9 sets it,
    later bursts leave it set, and a read clears it. In 160 bursts with
    offsets from -16 to +32 under back-to-back reads of BURST_STATUS, each of
    the 80 late delimiters must show in exactly one read, and the delays must
    cover a whole read period, so that an event in the cycle of a clearing
    read is seen to be kept for the next read. Single delimiters exactly
    +8 and +9 bytes after the grant's start leave the bit clear and set it.
    Then 72 bursts at +9, 101 line words apart, each get one read raised at
    a chosen distance from their Ind word and one read well after it: every
    event must show in exactly one of the two, reads after a single
    threshold return it, and the distances must reach the cycles before, at
    and after the event
  - the reference model sets bit 12 in revision B, model/test_model.py checks
    it, and tests/cases/model holds the vectors that model/make_vectors.py
    writes

diff -ruN a/tb/gtc_directed.svh b/tb/gtc_directed.svh
--- a/tb/gtc_directed.svh	2026-12-23 15:47:18.468335364 +0000
+++ b/tb/gtc_directed.svh	2026-12-23 15:47:18.473641078 +0000
@@ -7,6 +7,7 @@
   int unprovisioned_expected = -1;
   int corrected_expected [int];
   int uncorrectable_expected [int];
+  int late_delimiters_expected = -1;
 
   // Context, limits and times that the background accesses of a directed phase use
   int directed_context;
@@ -91,6 +92,10 @@
       if (onu_hec_uncorrectable[n] != uncorrectable_expected[n])
         mismatch($sformatf("phase %s: the model counts %0d uncorrectable headers for ONU %0d, the test expects %0d",
                            name, onu_hec_uncorrectable[n], n, uncorrectable_expected[n]));
+    if (late_delimiters_expected >= 0 && late_delimiter_tag.size() != late_delimiters_expected)
+      mismatch($sformatf("phase %s: the model finds %0d delimiter offsets over +8, the test expects %0d", name,
+                         late_delimiter_tag.size(), late_delimiters_expected));
+    late_delimiters_expected = -1;
     shape_expected.delete();
     good_packets_expected.delete();
     corrected_expected.delete();
diff -ruN a/tb/gtc_engine.svh b/tb/gtc_engine.svh
--- a/tb/gtc_engine.svh	2026-12-23 15:47:18.468987859 +0000
+++ b/tb/gtc_engine.svh	2026-12-23 15:47:18.474711185 +0000
@@ -536,7 +536,7 @@
 
   // Status, counters and per-ONU counters against the model; reads clear them
   task automatic registers_check(bit with_drops);
-    bit [11:0] status;
+    bit [12:0] status;
     bit [31:0] data;
     status = status_expected;
     if (with_drops) begin
@@ -544,7 +544,7 @@
       status[7] = dbru_missing > 0;
       status[8] = ploam_missing > 0;
     end
-    reg_expect(ADDR_STATUS, {20'd0, status}, "BURST_STATUS");
+    reg_expect(ADDR_STATUS, {19'd0, status}, "BURST_STATUS");
     reg_expect(ADDR_BURSTS, upstream::saturate(count_bursts, 65535), "BURSTS");
     reg_expect(ADDR_MISSED, upstream::saturate(count_missed, 65535), "DELIM_MISSED");
     reg_expect(ADDR_RETIRED, upstream::saturate(count_retired, 65535), "GRANTS_RETIRED");
diff -ruN a/tb/gtc_receiver.svh b/tb/gtc_receiver.svh
--- a/tb/gtc_receiver.svh	2026-12-23 15:47:18.468409413 +0000
+++ b/tb/gtc_receiver.svh	2026-12-23 15:47:18.474175821 +0000
@@ -49,10 +49,13 @@
   int count_unprovisioned;
   int count_nonuser;
   int count_overruns;
-  bit [11:0] status_expected;
+  bit [12:0] status_expected;
   bit [31:0] last_burst_expected;
   bit last_burst_known;
 
+  // Line words that hold the Ind bytes of bursts with a delimiter offset over +8
+  int late_delimiter_tag [$];
+
   // Delineation results of one allocation payload
   bit [7:0] delineate_byte [$];
   int delineate_tag [$];
diff -ruN a/tb/gtc_revision_b.svh b/tb/gtc_revision_b.svh
--- a/tb/gtc_revision_b.svh	2026-12-23 15:47:18.468918599 +0000
+++ b/tb/gtc_revision_b.svh	2026-12-23 15:47:18.474512522 +0000
@@ -1,4 +1,4 @@
-// Directed tests of the revision B delineation rules
+// Directed tests of the revision B rules
 
   // Lane of the next burst byte, 0 for line_data[15:8] of the aligned word.
   // The aligner pairs the two bytes whose last bits lie in one line word, so a shifted burst takes its lane from there.
@@ -369,3 +369,290 @@
     phase_run("SYNC overruns at bit offsets", 2000);
     test_done("SYNC overruns at bit offsets");
   endtask
+
+  // One short burst for each delimiter placement, given in bits from its grant's start, at random distances
+  function automatic void offset_bursts(int frame, int shifts [$]);
+    int start;
+    int gap;
+    start = 64;
+    foreach (shifts[k]) begin
+      upstream::burst_open(frame, start, shifts[k], 44, 8'(k), 8'd0, 24'd0);
+      void'(upstream::allocation_open(12'h800 + 12'(k), 12'h000, 13, 1'b0, 1'b0));
+      upstream::allocation_close();
+      upstream::burst_close();
+      gap = upstream::random_range(0, 10);
+      start = (burst_next_start + 66 + 2 * gap) & ~1;
+    end
+  endfunction
+
+  // BURST_STATUS read back to back while bursts with delimiter offsets over +8 arrive
+  task automatic late_delimiter_reads();
+    int read_time [$];
+    bit [31:0] read_value [$];
+    bit [31:0] data;
+    bit seen [int];
+    int taken;
+    int delay;
+    int shortest;
+    int longest;
+    real period;
+    line_wait(4);
+    while (phase_running && line_cycle - phase_base < directed_until) begin
+      reg_read_word(ADDR_STATUS, data);
+      read_time.push_back(reg_ack_time - phase_base);
+      read_value.push_back(data);
+    end
+
+    // Each late delimiter shows in exactly one read, the first that clears after it
+    taken = 0;
+    shortest = 1000;
+    longest = 0;
+    foreach (read_value[i]) begin
+      if ((read_value[i] & ~32'h1000) != 0)
+        mismatch($sformatf("BURST_STATUS reads %h under clean traffic", read_value[i]));
+      if (!read_value[i][12])
+        continue;
+      if (taken == late_delimiter_tag.size()) begin
+        mismatch($sformatf("BURST_STATUS bit 12 read at cycle %0d with no late delimiter left", read_time[i]));
+        continue;
+      end
+      delay = read_time[i] - late_delimiter_tag[taken];
+      if (delay <= 0 || delay > 60)
+        mismatch($sformatf("BURST_STATUS bit 12 read at cycle %0d for the Ind byte of cycle %0d", read_time[i],
+                           late_delimiter_tag[taken]));
+      seen[delay] = 1'b1;
+      shortest = delay < shortest ? delay : shortest;
+      longest = delay > longest ? delay : longest;
+      taken++;
+    end
+    if (taken != late_delimiter_tag.size())
+      mismatch($sformatf("BURST_STATUS bit 12 read set %0d times for %0d late delimiters", taken,
+                         late_delimiter_tag.size()));
+
+    // The delays must cover a whole read period, so that some event came in the cycle of a clearing read.
+    // The bursts are placed at random, so this needs many more late delimiters than cycles in a period.
+    period = read_time.size() < 2 ? 0.0 : real'(read_time[$] - read_time[0]) / real'(read_time.size() - 1);
+    $display("run %s: %0d BURST_STATUS reads every %0.1f cycles, %0d of them with bit 12", test_name, read_time.size(),
+             period, taken);
+    if (taken > 0)
+      $display("run %s: bit 12 read %0d to %0d cycles after the Ind byte, %0d different delays", test_name, shortest,
+               longest, seen.size());
+    if (seen.size() == 0 || real'(seen.size()) < $floor(period))
+      mismatch($sformatf("the late delimiters met only %0d cycles of a %0.1f cycle read period", seen.size(), period));
+    status_expected[12] = 1'b0;
+  endtask
+
+  // BURST_STATUS bit 12 for delimiter offsets over +8, never for +8 or less, sticky and cleared on read
+  task automatic test_late_delimiter();
+    int frame;
+    int shifts [$];
+    $display("run %s: revision B, BURST_STATUS bit 12 for delimiter offsets over +8", test_name);
+    upstream::streams_clear();
+    upstream::streams_add(44, 1, 12'h8E0, 8'hA0);
+
+    // Offsets +8, 0, -1 and -16 at both ends of their bytes
+    upstream::image_clear(700, 1'b1);
+    frame = upstream::add_mark(0, 2'd0);
+    shifts = '{71, 64, 7, 0, -1, -8, -121, -127};
+    offset_bursts(frame, shifts);
+    late_delimiters_expected = 0;
+    phase_run("delimiter offsets up to +8", 2000);
+
+    // Offset +9, then lower ones, which leave the bit set until it is read
+    upstream::image_clear(500, 1'b1);
+    frame = upstream::add_mark(0, 2'd1);
+    shifts = '{72, 71, 0, -127};
+    offset_bursts(frame, shifts);
+    late_delimiters_expected = 1;
+    phase_run("delimiter offset +9, then lower ones", 2000);
+    reg_expect(ADDR_STATUS, 32'd0, "BURST_STATUS read again after a late delimiter");
+
+    // Offsets from -16 to +32, half of them over +8, under back-to-back reads
+    upstream::image_clear(7600, 1'b1);
+    frame = upstream::add_mark(0, 2'd2);
+    shifts.delete();
+    for (int k = 0; k < 160; k++) begin
+      int step;
+      step = (k / 8) % 8;
+      case (k % 8)
+        0: shifts.push_back(72 + step);
+        1: shifts.push_back(64 + step);
+        2: shifts.push_back(256 - step);
+        3: shifts.push_back(-1 - step);
+        4: shifts.push_back(80 + 8 * step + k % 5);
+        5: shifts.push_back(step);
+        6: shifts.push_back(-127 + step);
+        default: shifts.push_back(8 * (18 + step) + 3);
+      endcase
+    end
+    offset_bursts(frame, shifts);
+    directed_until = upstream::burst_word() + 40;
+    late_delimiters_expected = 80;
+    background_mode = 8;
+    phase_run("delimiter offsets under back-to-back reads", 2000);
+    background_mode = 0;
+    test_done("BURST_STATUS bit 12");
+  endtask
+
+  // Trials of the read against the bit 12 event: D is the time from the event's line word to the read request
+  real timing_distance [$];
+  bit [1:0] timing_outcome [$];
+
+  // One BURST_STATUS read per late delimiter at a chosen distance from its Ind word, then a read well after it.
+  // The request can only start on a clk_reg falling edge, so the bursts are 101 line words apart, which moves each
+  // one 1.14 ns against clk_reg, and the falling edge nearest the target is taken.
+  task automatic late_delimiter_timing();
+    real line_period;
+    real reg_period;
+    real line_reference;
+    real reg_reference;
+    real event_time;
+    real target;
+    real request;
+    real threshold;
+    int reference_cycle;
+    int tag;
+    bit [31:0] first;
+    bit [31:0] second;
+    line_period = 2.0 * line_half;
+    reg_period = 2.0 * reg_half;
+    timing_distance.delete();
+    timing_outcome.delete();
+    wait (phase_word > 0);
+    reference_cycle = line_cycle + 2;
+    wait (line_cycle == reference_cycle);
+    line_reference = $realtime;
+    @(negedge clk_reg);
+    reg_reference = $realtime;
+    threshold = 0.0;
+    foreach (late_delimiter_tag[trial]) begin
+      tag = phase_base + late_delimiter_tag[trial];
+      wait (line_cycle >= tag - 40);
+      event_time = line_reference + line_period * (tag - reference_cycle);
+
+      // First 18 trials from -240 ns to +100 ns in 20 ns steps, then three 20 ns bands around the threshold
+      if (trial < 18)
+        target = -240.0 + 20.0 * trial;
+      else
+        target = threshold - 30.0 + 20.0 * ((trial - 18) / 18) + 10.0;
+      request = reg_reference + reg_period * $ceil((event_time + target - reg_period / 2.0 - reg_reference) /
+                                                   reg_period);
+      #(request - 2.0 - $realtime);
+      reg_read_word(ADDR_STATUS, first);
+      timing_distance.push_back(reg_request_time - event_time);
+      wait (line_cycle >= tag + 40);
+      reg_read_word(ADDR_STATUS, second);
+      timing_outcome.push_back({first[12], second[12]});
+      if ((first & ~32'h1000) != 0 || (second & ~32'h1000) != 0)
+        mismatch($sformatf("BURST_STATUS reads %h and %h under clean traffic", first, second));
+      if (trial == 17)
+        threshold = timing_threshold();
+    end
+    timing_check();
+    status_expected[12] = 1'b0;
+  endtask
+
+  // Distance halfway between the latest read that missed the event and the earliest that returned it
+  function automatic real timing_threshold();
+    real latest_missed;
+    real earliest_seen;
+    latest_missed = -1.0e9;
+    earliest_seen = 1.0e9;
+    foreach (timing_outcome[i]) begin
+      if (timing_outcome[i] == 2'b01 && timing_distance[i] > latest_missed)
+        latest_missed = timing_distance[i];
+      if (timing_outcome[i] == 2'b10 && timing_distance[i] < earliest_seen)
+        earliest_seen = timing_distance[i];
+    end
+    if (latest_missed < -1.0e8 || earliest_seen > 1.0e8) begin
+      mismatch("BURST_STATUS reads around a late delimiter never both missed and returned bit 12");
+      return 0.0;
+    end
+    if (latest_missed > earliest_seen)
+      mismatch($sformatf("a read %0.2f ns after a late delimiter missed bit 12, one at %0.2f ns returned it",
+                         latest_missed, earliest_seen));
+    return (latest_missed + earliest_seen) / 2.0;
+  endfunction
+
+  // Every event shows in exactly one read, reads after the threshold return it, and the trials reach every cycle
+  // from one before the event to one after it
+  function automatic void timing_check();
+    real threshold;
+    real line_period;
+    real sorted [$];
+    real widest;
+    int cycle_count [int];
+    int cycle;
+    line_period = 2.0 * line_half;
+    foreach (timing_outcome[i])
+      if (timing_outcome[i] != 2'b10 && timing_outcome[i] != 2'b01)
+        mismatch($sformatf("a clearing read requested %0.2f ns after a late delimiter's Ind word gave bit 12 as %0d, then %0d",
+                           timing_distance[i], timing_outcome[i][1], timing_outcome[i][0]));
+    threshold = timing_threshold();
+
+    // Gaps between neighbouring distances must stay under half a line cycle near the threshold
+    foreach (timing_distance[i])
+      if (timing_distance[i] > threshold - 2.0 * line_period && timing_distance[i] < threshold + line_period)
+        sorted.push_back(timing_distance[i]);
+    sorted.sort();
+    widest = sorted.size() < 2 ? line_period : 0.0;
+    for (int i = 1; i < sorted.size(); i++)
+      if (sorted[i] - sorted[i - 1] > widest)
+        widest = sorted[i] - sorted[i - 1];
+    if (sorted.size() < 2 || sorted[0] > threshold - 1.5 * line_period || sorted[$] < threshold + 0.5 * line_period ||
+        widest > line_period / 2.0)
+      mismatch($sformatf("the reads near the threshold leave a gap of %0.2f ns", widest));
+
+    // The read cycle counted from the event's cycle: -1 before it, 0 in it, 1 after it
+    foreach (timing_distance[i]) begin
+      cycle = int'($floor((timing_distance[i] - threshold) / line_period)) + 1;
+      if (cycle >= -1 && cycle <= 1)
+        cycle_count[cycle] = cycle_count.exists(cycle) ? cycle_count[cycle] + 1 : 1;
+    end
+    $display("run %s: %0d timed reads, threshold %0.2f ns, widest gap %0.2f ns near it", test_name,
+             timing_distance.size(), threshold, widest);
+    $display("run %s: reads one cycle before the event %0d, in its cycle %0d, one cycle after it %0d", test_name,
+             cycle_count.exists(-1) ? cycle_count[-1] : 0, cycle_count.exists(0) ? cycle_count[0] : 0,
+             cycle_count.exists(1) ? cycle_count[1] : 0);
+    if (!cycle_count.exists(-1) || !cycle_count.exists(0) || !cycle_count.exists(1))
+      mismatch("the timed reads do not reach the cycles before, at and after the event");
+  endfunction
+
+  // BURST_STATUS bit 12 at exactly +8 and +9 bytes, then reads placed cycle by cycle around the event
+  task automatic test_late_delimiter_timing();
+    int frame;
+    int shifts [$];
+    $display("run %s: revision B, BURST_STATUS bit 12 at the threshold and at a clearing read", test_name);
+    upstream::streams_clear();
+    upstream::streams_add(44, 1, 12'h8E0, 8'hA0);
+
+    // Delimiters exactly eight and exactly nine bytes after the grant's start
+    upstream::image_clear(300, 1'b1);
+    frame = upstream::add_mark(0, 2'd3);
+    shifts = '{64};
+    offset_bursts(frame, shifts);
+    late_delimiters_expected = 0;
+    phase_run("delimiter exactly +8 bytes", 2000);
+    upstream::image_clear(300, 1'b1);
+    frame = upstream::add_mark(0, 2'd0);
+    shifts = '{72};
+    offset_bursts(frame, shifts);
+    late_delimiters_expected = 1;
+    phase_run("delimiter exactly +9 bytes", 2000);
+    reg_expect(ADDR_STATUS, 32'd0, "BURST_STATUS read again after a +9 delimiter");
+
+    // 72 bursts at +9, 101 line words apart
+    upstream::image_clear(7400, 1'b1);
+    frame = upstream::add_mark(0, 2'd1);
+    for (int k = 0; k < 72; k++) begin
+      upstream::burst_open(frame, 64 + 202 * k, 72, 44, 8'(k), 8'd0, 24'd0);
+      void'(upstream::allocation_open(12'h800 + 12'(k), 12'h000, 13, 1'b0, 1'b0));
+      upstream::allocation_close();
+      upstream::burst_close();
+    end
+    late_delimiters_expected = 72;
+    background_mode = 9;
+    phase_run("clearing reads around a late delimiter", 2000);
+    background_mode = 0;
+    test_done("BURST_STATUS bit 12 timing");
+  endtask
diff -ruN a/tb/gtc_runs.svh b/tb/gtc_runs.svh
--- a/tb/gtc_runs.svh	2026-12-23 15:47:18.469156685 +0000
+++ b/tb/gtc_runs.svh	2026-12-23 15:47:18.474887386 +0000
@@ -421,6 +421,10 @@
       short_frame_reads();
     end else if (background_mode == 7) begin
       map_write_toggles();
+    end else if (background_mode == 8) begin
+      late_delimiter_reads();
+    end else if (background_mode == 9) begin
+      late_delimiter_timing();
     end else if (background_mode == 3) begin
       line_wait(1800);
       line_reset(100.0);
@@ -533,6 +537,8 @@
     test_p6();
     test_m3();
     test_m4();
+    test_late_delimiter();
+    test_late_delimiter_timing();
   endtask
 
   // Output stalls, short without loss and long with drops
diff -ruN a/tb/gtc_upstream.svh b/tb/gtc_upstream.svh
--- a/tb/gtc_upstream.svh	2026-12-23 15:47:18.468463294 +0000
+++ b/tb/gtc_upstream.svh	2026-12-23 15:47:18.474409730 +0000
@@ -665,6 +665,7 @@
       int burst_dbru_crc;
       int burst_ploam_crc;
       model_errors = 0;
+      late_delimiter_tag.delete();
       for (int g = 0; g < grant_list.size(); g++) begin
         bit [11:0] alloc_id;
         bit [11:0] flags;
@@ -696,6 +697,7 @@
         // New burst: find the delimiter and parse the PLOu
         if (grant_fate[g] == FATE_NEW) begin
           int found;
+          int offset;
           found = delimiter_search(grant_frame[g], start, grant_guard_byte[g]);
           if (found + 1 != grant_burst_bit[g]) begin
             $display("MODEL: grant %0d delimiter found at bit %0d, placed at %0d", g, found, grant_burst_bit[g] - 1);
@@ -711,8 +713,12 @@
           burst_ploam_crc = 0;
           count_bursts++;
           last_burst_known = 1'b1;
-          last_burst_expected = {image_byte(position + 16), onu, 8'd0,
-                                 8'((position >>> 3) - frame_byte(grant_frame[g], start))};
+          offset = (position >>> 3) - frame_byte(grant_frame[g], start);
+          last_burst_expected = {image_byte(position + 16), onu, 8'd0, 8'(offset)};
+          if (offset > 8) begin
+            status_expected[12] = 1'b1;
+            late_delimiter_tag.push_back(image_base_tag + ((position + 23) >> 4));
+          end
           burst_offset = 3;
           payload = length - 3;
         end else begin
diff -ruN a/model/gtc_deframer_model.py b/model/gtc_deframer_model.py
--- a/model/gtc_deframer_model.py	2026-12-23 15:47:18.510590572 +0000
+++ b/model/gtc_deframer_model.py	2026-12-23 15:47:18.516137498 +0000
@@ -28,6 +28,7 @@
 UNPROVISIONED_PORT = 9
 GEM_OVERRUN = 10
 NONUSER_PTI = 11
+LATE_DELIMITER = 12
 
 # Clear-on-read event counters
 EVENT_COUNTERS = {
@@ -353,6 +354,8 @@
             self.burst.onu = data[1]
             self.burst.ind = data[2]
             self.last_burst = data[2] << 24 | data[1] << 16 | self.burst_offset & 0xFF
+            if self.revision == "B" and self.burst_offset > 8:
+                self.status |= 1 << LATE_DELIMITER
             self.burst_log.append((data[1], self.burst_offset))
             self._event("bursts")
         elif name == "ploam":
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 15:47:18.510907857 +0000
+++ b/model/test_model.py	2026-12-23 15:47:18.516323737 +0000
@@ -129,11 +129,10 @@
     assert model.events["gem_overruns"] == 1
 
 
-def single_burst(packet, frame_number=2):
+def single_burst(packet, frame_number=2, first_bit=8 * 998 + 5):
     """One burst of ONU 5 at byte 1000: PLOu, DBRu mode 0 and one GEM frame on Port-ID 0x010."""
     burst = bytes([0x00, 5, 0x21, 0x12, crc8(b"\x12")]) + gem_header(len(packet), 0x010, 1) + packet
     bits = bytearray(19440 * 8)
-    first_bit = 8 * 998 + 5
     stream = int.from_bytes(bytes([0xAB, 0x59, 0x83]) + burst, "big")
     count = 24 + 8 * len(burst)
     for index in range(count):
@@ -168,6 +167,19 @@
     assert model.read_register(0x006) == 3
 
 
+def test_revision_b_late_delimiter_status():
+    packet = PACKET + ethernet_fcs(PACKET)
+    for offset, shift, late in ((8, 7, 0), (9, 0, 1), (32, 0, 1), (-1, 7, 0), (-16, 1, 0)):
+        for revision in "AB":
+            model = Deframer(revision)
+            model.write_register(0x404, 0xFFFFFF07)
+            line, grants = single_burst(packet, first_bit=8 * (1000 + offset) + shift)
+            model.run(line, grants)
+            assert model.read_register(0x005) & 0xFF == offset & 0xFF
+            assert model.read_register(0x004) == (late << 12 if revision == "B" else 0), (offset, revision)
+            assert model.read_register(0x004) == 0
+
+
 def test_fcs_error_is_flagged():
     packet = PACKET + ethernet_fcs(PACKET)
     model = run_single_burst(packet[:-1] + bytes([packet[-1] ^ 1]))
diff -ruN a/tests/cases/model/reads.mem b/tests/cases/model/reads.mem
--- a/tests/cases/model/reads.mem	2026-12-23 15:47:18.549000456 +0000
+++ b/tests/cases/model/reads.mem	2026-12-23 15:47:18.553987422 +0000
@@ -2,7 +2,7 @@
 00100ab5983
 00200ffffff
 00300000002
-00400000e3e
+00400001e3e
 00400000000
 00543030011
 00600000003
