#!/usr/bin/env python3
"""Sums the tables of scripts/power_table.tcl into the power tables of doc/plan.rst (Power)."""

import argparse
import collections
import csv
import re
import sys

VOLTS = 1.2

# Typical SRAM energies in pJ per cycle, RM_IHPSG13_1P_2048x64_c2_bm_bist typical Liberty, A_CLK internal power
READ_PJ = 122.394
WRITE_PJ = 155.3678

# Data flow of a normal frame: 64,800 LLRs at 12 LLRs a word, each word written once and read once
FRAME_WORDS = 5400

TREE_KINDS = [
    ("clk_core root delay cells", r"^clk_core_root_delay"),
    ("divided clock roots, repeaters and delay cells", r"^(clk_div[24]_|u_clock_reset/clk_div[24]_|far_|u_clock_reset/far_)"),
    ("late taps and their delay cells", r"late_tap"),
    ("tree builder's latency buffers", r"delaybuf_"),
    ("tree builder's leaf buffers", r"^clkbuf_leaf_"),
    ("tree builder's upper buffers", r"clkbuf_"),
    ("clock fanout buffers", r"clock_fanout"),
    ("clock pin buffers", r"clock_pin_buffer"),
    ("root mux and other", r"."),
]


def read(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder written by scripts/power_table.tcl")
    parser.add_argument("--cycles", type=float, required=True, help="clk_core cycles of the workload")
    parser.add_argument("--frames", type=int, default=3, help="normal frames in the workload")
    parser.add_argument("--signoff-mw", type=float, help="sign-off's power_mw for the same database")
    args = parser.parse_args()

    instances = read(f"{args.tables}/instances.tsv")
    if not instances:
        sys.exit("power table: no instances")
    total = 0.0
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    tree = collections.defaultdict(lambda: [0, 0.0])
    macros = {}
    leakage = 0.0

    def add(group, count, internal, switching):
        entry = groups[group]
        entry[0] += count
        entry[1] += internal
        entry[2] += switching

    for row in instances:
        internal, switching, leak = float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"])
        clock_pin = float(row["clock_pin_w"])
        total += internal + switching + leak
        leakage += leak
        group = row["group"]
        if group == "register":
            add("register clock pins", 1, clock_pin, 0.0)
            add("registers, data", 0, internal - clock_pin, switching)
            units[row["unit"]]["register clock pins"] += clock_pin
            units[row["unit"]]["registers, data"] += internal - clock_pin + switching
        else:
            label = {"clock_tree": "clock tree buffers, inverters and delay cells", "clock_gate": "clock gates",
                     "clock_divider": "divider flops", "macro": "SRAM macros", "logic": "combinational logic",
                     "repair": "repair buffers (hold, fanout, wire)"}[group]
            add(label, 1, internal, switching)
            units[row["unit"]][label] += internal + switching
        if group == "clock_tree":
            kind = next(name for name, pattern in TREE_KINDS if re.search(pattern, row["instance"]))
            tree[(kind, row["cell"])][0] += 1
            tree[(kind, row["cell"])][1] += internal + switching + leak
        if group == "macro":
            macros[row["instance"]] = internal + switching + leak

    if args.signoff_mw is not None and abs(total * 1e3 - args.signoff_mw) > 0.001 * args.signoff_mw:
        sys.exit(f"power table: total {total * 1e3:.3f} mW against sign-off's {args.signoff_mw:.3f} mW")

    order = ["clock tree buffers, inverters and delay cells", "clock gates", "divider flops", "register clock pins",
             "registers, data", "combinational logic", "repair buffers (hold, fanout, wire)", "SRAM macros"]
    rows = []
    for name in order:
        count, internal, switching, _ = groups[name]
        rows.append([name, count, mw(internal), mw(switching), mw(internal + switching),
                     f"{100 * (internal + switching) / total:.1f}"])
    rows.append(["leakage, every cell", "", "", "", mw(leakage), f"{100 * leakage / total:.1f}"])
    rows.append(["total", len(instances), "", "", mw(total), "100.0"])
    print("Power by group (mW)\n")
    print(table(["group", "cells", "internal", "switching", "total", "%"], rows))

    # Units
    columns = ["clock tree buffers, inverters and delay cells", "clock gates", "register clock pins", "registers, data",
               "combinational logic", "repair buffers (hold, fanout, wire)", "SRAM macros"]
    short = ["tree", "gates", "reg clock", "reg data", "logic", "repair", "SRAM"]
    rows = []
    for unit in sorted(units, key=lambda name: -sum(units[name].values())):
        values = units[unit]
        rows.append([unit] + [mw(values[column]) for column in columns] + [mw(sum(values.values()))])
    print("\nDynamic power by unit (mW)\n")
    print(table(["unit"] + short + ["total"], rows))

    # Clock tree cells
    rows = []
    for (kind, cell), (count, power) in sorted(tree.items(), key=lambda item: -item[1][1]):
        rows.append([kind, cell, count, mw(power)])
    print("\nClock tree cells (mW)\n")
    print(table(["kind", "cell", "cells", "power"], rows))

    # Clock gates
    gates = read(f"{args.tables}/clock_gates.tsv")
    sinks = read(f"{args.tables}/clock_sinks.tsv")
    parent = {gate["gate"]: gate["parent"] for gate in gates}

    def domain(gate):
        while gate:
            if "u_clock_reset/" in gate and "div2" in gate:
                return "clk_div2"
            if "u_clock_reset/" in gate and "div4" in gate:
                return "clk_div4"
            gate = parent.get(gate, "")
        return "clk_core"

    def functional(gate):
        return bool(gate) and "u_clock_reset/" not in gate

    def gated(gate):
        while gate:
            if functional(gate):
                return True
            gate = parent.get(gate, "")
        return False

    register_names = {row["instance"] for row in instances if row["group"] in ("register", "clock_divider")}
    share = collections.defaultdict(lambda: [0, 0])
    for sink in sinks:
        if sink["sink"] not in register_names:
            continue
        entry = share[domain(sink["gate"])]
        entry[0] += 1
        entry[1] += gated(sink["gate"])
    rows = [[name, count, behind, f"{100 * behind / count:.1f}"] for name, (count, behind) in sorted(share.items())]
    print("\nRegisters behind a functional clock gate\n")
    print(table(["domain", "registers", "gated", "%"], rows))

    families = collections.defaultdict(lambda: [0, 0, 0.0])
    for gate in gates:
        if not functional(gate["gate"]):
            continue
        family = re.sub(r"\[\d+\]", "[n]", gate["gate"])
        entry = families[(family, domain(gate["gate"]))]
        entry[0] += 1
        entry[1] += int(gate["sinks"])
        entry[2] += float(gate["enable_duty"])
    rows = [[family, clock, count, sinks_, f"{100 * duty / count:.2f}"]
            for (family, clock), (count, sinks_, duty) in sorted(families.items())]
    print("\nFunctional clock gates (enable duty averaged over each family)\n")
    print(table(["gate", "domain", "gates", "sinks", "enable %"], rows))

    # SRAMs
    memories = collections.defaultdict(dict)
    for row in read(f"{args.tables}/memories.tsv"):
        memories[row["macro"]][row["pin"]] = float(row["duty"])
    rows = []
    reads_total = writes_total = 0.0
    for macro in sorted(memories):
        reads = memories[macro]["A_REN"] * args.cycles
        writes = memories[macro]["A_WEN"] * args.cycles
        reads_total += reads
        writes_total += writes
        energy = (reads * READ_PJ + writes * WRITE_PJ) * 1e-12
        rows.append([macro.split("/")[1], f"{reads:.0f}", f"{writes:.0f}", f"{args.cycles - reads - writes:.0f}",
                     f"{energy * 1e9:.1f}", mw(macros.get(macro, 0.0))])
    print(f"\nSRAM cycles over the workload ({args.cycles:.0f} clk_core cycles)\n")
    print(table(["macro", "reads", "writes", "idle", "energy nJ", "power"], rows))
    print(f"\nPer normal frame: {reads_total / args.frames:.0f} reads and {writes_total / args.frames:.0f} writes, "
          f"against {FRAME_WORDS} of each that the data flow needs.")

    # Nets
    # A driver's switching power is that of the net on its output: wire, pins and any port load.
    driven = {}
    for row in read(f"{args.tables}/nets.tsv"):
        driven[row["driver"].rsplit("/", 1)[0]] = (row["net"], float(row["toggles_per_s"]))
    nets = []
    for row in instances:
        if row["instance"] in driven and float(row["switching_w"]) > 0:
            net, toggles = driven[row["instance"]]
            capacitance = 2 * float(row["switching_w"]) / (VOLTS ** 2 * toggles) if toggles else 0.0
            nets.append((float(row["switching_w"]), net, row["instance"], row["cell"], capacitance))
    nets.sort(reverse=True)
    rows = [[net, f"{driver} ({cell})", f"{capacitance * 1e15:.0f}", f"{power * 1e6:.1f}"]
            for power, net, driver, cell, capacitance in nets[:15]]
    print("\nNets with the highest switching power (uW; capacitance implied by the power and the toggle rate, fF)\n")
    print(table(["net", "driver", "fF", "uW"], rows))
    ports = {row["port"] for row in read(f"{args.tables}/ports.tsv") if row["direction"] == "output"}
    port_power = sum(power for power, net, driver, cell, capacitance in nets if net in ports)
    print(f"\nOutput port nets: {mw(port_power)} mW of switching, within their drivers' groups above.")
    print(f"Total {total * 1e3:.3f} mW over {len(instances)} instances.")


if __name__ == "__main__":
    main()
