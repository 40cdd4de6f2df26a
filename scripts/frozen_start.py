#!/usr/bin/env python3
import argparse
import re
import sys


def fail(text):
    sys.exit(f"frozen_start: {text}")


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(DIE_AREA|CORE_AREA|PLACE_SITE)\s*=\s*(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    for key in ("DIE_AREA", "CORE_AREA"):
        if key not in values:
            fail(f"{key} not found in {path}")
    return values


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = []
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                coords = [float(value) for value in line.split()[1:5]]
                shapes.append((layer, coords))
        if not direction or not use or not shapes:
            fail(f"pin {name} of {path} has no direction, use or shape")
        pins.append((name, direction.group(1), use.group(1), shapes))
    if not pins:
        fail(f"no pins in {path}")
    return [float(size.group(1)), float(size.group(2))], pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="carthage_dil")
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--site-width", type=float, default=0.48)
    parser.add_argument("--row-height", type=float, default=3.78)
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    size, pins = read_lef(arguments.lef)
    die = [float(value) for value in config["DIE_AREA"].split()]
    core = [float(value) for value in config["CORE_AREA"].split()]
    if die[2:] != size:
        fail(f"DIE_AREA {die} of {arguments.config} differs from the LEF's SIZE {size}")

    # Rows as initialize_floorplan lays them, which needs the core on the site grid
    dbu = 1000
    units = lambda value: int(round(value * dbu))
    sites = (core[2] - core[0]) / arguments.site_width
    rows = (core[3] - core[1]) / arguments.row_height
    if abs(sites - round(sites)) > 1e-6 or abs(rows - round(rows)) > 1e-6:
        fail(f"CORE_AREA {core} is not a whole number of sites and rows")
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {arguments.design} ;",
             f"UNITS DISTANCE MICRONS {dbu} ;",
             f"DIEAREA ( {units(die[0])} {units(die[1])} ) ( {units(die[2])} {units(die[3])} ) ;"]
    for row in range(int(round(rows))):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} {arguments.site} {units(core[0])} {units(core[1] + row * arguments.row_height)} "
                     f"{orient} DO {int(round(sites))} BY 1 STEP {units(arguments.site_width)} 0 ;")

    # ANCHOR CELL
    # The [frozen] check reads the start as a netlist too and refuses one without cells, so one filler stands at the
    # core's origin. It has no part in the ports, pins, pin order and outline that the start is kept for.
    lines.extend(["COMPONENTS 1 ;", f"- frozen_anchor sg13g2_fill_1 + PLACED ( {units(core[0])} {units(core[1])} ) N ;",
                  "END COMPONENTS"])

    # PINS
    # Each shape is a port of its own, placed at its centre.
    entries = []
    for name, direction, use, shapes in pins:
        entry = [f"- {name} + NET {name} + DIRECTION {direction} + USE {use}"]
        for layer, (x1, y1, x2, y2) in shapes:
            left, bottom, right, top = units(x1), units(y1), units(x2), units(y2)
            centre_x, centre_y = (left + right) // 2, (bottom + top) // 2
            entry.append(f"  + PORT + LAYER {layer} ( {left - centre_x} {bottom - centre_y} ) "
                         f"( {right - centre_x} {top - centre_y} ) + FIXED ( {centre_x} {centre_y} ) N")
        entries.append("\n".join(entry) + " ;")
    lines.append(f"PINS {len(entries)} ;")
    lines.extend(entries)
    lines.append("END PINS")
    lines.append("END DESIGN")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"frozen_start: {len(entries)} pins, {int(round(rows))} rows written to {arguments.out}")


if __name__ == "__main__":
    main()
