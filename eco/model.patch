--- a/model/roc_model.py
+++ b/model/roc_model.py
@@ -401,14 +401,17 @@
     return [(value >> i) & 1 for i in range(width - 1, -1, -1)]
 
 
-def header_record(start, k, lanes, number):
+def header_record(start, k, lanes, number, lane_dropped=0):
     return ((start % TS_MOD) << 28) | (((k - 8) & 0xF) << 24) | ((lanes & 0xF) << 20) \
-        | (number & 0xFFFF)
+        | ((lane_dropped & 0xF) << 16) | (number & 0xFFFF)
 
 
-def frame_records(start, k, lanes, number, hit_words, dropped=0):
-    """Header, hits and trailer of one frame, with the CRC filled in."""
-    header = header_record(start, k, lanes, number)
+def frame_records(start, k, lanes, number, hit_words, dropped=0, lane_dropped=0):
+    """Header, hits and trailer of one frame, with the CRC filled in.
+
+    lane_dropped holds the header's drop bits, lane A in bit 0.
+    """
+    header = header_record(start, k, lanes, number, lane_dropped)
     upper = ((len(hit_words) & 0xFFFF) << 16) | min(dropped, 0xFFFF)
     bits = word_bits(header, 48)
     for word in hit_words:
@@ -450,6 +453,10 @@
     # y[n] = 0 is no crossing (F = 8, x[n] = 200, x[n - D] = 100)
     assert signed(8 * 200 - 16 * 100, 16) == 0
     assert ts_before(0xFFFFF, 0) and not ts_before(0, 0xFFFFF)
+    # drop bits of lanes B and D, under the CRC (0x3750 without them)
+    frame = frame_records(0x12345, 9, 0xF, 7, [], dropped=3, lane_dropped=0b1010)
+    assert frame[0] == 0x123451FA0007
+    assert frame[-1] == 0x0003C41E
 
 
 if __name__ == "__main__":
