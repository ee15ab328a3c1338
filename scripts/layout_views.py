"""Readers for the routed DEF, the LEF macros, the Liberty cell kinds and plain Tcl settings, standard library only."""

import re

SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain_name(name):
    return name.replace("\\", "")


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}

    def core_box(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))

    def footprint(self, component, masters):
        """Placed box in microns, or None for a master with no LEF size."""
        master = masters.get(component.master)
        if master is None or component.x is None:
            return None
        width, height = master["width"], master["height"]
        if component.orient in SWAPPED_ORIENTS:
            width, height = height, width
        x = component.x / self.units
        y = component.y / self.units
        return (x, y, x + width, y + height)


def read_lef(paths):
    """Class, size and pin directions of every macro, and the sizes of the sites.

    The first file that defines a macro wins.
    """
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                keyword = fields[0]
                if keyword == "SITE" and ";" not in fields:
                    site = fields[1]
                    macro = None
                elif site is not None:
                    if keyword == "SIZE":
                        sites[site] = (float(fields[1]), float(fields[3]))
                    elif keyword == "END":
                        site = None
                elif keyword == "MACRO":
                    name = fields[1]
                    macro = None if name in masters else {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                    if macro is not None:
                        masters[name] = macro
                elif macro is None:
                    continue
                elif keyword == "CLASS" and pin is None:
                    macro["class"] = " ".join(field for field in fields[1:] if field != ";")
                elif keyword == "SIZE" and pin is None:
                    macro["width"] = float(fields[1])
                    macro["height"] = float(fields[3])
                elif keyword == "PIN":
                    pin = fields[1]
                    macro["pins"][pin] = "INPUT"
                elif keyword == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = fields[1]
                elif keyword == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return masters, sites


def read_liberty_kinds(path):
    """Sequential cells and clock gates of a Liberty file, each with its clock pins and outputs."""
    kinds = {}
    cell = None
    pin = None
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    with open(path) as liberty:
        for line in liberty:
            match = cell_pattern.match(line)
            if match:
                cell = {"kind": "logic", "clock_pins": set(), "outputs": set()}
                kinds[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = pin_pattern.match(line)
            if match:
                pin = match.group(1)
                continue
            text = line.strip()
            if text.startswith(("ff ", "ff(", "latch ", "latch(")) and cell["kind"] == "logic":
                cell["kind"] = "register"
            elif text.startswith("clock_gating_integrated_cell"):
                cell["kind"] = "gate"
            elif pin is not None and re.match(r"clock\s*:\s*true", text):
                cell["clock_pins"].add(pin)
            elif pin is not None and re.match(r"direction\s*:\s*output", text):
                cell["outputs"].add(pin)
    return kinds


def read_tcl_settings(path):
    """Variables of a Tcl file of plain set commands, where ${name} stands for an earlier value."""
    values = {}
    with open(path) as settings:
        for number, line in enumerate(settings, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set (\w+) (\S+)", text)
            if match is None:
                raise ValueError(f"{path}:{number}: not a plain set command: {text}")
            value = re.sub(r"\$\{(\w+)\}", lambda name: values[name.group(1)], match.group(2))
            if "$" in value:
                raise ValueError(f"{path}:{number}: a variable that is not written as ${{name}}: {text}")
            values[match.group(1)] = value
    return values


def read_def(path, sites, with_nets=False):
    layout = Layout()
    section = None
    net = None
    net_open = False
    last_component = None
    with open(path) as def_file:
        for line in def_file:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "END" and len(fields) > 1 and fields[1] == section:
                section = None
                continue
            if section is None:
                if keyword in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = keyword
                elif keyword == "UNITS":
                    layout.units = int(fields[3])
                elif keyword == "DIEAREA":
                    values = [int(field) for field in fields if field.lstrip("-").isdigit()]
                    layout.die = tuple(value / layout.units for value in values[:4])
                elif keyword == "ROW":
                    site_width, site_height = sites[fields[2]]
                    x, y = int(fields[3]) / layout.units, int(fields[4]) / layout.units
                    count_x, count_y = int(fields[7]), int(fields[9])
                    layout.rows.append((x, y, x + count_x * site_width, y + count_y * site_height))
                continue

            if section == "COMPONENTS":
                if keyword == "-":
                    name = plain_name(fields[1])
                    component = Component(name, fields[2], None, None, None, None)
                    layout.components[name] = component
                else:
                    component = None
                if "+" in fields:
                    for status in ("PLACED", "FIXED", "COVER"):
                        if status in fields:
                            index = fields.index(status)
                            target = component or last_component
                            target.status = status
                            target.x = int(fields[index + 2])
                            target.y = int(fields[index + 3])
                            target.orient = fields[index + 5]
                last_component = component or last_component
            elif with_nets and section in ("NETS", "SPECIALNETS"):
                if keyword == "-":
                    net = layout.nets.setdefault(plain_name(fields[1]), [])
                    net_open = True
                    text = " ".join(fields[2:])
                elif net_open:
                    text = line
                else:
                    continue
                head = text.split("+", 1)[0].split(";", 1)[0]
                for instance, pin in CONNECTION.findall(head):
                    if instance != "*":
                        net.append((plain_name(instance), pin))
                if "+" in text or ";" in text:
                    net_open = False
    return layout
