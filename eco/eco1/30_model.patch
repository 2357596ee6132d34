--- a/model/sussexite_agg_model.py
+++ b/model/sussexite_agg_model.py
@@ -55,6 +55,10 @@
     ADDRESS_GRACE:        0xFFFF,
 }
 
+# Range of the core's copies of TIMEOUT and GRACE (release 1.3 on)
+CORE_TIME_MINIMUM = 1
+CORE_TIME_MAXIMUM = 32767
+
 RING_OP_NONE = 0
 RING_OP_WRITE = 1
 RING_OP_READ = 2
@@ -122,6 +126,11 @@
     return to_signed(now - mark, 16) >= 0
 
 
+def core_time(value):
+    """TIMEOUT or GRACE as the core takes it: 0 as 1, above 32,767 as 32,767."""
+    return min(max(value, CORE_TIME_MINIMUM), CORE_TIME_MAXIMUM)
+
+
 def popcount(bitmap):
     return bin(bitmap).count("1")
 
@@ -359,6 +368,14 @@
             return MAX_CONTRIBUTORS
         return value
 
+    # A register read returns the value written. The core's copy is held to
+    # 1 to 32,767, because deadlines are compared as signed 16-bit differences.
+    def timeout(self):
+        return core_time(self.registers[ADDRESS_TIMEOUT])
+
+    def grace(self):
+        return core_time(self.registers[ADDRESS_GRACE])
+
     def count_event(self, name):
         self.counters[name] = (self.counters[name] + 1) % COUNTER_MODULUS
 
@@ -426,7 +443,7 @@
             record = self.slots[slot]
             record.state = "open"
             record.job = job
-            record.deadline = (self.time + self.registers[ADDRESS_TIMEOUT]) % TIME_MODULUS
+            record.deadline = (self.time + self.timeout()) % TIME_MODULUS
             record.bitmap = bit
             record.count = 1
             self.accumulate(record.sums, elements, True)
@@ -485,7 +502,7 @@
                 correction.released = record.bitmap
                 correction.late_bitmap = 0
                 correction.late_count = 0
-                correction.grace_end = (self.time + self.registers[ADDRESS_GRACE]) % TIME_MODULUS
+                correction.grace_end = (self.time + self.grace()) % TIME_MODULUS
                 correction.original_granted = False
                 return
 
--- a/model/test_sussexite_agg_model.py
+++ b/model/test_sussexite_agg_model.py
@@ -443,6 +443,34 @@
     assert model.slots[1].state == "ready"
 
 
+def test_core_holds_timeout_and_grace_to_range():
+    written = [0, 1, 32767, 32768, 40000, 65535]
+    taken = [1, 1, 32767, 32767, 32767, 32767]
+    assert [agg.core_time(value) for value in written] == taken
+    for value, core in zip(written, taken):
+        model = engine(timeout=value, grace=100)
+        assert model.ring_read(agg.ADDRESS_TIMEOUT) == (value, False)
+        model.time_base(1000)
+        model.packet(1, job(1, 0), 0)
+        assert model.slots[1].deadline == (1000 + core) % 65536
+        model.time_base(1000 + core - 1)
+        assert model.slots[1].state == "open"
+        model.time_base(1000 + core)
+        assert model.slots[1].state == "ready"
+
+        model = engine(timeout=100, grace=value)
+        assert model.ring_read(agg.ADDRESS_GRACE) == (value, False)
+        model.time_base(1000)
+        model.packet(1, job(1, 0), 0)
+        model.time_base(1100)
+        assert model.corrections[0].grace_end == (1100 + core) % 65536
+        model.time_base(1100 + core - 1)
+        assert model.packet(1, job(1, 0), 1).row == 3
+        model.time_base(1100 + core)
+        assert model.corrections[0].state == "waiting"
+        assert model.packet(1, job(1, 0), 2).row == 7
+
+
 def test_lowered_contributors_acts_at_next_sum():
     model = engine(contributors=4)
     for contributor in range(3):
