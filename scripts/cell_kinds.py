"""Cells of a routed DEF by kind, and with a power table by instance, the power of each kind."""

import argparse
import re
import sys

KINDS = ["logic gates", "buffers and inverters", "flops", "hold and delay buffers",
         "clock tree and gates", "tie cells", "spare cells", "antenna diodes", "decap",
         "plain fill", "memories", "pads"]

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_leaf_buffer|clock_tap_)")


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("RM_IHPSG13_"):
        return "memories"
    if master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Filler") or master == "sg13g2_Corner":
        return "pads"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if master.startswith("sg13g2_fill_"):
        return "plain fill"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if name.startswith("hold") or master.startswith("sg13g2_dlygate"):
        return "hold and delay buffers"
    if CLOCK_NAMES.match(name) or "lgcp" in master:
        return "clock tree and gates"
    if master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df"):
        return "flops"
    if re.match(r"sg13g2_(buf|inv)_", master):
        return "buffers and inverters"
    if master.startswith("sg13g2_"):
        return "logic gates"
    return None


def read_components(path):
    with open(path) as file:
        text = file.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no COMPONENTS section")
    header = re.match(r"\nCOMPONENTS (\d+) ;", text[start:])
    cells = re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M)
    if not header or int(header.group(1)) != len(cells):
        raise SystemExit(f"{path}: the COMPONENTS count does not match its entries")
    return [(name.replace("\\", ""), master) for name, master in cells]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="routed DEFs, one column each")
    parser.add_argument("--power", nargs="*", default=[], help="power tables by instance, one per DEF")
    parser.add_argument("--labels", nargs="*", default=[])
    arguments = parser.parse_args()
    labels = arguments.labels or arguments.defs
    if arguments.power and len(arguments.power) != len(arguments.defs):
        raise SystemExit("give one power table for each DEF")

    counts, powers = [], []
    for index, path in enumerate(arguments.defs):
        count = dict.fromkeys(KINDS, 0)
        kinds = {}
        for name, master in read_components(path):
            kind = kind_of(name, master)
            if kind is None:
                raise SystemExit(f"{path}: {name} ({master}) fits no kind")
            count[kind] += 1
            kinds[name] = kind
        counts.append(count)
        if arguments.power:
            power = dict.fromkeys(KINDS, 0.0)
            with open(arguments.power[index]) as file:
                header = file.readline().rstrip("\n").split("\t")
                if header[:2] != ["instance", "cell"] or "total_w" not in header:
                    raise SystemExit(f"{arguments.power[index]}: not a power table by instance")
                column = header.index("total_w")
                for line in file:
                    fields = line.rstrip("\n").split("\t")
                    name = fields[0].replace("\\", "")
                    if name not in kinds:
                        raise SystemExit(f"{arguments.power[index]}: {name} is not in {path}")
                    power[kinds[name]] += float(fields[column])
            powers.append(power)

    width = max(12, max(len(label) for label in labels) + 2)
    print("kind".ljust(26) + "".join(label.rjust(width) for label in labels))
    for kind in KINDS:
        print(kind.ljust(26) + "".join(f"{count[kind]:,}".rjust(width) for count in counts))
    if powers:
        print()
        print("power, mW".ljust(26) + "".join(label.rjust(width) for label in labels))
        for kind in KINDS:
            print(kind.ljust(26) + "".join(f"{power[kind] * 1e3:.3f}".rjust(width) for power in powers))
        print("total".ljust(26) + "".join(f"{sum(power.values()) * 1e3:.3f}".rjust(width) for power in powers))
    return 0


if __name__ == "__main__":
    sys.exit(main())
