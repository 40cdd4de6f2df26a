#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import resource
import sys
import threading
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PASSED = 0
DISALLOWED = 1
NOT_RUN = 2

# Kit layer names whose every datatype a metal-only ECO may change
METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
                "Via1", "Via2", "Via3", "Via4", "TopVia1"]

TILE_UM = 100.0


class CheckError(Exception):
    pass


def read_layer_names(path):
    """(layer, datatype) to name, and layer number to base name, from a KLayout .lyp file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer properties {path}: {error}")
    names = {}
    bases = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if not name or not match:
            continue
        pair = (int(match.group(1)), int(match.group(2)))
        base = name.split(".")[0]
        names.setdefault(pair, name)
        known = bases.setdefault(pair[0], base)
        if known != base:
            raise CheckError(f"{path}: layer {pair[0]} is named both {known} and {base}")
    if not names:
        raise CheckError(f"{path}: no layer with a layer/datatype source")
    return names, bases


def metal_numbers(bases, path):
    numbers = {}
    for name in METAL_LAYERS:
        found = [number for number, base in bases.items() if base == name]
        if len(found) != 1:
            raise CheckError(f"{path}: layer {name} has {len(found)} layer numbers")
        numbers[found[0]] = name
    return numbers


def layer_name(pair, names, bases):
    if pair in names:
        return names[pair]
    if pair[0] in bases:
        return f"{bases[pair[0]]}.{pair[1]}"
    return "unnamed"


def short_sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:20]


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"no cell {top_name} in {path}")
    if top.bbox().empty():
        raise CheckError(f"cell {top_name} of {path} is empty")
    pairs = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise CheckError(f"{path}: layer '{info}' has no layer/datatype number")
        pairs.add((info.layer, info.datatype))
    return layout, top, pairs


def flat_counts(layout, top):
    """Shapes of each layer index in the flattened top cell, and texts among them."""
    multiplicity = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = multiplicity.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            multiplicity[child] = multiplicity.get(child, 0) + count * instance.cell_inst.size()
    shapes = {}
    texts = {}
    for index, count in multiplicity.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            container = cell.shapes(layer)
            if container.is_empty():
                continue
            shapes[layer] = shapes.get(layer, 0) + count * container.size()
            labels = sum(1 for _ in container.each(db.Shapes.STexts))
            if labels:
                texts[layer] = texts.get(layer, 0) + count * labels
    return shapes, texts


def layer_index(layout, pair):
    index = layout.find_layer(*pair)
    return index if index is not None else layout.insert_layer(db.LayerInfo(*pair))


class Difference(db.TileOutputReceiver):
    """Area, tiles and extent of the XOR, clipped tile by tile so that nothing is counted twice."""

    def __init__(self):
        self.area = 0
        self.tiles = 0
        self.extent = db.Box()
        self.lock = threading.Lock()

    def put(self, ix, iy, tile, result, dbu, clip):
        piece = result & db.Region(tile) if clip else result
        if piece.is_empty():
            return
        with self.lock:
            self.area += piece.area()
            self.tiles += 1
            self.extent += piece.bbox()


def xor_layer(new, old, pair, threads):
    processor = db.TilingProcessor()
    processor.input("new", new["layout"], new["top"].cell_index(), layer_index(new["layout"], pair))
    processor.input("old", old["layout"], old["top"].cell_index(), layer_index(old["layout"], pair))
    processor.dbu = new["layout"].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    difference = Difference()
    processor.output("difference", difference)
    processor.queue("_output(difference, new ^ old)")
    processor.execute(f"XOR of {pair[0]}/{pair[1]}")
    return difference


# Python's string hash changes from one run to the next, so digests are compared only within a run.
def text_digest(layout, top, pair):
    """Order-free digest of the flattened texts: a sum of hashes of string and position."""
    index = layout.find_layer(*pair)
    if index is None:
        return 0
    digest = 0
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        digest = (digest + hash((text.string, text.x, text.y))) & 0xFFFFFFFFFFFFFFFF
    return digest


def peak_memory_mb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024


def compare(arguments, lines, started):
    names, bases = read_layer_names(arguments.layers)
    metal = metal_numbers(bases, arguments.layers)

    # READ BOTH FILES
    files = {}
    for role in ("new", "old"):
        path = getattr(arguments, role)
        layout, top, pairs = read_gds(path, arguments.top)
        files[role] = {"path": path, "layout": layout, "top": top, "pairs": pairs}
        lines.append(f"{role:<8}{path} (sha1 {short_sha1(path)})")
    new, old = files["new"], files["old"]
    if new["layout"].dbu != old["layout"].dbu:
        raise CheckError(f"database units differ: {new['layout'].dbu} and {old['layout'].dbu} um")
    lines.append(f"{'layers':<8}{arguments.layers}")
    lines.append(f"{'top':<8}{arguments.top}, flattened, {arguments.threads} threads, {TILE_UM:g} um tiles")
    lines.append(f"{'read':<8}{time.time() - started:.1f} s")
    lines.append("")

    for entry in (new, old):
        entry["shapes"], entry["texts"] = flat_counts(entry["layout"], entry["top"])

    # XOR BY LAYER
    header = f"{'layer':<9}{'name':<22}{'new shapes':>12}{'old shapes':>12}{'xor um2':>14}{'xor tiles':>10}" \
             f"{'texts':>8}  {'differs':<8}{'allowed':<8}{'seconds':>8}  xor extent um"
    lines.append(header)
    lines.append("-" * len(header))
    differing = []
    disallowed = []
    pairs = sorted(new["pairs"] | old["pairs"])
    for pair in pairs:
        layer_started = time.time()
        counts = []
        for entry in (new, old):
            index = entry["layout"].find_layer(*pair)
            counts.append(entry["shapes"].get(index, 0) if index is not None else 0)
        difference = xor_layer(new, old, pair, arguments.threads)
        texts = "-"
        if any(entry["texts"].get(entry["layout"].find_layer(*pair), 0) for entry in (new, old)):
            same = text_digest(new["layout"], new["top"], pair) == text_digest(old["layout"], old["top"], pair)
            texts = "same" if same else "differ"
        differs = difference.area > 0 or texts == "differ"
        allowed = pair[0] in metal
        name = layer_name(pair, names, bases)
        extent = "-"
        if not difference.extent.empty():
            box = difference.extent.to_dtype(new["layout"].dbu)
            extent = f"({box.left:.2f},{box.bottom:.2f};{box.right:.2f},{box.top:.2f})"
        area = difference.area * new["layout"].dbu ** 2
        lines.append(f"{f'{pair[0]}/{pair[1]}':<9}{name:<22}{counts[0]:>12}{counts[1]:>12}"
                     f"{area:>14.3f}{difference.tiles:>10}{texts:>8}  {'yes' if differs else 'no':<8}"
                     f"{'yes' if allowed else 'no':<8}{time.time() - layer_started:>8.1f}  {extent}")
        print(f"gds_xor: {pair[0]}/{pair[1]} {name}: xor {area:.3f} um2, texts {texts}, "
              f"{time.time() - layer_started:.1f} s", flush=True)
        if differs:
            differing.append(name)
            if not allowed:
                disallowed.append(f"{name} ({pair[0]}/{pair[1]})")

    lines.append("")
    lines.append(f"run time {time.time() - started:.1f} s, peak memory {peak_memory_mb():.0f} MB")
    if disallowed:
        lines.append(f"verdict: FAIL, {len(disallowed)} of {len(pairs)} layers differ that are not metal or via: "
                     + ", ".join(disallowed))
        return DISALLOWED
    if differing:
        lines.append(f"verdict: PASS, {len(pairs)} layers compared, {len(differing)} differ, all metal or via: "
                     + ", ".join(differing))
    else:
        lines.append(f"verdict: PASS, {len(pairs)} layers compared, none differs")
    return PASSED


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    started = time.time()
    lines = [f"GDS XOR of {arguments.top}", ""]
    try:
        if not 1 <= arguments.threads <= 4:
            raise CheckError(f"{arguments.threads} threads asked, the XOR takes 1 to 4")
        status = compare(arguments, lines, started)
    except Exception as error:
        if not isinstance(error, CheckError):
            traceback.print_exc()
            error = f"{type(error).__name__}: {error}"
        lines += ["", f"run time {time.time() - started:.1f} s, peak memory {peak_memory_mb():.0f} MB",
                  f"verdict: NOT RUN, {error}"]
        status = NOT_RUN

    # The report is moved into place whole, so that a run cut short leaves none.
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.report + ".part", arguments.report)
    print("\n".join(lines[-2:]))
    return status


if __name__ == "__main__":
    sys.exit(main())
