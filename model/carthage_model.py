import argparse
import bisect
import sys

CONTEXT_DEPTH = 8
FRAME_LATENCY = 24
QUEUE_DEPTH = 8
COUNTER_MAX = 65535
GOLD_OFFSET = 131072
NEVER = 1 << 62

# WEST LINE BITS
STROBE_BIT = 63
RESET_BITS = {"core": 62, "div2": 61, "div4": 60}
VALID_BIT = 56

# COUNTERS
DELIVERED = 0
DESCRIPTOR_DROP = 1
OVERLAP_DROP = 2
TRUNCATED = 3
EAST_DROP = 4
PHASE_DROP = 5
LOST_ANSWER = 6
BAD_REQUEST = 7

# CONFIGURATION
FORMAT_FIELDS = [0, 270, 720, 1440]
CONTEXT_RESET = (0, 0, 1)                # format, shift, gold_init
MODCOD_RESET = (0, 0x4688)               # shift, order

# FRAME SIZES
BITS_PER_SYMBOL = [1, 2, 3, 4, 5]
LLRS_PER_FRAME = [64800, 32400, 16200]
HEADER = 90
SLOT = 90
PILOT_BLOCK = 36
SLOTS_PER_PILOT = 16
DUMMY_SYMBOLS = 3330
LLRS_PER_BEAT = 20

# CONSTELLATIONS
BPSK_EVEN = [(71, 71), (-71, -71)]
BPSK_ODD = [(-71, 71), (71, -71)]
QPSK = [(71, 71), (71, -71), (-71, 71), (-71, -71)]
PSK8 = [(71, 71), (100, 0), (-100, 0), (-71, -71), (0, 100), (71, -71), (-71, 71), (0, -100)]
APSK16 = [
    (97, 26), (71, 71), (-26, 97), (26, 97), (-71, -71), (-97, -26), (-71, 71), (-97, 26),
    (22, -22), (-22, -22), (22, 22), (-22, 22), (-26, -97), (26, -97), (97, -26), (71, -71),
]
APSK32 = [
    (100, 0), (92, 38), (38, 92), (71, 71), (-92, 38), (-71, 71), (0, 100), (-38, 92),
    (92, -38), (71, -71), (0, -100), (38, -92), (-100, 0), (-92, -38), (-38, -92), (-71, -71),
    (52, 14), (38, 38), (-14, 52), (14, 52), (-38, -38), (-52, -14), (-38, 38), (-52, 14),
    (13, -13), (-13, -13), (13, 13), (-13, 13), (-14, -52), (14, -52), (52, -14), (38, -38),
]
CONSTELLATIONS = [BPSK_EVEN, QPSK, PSK8, APSK16, APSK32]


class CaseHazard(ValueError):
    """The west stream leaves an outcome that the interface does not fix."""


# DESCRIPTOR
def descriptor_fields(descriptor):
    return {
        "rate": descriptor & 7,
        "modulation": (descriptor >> 3) & 7,
        "length": (descriptor >> 6) & 3,
        "pilots": (descriptor >> 8) & 1,
        "beam": (descriptor >> 9) & 31,
        "spread": (descriptor >> 14) & 1,
        "dummy": (descriptor >> 15) & 1,
        "modcod": descriptor & 63,
    }


def frame_shape(descriptor):
    fields = descriptor_fields(descriptor)
    if fields["dummy"]:
        return {"symbols": DUMMY_SYMBOLS, "dummy": True}
    bits = BITS_PER_SYMBOL[fields["modulation"]]
    llrs = LLRS_PER_FRAME[fields["length"]]
    payload = llrs // bits
    wire = 2 * payload if fields["spread"] else payload
    slots = wire // SLOT
    pilot_blocks = (slots - 1) // SLOTS_PER_PILOT if fields["pilots"] else 0
    return {
        "symbols": HEADER + wire + PILOT_BLOCK * pilot_blocks,
        "dummy": False,
        "bits": bits,
        "llrs": llrs,
        "payload": payload,
        "wire": wire,
        "pilot_blocks": pilot_blocks,
        "beats": llrs // LLRS_PER_BEAT,
    }


# GOLD CODE
def x_step(state):
    feedback = (state ^ (state >> 7)) & 1
    return (state >> 1) | (feedback << 17)


def y_step(state):
    feedback = (state ^ (state >> 5) ^ (state >> 7) ^ (state >> 10)) & 1
    return (state >> 1) | (feedback << 17)


def gold_init_for_code(code):
    state = 1
    for _ in range(code):
        state = x_step(state)
    return state


def sequence_bits(state, step, count):
    bits = bytearray(count)
    for index in range(count):
        bits[index] = state & 1
        state = step(state)
    return bits


_y_cache = bytearray()
_x_cache = {}


def scrambling_indices(gold_init, count):
    global _y_cache
    needed = GOLD_OFFSET + count
    if len(_y_cache) < needed:
        _y_cache = sequence_bits(0x3FFFF, y_step, needed)
    x_bits = _x_cache.get(gold_init)
    if x_bits is None or len(x_bits) < needed:
        x_bits = sequence_bits(gold_init, x_step, needed)
        _x_cache[gold_init] = x_bits
    y_bits = _y_cache
    result = []
    for index in range(count):
        low = x_bits[index] ^ y_bits[index]
        high = x_bits[index + GOLD_OFFSET] ^ y_bits[index + GOLD_OFFSET]
        result.append(2 * high + low)
    return result


# SYMBOL ARITHMETIC
def negate(value):
    return 127 if value == -128 else -value


def descramble(i_value, q_value, index):
    if index == 0:
        return i_value, q_value
    if index == 1:
        return q_value, negate(i_value)
    if index == 2:
        return negate(i_value), negate(q_value)
    return negate(q_value), i_value


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def sat5(value):
    return max(-16, min(15, value))


_metric_cache = {}


def label_metrics(points, bits, i_value, q_value):
    key = (id(points), i_value, q_value)
    cached = _metric_cache.get(key)
    if cached is not None:
        return cached
    best_one = [NEVER] * bits
    best_zero = [NEVER] * bits
    for label, (cx, cy) in enumerate(points):
        distance = (i_value - cx) ** 2 + (q_value - cy) ** 2
        for j in range(bits):
            if (label >> (bits - 1 - j)) & 1:
                if distance < best_one[j]:
                    best_one[j] = distance
            elif distance < best_zero[j]:
                best_zero[j] = distance
    metrics = tuple(best_one[j] - best_zero[j] for j in range(bits))
    _metric_cache[key] = metrics
    return metrics


def demap(modulation, i_value, q_value, k, shift):
    if modulation == 0:
        points = BPSK_EVEN if k % 2 == 0 else BPSK_ODD
    else:
        points = CONSTELLATIONS[modulation]
    bits = BITS_PER_SYMBOL[modulation]
    return [sat5(metric >> shift) for metric in label_metrics(points, bits, i_value, q_value)]


def column_order(order_word):
    return [(order_word >> (3 * j)) & 7 for j in range(5)]


def payload_symbols(symbols, shape, gold_init):
    """Descramble, drop pilots and combine spread pairs."""
    indices = scrambling_indices(gold_init, shape["symbols"] - HEADER)
    wire = []
    group = SLOTS_PER_PILOT * SLOT + PILOT_BLOCK
    for n in range(HEADER, shape["symbols"]):
        offset = n - HEADER
        if offset // group < shape["pilot_blocks"] and offset % group >= SLOTS_PER_PILOT * SLOT:
            continue
        wire.append(descramble(symbols[n][0], symbols[n][1], indices[offset]))
    if len(wire) != shape["wire"]:
        raise AssertionError("pilot arithmetic left %d wire symbols, not %d" % (len(wire), shape["wire"]))
    if len(wire) == shape["payload"]:
        return wire
    return [((wire[2 * k][0] + wire[2 * k + 1][0]) >> 1, (wire[2 * k][1] + wire[2 * k + 1][1]) >> 1)
            for k in range(shape["payload"])]


def east_llrs(symbols, descriptor, context, modcod):
    """LLRs of one frame in east order."""
    shape = frame_shape(descriptor)
    fields = descriptor_fields(descriptor)
    modulation = fields["modulation"]
    shift = context[1] + modcod[0]
    payload = payload_symbols(symbols, shape, context[2])
    per_symbol = [demap(modulation, i_value, q_value, k, shift) for k, (i_value, q_value) in enumerate(payload)]
    bits = shape["bits"]
    if bits <= 2:
        return [llr for llrs in per_symbol for llr in llrs]
    order = column_order(modcod[1])
    rows = len(per_symbol)
    stream = [0] * (rows * bits)
    for j in range(bits):
        base = order[j] * rows
        for k in range(rows):
            stream[base + k] = per_symbol[k][j]
    return stream


def pack_beats(llrs, descriptor):
    beats = []
    count = len(llrs) // LLRS_PER_BEAT
    for b in range(count):
        data = 0
        for i in range(LLRS_PER_BEAT):
            data |= (llrs[LLRS_PER_BEAT * b + i] & 31) << (5 * i)
        tuser = (descriptor << 3) | (2 if b == 0 else 0)
        beats.append((data, int(b == count - 1), tuser))
    return beats


def answer_beat(word, data, status):
    return ((word & 0xFFFFFFFF) | (data << 32) | (status << 64), 1, 1)


def east_word(beat):
    data, last, tuser = beat
    return data | (last << 100) | (tuser << 101)


# CLOCKS AND RESETS
class Clocks:
    """Edge arithmetic of clk_core, clk_div2 and clk_div4.

    clk_core edges are numbered from clk_div2 edge 0, which is also a clk_div4
    edge, and west line i is captured at clk_div2 edge i, clk_core edge 2 i.

    sync_strobe set on line i is sampled high at clk_core edge S = 2 i (the
    bench raises it just after edge 2 i - 1 and lowers it just after edge
    2 i). Edge S + 2 = 2 i + 2 is then a common edge, so clk_div2 never moves
    and clk_div4 moves by two cycles when 2 i + 2 was not already one of its
    edges.

    A reset bit that changes on line i changes the port just after clk_core
    edge 2 i - 2. For each domain, e1 is its first clock edge after that, e2
    and e3 the next two. On assertion the domain still acts normally at e1
    and e2, and is in reset from e3. On release it is still in reset at e2 and
    acts normally from e3. So a reset window covers the domain's edges from
    e3 of the fall to e2 of the rise.
    """

    def __init__(self, lines):
        self.phase_starts = [-NEVER]
        self.phase_offsets = [0]
        self.strobes = []
        for index, word in enumerate(lines):
            if (word >> STROBE_BIT) & 1:
                sample = 2 * index
                common = sample + 2
                moved = not self.is_div4(common)
                self.strobes.append({"line": index, "sample": sample, "common": common, "moved": moved})
                if moved:
                    self.phase_starts.append(common)
                    self.phase_offsets.append(common % 4)
        self.windows = {}
        for port, bit in RESET_BITS.items():
            falls = []
            rises = []
            level = 1
            for index, word in enumerate(lines):
                value = (word >> bit) & 1
                if value != level:
                    (rises if value else falls).append(index)
                    level = value
            for domain in ("core", "div2", "div4"):
                spans = []
                for number, fall in enumerate(falls):
                    rise = rises[number] if number < len(rises) else None
                    spans.append(self.window(domain, fall, rise))
                self.windows[(port, domain)] = spans

    def offset_at(self, edge):
        position = bisect.bisect_right(self.phase_starts, edge) - 1
        return self.phase_offsets[position]

    def is_div4(self, edge):
        return edge % 4 == self.offset_at(edge)

    def next_edge(self, domain, time):
        """First edge of the domain strictly after the clk_core time."""
        edge = time + 1
        if domain == "core":
            return edge
        if domain == "div2":
            return edge + (edge % 2)
        while not self.is_div4(edge):
            edge += 1
        return edge

    def div4_at_or_after(self, time):
        return self.next_edge("div4", time - 1)

    def window(self, domain, fall, rise):
        e1 = self.next_edge(domain, 2 * fall - 2)
        e2 = self.next_edge(domain, e1)
        e3 = self.next_edge(domain, e2)
        if rise is None:
            return {"fall_line": fall, "rise_line": None, "port_fall": 2 * fall - 2,
                    "first": e3, "last": NEVER, "normal": NEVER}
        r1 = self.next_edge(domain, 2 * rise - 2)
        r2 = self.next_edge(domain, r1)
        r3 = self.next_edge(domain, r2)
        return {"fall_line": fall, "rise_line": rise, "port_fall": 2 * fall - 2,
                "first": e3, "last": r2, "normal": r3}

    def in_reset(self, domain, ports, edge):
        for port in ports:
            for span in self.windows[(port, domain)]:
                if span["first"] <= edge <= span["last"]:
                    return True
        return False


# ANSWER TIMING
class AnswerQueue:
    """Launch times of answers under one set of timing assumptions.

    The interface fixes the order of answers but not their timing, so the
    model runs two of these: a quick one (answers ready two cycles after the
    request, a request sees the queue sixteen cycles late) and a slow one
    (ready after 48 cycles, the request sees the queue at once, and no answer
    leaves from the capture of any frame's last symbol to the end of its
    nominal output, or to the due edge of a frame dropped by the overlap rule,
    and near a clk_div4 reset). A case is only valid when both
    drop exactly the same answers.
    """

    def __init__(self, model, slow):
        self.model = model
        self.slow = slow
        self.ready_delay = 48 if slow else 2
        self.look_delay = 0 if slow else 16
        self.pending = []
        self.launches = {}
        self.last_launch = -NEVER

    def blocked(self, edge):
        model = self.model
        clocks = model.clocks
        if clocks.in_reset("div4", ("div4", "core"), edge) or clocks.in_reset("core", ("core",), edge):
            return True
        if self.slow:
            for port in ("div4", "core"):
                for span in clocks.windows[(port, "div4")]:
                    if span["port_fall"] <= edge <= span["normal"] + 16:
                        return True
            for frame in model.completed:
                end = frame["nominal_last"] if frame.get("scheduled") else frame["due"]
                if frame["capture"] <= edge <= end + 4:
                    return True
            return False
        for frame in model.scheduled:
            if frame["due"] <= edge <= frame["visible_last"]:
                return True
        return False

    def advance(self, time):
        clocks = self.model.clocks
        while self.pending:
            index, ready = self.pending[0]
            edge = clocks.div4_at_or_after(max(ready, self.last_launch + 1))
            limit = 2 * len(self.model.lines) + 100000
            while self.blocked(edge):
                edge = clocks.next_edge("div4", edge)
                if edge > time:
                    break
                if edge > limit:
                    raise CaseHazard("an answer can never leave the queue")
            if edge > time:
                return
            self.launches[index] = edge
            self.last_launch = edge
            self.pending.pop(0)

    def offer(self, index, time):
        self.advance(time + self.look_delay)
        if len(self.pending) >= QUEUE_DEPTH:
            return False
        self.pending.append((index, time + self.ready_delay))
        return True

    def clear(self, time):
        self.advance(time)
        cleared = [index for index, _ in self.pending]
        self.pending = []
        return cleared


# MODEL
class Model:
    """Carthage-DIL at its ports, from a west stream of clk_div2 lines.

    Timing of clocks, strobes and resets is described in Clocks. Frame beats
    are timed exactly. Answers are timed only through AnswerQueue, which
    bounds them, and counters are read from events placed at the clk_core
    time where the interface puts them. run() raises CaseHazard where the
    result would depend on something the interface leaves open.
    """

    def __init__(self, lines, context_depth=CONTEXT_DEPTH):
        for index, word in enumerate(lines):
            if word >> 64 or (word >> 57) & 7:
                raise ValueError("line %d: bits 59:57 and above 63 must be zero" % index)
        self.lines = lines
        self.depth = context_depth
        self.clocks = Clocks(lines)
        self.contexts = [CONTEXT_RESET] * context_depth
        self.modcods = [MODCOD_RESET] * 64
        self.counter_events = []
        self.counter_clears = []
        self.requests = []
        self.completed = []
        self.scheduled = []
        self.frames = []
        self.log = []
        self.current = None
        self.fields_left = 0
        self.queues = [AnswerQueue(self, False), AnswerQueue(self, True)]
        self.last_accepted = None

    # EVENTS
    def count(self, time, counter, order=0):
        self.counter_events.append((time, order, counter))

    def note(self, time, text):
        self.log.append((time, text))

    def instant_events(self):
        events = []
        clocks = self.clocks
        for span in clocks.windows[("core", "core")]:
            events.append((span["first"], 0, "core_reset", span))
        for span in clocks.windows[("div2", "div2")]:
            events.append((span["first"], 1, "div2_reset", span))
        for strobe in clocks.strobes:
            if strobe["moved"]:
                events.append((strobe["common"], 2, "phase", strobe))
        events.sort(key=lambda event: (event[0], event[1]))
        return events

    # WEST
    def near_west_reset(self, time):
        """True between a west reset's port edge and the first edge it holds."""
        for port in ("div2", "core"):
            for span in self.clocks.windows[(port, "div2")]:
                if span["port_fall"] - 8 <= time < span["first"] + 8:
                    return True
        return False

    def west_open(self, index):
        edge = 2 * index
        return not self.clocks.in_reset("div2", ("div2", "core"), edge) and \
            not self.clocks.in_reset("core", ("core",), edge + 1)

    def drop_current(self, time, counter, reason):
        if self.current is not None:
            self.note(time, "frame from line %d %s" % (self.current["start_line"], reason))
            self.count(time, counter)
        self.current = None

    def symbol_beat(self, index, data, tuser):
        time = 2 * index
        superframe = tuser & 1
        frame_start = (tuser >> 1) & 1
        descriptor = tuser >> 3
        fields = descriptor_fields(descriptor)
        if superframe:
            self.drop_current(time, TRUNCATED, "truncated by a superframe start")
            if fields["beam"] < self.depth:
                self.fields_left = FORMAT_FIELDS[self.contexts[fields["beam"]][0]]
            else:
                self.fields_left = 0
        if frame_start:
            if self.fields_left > 0:
                self.note(time, "frame start on line %d inside superframe fields" % index)
                self.count(time, DESCRIPTOR_DROP)
            else:
                self.drop_current(time, TRUNCATED, "truncated by a frame start")
                if fields["modulation"] > 4 or fields["length"] == 3 or fields["beam"] >= self.depth:
                    self.note(time, "frame start on line %d with a bad descriptor" % index)
                    self.count(time, DESCRIPTOR_DROP)
                else:
                    shape = frame_shape(descriptor)
                    self.current = {
                        "start_line": index,
                        "descriptor": descriptor,
                        "dummy": shape["dummy"],
                        "shape": shape,
                        "context": self.contexts[fields["beam"]],
                        "modcod": self.modcods[fields["modcod"]],
                        "symbols": [],
                    }
        for half in (0, 16):
            symbol = (signed8(data >> half), signed8(data >> (half + 8)))
            if self.fields_left > 0:
                self.fields_left -= 1
                continue
            frame = self.current
            if frame is None:
                continue
            frame["symbols"].append(symbol)
            if len(frame["symbols"]) == frame["shape"]["symbols"]:
                self.current = None
                self.frame_complete(index, frame)

    def frame_complete(self, index, frame):
        capture = 2 * index
        if self.near_west_reset(capture):
            raise CaseHazard("line %d: a frame ends next to the start of a west reset" % index)
        frame["last_line"] = index
        frame["capture"] = capture
        if frame["dummy"]:
            self.note(capture, "dummy frame from line %d ends" % frame["start_line"])
            return
        clocks = self.clocks
        shape = frame["shape"]
        aligned = clocks.div4_at_or_after(capture)
        due = aligned + FRAME_LATENCY
        frame["aligned"] = aligned
        frame["due"] = due
        frame["nominal_last"] = due + 4 * (shape["beats"] - 1)
        self.completed.append(frame)

        # overlap rule
        previous = self.last_accepted
        if previous is not None:
            overlaps = due <= previous["nominal_last"]
            ended = previous["fate_time"]
            if overlaps and ended is not None and ended <= aligned + 16:
                if ended > aligned - 16:
                    raise CaseHazard("line %d: previous frame ends too close to this frame's overlap check" % index)
                overlaps = False
            if overlaps:
                self.note(aligned, "frame from line %d dropped by the overlap rule" % frame["start_line"])
                self.count(aligned, OVERLAP_DROP)
                return
        self.schedule(frame)

    def schedule(self, frame):
        clocks = self.clocks
        due = frame["due"]
        beats = frame["shape"]["beats"]
        last = frame["nominal_last"]
        fate = None
        fate_time = None
        visible = beats

        # clk_core reset
        for domain in ("core", "div4"):
            for span in clocks.windows[("core", domain)]:
                if span["port_fall"] <= last + 16 and frame["capture"] - 16 <= span["first"]:
                    raise CaseHazard("frame from line %d is waiting or leaving at a clk_core reset"
                                     % frame["start_line"])

        # phase move
        for strobe in clocks.strobes:
            if strobe["moved"] and frame["capture"] - 16 <= strobe["common"] <= last + 16:
                raise CaseHazard("frame from line %d is waiting or leaving when the phase moves" % frame["start_line"])

        # clk_div4 reset
        for span in clocks.windows[("div4", "div4")]:
            if span["first"] <= due <= span["last"]:
                fate, fate_time, visible = "dropped at the east port", due, 0
                break
            if due < span["first"] <= last:
                visible = (span["first"] - due) // 4
                fate, fate_time = "abandoned at the east port", span["first"]
                break
        frame["fate"] = fate
        frame["fate_time"] = fate_time
        frame["visible"] = visible
        frame["visible_last"] = due + 4 * (visible - 1)
        frame["scheduled"] = True
        self.last_accepted = frame
        self.scheduled.append(frame)
        if fate is None:
            self.note(due, "frame from line %d delivered, first beat at %d, %d cycles after its last symbol"
                      % (frame["start_line"], due, due - frame["capture"]))
            self.count(last, DELIVERED)
            self.frames.append(frame)
        else:
            self.note(fate_time, "frame from line %d %s after %d beats" % (frame["start_line"], fate, visible))
            self.count(fate_time, EAST_DROP)

    # CONFIGURATION
    def request(self, index, word):
        time = 2 * index
        number = len(self.requests)
        order = number + 1
        opcode = (word >> 28) & 15
        data = 0
        status = 0
        counter = None
        if opcode in (1, 3):
            beam = (word >> 23) & 31
            if beam >= self.depth:
                status = 1
            elif opcode == 1:
                self.contexts[beam] = ((word >> 21) & 3, (word >> 18) & 7, word & 0x3FFFF)
            else:
                format_, shift, gold = self.contexts[beam]
                data = (format_ << 21) | (shift << 18) | gold
        elif opcode in (2, 4):
            modcod = (word >> 22) & 63
            modulation = modcod >> 3
            if modulation > 4:
                status = 1
            elif opcode == 2:
                columns = word & 0x7FFF
                bits = BITS_PER_SYMBOL[modulation]
                if bits >= 3 and sorted(column_order(columns)[:bits]) != list(range(bits)):
                    status = 1
                else:
                    self.modcods[modcod] = ((word >> 15) & 7, columns)
            else:
                shift, column = self.modcods[modcod]
                data = (shift << 15) | column
        elif opcode == 5:
            counter = (word >> 25) & 7
        else:
            status = 2
        if status:
            self.count(time, BAD_REQUEST, order)

        decisions = [queue.offer(number, time) for queue in self.queues]
        if decisions[0] != decisions[1]:
            raise CaseHazard("line %d: whether the answer finds the queue full depends on answer timing" % index)
        if not decisions[0]:
            self.note(time, "answer to the request on line %d is lost" % index)
            self.count(time, LOST_ANSWER, order)
        self.requests.append({"line": index, "time": time, "order": order, "word": word, "data": data,
                              "status": status, "counter": counter, "kept": decisions[0], "cleared": False})

    # CLEARING EVENTS
    def core_reset(self, span):
        time = span["first"]
        cleared = [set(queue.clear(time)) for queue in self.queues]
        if cleared[0] != cleared[1]:
            raise CaseHazard("clk_core reset at %d: the answers it clears depend on answer timing" % time)
        for number in cleared[0]:
            self.requests[number]["cleared"] = True
        self.note(time, "clk_core reset")
        self.contexts = [CONTEXT_RESET] * self.depth
        self.modcods = [MODCOD_RESET] * 64
        self.counter_clears.append(time)
        self.current = None
        self.fields_left = 0
        self.last_accepted = None

    def div2_reset(self, span):
        time = span["first"]
        self.note(time, "clk_div2 reset")
        self.drop_current(time, TRUNCATED, "dropped by a clk_div2 reset")
        self.fields_left = 0

    def phase_move(self, strobe):
        time = strobe["common"]
        self.note(time, "sync_strobe moves the phase")
        frame = self.current
        if frame is not None and abs(2 * frame["start_line"] - time) <= 16:
            raise CaseHazard("frame start on line %d too close to a phase move" % frame["start_line"])
        self.drop_current(time, PHASE_DROP, "dropped by a phase move")

    # RUN
    def run(self, payload=True):
        events = self.instant_events()
        position = 0
        for index, word in enumerate(self.lines):
            time = 2 * index
            while position < len(events) and events[position][0] <= time:
                _, _, kind, detail = events[position]
                position += 1
                if kind == "core_reset":
                    self.core_reset(detail)
                elif kind == "div2_reset":
                    self.div2_reset(detail)
                else:
                    self.phase_move(detail)
            if not (word >> VALID_BIT) & 1 or not self.west_open(index):
                continue
            tuser = (word >> 32) & 0xFFFFFF
            data = word & 0xFFFFFFFF
            if tuser & 7 and self.near_west_reset(time):
                raise CaseHazard("line %d: a frame start or request next to the start of a west reset" % index)
            if (tuser >> 2) & 1:
                self.request(index, data)
            else:
                self.symbol_beat(index, data, tuser)
        return self.finish(payload)

    def counter_value(self, counter, time, order):
        start = max([clear for clear in self.counter_clears if clear <= time], default=-NEVER)
        total = 0
        for event_time, event_order, event_counter in self.counter_events:
            if event_counter == counter and start <= event_time and (event_time, event_order) <= (time, order):
                total += 1
        return min(total, COUNTER_MAX)

    def finish(self, payload):
        end = 2 * (len(self.lines) - 1)
        for queue in self.queues:
            queue.advance(end if payload else NEVER)
            if queue.pending:
                raise CaseHazard("the stream ends before every answer can leave")
        for frame in self.scheduled:
            if payload and frame["visible"] and frame["visible_last"] > end - 8:
                raise CaseHazard("the stream ends before the frame from line %d has left" % frame["start_line"])

        # counter reads
        for request in self.requests:
            if request["counter"] is None:
                continue
            counter = request["counter"]
            if counter not in (LOST_ANSWER, BAD_REQUEST):
                for event_time, _, event_counter in self.counter_events:
                    if event_counter == counter and abs(event_time - request["time"]) <= 64:
                        raise CaseHazard("line %d: counter %d changes within 64 cycles of its read"
                                         % (request["line"], counter))
            request["data"] = self.counter_value(counter, request["time"], request["order"])

        answers = [answer_beat(request["word"], request["data"], request["status"])
                   for request in self.requests if request["kept"] and not request["cleared"]]
        east = []
        for frame in sorted(self.scheduled, key=lambda item: item["due"]):
            frame["llrs"] = None
            if frame["visible"] == 0 or not payload:
                continue
            frame["llrs"] = east_llrs(frame["symbols"], frame["descriptor"], frame["context"], frame["modcod"])
            frame["beats"] = pack_beats(frame["llrs"], frame["descriptor"])
            east.extend(frame["beats"][:frame["visible"]])
        counters = [self.counter_value(counter, NEVER, 0) for counter in range(8)]
        frames = [{"last_line": frame["last_line"], "beats": frame["shape"]["beats"], "launch": frame["due"],
                   "capture": frame["capture"], "start_line": frame["start_line"],
                   "descriptor": frame["descriptor"], "llrs": frame["llrs"],
                   "modcod": frame["modcod"], "context": frame["context"]}
                  for frame in self.frames]
        last_activity = max([frame["visible_last"] for frame in self.scheduled if frame["visible"]] +
                            [time for queue in self.queues for time in queue.launches.values()] +
                            [time for time, _, _ in self.counter_events] + [0])
        return {"frames": frames, "east_frames": east, "answers": answers, "counters": counters,
                "requests": self.requests, "log": sorted(self.log), "last_activity": last_activity,
                "strobes": self.clocks.strobes}


# FILES
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("//"):
                values.append(int(text, 16))
    return values


def write_hex(path, values, digits, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write("// %s\n" % header)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def frame_word(frame):
    return frame["last_line"] | (frame["beats"] << 32) | (frame["launch"] << 48)


def write_outputs(folder, lines, result, header=None):
    frames = [frame_word(frame) for frame in result["frames"]]
    east = [east_word(beat) for beat in result["east_frames"]]
    answers = [east_word(beat) for beat in result["answers"]]
    counts = len(lines) | (len(frames) << 32) | (len(east) << 64) | (len(answers) << 96)
    write_hex("%s/west.hex" % folder, lines, 16, header)
    write_hex("%s/frames.hex" % folder, frames, 32, header)
    write_hex("%s/east_frames.hex" % folder, east, 32, header)
    write_hex("%s/east_answers.hex" % folder, answers, 32, header)
    write_hex("%s/counts.hex" % folder, [counts], 32, header)


def summary(result):
    names = ["delivered", "descriptor", "overlap", "truncated", "east", "phase", "lost answer", "bad request"]
    counters = ", ".join("%s %d" % (name, value) for name, value in zip(names, result["counters"]))
    return "%d frames delivered, %d frame beats, %d answers; counters: %s" % (
        len(result["frames"]), len(result["east_frames"]), len(result["answers"]), counters)


def main():
    parser = argparse.ArgumentParser(description="Run the Carthage-DIL model on a west stream.")
    parser.add_argument("west", help="west.hex of a case")
    parser.add_argument("--check", metavar="FOLDER", help="compare with the expected files in FOLDER")
    parser.add_argument("--depth", type=int, default=CONTEXT_DEPTH)
    parser.add_argument("--log", action="store_true", help="print the model's event log")
    arguments = parser.parse_args()
    lines = read_hex(arguments.west)
    result = Model(lines, arguments.depth).run()
    if arguments.log:
        for time, text in result["log"]:
            print("%9d  %s" % (time, text))
    print(summary(result))
    if arguments.check:
        expected = {
            "frames.hex": [frame_word(frame) for frame in result["frames"]],
            "east_frames.hex": [east_word(beat) for beat in result["east_frames"]],
            "east_answers.hex": [east_word(beat) for beat in result["answers"]],
        }
        expected["counts.hex"] = [len(lines) | (len(expected["frames.hex"]) << 32) |
                                  (len(expected["east_frames.hex"]) << 64) |
                                  (len(expected["east_answers.hex"]) << 96)]
        failed = False
        for name, values in expected.items():
            found = read_hex("%s/%s" % (arguments.check, name))
            if found != values:
                mismatch = next((n for n, pair in enumerate(zip(found, values)) if pair[0] != pair[1]),
                                min(len(found), len(values)))
                print("%s differs at item %d (%d items found, %d expected)" % (name, mismatch, len(found), len(values)))
                failed = True
        return 1 if failed else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
