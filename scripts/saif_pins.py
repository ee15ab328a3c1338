#!/usr/bin/env python3
"""Net activity of a flat netlist's simulation, written again on the pins of its cells."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif number is not None:
            yield "number", number
        else:
            yield "symbol", symbol


class Netlist:
    """Ports, and the net on each pin bit of each instance, of one flat module."""

    DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

    def __init__(self, path, top):
        self.ranges = {}
        self.ports = []
        self.instances = []
        self.assigns = []
        stream = list(tokens(open(path).read()))
        position = self._find_module(stream, top)
        self._parse_body(stream, position)

    @staticmethod
    def _find_module(stream, top):
        for index in range(len(stream) - 1):
            if stream[index] == ("name", "module") and stream[index + 1] == ("name", top):
                index += 2
                while stream[index] != ("symbol", ";"):
                    index += 1
                return index + 1
        raise SystemExit(f"saif_pins: no module {top} in the netlist")

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def _expression(self, stream, index):
        """Bits of one connection, most significant first, and the index behind it."""
        kind, value = stream[index]
        if (kind, value) == ("symbol", "{"):
            bits = []
            index += 1
            while stream[index] != ("symbol", "}"):
                if stream[index] == ("symbol", ","):
                    index += 1
                    continue
                part, index = self._expression(stream, index)
                bits += part
            return bits, index + 1
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value else 1
            return [None] * width, index + 1
        if kind == "name":
            if stream[index + 1] == ("symbol", "["):
                bit = stream[index + 2][1]
                if stream[index + 3] == ("symbol", ":"):
                    high, low = int(bit), int(stream[index + 4][1])
                    step = -1 if high >= low else 1
                    return [f"{value}[{b}]" for b in range(high, low + step, step)], index + 6
                return [f"{value}[{bit}]"], index + 4
            return self.bits(value), index + 1
        if (kind, value) == ("symbol", ")"):
            return [], index
        raise SystemExit(f"saif_pins: cannot read the connection at {value!r}")

    def _parse_body(self, stream, index):
        while index < len(stream):
            kind, value = stream[index]
            if (kind, value) == ("name", "endmodule"):
                return
            if kind == "name" and value in self.DECLARATIONS:
                index += 1
                span = None
                if stream[index] == ("symbol", "["):
                    span = (int(stream[index + 1][1]), int(stream[index + 3][1]))
                    index += 5
                while stream[index] != ("symbol", ";"):
                    if stream[index][0] == "name":
                        name = stream[index][1]
                        if span:
                            self.ranges[name] = span
                        if value in ("input", "output", "inout"):
                            self.ports.append(name)
                    index += 1
                index += 1
            elif (kind, value) == ("name", "assign"):
                left, index = self._expression(stream, index + 1)
                right, index = self._expression(stream, index + 1)
                self.assigns += zip(left, right)
                index += 1
            elif kind == "name":
                cell, name = value, stream[index + 1][1]
                index += 2
                if stream[index] == ("symbol", "#"):
                    raise SystemExit(f"saif_pins: parameters on {name} are not expected in a flat netlist")
                index += 1
                pins = []
                while stream[index] != ("symbol", ")"):
                    if stream[index] == ("symbol", "."):
                        pin = stream[index + 1][1]
                        bits, index = self._expression(stream, index + 3)
                        pins.append((pin, bits))
                        index += 1
                    else:
                        index += 1
                self.instances.append((name, cell, pins))
                index += 2
            else:
                index += 1


def read_saif(path, scope):
    """Header lines, and the records of the nets directly inside the scope."""
    header = []
    records = {}
    path_stack = []
    for line in open(path):
        text = line.strip()
        if text.startswith("(INSTANCE "):
            path_stack.append(text.split(None, 1)[1].replace("\\", ""))
        elif text == ")":
            if path_stack:
                path_stack.pop()
        elif text == "(NET":
            path_stack.append("NET")
        elif path_stack[-1:] == ["NET"] and path_stack[:-1] == scope:
            name, rest = text[1:].split(" ", 1)
            records[re.sub(r"\\(.)", r"\1", name)] = rest[:-1]
        elif not path_stack and not text.startswith("(SAIFILE"):
            header.append(text)
    return header, records


def duration_ns(header):
    fields = {}
    for line in header:
        words = line.strip("()").split()
        if words:
            fields[words[0]] = words[1:]
    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    try:
        multiplier, unit = fields["TIMESCALE"]
        return int(fields["DURATION"][0]) * int(multiplier) * scale[unit]
    except (KeyError, ValueError):
        raise SystemExit("saif_pins: the activity has no TIMESCALE or DURATION that can be read")


# The timer's SAIF reader takes dots, dollars and brackets as they stand and finds no name
# in which they are escaped, so names are written plain and any other character is refused.
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$.\[\]]*")


def plain(name):
    if not PLAIN_NAME.fullmatch(name):
        raise SystemExit(f"saif_pins: the name {name!r} cannot be written for the timer")
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--saif", required=True, help="the simulator's activity of the top's nets")
    parser.add_argument("--scope", required=True, help="instance path of the top in the simulation, with /")
    parser.add_argument("--window-ns", type=float, required=True, help="length the activity must cover")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    scope = args.scope.split("/")
    header, records = read_saif(args.saif, scope)
    if not records:
        raise SystemExit(f"saif_pins: no nets under {args.scope} in {args.saif}")
    # The window's ends are whole nanoseconds, and the activity ends at the last event before
    # the stop, so up to a nanosecond may be missing.
    covered = duration_ns(header)
    if not args.window_ns - 1.0 <= covered <= args.window_ns:
        raise SystemExit(f"saif_pins: the activity covers {covered:.3f} ns, not the window's {args.window_ns:.3f} ns")

    # an assign gives its left side the right side's activity
    for left, right in netlist.assigns:
        if left and right in records and left not in records:
            records[left] = records[right]

    pins = found = 0
    missing = set()
    with open(args.out, "w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
        for level in scope:
            out.write(f"(INSTANCE {plain(level)}\n")
        out.write("(NET\n")
        for port in netlist.ports:
            for bit in netlist.bits(port):
                if bit in records:
                    out.write(f"({plain(bit)} {records[bit]})\n")
        out.write(")\n")
        for name, cell, connections in netlist.instances:
            lines = []
            for pin, bits in connections:
                if len(bits) > 1:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin]
                for pin_name, net in zip(names, bits):
                    if net is None:
                        continue
                    pins += 1
                    if net in records:
                        found += 1
                        lines.append(f"({plain(pin_name)} {records[net]})\n")
                    else:
                        missing.add(net)
            if lines:
                out.write(f"(INSTANCE {plain(name)}\n(NET\n")
                out.writelines(lines)
                out.write(")\n)\n")
        out.write(")\n" * len(scope))
        out.write(")\n")

    print(f"saif_pins: {found} of {pins} connected pins of {len(netlist.instances)} instances "
          f"have activity, {len(missing)} nets have none")
    for net in sorted(missing)[:10]:
        print(f"saif_pins: no activity for net {net}")
    if pins == 0 or found < pins:
        sys.exit(1)


if __name__ == "__main__":
    main()
