#!/usr/bin/env python3
"""Power per area of the power-virus window over the die, from sign-off's per-instance power."""

import argparse
import csv
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import heat_map  # noqa: E402
import layout_views  # noqa: E402


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--png", required=True)
    parser.add_argument("--bin", type=float, default=20.0, help="map bin in um")
    parser.add_argument("--name", default="activity-map")
    args = parser.parse_args()

    masters, sites = layout_views.read_lef(args.lef)
    layout = layout_views.read_def(args.def_file, sites)
    power = {}
    with open(args.power, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[layout_views.plain_name(row["instance"])] = float(row["total_w"])

    failed = False
    unplaced = [name for name in power if name not in layout.components]
    if not power or len(unplaced) > 0.01 * len(power):
        print(f"FAIL power: {len(unplaced)} of {len(power)} instances are not in the layout")
        failed = True

    columns = int(layout.die[2] / args.bin + 0.999)
    rows = int(layout.die[3] / args.bin + 0.999)
    watts = [[0.0] * columns for _ in range(rows)]
    named = defaultdict(Counter)
    placed = []
    pad_watts = 0.0
    core_watts = 0.0
    outlines = []

    # spread each instance over the bins it covers; pads are left out of the map
    for name, component in layout.components.items():
        box = layout.footprint(component, masters)
        if box is None:
            continue
        kind = masters[component.master]["class"]
        value = power.get(name, 0.0)
        if kind.startswith("PAD"):
            pad_watts += value
            continue
        if kind.startswith("BLOCK"):
            outlines.append(tuple(round(edge / args.bin) for edge in box))
        core_watts += value
        column0, column1 = int(box[0] / args.bin), min(int(box[2] / args.bin), columns - 1)
        row0, row1 = int(box[1] / args.bin), min(int(box[3] / args.bin), rows - 1)
        area = (box[2] - box[0]) * (box[3] - box[1])
        unit = unit_of(name)
        for row in range(row0, row1 + 1):
            low_y, high_y = max(box[1], row * args.bin), min(box[3], (row + 1) * args.bin)
            for column in range(column0, column1 + 1):
                low_x, high_x = max(box[0], column * args.bin), min(box[2], (column + 1) * args.bin)
                share = max(high_x - low_x, 0.0) * max(high_y - low_y, 0.0) / area if area else 1.0
                watts[row][column] += value * share
                if unit and not kind.startswith("CORE SPACER"):
                    named[(row, column)][unit] += 1
        if not kind.startswith("CORE SPACER"):
            placed.append((name, component.master, box, value, unit))

    # density in mW/mm2, empty bins grey
    bin_area = (args.bin / 1000.0) ** 2
    grid = [[(watts[row][column] * 1000.0 / bin_area) if watts[row][column] > 0 else None
             for column in range(columns)] for row in range(rows)]
    highest = max((value for line in grid for value in line if value is not None), default=0.0)
    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    heat_map.draw(args.png, grid, 0.0, highest, outlines, pixel=4, unit="", digits=0)
    print(f"     map {args.png}: mW/mm2 over {args.bin:g} um bins, scale 0 to {highest:.0f}")
    print(f"     power {1000 * core_watts:.2f} mW in the core, {1000 * pad_watts:.2f} mW in the pads (not drawn)")

    # Cells named by synthesis carry no unit, so each goes to the unit that most named cells
    # of its bin belong to, or of the nearest bins around it.
    def nearby_unit(row, column):
        for radius in range(0, 6):
            votes = Counter()
            for near_row in range(row - radius, row + radius + 1):
                for near_column in range(column - radius, column + radius + 1):
                    votes.update(named.get((near_row, near_column), {}))
            if votes:
                return votes.most_common(1)[0][0]
        return "unattributed"

    unit_watts = defaultdict(float)
    unit_area = defaultdict(float)
    for name, master, box, value, unit in placed:
        if unit is None:
            centre_row = int((box[1] + box[3]) / 2 / args.bin)
            centre_column = int((box[0] + box[2]) / 2 / args.bin)
            unit = nearby_unit(centre_row, centre_column)
        unit_watts[unit] += value
        unit_area[unit] += (box[2] - box[0]) * (box[3] - box[1])
    ranking = sorted((unit for unit in unit_watts if unit != "unattributed"),
                     key=lambda unit: unit_watts[unit] / unit_area[unit], reverse=True)
    print("     unit            mW   area mm2   mW/mm2")
    for unit in ranking + [unit for unit in unit_watts if unit == "unattributed"]:
        area_mm2 = unit_area[unit] / 1e6
        print(f"     {unit:<13} {1000 * unit_watts[unit]:6.2f}   {area_mm2:8.4f}   {1000 * unit_watts[unit] / area_mm2:6.1f}")

    # hot spots over 3 x 3 bins, so one large buffer does not make a spot alone
    def window(row, column):
        values = [watts[near_row][near_column] for near_row in range(max(row - 1, 0), min(row + 2, rows))
                  for near_column in range(max(column - 1, 0), min(column + 2, columns))]
        return sum(values) * 1000.0 / (len(values) * bin_area)

    spots = []
    for value, row, column in sorted(((window(row, column), row, column) for row in range(rows)
                                      for column in range(columns)), reverse=True):
        if all(abs(row - other_row) > 3 or abs(column - other_column) > 3 for _, other_row, other_column in spots):
            spots.append((value, row, column))
        if len(spots) == 5:
            break
    for value, row, column in spots:
        print(f"     hot spot at ({(column + 0.5) * args.bin:.0f}, {(row + 0.5) * args.bin:.0f}) um: "
              f"{value:.0f} mW/mm2 over {3 * args.bin:g} um, {nearby_unit(row, column)}")
    if ranking and core_watts > 0 and not failed:
        print(f"PASS hottest units: {', '.join(ranking[:3])}")
    else:
        print("FAIL no instance with power was placed")
        failed = True

    print(f"{args.name}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
