#!/usr/bin/env python3
"""clk_mm insertion delay from its pad at the slow, typical and fast corners."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SPEF_NAMES = {
    "slow": "slow_1p08V_125C.spef",
    "typical": "typ_1p20V_25C.spef",
    "fast": "fast_1p32V_m40C.spef",
}


def run_corner(corner, args):
    spef = os.path.join(args.parasitics, SPEF_NAMES[corner])
    log_path = os.path.join(args.log_dir, f"clock_insertion_{corner}.log")
    if not os.path.isfile(spef):
        # The insertion is judged on sign-off's extraction only, never on an estimate.
        return corner, None, [], [f"no SPEF {spef}: name a sign-off run that extracted it (SIGNOFF_OUT)"], log_path
    environment = dict(os.environ)
    environment.update({
        "CHECK_CORNER": corner,
        "CHECK_DEF": args.def_file,
        "CHECK_SDC": args.sdc,
        "CHECK_SPEF": spef,
    })
    with open(log_path, "w") as log:
        status = subprocess.run(
            [args.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", args.script],
            stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    arrivals = []
    notes = []
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if fields[:1] == ["arrival"] and len(fields) == 4:
                arrivals.append((fields[1], float(fields[2]), float(fields[3])))
            elif line.startswith("note:") or "ERROR" in line:
                notes.append(line.strip())
    return corner, status, arrivals, notes, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--limit", type=float, default=3.5)
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(__file__), "clock_insertion.tcl"))
    parser.add_argument("--name", default="clk-mm-insertion")
    args = parser.parse_args()
    os.makedirs(args.log_dir, exist_ok=True)

    corners = args.corners.split(",")
    with ThreadPoolExecutor(max_workers=len(corners)) as pool:
        results = list(pool.map(lambda corner: run_corner(corner, args), corners))

    failed = False
    for corner, status, arrivals, notes, log_path in results:
        for note in notes:
            print(f"{corner}: {note}")
        if status is None:
            print(f"FAIL {corner}: not run, for want of its SPEF")
            failed = True
            continue
        if status != 0 or not arrivals:
            print(f"FAIL {corner}: the timer gave no clk_mm clock pins (exit {status}), see {log_path}")
            failed = True
            continue
        earliest = min(arrivals, key=lambda item: item[1])
        latest = max(arrivals, key=lambda item: item[2])
        read_side = [item for item in arrivals if "u_out_fifo" in item[0]]
        verdict = "PASS" if latest[2] <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {corner}: {len(arrivals)} clock pins, insertion min {earliest[1]:.3f} ns "
              f"({earliest[0]}), max {latest[2]:.3f} ns ({latest[0]}), limit {args.limit} ns")
        if read_side:
            read_latest = max(read_side, key=lambda item: item[2])
            print(f"     {corner}: output FIFO read side, {len(read_side)} pins, "
                  f"min {min(item[1] for item in read_side):.3f} ns, max {read_latest[2]:.3f} ns ({read_latest[0]})")
        else:
            print(f"FAIL {corner}: no clock pin of the output FIFO's read side is on clk_mm")
            failed = True

    print(f"{args.name}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
