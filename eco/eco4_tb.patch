Testbench changes for revision D1, ECO 4 (BURST_STATUS bit 13, ID 0x47544302).

Apply with "patch -p1" from the project root after eco/eco4_rtl.patch, to a
copy of revision D's sources. Revision C's twelve runs stay as they are, and
the new tests join run registers after those of ECO 2.
  - The receiver model sets bit 13 for a burst whose delimiter offset, as
    LAST_BURST reports it, is less than -8. Every status check compares all
    14 bits, and every ID check expects 0x47544302.
  - Offsets of -8 at both ends of their byte and higher ones up to +8 set
    neither bit. A single -9 sets bit 13 and leaves bit 12 clear, and a second
    read returns 0. A -9 followed by -8, 0 and +8 leaves the bit set until it
    is read.
  - 160 bursts arrive under back-to-back reads of BURST_STATUS. They hold
    every offset from -16 to +32 at bit 0 and again at bit 7 of its byte, then
    62 offsets from -16 to -9 at random bits. Each early and each late
    delimiter must show in exactly one read, and the bit 13 delays must cover
    a whole read period.
  - 72 bursts at -9, 101 line words apart, each get one read at a chosen
    distance from the Ind word and one well after it, as in ECO 2's timing
    test, which now takes either bit. Every event must show in exactly one of
    the two reads, and the reads must reach the cycles before, at and after
    the event.
  - After a -12 delimiter, rst_reg_n alone keeps bit 13 and the ID. After
    another, rst_line_n alone clears it.
  - ECO 2's back-to-back phase also checks bit 13 for its offsets of -16, and
    revision C's search tests drop bit 13 with a burst that they take out of
    the model.
  - The reference model gains revision D1, model/test_model.py checks it, and
    tests/cases/model holds the vectors that model/make_vectors.py writes for
    it.

diff -ruN a/model/gtc_deframer_model.py b/model/gtc_deframer_model.py
--- a/model/gtc_deframer_model.py
+++ b/model/gtc_deframer_model.py
@@ -12,6 +12,7 @@
 GRANT_QUEUE = 8
 NOT_PROVISIONED = 0xFF
 ID_VALUE = 0x47544301
+ID_VALUE_D1 = 0x47544302
 RESET_REGISTERS = {0x001: 0xAB5983, 0x002: 0xFFFFFF, 0x003: 3}
 REGISTER_MASKS = {0x001: 0xFFFFFF, 0x002: 0xFFFFFF, 0x003: 0x1F}
 
@@ -29,6 +30,10 @@
 GEM_OVERRUN = 10
 NONUSER_PTI = 11
 LATE_DELIMITER = 12
+EARLY_DELIMITER = 13
+
+# Revisions with the revision B rules; D1 adds BURST_STATUS bit 13 and its own ID
+REVISION_B_RULES = ("B", "D1")
 
 # Clear-on-read event counters
 EVENT_COUNTERS = {
@@ -179,7 +184,7 @@
         if 0x800 <= address <= 0x9FF:
             return self._read_context(address)
         if address == 0x000:
-            return ID_VALUE
+            return ID_VALUE_D1 if self.revision == "D1" else ID_VALUE
         if address in self.registers:
             return self.registers[address]
         if address == 0x004:
@@ -357,8 +362,10 @@
             self.burst.onu = data[1]
             self.burst.ind = data[2]
             self.last_burst = data[2] << 24 | data[1] << 16 | self.burst_offset & 0xFF
-            if self.revision == "B" and self.burst_offset > 8:
+            if self.revision in REVISION_B_RULES and self.burst_offset > 8:
                 self.status |= 1 << LATE_DELIMITER
+            if self.revision == "D1" and self.burst_offset < -8:
+                self.status |= 1 << EARLY_DELIMITER
             self.burst_log.append((data[1], self.burst_offset))
             self._event("bursts")
         elif name == "ploam":
@@ -448,7 +455,7 @@
             overrun = end > len(payload)
 
             # In revision B an overrun in sync counts as uncorrectable, and GEM_OVERRUNS still counts it
-            if self.revision == "B" and state == "sync" and overrun:
+            if self.revision in REVISION_B_RULES and state == "sync" and overrun:
                 self._event("gem_overruns", GEM_OVERRUN)
                 counters.add("hec_uncorrectable")
                 self.status |= 1 << HEC_UNCORRECTABLE
@@ -459,7 +466,7 @@
                 counters.add("hec_corrected")
 
             # In revision B two corrected errors in pre-sync restart pre-sync from this header
-            if self.revision == "B" and state == "presync" and errors == 2:
+            if self.revision in REVISION_B_RULES and state == "presync" and errors == 2:
                 if overrun:
                     self._event("gem_overruns", GEM_OVERRUN)
                 position = end
diff -ruN a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -362,7 +362,7 @@
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--output", default="tests/cases/model")
-    parser.add_argument("--revision", choices=("A", "B"), default="B")
+    parser.add_argument("--revision", choices=("A", "B", "D1"), default="D1")
     arguments = parser.parse_args()
     rng = random.Random(SEED)
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -180,6 +180,23 @@
             assert model.read_register(0x004) == 0
 
 
+def test_revision_d1_early_delimiter_status():
+    packet = PACKET + ethernet_fcs(PACKET)
+    for offset, shift, early, late in ((-8, 0, 0, 0), (-8, 7, 0, 0), (-9, 0, 1, 0), (-9, 7, 1, 0), (-16, 1, 1, 0),
+                                       (9, 0, 0, 1)):
+        for revision in ("B", "D1"):
+            model = Deframer(revision)
+            model.write_register(0x404, 0xFFFFFF07)
+            line, grants = single_burst(packet, first_bit=8 * (1000 + offset) + shift)
+            model.run(line, grants)
+            assert model.read_register(0x005) & 0xFF == offset & 0xFF
+            status = late << 12 | (early << 13 if revision == "D1" else 0)
+            assert model.read_register(0x004) == status, (offset, shift, revision)
+            assert model.read_register(0x004) == 0
+    assert Deframer("B").read_register(0x000) == 0x47544301
+    assert Deframer("D1").read_register(0x000) == 0x47544302
+
+
 def test_fcs_error_is_flagged():
     packet = PACKET + ethernet_fcs(PACKET)
     model = run_single_burst(packet[:-1] + bytes([packet[-1] ^ 1]))
diff -ruN a/tb/gtc_deframer_tb.sv b/tb/gtc_deframer_tb.sv
--- a/tb/gtc_deframer_tb.sv
+++ b/tb/gtc_deframer_tb.sv
@@ -90,6 +90,7 @@
   `include "gtc_directed.svh"
   `include "gtc_revision_b.svh"
   `include "gtc_revision_c.svh"
+  `include "gtc_revision_d1.svh"
   `include "gtc_player.svh"
   `include "gtc_upstream.svh"
 
diff -ruN a/tb/gtc_directed.svh b/tb/gtc_directed.svh
--- a/tb/gtc_directed.svh
+++ b/tb/gtc_directed.svh
@@ -8,6 +8,7 @@
   int corrected_expected [int];
   int uncorrectable_expected [int];
   int late_delimiters_expected = -1;
+  int early_delimiters_expected = -1;
 
   // Context, limits and times that the background accesses of a directed phase use
   int directed_context;
@@ -96,6 +97,10 @@
       mismatch($sformatf("phase %s: the model finds %0d delimiter offsets over +8, the test expects %0d", name,
                          late_delimiter_tag.size(), late_delimiters_expected));
     late_delimiters_expected = -1;
+    if (early_delimiters_expected >= 0 && early_delimiter_tag.size() != early_delimiters_expected)
+      mismatch($sformatf("phase %s: the model finds %0d delimiter offsets under -8, the test expects %0d", name,
+                         early_delimiter_tag.size(), early_delimiters_expected));
+    early_delimiters_expected = -1;
     search_model_check(name);
     shape_expected.delete();
     good_packets_expected.delete();
diff -ruN a/tb/gtc_engine.svh b/tb/gtc_engine.svh
--- a/tb/gtc_engine.svh
+++ b/tb/gtc_engine.svh
@@ -16,7 +16,7 @@
   localparam bit [11:0] ADDR_DBRU_DROPS = 12'h00E;
   localparam bit [11:0] ADDR_PLOAM_DROPS = 12'h00F;
   localparam bit [11:0] ADDR_OVERRUNS = 12'h010;
-  localparam bit [31:0] ID_VALUE = 32'h4754_4301;
+  localparam bit [31:0] ID_VALUE = 32'h4754_4302;
   localparam int LATENCY_LIMIT = 12;
 
   // Run state
@@ -536,7 +536,7 @@
 
   // Status, counters and per-ONU counters against the model; reads clear them
   task automatic registers_check(bit with_drops);
-    bit [12:0] status;
+    bit [13:0] status;
     bit [31:0] data;
     status = status_expected;
     if (with_drops) begin
@@ -544,7 +544,7 @@
       status[7] = dbru_missing > 0;
       status[8] = ploam_missing > 0;
     end
-    reg_expect(ADDR_STATUS, {19'd0, status}, "BURST_STATUS");
+    reg_expect(ADDR_STATUS, {18'd0, status}, "BURST_STATUS");
     reg_expect(ADDR_BURSTS, upstream::saturate(count_bursts, 65535), "BURSTS");
     reg_expect(ADDR_MISSED, upstream::saturate(count_missed, 65535), "DELIM_MISSED");
     reg_expect(ADDR_RETIRED, upstream::saturate(count_retired, 65535), "GRANTS_RETIRED");
diff -ruN a/tb/gtc_receiver.svh b/tb/gtc_receiver.svh
--- a/tb/gtc_receiver.svh
+++ b/tb/gtc_receiver.svh
@@ -49,13 +49,16 @@
   int count_unprovisioned;
   int count_nonuser;
   int count_overruns;
-  bit [12:0] status_expected;
+  bit [13:0] status_expected;
   bit [31:0] last_burst_expected;
   bit last_burst_known;
 
   // Line words that hold the Ind bytes of bursts with a delimiter offset over +8
   int late_delimiter_tag [$];
 
+  // The same for offsets under -8
+  int early_delimiter_tag [$];
+
   // Delineation results of one allocation payload
   bit [7:0] delineate_byte [$];
   int delineate_tag [$];
diff -ruN a/tb/gtc_revision_b.svh b/tb/gtc_revision_b.svh
--- a/tb/gtc_revision_b.svh
+++ b/tb/gtc_revision_b.svh
@@ -385,61 +385,79 @@
     end
   endfunction
 
-  // BURST_STATUS read back to back while bursts with delimiter offsets over +8 arrive
-  task automatic late_delimiter_reads();
-    int read_time [$];
-    bit [31:0] read_value [$];
-    bit [31:0] data;
+  // Bit of BURST_STATUS whose events must meet every cycle of the read period under back-to-back reads
+  int reads_covered_bit = 12;
+
+  // Events of one BURST_STATUS bit under back-to-back reads: each shows in exactly one read, the first that clears
+  // after it. Returns the number of different delays from an event's Ind word to that read.
+  function automatic int status_bit_reads(int index, string events, int tags [$], int read_time [$],
+                                          bit [31:0] read_value [$]);
     bit seen [int];
     int taken;
     int delay;
     int shortest;
     int longest;
-    real period;
-    line_wait(4);
-    while (phase_running && line_cycle - phase_base < directed_until) begin
-      reg_read_word(ADDR_STATUS, data);
-      read_time.push_back(reg_ack_time - phase_base);
-      read_value.push_back(data);
-    end
-
-    // Each late delimiter shows in exactly one read, the first that clears after it
     taken = 0;
     shortest = 1000;
     longest = 0;
     foreach (read_value[i]) begin
-      if ((read_value[i] & ~32'h1000) != 0)
-        mismatch($sformatf("BURST_STATUS reads %h under clean traffic", read_value[i]));
-      if (!read_value[i][12])
+      if (!read_value[i][index])
         continue;
-      if (taken == late_delimiter_tag.size()) begin
-        mismatch($sformatf("BURST_STATUS bit 12 read at cycle %0d with no late delimiter left", read_time[i]));
+      if (taken == tags.size()) begin
+        mismatch($sformatf("BURST_STATUS bit %0d read at cycle %0d with no %s left", index, read_time[i], events));
         continue;
       end
-      delay = read_time[i] - late_delimiter_tag[taken];
+      delay = read_time[i] - tags[taken];
       if (delay <= 0 || delay > 60)
-        mismatch($sformatf("BURST_STATUS bit 12 read at cycle %0d for the Ind byte of cycle %0d", read_time[i],
-                           late_delimiter_tag[taken]));
+        mismatch($sformatf("BURST_STATUS bit %0d read at cycle %0d for the Ind byte of cycle %0d", index,
+                           read_time[i], tags[taken]));
       seen[delay] = 1'b1;
       shortest = delay < shortest ? delay : shortest;
       longest = delay > longest ? delay : longest;
       taken++;
     end
-    if (taken != late_delimiter_tag.size())
-      mismatch($sformatf("BURST_STATUS bit 12 read set %0d times for %0d late delimiters", taken,
-                         late_delimiter_tag.size()));
+    if (taken != tags.size())
+      mismatch($sformatf("BURST_STATUS bit %0d read set %0d times for %0d %s", index, taken, tags.size(), events));
+    $display("run %s: %0d BURST_STATUS reads with bit %0d for %0d %s", test_name, taken, index, tags.size(), events);
+    if (taken > 0)
+      $display("run %s: bit %0d read %0d to %0d cycles after the Ind byte, %0d different delays", test_name, index,
+               shortest, longest, seen.size());
+    return seen.size();
+  endfunction
+
+  // BURST_STATUS read back to back while bursts with delimiter offsets over +8 or under -8 arrive
+  task automatic late_delimiter_reads();
+    int read_time [$];
+    bit [31:0] read_value [$];
+    bit [31:0] data;
+    int late_delays;
+    int early_delays;
+    int covered;
+    real period;
+    line_wait(4);
+    while (phase_running && line_cycle - phase_base < directed_until) begin
+      reg_read_word(ADDR_STATUS, data);
+      read_time.push_back(reg_ack_time - phase_base);
+      read_value.push_back(data);
+    end
+
+    // Each late and each early delimiter shows in exactly one read, the first that clears after it
+    foreach (read_value[i])
+      if ((read_value[i] & ~32'h3000) != 0)
+        mismatch($sformatf("BURST_STATUS reads %h under clean traffic", read_value[i]));
+    late_delays = status_bit_reads(12, "late delimiters", late_delimiter_tag, read_time, read_value);
+    early_delays = status_bit_reads(13, "early delimiters", early_delimiter_tag, read_time, read_value);
 
     // The delays must cover a whole read period, so that some event came in the cycle of a clearing read.
-    // The bursts are placed at random, so this needs many more late delimiters than cycles in a period.
+    // The bursts are placed at random, so this needs many more events than cycles in a period.
+    covered = reads_covered_bit == 13 ? early_delays : late_delays;
     period = read_time.size() < 2 ? 0.0 : real'(read_time[$] - read_time[0]) / real'(read_time.size() - 1);
-    $display("run %s: %0d BURST_STATUS reads every %0.1f cycles, %0d of them with bit 12", test_name, read_time.size(),
-             period, taken);
-    if (taken > 0)
-      $display("run %s: bit 12 read %0d to %0d cycles after the Ind byte, %0d different delays", test_name, shortest,
-               longest, seen.size());
-    if (seen.size() == 0 || real'(seen.size()) < $floor(period))
-      mismatch($sformatf("the late delimiters met only %0d cycles of a %0.1f cycle read period", seen.size(), period));
+    $display("run %s: %0d BURST_STATUS reads every %0.1f cycles", test_name, read_time.size(), period);
+    if (covered == 0 || real'(covered) < $floor(period))
+      mismatch($sformatf("the events of bit %0d met only %0d cycles of a %0.1f cycle read period", reads_covered_bit,
+                         covered, period));
     status_expected[12] = 1'b0;
+    status_expected[13] = 1'b0;
   endtask
 
   // BURST_STATUS bit 12 for delimiter offsets over +8, never for +8 or less, sticky and cleared on read
@@ -494,11 +512,12 @@
     test_done("BURST_STATUS bit 12");
   endtask
 
-  // Trials of the read against the bit 12 event: D is the time from the event's line word to the read request
+  // Trials of the read against an event of timing_bit: D is the time from the event's line word to the read request
+  int timing_bit = 12;
   real timing_distance [$];
   bit [1:0] timing_outcome [$];
 
-  // One BURST_STATUS read per late delimiter at a chosen distance from its Ind word, then a read well after it.
+  // One BURST_STATUS read per delimiter event at a chosen distance from its Ind word, then a read well after it.
   // The request can only start on a clk_reg falling edge, so the bursts are 101 line words apart, which moves each
   // one 1.14 ns against clk_reg, and the falling edge nearest the target is taken.
   task automatic late_delimiter_timing();
@@ -512,8 +531,10 @@
     real threshold;
     int reference_cycle;
     int tag;
+    int tags [$];
     bit [31:0] first;
     bit [31:0] second;
+    tags = timing_bit == 13 ? early_delimiter_tag : late_delimiter_tag;
     line_period = 2.0 * line_half;
     reg_period = 2.0 * reg_half;
     timing_distance.delete();
@@ -525,8 +546,8 @@
     @(negedge clk_reg);
     reg_reference = $realtime;
     threshold = 0.0;
-    foreach (late_delimiter_tag[trial]) begin
-      tag = phase_base + late_delimiter_tag[trial];
+    foreach (tags[trial]) begin
+      tag = phase_base + tags[trial];
       wait (line_cycle >= tag - 40);
       event_time = line_reference + line_period * (tag - reference_cycle);
 
@@ -542,14 +563,14 @@
       timing_distance.push_back(reg_request_time - event_time);
       wait (line_cycle >= tag + 40);
       reg_read_word(ADDR_STATUS, second);
-      timing_outcome.push_back({first[12], second[12]});
-      if ((first & ~32'h1000) != 0 || (second & ~32'h1000) != 0)
+      timing_outcome.push_back({first[timing_bit], second[timing_bit]});
+      if ((first & ~(32'd1 << timing_bit)) != 0 || (second & ~(32'd1 << timing_bit)) != 0)
         mismatch($sformatf("BURST_STATUS reads %h and %h under clean traffic", first, second));
       if (trial == 17)
         threshold = timing_threshold();
     end
     timing_check();
-    status_expected[12] = 1'b0;
+    status_expected[timing_bit] = 1'b0;
   endtask
 
   // Distance halfway between the latest read that missed the event and the earliest that returned it
@@ -565,12 +586,13 @@
         earliest_seen = timing_distance[i];
     end
     if (latest_missed < -1.0e8 || earliest_seen > 1.0e8) begin
-      mismatch("BURST_STATUS reads around a late delimiter never both missed and returned bit 12");
+      mismatch($sformatf("BURST_STATUS reads around a delimiter event never both missed and returned bit %0d",
+                         timing_bit));
       return 0.0;
     end
     if (latest_missed > earliest_seen)
-      mismatch($sformatf("a read %0.2f ns after a late delimiter missed bit 12, one at %0.2f ns returned it",
-                         latest_missed, earliest_seen));
+      mismatch($sformatf("a read %0.2f ns after a delimiter event missed bit %0d, one at %0.2f ns returned it",
+                         latest_missed, timing_bit, earliest_seen));
     return (latest_missed + earliest_seen) / 2.0;
   endfunction
 
@@ -586,8 +608,8 @@
     line_period = 2.0 * line_half;
     foreach (timing_outcome[i])
       if (timing_outcome[i] != 2'b10 && timing_outcome[i] != 2'b01)
-        mismatch($sformatf("a clearing read requested %0.2f ns after a late delimiter's Ind word gave bit 12 as %0d, then %0d",
-                           timing_distance[i], timing_outcome[i][1], timing_outcome[i][0]));
+        mismatch($sformatf("a clearing read requested %0.2f ns after a delimiter event's Ind word gave bit %0d as %0d, then %0d",
+                           timing_distance[i], timing_bit, timing_outcome[i][1], timing_outcome[i][0]));
     threshold = timing_threshold();
 
     // Gaps between neighbouring distances must stay under half a line cycle near the threshold
diff -ruN a/tb/gtc_revision_c.svh b/tb/gtc_revision_c.svh
--- a/tb/gtc_revision_c.svh
+++ b/tb/gtc_revision_c.svh
@@ -156,6 +156,7 @@
     status_expected[0] = 1'b1;
     status_expected[2] = 1'b0;
     status_expected[12] = 1'b0;
+    status_expected[13] = 1'b0;
     last_burst_expected = saved_last_burst;
     last_burst_known = saved_last_known;
   endtask
diff -ruN a/tb/gtc_revision_d1.svh b/tb/gtc_revision_d1.svh
--- a/tb/gtc_revision_d1.svh
+++ b/tb/gtc_revision_d1.svh
@@ -0,0 +1,153 @@
+// Directed tests of the revision D1 rules
+
+  // Burst placement in bits from the grant's start for a byte offset and a bit of that byte, 0 for its first.
+  // The search window holds only bits 1 to 7 of offset -16 and only bit 0 of offset +32.
+  function automatic int offset_shift(int offset, int first_bit);
+    int shift;
+    shift = 8 * offset + first_bit;
+    if (shift < -127)
+      shift = -127;
+    if (shift > 256)
+      shift = 256;
+    return shift;
+  endfunction
+
+  // rst_reg_n alone once LAST_BURST shows the phase's burst
+  task automatic reg_reset_after_traffic();
+    int cycle;
+    wait (!phase_running);
+    reg_expect(ADDR_LAST_BURST, last_burst_expected, "LAST_BURST before rst_reg_n");
+    cycle = line_cycle - phase_base;
+    reg_reset(100.0);
+    reg_expect(ADDR_ID, ID_VALUE, "ID after rst_reg_n");
+    $display("run %s: rst_reg_n alone at traffic cycle %0d", test_name, cycle);
+  endtask
+
+  // rst_line_n alone once LAST_BURST shows the phase's burst, with the model reset as the sweep leaves the block
+  task automatic line_reset_after_traffic();
+    wait (!phase_running);
+    reg_expect(ADDR_LAST_BURST, last_burst_expected, "LAST_BURST before rst_line_n");
+    line_reset(100.0);
+    upstream::shadow_reset();
+    reg_expect(ADDR_STATUS, 32'd0, "BURST_STATUS after rst_line_n");
+    $display("run %s: rst_line_n alone at traffic cycle %0d", test_name, line_reset_cycle - phase_base);
+  endtask
+
+  // BURST_STATUS bit 13 for delimiter offsets under -8, never for -8 or more, sticky and cleared on read
+  task automatic test_early_delimiter();
+    int frame;
+    int shifts [$];
+    int offset;
+    int early;
+    int late;
+    $display("run %s: revision D1, ID %h and BURST_STATUS bit 13 for delimiter offsets under -8", test_name,
+             ID_VALUE);
+    upstream::streams_clear();
+    upstream::streams_add(44, 1, 12'h8E0, 8'hA0);
+
+    // Offset -8 at both ends of its byte, then higher ones up to +8
+    upstream::image_clear(700, 1'b1);
+    frame = upstream::add_mark(0, 2'd2);
+    shifts = '{-64, -57, -8, -1, 0, 7, 64, 71};
+    offset_bursts(frame, shifts);
+    early_delimiters_expected = 0;
+    late_delimiters_expected = 0;
+    phase_run("delimiter offsets -8 to +8", 2000);
+
+    // Offset -9 alone sets bit 13 and leaves bit 12 clear
+    upstream::image_clear(300, 1'b1);
+    frame = upstream::add_mark(0, 2'd3);
+    shifts = '{-72};
+    offset_bursts(frame, shifts);
+    early_delimiters_expected = 1;
+    late_delimiters_expected = 0;
+    phase_run("delimiter exactly -9 bytes", 2000);
+    reg_expect(ADDR_STATUS, 32'd0, "BURST_STATUS read again after a -9 delimiter");
+
+    // Offset -9 at the last bit of its byte, then higher ones, which leave the bit set until it is read
+    upstream::image_clear(500, 1'b1);
+    frame = upstream::add_mark(0, 2'd0);
+    shifts = '{-65, -64, 0, 64};
+    offset_bursts(frame, shifts);
+    early_delimiters_expected = 1;
+    late_delimiters_expected = 0;
+    phase_run("delimiter offset -9, then higher ones", 2000);
+    reg_expect(ADDR_STATUS, 32'd0, "BURST_STATUS read again after an early delimiter");
+
+    // Every offset from -16 to +32, upwards at bit 0 of its byte and downwards at bit 7, then early offsets at
+    // random bits, all under back-to-back reads
+    upstream::image_clear(7600, 1'b1);
+    frame = upstream::add_mark(0, 2'd1);
+    shifts.delete();
+    early = 0;
+    late = 0;
+    for (int k = 0; k < 160; k++) begin
+      if (k < 49)
+        offset = k - 16;
+      else if (k < 98)
+        offset = 81 - k;
+      else
+        offset = upstream::random_range(-16, -9);
+      shifts.push_back(offset_shift(offset, k < 49 ? 0 : k < 98 ? 7 : upstream::random_range(0, 7)));
+      early += offset < -8;
+      late += offset > 8;
+    end
+    offset_bursts(frame, shifts);
+    directed_until = upstream::burst_word() + 40;
+    early_delimiters_expected = early;
+    late_delimiters_expected = late;
+    background_mode = 8;
+    reads_covered_bit = 13;
+    phase_run("delimiter offsets -16 to +32 under back-to-back reads", 2000);
+    reads_covered_bit = 12;
+    background_mode = 0;
+    test_done("BURST_STATUS bit 13");
+  endtask
+
+  // BURST_STATUS bit 13 against a clearing read placed cycle by cycle around the event, and across each reset
+  task automatic test_early_delimiter_timing();
+    int frame;
+    int shifts [$];
+    $display("run %s: revision D1, BURST_STATUS bit 13 at a clearing read and across resets", test_name);
+    upstream::streams_clear();
+    upstream::streams_add(44, 1, 12'h8E0, 8'hA0);
+
+    // Place 72 bursts at -9, 101 line words apart
+    upstream::image_clear(7400, 1'b1);
+    frame = upstream::add_mark(0, 2'd2);
+    for (int k = 0; k < 72; k++) begin
+      upstream::burst_open(frame, 64 + 202 * k, -72, 44, 8'(k), 8'd0, 24'd0);
+      void'(upstream::allocation_open(12'h800 + 12'(k), 12'h000, 13, 1'b0, 1'b0));
+      upstream::allocation_close();
+      upstream::burst_close();
+    end
+    early_delimiters_expected = 72;
+    late_delimiters_expected = 0;
+    background_mode = 9;
+    timing_bit = 13;
+    phase_run("clearing reads around an early delimiter", 2000);
+    timing_bit = 12;
+    background_mode = 0;
+
+    // Keep bit 13 over rst_reg_n alone, which leaves the clk_line registers as they are
+    upstream::image_clear(300, 1'b1);
+    frame = upstream::add_mark(0, 2'd3);
+    shifts = '{-96};
+    offset_bursts(frame, shifts);
+    early_delimiters_expected = 1;
+    background_mode = 11;
+    phase_run("rst_reg_n after a -12 delimiter", 2000);
+    background_mode = 0;
+    reg_expect(ADDR_STATUS, 32'd0, "BURST_STATUS read again after rst_reg_n");
+
+    // Clear bit 13 with rst_line_n alone
+    upstream::image_clear(300, 1'b1);
+    frame = upstream::add_mark(0, 2'd0);
+    shifts = '{-96};
+    offset_bursts(frame, shifts);
+    early_delimiters_expected = 1;
+    background_mode = 12;
+    phase_run("rst_line_n after a -12 delimiter", 2000);
+    background_mode = 0;
+    test_done("BURST_STATUS bit 13 timing and resets");
+  endtask
diff -ruN a/tb/gtc_runs.svh b/tb/gtc_runs.svh
--- a/tb/gtc_runs.svh
+++ b/tb/gtc_runs.svh
@@ -427,6 +427,10 @@
       late_delimiter_timing();
     end else if (background_mode == 10) begin
       search_outcome();
+    end else if (background_mode == 11) begin
+      reg_reset_after_traffic();
+    end else if (background_mode == 12) begin
+      line_reset_after_traffic();
     end else if (background_mode == 3) begin
       line_wait(1800);
       line_reset(100.0);
@@ -541,6 +545,8 @@
     test_m4();
     test_late_delimiter();
     test_late_delimiter_timing();
+    test_early_delimiter();
+    test_early_delimiter_timing();
   endtask
 
   // Output stalls, short without loss and long with drops
diff -ruN a/tb/gtc_upstream.svh b/tb/gtc_upstream.svh
--- a/tb/gtc_upstream.svh
+++ b/tb/gtc_upstream.svh
@@ -666,6 +666,7 @@
       int burst_ploam_crc;
       model_errors = 0;
       late_delimiter_tag.delete();
+      early_delimiter_tag.delete();
       for (int g = 0; g < grant_list.size(); g++) begin
         bit [11:0] alloc_id;
         bit [11:0] flags;
@@ -740,6 +741,10 @@
             status_expected[12] = 1'b1;
             late_delimiter_tag.push_back(image_base_tag + ((position + 23) >> 4));
           end
+          if (offset < -8) begin
+            status_expected[13] = 1'b1;
+            early_delimiter_tag.push_back(image_base_tag + ((position + 23) >> 4));
+          end
           burst_offset = 3;
           payload = length - 3;
         end else begin
diff -ruN a/tests/cases/model/README.rst b/tests/cases/model/README.rst
--- a/tests/cases/model/README.rst
+++ b/tests/cases/model/README.rst
@@ -4,7 +4,7 @@
 Every file in this folder is generated by ``model/make_vectors.py``.
 Run ``make vectors`` to write them again, and do not edit them by hand.
 The generator builds 3 upstream frames of traffic, runs the reference model
-(``model/gtc_deframer_model.py``, revision B) over it, and writes the inputs and
+(``model/gtc_deframer_model.py``, revision D1) over it, and writes the inputs and
 the outputs that the model expects, in the formats that the testbench's run
 ``test=model`` reads.
 
diff -ruN a/tests/cases/model/reads.mem b/tests/cases/model/reads.mem
--- a/tests/cases/model/reads.mem
+++ b/tests/cases/model/reads.mem
@@ -1,8 +1,8 @@
-00047544301
+00047544302
 00100ab5983
 00200ffffff
 00300000002
-00400001e3e
+00400003e3e
 00400000000
 00543030011
 00600000003
