"""Small-signal capacitance between VDD and VSS of the kit's decap cells, from ngspice."""

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

# corner name, model section of cornerMOSlv.lib, supply in V, temperature in C
CORNERS = [
    ("typ", "mos_tt", 1.20, 25.0),
    ("slow", "mos_ss", 1.08, 125.0),
    ("fast", "mos_ff", 1.32, -40.0),
]
DEFAULT_CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]
RESULT = re.compile(r"^CAP\s+(\d+)\s+(\S+)\s*$")


def write_deck(path, kit, section, voltage, temperature, cells, frequency):
    models = os.path.join(kit, "libs.tech", "ngspice", "models", "cornerMOSlv.lib")
    cell_netlist = os.path.join(kit, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")
    lines = [
        f"* decap capacitance, {section} at {voltage:.2f} V and {temperature:g} C",
        f".lib {models} {section}",
        f".include {cell_netlist}",
        f".temp {temperature:g}",
    ]

    # one supply per cell, each with a unit AC source on top of its DC bias
    for index, cell in enumerate(cells):
        lines.append(f"vsupply{index} vdd{index} 0 dc {voltage:.3f} ac 1")
        lines.append(f"xcell{index} vdd{index} 0 {cell}")

    # The current of a voltage source is taken into its plus terminal, so the sign is turned over.
    lines += [".control", f"ac lin 1 {frequency:g} {frequency:g}"]
    for index in range(len(cells)):
        lines.append(f"let cap{index} = -imag(i(vsupply{index})) / (2 * pi * frequency)")
        lines.append(f"echo \"CAP {index} $&cap{index}\"")
    lines += [".endc", ".end"]

    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")


def run_corner(folder, kit, corner, cells, frequency, timeout):
    name, section, voltage, temperature = corner
    deck = os.path.join(folder, f"decap_{name}.sp")
    log = os.path.join(folder, f"decap_{name}.log")
    write_deck(deck, kit, section, voltage, temperature, cells, frequency)

    environment = dict(os.environ, PDK_ROOT=os.path.dirname(kit), PDK=os.path.basename(kit))
    try:
        with open(log, "w") as output:
            status = subprocess.run(["ngspice", "-b", deck], cwd=folder, env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        return None, "ngspice is not on the PATH"
    except subprocess.TimeoutExpired:
        return None, f"ngspice took longer than {timeout} s"
    with open(log) as output:
        text = output.read().splitlines()
    if status != 0:
        errors = [line for line in text if "rror" in line][:5] or text[-10:]
        return None, f"ngspice exited with {status}:\n  " + "\n  ".join(errors)

    values = {}
    for line in text:
        match = RESULT.match(line)
        if match:
            try:
                values[int(match.group(1))] = float(match.group(2))
            except ValueError:
                pass
    results = []
    for index, cell in enumerate(cells):
        value = values.get(index)
        if value is None or not math.isfinite(value) or value <= 0:
            return None, f"no capacitance for {cell} in the ngspice output:\n  " + "\n  ".join(text[-10:])
        results.append((cell, name, voltage, temperature, value * 1e15))
    return results, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv_file", help="output CSV")
    parser.add_argument("--cells", nargs="+", default=DEFAULT_CELLS)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--frequency", type=float, default=1e6, help="AC frequency in Hz")
    parser.add_argument("--timeout", type=float, default=300, help="seconds per corner")
    args = parser.parse_args()

    kit = os.path.join(args.pdk_root, "ihp-sg13g2")
    spiceinit = os.path.join(kit, "libs.tech", "ngspice", ".spiceinit")
    if not os.path.isfile(spiceinit):
        sys.exit(f"decap_cap: FAIL, no {spiceinit} (set PDK_ROOT or --pdk-root)")

    # The kit's .spiceinit loads the PSP model and is read from the folder ngspice starts in.
    rows = []
    with tempfile.TemporaryDirectory(prefix="decap_cap_") as folder:
        shutil.copy(spiceinit, os.path.join(folder, ".spiceinit"))
        for corner in CORNERS:
            results, error = run_corner(folder, kit, corner, args.cells, args.frequency, args.timeout)
            if error:
                sys.exit(f"decap_cap: FAIL, corner {corner[0]}: {error}")
            rows += results

    print(f"{'cell':<18} {'corner':<6} {'supply':>8} {'temp':>7} {'C (fF)':>8}")
    for cell, corner, voltage, temperature, capacitance in rows:
        print(f"{cell:<18} {corner:<6} {voltage:>6.2f} V {temperature:>5.0f} C {capacitance:>8.2f}")

    folder = os.path.dirname(os.path.abspath(args.csv_file))
    os.makedirs(folder, exist_ok=True)
    with open(args.csv_file, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["cell", "corner", "voltage_v", "temperature_c", "capacitance_ff"])
        for cell, corner, voltage, temperature, capacitance in rows:
            writer.writerow([cell, corner, f"{voltage:.2f}", f"{temperature:g}", f"{capacitance:.3f}"])
    print(f"decap_cap: PASS, {len(rows)} values in {args.csv_file}")


if __name__ == "__main__":
    main()
