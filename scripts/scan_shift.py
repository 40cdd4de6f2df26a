#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CHAIN_COUNT = 8
Q_DELAY_NS = 0.1

# The chains are traced back from each scan_out port through buffers, delay cells, inverters and
# lock-up latches to the scan flops, and from each flop's SCD on to the next, until a port is reached.
TRACE_TCL = r"""
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
set block [ord::get_db_block]
set report [open $::env(SCAN_CHAINS) w]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set flops 0
# Spare flops of release 1.5 whose clock, scan data and scan enable are still on their cluster's tie nets stay out
# of the chains by plan (doc/plan.rst, Spare cells); they are counted apart.
set spares 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set tied [string match spare_*_dff [$inst getName]]
  foreach pin {CLK SCD SCE} {
    set pin_net [[$inst findITerm $pin] getNet]
    if {$pin_net eq "NULL" || ![regexp {^spare_.*_(lo|hi)\d+$} [$pin_net getName]]} { set tied 0 }
  }
  if {$tied} {
    incr spares
  } else {
    incr flops
  }
}
puts $report [list flops $flops]
puts $report [list spares $spares]

set chained {}
for {set index 0} {$index < %(chains)d} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts $report [list chain $index 0 0 "no scan_out\[$index\] net"]
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inverted 0
  set start ""
  while {$start eq ""} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set start "undriven net [$net getName]"
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          set start [$port getName]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      if {[dict exists $chained [$inst getName]]} {
        set start "a flop already on a chain, [$inst getName]"
        break
      }
      dict set chained [$inst getName] $index
      incr length
      if {[[$driver getMTerm] getName] eq "Q_N"} {
        set inverted [expr {!$inverted}]
      }
      set input [$inst findITerm SCD]
    } elseif {[$master findMTerm GATE_N] ne "NULL" && [$master findMTerm D] ne "NULL"} {
      set input [$inst findITerm D]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [$master getName] -> kind]} {
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
      set input [$inst findITerm A]
    } else {
      set start "[$inst getName] ([$master getName])"
      break
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      set start "an unconnected pin [$inst getName]/[[$input getMTerm] getName]"
    }
  }
  puts $report [list chain $index $length $inverted $start]
}
close $report
"""

SEQUENTIAL_CELL = re.compile(r"^\s*(sg13g2_(?:s?df|dl[hl])\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
OUTPUT_PIN = re.compile(r"\.(Q|Q_N)\(\s*(\\\S+ |[^\s()]+)\s*\)")


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env).returncode
        except subprocess.TimeoutExpired:
            return "timeout"
        except OSError as error:
            handle.write(f"{error}\n")
            return "not started"


def read_chains(path):
    flops = None
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(maxsplit=4)
            if words[0] == "flops":
                flops = int(words[1])
            elif words[0] == "spares":
                if int(words[1]):
                    print(f"scan shift: {words[1]} spare flops with tied clock, scan data and scan enable,"
                          " outside the chains by plan (doc/plan.rst, Spare cells)")
            elif words[0] == "chain":
                start = words[4].strip().strip("{}") if len(words) > 4 else ""
                chains[int(words[1])] = (int(words[2]), int(words[3]), start)
    return flops, chains


# The kit's flop models change Q in the same time step as the clock. Behind the clock tree a flop
# then sees its neighbour's new Q and a bit is lost in Icarus, so every flop and latch output gets
# a short delay here.
def delay_outputs(netlist, delayed):
    with open(netlist) as handle:
        text = handle.read()
    count = 0
    assigns = []

    def rewrite_pin(match):
        nonlocal count
        wire = f"scan_shift_q{count}"
        count += 1
        assigns.append(f" assign #{Q_DELAY_NS} {match.group(2).strip()} = {wire};\n")
        return f".{match.group(1)}({wire})"

    def rewrite_cell(match):
        return OUTPUT_PIN.sub(rewrite_pin, match.group(0))

    text = SEQUENTIAL_CELL.sub(rewrite_cell, text)
    modules = text.count("\nendmodule")
    if modules != 1:
        raise ValueError(f"expected one flat module in {netlist}, found {modules}")
    header_end = text.index(");", text.index("module ")) + 2
    declarations = "".join(f"\n wire scan_shift_q{index};" for index in range(count))
    text = text[:header_end] + declarations + text[header_end:]
    text = text.replace("\nendmodule", "\n" + "".join(assigns) + "endmodule", 1)
    with open(delayed, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)
    return count


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a database.")
    parser.add_argument("--odb", default="build/flow/results/3_3_place_gp.odb")
    parser.add_argument("--out", default="build/scan_shift")
    arguments = parser.parse_args()
    arguments.odb = os.path.abspath(arguments.odb)
    arguments.out = os.path.abspath(arguments.out)
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    began = time.time()
    failures = []

    def fail(text):
        print(f"SCAN SHIFT FAIL: {text}")
        sys.exit(1)

    # INPUTS
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    models = [
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_2048x64_c2_bm_bist.v"),
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    ]
    for path in [arguments.odb, "tb/scan_shift_tb.sv"] + models:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(arguments.out, exist_ok=True)
    netlist = os.path.join(arguments.out, "netlist.v")
    chains_file = os.path.join(arguments.out, "chains.txt")
    for path in (netlist, chains_file):
        if os.path.exists(path):
            os.remove(path)
    print(f"scan shift: database {arguments.odb}")

    # NETLIST AND CHAINS
    script = os.path.join(arguments.out, "trace.tcl")
    with open(script, "w") as handle:
        handle.write(TRACE_TCL % {"chains": CHAIN_COUNT})
    environment = dict(os.environ, SCAN_ODB=arguments.odb, SCAN_NETLIST=netlist, SCAN_CHAINS=chains_file)
    log = os.path.join(arguments.out, "openroad.log")
    status = run(["openroad", "-exit", "-no_init", script], log, 600, environment)
    if status != 0 or not os.path.isfile(netlist) or not os.path.isfile(chains_file):
        fail(f"openroad ended with {status} (log in {log})")
    flops, chains = read_chains(chains_file)

    lengths = []
    for index in range(CHAIN_COUNT):
        length, inverted, start = chains.get(index, (0, 0, "not traced"))
        expected = f"scan_in[{index}]"
        print(f"chain {index}: {length} flops from {start} to scan_out[{index}]{', inverted' if inverted else ''}")
        if start != expected:
            failures.append(f"chain {index} starts at {start}, not {expected}")
        lengths.append((length, inverted))
    on_chains = sum(length for length, _ in lengths)
    print(f"scan shift: {on_chains} of {flops} scan flops on the chains")
    if flops is None or flops == 0 or on_chains != flops:
        failures.append(f"{on_chains} of {flops} scan flops on the chains")

    # SIMULATION
    delayed = os.path.join(arguments.out, "netlist_delayed.v")
    try:
        outputs = delay_outputs(netlist, delayed)
    except (OSError, ValueError) as error:
        fail(str(error))
    print(f"scan shift: {outputs} flop and latch outputs delayed by {Q_DELAY_NS} ns")

    program = os.path.join(arguments.out, "scan_shift.vvp")
    log = os.path.join(arguments.out, "compile.log")
    status = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", program,
                  "tb/scan_shift_tb.sv", delayed] + models, log, 1800)
    if status != 0:
        with open(log) as handle:
            print("".join(line for line in handle if "sorry:" not in line)[-3000:])
        fail(f"iverilog ended with {status} (log in {log})")

    plusargs = []
    for index, (length, inverted) in enumerate(lengths):
        plusargs += [f"+length{index}={length}", f"+inverted{index}={inverted}"]
    log = os.path.join(arguments.out, "run.log")
    status = run(["vvp", "-n", program] + plusargs, log, 3600)
    with open(log) as handle:
        result = handle.read()
    print("".join(line for line in result.splitlines(keepends=True) if "$finish called" not in line), end="")
    if status != 0:
        failures.append(f"vvp ended with {status}")
    if "SIMULATION PASS" not in result:
        failures.append("the simulation gave no pass")

    seconds = time.time() - began
    if failures:
        print(f"SCAN SHIFT FAIL: {'; '.join(failures)} ({seconds:.0f} s)")
        return 1
    print(f"SCAN SHIFT PASS: {CHAIN_COUNT} chains of {min(lengths)[0]} to {max(lengths)[0]} flops ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
