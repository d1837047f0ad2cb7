diff --git a/model/README.rst b/model/README.rst
index 3dd7584..7541cf4 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -18,7 +18,9 @@ Running
 The self-test compares both FFTs with NumPy's FFT (scaled by 1/N, within
 4 LSB), the CIC with a direct convolution by four 256-sample boxcars and
 with the recursion of the specification, and the vectorised NCO with a
-sample-by-sample loop. It exits with 1 on any failure. ``gen_cases.py``
+sample-by-sample loop. It also holds the near-full boundaries of each
+headroom and the edge of a step down after a near-full sample. It exits
+with 1 on any failure. ``gen_cases.py``
 exits with 1 when a case has no blanked bin, no frame free of blanking, or
 more than a quarter of its bins blanked. Both cases together take about two
 seconds.
@@ -46,6 +48,10 @@ power, settings)``                    ``power`` (256 words) updated in place
 ``fft16(samples)``                    16 bins in output order
 ``run_chain(adc, pulses, settings,    per lane, the expected words with the last flag
 lanes)``                              in bit 32
+``near_full(sample, headroom)``       whether a sample holds the gain loop
+``GainLoop.edge(data, ovr, settings)`` ``adc_atten`` and ``adc_blank`` after one
+                                      ``clk_smp`` edge, from the pins and the working
+                                      ``GAIN`` (``GainSettings``)
 ===================================== =================================================
 
 The butterflies for ``k = 0`` and ``k = N/4`` saturate their results to the
diff --git a/model/buea_model.py b/model/buea_model.py
index 104d16a..4fbbb4f 100644
--- a/model/buea_model.py
+++ b/model/buea_model.py
@@ -504,6 +504,82 @@ def run_chain(adc, pps_edges, settings, lanes, keep_trace=False):
     return results
 
 
+# GAIN LOOP
+def near_full(sample, headroom):
+    """A sample that does not fit in 14 - headroom signed bits."""
+    if headroom == 0:
+        return False
+    limit = 1 << (13 - headroom)
+    return sample >= limit or sample < -limit
+
+
+class GainSettings:
+    def __init__(self, hold=0x10, decay=0x14, enable=1, headroom=0):
+        self.hold = hold
+        self.decay = decay
+        self.enable = enable
+        self.headroom = headroom
+
+    @classmethod
+    def from_word(cls, word):
+        return cls(word & 0xFF, (word >> 8) & 0x1F, (word >> 16) & 1, (word >> 20) & 3)
+
+
+class GainLoop:
+    """The gain loop at clk_smp edges, from the port registers to adc_atten
+    and adc_blank. edge() takes the pins and the working settings that hold
+    in the cycle before the edge, and returns the outputs after it."""
+
+    def __init__(self):
+        self.data_port = 0
+        self.ovr_port = 0
+        self.atten_state = 0
+        self.atten_changed = 0
+        self.hold_count = 0
+        self.quiet_count = 0
+        self.adc_atten = 0
+        self.adc_blank = 0
+
+    def edge(self, adc_data, adc_ovr, settings):
+        limit = (1 << settings.decay) - 1
+        full = near_full(self.data_port, settings.headroom)
+        step_up = self.ovr_port and self.atten_state != 31 and self.hold_count == 0
+        step_down = (not self.ovr_port and not full and self.quiet_count >= limit
+                     and self.atten_state != 0)
+        if not settings.enable:
+            atten_next = 0
+        elif step_up:
+            atten_next = self.atten_state + 1
+        elif step_down:
+            atten_next = self.atten_state - 1
+        else:
+            atten_next = self.atten_state
+
+        if not settings.enable:
+            hold_next = 0
+        elif step_up and settings.hold != 0:
+            hold_next = settings.hold - 1
+        elif self.hold_count != 0:
+            hold_next = self.hold_count - 1
+        else:
+            hold_next = 0
+
+        if not settings.enable or self.ovr_port or full or self.quiet_count >= limit:
+            quiet_next = 0
+        else:
+            quiet_next = self.quiet_count + 1
+
+        self.adc_atten = self.atten_state
+        self.adc_blank = self.atten_changed
+        self.atten_changed = int(atten_next != self.atten_state)
+        self.atten_state = atten_next
+        self.hold_count = hold_next
+        self.quiet_count = quiet_next
+        self.data_port = adc_data
+        self.ovr_port = int(bool(adc_ovr))
+        return self.adc_atten, self.adc_blank
+
+
 # SELF-TEST
 def selftest(seed=1):
     rng = np.random.default_rng(seed)
@@ -555,13 +631,41 @@ def selftest(seed=1):
         frequency, phase = nco_state(start_freq, rate, 3000)
         check(f"nco {start_freq:08x}", [(int(f), int(p)) for f, p in zip(frequency, phase)] == states)
 
+    # near-full boundaries from the specification's headroom table
+    for headroom, outside, inside in ((1, (4096, -4097), (4095, -4096)),
+                                      (2, (2048, -2049), (2047, -2048)),
+                                      (3, (1024, -1025), (1023, -1024))):
+        check(f"near full h={headroom}",
+              all(near_full(x, headroom) for x in outside)
+              and not any(near_full(x, headroom) for x in inside))
+    check("near full h=0", not near_full(8191, 0) and not near_full(-8192, 0))
+
+    # decay timing: one overrange, then a near-full sample at the limit
+    for headroom, sample, steps in ((0, 4096, True), (1, 4096, False), (1, 4095, True),
+                                    (1, -4097, False), (1, -4096, True)):
+        loop = GainLoop()
+        settings = GainSettings(hold=1, decay=3, headroom=headroom)
+        # edge 0 takes the overrange, edge 1 steps and restarts the count,
+        # edge 2 shows the step
+        trace = [loop.edge(0, 1 if edge == 0 else 0, settings)[0] for edge in range(3)]
+        down_edge = None
+        for edge in range(3, 40):
+            atten, _ = loop.edge(sample if edge == 8 else 0, 0, settings)
+            if atten == 0 and down_edge is None:
+                down_edge = edge
+        # the step is due at edge 1 + 8 and shows at 10; the sample taken at
+        # edge 8 arrives at the limit, and a near-full one moves both by 8
+        expected = 10 if steps else 18
+        check(f"decay h={headroom} x={sample}", trace[2] == 1 and down_edge == expected,
+              f"down at {down_edge}, expected {expected}")
+
     print(f"selftest: {passed} passed, {failed} failed")
     return failed == 0
 
 
 def main():
     parser = argparse.ArgumentParser(description="Buea-CRX reference model")
-    parser.add_argument("--selftest", action="store_true", help="check the FFTs, CIC and NCO")
+    parser.add_argument("--selftest", action="store_true", help="check the FFTs, CIC, NCO and gain loop")
     arguments = parser.parse_args()
     if arguments.selftest:
         return 0 if selftest() else 1
