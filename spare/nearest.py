#!/usr/bin/env python3
"""Name the nearest unused spare of a kind to a location.

Reads an inventory written by spare/inventory.tcl: spare/inventory_1_6.csv, release 1.6's, by default, in which
the gap ECO's spares are used; spare/inventory.csv is release 1.5's. A spare is unused when none of its outputs is connected and each
of its inputs is still on one of its cluster's tie nets. Distance is Manhattan, from the location to the spare's
centre, in um. Prints the nearest (or --count nearest) with the tie nets that a fix cuts to free its inputs.

    spare/nearest.py nand2 1200 900
    spare/nearest.py dff 640.5 820 --count 3 --inventory build/spare/inventory.csv
"""
import argparse
import csv
import sys

OUTPUT_PINS = {"Y", "X", "Q", "L_LO", "L_HI"}


def read_inventory(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        raise SystemExit(f"nearest: {path} lists no cell")
    for row in rows:
        row["pins"] = dict(pin.split("=", 1) for pin in row["pins"].split())
    return rows


def is_unused(row):
    cluster_tie = f"spare_{row['cluster']}_"
    for pin, net in row["pins"].items():
        if pin in OUTPUT_PINS:
            if net != "-":
                return False
        elif not net.startswith(cluster_tie):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("kind", help="spare kind, as in spare/plan.json (inv, nand2, dff, ...)")
    parser.add_argument("x", type=float, help="x of the location, um")
    parser.add_argument("y", type=float, help="y of the location, um")
    parser.add_argument("--inventory", default="spare/inventory_1_6.csv")
    parser.add_argument("--count", type=int, default=1, help="how many to list, nearest first")
    args = parser.parse_args()

    rows = read_inventory(args.inventory)
    kinds = sorted({row["kind"] for row in rows if not row["kind"].startswith("tie")})
    if args.kind not in kinds:
        print(f"nearest: no spare of kind {args.kind!r}; the kinds are {', '.join(kinds)}")
        return 1
    found = []
    for row in rows:
        if row["kind"] != args.kind or not is_unused(row):
            continue
        distance = abs(float(row["centre_x_um"]) - args.x) + abs(float(row["centre_y_um"]) - args.y)
        found.append((distance, row["name"], row))
    if not found:
        print(f"nearest: every spare of kind {args.kind} is used")
        return 1
    for distance, name, row in sorted(found)[: args.count]:
        ties = " ".join(f"{pin}={net}" for pin, net in row["pins"].items() if pin not in OUTPUT_PINS)
        print(f"{name} {row['master']} at ({row['centre_x_um']}, {row['centre_y_um']}) um, {distance:.1f} um away, "
              f"cluster {row['cluster']}; inputs {ties}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
