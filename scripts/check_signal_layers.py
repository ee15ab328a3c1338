#!/usr/bin/env python3
"""Signal and clock wiring of a routed DEF stays on the allowed layers; ports are counted apart."""
import argparse
import re
import sys

ALLOWED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]


def sections(path):
    section = None
    with open(path) as text:
        for line in text:
            head = line.split()
            if not head:
                continue
            if head[0] in ("NETS", "PINS", "VIAS") and section is None:
                section = head[0]
                continue
            if head[0] == "END" and len(head) > 1 and head[1] == section:
                section = None
                continue
            if section:
                yield section, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top", default="Metal5")
    args = parser.parse_args()
    allowed = ALLOWED[:ALLOWED.index(args.top) + 1] + [name for name in ALLOWED if name.startswith("Via")]

    # vias of the DEF's own VIAS section, by the layers they join
    via_layers = {}
    current = None
    net = None
    wires = 0
    above = []
    pins_above = 0
    for section, line in sections(args.def_file):
        if section == "VIAS":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1)
                via_layers[current] = set()
            for layer in re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line):
                via_layers[current].update(layer)
            for layer in re.findall(r"\+\s+RECT\s+(\S+)", line):
                via_layers[current].add(layer)
        elif section == "PINS":
            if re.search(r"\+\s+LAYER\s+Top", line):
                pins_above += 1
        else:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
                wires += 1
                if layer not in allowed:
                    above.append((net, layer))
            for via in re.findall(r"\)\s+(\S+)\s*(?:;|$|\()", line):
                layers = via_layers.get(via, set())
                bad = [layer for layer in layers if layer.startswith("Top")]
                if bad:
                    above.append((net, via))

    for net, layer in above[:10]:
        print(f"FAIL  wiring   {net} on {layer}")
    if wires == 0:
        print("FAIL  wiring   no routed signal wire in the DEF")
        return 1
    if above:
        print(f"check_signal_layers: FAIL, {len(above)} wires or vias above {args.top}")
        return 1
    print(f"check_signal_layers: PASS, {wires} wire runs on {allowed[0]} to {args.top};"
          f" {pins_above} ports on the pads' top metal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
