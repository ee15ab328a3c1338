#!/usr/bin/env python3
"""Static IR drop at the clock trees' cells, and IR maps of both rails, from sign-off's voltage files."""

import argparse
import csv
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import heat_map  # noqa: E402
import layout_views  # noqa: E402


def read_voltages(path, supply, ground, ratio):
    """Lowest and highest voltage of each instance's terminals, and every point for the map.

    Each drop is taken ratio times, which stands for a power ratio times sign-off's, because
    static drop is linear in current.
    """
    lowest = {}
    highest = {}
    points = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            name = layout_views.plain_name(row["Instance"])
            volts = float(row["Voltage"])
            volts = volts * ratio if ground else supply - (supply - volts) * ratio
            lowest[name] = min(volts, lowest.get(name, volts))
            highest[name] = max(volts, highest.get(name, volts))
            points.append((float(row["X location"]), float(row["Y location"]), volts, name))
    return lowest, highest, points


def trace_clock_trees(layout, masters, kinds, clock_ports):
    """Cells on a clock net between a clock port and a register or macro clock pin.

    From each port we follow every net forward: through any combinational cell or pad from any
    input to its outputs, through a clock gate from its clock pin only, and we stop at the clock
    pin of a register or at a macro. A cell counts only if some clock pin lies behind it.
    """
    pin_nets = defaultdict(list)
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_nets[(instance, pin)].append(net)

    cell_inputs = defaultdict(set)
    net_drivers = defaultdict(set)
    endpoint_nets = set()
    cell_clocks = defaultdict(set)
    for port in clock_ports:
        start = pin_nets.get(("PIN", port), [])
        if not start:
            raise SystemExit(f"FAIL no net on clock port {port}")
        queue = list(start)
        seen = set(queue)
        while queue:
            net = queue.pop()
            for instance, pin in layout.nets[net]:
                component = layout.components.get(instance)
                if component is None:
                    continue
                master = masters.get(component.master, {"class": "", "pins": {}})
                if master["pins"].get(pin) == "OUTPUT":
                    continue
                kind = kinds.get(component.master)
                if master["class"].startswith("BLOCK"):
                    endpoint_nets.add(net)
                    continue
                if kind and kind["kind"] == "register":
                    if pin in kind["clock_pins"]:
                        endpoint_nets.add(net)
                    continue
                if kind and kind["kind"] == "gate" and pin not in kind["clock_pins"]:
                    continue
                cell_clocks[instance].add(port)
                cell_inputs[instance].add(net)
                outputs = [name for name, direction in master["pins"].items() if direction == "OUTPUT"]
                for output in outputs:
                    for next_net in pin_nets.get((instance, output), []):
                        net_drivers[next_net].add(instance)
                        if next_net not in seen:
                            seen.add(next_net)
                            queue.append(next_net)

    # keep the cells with a clock pin behind them
    useful_nets = set(endpoint_nets)
    changed = True
    while changed:
        changed = False
        for net in list(useful_nets):
            for instance in net_drivers.get(net, ()):
                for input_net in cell_inputs[instance]:
                    if input_net not in useful_nets:
                        useful_nets.add(input_net)
                        changed = True
    tree = {}
    for net in useful_nets:
        for instance in net_drivers.get(net, ()):
            component = layout.components[instance]
            if masters.get(component.master, {}).get("class", "").startswith("CORE"):
                tree[instance] = sorted(cell_clocks[instance])
    return tree


def rail_map(points, layout, masters, supply, scale, ground, path, bin_um):
    columns = int(layout.die[2] / bin_um + 0.999)
    rows = int(layout.die[3] / bin_um + 0.999)
    grid = [[None] * columns for _ in range(rows)]
    worst = (0.0, None)
    for x, y, volts, name in points:
        drop = volts if ground else supply - volts
        percent = 100.0 * drop / supply * scale
        column = min(int(x / bin_um), columns - 1)
        row = min(int(y / bin_um), rows - 1)
        if grid[row][column] is None or percent > grid[row][column]:
            grid[row][column] = percent
        if worst[1] is None or percent > worst[0]:
            worst = (percent, (x, y, drop, name))
    outlines = []
    for component in layout.components.values():
        if masters.get(component.master, {}).get("class", "").startswith("BLOCK"):
            box = layout.footprint(component, masters)
            outlines.append(tuple(round(value / bin_um) for value in box))
    heat_map.draw(path, grid, 0.0, worst[0], outlines, unit="%", digits=3)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="standard cells, for the registers and clock gates")
    parser.add_argument("--ir-dir", required=True, help="sign-off's ir folder with NET.voltage.csv")
    parser.add_argument("--png-dir", required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--power-ratio", type=float, default=1.0,
                        help="virus power against sign-off's, by which every drop is scaled first")
    parser.add_argument("--clock-limit", type=float, default=1.5, help="percent of the supply at the scaled power")
    parser.add_argument("--clock-ports", default="clk_core,clk_pix,clk_mm")
    parser.add_argument("--bin", type=float, default=10.0, help="map bin in um")
    parser.add_argument("--name", default="ir-check")
    args = parser.parse_args()
    os.makedirs(args.png_dir, exist_ok=True)

    masters, sites = layout_views.read_lef(args.lef)
    kinds = layout_views.read_liberty_kinds(args.liberty)
    layout = layout_views.read_def(args.def_file, sites, with_nets=True)
    failed = False

    # rails
    voltages = {}
    for rail, ground in (("VDD", False), ("VSS", True)):
        path = os.path.join(args.ir_dir, f"{rail}.voltage.csv")
        if not os.path.isfile(path):
            print(f"FAIL {rail}: no voltages in {path}")
            failed = True
            continue
        lowest, highest, points = read_voltages(path, args.supply, ground, args.power_ratio)
        voltages[rail] = highest if ground else lowest
        picture = os.path.join(args.png_dir, f"ir_{rail}.png")
        percent, (x, y, drop, name) = rail_map(points, layout, masters, args.supply, args.scale,
                                               ground, picture, args.bin)
        print(f"     {rail}: worst {1000 * drop:.2f} mV at ({x:.1f}, {y:.1f}) um on {name}, "
              f"{percent:.3f}% at {args.scale}x; map {picture}, scale 0 to {percent:.3f}%")

    # clock trees
    tree = trace_clock_trees(layout, masters, kinds, args.clock_ports.split(","))
    if not tree:
        print("FAIL clock trees: no buffer, inverter or gate found between the clock ports and the registers")
        failed = True
    worst = None
    missing = []
    per_clock = defaultdict(lambda: (0.0, None))
    for instance, clocks in tree.items():
        if "VDD" not in voltages or "VSS" not in voltages:
            break
        if instance not in voltages["VDD"] or instance not in voltages["VSS"]:
            missing.append(instance)
            continue
        power_drop = args.supply - voltages["VDD"][instance]
        ground_rise = voltages["VSS"][instance]
        percent = 100.0 * (power_drop + ground_rise) / args.supply * args.scale
        entry = (percent, instance, power_drop, ground_rise)
        if worst is None or percent > worst[0]:
            worst = entry
        for clock in clocks:
            if percent > per_clock[clock][0]:
                per_clock[clock] = entry
    if missing:
        print(f"FAIL clock trees: {len(missing)} cells have no supply voltage, first {missing[0]}")
        failed = True
    if worst is not None:
        counts = defaultdict(int)
        for clocks in tree.values():
            for clock in clocks:
                counts[clock] += 1
        for clock in args.clock_ports.split(","):
            percent, instance, power_drop, ground_rise = per_clock[clock]
            print(f"     {clock}: {counts[clock]} tree cells, worst {instance} {percent:.3f}%")
        percent, instance, power_drop, ground_rise = worst
        component = layout.components[instance]
        box = layout.footprint(component, masters)
        verdict = "PASS" if percent <= args.clock_limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} clock trees: {len(tree)} cells, worst {instance} ({component.master}) "
              f"at ({box[0]:.1f}, {box[1]:.1f}) um, VDD {1000 * power_drop:.2f} mV + VSS "
              f"{1000 * ground_rise:.2f} mV = {percent:.3f}% at {args.scale}x, limit {args.clock_limit}%")

    print(f"{args.name}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
