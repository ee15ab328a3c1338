#!/usr/bin/env python3
"""Core utilization of the routed layout: cells, taps and macros over the core, spares apart."""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_views  # noqa: E402

SPARE_NAMES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "spare_names.tcl")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=52.0, help="utilization that the outline is sized for, in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the limit")
    parser.add_argument("--at-most", action="store_true",
                        help="the outline is kept from an earlier release, so only the upper bound holds")
    parser.add_argument("--name", default="utilization")
    args = parser.parse_args()
    spare_pattern = layout_views.read_tcl_settings(SPARE_NAMES)["spare_pattern"]

    masters, sites = layout_views.read_lef(args.lef)
    layout = layout_views.read_def(args.def_file, sites)
    failed = False

    cell_area = macro_area = spare_area = 0.0
    cells = macros = fill = spares = 0
    unknown = set()
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            unknown.add(component.master)
            continue
        kind = master["class"]
        area = master["width"] * master["height"]
        if kind.startswith("BLOCK"):
            macro_area += area
            macros += 1
        elif kind == "CORE SPACER" or "decap" in component.master or "fill" in component.master:
            fill += 1
        elif kind.startswith("CORE") and fnmatch.fnmatchcase(component.name, spare_pattern):
            spare_area += area
            spares += 1
        elif kind.startswith("CORE"):
            cell_area += area
            cells += 1
    if unknown:
        print(f"FAIL no LEF for {', '.join(sorted(unknown))}")
        failed = True

    left, bottom, right, top = layout.core_box()
    core_area = (right - left) * (top - bottom)
    percent = 100.0 * (cell_area + macro_area) / core_area
    with_spares = 100.0 * (cell_area + spare_area + macro_area) / core_area
    print(f"     core ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f}) um, {core_area / 1e6:.4f} mm2")
    print(f"     {cells} cells and taps {cell_area / 1e6:.4f} mm2, {macros} macros {macro_area / 1e6:.4f} mm2, "
          f"{fill} fill and decap cells left out")
    print(f"     {spares} spare cells ({spare_pattern}) {spare_area / 1e6:.4f} mm2, "
          f"{100.0 * spares / max(cells, 1):.2f}% of the functional cells")
    # The outline is sized for the limit, so a core that is too large fails as well as one too small,
    # unless the outline is an earlier release's and the cells may only shrink.
    if args.at_most:
        verdict = "PASS" if percent <= args.limit and not failed else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} utilization {percent:.2f}% functional, at most {args.limit:g}%, "
              f"{args.limit - percent:.2f} points below")
    else:
        verdict = "PASS" if abs(percent - args.limit) <= args.tolerance and not failed else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} utilization {percent:.2f}% functional, target {args.limit:g}% within {args.tolerance:g} points")
    print(f"     utilization {with_spares:.2f}% with the spares")
    print(f"{args.name}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
