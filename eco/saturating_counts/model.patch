--- a/model/nowra_model.py
+++ b/model/nowra_model.py
@@ -250,6 +250,27 @@
     return (base & 0xFFFFF000) + (number % (region + 1)) * (length + 1) * 32
 
 
+# TRAFFIC COUNTERS
+# The two fields of DROPPED and of ERRORS hold at their top value. Every other counter wraps at its width.
+FIELD_TOP = 0xFFFF
+
+
+def saturated(count):
+    return min(count, FIELD_TOP)
+
+
+def dropped_value(writes_dropped, reads_dropped):
+    return saturated(writes_dropped) | saturated(reads_dropped) << 16
+
+
+def errors_value(write_errors, read_errors):
+    return saturated(write_errors) | saturated(read_errors) << 16
+
+
+def counter_value(count, width=32):
+    return count & ((1 << width) - 1)
+
+
 @dataclass
 class Traffic:
     length: int = 0           # TRAFFIC.LEN
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -91,6 +91,19 @@
     assert injected.signatures == plain.signatures
 
 
+def test_dropped_and_errors_fields_hold_at_0xffff():
+    assert m.dropped_value(3, 65_534) == 65_534 << 16 | 3
+    assert m.dropped_value(65_535, 65_536) == 0xFFFF_FFFF
+    assert m.errors_value(1_000_000, 0) == 0x0000_FFFF
+    assert m.errors_value(0, 3 * 65_536 + 5) == 0xFFFF_0000
+    assert m.errors_value(65_536, 1) == 0x0001_FFFF
+
+
+def test_other_traffic_counters_wrap():
+    assert m.counter_value(66_000) == 66_000
+    assert m.counter_value((1 << 32) + 7) == 7
+
+
 # DROOP, BINS AND BUCKETS
 
 def test_droop_saturates_at_zero():
