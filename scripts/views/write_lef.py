import argparse
import re
import sys

import klayout.db as db

GENERATOR = "scripts/views/lef_shapes.tcl and scripts/views/write_lef.py"
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PINS = ["Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
FILL_DATATYPE = 22


def read_shapes(path):
    shapes = {"layers": {}, "pins": {}, "straps": {}}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "design":
                shapes["design"] = words[1]
            elif kind == "units":
                shapes["units"] = int(words[1])
            elif kind == "outline":
                shapes["outline"] = db.Box(*[int(word) for word in words[1:5]])
            elif kind == "layer":
                shapes["layers"][words[1]] = int(words[2])
            elif kind == "pin":
                name, direction, use, layer = words[1:5]
                entry = shapes["pins"].setdefault(name, {"direction": direction, "use": use, "boxes": []})
                entry["boxes"].append((layer, db.Box(*[int(word) for word in words[5:9]])))
            elif kind == "strap":
                name, use, layer = words[1:4]
                entry = shapes["straps"].setdefault(name, {"use": use, "boxes": []})
                entry["boxes"].append((layer, db.Box(*[int(word) for word in words[4:8]])))
            else:
                sys.exit(f"write_lef: unknown line in {path}: {line.strip()}")
    for key in ("design", "units", "outline"):
        if key not in shapes:
            sys.exit(f"write_lef: no {key} line in {path}")
    return shapes


def gds_layers(map_path):
    """(layer, datatype) pairs of each kit layer in the stream, text labels left out."""
    layers = {}
    with open(map_path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 4 and words[2].isdigit() and words[3].isdigit() and words[0] != "NAME":
                layers.setdefault(words[0], set()).add((int(words[2]), int(words[3])))
    return layers


def stream_region(layout, cell, pairs):
    region = db.Region()
    for layer, datatype in sorted(pairs):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(cell.begin_shapes_rec(index))
    return region.merged()


def rectangles(region):
    boxes = []
    for polygon in region.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        if not polygon.is_box():
            sys.exit(f"write_lef: obstruction piece is not a rectangle: {polygon}")
        boxes.append(polygon.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left, box.top, box.right))


def name_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    shapes = read_shapes(arguments.shapes)
    units = shapes["units"]
    outline = shapes["outline"]
    spacing = shapes["layers"]

    def micron(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    def rect(box):
        return f"RECT {micron(box.left)} {micron(box.bottom)} {micron(box.right)} {micron(box.top)} ;"

    # SIGNAL PINS
    for name, pin in shapes["pins"].items():
        for layer, box in pin["boxes"]:
            if layer not in OBSTRUCTED:
                sys.exit(f"write_lef: pin {name} is on {layer}, outside the signal layers")
            if not (box.left == outline.left or box.right == outline.right or box.bottom == outline.bottom
                    or box.top == outline.top):
                sys.exit(f"write_lef: pin {name} does not touch the outline")

    # SUPPLY PINS
    for net in ("VDD", "VSS"):
        if net not in shapes["straps"]:
            sys.exit(f"write_lef: no straps of {net}")
        for layer in SUPPLY_PINS:
            if not any(strap_layer == layer for strap_layer, _ in shapes["straps"][net]["boxes"]):
                sys.exit(f"write_lef: no {layer} strap of {net}")
    supply_layers = {layer for strap in shapes["straps"].values() for layer, _ in strap["boxes"]}
    if not supply_layers <= set(SUPPLY_PINS):
        sys.exit(f"write_lef: straps on {sorted(supply_layers - set(SUPPLY_PINS))}, outside the supply pin layers")

    # STREAM
    stream = db.Layout()
    stream.read(arguments.gds)
    top = stream.top_cell()
    if top.name != shapes["design"]:
        sys.exit(f"write_lef: the stream's top cell is {top.name}, not {shapes['design']}")
    kit_layers = gds_layers(arguments.map)
    for layer in (CHIP_LAYER, "TopMetal1"):
        if layer not in kit_layers:
            sys.exit(f"write_lef: {layer} is not in {arguments.map}")
    chip_shapes = stream_region(stream, top, kit_layers[CHIP_LAYER])
    if not chip_shapes.is_empty():
        sys.exit(f"write_lef: the block draws {chip_shapes.count()} shapes on {CHIP_LAYER}, which the chip owns")

    # OBSTRUCTIONS
    # Each pin shape is cut out of its layer with the layer's minimum spacing around it, so that a wire of the chip
    # can land on the pin. Metal1 to Metal5 are obstructed everywhere else. A block with TopMetal1 fill has that
    # layer obstructed between the straps in the same way; without fill, TopMetal1 is obstructed only where the
    # stream has metal beyond the strap rectangles (via enclosures at the strap ends).
    pin_shapes = {}
    for table in (shapes["pins"], shapes["straps"]):
        for pin in table.values():
            for layer, box in pin["boxes"]:
                pin_shapes.setdefault(layer, db.Region()).insert(box)
    obstructions = {}
    for layer in OBSTRUCTED:
        cut = pin_shapes.get(layer, db.Region()).sized(spacing[layer]) & db.Region(outline)
        obstructions[layer] = rectangles(db.Region(outline) - cut)
    top_metal = stream_region(stream, top, kit_layers["TopMetal1"])
    top_metal_fill = stream_region(stream, top, {(layer, datatype) for layer, datatype in kit_layers["TopMetal1"]
                                                 if datatype == FILL_DATATYPE})
    if top_metal_fill.is_empty():
        obstructions["TopMetal1"] = rectangles(top_metal - pin_shapes["TopMetal1"])
    else:
        cut = pin_shapes["TopMetal1"].sized(spacing["TopMetal1"]) & db.Region(outline)
        obstructions["TopMetal1"] = rectangles(db.Region(outline) - cut)

    # LEF
    lines = [
        f"# Generated by {GENERATOR} from the final database and GDS",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"  DATABASE MICRONS {units} ;",
        "END UNITS",
        "",
        f"MACRO {shapes['design']}",
        "  CLASS BLOCK ;",
        f"  ORIGIN {micron(-outline.left)} {micron(-outline.bottom)} ;",
        f"  FOREIGN {shapes['design']} 0 0 ;",
        f"  SIZE {micron(outline.width())} BY {micron(outline.height())} ;",
    ]
    for name in sorted(shapes["pins"], key=name_key):
        pin = shapes["pins"][name]
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
        for layer, box in sorted(shapes["pins"][name]["boxes"], key=lambda item: (item[0], item[1].bottom, item[1].left)):
            lines += [f"      LAYER {layer} ;", f"        {rect(box)}"]
        lines += ["    END", f"  END {name}"]
    for net in ("VDD", "VSS"):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {shapes['straps'][net]['use']} ;", "    PORT"]
        for layer in SUPPLY_PINS:
            lines.append(f"      LAYER {layer} ;")
            boxes = [box for strap_layer, box in shapes["straps"][net]["boxes"] if strap_layer == layer]
            for box in sorted(boxes, key=lambda box: (box.bottom, box.left, box.top, box.right)):
                lines.append(f"        {rect(box)}")
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in OBSTRUCTED + ["TopMetal1"]:
        if obstructions[layer]:
            lines.append(f"    LAYER {layer} ;")
            lines += [f"      {rect(box)}" for box in obstructions[layer]]
    lines += ["  END", f"END {shapes['design']}", "", "END LIBRARY"]

    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{layer} {len(obstructions[layer])}" for layer in OBSTRUCTED + ["TopMetal1"])
    print(f"write_lef: {len(shapes['pins'])} signal pins, obstruction rectangles by layer: {counts}")


if __name__ == "__main__":
    main()
