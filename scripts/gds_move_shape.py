#!/usr/bin/env python3
"""Small flat cut-outs of a GDS, and copies of one with a single shape moved, for the XOR self-test."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--window", help="cut-out corners in um: x1,y1,x2,y2")
    parser.add_argument("--layer", help="layer/datatype of the shape to move")
    parser.add_argument("--by", default="1,0", help="move in um: dx,dy")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    name = top.name

    if args.window:
        x1, y1, x2, y2 = (float(value) for value in args.window.split(","))
        clip = layout.cell(layout.clip(top.cell_index(), db.DBox(x1, y1, x2, y2)))
        clip.flatten(True)
        for index in list(layout.each_top_cell()):
            if index != clip.cell_index():
                layout.delete_cell_rec(index)
        clip.name = name
        top = clip

    if args.layer:
        number, datatype = (int(value) for value in args.layer.split("/"))
        index = layout.find_layer(number, datatype)
        shapes = [shape for shape in top.shapes(index).each()] if index is not None else []
        shapes = [shape for shape in shapes if not shape.is_text()]
        if not shapes:
            sys.exit(f"gds-move-shape: no shape on {args.layer} in {args.input}")
        # The largest shape is taken, as a small one can lie wholly under its neighbours.
        shape = max(shapes, key=lambda item: (item.polygon.area(), item.bbox().left, item.bbox().bottom))
        dx, dy = (float(value) for value in args.by.split(","))
        print(f"gds-move-shape: {args.layer} shape at {shape.dbbox()} moved by {dx}, {dy} um")
        shape.transform(db.DTrans(dx, dy))

    save = db.SaveLayoutOptions()
    save.write_context_info = False
    save.gds2_write_timestamps = False
    layout.write(args.output, save)


if __name__ == "__main__":
    main()
