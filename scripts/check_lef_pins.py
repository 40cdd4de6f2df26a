#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# PIN SIDES
# The same rules as the pin side check of scripts/check_floorplan.tcl, which holds them in code rather than as data,
# so they are repeated here. Any signal pin that matches none of them fails.
SIDE_RULES = [
    ("west", ["s_axis_*"], "Metal3"),
    ("east", ["m_axis_*"], "Metal3"),
    ("north", ["clk_core", "scan_clk", "sync_strobe", "rst_core_n", "rst_div2_n", "rst_div4_n", "test_mode",
               "scan_en", "scan_in*", "scan_out*", "phase_div2", "phase_div4"], None),
]

EDGES = ("west", "east", "north", "south")
PIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$")
NUMBER = r"(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)"

failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL':4} {name:22} {detail}")
    if not ok:
        failures += 1


def finish():
    print(f"LEF PIN CHECK FAILED ({failures})" if failures else "LEF PIN CHECK PASSED")
    sys.exit(1 if failures else 0)


def listed(names, count=5):
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def read_order(path):
    """Returns {edge: (layer, [pins])} and a list of problems."""
    edges = {}
    edge = None
    seen = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if words[0] == "edge":
                edge = None
                if len(words) != 3 or words[1] not in EDGES:
                    problems.append(f"line {number} is not 'edge west|east|north|south LAYER'")
                elif words[1] in edges:
                    problems.append(f"line {number} starts the {words[1]} edge a second time")
                else:
                    edge = words[1]
                    edges[edge] = (words[2], [])
            elif len(words) != 1 or not PIN_NAME.match(text):
                problems.append(f"line {number} is not a pin name")
            elif edge is None:
                problems.append(f"line {number} names {text} outside a valid edge")
            elif text in seen:
                problems.append(f"line {number} names {text} a second time (first on line {seen[text]})")
            else:
                seen[text] = number
                edges[edge][1].append(text)
    return edges, problems


def read_lef(path):
    """Returns the macro size, {pin: (use, [(layer, x1, y1, x2, y2)])} and a list of problems."""
    size = None
    origin = (0.0, 0.0)
    pins = {}
    problems = []
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if pin is None:
                match = re.match(rf"^SIZE\s+{NUMBER}\s+BY\s+{NUMBER}\s*;$", text)
                if match:
                    size = (float(match.group(1)), float(match.group(2)))
                match = re.match(rf"^ORIGIN\s+{NUMBER}\s+{NUMBER}\s*;$", text)
                if match:
                    origin = (float(match.group(1)), float(match.group(2)))
                match = re.match(r"^PIN\s+(\S+)$", text)
                if match:
                    pin = match.group(1)
                    layer = None
                    pins[pin] = ["SIGNAL", []]
                continue

            # Inside a PIN section every statement must be understood, to avoid a shape that is silently dropped.
            words = text.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2:
                if words[1] != pin:
                    problems.append(f"line {number}: END {words[1]} inside PIN {pin}")
                pin = None
            elif words[0] == "USE" and len(words) == 3:
                pins[pin][0] = words[1]
            elif words[0] in ("DIRECTION", "SHAPE") or words[0].startswith("ANTENNA"):
                pass
            elif text in ("PORT", "END"):
                layer = None
            elif words[0] == "LAYER" and len(words) in (3, 4) and text.endswith(";"):
                layer = words[1]
            else:
                match = re.match(rf"^RECT\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;$", text)
                if match and layer is not None:
                    x1, y1, x2, y2 = (float(value) for value in match.groups())
                    pins[pin][1].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                else:
                    problems.append(f"line {number} in PIN {pin} is not understood: {text}")
    if pin is not None:
        problems.append(f"PIN {pin} has no END")
    for name, (use, shapes) in pins.items():
        if not shapes:
            problems.append(f"PIN {name} has no RECT")
    if origin != (0.0, 0.0):
        problems.append(f"ORIGIN {origin[0]} {origin[1]} is not handled, only 0 0")
    return size, pins, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="build/views/lef/carthage_dil.lef")
    parser.add_argument("--order", default="flow/carthage_dil.pins")
    args = parser.parse_args()

    # INPUTS
    try:
        edges, problems = read_order(args.order)
    except OSError as error:
        result(False, "order_file", str(error))
        finish()
    order_count = sum(len(names) for _, names in edges.values())
    result(not problems and order_count > 0, "order_file",
           f"{args.order}: {order_count} pins on {len(edges)} edges" + (f", {listed(problems, 3)}" if problems else ""))

    try:
        size, lef_pins, problems = read_lef(args.lef)
    except OSError as error:
        result(False, "lef_file", str(error))
        finish()
    result(size is not None, "lef_size", f"{args.lef}: SIZE {size[0]} BY {size[1]}" if size else f"{args.lef}: no SIZE")
    result(not problems and len(lef_pins) > 0, "lef_pins",
           f"{len(lef_pins)} PIN sections" + (f", {listed(problems, 3)}" if problems else " read"))
    if size is None:
        finish()
    width, height = size

    # PIN SETS
    signal = {name: shapes for name, (use, shapes) in lef_pins.items() if use not in ("POWER", "GROUND") and shapes}
    in_order = {name for _, names in edges.values() for name in names}
    missing = sorted(set(signal) - in_order)
    extra = sorted(in_order - set(signal))
    result(not missing, "lef_pins_in_order", f"{len(signal)} signal pins in the LEF" +
           (f", not in the order file: {listed(missing)}" if missing else ", every one in the order file"))
    result(not extra, "order_pins_in_lef", f"{len(in_order)} pins in the order file" +
           (f", not signal pins of the LEF: {listed(extra)}" if extra else ", every one in the LEF"))

    # EDGES, LAYERS AND ORDER
    def touches(shape, edge):
        _, x1, y1, x2, y2 = shape
        # Within half a database unit, because the coordinates are printed decimals.
        near = lambda a, b: abs(a - b) < 0.0005
        return {"west": near(x1, 0.0), "east": near(x2, width), "north": near(y2, height), "south": near(y1, 0.0)}[edge]

    def offset(shape, edge):
        _, x1, y1, x2, y2 = shape
        return (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2

    for edge, (layer, names) in edges.items():
        present = [name for name in names if name in signal]
        off_edge = [name for name in present if not any(touches(shape, edge) for shape in signal[name])]
        result(not off_edge, f"{edge}_edge", f"{len(present)} pins" +
               (f", not touching the {edge} edge: {listed(off_edge)}" if off_edge else f" touching the {edge} edge"))

        off_layer = [name for name in present if any(shape[0] != layer for shape in signal[name])]
        result(not off_layer, f"{edge}_layer",
               f"not on {layer}: {listed(off_layer)}" if off_layer else f"every pin on {layer}")

        placed = [name for name in present if name not in off_edge]
        positions = {name: min(offset(shape, edge) for shape in signal[name] if touches(shape, edge)) for name in placed}
        by_position = sorted(placed, key=lambda name: positions[name])
        wrong = [(index, name, by_position[index]) for index, name in enumerate(placed) if by_position[index] != name]
        ties = len(set(positions.values())) != len(positions)
        if wrong:
            index, expected, found = wrong[0]
            detail = (f"{len(wrong)} places differ, first at place {index + 1}: the file has {expected}, "
                      f"the LEF {found} at {positions[found]:.2f} um")
        else:
            detail = f"{len(placed)} pins in the file's order"
        if ties:
            detail += ", two pins share one offset"
        result(not wrong and not ties, f"{edge}_order", detail)

    # FLOORPLAN SIDES
    misplaced = []
    for name, shapes in sorted(signal.items()):
        rule = [(side, layer) for side, patterns, layer in SIDE_RULES
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(rule) != 1:
            misplaced.append(f"{name} (no side)")
            continue
        side, layer = rule[0]
        if not any(touches(shape, side) for shape in shapes):
            misplaced.append(f"{name} (not on {side})")
        elif layer is not None and any(shape[0] != layer for shape in shapes):
            misplaced.append(f"{name} (not on {layer})")
        elif side not in edges or name not in edges[side][1]:
            misplaced.append(f"{name} (not on the {side} edge of the order file)")
    counts = {side: sum(1 for name in signal if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
              for side, patterns, _ in SIDE_RULES}
    result(not misplaced, "pin_sides", ", ".join(f"{side} {count}" for side, count in counts.items()) +
           (f", misplaced: {listed(misplaced)}" if misplaced else ""))

    finish()


if __name__ == "__main__":
    main()
