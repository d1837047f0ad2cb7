diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -20,7 +20,8 @@
 4 LSB), the CIC with a direct convolution by four 256-sample boxcars and
 with the recursion of the specification, and the vectorised NCO with a
 sample-by-sample loop. It also holds the near-full boundaries of each
-headroom, the edge of a step down after a near-full sample, and the
+headroom, the edge of a step down after a near-full sample, the cycles
+that ``adc_blank`` is high with ``GAIN.settle`` at 0 and at 1, and the
 lane-count budgets below. It exits with 1 on any failure. ``gen_cases.py``
 exits with 1 when a case has no blanked bin, no frame free of blanking, or
 more than a quarter of its bins blanked. The three cases together take
diff -ruN a/model/buea_model.py b/model/buea_model.py
--- a/model/buea_model.py
+++ b/model/buea_model.py
@@ -528,15 +528,16 @@
 
 
 class GainSettings:
-    def __init__(self, hold=0x10, decay=0x14, enable=1, headroom=0):
+    def __init__(self, hold=0x10, decay=0x14, enable=1, headroom=0, settle=0):
         self.hold = hold
         self.decay = decay
         self.enable = enable
         self.headroom = headroom
+        self.settle = settle
 
     @classmethod
     def from_word(cls, word):
-        return cls(word & 0xFF, (word >> 8) & 0x1F, (word >> 16) & 1, (word >> 20) & 3)
+        return cls(word & 0xFF, (word >> 8) & 0x1F, (word >> 16) & 1, (word >> 20) & 3, (word >> 24) & 1)
 
 
 class GainLoop:
@@ -549,6 +550,7 @@
         self.ovr_port = 0
         self.atten_state = 0
         self.atten_changed = 0
+        self.blank_settle = 0
         self.hold_count = 0
         self.quiet_count = 0
         self.adc_atten = 0
@@ -584,7 +586,8 @@
             quiet_next = self.quiet_count + 1
 
         self.adc_atten = self.atten_state
-        self.adc_blank = self.atten_changed
+        self.adc_blank = int(self.atten_changed or (settings.settle and self.blank_settle))
+        self.blank_settle = self.atten_changed
         self.atten_changed = int(atten_next != self.atten_state)
         self.atten_state = atten_next
         self.hold_count = hold_next
@@ -771,6 +774,22 @@
         check(f"decay h={headroom} x={sample}", trace[2] == 1 and down_edge == expected,
               f"down at {down_edge}, expected {expected}")
 
+    # settle: the cycle after each change is blanked too, and a run of
+    # changes stays blanked throughout
+    for settle in (0, 1):
+        loop = GainLoop()
+        settings = GainSettings(hold=1, decay=0, settle=settle)
+        # overrange at edges 0 to 2 and 10; decay 0 steps down at every quiet edge
+        blanks = [loop.edge(0, int(edge in (0, 1, 2, 10)), settings)[1] for edge in range(20)]
+        blanked = [edge for edge, blank in enumerate(blanks) if blank]
+        # changes show at 2 to 4 (up), 5 to 7 (down), 12 (up) and 13 (down)
+        expected = list(range(2, 8)) + [12, 13]
+        if settle:
+            expected = list(range(2, 9)) + [12, 13, 14]
+        check(f"blank settle={settle}", blanked == expected, f"blanked {blanked}, expected {expected}")
+    check("settle from GAIN", GainSettings.from_word(0x01011410).settle == 1
+          and GainSettings.from_word(0x00311FFF).settle == 0)
+
     # lane-count budgets over the accepted range of LANES
     for lanes in range(3, 9):
         budget = lane_budgets(lanes)
