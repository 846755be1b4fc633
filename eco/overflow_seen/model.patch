--- a/model/rtf_model.py
+++ b/model/rtf_model.py
@@ -258,6 +258,7 @@
         self.members = frozenset()
         self.state = STATE_EMPTY
         self.overflow = False
+        self.overflow_sticky = False
         self.key_count = 0
         self.bounds = None
         self.build_count = 0
@@ -324,6 +325,7 @@
         kept = sorted(set(raw[:KEY_LIMIT]))
         self.members = frozenset(kept)
         self.overflow = len(raw) > KEY_LIMIT
+        self.overflow_sticky = self.overflow_sticky or self.overflow
         self.key_count = len(kept)
         self.layout.load(kept)
         self.state = STATE_SEARCHABLE
@@ -428,6 +430,7 @@
             | int(self.bist_fail) << 5
             | int(self.bist_rejected) << 6
             | int(self.bounds is not None) << 7
+            | int(self.overflow or self.overflow_sticky) << 8
             | self.key_count << 16
         )
 
@@ -477,6 +480,9 @@
             self.probe_beats = 0
             self.mask_beats = 0
             self.probe_stalls = 0
+
+            # Set the sticky bit again at once while overflow holds
+            self.overflow_sticky = self.overflow
         if data & CONTROL_BIST_START:
             self.start_bist(core_idle)
         return OKAY
--- a/model/test_rtf_model.py
+++ b/model/test_rtf_model.py
@@ -479,6 +479,47 @@
             model.finish_bist()
         say("core reset during a test: STATUS and BIST_RESULT 0, no test left running")
 
+    def test_overflow_seen(self):
+        rng = random.Random(161)
+        model = rtf.Filter()
+        kept = rtf.random_keys(rng, 1024)
+        dropped = rtf.random_keys(rng, 8, exclude=kept)
+        small = rtf.random_keys(rng, 5, exclude=kept + dropped)
+        control = rtf.REGISTERS["CONTROL"]
+
+        def status():
+            word, response = self.read(model, "STATUS")
+            self.assertEqual(response, rtf.OKAY)
+            return word >> 8 & 1, word >> 2 & 1
+
+        # Set the bit with overflow and keep it over a build and a memory test
+        self.assertEqual(status(), (0, 0))
+        build_keys(model, kept + dropped)
+        self.assertEqual(status(), (1, 1))
+        build_keys(model, small)
+        self.assertEqual(status(), (1, 0))
+        self.assertTrue(model.start_bist())
+        self.assertEqual(status(), (1, 0))
+        say("overflow_seen: set with overflow, kept by the next build and by a memory test")
+
+        # Clear it with the counters
+        model.write(control, rtf.CONTROL_COUNTER_CLEAR)
+        self.assertEqual(status(), (0, 0))
+        say("overflow_seen: cleared by COUNTER_CLEAR once overflow is 0")
+
+        # Keep it over a clear while overflow holds
+        build_keys(model, kept + dropped)
+        model.write(control, rtf.CONTROL_COUNTER_CLEAR)
+        self.assertEqual(status(), (1, 1))
+        build_keys(model, small)
+        self.assertEqual(status(), (1, 0))
+        say("overflow_seen: a clear while overflow is 1 leaves it set after the next build")
+
+        # Clear it with a core reset
+        model.reset_core()
+        self.assertEqual(status(), (0, 0))
+        say("overflow_seen: cleared by a core reset")
+
 
 class VectorTests(unittest.TestCase):
     def test_format_round_trip(self):
