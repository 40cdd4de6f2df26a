diff --git a/model/carthage_model.py b/model/carthage_model.py
index 725aa72..cab0c55 100644
--- a/model/carthage_model.py
+++ b/model/carthage_model.py
@@ -166,7 +166,7 @@ def signed8(value):
 
 
 def sat5(value):
-    return max(-16, min(15, value))
+    return max(-15, min(15, value))
 
 
 _metric_cache = {}
diff --git a/model/make_cases.py b/model/make_cases.py
index 4c7007a..e57199a 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -186,15 +186,20 @@ class Case:
 
     def frame(self, modulation, rate=0, length=2, beam=0, pilots=False, spread=False, dummy=False,
               superframe=False, stop_after=None, end_line=None, end_parity=None, actions=None, extra_lines=None,
-              reserved=0):
-        """Write one PL frame. actions maps a beat number of the frame to a callable run before that beat."""
+              reserved=0, scale=None):
+        """Write one PL frame. actions maps a beat number of the frame to a callable run before that beat.
+
+        scale is the amplitude against the nominal constellation, drawn at random when not given.
+        """
         descriptor = descriptor_of(modulation, rate, length, beam, pilots, spread, dummy, reserved)
         fields = model.descriptor_fields(descriptor)
         if fields["length"] == 3 or fields["modulation"] > 4:
             symbols = [self.random_symbol() for _ in range(stop_after)]
             labels = None
         else:
-            symbols, labels = self.frame_symbols(descriptor, self.rng.uniform(0.92, 1.04))
+            if scale is None:
+                scale = self.rng.uniform(0.92, 1.04)
+            symbols, labels = self.frame_symbols(descriptor, scale)
         if stop_after is not None:
             symbols = symbols[:stop_after]
         actions = dict(actions or {})
@@ -347,7 +352,10 @@ def short_frames():
     case = Case("short_frames", 102, [
         "One short frame of each modulation (pi/2-BPSK, QPSK, 8PSK, 16APSK, 32APSK), the 8PSK one with "
         "pilots, separated by gaps of odd and even length so that frames end on both clk_div4 phases. "
-        "The QPSK and 32APSK frames have idle lines inside them. No frame comes near the overlap rule.",
+        "The first QPSK frame and the 32APSK frame have idle lines inside them. A sixth frame, a short "
+        "QPSK frame on a beam of its own, comes at 0.79 of the nominal amplitude with a total LLR shift "
+        "of 10. Before the clamp to the range -15 to 15, at least 100 of its LLRs lie in each of five "
+        "groups: below -16, at -16, at -15, at 15 and above 15. No frame comes near the overlap rule.",
     ])
     plan = [(0, 1, 12, []), (1, 3, 11, [4, 0]), (2, 2, 10, [2, 0, 1]), (3, 4, 9, [3, 1, 0, 2]), (4, 6, 9, [4, 2, 0, 1, 3])]
     for beam, (modulation, rate, shift, order) in enumerate(plan, start=1):
@@ -362,10 +370,32 @@ def short_frames():
         case.frame(modulation, rate=rate, beam=beam, pilots=(modulation == 2), actions=actions,
                    end_parity=parities[beam - 1])
         case.idle(2 * beam + 1)
+
+    # CLAMP FRAME
+    # The frame is sent weaker than the others, because at their amplitude no shift puts 100 LLRs at -15.
+    case.write_context(6, 5, case.gold_code())
+    case.write_modcod(1, 6, 5, [])
+    case.idle(3)
+    clamp = case.frame(1, rate=6, beam=6, scale=0.79, end_parity=0)
     case.close()
-    case.expected = {0: 5, 1: 0, 2: 0, 3: 0, 4: 0, 5: 0, 6: 0, 7: 0}
+    case.expected = {0: 6, 1: 0, 2: 0, 3: 0, 4: 0, 5: 0, 6: 0, 7: 0}
     case.checks.append(("frames do not end on both phases",
                         lambda result: {frame["last_line"] % 2 for frame in result["frames"]} == {0, 1}))
+
+    def clamp_values(result):
+        machine = model.Model(case.lines)
+        machine.run(payload=False)
+        frame = next((item for item in machine.frames if item["start_line"] == clamp["start"]), None)
+        if frame is None:
+            return False
+        shift = frame["context"][1] + frame["modcod"][0]
+        payload = model.payload_symbols(frame["symbols"], frame["shape"], frame["context"][2])
+        values = [metric >> shift for i_value, q_value in payload
+                  for metric in model.label_metrics(model.QPSK, 2, i_value, q_value)]
+        counts = [sum(value < -16 for value in values), values.count(-16), values.count(-15),
+                  values.count(15), sum(value > 15 for value in values)]
+        return min(counts) >= 100
+    case.checks.append(("the last QPSK frame has fewer than 100 LLRs in a group around the clamp", clamp_values))
     return case
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 036ad42..8e2cd58 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -94,7 +94,9 @@ def test_llr_signs_favour_bit_zero():
 
 def test_sat5_and_shift():
     assert model.sat5(100) == 15
-    assert model.sat5(-100) == -16
+    assert model.sat5(-100) == -15
+    assert model.sat5(-16) == -15
+    assert model.sat5(-15) == -15
     assert model.demap(1, 71, 71, 0, 11) == [142 ** 2 >> 11, 142 ** 2 >> 11]
 
 
