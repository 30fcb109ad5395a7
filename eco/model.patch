--- a/model/commands.py
+++ b/model/commands.py
@@ -11,6 +11,10 @@
 
 REPORT_CELL = 0x1
 
+# A cell report with this RSRP (no cell detected) or a higher cell id is dropped.
+RSRP_NOT_DETECTED = -2048
+PCI_MAX = 1007
+
 REG_PCMAX = 0
 REG_G_FULL = 1
 REG_FILT_A = 2
--- a/model/srstx_model.py
+++ b/model/srstx_model.py
@@ -161,8 +161,11 @@
     def report(self, word):
         if bits(word, 63, 60) != commands.REPORT_CELL:
             return
-        self._tracker.report(bits(word, 57, 48), signed(bits(word, 43, 32), 12),
-                             signed(bits(word, 19, 0), 20), self._globals["filt_a"])
+        pci = bits(word, 57, 48)
+        rsrp = signed(bits(word, 43, 32), 12)
+        if rsrp == commands.RSRP_NOT_DETECTED or pci > commands.PCI_MAX:
+            return
+        self._tracker.report(pci, rsrp, signed(bits(word, 19, 0), 20), self._globals["filt_a"])
 
     # symbol generation
 
--- a/model/tests/test_tracker.py
+++ b/model/tests/test_tracker.py
@@ -102,6 +102,55 @@
         self.assertEqual([model.cell_state(slot).rsrp_valid for slot in (4, 9, 12)], [True, False, False])
 
 
+class DroppedReportTest(unittest.TestCase):
+
+    def test_not_detected_dropped(self):
+        model = tracked(2, 300, 40)
+        model.report(commands.report_word(300, -1200, 640))
+        swaps(model, 3)
+        before = model.cell_state(2)
+        model.report(commands.report_word(300, -2048, 9000))
+        self.assertEqual(model.cell_state(2), before)
+        self.assertEqual(model.cell_age(2), 3)
+
+        # one step above the code is a report like any other
+        model.report(commands.report_word(300, -2047, 9000))
+        cell = model.cell_state(2)
+        self.assertEqual((cell.offset, cell.last_slot, len(cell.history)), (9000, 3, 2))
+        self.assertEqual(cell.rsrp_filtered, -19200 + ((128 * (-32752 + 19200)) >> 8))
+
+    def test_cell_ids_above_1007_dropped(self):
+        model = SrstxModel()
+        for slot, pci in ((0, 1007), (1, 1008), (2, 1023)):
+            model.command(commands.cell_write(slot, 1, pci, 10))
+        for pci in (1008, 1023, 1007):
+            model.report(commands.report_word(pci, -1000, 77))
+        self.assertEqual([model.cell_state(slot).rsrp_valid for slot in range(3)], [True, False, False])
+        self.assertEqual(model.cell_state(0).pathloss, 40 + 1000)
+        self.assertEqual(model.cell_state(1), tracker.CellState(enable=True, pci=1008, ref_power=10))
+        self.assertEqual(model.cell_state(2), tracker.CellState(enable=True, pci=1023, ref_power=10))
+
+    def test_code_on_another_type(self):
+        model = tracked(0, 100, 0)
+        before = model.cell_state(0)
+        for kind in (0, 2, 15):
+            model.report(commands.report_word(100, -2048, 5, kind=kind))
+            model.report(commands.report_word(1023, -2048, 5, kind=kind))
+        self.assertEqual(model.cell_state(0), before)
+
+    def test_raw_words_with_unused_bits(self):
+        model = SrstxModel()
+        model.command(commands.cell_write(0, 1, 1007, 0))
+        model.command(commands.cell_write(1, 1, 1008, 0))
+        for word in (0x1FF0_F800_FFFF_FFFF, 0x1FF0_F7FF_0000_0001, 0x1FEF_F800_0000_0001):
+            model.report(word)
+        self.assertEqual([model.cell_state(slot).rsrp_valid for slot in range(2)], [False, False])
+        model.report(0x1FEF_F801_FFFF_FFFF)
+        cell = model.cell_state(0)
+        self.assertEqual((cell.rsrp_valid, cell.rsrp_filtered, cell.offset), (True, -2047 * 16, -1))
+        self.assertFalse(model.cell_state(1).rsrp_valid)
+
+
 class DriftTest(unittest.TestCase):
 
     def test_empty_history(self):
