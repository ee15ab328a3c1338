"""Activ, GatPoly and Metal1 to Metal5 fill in tiles for the top cell of idc_chip."""

import argparse
import re
import time

import klayout.db as db

FILL = 22
NOFILL = 23
SEAL_CELL = "sealring"
MEMORY_CELLS = re.compile(r"RM_IHPSG13_")
PAD_CELLS = re.compile(r"sg13g2_(IOPad|Corner|Filler)")

# Fill keeps this far inside the seal ring's inner edge (Seal.b asks 4.9 um of Activ).
SEAL_MARGIN = 6.0

# Front end: GatPoly squares on a 5 um grid, each over an Activ square that it overlaps
# by 0.18 um all round (GFil.j), as the kit's own fill stacks them. The 0.8 um between
# the GatPoly squares is GFil.c.
FRONT_PITCH = 5.0
GATPOLY_SQUARE = 4.2
GATPOLY_OVERLAP = 0.18
CELL_MARGIN = 1.2
ACTIV = 1
GATPOLY = 5

# Back end: whole squares on a 5 um grid, each kept only where it clears every shape of
# its layer by the kit's 0.42 um (MFil.c) and left out otherwise. Squares cut back at the
# wires left slivers under the 1 um of MFil.a1 and notches under the 0.42 um of MFil.b.
# With sparser squares or 1 um to the wires, the core's 800 um windows fell under 25% on
# every layer, so each layer takes the largest square that the grid allows.
METALS = {
    "Metal1": (8, 4.58, 0.42),
    "Metal2": (10, 4.58, 0.42),
    "Metal3": (30, 4.58, 0.42),
    "Metal4": (50, 4.58, 0.42),
    "Metal5": (67, 4.58, 0.42),
}
METAL_PITCH = 5.0

# Smaller squares then go into the gaps that the 5 um grid leaves, on grids of their own
# (size, pitch and shift), each clear of the wires and of the squares already in. Metal2
# needs them all to reach its 35% globally, and Metal1 to reach 25% over the core's rows.
# Metal3 to Metal5 take only the second size, which holds them near 52% globally, under
# the 60% limit.
GAPS = {
    "Metal1": ((2.08, 2.5, 0.0), (1.0, 1.42, 0.0), (1.0, 1.42, 0.71)),
    "Metal2": ((3.0, 3.42, 0.0), (2.08, 2.5, 0.0), (1.0, 1.42, 0.0), (1.0, 1.42, 0.71), (1.0, 1.42, 0.355)),
    "Metal3": ((2.08, 2.5, 0.0),),
    "Metal4": ((2.08, 2.5, 0.0),),
    "Metal5": ((2.08, 2.5, 0.0),),
}
TILE = 100.0

# Tiles read this far past their edges, so a square centred in one sees all that is near it
TILE_BORDER = 10.0


class Centres(db.TileOutputReceiver):
    """Keeps each square once, from the tile that holds its centre, shrunk to its size."""

    def __init__(self, margin):
        self.margin = margin
        self.region = db.Region()

    def put(self, ix, iy, tile, obj, dbu, clip):
        for polygon in obj.each():
            box = polygon.bbox()
            centre = box.center()
            if tile.left <= centre.x < tile.right and tile.bottom <= centre.y < tile.top:
                self.region.insert(box.enlarged(-self.margin, -self.margin))


def squares(frame, pitch, size, margin, dbu, shift=0.0):
    """Boxes of size on a grid of pitch, centred in each place and grown by margin."""
    layout = db.Layout()
    layout.dbu = dbu
    layer = layout.layer()
    square = layout.create_cell("square")
    start = (pitch - size) / 2 + shift
    square.shapes(layer).insert(db.DBox(start - margin, start - margin, start + size + margin, start + size + margin))
    grid = layout.create_cell("grid")
    columns = int((frame.width() - shift) // pitch)
    rows = int((frame.height() - shift) // pitch)
    grid.insert(db.DCellInstArray(square.cell_index(), db.DTrans(frame.left, frame.bottom),
                                  db.DVector(pitch, 0), db.DVector(0, pitch), columns, rows))
    # Copied out, as a region read from a layout would follow it away
    region = db.Region()
    region.insert(grid.begin_shapes_rec(layer))
    return region


def select(grid, keepouts, margin, frame, dbu, threads, title):
    """Squares of grid, grown by margin, that touch none of the keepouts."""
    tiles = db.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = threads
    tiles.frame = frame
    tiles.tile_size(TILE, TILE)
    tiles.tile_origin(frame.left, frame.bottom)
    tiles.tile_border(TILE_BORDER, TILE_BORDER)
    tiles.input("grid", grid)
    receiver = Centres(int(round(margin / dbu)))
    tiles.output("result", receiver)

    # Every region keeps its shapes apart, so a square is judged on its own and the
    # keepouts are never merged.
    script = "grid.merged_semantics = false; var free = grid;"
    for number, keepout in enumerate(keepouts):
        tiles.input(f"keepout{number}", keepout)
        script += (f"keepout{number}.merged_semantics = false; free = free.not_interacting(keepout{number});"
                   f"free.merged_semantics = false;")
    tiles.queue(script + "_output(result, free, false)")
    tiles.execute(title)
    return receiver.region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="idc_chip")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    # Seal ring interior
    seal = layout.cell(SEAL_CELL)
    if seal is None:
        raise SystemExit(f"fill: no cell {SEAL_CELL}, so no seal ring to fill inside")
    ring = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == 0:
            ring.insert(seal.begin_shapes_rec(index))
    inner = min(ring.merged().holes().each(), key=lambda hole: hole.area())
    frame = top.dbbox()
    outside = db.Region(frame.to_itype(dbu)) - db.Region(inner).sized(-um(SEAL_MARGIN))

    # Cell outlines
    outlines = db.Region()
    blocks = {name: outside.dup() for name in METALS}
    for instance in top.each_inst():
        name = instance.cell.name
        if name == SEAL_CELL:
            continue
        box = instance.bbox()
        outlines.insert(box)
        if MEMORY_CELLS.match(name):
            # The memories' LEF obstructs Metal1 to Metal4 and leaves Metal5 to the grid.
            for metal in ("Metal1", "Metal2", "Metal3", "Metal4"):
                blocks[metal].insert(box)
        elif PAD_CELLS.match(name):
            for metal in METALS:
                blocks[metal].insert(box)
    print(f"fill: {top.child_instances()} instances read in {time.time() - start:.0f} s", flush=True)

    # Front-end fill
    front = [outside, outlines]
    for index in (layout.find_layer(ACTIV, NOFILL), layout.find_layer(GATPOLY, NOFILL)):
        if index is not None:
            front.append(db.Region(top.begin_shapes_rec(index)))
    grid = squares(frame, FRONT_PITCH, GATPOLY_SQUARE, CELL_MARGIN, dbu)
    poly = select(grid, front, CELL_MARGIN, frame, dbu, args.threads, "front-end fill")
    # The squares come in the order in which the threads finish their tiles. Merged, they are
    # written in scan-line order, so the stream repeats; the squares never touch, so each stays whole.
    for layer, pattern in ((GATPOLY, poly.merged()), (ACTIV, poly.sized(-um(GATPOLY_OVERLAP)))):
        top.shapes(layout.layer(layer, FILL)).insert(pattern)
        print(f"fill: {pattern.count()} squares on {layer}/{FILL}, {pattern.area() * dbu * dbu:.0f} um2", flush=True)

    # Metal fill
    for name, (layer, square, space) in METALS.items():
        shapes = [index for index in layout.layer_indexes()
                  if layout.get_info(index).layer == layer and layout.get_info(index).datatype != FILL]
        wires = db.RecursiveShapeIterator(layout, top, shapes)
        result = db.Region()
        for size, pitch, shift in ((square, METAL_PITCH, 0.0),) + GAPS[name]:
            grid = squares(frame, pitch, size, space, dbu, shift)
            chosen = select(grid, [blocks[name], wires, result], space, frame, dbu, args.threads, f"{name} fill")
            result += chosen
            print(f"fill: {chosen.count()} squares of {size} um on {layer}/{FILL}, {chosen.area() * dbu * dbu:.0f} um2, "
                  f"{time.time() - start:.0f} s", flush=True)
        top.shapes(layout.layer(layer, FILL)).insert(result.merged())

    save = db.SaveLayoutOptions()
    save.write_context_info = False
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"fill: {args.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
