diff --git a/model/sac_model.py b/model/sac_model.py
index da21441..7f8b116 100644
--- a/model/sac_model.py
+++ b/model/sac_model.py
@@ -97,10 +97,13 @@ class _NoLog:
 
 # Register map
 
-ID_VALUE = 0x5AC00120
+ID_VALUE = 0x5AC00220
 CONTROL = 0x0001
 STATUS = 0x0002
-COUNTERS = {0x0003: "EVENTS", 0x0004: "REFUSED", 0x0005: "MALFORMED", 0x0006: "STRAY"}
+TRIG_COUNT = 0x0008
+COUNTERS = {0x0003: "EVENTS", 0x0004: "REFUSED", 0x0005: "MALFORMED", 0x0006: "STRAY",
+            **{TRIG_COUNT + k: f"TRIG_COUNT[{k}]" for k in range(4)}}
+WRAPPING = {"EVENTS": 16, **{f"TRIG_COUNT[{k}]": 32 for k in range(4)}}
 THRESHOLD = 0x0010
 SHIFTS = ("SHIFT_Q", "SHIFT_K", "SHIFT_V", "SHIFT_QK", "SHIFT_AV", "SHIFT_LN", "SHIFT_POOL", "SHIFT_D1", "SHIFT_D2")
 SHIFT_BASE = 0x0020
@@ -207,8 +210,8 @@ class RegisterFile:
 
     def count(self, name):
         limit = 0xFFFF
-        if name == "EVENTS":
-            self.counters[name] = (self.counters[name] + 1) & limit
+        if name in WRAPPING:
+            self.counters[name] = (self.counters[name] + 1) % (1 << WRAPPING[name])
         else:
             self.counters[name] = min(self.counters[name] + 1, limit)
 
@@ -455,6 +458,12 @@ class Macro:
         results = [r for r in self.pending if r.cycle == cycle]
         self.pending = [r for r in self.pending if r.cycle != cycle]
 
+        # Count the trigger bits of the words taken at this edge
+        for result in results:
+            for k in range(4):
+                if result.trig >> k & 1:
+                    self.registers.count(f"TRIG_COUNT[{k}]")
+
         # Ignore the two edges after the reset is released
         if self.ignore:
             self.ignore -= 1
diff --git a/model/test_model.py b/model/test_model.py
index a181245..44bdf35 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -63,6 +63,11 @@ def random_macro(seed, settings=()):
     return load(M.Macro(), weights, dense1, dense2, {"BIAS2": 12000, **dict(settings)})
 
 
+def untriggered(**counters):
+    """Return the whole set of counters for a stream in which no trigger bit is counted."""
+    return {**counters, **{f"TRIG_COUNT[{k}]": 0 for k in range(4)}}
+
+
 def event(tag, objects, end=True):
     words = [M.Word(valid=1, start=int(s == 0), end=int(end and s == len(objects) - 1), tag=tag, data=data)
              for s, data in enumerate(objects)]
@@ -223,9 +228,9 @@ class RegisterMapTest(unittest.TestCase):
 
     def test_reset_values(self):
         registers = M.RegisterFile()
-        expected = {0x0000: 0x5AC00120, 0x0001: 1, 0x0002: 2, 0x0003: 0, 0x0006: 0, 0x0010: 0xFFFF, 0x0013: 0xFFFF,
-                    0x0020: 7, 0x0025: 6, 0x0026: 2, 0x0028: 0, 0x0030: 0x40, 0x0037: 0x40, 0x0038: 0, 0x004F: 0,
-                    0x0050: 0, 0x0007: 0, 0x0051: 0, 0x3000: 0}
+        expected = {0x0000: 0x5AC00220, 0x0001: 1, 0x0002: 2, 0x0003: 0, 0x0006: 0, 0x0008: 0, 0x000B: 0,
+                    0x0010: 0xFFFF, 0x0013: 0xFFFF, 0x0020: 7, 0x0025: 6, 0x0026: 2, 0x0028: 0, 0x0030: 0x40,
+                    0x0037: 0x40, 0x0038: 0, 0x004F: 0, 0x0050: 0, 0x0007: 0, 0x000C: 0, 0x0051: 0, 0x3000: 0}
         for address, value in expected.items():
             with self.subTest(address=hex(address)):
                 self.assertEqual(registers.read(address), value)
@@ -241,7 +246,7 @@ class RegisterMapTest(unittest.TestCase):
         self.assertEqual(registers.read(0x0030), 0x80)
         self.assertEqual(registers.value("GAMMA[0]"), -128)
         self.assertEqual(registers.value("BIAS1[0]"), -32768)
-        self.assertEqual(registers.read(0x0000), 0x5AC00120)
+        self.assertEqual(registers.read(0x0000), 0x5AC00220)
         self.assertEqual(registers.read(0x0051), 0)
 
     def test_status_and_counters(self):
@@ -327,14 +332,14 @@ class FramingTest(unittest.TestCase):
         result, = self.run_stream(words)
         self.assertEqual((result.tag, result.error), (5, 1))
         self.assertEqual(result.score, self.score(self.objects[:3] + [None] + self.objects[4:6]))
-        self.assertEqual(self.macro.registers.counters, {"EVENTS": 1, "REFUSED": 1, "MALFORMED": 1, "STRAY": 0})
+        self.assertEqual(self.macro.registers.counters, untriggered(EVENTS=1, REFUSED=1, MALFORMED=1, STRAY=0))
 
     def test_no_end_word(self):
         words = event(5, self.objects, end=False) + [M.Word(valid=1, data=1)]
         result, = self.run_stream(words)
         self.assertEqual(result.error, 1)
         self.assertEqual(result.score, self.score(self.objects))
-        self.assertEqual(self.macro.registers.counters, {"EVENTS": 1, "REFUSED": 0, "MALFORMED": 1, "STRAY": 1})
+        self.assertEqual(self.macro.registers.counters, untriggered(EVENTS=1, REFUSED=0, MALFORMED=1, STRAY=1))
 
     def test_end_on_slot_15(self):
         result, = self.run_stream(event(5, self.objects))
@@ -351,12 +356,15 @@ class FramingTest(unittest.TestCase):
         words = event(1, self.objects[:1]) + [M.IDLE] * (279 - 16) + [refused] + event(3, self.objects[:2])
         results = self.run_stream(words)
         self.assertEqual([(r.tag, r.cycle) for r in results], [(1, 299), (3, 280 + 299)])
-        self.assertEqual(self.macro.registers.counters, {"EVENTS": 2, "REFUSED": 1, "MALFORMED": 0, "STRAY": 0})
+        self.assertEqual([r.trig for r in results], [1, 1])
+        expected = untriggered(EVENTS=2, REFUSED=1, MALFORMED=0, STRAY=0)
+        expected["TRIG_COUNT[0]"] = 2
+        self.assertEqual(self.macro.registers.counters, expected)
 
     def test_disabled(self):
         self.macro.write(0x0001, 0)
         self.assertEqual(self.run_stream(event(1, self.objects[:3])), [])
-        self.assertEqual(self.macro.registers.counters, {"EVENTS": 0, "REFUSED": 1, "MALFORMED": 0, "STRAY": 2})
+        self.assertEqual(self.macro.registers.counters, untriggered(EVENTS=0, REFUSED=1, MALFORMED=0, STRAY=2))
 
     def test_stray_word(self):
         words = [M.Word(valid=1, end=1, data=7)] + event(1, self.objects[:2])
@@ -377,6 +385,101 @@ class FramingTest(unittest.TestCase):
         self.assertEqual(self.macro.read(0x0002) & 1, 1)
 
 
+class TriggerCountTest(unittest.TestCase):
+
+    def setUp(self):
+        rng = random.Random(31)
+        sizes = [16, 3, 9, 1, 12, 6, 16, 2, 8, 14]
+        self.groups = [[pack([rng.randint(-100, 100) for _ in range(8)]) for _ in range(size)] for size in sizes]
+        self.macro = random_macro(32)
+        params = self.macro.registers.parameters()
+        scores = sorted(M.evaluate(group + [None] * (16 - len(group)), params).score for group in self.groups)
+        self.thresholds = [scores[0] - 1, scores[3], scores[7], 0xFFFF]
+        for k, threshold in enumerate(self.thresholds):
+            self.macro.write(M.THRESHOLD + k, threshold)
+
+    def stream(self, groups):
+        words = []
+        for tag, group in enumerate(groups):
+            words += event(tag, group) + [M.IDLE] * (M.INTERVAL - 16)
+        return words
+
+    def clock_until_result(self):
+        """Clock one event up to the edge before its result word is taken."""
+        for word in event(0, self.groups[0]) + [M.IDLE] * (M.LATENCY - 16):
+            self.assertEqual(self.macro.clock(word), [])
+
+    def test_counts_each_trigger_bit(self):
+        words = self.stream(self.groups)
+
+        # Drop one word of the last event, which then fires no bit
+        words[(len(self.groups) - 1) * M.INTERVAL + 1] = M.IDLE
+        results = self.macro.run(words)
+        self.assertEqual(results[-1].error, 1)
+        self.assertGreater(results[-1].score, self.thresholds[0])
+        self.assertEqual(results[-1].trig, 0)
+
+        # Count the well-formed scores above each threshold
+        scores = [r.score for r in results if not r.error]
+        fired = [sum(score > threshold for score in scores) for threshold in self.thresholds]
+        self.assertEqual(fired, [len(results) - 1, 5, 2, 0])
+        for k in range(4):
+            with self.subTest(k=k):
+                self.assertEqual(self.macro.read(M.TRIG_COUNT + k), fired[k])
+
+    def test_count_at_the_result_edge(self):
+        self.clock_until_result()
+        self.assertEqual(self.macro.read(M.TRIG_COUNT), 0)
+        result, = self.macro.clock()
+        self.assertEqual((result.cycle, result.trig), (M.LATENCY, 0b0111))
+        self.assertEqual([self.macro.read(M.TRIG_COUNT + k) for k in range(4)], [1, 1, 1, 0])
+
+        # Read again, which leaves the count
+        self.assertEqual(self.macro.read(M.TRIG_COUNT), 1)
+
+    def test_clear_after_the_count(self):
+        # A write lands after the clock of its cycle, so it wins over the count of that edge, as for EVENTS
+        words = event(0, self.groups[0]) + [M.IDLE] * (M.LATENCY - 16)
+        self.macro.clock(words[0])
+        self.macro.write(0x0003, 0)
+        for word in words[1:]:
+            self.macro.clock(word)
+        result, = self.macro.clock()
+        self.macro.write(M.TRIG_COUNT, 0xFFFFFFFF)
+        self.assertEqual(result.trig, 0b0111)
+        self.assertEqual(self.macro.read(0x0003), 0)
+        self.assertEqual([self.macro.read(M.TRIG_COUNT + k) for k in range(4)], [0, 1, 1, 0])
+
+    def test_wraps_at_32_bits(self):
+        registers = M.RegisterFile()
+        registers.counters["TRIG_COUNT[1]"] = 0xFFFFFFFE
+        registers.count("TRIG_COUNT[1]")
+        self.assertEqual(registers.read(0x0009), 0xFFFFFFFF)
+        registers.count("TRIG_COUNT[1]")
+        self.assertEqual(registers.read(0x0009), 0)
+        registers.counters["TRIG_COUNT[3]"] = 0x0001FFFF
+        registers.count("TRIG_COUNT[3]")
+        self.assertEqual(registers.read(0x000B), 0x00020000)
+        registers.write(0x000B, 0)
+        self.assertEqual(registers.read(0x000B), 0)
+        self.assertEqual(registers.read(0x000A), 0)
+
+    def test_resets(self):
+        self.macro.run(self.stream(self.groups[:2]))
+        self.assertEqual(self.macro.read(M.TRIG_COUNT), 2)
+
+        # Keep the counts through a core reset that drops an event in flight
+        for word in self.stream(self.groups[:1])[:100]:
+            self.macro.clock(word)
+        self.macro.clock(core_reset=True)
+        self.assertEqual(self.macro.run([]), [])
+        self.assertEqual(self.macro.read(M.TRIG_COUNT), 2)
+
+        # Clear them with a register port reset
+        self.macro.register_reset()
+        self.assertEqual([self.macro.read(M.TRIG_COUNT + k) for k in range(4)], [0, 0, 0, 0])
+
+
 class EmptySlotTest(unittest.TestCase):
 
     def test_empty_slots_have_no_effect(self):
