--- a/model/tic_model.py
+++ b/model/tic_model.py
@@ -305,6 +305,7 @@
 COEFFICIENT_ADDRESS = 0x20
 CONTROL, WINDOW, STEP_GAIN, THRESHOLD_LOW, THRESHOLD_HIGH = 0x01, 0x02, 0x03, 0x06, 0x07
 OBS_CENTRE, LOOP_DELAY, ALARM = 0x08, 0x09, 0x0A
+ALARM_MASK = 0x0F
 
 
 def window_fields(word):
@@ -571,6 +572,7 @@
             self.registers.update(registers)
         self.base = list(COEFFICIENT_RESET if coefficients is None else coefficients)
         self.alarm = 0
+        self.mask = 0
         self.phase = "idle"
         self.index = 0
         self.perturbation = 0
@@ -614,11 +616,14 @@
     def enabled(self):
         return bool(self.registers[CONTROL] & 1)
 
+    def unmasked(self):
+        return self.alarm & ~self.mask & 15
+
     def paused(self):
-        return self.enabled() and self.alarm != 0
+        return self.enabled() and self.unmasked() != 0
 
     def running(self):
-        return self.enabled() and self.alarm == 0 and self.phase != "idle"
+        return self.enabled() and self.unmasked() == 0 and self.phase != "idle"
 
     def status(self):
         word = int(self.map_valid) | (self.map_copy << 1)
@@ -634,6 +639,8 @@
             return 0x5410 | self.instance
         if address == ALARM:
             return self.alarm
+        if address == ALARM_MASK:
+            return self.mask
         if address == 0x0B:
             return self.status()
         if address == 0x0D:
@@ -736,25 +743,39 @@
                 self.changes = [0, 0, 0]
                 self.phase = "classify"
                 self.index = 0
-                if self.alarm == 0:
+                if self.unmasked() == 0:
                     self.begin(frame, "classify")
                 return True
             return False
         if address == ALARM:
-            was = self.alarm
+            was = self.unmasked()
             self.alarm &= ~value & 15
-            if was and not self.alarm and self.enabled() and self.phase != "idle":
+            if was and not self.unmasked() and self.enabled() and self.phase != "idle":
+                self.resume(frame)
+                return True
+            return False
+        if address == ALARM_MASK:
+            was = self.unmasked()
+            self.mask = value & 15
+            if was and not self.unmasked() and self.enabled() and self.phase != "idle":
                 self.resume(frame)
                 return True
+            if not was and self.unmasked():
+                return self.abandon(frame)
             return False
         if address in self.registers or address == 0x0C:
             self.registers[address] = value
         return False
 
     def raise_alarm(self, frame, bits):
-        was = self.alarm
+        was = self.unmasked()
         self.alarm |= bits & 15
-        if was or not self.alarm or not self.enabled() or self.phase == "idle":
+        if was or not self.unmasked():
+            return False
+        return self.abandon(frame)
+
+    def abandon(self, frame):
+        if not self.enabled() or self.phase == "idle":
             return False
         if self.phase == "minus":
             self.phase = "plus"
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -428,3 +428,19 @@
 
     corrected = [round(1024 * 65536 / (65536 + error)) for error in errors]
     assert image_power([1024] * 4) > 100 * max(image_power(corrected), 1)
+
+
+def test_masked_alarm_sets_its_bit_and_leaves_the_engine_running():
+    engine = model.Engine(registers={model.CONTROL: 1, model.LOOP_DELAY: 16})
+    engine.phase = "plus"
+    engine.write(0, model.ALARM_MASK, 0xFFF4)
+    assert engine.register(model.ALARM_MASK) == 0x4
+    assert not engine.raise_alarm(1, 0x4)
+    assert engine.register(model.ALARM) == 0x4
+    assert engine.running() and not engine.paused()
+    assert engine.raise_alarm(2, 0x1)
+    assert engine.paused()
+    assert engine.write(3, model.ALARM_MASK, 0x5)
+    assert engine.running()
+    assert engine.write(4, model.ALARM_MASK, 0x0)
+    assert engine.paused() and engine.status() & 0x8
