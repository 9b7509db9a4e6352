"""Activ fill of the merged bifpn_neck GDS, as shapes in the top cell.

Usage: python3 scripts/activ_fill.py IN.gds LAYOUT.def OUT.gds
"""

import sys

import klayout.db as kdb

ACTIV_FILLER = (1, 22)

# Layers that Activ fill keeps clear of: Activ, its mask and no-fill marker,
# GatPoly, Cont, nSD, nSD:block, pSD, TRANS, SalBlock, NWell, nBuLay, PWell:block
FRONT_END_LAYERS = [(1, 0), (1, 20), (1, 22), (1, 23), (5, 0), (6, 0), (7, 0), (7, 21),
                    (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

# Fill is kept 2.0 um from the box of every cell's front-end layers. That box
# holds the cell outline and its NWell, so 2.0 um meets the largest spacing
# rule (1.5 um to PWell:block edges) with 0.5 um to spare.
CELL_CLEARANCE = 2.0
DIE_CLEARANCE = 1.0
KEEPOUT_CLEARANCE = 2.0
GRID = 0.005

# Tiles from large to small, each with its pitch
TILES = [(4.0, 5.2), (2.0, 3.2)]


def read_def(def_file):
    """Die box and keep-out boxes (the routing blockages) of the DEF, in um."""
    die, keepouts, scale = None, [], 1000.0
    in_blockages = False
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / scale for word in words if word.lstrip("-").isdigit()]
                die = kdb.DBox(*numbers[:4])
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif words[:2] == ["END", "BLOCKAGES"] or words[0] in ("SPECIALNETS", "NETS"):
                break
            elif in_blockages and words[:2] == ["-", "LAYER"]:
                numbers = [float(word) / scale for word in words if word.lstrip("-").isdigit()]
                keepouts.append(kdb.DBox(*numbers[:4]))
    if die is None:
        sys.exit("activ_fill: no DIEAREA in " + def_file)
    if not keepouts:
        sys.exit("activ_fill: no keep-out (layer blockage) in " + def_file)
    return die, keepouts


def front_end_box(layout, cell, layers):
    box = kdb.Box()
    for layer in layers:
        box += cell.bbox_per_layer(layer)
    return box


def blocked_area(layout, top, layers):
    """Front-end boxes of every placed cell and front-end shapes of the top cell."""
    boxes = {}
    blocked = kdb.Region()
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in boxes:
            boxes[index] = front_end_box(layout, layout.cell(index), layers)
        if boxes[index].empty():
            continue
        for transformation in instance.cell_inst.each_trans():
            blocked.insert(boxes[index].transformed(transformation))
    for layer in layers:
        blocked.insert(top.shapes(layer))
    return blocked


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds_in, def_file, gds_out = sys.argv[1:]
    die, keepouts = read_def(def_file)

    layout = kdb.Layout()
    layout.read(gds_in)
    top = layout.top_cell()
    dbu = layout.dbu
    layers = [layout.layer(number, datatype) for number, datatype in FRONT_END_LAYERS]
    filler = layout.layer(*ACTIV_FILLER)

    # Area open to fill
    free = kdb.Region(die.enlarged(-DIE_CLEARANCE, -DIE_CLEARANCE).to_itype(dbu))
    for keepout in keepouts:
        free -= kdb.Region(keepout.enlarged(KEEPOUT_CLEARANCE, KEEPOUT_CLEARANCE).to_itype(dbu))
    clearance = round(CELL_CLEARANCE / dbu)
    free -= blocked_area(layout, top, layers).sized(clearance, clearance, 2)

    # Tiles go into a scratch cell, largest first, each size into what the
    # larger ones left at least one space away from them
    scratch = layout.create_cell("activ_fill_scratch")
    tile_cells = []
    for size, pitch in TILES:
        tile = layout.create_cell("activ_fill_%g" % size)
        tile_box = kdb.DBox(0, 0, size, size).to_itype(dbu)
        tile.shapes(filler).insert(tile_box)
        tile_cells.append(tile)
        remaining = kdb.Region()
        step = round(pitch / dbu)
        scratch.fill_region(free, tile.cell_index(), tile_box, kdb.Vector(step, 0), kdb.Vector(0, step),
                            None, remaining, kdb.Vector(step - tile_box.width(), step - tile_box.height()),
                            None)
        free = remaining

    # Each polygon gets its own tile origin, which need not lie on the
    # manufacturing grid, so the tiles are snapped to it. That moves an edge by
    # 2.5 nm at most, well inside the clearances.
    grid = round(GRID / dbu)
    fill = kdb.Region(scratch.begin_shapes_rec(filler)).snapped(grid, grid)
    fill_count, fill_area = fill.count(), fill.area() * dbu * dbu
    top.shapes(filler).insert(fill)
    for cell in [scratch] + tile_cells:
        layout.delete_cell(cell.cell_index())
    layout.write(gds_out)

    die_area = die.width() * die.height()
    print("activ_fill: %d shapes, %.0f um2 (%.2f%% of the die) in %s"
          % (fill_count, fill_area, 100.0 * fill_area / die_area, gds_out))


if __name__ == "__main__":
    main()
