"""Decap cells of a placed DEF: count, capacitance between VDD and VSS, and where it sits."""

import argparse
import collections
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_views  # noqa: E402

COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)"
    r"(?:\s+\+\s+SOURCE\s+\w+)?"
    r"(?:\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(?:N|S|E|W|FN|FS|FE|FW)|\s+\+\s+UNPLACED)?"
    r"(?:\s+\+\s+HALO\s+-?\d+\s+-?\d+\s+-?\d+\s+-?\d+)?"
    r"\s*;$")
TOP_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW",
                "TRACKS", "GCELLGRID", "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS", "SCANCHAINS",
                "STYLES", "COMPONENTMASKSHIFT", "HISTORY", "END", "#"}


class DefError(Exception):
    pass


def scan_def(path):
    """Check every COMPONENTS statement, and find the nets marked USE CLOCK with their connections.

    read_def skips what it does not know, so this pass fails on any component statement,
    top-level line or section count it cannot account for.
    """
    clock_nets = {}
    section = None
    declared = {}
    counted = collections.Counter()
    statement = []
    start = 0
    net_name = None
    net_head = True
    net_pins = []
    net_clock = False
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]

            if section is None:
                if keyword.startswith("#"):
                    continue
                if keyword not in TOP_KEYWORDS:
                    raise DefError(f"line {number}: unparsed line: {line.strip()[:80]}")
                if keyword in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "BLOCKAGES",
                               "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS",
                               "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES"):
                    section = keyword
                    if len(fields) > 1 and fields[1].isdigit():
                        declared[keyword] = int(fields[1])
                continue
            if keyword == "END" and len(fields) > 1 and fields[1] == section:
                if statement:
                    raise DefError(f"line {start}: component statement without its semicolon")
                section = None
                continue

            # components, one statement at a time
            if section == "COMPONENTS":
                if keyword == "-":
                    if statement:
                        raise DefError(f"line {start}: component statement without its semicolon")
                    start = number
                elif not statement:
                    raise DefError(f"line {number}: unparsed line in COMPONENTS: {line.strip()[:80]}")
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    if not COMPONENT.match(text):
                        raise DefError(f"line {start}: unparsed component: {text[:100]}")
                    counted["COMPONENTS"] += 1
                    statement = []

            # nets: the connections ahead of the first option, and any USE CLOCK
            elif section == "NETS":
                if keyword == "-" and net_name is None:
                    net_name = layout_views.plain_name(fields[1])
                    net_head = True
                    net_pins = []
                    net_clock = False
                    text = line.split(None, 2)[2] if len(fields) > 2 else ""
                    counted["NETS"] += 1
                elif net_name is None:
                    raise DefError(f"line {number}: unparsed line in NETS: {line.strip()[:80]}")
                else:
                    text = line
                if net_head:
                    head = text.split("+", 1)[0].split(";", 1)[0]
                    net_pins += layout_views.CONNECTION.findall(head)
                    if "+" in text or ";" in text:
                        net_head = False
                if re.search(r"\+\s*USE\s+CLOCK\b", text):
                    net_clock = True
                if text.rstrip().endswith(";"):
                    if net_clock:
                        clock_nets[net_name] = [(layout_views.plain_name(instance), pin)
                                                for instance, pin in net_pins if instance not in ("*", "PIN")]
                    net_name = None
            elif section in ("SPECIALNETS", "PINS") and keyword == "-":
                counted[section] += 1

    if section is not None:
        raise DefError(f"section {section} has no END")
    for name, count in declared.items():
        if name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and counted[name] != count:
            raise DefError(f"{name} declares {count} statements but holds {counted[name]}")
    if "COMPONENTS" not in declared:
        raise DefError("no COMPONENTS section")
    return clock_nets


def read_capacitance(path, corner):
    values = {}
    corners = set()
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        missing = {"cell", "corner", "capacitance_ff"} - set(reader.fieldnames or [])
        if missing:
            raise DefError(f"{path} lacks the columns {', '.join(sorted(missing))}")
        for row in reader:
            corners.add(row["corner"])
            if row["corner"] == corner:
                values[row["cell"]] = float(row["capacitance_ff"])
    if not values:
        raise DefError(f"{path} has no corner {corner} (it has {', '.join(sorted(corners)) or 'none'})")
    return values


def parse_region(text):
    name, _, box = text.partition("=")
    try:
        x0, y0, x1, y1 = (float(value) for value in box.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"region {text!r} is not NAME=x0,y0,x1,y1")
    if not name or x1 <= x0 or y1 <= y0:
        raise argparse.ArgumentTypeError(f"region {text!r} is not NAME=x0,y0,x1,y1 with x0 < x1 and y0 < y1")
    return name, (x0, y0, x1, y1)


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def box_distance(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--capacitance", required=True, help="CSV of scripts/decap_cap.py")
    parser.add_argument("--corner", default="typ")
    parser.add_argument("--region", action="append", type=parse_region, default=[],
                        help="NAME=x0,y0,x1,y1 in um, repeatable")
    parser.add_argument("--clock-distance", type=float, default=20.0, help="um from a clock tree cell")
    parser.add_argument("--tiles", type=int, default=8, help="tiles per side of the map")
    args = parser.parse_args()

    for path in [args.def_file, args.capacitance] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"decap_report: FAIL, no file {path}")

    try:
        capacitance = read_capacitance(args.capacitance, args.corner)
        masters, sites = layout_views.read_lef(args.lef)
        clock_nets = scan_def(args.def_file)
        layout = layout_views.read_def(args.def_file, sites)
    except (DefError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"decap_report: FAIL, {error}")
    if not layout.rows:
        sys.exit(f"decap_report: FAIL, {args.def_file} has no rows")

    # masters: every one must be in the LEF, and every decap in the table
    unknown = sorted({component.master for component in layout.components.values()} - set(masters))
    if unknown:
        sys.exit(f"decap_report: FAIL, masters not in the LEF: {', '.join(unknown[:10])}")
    untabled = sorted({component.master for component in layout.components.values()
                       if "decap" in component.master and component.master not in capacitance})
    if untabled:
        sys.exit(f"decap_report: FAIL, decap masters with no {args.corner} capacitance in "
                 f"{args.capacitance}: {', '.join(untabled)}")

    decaps = []
    for component in layout.components.values():
        if component.master in capacitance:
            box = layout.footprint(component, masters)
            if box is None:
                sys.exit(f"decap_report: FAIL, decap {component.name} is not placed")
            decaps.append((box, capacitance[component.master]))

    # clock tree: the clkbuf_ instances, and the standard cells that drive a clock net
    buffers = {name for name in layout.components if name.startswith("clkbuf_")}
    for connections in clock_nets.values():
        for instance, pin in connections:
            component = layout.components.get(instance)
            if component is None:
                sys.exit(f"decap_report: FAIL, clock net connects {instance}, which is not a component")
            master = masters[component.master]
            if master["class"].startswith("CORE") and master["pins"].get(pin) == "OUTPUT":
                buffers.add(instance)
    buffer_boxes = [layout.footprint(layout.components[name], masters) for name in sorted(buffers)]
    if None in buffer_boxes:
        sys.exit("decap_report: FAIL, a clock tree cell is not placed")

    print(f"decap_report: {args.def_file}")
    print(f"capacitance at corner {args.corner} from {args.capacitance}")
    print()

    # count and total
    counts = collections.Counter(component.master for component in layout.components.values()
                                 if component.master in capacitance)
    total = sum(value for _, value in decaps)
    print(f"{'master':<18} {'count':>8} {'fF each':>8} {'pF':>9}")
    for master in sorted(capacitance):
        print(f"{master:<18} {counts[master]:>8} {capacitance[master]:>8.2f} "
              f"{counts[master] * capacitance[master] / 1000:>9.2f}")
    print(f"{'total':<18} {len(decaps):>8} {'':>8} {total / 1000:>9.2f}")
    if not decaps:
        print("The DEF holds no decap cells, so they add no capacitance between VDD and VSS.")
    print()

    # named regions, by the centre of each decap
    if args.region:
        print(f"{'region':<16} {'box (um)':<30} {'decaps':>8} {'pF':>9}")
        for name, region in args.region:
            inside = [value for box, value in decaps
                      if region[0] <= centre(box)[0] < region[2] and region[1] <= centre(box)[1] < region[3]]
            text = ",".join(f"{value:g}" for value in region)
            print(f"{name:<16} {text:<30} {len(inside):>8} {sum(inside) / 1000:>9.2f}")
        print()

    # near the clock tree, with the cells binned at the search distance
    distance = args.clock_distance
    bin_size = max(distance, 1.0)
    bins = collections.defaultdict(list)
    for box in buffer_boxes:
        for column in range(int((box[0] - distance) // bin_size), int((box[2] + distance) // bin_size) + 1):
            for row in range(int((box[1] - distance) // bin_size), int((box[3] + distance) // bin_size) + 1):
                bins[column, row].append(box)
    near = []
    for box, value in decaps:
        candidates = [other for column in range(int(box[0] // bin_size), int(box[2] // bin_size) + 1)
                      for row in range(int(box[1] // bin_size), int(box[3] // bin_size) + 1)
                      for other in bins.get((column, row), ())]
        if any(box_distance(box, other) <= distance for other in candidates):
            near.append(value)
    print(f"clock tree cells: {len(buffer_boxes)} (clkbuf_ instances and drivers of {len(clock_nets)} nets "
          "with USE CLOCK)")
    print(f"decaps within {distance:g} um of a clock tree cell: {len(near)}, {sum(near) / 1000:.2f} pF")
    print()

    # map over the core, north at the top
    x0, y0, x1, y1 = layout.core_box()
    tiles = args.tiles
    width, height = (x1 - x0) / tiles, (y1 - y0) / tiles
    grid = [[0.0] * tiles for _ in range(tiles)]
    for box, value in decaps:
        x, y = centre(box)
        column = min(max(int((x - x0) // width), 0), tiles - 1)
        row = min(max(int((y - y0) // height), 0), tiles - 1)
        grid[row][column] += value / 1000
    print(f"pF per tile of {width:.0f} x {height:.0f} um, core ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), north at the top")
    for row in reversed(range(tiles)):
        print(f"{y0 + row * height:>7.0f} " + " ".join(f"{value:>7.2f}" for value in grid[row]))
    print("        " + " ".join(f"{x0 + column * width:>7.0f}" for column in range(tiles)))


if __name__ == "__main__":
    main()
