import os
import re
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import carthage_model as model  # noqa: E402
import make_cases  # noqa: E402


RTL_TOP = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "carthage_dil.sv")


# CONTEXT DEPTH
def rtl_context_depth(path):
    """Default of CONTEXT_DEPTH in the top module's parameter list."""
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"parameter\s+int\s+CONTEXT_DEPTH\s*=\s*(\d+)", text)
    if len(found) != 1:
        raise ValueError("%s: %d defaults of CONTEXT_DEPTH found, expected one" % (path, len(found)))
    return int(found[0])


def test_context_depth_matches_rtl():
    assert model.CONTEXT_DEPTH == rtl_context_depth(RTL_TOP)


def test_context_depth_reader_refuses_a_top_without_it(tmp_path):
    top = tmp_path / "top.sv"
    top.write_text("module carthage_dil #(\n  parameter int DEPTH = 8\n) ();\nendmodule\n")
    with pytest.raises(ValueError):
        rtl_context_depth(str(top))


# GOLD CODE
def plain_sequences(code, count):
    """x and y straight from the recurrences, as lists."""
    total = model.GOLD_OFFSET + code + count
    x = [1] + [0] * 17
    y = [1] * 18
    while len(x) < total:
        i = len(x) - 18
        x.append(x[i + 7] ^ x[i])
        y.append(y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i])
    return x, y


@pytest.mark.parametrize("code", [0, 1, 77777])
def test_gold_code_two_ways(code):
    count = 300
    x, y = plain_sequences(code, count)
    expected = []
    for i in range(count):
        low = x[i + code] ^ y[i]
        high = x[i + code + model.GOLD_OFFSET] ^ y[i + model.GOLD_OFFSET]
        expected.append(2 * high + low)
    assert model.scrambling_indices(model.gold_init_for_code(code), count) == expected


def test_gold_code_zero_is_reset_value():
    assert model.gold_init_for_code(0) == model.CONTEXT_RESET[2] == 1
    indices = model.scrambling_indices(1, 1000)
    assert set(indices) == {0, 1, 2, 3}


# SYMBOLS
def test_constellation_labels_unique():
    for points in model.CONSTELLATIONS + [model.BPSK_ODD]:
        assert len(points) in (2, 4, 8, 16, 32)
        assert len(set(points)) == len(points)


def test_descramble_negation_saturates():
    assert model.descramble(-128, 5, 2) == (127, -5)
    assert model.descramble(3, -128, 1) == (-128, -3)
    assert model.descramble(3, -128, 3) == (127, 3)
    for index in range(4):
        i_value, q_value = make_cases.rotate(40, -17, index)
        assert model.descramble(i_value, q_value, index) == (40, -17)


def test_llr_signs_favour_bit_zero():
    for modulation, points in enumerate(model.CONSTELLATIONS):
        bits = model.BITS_PER_SYMBOL[modulation]
        for label, (cx, cy) in enumerate(points):
            llrs = model.demap(modulation, cx, cy, 0, 12)
            for j, llr in enumerate(llrs):
                bit = (label >> (bits - 1 - j)) & 1
                assert (llr < 0) == bool(bit), (modulation, label, j, llr)


def test_sat5_and_shift():
    assert model.sat5(100) == 15
    assert model.sat5(-100) == -16
    assert model.demap(1, 71, 71, 0, 11) == [142 ** 2 >> 11, 142 ** 2 >> 11]


# FRAME SIZES
@pytest.mark.parametrize("modulation, length, pilots, spread, symbols, beats", [
    (4, 0, False, False, 13050, 3240),
    (4, 0, True, False, 13338, 3240),
    (4, 1, False, False, 6570, 1620),
    (4, 2, False, False, 3330, 810),
    (3, 2, False, False, 4140, 810),
    (2, 2, True, False, 5598, 810),
    (1, 2, False, False, 8190, 810),
    (1, 2, True, True, 16686, 810),
    (1, 1, True, False, 16686, 1620),
    (0, 2, False, False, 16290, 810),
])
def test_frame_lengths(modulation, length, pilots, spread, symbols, beats):
    shape = model.frame_shape(make_cases.descriptor_of(modulation, length=length, pilots=pilots, spread=spread))
    assert shape["symbols"] == symbols
    assert shape["symbols"] % 2 == 0
    assert shape["beats"] == beats


def test_dummy_frame_length():
    assert model.frame_shape(make_cases.descriptor_of(4, dummy=True))["symbols"] == 3330


# EDGES
def test_reset_window_edges():
    lines = [0x7 << 60] * 40
    for index in range(10, 20):
        lines[index] &= ~(1 << model.RESET_BITS["div2"])
    clocks = model.Clocks(lines)
    span = clocks.windows[("div2", "div2")][0]
    assert span["first"] == 2 * 12
    assert span["last"] == 2 * 21
    assert span["normal"] == 2 * 22


def test_strobe_moves_clk_div4_only_on_even_lines():
    lines = [0x7 << 60] * 40
    lines[9] |= 1 << model.STROBE_BIT
    lines[20] |= 1 << model.STROBE_BIT
    clocks = model.Clocks(lines)
    assert [strobe["moved"] for strobe in clocks.strobes] == [False, True]
    assert clocks.is_div4(40) and not clocks.is_div4(44) and clocks.is_div4(42)


# OVERLAP RULE
def overlap_case(left):
    case = make_cases.Case("overlap_rule", 5, [])
    case.write_context(1, 5, 1234)
    case.write_modcod(4, 0, 4, [0, 1, 2, 3, 4])
    case.idle(4)
    medium = case.frame(4, length=1, beam=1)
    aligned = case.due(medium) - model.FRAME_LATENCY
    case.frame(4, beam=1, end_line=(aligned + 4 * (1625 - left)) // 2)
    case.close()
    return case.run()


def test_overlap_rule_five_beats_left_is_kept():
    result = overlap_case(5)
    assert result["counters"][model.OVERLAP_DROP] == 0
    first, second = result["frames"]
    assert second["launch"] == first["launch"] + 4 * first["beats"]
    assert second["capture"] - first["launch"] == 4 * (first["beats"] - 6)


def test_overlap_rule_six_beats_left_is_dropped():
    result = overlap_case(6)
    assert result["counters"][model.OVERLAP_DROP] == 1
    assert len(result["frames"]) == 1


# EAST BEATS
def test_beat_packing():
    llrs = [(n % 32) - 16 for n in range(40)]
    beats = model.pack_beats(llrs, 0x1234)
    assert len(beats) == 2
    data, last, tuser = beats[1]
    assert last == 1 and tuser == 0x1234 << 3
    assert (data >> 5) & 31 == llrs[21] & 31
    assert beats[0][2] == (0x1234 << 3) | 2


# WRONG INPUTS
def test_reserved_line_bits_are_refused():
    lines = [0x7 << 60] * 4
    lines[2] |= 1 << 58
    with pytest.raises(ValueError):
        model.Model(lines)


def test_wrong_gold_code_is_caught():
    case = make_cases.Case("wrong_gold", 6, [])
    case.write_context(1, 5, 4321)
    case.write_modcod(4, 0, 4, [0, 1, 2, 3, 4])
    case.idle(4)
    case.contexts[1] = (0, 5, model.gold_init_for_code(4322))
    frame = case.frame(4, beam=1)
    case.close()
    result = case.run()
    assert make_cases.bit_errors(case.sent[frame["start"]], result["frames"][0]) > 0.2


def test_core_reset_while_a_frame_leaves_is_refused():
    case = make_cases.Case("core_reset_hazard", 7, [])
    case.idle(4)
    case.frame(4, beam=1)
    case.idle(200)
    case.reset("core", 0)
    case.idle(4)
    case.reset("core", 1)
    case.idle(1800)
    with pytest.raises(model.CaseHazard):
        case.run()
