#!/usr/bin/env python3
"""Clock-gating budget by register group, from the virus power table of the netlist after the clock tree."""

import argparse
import collections
import math
import re
import sys

from saif_pins import Netlist, read_saif

FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")

# Registers that stay on a free clock whatever the window shows. A synchronizer must see
# every edge, the SPI oversampling flops sample the port every cycle, and the SPI output's
# launch flop takes its clock from higher up the tree, which a gate would end.
FREE_RULES = [
    (re.compile(r"(^|\.)u_(reset_)?sync[^.]*\."), "synchronizer"),
    (re.compile(r"^u_core\.u_spi\.(sck|cs|mosi)_"), "SPI oversampling"),
    (re.compile(r"^u_core\.u_spi\.spi_miso$"), "clock tap (SPI output launch)"),
    (re.compile(r"^u_core\.u_clock_reset\.mux_sel$"), "clock mux select"),
]

# The load rate read from the outputs is a lower bound of the enable's, so a group that
# loads in more than half the cycles saves a few microwatts at best and keeps its mux.
BUSY_RATE = 0.5


def group_of(instance):
    name = CELL_SUFFIX.sub("", instance)
    return BIT_INDEX.sub("", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist after the clock tree")
    parser.add_argument("--power", required=True, help="power of each instance in the virus window (tsv)")
    parser.add_argument("--saif", required=True, help="net activity of the same window")
    parser.add_argument("--scope", default="idc_tb/dut")
    parser.add_argument("--top", default="idc_chip")
    parser.add_argument("--out", required=True, help="table by group (tsv)")
    parser.add_argument("--gates", help="groups to gate, one a line")
    parser.add_argument("--units", help="gated and free flops by unit, with their power (tsv)")
    parser.add_argument("--budget", help="an earlier budget table, to set against this layout's power by group")
    parser.add_argument("--compare", help="the budget against this layout's power by group (tsv)")
    args = parser.parse_args()
    if bool(args.budget) != bool(args.compare):
        parser.error("--budget and --compare go together")

    netlist = Netlist(args.netlist, args.top)
    _, activity = read_saif(args.saif, args.scope.split("/"))
    power = {}
    for line in open(args.power):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        power[fields[0]] = (fields[1], float(fields[2]), float(fields[5]))

    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell, pins in netlist.instances:
        cells[name] = (cell, dict((pin, bits[0] if bits else None) for pin, bits in pins))
        for pin, bits in pins:
            for net in bits:
                if pin in ("X", "Y", "Q", "GCLK"):
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    missing = [name for name, (cell, _) in cells.items()
               if FLOP.match(cell) and not name.startswith("spare_") and name not in power]
    if missing:
        sys.exit(f"gating_budget: FAIL, {len(missing)} flops have no power, such as {missing[0]}")

    # clock source of each flop: the first cell above its clock pin that is no buffer
    def source(net):
        while True:
            name = driver.get(net)
            if name is None:
                return None
            cell, pins = cells[name]
            if not BUFFER.match(cell):
                return name
            net = pins["A"]

    toggles = {}
    for net, record in activity.items():
        found = re.search(r"\(TC (\d+)\)", record)
        if found:
            toggles[net] = int(found.group(1))
    clock_toggles = toggles.get("clk_core")
    if not clock_toggles:
        sys.exit("gating_budget: FAIL, no activity of clk_core in the window")
    cycles = clock_toggles / 2

    # leaf buffers: their power shared out over the flops that they clock
    leaf_share = {}
    for net, sinks in loads.items():
        name = driver.get(net)
        if name is None or not BUFFER.match(cells[name][0]):
            continue
        flops = [sink for sink, pin in sinks if pin == "CLK" and FLOP.match(cells[sink][0])]
        if flops and name in power:
            for flop in flops:
                leaf_share[flop] = power[name][2] / len(flops)

    gate_power = [power[name][2] for name, (cell, _) in cells.items() if GATE.match(cell) and name in power]
    if not gate_power:
        sys.exit("gating_budget: FAIL, no clock gate in the power table")
    gate_cost = sum(gate_power) / len(gate_power)

    # clock power of a flop: its internal power when its output does not move
    idle_internal = collections.defaultdict(list)
    flops = {}
    for name, (cell, pins) in cells.items():
        if not FLOP.match(cell) or name.startswith("spare_"):
            continue
        q_toggles = toggles.get(pins.get("Q"), None)
        if q_toggles is None:
            sys.exit(f"gating_budget: FAIL, no activity of {name}/Q")
        clock_source = source(pins["CLK"])
        gated = clock_source is not None and bool(GATE.match(cells[clock_source][0]))
        enabled = "$_DFFE_" in name or "$_SDFFE" in name or "$_DFFSRE_" in name
        flops[name] = (cell, q_toggles, gated, enabled)
        if q_toggles == 0:
            idle_internal[cell].append(power[name][1])
    clock_power = {cell: sum(values) / len(values) for cell, values in idle_internal.items()}

    groups = collections.OrderedDict()
    for name in sorted(flops):
        groups.setdefault(group_of(name), []).append(name)

    rows = []
    for group, members in groups.items():
        cell_kinds = {flops[name][0] for name in members}
        bits = len(members)
        gated = sum(flops[name][2] for name in members)
        enabled = sum(flops[name][3] for name in members)
        moving = sum(flops[name][1] > 0 for name in members)
        busiest = max(flops[name][1] for name in members)
        load_rate = min(1.0, busiest / cycles)
        total = sum(power[name][2] for name in members)
        clock = sum(clock_power.get(flops[name][0], power[name][1]) for name in members)
        leaves = sum(leaf_share.get(name, 0.0) for name in members)
        saving = (1.0 - load_rate) * (clock + leaves) - gate_cost
        reason = ""
        for pattern, why in FREE_RULES:
            if pattern.search(group):
                reason = why
        if gated == bits:
            decision, reason = "gated", "gated in 2.0"
        elif reason:
            decision = "free"
        elif enabled < bits:
            decision, reason = "free", "no enable, loads every cycle"
        elif load_rate > BUSY_RATE:
            decision, reason = "free", "loads in most cycles"
        elif saving <= 0:
            decision, reason = "free", "the gate costs more than it saves"
        else:
            decision, reason = "gate", "loads in the window" if moving else "idle in the window"
        rows.append((group, bits, enabled, gated, moving, load_rate, total, clock, leaves, saving, decision, reason))

    with open(args.out, "w") as table:
        table.write("# generated by scripts/gating_budget.py from the virus power table after the clock tree\n")
        free_leaves = [leaf_share.get(name, 0.0) for name, flop in flops.items() if not flop[2]]
        table.write(f"# window {cycles:.0f} clk_core cycles; gate {gate_cost * 1e6:.2f} uW; leaf share "
                    f"{1e6 * sum(free_leaves) / max(1, len(free_leaves)):.2f} uW a flop on a free branch\n")
        table.write("group\tbits\tenabled\tgated\tmoving\tload_rate\tpower_uw\tclock_uw\tleaf_uw\tsaving_uw\tdecision\treason\n")
        for row in rows:
            group, bits, enabled, gated, moving, load_rate, total, clock, leaves, saving, decision, reason = row
            table.write(f"{group}\t{bits}\t{enabled}\t{gated}\t{moving}\t{load_rate:.4f}\t{total * 1e6:.2f}\t"
                        f"{clock * 1e6:.2f}\t{leaves * 1e6:.2f}\t{saving * 1e6:.2f}\t{decision}\t{reason}\n")
    if args.gates:
        with open(args.gates, "w") as listing:
            listing.write("# generated by scripts/gating_budget.py: register groups to gate\n")
            for row in rows:
                if row[10] == "gate":
                    listing.write(f"{row[0]}\t{row[1]}\t{row[9] * 1e6:.2f}\n")

    # budget against measured power
    # The budget's saving includes the leaf buffers' share, which the layout puts on
    # the clock tree and not on the group, so the flops' own power is set beside it.
    if args.budget:
        measured = {row[0]: row for row in rows}
        with open(args.compare, "w") as table:
            table.write("# generated by scripts/gating_budget.py: the budget by group against this layout\n")
            table.write("group\tbits\tbudget_saving_uw\tbefore_uw\tafter_uw\tflops_saving_uw\tgated_now\n")
            totals = [0.0, 0.0, 0.0]
            for line in open(args.budget):
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or fields[0] == "group" or fields[10] != "gate":
                    continue
                group, bits, before, saving = fields[0], int(fields[1]), float(fields[6]), float(fields[9])
                if group not in measured:
                    sys.exit(f"gating_budget: FAIL, group {group} of the budget is not in the layout")
                row = measured[group]
                after = row[6] * 1e6
                totals = [totals[0] + saving, totals[1] + before, totals[2] + after]
                table.write(f"{group}\t{bits}\t{saving:.2f}\t{before:.2f}\t{after:.2f}\t{before - after:.2f}\t"
                            f"{row[3]}/{row[1]}\n")
            table.write(f"total\t-\t{totals[0]:.2f}\t{totals[1]:.2f}\t{totals[2]:.2f}\t{totals[1] - totals[2]:.2f}\t-\n")
        print(f"gating_budget: budgeted groups save {totals[0] / 1e3:.3f} mW by the budget; their flops draw "
              f"{totals[1] / 1e3:.3f} mW before and {totals[2] / 1e3:.3f} mW now")

    # coverage by unit: the flops behind a gate over all flops
    if args.units:
        units = collections.OrderedDict()
        for name in sorted(flops):
            parts = name.split(".")
            unit = ".".join(parts[:2]) if len(parts) > 2 else parts[0]
            entry = units.setdefault(unit, [0, 0, 0.0, 0.0])
            gated = flops[name][2]
            entry[0 if gated else 1] += 1
            entry[2 if gated else 3] += power[name][2]
        with open(args.units, "w") as table:
            table.write("# generated by scripts/gating_budget.py from the virus power table after the clock tree\n")
            table.write("unit\tflops\tgated\tfree\tcoverage\tgated_mw\tfree_mw\n")
            totals = [0, 0, 0.0, 0.0]
            for unit, entry in units.items():
                totals = [total + value for total, value in zip(totals, entry)]
                table.write(f"{unit}\t{entry[0] + entry[1]}\t{entry[0]}\t{entry[1]}\t"
                            f"{entry[0] / (entry[0] + entry[1]):.3f}\t{entry[2] * 1e3:.3f}\t{entry[3] * 1e3:.3f}\n")
            table.write(f"total\t{totals[0] + totals[1]}\t{totals[0]}\t{totals[1]}\t"
                        f"{totals[0] / (totals[0] + totals[1]):.3f}\t{totals[2] * 1e3:.3f}\t{totals[3] * 1e3:.3f}\n")

    summary = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for row in rows:
        entry = summary[(row[10], row[11])]
        entry[0] += 1
        entry[1] += row[1]
        entry[2] += row[6]
        entry[3] += max(row[9], 0.0) if row[10] == "gate" else 0.0
    print(f"gating_budget: {len(flops)} flops in {len(rows)} groups, window {cycles:.0f} cycles, "
          f"gate {gate_cost * 1e6:.2f} uW")
    for (decision, reason), (count, bits, total, saving) in sorted(summary.items()):
        print(f"{decision:6s} {reason:36s} {count:5d} groups {bits:6d} flops {total * 1e3:7.3f} mW"
              f"{f'  saving {saving * 1e3:.3f} mW' if decision == 'gate' else ''}")


if __name__ == "__main__":
    main()
