--- a/model/words.py
+++ b/model/words.py
@@ -13,7 +13,7 @@
 # Register map
 # ----------------------------------------------------------------------------
 
-ID_VALUE = 0x50524401
+ID_VALUE = 0x50524402
 
 REG_ID = 0x000
 REG_CTRL = 0x004
@@ -54,6 +54,10 @@
 STATUS_PENDING = 4
 STATUS_EPOCH = 5
 
+IRQ_OVERFLOW = 0
+IRQ_JOIN = 1
+IRQ_COPY_DONE = 2
+
 
 # Bits that hold a field. Other bits of a register read 0.
 REGISTER_MASKS = {
@@ -66,7 +70,7 @@
     REG_PUCCH_HOP1: 0x00FFFFFF,
     REG_PRACH_ROT:  0x00007F7F,
     REG_PRACH_MIN:  0x0000FFFF,
-    REG_IRQ_ENABLE: 0x00000003,
+    REG_IRQ_ENABLE: 0x00000007,
     REG_BANK_ADDR:  0x000000FF,
     REG_BANK_LO:    0xFFFFFFFF,
 }
--- a/model/prd_model.py
+++ b/model/prd_model.py
@@ -66,6 +66,18 @@
   bits 4 and 5 from the pending set and the epoch at the moment of the
   read, and bits 1 to 3 as 0. The hardware copies the status back to
   apb_clk with some delay, so the cases never read STATUS.
+* Copy done. Every COMMIT that is not refused sets IRQ_STATUS bit 2 as its
+  copy lands, which in the model is at once, so no image is ever left
+  waiting. The copies that follow a reset set nothing. Operations never
+  meet in the model, so the rule that a set wins over a clearing write in
+  the same cycle is left to the testbench. ``irq`` is the OR of the status
+  bits, each ANDed with its enable.
+* Resets. ``reset(apb=..., clk=...)`` asserts either reset or both, and
+  ``release_clk()`` ends rst_n. apb_rst_n clears every register and the
+  committed image, whose cleared copy is then pending. rst_n clears the
+  active copy, the epoch and every partial sum, STATUS reads 0 and COMMIT
+  and BANK_HI are refused with apb_slverr until the release, which sends
+  the committed image again. The bank keeps its words through both resets.
 * Bank. A root or base sequence that reaches past word 255 wraps to word 0.
   Reading a word that was never written is an error of the case. A bank
   write into a word that the active configuration uses is listed in
@@ -428,8 +440,10 @@
 
         # configuration in time, with the copy that follows reset pending
         self.active = Config.from_registers({})
+        self.committed = self.active
         self.pending = self.active
         self.pending_new = True
+        self.clk_up = True
         self.epoch = 0
         self.since_activation = None
         self.activations = []
@@ -465,11 +479,18 @@
             raise ValueError("unknown APB operation %d" % op.op)
 
     def write(self, address, data):
+        """Write a register. Returns True where the write ends with apb_slverr."""
         address &= 0xFFC
+        if not self.clk_up and (address == words.REG_BANK_HI
+                                or (address == words.REG_COMMIT and data & 1)):
+            return True
         if address == words.REG_COMMIT:
             if data & 1:
-                self.pending = Config.from_registers(self.registers)
+                self.committed = Config.from_registers(self.registers)
+                self.pending = self.committed
                 self.pending_new = True
+                self.registers[words.REG_IRQ_STATUS] = (self.registers.get(words.REG_IRQ_STATUS, 0)
+                                                        | 1 << words.IRQ_COPY_DONE)
         elif address == words.REG_BANK_HI:
             word_address = self.registers.get(words.REG_BANK_ADDR, 0)
             if self.active.enable and word_address in self.active.bank_words_used():
@@ -483,16 +504,56 @@
             self.registers[address] = self.registers.get(address, 0) & ~data
         elif address in words.REGISTER_MASKS:
             self.registers[address] = data & words.REGISTER_MASKS[address]
+        return False
 
     def read(self, address):
         address &= 0xFFC
         if address == words.REG_ID:
             return words.ID_VALUE
         if address == words.REG_STATUS:
-            return ((1 << words.STATUS_CLK_UP) | (int(self.pending_new) << words.STATUS_PENDING)
+            return ((int(self.clk_up) << words.STATUS_CLK_UP)
+                    | (int(self.pending_new) << words.STATUS_PENDING)
                     | (self.epoch << words.STATUS_EPOCH))
         return self.registers.get(address, 0)
 
+    @property
+    def irq(self):
+        return bool(self.registers.get(words.REG_IRQ_STATUS, 0)
+                    & self.registers.get(words.REG_IRQ_ENABLE, 0))
+
+    # ------------------------------------------------------------------------
+    # Resets
+    # ------------------------------------------------------------------------
+
+    def reset(self, apb=False, clk=False):
+        """Assert apb_rst_n, rst_n or both between operations.
+
+        apb_rst_n is released at once. rst_n holds the clk side until
+        release_clk().
+        """
+        if clk:
+            self.active = Config.from_registers({})
+            self.pending_new = False
+            self.epoch = 0
+            self.since_activation = None
+            self.symbol = None
+            self.group = None
+            self.disarm()
+            self.clk_up = False
+        if apb:
+            self.registers = {}
+            self.committed = Config.from_registers({})
+            if self.clk_up:
+                self.pending = self.committed
+                self.pending_new = True
+
+    def release_clk(self):
+        """End rst_n. The committed image is copied again and sets nothing."""
+        if not self.clk_up:
+            self.clk_up = True
+            self.pending = self.committed
+            self.pending_new = True
+
     # ------------------------------------------------------------------------
     # Sample ingest
     # ------------------------------------------------------------------------
@@ -508,6 +569,8 @@
                                 % (self.count, error))
 
     def beat(self, beat):
+        if not self.clk_up:
+            raise ValueError("a beat is sent during rst_n, when smp_ready is low")
         if beat.first:
             if self.symbol is not None and not self.symbol["complete"]:
                 self.disarm()
--- /dev/null
+++ b/tests/test_model_copy_done.py
@@ -0,0 +1,207 @@
+#!/usr/bin/env python3
+# ============================================================================
+# test_model_copy_done.py: checks of copy_done and the ID in the model
+# ============================================================================
+"""Tests of IRQ_STATUS bit 2. Run with pytest, or as a script where pytest is absent."""
+
+import os
+import sys
+
+ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
+sys.path.insert(0, ROOT)
+
+from model import words                                          # noqa: E402
+from model.prd_model import Detector, run                         # noqa: E402
+from model.words import parse_apb, parse_beat                      # noqa: E402
+
+COPY_DONE = 1 << words.IRQ_COPY_DONE
+CASES = os.path.join(ROOT, "tests", "cases")
+
+
+def irq_status(detector):
+    return detector.read(words.REG_IRQ_STATUS)
+
+
+def read_case(name):
+    folder = os.path.join(CASES, name)
+    with open(os.path.join(folder, "beats.hex")) as handle:
+        beats = [parse_beat(line.strip()) for line in handle if line.strip()]
+    with open(os.path.join(folder, "apb.hex")) as handle:
+        ops = [parse_apb(line.strip()) for line in handle if line.strip()]
+    return beats, ops
+
+
+# ============================================================================
+# Registers
+# ============================================================================
+
+def test_id_and_reset_values():
+    detector = Detector()
+    assert words.ID_VALUE == 0x50524402
+    assert detector.read(words.REG_ID) == 0x50524402
+    assert detector.read(words.REG_ID) & 0xFF == 0x02
+    detector.write(words.REG_ID, 0x12345678)
+    assert detector.read(words.REG_ID) == 0x50524402
+    assert irq_status(detector) == 0
+    assert detector.read(words.REG_IRQ_ENABLE) == 0
+    assert not detector.irq
+
+
+def test_enable_holds_three_bits():
+    detector = Detector()
+    detector.write(words.REG_IRQ_ENABLE, 0xFFFFFFFF)
+    assert detector.read(words.REG_IRQ_ENABLE) == 0x7
+    detector.write(words.REG_IRQ_ENABLE, 0xA5A5A5A5)
+    assert detector.read(words.REG_IRQ_ENABLE) == 0x5
+    detector.write(words.REG_IRQ_ENABLE, 0)
+    assert detector.read(words.REG_IRQ_ENABLE) == 0
+
+
+def test_commit_sets_copy_done():
+    detector = Detector()
+    detector.write(words.REG_COMMIT, 0)
+    assert irq_status(detector) == 0
+    assert detector.write(words.REG_COMMIT, 1) is False
+    assert irq_status(detector) == COPY_DONE
+    assert detector.read(words.REG_COMMIT) == 0
+
+
+def test_w1c_clears_only_bit_two():
+    detector = Detector()
+    detector.write(words.REG_COMMIT, 1)
+    detector.write(words.REG_IRQ_STATUS, 0)
+    assert irq_status(detector) == COPY_DONE
+    detector.write(words.REG_IRQ_STATUS, 0x3)
+    assert irq_status(detector) == COPY_DONE
+    detector.write(words.REG_IRQ_STATUS, COPY_DONE)
+    assert irq_status(detector) == 0
+    detector.write(words.REG_COMMIT, 1)
+    detector.write(words.REG_IRQ_STATUS, 0xFFFFFFFF)
+    assert irq_status(detector) == 0
+
+
+def test_enable_gates_irq():
+    detector = Detector()
+    detector.write(words.REG_COMMIT, 1)
+    assert not detector.irq
+    detector.write(words.REG_IRQ_ENABLE, 0x3)
+    assert not detector.irq
+    detector.write(words.REG_IRQ_ENABLE, COPY_DONE)
+    assert detector.irq
+    detector.write(words.REG_IRQ_STATUS, COPY_DONE)
+    assert not detector.irq
+
+
+def test_back_to_back_commits_set_once_each():
+    detector = Detector()
+    sets = 0
+    for _ in range(3):
+        detector.write(words.REG_COMMIT, 1)
+        if irq_status(detector) & COPY_DONE:
+            sets += 1
+            detector.write(words.REG_IRQ_STATUS, COPY_DONE)
+    assert sets == 3
+    assert irq_status(detector) == 0
+
+
+# ============================================================================
+# Resets
+# ============================================================================
+
+def test_reset_copies_set_nothing():
+    for apb, clk in ((True, False), (False, True), (True, True)):
+        detector = Detector()
+        detector.write(words.REG_CTRL, 1)
+        detector.write(words.REG_COMMIT, 1)
+        detector.write(words.REG_IRQ_STATUS, COPY_DONE)
+        detector.write(words.REG_IRQ_ENABLE, 0x7)
+        detector.reset(apb=apb, clk=clk)
+        assert irq_status(detector) == 0, (apb, clk)
+        detector.release_clk()
+        assert irq_status(detector) == 0, (apb, clk)
+        assert detector.read(words.REG_IRQ_ENABLE) == (0 if apb else 0x7), (apb, clk)
+        assert detector.read(words.REG_ID) == words.ID_VALUE
+        assert detector.read(words.REG_STATUS) == 0x11, (apb, clk)
+        assert detector.pending.enable == (not apb), (apb, clk)
+        assert not detector.irq
+
+
+def test_apb_reset_clears_copy_done_and_rst_n_keeps_it():
+    detector = Detector()
+    detector.write(words.REG_COMMIT, 1)
+    detector.reset(clk=True)
+    detector.release_clk()
+    assert irq_status(detector) == COPY_DONE
+    detector.reset(apb=True)
+    assert irq_status(detector) == 0
+
+
+def test_commit_refused_during_rst_n_sets_nothing():
+    detector = Detector()
+    detector.write(words.REG_BANK_ADDR, 7)
+    detector.reset(clk=True)
+    assert detector.read(words.REG_STATUS) == 0
+    assert detector.write(words.REG_COMMIT, 1) is True
+    assert detector.write(words.REG_COMMIT, 0) is False
+    assert detector.write(words.REG_BANK_HI, 0x1234) is True
+    assert detector.read(words.REG_BANK_ADDR) == 7 and detector.bank[7] is None
+    assert irq_status(detector) == 0
+    detector.write(words.REG_IRQ_ENABLE, 0x7)
+    detector.release_clk()
+    assert detector.read(words.REG_STATUS) == 0x11
+    assert irq_status(detector) == 0 and not detector.irq
+    assert detector.write(words.REG_COMMIT, 1) is False
+    assert irq_status(detector) == COPY_DONE and detector.irq
+
+
+def test_rst_n_sends_the_committed_image_again():
+    detector = Detector()
+    detector.write(words.REG_CTRL, 1)
+    detector.write(words.REG_COMMIT, 1)
+    detector.beat(words.Beat(1, 3, 0, 0, 1))
+    assert detector.active.enable and detector.epoch == 1
+    detector.write(words.REG_CTRL, 0)
+    detector.reset(clk=True)
+    assert not detector.active.enable and detector.epoch == 0
+    try:
+        detector.beat(words.Beat(1, 3, 0, 0, 1))
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("a beat during rst_n was taken")
+    detector.release_clk()
+    detector.beat(words.Beat(1, 3, 0, 0, 1))
+    assert detector.active.enable and detector.epoch == 1
+
+
+# ============================================================================
+# Cases
+# ============================================================================
+
+def test_cases_end_with_copy_done_set():
+    for name in ("prach", "pucch", "config", "workload"):
+        beats, ops = read_case(name)
+        commits = sum(op.op == words.OP_COMMIT for op in ops)
+        assert commits > 0, name
+        detector = run(beats, ops)
+        assert irq_status(detector) == COPY_DONE, name
+        assert not detector.irq, name
+
+
+# ============================================================================
+# Plain runner
+# ============================================================================
+
+if __name__ == "__main__":
+    passed = failed = 0
+    for name, function in sorted(globals().items()):
+        if name.startswith("test_") and callable(function):
+            try:
+                function()
+                passed += 1
+                print("PASS", name)
+            except Exception as error:               # report and go on
+                failed += 1
+                print("FAIL", name, repr(error))
+    print("%d passed, %d failed" % (passed, failed))
+    sys.exit(1 if failed else 0)
