#!/usr/bin/env python3
"""Decap of each 50 um tile of a routed DEF against the capacitance that the tile switches per core cycle."""

import argparse
import collections
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import decap_report  # noqa: E402
import layout_views  # noqa: E402

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "decap_settings.tcl")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BLOCKAGE = re.compile(r"^-\s+PLACEMENT\b.*?\bRECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class CheckError(Exception):
    pass


def read_core_period(path):
    with open(path) as sdc:
        for line in sdc:
            match = re.fullmatch(r"\s*set\s+core_period\s+(\S+)\s*", line)
            if match:
                return float(match.group(1))
    raise CheckError(f"{path} sets no core_period")


def read_power(path):
    """Cell and dynamic power (internal and switching, in watts) of each instance."""
    power = {}
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != POWER_COLUMNS:
            raise CheckError(f"{path} does not start with the columns {' '.join(POWER_COLUMNS)}")
        for number, row in enumerate(reader, 2):
            try:
                name, cell, internal, switching, _, _ = row
                power[layout_views.plain_name(name)] = (cell, float(internal) + float(switching))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {chr(9).join(row)[:80]}")
    if not power:
        raise CheckError(f"{path} lists no instance")
    return power


def read_blockages(path, units):
    boxes = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("BLOCKAGES"):
                inside = True
            elif text.startswith("END BLOCKAGES"):
                inside = False
            elif inside and text.startswith("- PLACEMENT"):
                match = BLOCKAGE.match(text)
                if not match:
                    raise CheckError(f"unparsed placement blockage: {text[:80]}")
                boxes.append(tuple(int(value) / units for value in match.groups()))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="power by instance: sign-off's power/instances.tsv")
    parser.add_argument("--capacitance", required=True, help="CSV of scripts/decap_cap.py")
    parser.add_argument("--corner", default="typ")
    parser.add_argument("--sdc", required=True, help="mode constraints that set core_period")
    parser.add_argument("--spot", type=decap_report.parse_region, action="append", default=[],
                        help="NAME=x0,y0,x1,y1 in um, whose tiles are listed")
    parser.add_argument("--name", default="decap-tiles")
    args = parser.parse_args()

    for path in [args.def_file, args.power, args.capacitance, args.sdc, SETTINGS] + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL  no file {path}")
            print(f"{args.name}: FAIL")
            return 1
    try:
        settings = {key: float(value) for key, value in layout_views.read_tcl_settings(SETTINGS).items()}
        capacitance = decap_report.read_capacitance(args.capacitance, args.corner)
        period_ns = read_core_period(args.sdc)
        power = read_power(args.power)
        masters, sites = layout_views.read_lef(args.lef)
        decap_report.scan_def(args.def_file)
        layout = layout_views.read_def(args.def_file, sites)
        blockages = read_blockages(args.def_file, layout.units)
    except (CheckError, decap_report.DefError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        print(f"{args.name}: FAIL")
        return 1

    tile = settings["decap_tile"]
    ratio_limit = settings["decap_ratio"]
    reserve = int(settings["decap_reserve_sites"])
    supply = settings["decap_supply"]
    pf_per_watt = 1e12 * period_ns * 1e-9 / supply ** 2
    failed = False

    # layout and power table must be of one netlist
    used_masters = {component.master for component in layout.components.values()}
    unknown = sorted(used_masters - set(masters))
    untabled = sorted(master for master in used_masters if "decap" in master and master not in capacitance)
    if unknown or untabled:
        print(f"FAIL  masters not in the LEF: {', '.join(unknown[:10]) or 'none'}, decap masters with no "
              f"{args.corner} capacitance: {', '.join(untabled) or 'none'}")
        print(f"{args.name}: FAIL")
        return 1
    # Fill and decap cells draw no switching power, so a layout may have others than the table.
    spacers = {name for name, master in masters.items() if master["class"] == "CORE SPACER"}
    listed = [name for name, (cell, _) in power.items() if cell not in spacers]
    missing = [name for name in listed if name not in layout.components]
    cells = [name for name, component in layout.components.items()
             if masters[component.master]["class"] in ("CORE", "CORE ANTENNACELL")]
    unpowered = [name for name in cells if name not in power]
    print(f"{args.name}: {args.def_file}, power from {args.power}")
    print(f"     {len(listed) - len(missing)} of {len(listed)} instances of the power table are in the layout, "
          f"{len(unpowered)} of its {len(cells)} cells have no power")
    if len(missing) > 0.01 * len(listed) or len(unpowered) > 0.01 * len(cells):
        print(f"FAIL  layout and power table are of different netlists (first missing: "
              f"{', '.join((missing or unpowered)[:3])})")
        print(f"{args.name}: FAIL")
        return 1

    # tiles from the core's south-west corner, each cell by its centre
    core_x, core_y, _, _ = layout.core_box()

    def tile_of(x, y):
        return int(math.floor((x - core_x) / tile)), int(math.floor((y - core_y) / tile))

    tile_power = collections.Counter()
    tile_decap = collections.Counter()
    for name, component in layout.components.items():
        box = layout.footprint(component, masters)
        if box is None or not masters[component.master]["class"].startswith("CORE"):
            continue
        key = tile_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if component.master in capacitance:
            tile_decap[key] += capacitance[component.master] / 1000.0
        else:
            tile_power[key] += power.get(name, (None, 0.0))[1]

    # taken sites
    # Fill cells count as free. Cells sit in the row of their own y, and memories, pads
    # and placement blockages take every row they cross.
    taken = collections.defaultdict(list)
    rows_at = collections.defaultdict(list)
    for index, row in enumerate(layout.rows):
        rows_at[round(row[1] * 1000)].append(index)

    def take(box, indices):
        for index in indices:
            row = layout.rows[index]
            if row[1] < box[3] and box[1] < row[3] and row[0] < box[2] and box[0] < row[2]:
                taken[index].append((box[0], box[2]))

    every_row = range(len(layout.rows))
    for component in layout.components.values():
        kind = masters[component.master]["class"]
        box = layout.footprint(component, masters)
        if box is None or (kind == "CORE SPACER" and component.master not in capacitance):
            continue
        take(box, rows_at.get(round(box[1] * 1000), []) if kind.startswith("CORE") else every_row)
    for box in blockages:
        take(box, every_row)

    # free sites and the longest free run of each tile
    tile_free = collections.Counter()
    tile_longest = collections.Counter()
    for index, (x0, y0, x1, y1) in enumerate(layout.rows):
        widths = [width for width, height in sites.values() if abs(height - (y1 - y0)) < 1e-6]
        if not widths:
            print(f"FAIL  the row at y {y0:g} um has no site of its height")
            print(f"{args.name}: FAIL")
            return 1
        site_width = widths[0]
        count = round((x1 - x0) / site_width)
        used = [False] * count
        for left, right in taken[index]:
            first = max(0, int(math.floor((left - x0) / site_width + 1e-6)))
            last = min(count, int(math.ceil((right - x0) / site_width - 1e-6)))
            used[first:last] = [True] * max(0, last - first)
        centre_y = (y0 + y1) / 2
        run_key, run = None, 0
        for site in range(count):
            key = tile_of(x0 + (site + 0.5) * site_width, centre_y)
            if used[site]:
                run_key, run = None, 0
                continue
            tile_free[key] += 1
            run = run + 1 if key == run_key else 1
            run_key = key
            tile_longest[key] = max(tile_longest[key], run)

    # verdict by tile
    # A tile fails below the ratio while a decap_4 still fits in a run of its free sites
    # with the reserve left over.
    keys = sorted(set(tile_free) | set(tile_power) | set(tile_decap))
    rows = []
    for key in keys:
        switched = tile_power[key] * pf_per_watt
        decap = tile_decap[key]
        ratio = decap / switched if switched > 0 else math.inf
        room = tile_free[key] - reserve >= 4 and tile_longest[key] >= 4
        rows.append((key, tile_power[key], switched, decap, ratio, tile_free[key], room))

    failing = [row for row in rows if row[4] < ratio_limit and row[6]]
    full = [row for row in rows if row[4] < ratio_limit and not row[6]]
    total = sum(tile_decap.values())
    active = [row for row in rows if row[1] > 0]
    print(f"     tiles of {tile:g} um from ({core_x:g}, {core_y:g}) um: {len(rows)}, {len(active)} with power; "
          f"C_sw = P / ({supply:g} V)^2 / {1000 / period_ns:.1f} MHz; reserve {reserve} sites")
    print(f"     {len(active) - len(full) - len(failing)} tiles at {ratio_limit:g} times or more, {len(full)} below "
          f"it with no room beyond the reserve, {len(failing)} below it with room")
    print(f"     decap {total:.1f} pF in {sum(1 for row in rows if row[3] > 0)} tiles, "
          f"power {sum(tile_power.values()) * 1e3:.2f} mW in the cells, "
          f"C_sw {sum(tile_power.values()) * pf_per_watt:.1f} pF")

    def line(row):
        key, watts, switched, decap, ratio, free, room = row
        x, y = core_x + key[0] * tile, core_y + key[1] * tile
        text = "inf" if math.isinf(ratio) else f"{ratio:.1f}"
        return (f"tile {key[0]},{key[1]} at ({x:.1f}, {y:.1f}) um: {watts * 1e3:.4f} mW, C_sw {switched:.3f} pF, "
                f"decap {decap:.3f} pF, ratio {text}, {free} free sites")

    for name, (x0, y0, x1, y1) in args.spot:
        inside = [row for row in rows if core_x + row[0][0] * tile < x1 and x0 < core_x + (row[0][0] + 1) * tile
                  and core_y + row[0][1] * tile < y1 and y0 < core_y + (row[0][1] + 1) * tile]
        if not inside:
            print(f"FAIL  {name} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um covers no tile")
            failed = True
            continue
        switched = sum(row[2] for row in inside)
        decap = sum(row[3] for row in inside)
        ratio = f"{decap / switched:.1f}" if switched > 0 else "inf"
        print(f"     {name} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um, {len(inside)} tiles: decap {decap:.2f} pF, "
              f"C_sw {switched:.3f} pF, ratio {ratio}")
        for row in sorted(inside, key=lambda row: -row[1]):
            print(f"       {line(row)}")

    for row in sorted(failing, key=lambda row: -row[1])[:20]:
        print(f"FAIL  {line(row)}")
    if len(failing) > 20:
        print(f"FAIL  and {len(failing) - 20} more tiles below {ratio_limit:g} times with room")
    if failing:
        failed = True
    elif not failed:
        print(f"PASS  every tile below {ratio_limit:g} times is full to its reserve")
    print(f"{args.name}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
