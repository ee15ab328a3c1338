#!/usr/bin/env python3
"""Current of each core supply pad, from sign-off's drop analysis."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_views  # noqa: E402

PAD_NETS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}


def side_of(box, core):
    if box[2] <= core[0]:
        return "west"
    if box[0] >= core[2]:
        return "east"
    if box[3] <= core[1]:
        return "south"
    return "north"


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--ir-dir", required=True, help="sign-off's ir folder with NET.current.csv")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--volts", type=float, default=1.2)
    args = parser.parse_args()

    masters, sites = layout_views.read_lef(args.lef)
    layout = layout_views.read_def(args.def_file, sites)
    core = layout.core_box()
    pads = []
    for component in layout.components.values():
        if component.master in PAD_NETS:
            box = layout.footprint(component, masters)
            if box is None:
                sys.exit(f"pad_currents: FAIL, no LEF size for {component.master}")
            pads.append((component.name, PAD_NETS[component.master], side_of(box, core), box))
    if len(pads) != 12:
        sys.exit(f"pad_currents: FAIL, {len(pads)} core supply pads in {args.def_file}, not 12")

    # A pad's current is what its wires carry across its outline. Its own metal is not in
    # the layout's wiring, so every wire piece that crosses the outline carries part of it.
    # The pad ring's rails also carry current past a pad, in at one side and out at the
    # other. The solver gives wire currents without their sense, so a rail piece's sense is
    # taken from the voltages of the two pad-ring cells it joins: current runs from the
    # higher to the lower, out of a VDD pad and into a VSS pad.
    ring_cells = []
    for component in layout.components.values():
        if component.master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
            box = layout.footprint(component, masters)
            if box is not None:
                ring_cells.append((layout_views.plain_name(component.name), box))

    carried = {name: 0.0 for name, *_ in pads}
    on_rails = {name: 0.0 for name, *_ in pads}
    for net in ("VDD", "VSS"):
        path = os.path.join(args.ir_dir, f"{net}.current.csv")
        voltage_path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
        for needed in (path, voltage_path):
            if not os.path.exists(needed):
                sys.exit(f"pad_currents: FAIL, no {needed}")
        volts = {}
        with open(voltage_path) as table:
            reader = csv.reader(table)
            header = next(reader, None)
            if header is None or header[0] != "Instance" or header[-1] != "Voltage":
                sys.exit(f"pad_currents: FAIL, {voltage_path} has no voltage table")
            for line, fields in enumerate(reader, start=2):
                try:
                    volts.setdefault(fields[0], float(fields[5]))
                except (IndexError, ValueError):
                    sys.exit(f"pad_currents: FAIL, {voltage_path} line {line} unparsed")
        net_pads = [(name, box) for name, pad_net, _, box in pads if pad_net == net]
        for name, _ in net_pads:
            if name not in volts:
                sys.exit(f"pad_currents: FAIL, no voltage for {name} in {voltage_path}")
        rows = 0
        with open(path) as table:
            reader = csv.reader(table)
            header = next(reader, None)
            if header is None or len(header) != 7 or header[-1] != "Current":
                sys.exit(f"pad_currents: FAIL, {path} has no current table")
            for line, fields in enumerate(reader, start=2):
                try:
                    x0, y0, x1, y1, current = (float(fields[1]), float(fields[2]), float(fields[4]),
                                               float(fields[5]), float(fields[6]))
                except (IndexError, ValueError):
                    sys.exit(f"pad_currents: FAIL, {path} line {line} unparsed")
                rows += 1
                for name, box in net_pads:
                    first_inside = inside(x0, y0, box)
                    if first_inside == inside(x1, y1, box):
                        continue
                    outside_x, outside_y = (x1, y1) if first_inside else (x0, y0)
                    neighbour = next((cell for cell, cell_box in ring_cells
                                      if cell != name and inside(outside_x, outside_y, cell_box)), None)
                    sense = 1
                    if neighbour is not None and neighbour in volts:
                        higher = volts[name] > volts[neighbour]
                        sense = 1 if higher == (net == "VDD") or volts[name] == volts[neighbour] else -1
                    carried[name] += sense * current
                    if neighbour is not None:
                        on_rails[name] += sense * current
        if rows == 0:
            sys.exit(f"pad_currents: FAIL, {path} is empty")

    print(f"{'pad':22} {'net':4} {'side':6} {'mA':>7} {'on the rails':>13}")
    totals = {"VDD": 0.0, "VSS": 0.0}
    by_side = {}
    for name, net, side, _ in sorted(pads, key=lambda pad: (pad[1], pad[0])):
        milliamps = 1e3 * carried[name]
        totals[net] += milliamps
        by_side[(net, side)] = by_side.get((net, side), 0.0) + milliamps
        print(f"{name:22} {net:4} {side:6} {milliamps:7.2f} {1e3 * on_rails[name]:13.2f}")
    for net in ("VDD", "VSS"):
        sides = ", ".join(f"{side} {by_side.get((net, side), 0.0):.2f}"
                          for side in ("west", "east", "south", "north"))
        print(f"{net} pads {totals[net]:.2f} mA ({sides})")
    # The pads must carry the load that the analysis put on the net. A strap's sense is not
    # known, and current that runs along a pad's rail and on through its strap counts twice,
    # so the sum may exceed the load by a few percent.
    failed = False
    for net in ("VDD", "VSS"):
        log = os.path.join(args.ir_dir, f"{net}.log")
        watts = None
        if os.path.exists(log):
            with open(log) as text:
                for line in text:
                    if line.startswith("Total power"):
                        watts = float(line.split(":")[1].split()[0])
        if watts is None:
            print(f"FAIL {net}: no total power in {log}")
            failed = True
            continue
        expected = 1e3 * watts / args.volts
        share = 100 * totals[net] / expected
        failed |= share < 98 or share > 105
        print(f"{net} load {expected:.2f} mA at {args.volts:g} V, the pads carry {share:.1f}% of it")
    print(f"pad_currents: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
