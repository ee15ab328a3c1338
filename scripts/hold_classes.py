#!/usr/bin/env python3
"""Hold and delay cells of a routed DEF, by the class of pin at the end of their chains."""

import argparse
import collections
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_views  # noqa: E402

HOLD_NAME = re.compile(r"hold\d+$")
REBUFFER_NAME = re.compile(r"rebuffer\d+$")
DELAY_MASTER = re.compile(r"sg13g2_dlygate")
FLOP_MASTER = re.compile(r"sg13g2_s?df")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv)_\d+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SECTIONS = ("COMPONENTS", "PINS", "NETS")

# A chain whose ends fall in several classes is counted once, under the first of its
# classes in this list. Scan shift comes first because its path has no logic at all.
CLASSES = [
    ("scan_q", "scan input (SCD) from a flop's Q"),
    ("scan_other", "scan input (SCD) from other logic"),
    ("sram", "SRAM input"),
    ("d_q", "flop D straight from a flop's Q"),
    ("d_logic", "flop D from logic or a pad"),
    ("flop_other", "flop reset or scan enable"),
    ("port", "port or output pad"),
    ("gate", "gate input"),
]
LABELS = dict(CLASSES)
PRIORITY = {key: index for index, (key, _) in enumerate(CLASSES)}

# memory pins by group; a pin of no group (a clock, say) fails the check
SRAM_GROUPS = [
    ("address", re.compile(r"A_ADDR$")),
    ("data/mask", re.compile(r"A_(DIN|BM)$")),
    ("enables", re.compile(r"A_(MEN|WEN|REN|DLY)$")),
    ("BIST", re.compile(r"A_BIST_(ADDR|DIN|BM|EN|MEN|WEN|REN)$")),
    ("port B", re.compile(r"B_(ADDR|DIN|BM|MEN|WEN|REN|DLY|BIST_(ADDR|DIN|BM|EN|MEN|WEN|REN))$")),
]
GROUP_ORDER = [group for group, _ in SRAM_GROUPS]
FLOP_OTHER_PINS = {"RESET_B", "SET_B", "SCE"}


class ParseError(Exception):
    pass


# DEF reader
def read_def(path):
    """Components, port directions and net connections. Each section's count must match its header."""
    components = {}
    port_direction = {}
    nets = {}
    counts = {}
    found = collections.Counter()
    section = None
    net = None
    port = None
    open_net = False
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            where = f"{path}:{number}"
            if section is None:
                if keyword in SECTIONS:
                    if len(fields) < 3 or not fields[1].isdigit():
                        raise ParseError(f"{where}: {keyword} without a count")
                    section = keyword
                    counts[section] = int(fields[1])
                continue
            if keyword == "END" and len(fields) > 1:
                if fields[1] != section:
                    raise ParseError(f"{where}: END {fields[1]} inside {section}")
                section = None
                continue

            if section == "COMPONENTS":
                if keyword == "-" and len(fields) >= 3:
                    components[layout_views.plain_name(fields[1])] = fields[2]
                    found[section] += 1
                elif keyword != "+":
                    raise ParseError(f"{where}: unparsed component line: {line.strip()}")
            elif section == "PINS":
                if keyword == "-":
                    port = layout_views.plain_name(fields[1])
                    found[section] += 1
                elif keyword != "+" or port is None:
                    raise ParseError(f"{where}: unparsed pin line: {line.strip()}")
                if "DIRECTION" in fields:
                    port_direction[port] = fields[fields.index("DIRECTION") + 1]
            else:
                if keyword == "-" and len(fields) >= 2:
                    net = nets.setdefault(layout_views.plain_name(fields[1]), [])
                    found[section] += 1
                    open_net = True
                    text = " ".join(fields[2:])
                elif open_net and keyword.startswith(("(", "+", ";")):
                    text = line
                elif not open_net and keyword in ("+", "NEW", ";"):
                    continue
                else:
                    raise ParseError(f"{where}: unparsed net line: {line.strip()}")
                head = text.split("+", 1)[0].split(";", 1)[0]
                for instance, pin in CONNECTION.findall(head):
                    if instance != "*":
                        net.append((layout_views.plain_name(instance), pin))
                if "+" in text or ";" in text:
                    open_net = False

    if section is not None:
        raise ParseError(f"{path}: {section} has no END")
    for name in SECTIONS:
        if name not in counts:
            raise ParseError(f"{path}: no {name} section")
        if found[name] != counts[name]:
            raise ParseError(f"{path}: {name} announces {counts[name]} entries, {found[name]} were read")
    return components, port_direction, nets


# connectivity
class Design:
    def __init__(self, path, masters):
        self.components, self.port_direction, nets = read_def(path)
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        missing = set()
        for name, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    if self.port_direction.get(pin) == "INPUT":
                        self.driver[name] = (instance, pin)
                    else:
                        self.loads[name].append((instance, pin))
                    continue
                master = self.components.get(instance)
                if master is None:
                    raise ParseError(f"{path}: net {name} names {instance}, which is no component")
                if master not in masters:
                    missing.add(master)
                    continue
                direction = masters[master]["pins"].get(pin)
                if direction is None:
                    raise ParseError(f"{path}: net {name} names pin {pin} of {instance}, which {master} lacks")
                self.net_of[instance, pin] = name
                if direction == "OUTPUT":
                    self.driver[name] = (instance, pin)
                elif direction == "INPUT":
                    self.loads[name].append((instance, pin))
        if missing:
            raise ParseError(f"{path}: no LEF view of {', '.join(sorted(missing))}")

    def is_delay(self, instance):
        if instance == "PIN":
            return False
        return HOLD_NAME.match(instance) is not None or DELAY_MASTER.match(self.components[instance]) is not None

    def is_flop(self, instance):
        return instance != "PIN" and FLOP_MASTER.match(self.components[instance]) is not None

    def pins(self, instance, direction):
        master = self.masters[self.components[instance]]
        return [pin for pin, pin_direction in master["pins"].items() if pin_direction == direction]


def macro_label(instance, master):
    short = next((part for part in instance.split(".") if part.startswith("u_sram_")), instance)
    size = re.search(r"RM_IHPSG13_(\w+?)_c\d", master)
    return f"{short} {size.group(1)}" if size else short


def end_class(design, end, source):
    """Class of one end pin, with the macro and pin group for a memory, or None and the reason."""
    instance, pin = end
    if instance == "PIN":
        return "port", None
    master = design.components[instance]
    kind = design.masters[master]["class"]
    from_q = source is not None and design.is_flop(source[0]) and source[1] in ("Q", "Q_N")
    if kind.startswith("PAD"):
        return ("port", None) if pin == "c2p" else (None, f"pad pin {pin}")
    if kind.startswith("BLOCK"):
        bus = re.sub(r"\[\d+\]$", "", pin)
        for group, pattern in SRAM_GROUPS:
            if pattern.match(bus) and (group != "port B" or "_2P_" in master):
                return "sram", (macro_label(instance, master), group)
        return None, f"memory pin {pin}"
    if design.is_flop(instance):
        if pin == "SCD":
            return ("scan_q" if from_q else "scan_other"), None
        if pin == "D":
            return ("d_q" if from_q else "d_logic"), None
        if pin in FLOP_OTHER_PINS:
            return "flop_other", None
        return None, f"flop pin {pin}"
    if kind.startswith("CORE"):
        return "gate", None
    return None, f"pin {pin} of a {kind or 'classless'} cell"


# chains
def classify(design):
    """Chains of delay cells from their heads, each cell's class and the problems found."""
    cells = sorted(name for name in design.components if design.is_delay(name))
    problems = []
    children = {}
    ends = {}
    for cell in cells:
        inputs = design.pins(cell, "INPUT")
        outputs = design.pins(cell, "OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            problems.append(f"{cell} ({design.components[cell]}) is not a buffer of one input")
            continue
        net = design.net_of.get((cell, outputs[0]))
        loads = design.loads.get(net, []) if net else []
        children[cell] = [instance for instance, _ in loads if design.is_delay(instance)]
        ends[cell] = [load for load in loads if not design.is_delay(load[0])]
        if not loads:
            problems.append(f"{cell} ({design.components[cell]}) drives no pin")

    has_parent = {child for below in children.values() for child in below}
    heads = [cell for cell in children if cell not in has_parent]

    results = {}
    chains = []
    seen = set()
    for head in heads:
        source = design.driver.get(design.net_of.get((head, design.pins(head, "INPUT")[0])))
        order = []
        pending = [head]
        while pending:
            cell = pending.pop()
            if cell in seen or cell not in children:
                continue
            seen.add(cell)
            order.append(cell)
            pending.extend(children[cell])

        # each cell takes the first class of the ends below it
        reached = {}
        gate_masters = set()
        for cell in reversed(order):
            classes = collections.Counter()
            memories = collections.Counter()
            for end in ends[cell]:
                key, detail = end_class(design, end, source)
                if key is None:
                    problems.append(f"{cell}: end {end[0]}/{end[1]} fits no class ({detail})")
                    continue
                classes[key] += 1
                if key == "gate":
                    gate_masters.add(design.components[end[0]])
                if detail:
                    memories[detail] += 1
            for child in children[cell]:
                if child in reached:
                    classes.update(reached[child][0])
                    memories.update(reached[child][1])
            reached[cell] = (classes, memories)
            if classes:
                key = min(classes, key=PRIORITY.get)
                results[cell] = (key, max(memories, key=memories.get) if key == "sram" else None)
        if head in results:
            chains.append({"head": head, "cells": order, "class": results[head][0],
                           "memory": results[head][1], "ends": reached[head][0],
                           "buffered": all(BUFFER_MASTER.match(master) for master in gate_masters)})

    for cell in cells:
        if cell not in results:
            problems.append(f"{cell} ({design.components[cell]}) has no classified end")
    return cells, results, chains, problems


def summary(design):
    cells, results, chains, problems = classify(design)
    table = {key: {"chains": 0, "reaching": 0, "cells": 0, "masters": collections.Counter()} for key in LABELS}
    memories = collections.defaultdict(lambda: {"chains": 0, "cells": 0})
    for cell, (key, memory) in results.items():
        table[key]["cells"] += 1
        table[key]["masters"][design.components[cell]] += 1
        if memory:
            memories[memory]["cells"] += 1
    mixes = collections.Counter()
    buffered = 0
    for chain in chains:
        table[chain["class"]]["chains"] += 1
        buffered += chain["class"] == "gate" and chain["buffered"]
        for key in chain["ends"]:
            table[key]["reaching"] += 1
        if chain["memory"]:
            memories[chain["memory"]]["chains"] += 1
        if len(chain["ends"]) > 1:
            mixes[tuple(sorted(chain["ends"], key=PRIORITY.get))] += 1
    holds = sum(1 for cell in cells if HOLD_NAME.match(cell))
    rebuffers = sum(1 for cell in cells if REBUFFER_NAME.match(cell))
    return {"cells": cells, "holds": holds, "rebuffers": rebuffers, "others": len(cells) - holds - rebuffers,
            "chains": chains, "table": table, "memories": memories, "mixes": mixes, "buffered": buffered,
            "masters": sorted({design.components[cell] for cell in cells}), "problems": problems}


# tables
def short_master(master):
    return master.replace("sg13g2_", "")


def note(text, out):
    print(textwrap.fill(text, 100), file=out)


def write_table(name, figures, out):
    masters = figures["masters"]
    print(f"Hold and delay cells of {name}: {len(figures['cells'])} cells in {len(figures['chains'])} chains, "
          f"{figures['holds']} named hold<N>, {figures['rebuffers']} delay cells named rebuffer<N> "
          f"and {figures['others']} other delay cells", file=out)
    print(file=out)
    width = max(len(label) for label in LABELS.values()) + 2
    column = {master: len(short_master(master)) + 2 for master in masters}
    header = (f"{'class':{width}}{'chains':>7}{'reach':>7}{'cells':>7}  "
              + "".join(f"{short_master(master):>{column[master]}}" for master in masters))
    rule = "-" * len(header)
    print(header, rule, sep="\n", file=out)
    totals = collections.Counter()
    for key, label in CLASSES:
        row = figures["table"][key]
        totals.update({"chains": row["chains"], "cells": row["cells"]})
        totals.update(row["masters"])
        print(f"{label:{width}}{row['chains']:7d}{row['reaching']:7d}{row['cells']:7d}  "
              + "".join(f"{row['masters'][master]:{column[master]}d}" for master in masters), file=out)
    print(rule, file=out)
    print(f"{'all':{width}}{totals['chains']:7d}{'':7}{totals['cells']:7d}  "
          + "".join(f"{totals[master]:{column[master]}d}" for master in masters), file=out)
    print(file=out)
    note("A chain is counted under the first class of its ends (chains), and under every class it "
         "reaches (reach). A cell is counted under the first class of the ends below it. "
         f"Of the chains at gate inputs, {figures['buffered']} end at buffers or inverters alone.", out)

    print(file=out)
    print("SRAM inputs by macro and pin group", file=out)
    print(file=out)
    by_macro = collections.defaultdict(dict)
    for (memory, group), row in figures["memories"].items():
        by_macro[memory][group] = row
    macro_width = max([len(memory) for memory in by_macro] + [5]) + 2
    print(f"{'macro':{macro_width}}{'chains':>7}{'cells':>7}  "
          + "".join(f"{group:>11}" for group in GROUP_ORDER), file=out)
    for memory, groups in sorted(by_macro.items(), key=lambda item: -sum(row["cells"] for row in item[1].values())):
        chains = sum(row["chains"] for row in groups.values())
        cells = sum(row["cells"] for row in groups.values())
        shares = [f"{groups[group]['chains']}/{groups[group]['cells']}" if group in groups else "-"
                  for group in GROUP_ORDER]
        print(f"{memory:{macro_width}}{chains:7d}{cells:7d}  " + "".join(f"{share:>11}" for share in shares),
              file=out)
    print(file=out)
    note("Each pin group shows chains/cells. A chain that reaches several macros is counted under "
         "the one with most of its ends.", out)

    print(file=out)
    print(f"Chains whose ends fall in several classes: {sum(figures['mixes'].values())}", file=out)
    print(file=out)
    for mix, count in figures["mixes"].most_common():
        print(f"{count:7d}  {' + '.join(LABELS[key] for key in mix)}", file=out)


def write_comparison(names, results, out):
    width = max(len(label) for label in LABELS.values()) + 4
    column = max(max(len(name) for name in names), 13) + 3
    print(f"{'class':{width}}" + "".join(f"{name:>{column}}" for name in names), file=out)
    print(f"{'':{width}}" + f"{'chains  cells':>{column}}" * len(names), file=out)

    def line(label, pairs):
        print(f"{label:{width}}" + "".join(f"{f'{chains:6d} {cells:6d}':>{column}}" for chains, cells in pairs),
              file=out)

    for key, label in CLASSES:
        line(label, [(figures["table"][key]["chains"], figures["table"][key]["cells"]) for figures in results])
    line("all", [(len(figures["chains"]), len(figures["cells"])) for figures in results])
    for memory in sorted({memory for figures in results for memory, _ in figures["memories"]}):
        pairs = []
        for figures in results:
            rows = [row for (name, _), row in figures["memories"].items() if name == memory]
            pairs.append((sum(row["chains"] for row in rows), sum(row["cells"] for row in rows)))
        line(f"  {memory}", pairs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--against", help="a second routed DEF, set beside the first")
    parser.add_argument("--labels", nargs=2, metavar=("FIRST", "OTHER"),
                        help="column heads of the comparison, the paths by default")
    parser.add_argument("--out", help="a copy of the tables")
    parser.add_argument("--name", default="hold-classes")
    args = parser.parse_args()

    try:
        masters, _ = layout_views.read_lef(args.lef)
    except OSError as error:
        sys.exit(f"{args.name}: FAIL, cannot read {error.filename}: {error.strerror}")
    paths = [args.def_file] + ([args.against] if args.against else [])
    results = []
    for path in paths:
        try:
            figures = summary(Design(path, masters))
        except ParseError as error:
            sys.exit(f"{args.name}: FAIL, {error}")
        if not figures["cells"]:
            sys.exit(f"{args.name}: FAIL, {path} holds no hold or delay cell")
        results.append(figures)

    outputs = [sys.stdout] + ([open(args.out, "w")] if args.out else [])
    for out in outputs:
        write_table(args.def_file, results[0], out)
        if args.against:
            print(file=out)
            print(f"{args.def_file} against {args.against}", file=out)
            print(file=out)
            write_comparison(args.labels or paths, results, out)
    for out in outputs[1:]:
        out.close()

    problems = [f"{path}: {problem}" for path, figures in zip(paths, results) for problem in figures["problems"]]
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(f"{args.name}: FAIL, the delay cells' ends show {len(problems)} faults")
    print(f"{args.name}: PASS, each of {len(results[0]['cells'])} hold and delay cells has a classified end")


if __name__ == "__main__":
    main()
