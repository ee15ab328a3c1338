"""Splice the routed patch nets of the scratch DEF into the patched DEF.

Every other net, and every other section, is taken from the patched DEF as it stands.
The connections of each patch net must be the same in both files.
"""

import argparse
import re
import sys


def read_nets(path):
    """Lines of the file, and each net's entry in the NETS section by name."""
    with open(path) as file:
        lines = file.read().split("\n")
    nets = {}
    start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"{path}: unread line {index + 1} in NETS: {lines[index]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        nets[match.group(1)] = (first, index + 1)
        index += 1
    return lines, nets


def connections(lines, span):
    """The net's pins: its text up to the first property or wire."""
    text = " ".join(lines[span[0]:span[1]])
    return text.split(" + ")[0].split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as file:
        patch = [line.split()[0] for line in file if line.strip()]
    patched, patched_nets = read_nets(arguments.patched)
    scratch, scratch_nets = read_nets(arguments.scratch)

    replace = {}
    for name in patch:
        if name not in patched_nets or name not in scratch_nets:
            sys.exit(f"patch net {name} is missing from a DEF")
        if connections(patched, patched_nets[name]) != connections(scratch, scratch_nets[name]):
            sys.exit(f"patch net {name} has other connections in the scratch DEF")
        first, last = scratch_nets[name]
        if not any("ROUTED" in line for line in scratch[first:last]):
            sys.exit(f"patch net {name} has no wire in the scratch DEF")
        replace[patched_nets[name][0]] = (patched_nets[name][1], scratch[first:last])

    output = []
    index = 0
    while index < len(patched):
        if index in replace:
            end, text = replace[index]
            output.extend(text)
            index = end
        else:
            output.append(patched[index])
            index += 1
    with open(arguments.out, "w") as file:
        file.write("\n".join(output))
    print(f"patch splice: {len(replace)} nets taken from {arguments.scratch}")


if __name__ == "__main__":
    main()
