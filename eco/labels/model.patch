diff --git a/model/carthage_model.py b/model/carthage_model.py
index 5aaaa5d..7af7d2f 100644
--- a/model/carthage_model.py
+++ b/model/carthage_model.py
@@ -46,15 +46,17 @@ BPSK_EVEN = [(71, 71), (-71, -71)]
 BPSK_ODD = [(-71, 71), (71, -71)]
 QPSK = [(71, 71), (71, -71), (-71, 71), (-71, -71)]
 PSK8 = [(71, 71), (100, 0), (-100, 0), (-71, -71), (0, 100), (71, -71), (-71, 71), (0, -100)]
+
+# Labels of EN 302 307-1, bit mapping into the 16APSK and 32APSK constellations.
 APSK16 = [
-    (97, 26), (71, 71), (-26, 97), (26, 97), (-71, -71), (-97, -26), (-71, 71), (-97, 26),
-    (22, -22), (-22, -22), (22, 22), (-22, 22), (-26, -97), (26, -97), (97, -26), (71, -71),
+    (71, 71), (71, -71), (-71, 71), (-71, -71), (97, 26), (97, -26), (-97, 26), (-97, -26),
+    (26, 97), (26, -97), (-26, 97), (-26, -97), (22, 22), (22, -22), (-22, 22), (-22, -22),
 ]
 APSK32 = [
-    (100, 0), (92, 38), (38, 92), (71, 71), (-92, 38), (-71, 71), (0, 100), (-38, 92),
-    (92, -38), (71, -71), (0, -100), (38, -92), (-100, 0), (-92, -38), (-38, -92), (-71, -71),
-    (52, 14), (38, 38), (-14, 52), (14, 52), (-38, -38), (-52, -14), (-38, 38), (-52, 14),
-    (13, -13), (-13, -13), (13, 13), (-13, 13), (-14, -52), (14, -52), (52, -14), (38, -38),
+    (38, 38), (14, 52), (38, -38), (14, -52), (-38, 38), (-14, 52), (-38, -38), (-14, -52),
+    (92, 38), (38, 92), (71, -71), (0, -100), (-71, 71), (0, 100), (-92, -38), (-38, -92),
+    (52, 14), (13, 13), (52, -14), (13, -13), (-52, 14), (-13, 13), (-52, -14), (-13, -13),
+    (100, 0), (71, 71), (92, -38), (38, -92), (-92, 38), (-38, 92), (-100, 0), (-71, -71),
 ]
 CONSTELLATIONS = [BPSK_EVEN, QPSK, PSK8, APSK16, APSK32]
 
diff --git a/model/make_cases.py b/model/make_cases.py
index 6642544..ede9cdf 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -146,7 +146,7 @@ class Case:
     def random_symbol(self):
         return (self.rng.randrange(-128, 128), self.rng.randrange(-128, 128))
 
-    def frame_symbols(self, descriptor, scale):
+    def frame_symbols(self, descriptor, scale, exact=()):
         fields = model.descriptor_fields(descriptor)
         shape = model.frame_shape(descriptor)
         header = [self.random_symbol() for _ in range(model.HEADER)]
@@ -155,16 +155,21 @@ class Case:
         modulation = fields["modulation"]
         bits = shape["bits"]
         labels = [self.rng.randrange(1 << bits) for _ in range(shape["payload"])]
+        labels[:len(exact)] = exact
+        copies = 2 if fields["spread"] else 1
         wire = []
         for k, label in enumerate(labels):
             if modulation == 0:
                 points = model.BPSK_EVEN if k % 2 == 0 else model.BPSK_ODD
             else:
                 points = model.CONSTELLATIONS[modulation]
-            copies = 2 if fields["spread"] else 1
             for _ in range(copies):
-                wire.append(self.noisy(points[label], scale))
+                if k < len(exact):
+                    wire.append(points[label])
+                else:
+                    wire.append(self.noisy(points[label], scale))
         group = model.SLOTS_PER_PILOT * model.SLOT
+        noiseless = copies * len(exact)
         body = []
         for position in range(0, len(wire), group):
             body.extend(wire[position:position + group])
@@ -179,17 +184,18 @@ class Case:
         for offset, (i_value, q_value) in enumerate(body):
             i_value, q_value = rotate(i_value, q_value, indices[offset])
             symbol = [clip8(i_value), clip8(q_value)]
-            if self.rng.random() < 0.002:
+            if offset >= noiseless and self.rng.random() < 0.002:
                 symbol[self.rng.randrange(2)] = self.rng.choice((-128, 127))
             scrambled.append(tuple(symbol))
         return header + scrambled, labels
 
     def frame(self, modulation, rate=0, length=2, beam=0, pilots=False, spread=False, dummy=False,
               superframe=False, stop_after=None, end_line=None, end_parity=None, actions=None, extra_lines=None,
-              reserved=0, scale=None):
+              reserved=0, scale=None, exact=()):
         """Write one PL frame. actions maps a beat number of the frame to a callable run before that beat.
 
-        scale is the amplitude against the nominal constellation, drawn at random when not given.
+        scale is the amplitude against the nominal constellation, drawn at random when not given. exact lists
+        the labels of the first payload symbols, which are sent at the nominal points without noise.
         """
         descriptor = descriptor_of(modulation, rate, length, beam, pilots, spread, dummy, reserved)
         fields = model.descriptor_fields(descriptor)
@@ -199,7 +205,7 @@ class Case:
         else:
             if scale is None:
                 scale = self.rng.uniform(0.92, 1.04)
-            symbols, labels = self.frame_symbols(descriptor, scale)
+            symbols, labels = self.frame_symbols(descriptor, scale, exact)
         if stop_after is not None:
             symbols = symbols[:stop_after]
         actions = dict(actions or {})
@@ -355,7 +361,13 @@ def short_frames():
         "The first QPSK frame and the 32APSK frame have idle lines inside them. A sixth frame, a short "
         "QPSK frame on a beam of its own, comes at 0.79 of the nominal amplitude with a total LLR shift "
         "of 10. Before the clamp to the range -15 to 15, at least 100 of its LLRs lie in each of five "
-        "groups: below -16, at -16, at -15, at 15 and above 15. No frame comes near the overlap rule.",
+        "groups: below -16, at -16, at -15, at 15 and above 15. A short 16APSK frame and a short 32APSK "
+        "frame follow on beam 0 with its reset context (format 0, shift 0, Gold code 0), with modcods 24 "
+        "and 32 at shift 6 and the identity column order. Each begins with every point of its "
+        "constellation once, in label order and without noise, so that its LLRs follow the labels of "
+        "EN 302 307-1 exactly. The 16APSK frame's payload symbol 0 is (71, 71), label 0000, whose LLR 3 "
+        "is +15 (east LLR 12,150, beat 607, bits 54:50). The 32APSK frame's payload symbol 24 is "
+        "(100, 0), label 11000, whose LLRs 0 and 1 are -15. No frame comes near the overlap rule.",
     ])
     plan = [(0, 1, 12, []), (1, 3, 11, [4, 0]), (2, 2, 10, [2, 0, 1]), (3, 4, 9, [3, 1, 0, 2]), (4, 6, 9, [4, 2, 0, 1, 3])]
     for beam, (modulation, rate, shift, order) in enumerate(plan, start=1):
@@ -377,8 +389,16 @@ def short_frames():
     case.write_modcod(1, 6, 5, [])
     case.idle(3)
     clamp = case.frame(1, rate=6, beam=6, scale=0.79, end_parity=0)
+
+    # STANDARD LABELS
+    case.write_modcod(3, 0, 6, [0, 1, 2, 3, 4])
+    case.write_modcod(4, 0, 6, [0, 1, 2, 3, 4])
+    case.idle(3)
+    apsk16 = case.frame(3, beam=0, exact=range(16), end_parity=1)
+    case.idle(4)
+    apsk32 = case.frame(4, beam=0, exact=range(32), end_parity=0)
     case.close()
-    case.expected = {0: 6, 1: 0, 2: 0, 3: 0, 4: 0, 5: 0, 6: 0, 7: 0}
+    case.expected = {0: 8, 1: 0, 2: 0, 3: 0, 4: 0, 5: 0, 6: 0, 7: 0}
     case.checks.append(("frames do not end on both phases",
                         lambda result: {frame["last_line"] % 2 for frame in result["frames"]} == {0, 1}))
 
@@ -396,6 +416,23 @@ def short_frames():
                   values.count(15), sum(value > 15 for value in values)]
         return min(counts) >= 100
     case.checks.append(("the last QPSK frame has fewer than 100 LLRs in a group around the clamp", clamp_values))
+
+    def exact_llrs(result, start, k, point, values):
+        machine = model.Model(case.lines)
+        machine.run(payload=False)
+        frame = next((item for item in machine.frames if item["start_line"] == start), None)
+        delivered = next((item for item in result["frames"] if item["start_line"] == start), None)
+        if frame is None or delivered is None:
+            return False
+        payload = model.payload_symbols(frame["symbols"], frame["shape"], frame["context"][2])
+        rows = frame["shape"]["payload"]
+        points = model.CONSTELLATIONS[model.descriptor_fields(frame["descriptor"])["modulation"]]
+        return (payload[:len(points)] == points and payload[k] == point and
+                all(delivered["llrs"][j * rows + k] == value for j, value in values.items()))
+    case.checks.append(("the 16APSK frame does not begin with its points, or LLR 3 of (71, 71) is not +15",
+                        lambda result: exact_llrs(result, apsk16["start"], 0, (71, 71), {3: 15})))
+    case.checks.append(("the 32APSK frame does not begin with its points, or LLRs 0 and 1 of (100, 0) are not -15",
+                        lambda result: exact_llrs(result, apsk32["start"], 24, (100, 0), {0: -15, 1: -15})))
     return case
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 8db5d52..4cd5741 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -100,6 +100,75 @@ def test_sat5_and_shift():
     assert model.demap(1, 71, 71, 0, 11) == [142 ** 2 >> 11, 142 ** 2 >> 11]
 
 
+# STANDARD LABELS
+# Typed in from EN 302 307-1 (bit mapping into the 16APSK and 32APSK constellations) rather than taken from the
+# model, so that a wrong table in the model fails here.
+STANDARD_APSK16 = {
+    0b0000: (71, 71), 0b0001: (71, -71), 0b0010: (-71, 71), 0b0011: (-71, -71),
+    0b0100: (97, 26), 0b0101: (97, -26), 0b0110: (-97, 26), 0b0111: (-97, -26),
+    0b1000: (26, 97), 0b1001: (26, -97), 0b1010: (-26, 97), 0b1011: (-26, -97),
+    0b1100: (22, 22), 0b1101: (22, -22), 0b1110: (-22, 22), 0b1111: (-22, -22),
+}
+STANDARD_APSK32 = {
+    0b00000: (38, 38), 0b00001: (14, 52), 0b00010: (38, -38), 0b00011: (14, -52),
+    0b00100: (-38, 38), 0b00101: (-14, 52), 0b00110: (-38, -38), 0b00111: (-14, -52),
+    0b01000: (92, 38), 0b01001: (38, 92), 0b01010: (71, -71), 0b01011: (0, -100),
+    0b01100: (-71, 71), 0b01101: (0, 100), 0b01110: (-92, -38), 0b01111: (-38, -92),
+    0b10000: (52, 14), 0b10001: (13, 13), 0b10010: (52, -14), 0b10011: (13, -13),
+    0b10100: (-52, 14), 0b10101: (-13, 13), 0b10110: (-52, -14), 0b10111: (-13, -13),
+    0b11000: (100, 0), 0b11001: (71, 71), 0b11010: (92, -38), 0b11011: (38, -92),
+    0b11100: (-92, 38), 0b11101: (-38, 92), 0b11110: (-100, 0), 0b11111: (-71, -71),
+}
+OFF_POINT_SYMBOLS = [(0, 0), (-30, 55), (5, -90), (127, -128), (40, 13), (-64, -20), (60, 45), (-9, 110)]
+
+
+def max_log_llrs(table, bits, i_value, q_value, shift):
+    distances = {label: (i_value - cx) ** 2 + (q_value - cy) ** 2 for label, (cx, cy) in table.items()}
+    llrs = []
+    for j in range(bits):
+        mask = 1 << (bits - 1 - j)
+        one = min(distance for label, distance in distances.items() if label & mask)
+        zero = min(distance for label, distance in distances.items() if not label & mask)
+        llrs.append(max(-15, min(15, (one - zero) >> shift)))
+    return llrs
+
+
+@pytest.mark.parametrize("modulation, table", [(3, STANDARD_APSK16), (4, STANDARD_APSK32)])
+@pytest.mark.parametrize("shift", [0, 6, 12])
+def test_apsk_llrs_follow_the_standard_labels(modulation, table, shift):
+    bits = model.BITS_PER_SYMBOL[modulation]
+    for i_value, q_value in list(table.values()) + OFF_POINT_SYMBOLS:
+        expected = max_log_llrs(table, bits, i_value, q_value, shift)
+        assert model.demap(modulation, i_value, q_value, 0, shift) == expected, (i_value, q_value)
+
+
+def test_worked_example_metrics():
+    assert model.label_metrics(model.APSK16, 4, 71, 71)[3] == 10085
+    assert model.demap(3, 71, 71, 0, 6) == [15, 15, 15, 15]
+    assert model.demap(4, 100, 0, 0, 6) == [-15, -15, 15, 15, 15]
+
+
+def test_worked_example_at_the_east_port():
+    case = make_cases.Case("worked_example", 12, [])
+    case.write_modcod(3, 0, 6, [0, 1, 2, 3, 4])
+    case.idle(4)
+    case.frame(3, beam=0, exact=[0])
+    case.close()
+    machine = model.Model(case.lines)
+    machine.run(payload=False)
+    received = machine.frames[0]
+    assert received["context"] == (0, 0, model.gold_init_for_code(0))
+    assert model.payload_symbols(received["symbols"], received["shape"], received["context"][2])[0] == (71, 71)
+
+    result = case.run()
+    frame = result["frames"][0]
+    assert model.descriptor_fields(frame["descriptor"])["modcod"] == 24
+    assert frame["launch"] == model.Clocks(case.lines).div4_at_or_after(frame["capture"]) + model.FRAME_LATENCY
+    data, _, _ = result["east_frames"][607]
+    assert (data >> 50) & 31 == 15
+    assert frame["llrs"][12150] == 15
+
+
 # FRAME SIZES
 @pytest.mark.parametrize("modulation, length, pilots, spread, symbols, beats", [
     (4, 0, False, False, 13050, 3240),
@@ -136,6 +205,18 @@ def test_reset_window_edges():
     assert span["normal"] == 2 * 22
 
 
+def test_west_port_closed_from_the_core_reset_edge():
+    lines = [0x7 << 60] * 60
+    for index in range(20, 30):
+        lines[index] &= ~(1 << model.RESET_BITS["core"])
+    machine = model.Model(lines)
+    assert machine.clocks.windows[("core", "core")][0]["first"] == 2 * 20 + 1
+
+    # Line 20 reaches the port at edge 40, one edge before the clk_core logic enters reset, but is handed over at
+    # edge 41 and lost. Line 32 is the first after the release, at e3 of clk_div2.
+    assert [index for index in range(60) if not machine.west_open(index)] == list(range(20, 32))
+
+
 def test_strobe_moves_clk_div4_only_on_even_lines():
     lines = [0x7 << 60] * 40
     lines[9] |= 1 << model.STROBE_BIT
