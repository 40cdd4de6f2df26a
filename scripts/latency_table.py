#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

# ACCEPTANCE FRAME TYPES
# (frame type, modulation, size, bench run)
FRAME_TYPES = [
    ("short QPSK", "qpsk", "short", "short_frames"),
    ("short 8PSK", "8psk", "short", "short_frames"),
    ("short 16APSK", "16apsk", "short", "short_frames"),
    ("short 32APSK", "32apsk", "short", "short_frames"),
    ("normal 32APSK", "32apsk", "normal", "long_frames"),
]
KINDS = ("rtl", "netlist")

BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 1800

LATENCY_LINE = re.compile(r"LATENCY frame=(\d+) modcod=([0-9a-f]{2}) modulation=([0-9a-z]+) size=([a-z]+) "
                          r"pilots=([01]) spread=([01]) cycles=(-?\d+) from_capture=(-?\d+)")
ON_TIME_LINE = re.compile(r"case \S+: frame beats \d+ of \d+, answers \d+ of \d+, first beats on time (\d+) of (\d+)")
FIGURE_LINE = re.compile(r"FIGURE latency_cycles (\d+)")

VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "--x-initial", "unique",
    "--x-assign", "unique", "--output-groups", "3", "--output-split-cfuncs", "1000",
]
RUN_OPTIONS = ["+period_ns=11.428", "+verilator+rand+reset+2", "+verilator+seed+1"]


class TableError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise TableError(f"{command[0]} timed out after {timeout} s (log in {log})")
        except OSError as error:
            raise TableError(f"cannot start {command[0]}: {error}")
    return result.returncode


# CELL MODELS
# Verilator updates the output of a sequential UDP at once, not in the NBA region, so a behavioral block on
# the same edge (the SRAM model) reads a flop's new value. The copy of the cell models instantiates these
# modules in place of the kit's sequential UDPs. They keep the tables' 0 and 1 rows.
STATE_MODULES = {
    "ihp_dff_r": """module ihp_dff_r_nba (output reg q, input v, input clk, input d, input r, input xcr);
  always @(posedge clk or posedge r)
    if (r)
      q <= 1'b0;
    else
      q <= d;
endmodule
""",
    "ihp_dff_sr_1": """module ihp_dff_sr_1_nba (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r)
    if (s)
      q <= 1'b1;
    else if (r)
      q <= 1'b0;
    else
      q <= d;
  always @(negedge s)
    if (r)
      q <= 1'b0;
endmodule
""",
    "ihp_latch": """module ihp_latch_nba (output reg q, input v, input clk, input d);
  always @*
    if (clk)
      q <= d;
endmodule
""",
    "ihp_latch_r": """module ihp_latch_r_nba (output reg q, input v, input clk, input d, input r);
  always @*
    if (r)
      q <= 1'b0;
    else if (clk)
      q <= d;
endmodule
""",
}
COMBINATIONAL_UDPS = {"ihp_mux2", "ihp_mux4", "ihp_mux8"}


# Verilator also drives the delayed signals of $setuphold but not those of $recrem, so the flops'
# delayed_RESET_B would stay low and every flop sit in reset. The copy ties each delayed signal to its port
# and drops the specify block of those cells. The simulation has zero delay either way.
def zero_delay_cells(source, target):
    text = open(source).read()
    used = set(re.findall(r"(?m)^\s*(ihp_\w+)\s*\(", text))
    unknown = used - set(STATE_MODULES) - COMBINATIONAL_UDPS
    if unknown:
        raise TableError(f"{source}: no replacement for the UDPs {', '.join(sorted(unknown))}")
    count = 0

    def rename(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}{match.group(2)}_nba u_state_{count} ("

    text = re.sub(r"(?m)^(\s*)(" + "|".join(STATE_MODULES) + r")\s*\(", rename, text)
    modules = re.split(r"(?m)^(?=\s*module\s)", text)
    output = []
    changed = 0
    for module in modules:
        name = re.match(r"\s*module\s+(\w+)", module)
        delayed = re.findall(r"\bdelayed_(\w+)", " ".join(re.findall(r"(?m)^\s*wire\s+(delayed_[^;]*);", module)))
        if not name or not delayed:
            output.append(module)
            continue
        inputs = set(re.findall(r"\w+", " ".join(re.findall(r"(?m)^\s*input\s+([^;]*);", module))))
        for port in delayed:
            if port not in inputs:
                raise TableError(f"{source}: {name.group(1)} has delayed_{port} without an input {port}")
        body = re.sub(r"(?s)\bspecify\b.*?\bendspecify\b", "", module)
        ties = "".join(f"\tassign delayed_{port} = {port};\n" for port in delayed)
        body, ends = re.subn(r"\bendmodule\b", ties + "endmodule", body, count=1)
        if ends != 1:
            raise TableError(f"{source}: no endmodule in {name.group(1)}")
        output.append(body)
        changed += 1
    if changed == 0:
        raise TableError(f"{source}: no cell with delayed signals found, the model layout has changed")
    with open(target, "w") as handle:
        handle.write("".join(output))
        handle.write("\n" + "\n".join(STATE_MODULES.values()))
    return changed


def kit_models(out):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    udp = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    srams = [os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
             os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_2048x64_c2_bm_bist.v")]
    for path in [udp, cells] + srams:
        if not os.path.isfile(path):
            raise TableError(f"missing kit model {path} (PDK_ROOT={os.environ.get('PDK_ROOT', '')})")
    os.makedirs(out, exist_ok=True)
    copy = os.path.join(out, "sg13g2_stdcell_zero_delay.v")
    zero_delay_cells(cells, copy)
    return [udp, copy] + srams, [udp, cells] + srams


# BUILD AND RUN
def build(kind, design, bench, models, out, jobs):
    folder = os.path.join(out, kind)
    binary = os.path.join(folder, "obj", "bench")
    sources = models + design + bench
    for path in sources:
        if not os.path.isfile(path):
            raise TableError(f"missing source {path}")
    stamp_text = json.dumps([VERILATOR_OPTIONS, [(path, sha256(path)) for path in sources]])
    stamp = os.path.join(folder, "stamp.json")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == stamp_text:
        print(f"{kind}: bench binary up to date", flush=True)
        return 0.0
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)

    start = time.time()
    command = ["verilator"] + VERILATOR_OPTIONS + ["--Mdir", os.path.join(folder, "obj"), "--cc", "--main",
                                                   "--exe", "--prefix", "Vbench", "--top-module",
                                                   "carthage_dil_tb", "-o", "bench"] + sources
    log = os.path.join(folder, "verilate.log")
    status = run(command, log, BUILD_TIMEOUT)
    if status != 0:
        raise TableError(f"{kind}: verilator exited with {status} (log in {log})")
    command = ["make", "-s", "-C", os.path.join(folder, "obj"), "-f", "Vbench.mk", f"-j{jobs}",
               "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    log = os.path.join(folder, "build.log")
    status = run(command, log, BUILD_TIMEOUT)
    if status != 0 or not os.path.isfile(binary):
        raise TableError(f"{kind}: C++ build exited with {status} (log in {log})")
    with open(stamp, "w") as handle:
        handle.write(stamp_text)
    seconds = time.time() - start
    print(f"{kind}: bench built in {seconds:.0f} s", flush=True)
    return seconds


def simulate(kind, case, out):
    folder = os.path.join(out, kind)
    log = os.path.join(folder, f"{case}.log")
    start = time.time()
    status = run([os.path.join(folder, "obj", "bench"), f"+test={case}"] + RUN_OPTIONS, log, RUN_TIMEOUT)
    seconds = time.time() - start
    print(f"{kind} {case}: exit {status} after {seconds:.1f} s", flush=True)
    if status != 0:
        raise TableError(f"{kind} {case}: bench exited with {status} (log in {log})")
    return log, seconds


# LOG PARSING
def parse_log(path, label):
    if not os.path.isfile(path):
        raise TableError(f"{label}: no log {path}")
    frames = []
    verdicts = []
    on_time = None
    figure = None
    for number, line in enumerate(open(path, errors="replace").read().splitlines(), 1):
        line = line.strip()
        if line.startswith("LATENCY"):
            match = LATENCY_LINE.fullmatch(line)
            if not match:
                raise TableError(f"{label}: cannot parse line {number} of {path}: {line}")
            frame, modcod, modulation, size, pilots, spread, cycles, from_capture = match.groups()
            if int(cycles) < 0:
                raise TableError(f"{label}: frame {frame} has no aligned clk_div4 edge (line {number} of {path})")
            frames.append({"frame": int(frame), "modcod": modcod, "modulation": modulation, "size": size,
                           "pilots": int(pilots), "spread": int(spread), "cycles": int(cycles),
                           "from_capture": int(from_capture)})
        elif line.startswith("BENCH "):
            verdicts.append(line)
        elif line.startswith("FIGURE latency_cycles"):
            match = FIGURE_LINE.fullmatch(line)
            if not match:
                raise TableError(f"{label}: cannot parse line {number} of {path}: {line}")
            figure = int(match.group(1))
        elif line.startswith("case ") and "first beats on time" in line:
            match = ON_TIME_LINE.fullmatch(line)
            if not match:
                raise TableError(f"{label}: cannot parse line {number} of {path}: {line}")
            on_time = (int(match.group(1)), int(match.group(2)))

    if verdicts != ["BENCH PASS"]:
        raise TableError(f"{label}: the bench did not pass ({'; '.join(verdicts) or 'no verdict line'}, log {path})")
    if on_time is None or figure is None:
        raise TableError(f"{label}: no frame summary or no FIGURE latency_cycles line in {path}")
    if on_time[0] != on_time[1] or len(frames) != on_time[0]:
        raise TableError(f"{label}: {len(frames)} LATENCY lines, the bench counts {on_time[0]} of {on_time[1]} "
                         f"first beats on time ({path})")
    if [frame["frame"] for frame in frames] != list(range(len(frames))):
        raise TableError(f"{label}: LATENCY lines out of order or missing a frame ({path})")
    if max(frame["from_capture"] for frame in frames) != figure:
        raise TableError(f"{label}: FIGURE latency_cycles {figure} differs from the largest per-frame count ({path})")
    return frames


# TABLE
def frame_text(frames):
    return ", ".join(f"{frame['frame']} (modcod {frame['modcod']}{', pilots' if frame['pilots'] else ''})"
                     for frame in frames)


def values_text(frames, key):
    return ", ".join(str(value) for value in sorted({frame[key] for frame in frames}))


def write_table(path, rows, netlist_source, notes, times):
    lines = [
        ".. Generated by scripts/latency_table.py",
        "",
        "Latency by frame type",
        "=====================",
        "",
        "Latency is counted in clk_core cycles from the first clk_div4 edge at or after the capture of the beat",
        "holding a frame's last symbol to the clk_div4 edge that launches the frame's first beat. The last column",
        "counts from the capture edge itself.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Frame type",
        "     - Bench run",
        "     - Frame",
        "     - Latency on RTL",
        "     - Latency on netlist",
        "     - Netlist",
        "     - From capture edge (RTL / netlist)",
    ]
    for row in rows:
        lines += [
            f"   * - {row['type']}",
            f"     - {row['case']}",
            f"     - {row['frames']}",
            f"     - {row['rtl']}",
            f"     - {row['netlist']}",
            f"     - {netlist_source}",
            f"     - {row['capture']}",
        ]
    lines += ["", "Runs", "----", ""]
    lines += [f"* {note}" for note in notes]
    lines += ["", "======================  ==========", "Step                    Seconds", "======================  =========="]
    lines += [f"{step:<22}  {seconds:>10.1f}" for step, seconds in times]
    lines += ["======================  ==========", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/results/6_final.v")
    parser.add_argument("--design", default="design.json", help="design description, relative to the repository root")
    parser.add_argument("--out", default="build/latency")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--log", action="append", default=[], metavar="KIND:CASE=FILE",
                        help="take the log of this run from FILE instead of simulating it")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    netlist = os.path.abspath(args.netlist)
    logs = [(item.split("=", 1)[0], os.path.abspath(item.split("=", 1)[1]) if "=" in item else "") for item in args.log]
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    cases = sorted({case for _, _, _, case in FRAME_TYPES})
    table = os.path.join(out, "latency.rst")
    if os.path.exists(table):
        os.remove(table)
    total = time.time()
    times = []
    try:
        given = {}
        for run_name, log in logs:
            match = re.fullmatch(r"(rtl|netlist):(\w+)", run_name)
            if not match or match.group(2) not in cases or not log:
                raise TableError(f"--log {run_name}: expected KIND:CASE=FILE with KIND rtl or netlist and CASE one of "
                                 f"{', '.join(cases)}")
            given[(match.group(1), match.group(2))] = log

        # SOURCES
        simulated = {kind for kind in KINDS for case in cases if (kind, case) not in given}
        if "netlist" in simulated and not os.path.isfile(netlist):
            raise TableError(f"no netlist {netlist}")
        netlist_source = "logs given on the command line"
        if "netlist" in simulated:
            netlist_source = f"{netlist} (sha256 {sha256(netlist)[:16]})"
        description = json.load(open(args.design))
        design = description["files"]
        bench = description["bench"]["files"]

        # BUILDS
        os.makedirs(out, exist_ok=True)
        if simulated:
            models, originals = kit_models(os.path.join(out, "models"))
        for kind in KINDS:
            if kind in simulated:
                times.append((f"{kind} build", build(kind, design if kind == "rtl" else [netlist], bench, models,
                                                     out, args.jobs)))

        # RUNS
        frames = {}
        for kind in KINDS:
            for case in cases:
                if (kind, case) in given:
                    log = given[(kind, case)]
                else:
                    log, seconds = simulate(kind, case, out)
                    times.append((f"{kind} {case}", seconds))
                frames[(kind, case)] = parse_log(log, f"{kind} {case}")

        # COMPARISON
        errors = []
        for case in cases:
            if frames[("rtl", case)] != frames[("netlist", case)]:
                errors.append(f"{case}: RTL and netlist LATENCY lines differ")
        rows = []
        for name, modulation, size, case in FRAME_TYPES:
            picked = {kind: [frame for frame in frames[(kind, case)]
                             if frame["modulation"] == modulation and frame["size"] == size] for kind in KINDS}
            if not picked["rtl"] or not picked["netlist"]:
                missing = [kind for kind in KINDS if not picked[kind]]
                errors.append(f"{name}: no such frame in the {' and '.join(missing)} run of {case}")
                continue
            rows.append({"type": name, "case": case, "frames": frame_text(picked["rtl"]),
                         "rtl": values_text(picked["rtl"], "cycles"),
                         "netlist": values_text(picked["netlist"], "cycles"),
                         "capture": f"{values_text(picked['rtl'], 'from_capture')} / "
                                    f"{values_text(picked['netlist'], 'from_capture')}",
                         "values": {frame["cycles"] for kind in KINDS for frame in picked[kind]}})
        seen = set().union(*(row["values"] for row in rows)) if rows else set()
        if len(seen) > 1:
            errors.append(f"latency differs between frame types: {', '.join(str(value) for value in sorted(seen))} cycles")

        notes = [f"Bench runs: {', '.join(cases)}, func mode (test_mode 0, scan_en 0), testbench {' '.join(bench)}."]
        if simulated:
            version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
            notes += [
                f"Simulator: {version}, zero delay (-DFUNCTIONAL, specify blocks ignored), "
                f"run options {' '.join(RUN_OPTIONS)}.",
                f"RTL: the files of {args.design}. Netlist: {netlist_source}.",
                "Models: " + ", ".join(originals) + ". The cell models are used through a copy that ties each "
                "delayed timing-check signal to its port, because Verilator leaves those of $recrem undriven, and "
                "that replaces the sequential UDPs by always blocks with nonblocking assignments, because Verilator "
                "updates a UDP's output before behavioral blocks on the same edge (the SRAM model) have sampled it.",
            ]
        for (kind, case), log in sorted(given.items()):
            notes.append(f"The {kind} run of {case} is read from {log} and was not simulated here.")

        # A failed table is printed but never left in place of a good one.
        times.append(("total", time.time() - total))
        draft = os.path.join(out, "latency.rst.draft")
        write_table(draft, rows, netlist_source, notes, times)
        print(open(draft).read())
        if errors:
            for error in errors:
                print(f"LATENCY TABLE FAIL: {error}")
            return 1
        os.replace(draft, table)
        print(f"LATENCY TABLE PASS: {len(rows)} frame types, {sorted(seen)[0]} cycles on RTL and netlist ({table})")
        return 0
    except TableError as error:
        print(f"LATENCY TABLE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
