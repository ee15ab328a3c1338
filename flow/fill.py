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

# Back end: squares on a 5 um grid, cut back where they meet a wire and kept where at
# least 1 um wide (MFil.a1). Each layer has its own square and spacing to the wires. Metal2
# carries little routing and needs dense fill at the kit's 0.42 um to reach its 35%
# globally. The others keep 1 um from the wires, which holds the coupling down, and
# their squares are sized for 40 to 50% globally, well under the 60% limit.
METALS = {
    "Metal1": (8, 3.4, 1.0),
    "Metal2": (10, 4.58, 0.42),
    "Metal3": (30, 3.8, 1.0),
    "Metal4": (50, 3.8, 1.0),
    "Metal5": (67, 3.4, 1.0),
}
METAL_PITCH = 5.0
METAL_MIN_WIDTH = 1.0
TILE = 100.0


def squares(frame, pitch, size, dbu):
    """Boxes of size on a grid of pitch, centred in each place."""
    region = db.Region()
    offset = (pitch - size) / 2
    for i in range(int(frame.width() // pitch)):
        for j in range(int(frame.height() // pitch)):
            x = frame.left + i * pitch + offset
            y = frame.bottom + j * pitch + offset
            region.insert(db.DBox(x, y, x + size, y + size).to_itype(dbu))
    return region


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
    inside = db.Region(inner).sized(-um(SEAL_MARGIN))

    # Cell outlines
    outlines = db.Region()
    blocks = {name: db.Region() for name in METALS}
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
    outlines.merge()
    print(f"fill: {top.child_instances()} instances read in {time.time() - start:.0f} s", flush=True)

    # Front-end fill
    frame = top.dbbox()
    front = inside - outlines.sized(um(CELL_MARGIN))
    for index in (layout.find_layer(ACTIV, NOFILL), layout.find_layer(GATPOLY, NOFILL)):
        if index is not None:
            front -= db.Region(top.begin_shapes_rec(index))
    poly = squares(frame, FRONT_PITCH, GATPOLY_SQUARE, dbu).inside(front)
    for layer, pattern in ((GATPOLY, poly), (ACTIV, poly.sized(-um(GATPOLY_OVERLAP)))):
        top.shapes(layout.layer(layer, FILL)).insert(pattern)
        print(f"fill: {pattern.count()} squares on {layer}/{FILL}, {pattern.area() * dbu * dbu:.0f} um2", flush=True)

    # Metal fill
    for name, (layer, square, space) in METALS.items():
        grid = squares(frame, METAL_PITCH, square, dbu)
        allowed = inside - blocks[name].merged()
        index = layout.find_layer(layer, NOFILL)
        if index is not None:
            allowed -= db.Region(top.begin_shapes_rec(index))
        wires = db.RecursiveShapeIterator(
            layout, top, [i for i in (layout.find_layer(layer, 0), layout.find_layer(layer, 2)) if i is not None]
        )

        tiles = db.TilingProcessor()
        tiles.dbu = dbu
        tiles.threads = args.threads
        tiles.frame = frame
        tiles.tile_size(TILE, TILE)
        tiles.tile_origin(frame.left, frame.bottom)
        tiles.tile_border(2.0, 2.0)
        tiles.input("wires", wires)
        tiles.input("allowed", allowed)
        tiles.input("grid", grid)
        result = db.Region()
        tiles.output("result", result)
        half = um(METAL_MIN_WIDTH / 2)
        tiles.queue(
            f"var free = (allowed - wires.sized({um(space)})).sized(-{half}).sized({half});"
            f"_output(result, (grid & free).sized(-{half}).sized({half}))"
        )
        tiles.execute(f"{name} fill")
        top.shapes(layout.layer(layer, FILL)).insert(result)
        print(f"fill: {result.count()} shapes on {layer}/{FILL}, {result.area() * dbu * dbu:.0f} um2, "
              f"{time.time() - start:.0f} s", flush=True)

    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(args.output, save)
    print(f"fill: {args.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
