--- a/model/rtf_model.py
+++ b/model/rtf_model.py
@@ -382,14 +382,27 @@
 
     # Memory test
 
-    def start_bist(self, core_idle=True):
-        """Request a BIST; it runs to completion at once or is dropped."""
-        if not core_idle:
+    def start_bist(self, core_idle=True, finish=True):
+        """Request a BIST; it is dropped, or runs to completion at once unless finish is False."""
+        if not core_idle or self.state == STATE_BIST:
             self.bist_rejected = True
             return False
 
-        # Run the march and record the first failure
+        # Clear the flags and the set, and hold the streams
         self.bist_rejected = False
+        self.bist_done = False
+        self.bist_fail = False
+        self._empty_set()
+        self.layout.clear_banks()
+        self.state = STATE_BIST
+        if finish:
+            self.finish_bist()
+        return True
+
+    def finish_bist(self):
+        """End the running BIST and record the first failure."""
+        if self.state != STATE_BIST:
+            raise ProtocolError("no BIST runs")
         failing = 0
         first_bank = 0
         first_address = 0
@@ -402,11 +415,7 @@
         self.bist_result = failing | (first_bank << 8) | (first_address << 16)
         self.bist_fail = failing != 0
         self.bist_done = True
-
-        # Leave the set empty
-        self._empty_set()
-        self.layout.clear_banks()
-        return True
+        self.state = STATE_EMPTY
 
     # Register block
 
@@ -437,7 +446,7 @@
             "ID": ID_VALUE,
             "CONTROL": 0,
             "STATUS": self.status_word(),
-            "BIST_RESULT": self.bist_result,
+            "BIST_RESULT": self.bist_result if self.bist_done else 0,
             "BUILD_COUNT": self.build_count,
             "PROBE_BEATS": self.probe_beats,
             "MASK_BEATS": self.mask_beats,
--- a/model/test_rtf_model.py
+++ b/model/test_rtf_model.py
@@ -444,6 +444,41 @@
         self.assertEqual(self.read(model, "BIST_RESULT")[0], 1 << 5 | 6 << 8 | 0x9C << 16)
         say("bank fault in partition 5 bank 6 address 0x9C: fail, BIST_RESULT 0x009C0620")
 
+    def test_bist_result_follows_done(self):
+        model = rtf.Filter()
+        model.bank_fault = (4, 3, 150, 9)
+        word = 1 << 4 | 3 << 8 | 150 << 16
+        model.write(rtf.REGISTERS["CONTROL"], rtf.CONTROL_BIST_START)
+        self.assertEqual(self.read(model, "BIST_RESULT"), (word, rtf.OKAY))
+        say(f"failing test: BIST_RESULT {word:#010x}")
+
+        # Start the next test and ask for another while it runs
+        self.assertTrue(model.start_bist(finish=False))
+        self.assertEqual(self.read(model, "STATUS")[0], rtf.STATE_BIST | 1 << 3)
+        self.assertEqual(self.read(model, "BIST_RESULT"), (0, rtf.OKAY))
+        model.write(rtf.REGISTERS["CONTROL"], rtf.CONTROL_BIST_START)
+        self.assertEqual(self.read(model, "STATUS")[0], rtf.STATE_BIST | 1 << 3 | 1 << 6)
+        self.assertEqual(self.read(model, "BIST_RESULT"), (0, rtf.OKAY))
+        say("while a test runs: bist_done 0 and BIST_RESULT 0, a second start dropped")
+
+        # Keep the finished word over a dropped start
+        model.finish_bist()
+        self.assertEqual(self.read(model, "STATUS")[0], 1 << 4 | 1 << 5 | 1 << 6)
+        self.assertEqual(self.read(model, "BIST_RESULT"), (word, rtf.OKAY))
+        model.write(rtf.REGISTERS["CONTROL"], rtf.CONTROL_BIST_START, core_idle=False)
+        self.assertEqual(self.read(model, "STATUS")[0], 1 << 4 | 1 << 5 | 1 << 6)
+        self.assertEqual(self.read(model, "BIST_RESULT"), (word, rtf.OKAY))
+        say("finished test: word kept over a start dropped on a busy core")
+
+        # Reset the core while a test runs
+        model.start_bist(finish=False)
+        model.reset_core()
+        self.assertEqual(self.read(model, "STATUS"), (0, rtf.OKAY))
+        self.assertEqual(self.read(model, "BIST_RESULT"), (0, rtf.OKAY))
+        with self.assertRaises(rtf.ProtocolError):
+            model.finish_bist()
+        say("core reset during a test: STATUS and BIST_RESULT 0, no test left running")
+
 
 class VectorTests(unittest.TestCase):
     def test_format_round_trip(self):
