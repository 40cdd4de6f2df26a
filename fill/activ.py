import argparse
import sys

import klayout.db as db

FILL_DATATYPE = 22
OUTLINE = (189, 4)
ACTIV = (1, 0)
ACTIV_MASK = (1, 20)
ACTIV_NOFILL = (1, 23)
GATPOLY = (5, 0)
CONT = (6, 0)
TRANS = (26, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
PWELL_BLOCK = (46, 21)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"activ fill: no cell {arguments.top} in {arguments.gds}")

    def um(value):
        return int(round(value / layout.dbu))

    # METAL FILL
    # The stream puts the database's fill into a child cell of its own. It is flattened into the top cell, which
    # alone may hold fill.
    fill_cell = layout.cell(f"{arguments.top}_DEF_FILL")
    if fill_cell is None:
        sys.exit(f"activ fill: no cell {arguments.top}_DEF_FILL, so the stream holds no metal fill")
    for instance in [instance for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index()]:
        instance.flatten()
    layout.delete_cell(fill_cell.cell_index())

    # FREE AREA
    # Fill goes only where no cell or macro lies, and stays 1.1 um inside the block's edge, so that a neighbour's
    # GatPoly and Cont on the chip are as far from it as AFil.c asks.
    outline_shapes = top.begin_shapes_rec(layout.layer(*OUTLINE))
    outline_shapes.min_depth = 1
    cells = db.Region(outline_shapes).merged()
    if cells.is_empty():
        sys.exit("activ fill: no cell outline (189/4) below the top cell")
    die = db.Region(top.bbox())
    free = (die.sized(-um(1.1)) - cells).merged()

    def near_free(pair):
        shapes = db.RecursiveShapeIterator(layout, top, layout.layer(*pair), free.sized(um(3.0)), True)
        return db.Region(shapes).merged()

    def edge_band(region, distance):
        return region.sized(um(distance)) - region.sized(-um(distance))

    # KEEP-OUT BY THE KIT'S ACTIV FILL RULES
    keep_out = (near_free(ACTIV) + near_free(ACTIV_MASK)).sized(um(0.42))   # AFil.c1
    keep_out += (near_free(GATPOLY) + near_free(CONT)).sized(um(1.1))      # AFil.c
    keep_out += edge_band(near_free(NWELL), 1.0)                           # AFil.d
    keep_out += near_free(NBULAY).sized(um(1.0))
    keep_out += near_free(TRANS).sized(um(1.0))                            # AFil.e
    keep_out += edge_band(near_free(PWELL_BLOCK), 1.5)                     # AFil.i
    keep_out += near_free(ACTIV_NOFILL)
    allowed = (free - keep_out).merged()

    # ACTIV FILL
    # The kit's own tile: 3.4 um squares on a 5 um pitch, every other column 2.5 um higher. The strips that it leaves
    # in the macro halos take 1.6 um squares on a 2.2 um pitch, within the minimum width (1.0 um, AFil.a1) and space
    # (0.42 um, AFil.b).
    fill_layer = layout.layer(ACTIV[0], FILL_DATATYPE)
    tile = layout.create_cell("activ_fill_tile")
    tile.shapes(fill_layer).insert(db.Box(0, 0, um(3.4), um(3.4)))
    leftover = db.Region()
    top.fill_region(allowed, tile.cell_index(), db.Box(-um(0.8), 0, um(4.2), um(3.4)),
                    db.Vector(um(5.0), um(2.5)), db.Vector(0, um(5.0)), None, leftover, db.Vector(0, um(0.8)), None)
    small_tile = layout.create_cell("activ_fill_small_tile")
    small_tile.shapes(fill_layer).insert(db.Box(0, 0, um(1.6), um(1.6)))
    top.fill_region(leftover, small_tile.cell_index(), db.Box(-um(0.3), -um(0.3), um(1.9), um(1.9)),
                    db.Vector(um(2.2), 0), db.Vector(0, um(2.2)), None)

    # The tiles are flattened into the top cell too.
    fill = db.Region()
    tiles = {cell.cell_index(): cell.bbox() for cell in (tile, small_tile)}
    for instance in top.each_inst():
        if instance.cell_index in tiles:
            for transform in instance.cell_inst.each_cplx_trans():
                fill.insert(tiles[instance.cell_index].transformed(transform))
    for index in tiles:
        layout.delete_cell(index)
    top.shapes(fill_layer).insert(fill)
    if fill.is_empty():
        sys.exit("activ fill: no tile fits")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"activ fill: free {free.area() * layout.dbu ** 2:.0f} um2, allowed {allowed.area() * layout.dbu ** 2:.0f} um2, "
          f"{fill.count()} tiles, {fill.area() * layout.dbu ** 2:.0f} um2")


if __name__ == "__main__":
    main()
