#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE_SHARE = 0.02
TOLERANCE_FLOOR = 0.020
CHECKS = {"max": "setup", "min": "hold"}


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            expected = {"clock": 6, "delay": 7, "slack": 4, "port": 3, "uncertainty": 3, "driver": 2, "load": 2,
                        "derate": 4}
            if fields[0] not in expected or len(fields) != expected[fields[0]]:
                raise ValueError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            rows.append(fields)
    return rows


def slack_value(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{where}: slack '{text}' is not a number")


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(mode, corner, block_path, wrapper_path):
    block = read_table(block_path)
    wrapper = read_table(wrapper_path)
    clocks = {row[1]: (float(row[2]), row[5]) for row in block if row[0] == "clock"}
    ports = {row[1]: row[2] for row in block if row[0] == "port"}
    delays = {}
    for row in block:
        if row[0] == "delay":
            delays.setdefault(row[1], set()).add(row[3])
    block_slack = {(row[1], row[2]): slack_value(row[3], block_path) for row in block if row[0] == "slack"}
    model_slack = {(row[1], row[2]): slack_value(row[3], wrapper_path) for row in wrapper if row[0] == "slack"}
    if not ports or not clocks:
        raise ValueError(f"{block_path}: no ports or no clocks")
    clock_ports = {source for _, source in clocks.values() if source != "-"}

    failures = 0
    lines = []
    groups = {}
    for port, direction in sorted(ports.items()):
        if port in clock_ports:
            continue
        for side in CHECKS:
            key = (port, side)
            if key not in block_slack or key not in model_slack:
                lines.append(f"FAIL {mode} {corner} {port} {CHECKS[side]}: slack missing from a table")
                failures += 1
                continue
            if port not in delays:
                if port in ("VDD", "VSS"):
                    reason = "supply pin"
                elif block_slack.get((port, "max")) is not None:
                    reason = "asynchronous, bounded by set_max_delay and without hold in the block SDC, which Liberty can't carry"
                else:
                    reason = "no timing in this mode (static, or a clock input that the mode leaves unused)"
                groups.setdefault((group_of(port), side, "list", reason), []).append((port, block_slack[key], None))
                continue
            clock_names = delays[port]
            if len(clock_names) != 1:
                lines.append(f"FAIL {mode} {corner} {port}: budgets on several clocks {sorted(clock_names)}")
                failures += 1
                continue
            clock = next(iter(clock_names))
            period, source = clocks[clock]
            tolerance = max(TOLERANCE_SHARE * period, TOLERANCE_FLOOR)
            kind = "compare" if source != "-" else "multicycle"
            groups.setdefault((group_of(port), side, kind, f"{clock} {tolerance:.3f}"), []).append(
                (port, block_slack[key], model_slack[key]))

    for (group, side, kind, detail), members in sorted(groups.items()):
        count = len(members)
        if kind == "list":
            worst = [slack for _, slack, _ in members if slack is not None]
            figure = f"block {min(worst):8.3f}" if worst else "block     none"
            lines.append(f"LIST {mode:5} {corner:16} {group:14} {CHECKS[side]:5} {count:3}  {figure}  {detail}")
            continue
        clock, tolerance = detail.split()
        tolerance = float(tolerance)
        worst_block = worst_model = None
        worst_gap = 0.0
        bad = []
        for port, block_value, model_value in members:
            if (block_value is None) != (model_value is None):
                bad.append(port)
                continue
            if block_value is None:
                continue
            gap = model_value - block_value
            worst_gap = gap if abs(gap) > abs(worst_gap) else worst_gap
            worst_block = block_value if worst_block is None else min(worst_block, block_value)
            worst_model = model_value if worst_model is None else min(worst_model, model_value)
            if abs(gap) > tolerance:
                bad.append(port)
        status = "FAIL" if bad else ("LIST" if kind == "multicycle" else "PASS")
        failures += bool(bad)
        text_block = "none" if worst_block is None else f"{worst_block:.3f}"
        text_model = "none" if worst_model is None else f"{worst_model:.3f}"
        note = f"on {clock}, model relates it to the port clock, chip adds the multicycle path" if kind == "multicycle" else f"on {clock}"
        if bad:
            note += f"; off: {', '.join(bad[:4])}{' ...' if len(bad) > 4 else ''}"
        lines.append(f"{status} {mode:5} {corner:16} {group:14} {CHECKS[side]:5} {count:3}  block {text_block:>8}  "
                     f"model {text_model:>8}  gap {worst_gap:7.3f}  limit {tolerance:.3f}  {note}")
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description="Port slacks of the block against those of its Liberty abstract.")
    parser.add_argument("pairs", nargs="+", help="MODE:CORNER:BLOCK_TABLE:WRAPPER_TABLE")
    arguments = parser.parse_args()
    failures = 0
    print("stat mode  corner           ports          check   n  block slack (ns)  model slack (ns)  gap, limit")
    for pair in arguments.pairs:
        mode, corner, block_path, wrapper_path = pair.split(":")
        try:
            found, lines = compare(mode, corner, block_path, wrapper_path)
        except (OSError, ValueError) as error:
            print(f"FAIL {mode} {corner}: {error}")
            failures += 1
            continue
        failures += found
        print("\n".join(lines))
    print(f"ABSTRACT {'FAIL' if failures else 'PASS'} ({failures} failing groups)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
