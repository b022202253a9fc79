ECO 1 (release 1.1), reference model: OVERFLOW_COUNT stops at 0xFFFF.
Applied by make (eco/eco1.mk) to a copy under build/eco1/src.

--- a/model/gregale_model.py
+++ b/model/gregale_model.py
@@ -37,12 +37,22 @@
 
 AGE_LIMIT = 1 << 14
 TIMESTAMP_WRAP = 1 << 16
+OVERFLOW_FULL = 0xFFFF
 
 
 def signed(value, bits):
     return value - (1 << bits) if value >> (bits - 1) else value
 
 
+def overflow_count(lost):
+    """OVERFLOW_COUNT after a number of words lost at the full input FIFO since reset.
+
+    From release 1.1 the count stops at 0xFFFF and only reset clears it.
+    Release 1.0 wrapped to zero, so it read lost % 65536.
+    """
+    return min(lost, OVERFLOW_FULL)
+
+
 def event_word(row, column, timestamp):
     return (row << 22) | (column << 16) | (timestamp & 0xFFFF)
 
@@ -232,7 +242,7 @@
             self.holding = None if value is None else value >> 16
             return None if value is None else value & 0xFFFF
         if address == OVERFLOW_COUNT:
-            return 0 if self.no_overflow else None
+            return overflow_count(0) if self.no_overflow else None
         if HIST <= address < HIST + self.bins:
             return self.hist[address - HIST]
         table, index = self.table(address)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -136,6 +136,18 @@
     assert read(Gregale(), gm.OVERFLOW_COUNT) == gm.Unknown(gm.OVERFLOW_COUNT)
 
 
+@pytest.mark.parametrize("lost, expected", [
+    (0, 0), (1, 1), (65534, 0xFFFE), (65535, 0xFFFF), (65536, 0xFFFF), (70000, 0xFFFF), (1 << 20, 0xFFFF)])
+def test_overflow_count_stops_at_full_scale(lost, expected):
+    # Release 1.0 read 0 after 65,536 lost words and 4,464 after 70,000
+    assert gm.overflow_count(lost) == expected
+
+
+def test_overflow_count_never_falls():
+    counts = [gm.overflow_count(lost) for lost in range(65530, 65545)]
+    assert counts == sorted(counts) and counts[-1] == 0xFFFF
+
+
 def test_clear_splits_events_in_stream_order():
     model = Gregale()
     for timestamp in range(3):
