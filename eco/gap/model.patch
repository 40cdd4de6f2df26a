diff --git a/model/carthage_model.py b/model/carthage_model.py
index cab0c55..5aaaa5d 100644
--- a/model/carthage_model.py
+++ b/model/carthage_model.py
@@ -4,6 +4,8 @@ import sys
 
 CONTEXT_DEPTH = 8
 FRAME_LATENCY = 24
+OVERLAP_DECISION = 17                    # cycles from C to the overlap decision
+COMMIT_LEAD = 2                          # cycles from a first beat's commit to its launch
 QUEUE_DEPTH = 8
 COUNTER_MAX = 65535
 GOLD_OFFSET = 131072
@@ -244,18 +246,40 @@ def east_llrs(symbols, descriptor, context, modcod):
     return stream
 
 
-def pack_beats(llrs, descriptor):
+def pack_beats(llrs, descriptor, gap=False):
     beats = []
     count = len(llrs) // LLRS_PER_BEAT
     for b in range(count):
         data = 0
         for i in range(LLRS_PER_BEAT):
             data |= (llrs[LLRS_PER_BEAT * b + i] & 31) << (5 * i)
-        tuser = (descriptor << 3) | (2 if b == 0 else 0)
+        tuser = (descriptor << 3) | ((6 if gap else 2) if b == 0 else 0)
         beats.append((data, int(b == count - 1), tuser))
     return beats
 
 
+# GAP FLAG
+def gap_flags(commits, drops, clears):
+    """East TUSER bit 2 of each committed first beat, in commit order.
+
+    commits, drops and clears are clk_core times: first-beat commits, overlap
+    decisions and clk_core resets. A drop decided in the cycle of a commit
+    counts toward the next commit, and a reset clears a drop decided in its
+    own cycle.
+    """
+    events = sorted([(time, 0, number) for number, time in enumerate(commits)] +
+                    [(time, 1, None) for time in drops] + [(time, 2, None) for time in clears])
+    flags = [False] * len(commits)
+    pending = False
+    for _, kind, number in events:
+        if kind == 0:
+            flags[number] = pending
+            pending = False
+        else:
+            pending = kind == 1
+    return flags
+
+
 def answer_beat(word, data, status):
     return ((word & 0xFFFFFFFF) | (data << 32) | (status << 64), 1, 1)
 
@@ -464,6 +488,8 @@ class Model:
         self.fields_left = 0
         self.queues = [AnswerQueue(self, False), AnswerQueue(self, True)]
         self.last_accepted = None
+        self.overlap_decisions = []
+        self.core_clears = []
 
     # EVENTS
     def count(self, time, counter, order=0):
@@ -580,6 +606,7 @@ class Model:
             if overlaps:
                 self.note(aligned, "frame from line %d dropped by the overlap rule" % frame["start_line"])
                 self.count(aligned, OVERLAP_DROP)
+                self.overlap_decisions.append(capture + OVERLAP_DECISION)
                 return
         self.schedule(frame)
 
@@ -617,6 +644,9 @@ class Model:
         frame["fate_time"] = fate_time
         frame["visible"] = visible
         frame["visible_last"] = due + 4 * (visible - 1)
+        # A frame dropped whole sends no first beat, even one due exactly at e3 (the port is in reset by its
+        # commit cycle), so it leaves the gap flag as it is. An abandoned frame's first beat has left and clears it.
+        frame["commit"] = due - COMMIT_LEAD if visible else None
         frame["scheduled"] = True
         self.last_accepted = frame
         self.scheduled.append(frame)
@@ -690,6 +720,7 @@ class Model:
         self.contexts = [CONTEXT_RESET] * self.depth
         self.modcods = [MODCOD_RESET] * 64
         self.counter_clears.append(time)
+        self.core_clears.append(time)
         self.current = None
         self.fields_left = 0
         self.last_accepted = None
@@ -767,18 +798,28 @@ class Model:
 
         answers = [answer_beat(request["word"], request["data"], request["status"])
                    for request in self.requests if request["kept"] and not request["cleared"]]
+
+        # gap flags
+        committed = [frame for frame in sorted(self.scheduled, key=lambda item: item["due"])
+                     if frame["commit"] is not None]
+        flags = gap_flags([frame["commit"] for frame in committed], self.overlap_decisions, self.core_clears)
+        for frame in self.scheduled:
+            frame["gap"] = False
+        for frame, flag in zip(committed, flags):
+            frame["gap"] = flag
+
         east = []
         for frame in sorted(self.scheduled, key=lambda item: item["due"]):
             frame["llrs"] = None
             if frame["visible"] == 0 or not payload:
                 continue
             frame["llrs"] = east_llrs(frame["symbols"], frame["descriptor"], frame["context"], frame["modcod"])
-            frame["beats"] = pack_beats(frame["llrs"], frame["descriptor"])
+            frame["beats"] = pack_beats(frame["llrs"], frame["descriptor"], frame["gap"])
             east.extend(frame["beats"][:frame["visible"]])
         counters = [self.counter_value(counter, NEVER, 0) for counter in range(8)]
         frames = [{"last_line": frame["last_line"], "beats": frame["shape"]["beats"], "launch": frame["due"],
                    "capture": frame["capture"], "start_line": frame["start_line"],
-                   "descriptor": frame["descriptor"], "llrs": frame["llrs"],
+                   "descriptor": frame["descriptor"], "llrs": frame["llrs"], "gap": frame["gap"],
                    "modcod": frame["modcod"], "context": frame["context"]}
                   for frame in self.frames]
         last_activity = max([frame["visible_last"] for frame in self.scheduled if frame["visible"]] +
@@ -786,7 +827,9 @@ class Model:
                             [time for time, _, _ in self.counter_events] + [0])
         return {"frames": frames, "east_frames": east, "answers": answers, "counters": counters,
                 "requests": self.requests, "log": sorted(self.log), "last_activity": last_activity,
-                "strobes": self.clocks.strobes}
+                "strobes": self.clocks.strobes, "scheduled": self.scheduled,
+                "overlap_decisions": self.overlap_decisions,
+                "answer_launches": [queue.launches for queue in self.queues]}
 
 
 # FILES
diff --git a/model/make_cases.py b/model/make_cases.py
index e57199a..6642544 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -451,9 +451,13 @@ def overlap():
         "A medium 32APSK frame is followed by a short 32APSK frame that ends with six beats of the "
         "medium frame still to launch after its E (r = 6), so the short frame is dropped. A normal "
         "32APSK frame, a dummy frame and a short 32APSK frame come back to back, and the short frame is "
-        "dropped. A last short 32APSK frame ends with exactly five beats of the normal frame left after "
+        "dropped. A short 32APSK frame ends with exactly five beats of the normal frame left after "
         "its E (r = 5). It is kept, and its first beat follows the normal frame's last beat by one "
-        "clk_div4 cycle.",
+        "clk_div4 cycle. The normal frame and the r = 5 frame carry gap in their first beats, and a "
+        "read of the overlap counter during the normal frame is answered, with gap 0, before that "
+        "frame's first beat. A short 32APSK frame that follows has gap 0, and so has a second normal "
+        "32APSK frame. Two short 32APSK frames that come right after it are both dropped, and an r = 5 "
+        "frame after them has gap 1. A dummy frame and a last short 32APSK frame with gap 0 end the case.",
     ])
     case.write_context(1, 5, case.gold_code())
     case.write_modcod(4, 4, 4, [4, 3, 2, 1, 0])
@@ -462,18 +466,44 @@ def overlap():
     aligned = case.due(medium) - model.FRAME_LATENCY
     case.frame(4, rate=4, beam=1, end_line=(aligned + 4 * 1619) // 2)
     case.idle(3)
-    normal = case.frame(4, rate=4, length=0, beam=1)
+    read_line = []
+    normal = case.frame(4, rate=4, length=0, beam=1,
+                        actions={400: lambda c: read_line.append(c.read_counter(model.OVERLAP_DROP))})
     case.frame(4, rate=4, beam=1, dummy=True)
     case.frame(4, rate=4, beam=1)
     aligned = case.due(normal) - model.FRAME_LATENCY
     case.frame(4, rate=4, beam=1, end_line=(aligned + 4 * 3240) // 2 - 1)
+
+    # GAP CLEARED, THEN SET BY TWO DROPS
+    case.idle(5)
+    case.frame(4, rate=4, beam=1)
+    case.idle(4)
+    second = case.frame(4, rate=4, length=0, beam=1)
+    case.frame(4, rate=4, beam=1)
+    case.frame(4, rate=4, beam=1)
+    aligned = case.due(second) - model.FRAME_LATENCY
+    case.frame(4, rate=4, beam=1, end_line=(aligned + 4 * 3240) // 2 - 1)
+    case.frame(4, rate=4, beam=1, dummy=True)
+    case.idle(2)
+    case.frame(4, rate=4, beam=1)
     case.close()
-    case.expected = {0: 3, 1: 0, 2: 2, 3: 0, 4: 0, 5: 0, 6: 0, 7: 0}
+    case.expected = {0: 7, 1: 0, 2: 4, 3: 0, 4: 0, 5: 0, 6: 0, 7: 0}
 
     def back_to_back(result):
         frames = result["frames"]
-        return frames[2]["launch"] == frames[1]["launch"] + 4 * frames[1]["beats"]
-    case.checks.append(("the r = 5 frame does not follow the normal frame directly", back_to_back))
+        return all(frames[index]["launch"] == frames[index - 1]["launch"] + 4 * frames[index - 1]["beats"]
+                   for index in (2, 5))
+    case.checks.append(("an r = 5 frame does not follow the normal frame directly", back_to_back))
+    case.checks.append(("the first beats do not carry gap 0, 1, 1, 0, 0, 1, 0",
+                        lambda result: [frame["gap"] for frame in result["frames"]] ==
+                        [False, True, True, False, False, True, False]))
+
+    def answered_in_gap(result):
+        request = next(item for item in result["requests"] if item["line"] == read_line[0])
+        number = result["requests"].index(request)
+        commit = result["frames"][1]["launch"] - model.COMMIT_LEAD
+        return request["data"] == 1 and all(launches[number] < commit for launches in result["answer_launches"])
+    case.checks.append(("the overlap counter read is not answered while gap waits", answered_in_gap))
     return case
 
 
@@ -596,13 +626,16 @@ def config():
 
 def reset_core():
     case = Case("reset_core", 108, [
-        "A short 32APSK frame is delivered. A second short 32APSK frame is being received, with the east "
-        "port idle and no answer waiting, when rst_core_n alone is low for six lines. The frame is lost, "
+        "A medium 32APSK frame is delivered, and a short 32APSK frame that is received while it leaves is "
+        "dropped by the overlap rule, so that gap is set for the next first beat. A second short 32APSK "
+        "frame is being received, with the east port idle and no answer waiting, when rst_core_n alone is "
+        "low for six lines. The frame is lost, the gap flag is cleared, "
         "and the tables and counters return to their reset values. A context write on the line after the "
         "release (e2 of clk_div2) must be ignored, and a context write on the next line (e3) is the first "
         "beat captured. Reads then show the delivered count back at 0 and reset values in the entries "
         "written before the reset and in the one of the ignored write, and every context and modcod "
-        "entry is read back. A short 32APSK frame that follows is delivered with the usual latency.",
+        "entry is read back. A short 32APSK frame that follows is delivered with the usual latency and "
+        "with gap 0.",
     ])
     case.write_context(1, 5, case.gold_code())
     case.write_context(2, 4, case.gold_code())
@@ -611,8 +644,10 @@ def reset_core():
     case.write_modcod(3, 6, 7, [3, 2, 1, 0])
     case.write_modcod(0, 0, 5, [0])
     case.idle(4)
-    case.frame(4, rate=3, beam=1, end_parity=1)
+    case.frame(4, rate=3, length=1, beam=1, end_parity=1)
+    case.frame(4, rate=3, beam=1)
     case.settle()
+
     def fall(c):
         c.reset("core", 0)
 
@@ -636,6 +671,11 @@ def reset_core():
     case.expected = {0: 1, 1: 0, 2: 0, 3: 0, 4: 0, 5: 0, 6: 0, 7: 0}
     case.checks.append(("table reads after the reset do not all give reset values",
                         lambda result: reset_values(result, case.table_reads, written=[2])))
+
+    def cleared(result):
+        dropped = any("overlap rule" in text for _, text in result["log"])
+        return dropped and [frame["gap"] for frame in result["frames"]] == [False, False]
+    case.checks.append(("the frame after the reset does not show a gap flag cleared by it", cleared))
     return case
 
 
@@ -679,7 +719,15 @@ def reset_div4():
         "beats launched up to e2 of clk_div4, without tlast. A second short 32APSK frame falls due while "
         "the east port is in reset and is dropped whole. Both count as east drops. A read requested "
         "during the reset waits and is answered after the release. The reset is released so that e3 of "
-        "clk_div4 is exactly the due edge (E + 24) of a third short 32APSK frame, which is delivered.",
+        "clk_div4 is exactly the due edge (E + 24) of a third short 32APSK frame, which is delivered. "
+        "Both drops leave the gap flag at 0. Three more reset pulses follow, each after a medium 32APSK "
+        "frame and a short 32APSK frame dropped by the overlap rule. In the first, a short 32APSK frame "
+        "falls due well inside the reset and is dropped whole, so the short frame after the release has "
+        "gap 1. In the second, the first beat of a short 32APSK frame is due exactly at e3 of the fall. "
+        "The port is already in reset when that beat would be committed, so the frame is dropped whole "
+        "and the short frame after the release has gap 1 as well. In the third, a short 32APSK frame "
+        "leaves with gap 1 and is abandoned. Its first beat has left, so the short frame after the "
+        "release has gap 0.",
     ])
     case.write_context(1, 5, case.gold_code())
     case.write_context(2, 4, case.gold_code())
@@ -700,14 +748,70 @@ def reset_div4():
     case.idle_until(release)
     case.reset("div4", 1)
     case.idle(1)
+
+    # GAP KEPT OVER A FRAME DROPPED IN RESET
+    case.settle()
+    case.frame(4, rate=6, length=1, beam=1)
+    case.frame(4, rate=6, beam=2)
+    case.idle(100)
+    case.frame(4, rate=6, beam=1, actions={1600: lambda c: c.reset("div4", 0)})
+    case.idle(40)
+    case.reset("div4", 1)
+    case.idle(20)
+    case.frame(4, rate=6, beam=2)
+
+    # GAP KEPT OVER A FRAME DUE AT E3
+    case.settle()
+    case.frame(4, rate=6, length=1, beam=1)
+    case.frame(4, rate=6, beam=2)
+    case.idle(100)
+    lost = case.frame(4, rate=6, beam=1)
+    due = case.due(lost)
+    clocks = model.Clocks(case.lines)
+    fall_line = next(line for line in range(lost["end"] + 1, due // 2)
+                     if clocks.window("div4", line, None)["first"] == due)
+    case.idle_until(fall_line)
+    case.reset("div4", 0)
+    case.idle(40)
+    case.reset("div4", 1)
+    case.idle(20)
+    case.frame(4, rate=6, beam=2)
+
+    # GAP CLEARED BY AN ABANDONED FRAME
+    case.settle()
+    case.frame(4, rate=6, length=1, beam=1)
+    case.frame(4, rate=6, beam=2)
+    case.idle(100)
+    abandoned = case.frame(4, rate=6, beam=1)
+    due = case.due(abandoned)
+    case.idle_until((due + 1200) // 2)
+    case.reset("div4", 0)
+    case.idle(40)
+    case.reset("div4", 1)
+    case.idle(20)
+    case.frame(4, rate=6, beam=2)
     case.close()
-    case.expected = {0: 1, 1: 0, 2: 0, 3: 0, 4: 2, 5: 0, 6: 0, 7: 0}
+    case.expected = {0: 7, 1: 0, 2: 3, 3: 0, 4: 5, 5: 0, 6: 0, 7: 0}
 
     def released(result):
         clocks = model.Clocks(case.lines)
         span = clocks.windows[("div4", "div4")][0]
-        return result["frames"][-1]["launch"] == span["normal"]
-    case.checks.append(("the last frame is not due exactly at e3 of the release", released))
+        return result["frames"][0]["launch"] == span["normal"]
+    case.checks.append(("the third frame is not due exactly at e3 of the release", released))
+
+    def dropped_at_e3(result):
+        clocks = model.Clocks(case.lines)
+        span = clocks.windows[("div4", "div4")][2]
+        return any(frame["due"] == span["first"] and frame["visible"] == 0 for frame in result["scheduled"])
+    case.checks.append(("no frame due at e3 of the third fall is dropped whole", dropped_at_e3))
+
+    def abandoned_with_gap(result):
+        abandoned = [frame for frame in result["scheduled"] if frame["fate"] == "abandoned at the east port"]
+        return [frame["gap"] for frame in abandoned] == [False, True] and all(frame["visible"] for frame in abandoned)
+    case.checks.append(("the last abandoned frame does not leave with gap 1", abandoned_with_gap))
+    case.checks.append(("the first beats do not carry gap 0, 0, 1, 0, 1, 0, 0",
+                        lambda result: [frame["gap"] for frame in result["frames"]] ==
+                        [False, False, True, False, True, False, False]))
     return case
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 8e2cd58..8db5d52 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -172,6 +172,149 @@ def test_overlap_rule_six_beats_left_is_dropped():
     assert len(result["frames"]) == 1
 
 
+# GAP FLAG
+def gap_case(name, length=1, dropped=1):
+    """A frame of the given length, then short frames sent while it leaves, each dropped by the overlap rule."""
+    case = make_cases.Case(name, 8, [])
+    case.write_context(1, 5, 1234)
+    case.write_modcod(4, 0, 4, [0, 1, 2, 3, 4])
+    case.idle(4)
+    case.frame(4, length=length, beam=1)
+    for _ in range(dropped):
+        case.frame(4, beam=1)
+    return case
+
+
+def gaps(case):
+    case.close()
+    result = case.run(payload=False)
+    return [frame["gap"] for frame in result["frames"]], result
+
+
+def test_gap_after_one_overlap_drop():
+    case = gap_case("gap_one")
+    case.frame(4, beam=1)
+    flags, result = gaps(case)
+    assert result["counters"][model.OVERLAP_DROP] == 1
+    assert flags == [False, True]
+
+
+def test_gap_after_several_overlap_drops():
+    case = gap_case("gap_several", length=0, dropped=3)
+    case.frame(4, beam=1)
+    flags, result = gaps(case)
+    assert result["counters"][model.OVERLAP_DROP] == 3
+    assert flags == [False, True]
+
+
+def test_gap_cleared_after_the_next_first_beat():
+    case = gap_case("gap_cleared")
+    case.frame(4, beam=1)
+    case.idle(3)
+    case.frame(4, beam=1)
+    flags, _ = gaps(case)
+    assert flags == [False, True, False]
+
+
+def test_gap_only_on_the_first_beat():
+    beats = model.pack_beats([0] * 60, 0x1234, gap=True)
+    assert [tuser & 7 for _, _, tuser in beats] == [6, 0, 0]
+    assert all(tuser >> 3 == 0x1234 for _, _, tuser in beats)
+    assert model.pack_beats([0] * 20, 0x1234)[0][2] & 4 == 0
+
+
+def test_gap_not_set_by_descriptor_drops_truncations_or_dummy_frames():
+    case = make_cases.Case("gap_other_drops", 9, [])
+    case.write_context(1, 5, 1234)
+    case.idle(4)
+    case.frame(4, beam=model.CONTEXT_DEPTH, stop_after=80)
+    case.frame(5, beam=1, stop_after=80)
+    case.frame(4, beam=1, stop_after=600)
+    case.frame(4, beam=1, dummy=True)
+    case.frame(4, beam=1)
+    flags, result = gaps(case)
+    assert result["counters"][model.DESCRIPTOR_DROP] == 2
+    assert result["counters"][model.TRUNCATED] == 1
+    assert flags == [False]
+
+
+@pytest.mark.parametrize("builder, counter", [
+    (make_cases.strobe, model.PHASE_DROP),
+    (make_cases.descriptor, model.DESCRIPTOR_DROP),
+])
+def test_gap_not_set_by_the_other_cases_drops(builder, counter):
+    case = builder()
+    result = case.run(payload=False)
+    assert result["counters"][counter] > 0
+    assert result["counters"][model.OVERLAP_DROP] == 0
+    assert not any(frame["gap"] for frame in result["frames"])
+
+
+def test_gap_not_set_by_an_abandon_or_a_frame_dropped_in_reset():
+    result = make_cases.reset_div4().run(payload=False)
+    early = [frame for frame in result["scheduled"] if frame["due"] < min(result["overlap_decisions"])]
+    assert [frame["fate"] is not None for frame in early] == [True, True, False, False]
+    assert not any(frame["gap"] for frame in early)
+
+
+def test_gap_kept_over_an_east_drop_and_cleared_by_an_abandoned_frame():
+    case = make_cases.reset_div4()
+    result = case.run(payload=False)
+    launched = sorted((frame for frame in result["scheduled"] if frame["visible"]), key=lambda item: item["due"])
+    dropped = [frame for frame in result["scheduled"] if frame["fate"] == "dropped at the east port"]
+    spans = model.Clocks(case.lines).windows[("div4", "div4")]
+    assert [frame["commit"] for frame in dropped] == [None, None, None]
+    assert dropped[2]["due"] == spans[2]["first"]
+    for frame in dropped[1:]:
+        before = [item for item in launched if item["due"] < frame["due"]][-1]
+        after = next(item for item in launched if item["due"] > frame["due"])
+        assert any(before["commit"] < time < frame["due"] for time in result["overlap_decisions"])
+        assert after["gap"]
+    abandoned = [frame for frame in launched if frame["fate"] == "abandoned at the east port"]
+    assert [frame["gap"] for frame in abandoned] == [False, True]
+    assert not launched[launched.index(abandoned[1]) + 1]["gap"]
+    assert [frame["gap"] for frame in result["frames"]] == [False, False, True, False, True, False, False]
+
+
+def test_gap_zero_on_answers():
+    case = gap_case("gap_answer")
+    case.idle(200)
+    read = case.read_counter(model.OVERLAP_DROP)
+    case.idle(200)
+    case.frame(4, beam=1)
+    flags, result = gaps(case)
+    assert flags == [False, True]
+    number = next(index for index, request in enumerate(result["requests"]) if request["line"] == read)
+    commit = result["frames"][1]["launch"] - model.COMMIT_LEAD
+    assert all(launches[number] < commit for launches in result["answer_launches"])
+    assert all(tuser == 1 for _, _, tuser in result["answers"])
+
+
+def test_gap_drop_in_the_commit_cycle_counts_toward_the_following_frame():
+    assert model.gap_flags([100, 200], [100], []) == [False, True]
+    assert model.gap_flags([100, 200], [99], []) == [True, False]
+    assert model.gap_flags([100, 200], [101], []) == [False, True]
+    assert model.gap_flags([100, 200, 300], [100, 150], []) == [False, True, False]
+
+
+def test_gap_decisions_never_meet_commits_at_the_port():
+    result = make_cases.overlap().run(payload=False)
+    decisions = result["overlap_decisions"]
+    commits = [frame["commit"] for frame in result["scheduled"] if frame["commit"] is not None]
+    assert len(decisions) == 4
+    assert all(time % 2 == 1 for time in decisions)
+    assert all(time % 2 == 0 for time in commits)
+
+
+def test_core_reset_clears_gap():
+    assert model.gap_flags([300], [100], [200]) == [False]
+    assert model.gap_flags([300], [100, 250], [200]) == [True]
+    assert model.gap_flags([300], [200], [200]) == [False]
+    result = make_cases.reset_core().run(payload=False)
+    assert result["overlap_decisions"]
+    assert [frame["gap"] for frame in result["frames"]] == [False, False]
+
+
 # EAST BEATS
 def test_beat_packing():
     llrs = [(n % 32) - 16 for n in range(40)]
