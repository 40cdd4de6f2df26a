#!/usr/bin/env python3
"""Name the held nets that a metal-only fix's routing must free, from the detailed router's markers.

A metal-only fix (spare/rehearsal.tcl) routes its changed nets alone, with every other net held as fixed special
wiring (spare/held.tcl, spare/route.tcl). Where the router leaves a marker between a routed net and a held
neighbour, the neighbour's wiring must change as well; a metal-only fix may change metal, so the next round frees
that neighbour and routes it too. Reads the marker report and the list of nets already routed, and appends to the
free list each signal net named in a marker that is not routed yet.

Fails (exit 1) when the report has no marker, when a marker names no net at all, or when no marker names a net that
can be freed (a supply, the held metal fill, or nets already routed): another round would not change anything.

    spare/free_nets.py --markers rehearsal_route_drc.rpt --routed rehearsal_nets.txt --free rehearsal_free.txt
"""
import argparse
import re
import sys

# Nets that are never freed: the supplies and the metal fill, which spare/held.tcl holds as a net of its own.
FIXED = {"VDD", "VSS", "held_metal_fill"}


def markers(path):
    """Each marker's net names from the router's report, as the database holds them (brackets escaped)."""
    found = []
    current = None
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*violation type", line):
                current = []
                found.append(current)
            elif re.match(r"^\s*srcs:", line):
                if current is None:
                    raise SystemExit(f"free nets: sources before any marker in {path}: {line.strip()}")
                current.extend(re.findall(r"net:(\S+)", line))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--markers", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--free", required=True)
    args = parser.parse_args()
    with open(args.routed) as handle:
        routed = {line.strip() for line in handle if line.strip()}
    try:
        with open(args.free) as handle:
            freed = [line.strip() for line in handle if line.strip()]
    except FileNotFoundError:
        freed = []
    found = markers(args.markers)
    if not found:
        sys.exit(f"free nets: no marker in {args.markers}")
    new = []
    for index, names in enumerate(found):
        if not names:
            sys.exit(f"free nets: marker {index + 1} in {args.markers} names no net")
        for name in names:
            if name in FIXED or name in routed or name in freed or name in new:
                continue
            new.append(name)
    if not new:
        sys.exit(f"free nets: the {len(found)} markers name no net that can be freed")
    with open(args.free, "a") as handle:
        for name in new:
            handle.write(name + "\n")
    print(f"free nets: {len(found)} markers; freed for the next round: {' '.join(new)}")


if __name__ == "__main__":
    main()
