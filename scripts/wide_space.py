#!/usr/bin/env python3
"""TopMetal2 space beside wide lines (the kit's rule TM2.bR) in a GDS.

The rule: two TopMetal2 lines keep at least TM2_bR apart where one of them is wider than
TM2_bR_w and they run side by side over more than TM2_bR_cr. The values are read from
the kit's DRC rule table. A line counts as wide where an opening by half the width
leaves metal, as in the kit's deck; shapes inside an inductor region (IND) are not
checked, as the rule says. Every pair of facing TopMetal2 edges closer than the space,
with a projection of more than the run, is a marker if the run beside the wide part of
either edge is longer than the run. The check fails on any marker, on a layout without
TopMetal2 and on a rule table that lacks the rule.
"""

import argparse
import json
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)
RULE = "TM2.bR"
RULE_KEYS = ("TM2_bR", "TM2_bR_w", "TM2_bR_cr")   # space, width, run in the kit's table


def rule_values(table_path):
    try:
        with open(table_path) as table:
            rules = json.load(table)
    except (OSError, ValueError) as error:
        sys.exit(f"wide-space: FAIL, cannot read the rule table {table_path}: {error}")
    found = {}

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in RULE_KEYS:
                    found[key] = float(value)
                walk(value)

    walk(rules)
    missing = [key for key in RULE_KEYS if key not in found]
    if missing:
        sys.exit(f"wide-space: FAIL, the rule table {table_path} has no {', '.join(missing)}")
    return tuple(found[key] for key in RULE_KEYS)


def projection(pair):
    """Length over which the two edges of a pair face each other."""
    first, second = pair.first, pair.second
    dx, dy = first.dx(), first.dy()
    length = (dx * dx + dy * dy) ** 0.5

    def along(point):
        return ((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length

    low, high = sorted((along(second.p1), along(second.p2)))
    return max(0.0, min(high, length) - max(low, 0.0))


def region_of(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the layout's one top cell)")
    parser.add_argument("--rules", required=True, help="the kit's DRC rule table (JSON)")
    parser.add_argument("--report", help="marker list to write")
    args = parser.parse_args()

    space, width, run = rule_values(args.rules)
    if not os.path.isfile(args.gds):
        sys.exit(f"wide-space: FAIL, cannot read {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"wide-space: FAIL, cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"wide-space: FAIL, no cell {args.top} in {args.gds}")
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            sys.exit(f"wide-space: FAIL, {len(tops)} top cells in {args.gds}")
        top = layout.cell(tops[0])

    dbu = layout.dbu
    metal = region_of(layout, top, TOPMETAL2) - region_of(layout, top, IND)
    if metal.is_empty():
        sys.exit(f"wide-space: FAIL, no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {top.name}")
    half = int(round(width / 2 / dbu))
    wide_edges = metal.sized(-half).sized(half).edges()
    limit = int(round(space / dbu))
    least_run = int(round(run / dbu)) + 1
    pairs = metal.space_check(limit, False, db.Metrics.Euclidian, None, least_run, None)

    markers = []
    for pair in pairs.each():
        wide_run = 0
        for edge in (pair.first, pair.second):
            beside = db.Edges([edge]) & wide_edges
            wide_run = max(wide_run, sum(part.length() for part in beside.each()))
        if wide_run >= least_run:
            box = pair.bbox().to_dtype(dbu)
            markers.append((box.center().x, box.center().y, pair.distance() * dbu, projection(pair) * dbu))

    lines = [f"{RULE}: space beside a TopMetal2 line wider than {width} um over a run of more than "
             f"{run} um is at least {space} um; {metal.count()} TopMetal2 polygons in {top.name}"]
    for x, y, distance, facing in sorted(markers):
        lines.append(f"MARKER {RULE} at ({x:.2f}, {y:.2f}) um: {distance:.3f} um apart, facing over {facing:.2f} um")
    verdict = (f"wide-space: PASS, 0 markers of {RULE}" if not markers
               else f"wide-space: FAIL, {len(markers)} markers of {RULE}")
    lines.append(verdict)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
