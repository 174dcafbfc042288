Testbench changes for ECO 5 (PLOAMu queue with three slots, taken at a
message's first byte).

Apply with "patch -p1" from the project root after eco/eco5_rtl.patch, to a
copy that carries eco/eco1_tb.patch (ECO 1, then revisions B and C). The
other runs stay as they are.
  - Run ploam_backlog gets +ploam_decision=first_byte. Its phases "slot
    freed in cycle N of message 4" then expect message 4, which begins with
    three messages held, to be dropped whole when message 1's fourth beat is
    loaded 0 to 5 cycles after message 4's first byte is parsed: 12 beats,
    PLOAM_DROPS 1 and BURST_STATUS bit 8. A release one cycle before the
    first byte keeps it, as with four buffers.
  - The reference model gives revision B, whose rules ECO 1 and revision C
    follow, the first-byte rule (FIRST_BYTE_REVISIONS), and
    model/test_model.py checks that its model drops message 4 where revision
    A's keeps it. The vectors in
    tests/cases/model do not change, because they keep ploam_ready high.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -77,5 +77,5 @@
       "+test=gaps",
       "+test=alloc",
-      "+test=ploam_backlog"
+      "+test=ploam_backlog +ploam_decision=first_byte"
     ]
   },
diff -ruN a/model/gtc_deframer_model.py b/model/gtc_deframer_model.py
--- a/model/gtc_deframer_model.py
+++ b/model/gtc_deframer_model.py
@@ -131,7 +131,7 @@
 
 
 # Revisions whose PLOAMu queue gives a message its slot at its first byte
-FIRST_BYTE_REVISIONS = ()
+FIRST_BYTE_REVISIONS = ("B",)
 
 
 class PloamQueue:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,7 +9,7 @@
 
 from gtc_codes import (bip8, crc8, crc32_update, ethernet_fcs, gem_header,  # noqa: E402
                        hec_decode, hec_encode)
-from gtc_deframer_model import Deframer, OnuCounters, PloamQueue  # noqa: E402
+from gtc_deframer_model import FIRST_BYTE_REVISIONS, Deframer, OnuCounters, PloamQueue  # noqa: E402
 
 PACKET = b"\x01\x02\x03\x04\x05\x06"
 
@@ -354,6 +354,17 @@
         assert model.read_register(0x00F) == drops, messages
 
 
+def test_eco5_revisions_take_the_slot_at_the_first_byte():
+    # Message 1's slot frees three cycles into message 4, which revision A's model keeps
+    assert "B" in FIRST_BYTE_REVISIONS
+    first = byte_word(8 * 1000, 51)
+    for revision, drops in [("A", 0)] + [(revision, 1) for revision in FIRST_BYTE_REVISIONS]:
+        model = Deframer(revision)
+        expected = run_ploam_release(model, 8 * 1000, first + 3)
+        assert model.ploam_beats == expected[:16 - 4 * drops], revision
+        assert (model.read_register(0x00F), model.read_register(0x004) & 1 << 8) == (drops, drops << 8), revision
+
+
 def test_registers():
     model = Deframer()
     assert model.read_register(0x000) == 0x47544301
