#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of the chip: the base layers must match, metal masks may change."""

import argparse
import sys
import time

import klayout.db as db

# Metal stack of SG13G2, by GDS layer number
METAL_STACK = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}

# Front end: wells, implants, active, poly, contact, oxides and blocks
FRONT_END = {
    1: "Activ", 3: "BiWind", 5: "GatPoly", 6: "Cont", 7: "nSD", 13: "BasPoly", 14: "pSD", 15: "NLDB",
    24: "RES", 28: "SalBlock", 31: "NWell", 32: "nBuLay", 33: "EmWind", 35: "DeepCo", 40: "Substrate",
    44: "ThickGateOx", 45: "PLDB", 46: "PWell", 55: "EmPoly", 90: "EmWind3", 91: "EmWiHV3", 92: "RedBuLay",
    111: "EXTBlock", 112: "NLDD", 113: "PLDD", 114: "NExt", 115: "PExt", 116: "NExtHV", 117: "PExtHV",
    127: "INLDPWL", 128: "PolyRes", 131: "nBuLayCut", 156: "EmWiHV", 257: "isoNWell",
}

# Passivation, MIM, seal ring and marker layers. A metal patch leaves them alone, so they
# are held to the base layout as well.
FIXED = {
    9: "Passiv", 16: "DigiBnd", 25: "SRAM", 26: "TRANS", 36: "MIM", 39: "EdgeSeal", 41: "dfpad",
    48: "IC", 60: "DigiSub", 62: "NoDRC", 63: "TEXT", 99: "Recog", 129: "Vmim", 148: "NoRCX",
    160: "NoMetFiller", 189: "prBoundary",
}

PURPOSES = {
    0: "drawing", 1: "label", 2: "pin", 3: "net", 4: "boundary", 20: "mask", 21: "block", 22: "filler",
    23: "nofill", 24: "slit", 25: "text", 26: "OPC", 28: "noqrc", 29: "res", 31: "diode",
}


def classify(layer):
    if layer in METAL_STACK:
        return "metal", METAL_STACK[layer]
    if layer in FRONT_END:
        return "base", FRONT_END[layer]
    if layer in FIXED:
        return "base", FIXED[layer]
    return "unknown", None


def layer_name(layer, datatype):
    base = classify(layer)[1]
    if base is None:
        return "?"
    if datatype in PURPOSES:
        return f"{base}.{PURPOSES[datatype]}"
    return f"{base}.{datatype}"


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"gds-xor: FAIL, cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise SystemExit(f"gds-xor: FAIL, no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"gds-xor: FAIL, {path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def flat_counts(layout, top):
    """Shapes and texts per layer index in the flattened top cell, from each cell's count times its placements."""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    shapes = {}
    texts = {}
    for layer in layout.layer_indexes():
        shapes[layer] = 0
        texts[layer] = 0
        for index, count in placements.items():
            cell_shapes = layout.cell(index).shapes(layer)
            if cell_shapes.is_empty():
                continue
            shapes[layer] += cell_shapes.size() * count
            texts[layer] += sum(1 for _ in cell_shapes.each(db.Shapes.STexts)) * count
    return shapes, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="GDS of the base layout")
    parser.add_argument("candidate", help="GDS to hold against it")
    parser.add_argument("--top", help="top cell of both files, if either has more than one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--name", default="gds-xor")
    args = parser.parse_args()

    start = time.time()
    first, first_top = load(args.reference, args.top)
    second, second_top = load(args.candidate, args.top)
    if abs(first.dbu - second.dbu) > 1e-12:
        raise SystemExit(f"{args.name}: FAIL, database units differ: {first.dbu} and {second.dbu} um")
    dbu = first.dbu

    # layer pairs of either file
    pairs = {}
    for side, layout in enumerate((first, second)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.setdefault((info.layer, info.datatype), [None, None])[side] = index
    first_shapes, first_texts = flat_counts(first, first_top)
    second_shapes, second_texts = flat_counts(second, second_top)

    # One pass over the tiles serves every layer. Texts are compared as small boxes that
    # carry their string, so a renamed label shows as well as a moved one.
    tiles = db.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = args.threads
    tiles.tile_size(args.tile, args.tile)
    # The processor does not hold its inputs, so empty regions and texts are kept alive here.
    keep = []
    rows = []
    script = "var c = PropertyConstraint.SamePropertiesConstraint;"
    for number, ((layer, datatype), (a_index, b_index)) in enumerate(sorted(pairs.items())):
        row = {"layer": layer, "datatype": datatype, "polygons": db.Region(), "texts": db.Region()}
        row["class"] = classify(layer)[0]
        row["name"] = layer_name(layer, datatype)
        row["shapes"] = (first_shapes.get(a_index, 0) if a_index is not None else 0,
                         second_shapes.get(b_index, 0) if b_index is not None else 0)
        text_count = ((first_texts.get(a_index, 0) if a_index is not None else 0)
                      + (second_texts.get(b_index, 0) if b_index is not None else 0))
        for side, (layout, top, index) in enumerate(((first, first_top, a_index), (second, second_top, b_index))):
            name = f"{'ab'[side]}{number}"
            if index is None:
                region = db.Region()
                keep.append(region)
                tiles.input(name, region)
            else:
                tiles.input(name, layout, top.cell_index(), index)
            if text_count:
                texts = db.Texts(top.begin_shapes_rec(index)) if index is not None else db.Texts()
                keep.append(texts)
                tiles.input(f"t{name}", texts)
        tiles.output(f"x{number}", row["polygons"])
        script += f"_output(x{number}, a{number} ^ b{number});"
        if text_count:
            tiles.output(f"y{number}", row["texts"])
            script += (f"var pa{number} = ta{number}.polygons(1, 1); var pb{number} = tb{number}.polygons(1, 1);"
                       f"_output(y{number}, pa{number}.not(pb{number}, c) + pb{number}.not(pa{number}, c), false);")
        rows.append(row)
    tiles.queue(script)
    tiles.execute(args.name)

    for row in rows:
        merged = row["polygons"].merged()
        row["area"] = merged.area() * dbu * dbu
        row["differ"] = merged.count() + row["texts"].merged().count()
    elapsed = time.time() - start

    # table and verdict
    lines = [f"{args.name}: {args.reference} against {args.candidate}",
             f"{'layer':<22} {'gds':^7} {'class':<6} {'reference':>10} {'candidate':>10} {'xor um2':>12} {'differ':>8}"]
    for row in rows:
        lines.append(f"{row['name']:<22} {row['layer']:>3}/{row['datatype']:<3} {row['class']:<6} "
                     f"{row['shapes'][0]:>10} {row['shapes'][1]:>10} {row['area']:>12.3f} {row['differ']:>8}")
    unknown = [row for row in rows if row["class"] == "unknown"]
    base = [row for row in rows if row["class"] == "base" and row["differ"]]
    metal = [row for row in rows if row["class"] == "metal" and row["differ"]]
    for row in unknown:
        lines.append(f"FAIL  unknown layer {row['layer']}/{row['datatype']}, neither base nor metal")
    for row in base:
        lines.append(f"FAIL  base layer {row['name']} {row['layer']}/{row['datatype']}: "
                     f"{row['area']:.3f} um2, {row['differ']} shapes differ")
    masks = {}
    for row in metal:
        masks.setdefault(METAL_STACK[row["layer"]], []).append(f"{row['layer']}/{row['datatype']}")
    for mask, layers in masks.items():
        lines.append(f"MASK  {mask} changes ({', '.join(layers)})")
    if unknown or base:
        lines.append(f"{args.name}: FAIL, {len(base)} base layers differ and {len(unknown)} layers are unknown"
                     f" ({elapsed:.0f} s, {args.threads} threads)")
    else:
        changed = ", ".join(masks) if masks else "none"
        lines.append(f"{args.name}: PASS, the base layers match; metal masks that change: {changed}"
                     f" ({elapsed:.0f} s, {args.threads} threads)")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if unknown or base else 0


if __name__ == "__main__":
    sys.exit(main())
