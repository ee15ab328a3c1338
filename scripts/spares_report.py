"""Spare cells of a routed DEF, used and left, by kind and by cluster.

A spare is left when every input sits on a tie net of the spares and no output drives a
load. A spare is used when no input is tied and its output drives a load. The check fails
on a spare in between, on a used spare that the ECO's list does not name, and on a named
one that is not used. Without a list, no spare may be used.
"""

import argparse
import collections
import re
import sys


def read_def(path):
    with open(path) as file:
        text = file.read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*- (spare_(\d+)_(\S+)) (\S+) .*?\( (-?\d+) (-?\d+) \)", components, re.M):
        name, cluster, kind, master, x, y = match.groups()
        cells[name] = {"cluster": cluster, "kind": re.sub(r"^(inv|tie)\d+$", r"\1", kind), "master": master,
                       "x": int(x) / 1000, "y": int(y) / 1000, "tied": 0, "free": 0, "loads": 0}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in re.split(r"\n\s*- ", nets)[1:]:
        net = entry.split()[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
        on_tie = re.match(r"spare_\d+_low\d+$", net) is not None
        for inst, pin in pins:
            if inst not in cells:
                continue
            if pin in ("X", "Y", "Q", "L_LO"):
                cells[inst]["loads"] += len([p for p in pins if p[0] != inst])
            elif on_tie:
                cells[inst]["tied"] += 1
            else:
                cells[inst]["free"] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--used", help="the ECO's list of used spares")
    parser.add_argument("--name", default="spares")
    arguments = parser.parse_args()

    cells = read_def(arguments.def_file)
    if not cells:
        sys.exit(f"{arguments.name}: FAIL, no spare cell in {arguments.def_file}")
    listed = set()
    if arguments.used:
        with open(arguments.used) as file:
            listed = {line.split()[0] for line in file if line.strip()}

    failures = []
    by_kind = collections.defaultdict(lambda: [0, 0])
    by_cluster = collections.defaultdict(list)
    for name, cell in sorted(cells.items()):
        if cell["kind"] == "tie":
            continue
        used = cell["tied"] == 0 and cell["loads"] > 0
        left = cell["free"] == 0 and cell["loads"] == 0
        if not used and not left:
            failures.append(f"{name} is neither used nor left: {cell['tied']} inputs tied, "
                            f"{cell['free']} wired, {cell['loads']} loads")
        if used and name not in listed:
            failures.append(f"{name} is used but not in the ECO's list")
        if name in listed and not used:
            failures.append(f"{name} is in the ECO's list but not used")
        by_kind[cell["kind"]][0 if used else 1] += 1
        if used:
            by_cluster[cell["cluster"]].append(f"{cell['kind']} ({cell['x']:.1f}, {cell['y']:.1f})")

    print(f"{'kind':8} {'used':>5} {'left':>5}")
    for kind, (used, left) in sorted(by_kind.items()):
        print(f"{kind:8} {used:5d} {left:5d}")
    total_used = sum(value[0] for value in by_kind.values())
    total_left = sum(value[1] for value in by_kind.values())
    print(f"{'all':8} {total_used:5d} {total_left:5d}")
    for cluster, used in sorted(by_cluster.items()):
        print(f"cluster spare_{cluster}: {', '.join(used)}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"{arguments.name}: FAIL, {len(failures)} spares out of place")
    print(f"{arguments.name}: PASS, {total_used} used as listed and {total_left} left tied")


if __name__ == "__main__":
    main()
