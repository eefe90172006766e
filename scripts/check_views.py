#!/usr/bin/env python3
"""Hand-off views of one level read back as an integrator reads them, and the pin comparison of two revisions."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

# Pin centres are written to the nanometre; two database units cover rounding
TOLERANCE_UM = 0.002

# How far the mean arrival, which the budgets count from, may stand outside
# the range of latency that a view publishes
LATENCY_TOLERANCE_PS = 5.0

# Revision B moves the south edge north by about 4% of the block height
SHIFT_RANGE_PCT = (3.5, 4.5)

# Constrained ports that have no arc in a functional view, and why
WITHOUT_ARCS = {
    "prc_top": [
        (r"scan_(in|out)\[([0-9]|1[0-5])\]", "the slice chains' ends are gated with scan_en, which the functional SDC holds at 0"),
        (r"hburst\[\d\]|hprot\[\d\]|htrans\[0\]|hwdata\[([1-9]|[12]\d|3[01])\]", "the AHB-Lite slave never reads them"),
    ],
    # Releases 1.1 and 1.2 read write data bits 5:0, for SEARCH_LIMIT
    "prc_top release 1.2": [
        (r"scan_(in|out)\[([0-9]|1[0-5])\]", "the slice chains' ends are gated with scan_en, which the functional SDC holds at 0"),
        (r"hburst\[\d\]|hprot\[\d\]|htrans\[0\]|hwdata\[([6-9]|[12]\d|3[01])\]", "the AHB-Lite slave never reads them"),
    ],
}


class ViewError(Exception):
    pass


class Report:
    def __init__(self, label):
        self.label = label
        self.failures = 0
        self.items = 0

    def item(self, passed, name, detail):
        self.items += 1
        if not passed:
            self.failures += 1
        print(f"{'ok  ' if passed else 'FAIL'} {self.label} {name}: {detail}")

    def verdict(self):
        if self.items == 0:
            print(f"check_views: FAIL {self.label}, nothing was checked")
            return 1
        if self.failures:
            print(f"check_views: FAIL {self.label}, {self.failures} of {self.items} items failed")
            return 1
        print(f"check_views: PASS {self.label}, {self.items} items")
        return 0


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")


def sample(names, count=4):
    names = list(names)
    shown = ", ".join(str(name) for name in names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


# LEF

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


def lef_tokens(path):
    tokens = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0]
        tokens.extend((token, number) for token in LEF_TOKEN.findall(line))
    return tokens


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.foreign = (0.0, 0.0)
        self.pins = {}

    # Layout coordinates, those of the DEF and the GDS: shapes are shifted by
    # ORIGIN into the outline (0, 0) to SIZE, and the layout's own origin sits
    # at the FOREIGN point of that outline
    def to_layout(self, x, y):
        return (x + self.origin[0] - self.foreign[0], y + self.origin[1] - self.foreign[1])

    def outline(self):
        return (0.0 - self.foreign[0], 0.0 - self.foreign[1], self.size[0] - self.foreign[0], self.size[1] - self.foreign[1])


def read_lef(path):
    tokens = lef_tokens(path)
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise ViewError(f"{path}:{line}: {message}")

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("file ends inside a statement")
        position += 1
        return tokens[position - 1][0]

    def statement():
        words = []
        while True:
            word = take()
            if word == ";":
                return words
            words.append(word)

    def number(word):
        try:
            return float(word)
        except ValueError:
            fail(f"'{word}' is not a number")

    def shapes(until):
        found = []
        layer = None
        while True:
            word = take()
            if word == "END":
                if until is not None and take() != until:
                    fail(f"END of {until} expected")
                return found
            if word == "LAYER":
                layer = statement()[0]
            elif word == "RECT":
                values = statement()
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    fail("RECT needs a layer and four numbers")
                x0, y0, x1, y1 = (number(value) for value in values)
                found.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif word in ("POLYGON", "VIA", "CLASS", "WIDTH", "DESIGNRULEWIDTH"):
                statement()
            else:
                fail(f"unexpected '{word}' in a port or obstruction")

    macros = {}
    units = None
    while position < len(tokens):
        word = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif word == "UNITS":
            while (word := take()) != "END":
                values = [word] + statement()
                if values[:2] == ["DATABASE", "MICRONS"]:
                    units = number(values[2])
            take()
        elif word == "MACRO":
            macro = LefMacro(take())
            while True:
                word = take()
                if word == "END":
                    if take() != macro.name:
                        fail(f"END {macro.name} expected")
                    break
                if word == "SIZE":
                    values = statement()
                    if len(values) != 3 or values[1] != "BY":
                        fail("SIZE w BY h expected")
                    macro.size = (number(values[0]), number(values[2]))
                elif word == "ORIGIN":
                    values = statement()
                    macro.origin = (number(values[0]), number(values[1]))
                elif word == "FOREIGN":
                    values = statement()
                    if len(values) >= 3:
                        macro.foreign = (number(values[1]), number(values[2]))
                elif word in ("CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE"):
                    statement()
                elif word == "PIN":
                    name = take()
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while True:
                        word = take()
                        if word == "END":
                            if take() != name:
                                fail(f"END {name} expected")
                            break
                        if word == "DIRECTION":
                            pin["direction"] = statement()[0]
                        elif word == "USE":
                            pin["use"] = statement()[0]
                        elif word == "PORT":
                            pin["shapes"].extend(shapes(None))
                        elif word in ("SHAPE", "PROPERTY", "MUSTJOIN", "TAPERRULE", "NETEXPR") or word.startswith("ANTENNA"):
                            statement()
                        else:
                            fail(f"unexpected '{word}' in pin {name}")
                    macro.pins[name] = pin
                elif word == "OBS":
                    shapes(None)
                else:
                    fail(f"unexpected '{word}' in macro {macro.name}")
            if macro.size is None:
                fail(f"macro {macro.name} has no SIZE")
            macros[macro.name] = macro
        elif word == "END":
            if take() != "LIBRARY":
                fail("END LIBRARY expected")
        else:
            fail(f"unexpected '{word}'")
    if units is None:
        raise ViewError(f"{path}: no UNITS section")
    return macros


# DEF: units, die area and pins

DEF_ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    die = None
    pins = {}
    entry = []
    in_pins = False
    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise ViewError(f"{path}:{number}: a rectangular DIEAREA expected")
                    die = [int(value) for point in points for value in point]
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            entry.extend(words)
            if entry and entry[-1] == ";":
                try:
                    name, pin = def_pin(entry[:-1], path, number)
                except (IndexError, ValueError):
                    raise ViewError(f"{path}:{number}: pin entry not read: '{' '.join(entry[:6])} ...'")
                pins[name] = pin
                entry = []
        else:
            raise ViewError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise ViewError(f"{path}: UNITS or DIEAREA missing")
    scale = 1.0 / units
    for pin in pins.values():
        pin["shapes"] = [(layer, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
                         for layer, x0, y0, x1, y1 in pin["shapes"]]
    return [value * scale for value in die], pins


def def_pin(words, path, number):
    if words[:1] != ["-"] or len(words) < 2:
        raise ViewError(f"{path}:{number}: pin entry expected, read '{' '.join(words[:4])}'")
    name = words[1].replace("\\", "")
    pin = {"use": "SIGNAL", "direction": None, "special": False, "shapes": []}
    ports = []
    shapes = []
    position = 2

    def point(at):
        if words[at] != "(" or words[at + 3] != ")":
            raise ViewError(f"{path}:{number}: point expected in pin {name}")
        return int(words[at + 1]), int(words[at + 2])

    while position < len(words):
        if words[position] != "+":
            raise ViewError(f"{path}:{number}: '+' expected in pin {name}, read '{words[position]}'")
        keyword = words[position + 1]
        position += 2
        if keyword == "NET":
            position += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = words[position]
            position += 1
        elif keyword == "USE":
            pin["use"] = words[position]
            position += 1
        elif keyword == "PORT":
            if shapes:
                ports.append((shapes, None))
            shapes = []
        elif keyword == "LAYER":
            layer = words[position]
            position += 1
            while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            low = point(position)
            high = point(position + 4)
            position += 8
            shapes.append((layer, low, high))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            place = point(position)
            orient = words[position + 4]
            if orient not in DEF_ORIENT:
                raise ViewError(f"{path}:{number}: orientation '{orient}' of pin {name}")
            position += 5
            ports.append((shapes, (place, orient)))
            shapes = []
        else:
            raise ViewError(f"{path}:{number}: '+ {keyword}' in pin {name} is not read")
    if shapes:
        ports.append((shapes, None))
    for port_shapes, placement in ports:
        if placement is None:
            raise ViewError(f"{path}:{number}: pin {name} has shapes without a placement")
        (x, y), orient = placement
        turn = DEF_ORIENT[orient]
        for layer, low, high in port_shapes:
            a = turn(*low)
            b = turn(*high)
            pin["shapes"].append((layer, x + min(a[0], b[0]), y + min(a[1], b[1]),
                                  x + max(a[0], b[0]), y + max(a[1], b[1])))
    if not pin["shapes"]:
        raise ViewError(f"{path}:{number}: pin {name} has no shape")
    return name, pin


# Pin order: name, edge, layer and centre in um, one row a shape

def read_pin_order(path):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or words[1] not in ("north", "east", "south", "west"):
            raise ViewError(f"{path}:{number}: 'pin edge layer x y' expected, read '{line.strip()}'")
        try:
            rows.append((words[0], words[1], words[2], float(words[3]), float(words[4])))
        except ValueError:
            raise ViewError(f"{path}:{number}: centre is not a number: '{line.strip()}'")
    if not rows:
        raise ViewError(f"{path}: no pins")
    return rows


# Pins in one form: name -> sorted list of (layer, edge, x, y)

def edge_of(shape, outline):
    layer, x0, y0, x1, y1 = shape
    left, bottom, right, top = outline
    for edge, gap in (("south", y0 - bottom), ("north", top - y1), ("west", x0 - left), ("east", right - x1)):
        if abs(gap) <= TOLERANCE_UM:
            return edge
    return "inside"


def shape_pins(pins, outline, transform=None):
    found = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rows = []
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if transform:
                x0, y0 = transform(x0, y0)
                x1, y1 = transform(x1, y1)
            shape = (layer, x0, y0, x1, y1)
            rows.append((layer, edge_of(shape, outline), (x0 + x1) / 2, (y0 + y1) / 2))
        found[name] = sorted(rows)
    return found


def order_pins(rows):
    found = {}
    for name, edge, layer, x, y in rows:
        found.setdefault(name, []).append((layer, edge, x, y))
    return {name: sorted(value) for name, value in found.items()}


def compare_pin_sets(report, name, left, right, left_label, right_label):
    only_left = sorted(set(left) - set(right))
    only_right = sorted(set(right) - set(left))
    differ = []
    for pin in sorted(set(left) & set(right)):
        a, b = left[pin], right[pin]
        if len(a) != len(b):
            differ.append(f"{pin} has {len(a)} shapes against {len(b)}")
            continue
        for (layer_a, edge_a, xa, ya), (layer_b, edge_b, xb, yb) in zip(a, b):
            if layer_a != layer_b or edge_a != edge_b:
                differ.append(f"{pin} {layer_a} {edge_a} against {layer_b} {edge_b}")
                break
            if abs(xa - xb) > TOLERANCE_UM or abs(ya - yb) > TOLERANCE_UM:
                differ.append(f"{pin} ({xa:.3f}, {ya:.3f}) against ({xb:.3f}, {yb:.3f})")
                break
    passed = not only_left and not only_right and not differ
    detail = f"{len(left)} signal pins in the {left_label}, {len(right)} in the {right_label}"
    if only_left:
        detail += f"; only in the {left_label}: {sample(only_left)}"
    if only_right:
        detail += f"; only in the {right_label}: {sample(only_right)}"
    if differ:
        detail += f"; {len(differ)} differ: {sample(differ)}"
    if passed:
        detail += f"; same set, and each pin on the same layer and edge with its centre within {TOLERANCE_UM} um"
    report.item(passed, name, detail)


# Liberty

LIB_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"\\]+|.', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def read_liberty(path):
    text = read_text(path)
    tokens = []
    line = 1
    for match in LIB_TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            if token == "\\":
                raise ViewError(f"{path}:{line}: stray backslash")
            line += token.count("\n")
            continue
        tokens.append((token, line))
    position = 0

    def fail(message):
        at = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise ViewError(f"{path}:{at}: {message}")

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("file ends inside a group")
        position += 1
        return tokens[position - 1][0]

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def body(group):
        while True:
            word = take()
            if word == "}":
                return
            if not re.match(r"[A-Za-z_][\w.]*$", word):
                fail(f"attribute or group name expected, read '{word}'")
            separator = take()
            if separator == ":":
                value = []
                while (part := take()) != ";":
                    if part in "{}":
                        fail(f"';' expected after {word}")
                    value.append(unquote(part))
                if not value:
                    fail(f"{word} has no value")
                group.attributes[word] = " ".join(value)
            elif separator == "(":
                args = []
                while (part := take()) != ")":
                    if part != ",":
                        if part in "{};":
                            fail(f"')' expected in {word}")
                        args.append(unquote(part))
                after = take()
                if after == "{":
                    child = Group(word, args)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.complex.setdefault(word, []).append(args)
                else:
                    fail(f"'{{' or ';' expected after {word}(...)")
            else:
                fail(f"':' or '(' expected after {word}")

    if not tokens or tokens[0][0] != "library":
        raise ViewError(f"{path}: no library group")
    position = 1
    if take() != "(":
        fail("library( expected")
    args = []
    while (part := take()) != ")":
        args.append(unquote(part))
    if take() != "{":
        fail("library group expected")
    library = Group("library", args)
    body(library)
    if position != len(tokens):
        fail("text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise ViewError(f"{where}: '{text}' is not a list of numbers")


class Table:
    def __init__(self, group, templates, where):
        self.variables = []
        self.indices = []
        template = templates.get(group.name())
        if group.name() == "scalar":
            pass
        elif template is None:
            raise ViewError(f"{where}: table template {group.name()} is not defined")
        else:
            for position in (1, 2, 3):
                variable = template.attributes.get(f"variable_{position}")
                if variable is None:
                    break
                index = group.complex.get(f"index_{position}") or template.complex.get(f"index_{position}")
                if not index:
                    raise ViewError(f"{where}: index_{position} of {group.name()} missing")
                self.variables.append(variable)
                self.indices.append(numbers(index[0][0], where))
        rows = group.complex.get("values")
        if not rows:
            raise ViewError(f"{where}: table without values")
        self.values = [numbers(row, where) for row in rows[0]]
        if len(self.indices) == 0:
            if len(self.values) != 1 or len(self.values[0]) != 1:
                raise ViewError(f"{where}: scalar table with {len(self.values)} rows")
        elif len(self.indices) == 1:
            if len(self.values) != 1 or len(self.values[0]) != len(self.indices[0]):
                raise ViewError(f"{where}: table size does not match its index")
        elif len(self.indices) == 2:
            if len(self.values) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in self.values):
                raise ViewError(f"{where}: table size does not match its indices")
        else:
            raise ViewError(f"{where}: tables of three variables are not read")

    @staticmethod
    def between(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        low = 0
        while low < len(index) - 2 and value > index[low + 1]:
            low += 1
        return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

    def at(self, **given):
        if not self.indices:
            return self.values[0][0]
        points = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in given:
                raise ViewError(f"no value given for {variable}")
            points.append(self.between(index, given[variable]))
        if len(points) == 1:
            low, high, share = points[0]
            row = self.values[0]
            return row[low] + (row[high] - row[low]) * share
        (i0, i1, s), (j0, j1, t) = points
        v = self.values
        near = v[i0][j0] + (v[i0][j1] - v[i0][j0]) * t
        far = v[i1][j0] + (v[i1][j1] - v[i1][j0]) * t
        return near + (far - near) * s

    def axis(self, variable):
        for name, index in zip(self.variables, self.indices):
            if name == variable:
                return index
        return []


class LibertyView:
    def __init__(self, path, design):
        self.path = path
        library = read_liberty(path)
        self.time_unit = library.attributes.get("time_unit", "")
        self.cap_unit = library.complex.get("capacitive_load_unit", [[None]])[0]
        self.templates = {group.name(): group for group in library.children("lu_table_template")}
        self.types = {group.name(): group for group in library.children("type")}
        cells = [group for group in library.children("cell") if group.name() == design]
        if len(cells) != 1:
            raise ViewError(f"{path}: no cell {design}")
        self.cell = cells[0]
        self.pg_pins = {group.name(): group.attributes.get("pg_type") for group in self.cell.children("pg_pin")}
        self.pins = {}
        self.buses = {}
        for group in self.cell.children("pin"):
            self.pins[group.name()] = group
        for bus in self.cell.children("bus"):
            bus_type = self.types.get(bus.attributes.get("bus_type"))
            if bus_type is None:
                raise ViewError(f"{path}: bus {bus.name()} has no type")
            try:
                width, high, low = (int(bus_type.attributes[key]) for key in ("bit_width", "bit_from", "bit_to"))
            except (KeyError, ValueError):
                raise ViewError(f"{path}: type {bus_type.name()} lacks a whole bit_width, bit_from or bit_to")
            if width != abs(high - low) + 1:
                raise ViewError(f"{path}: type {bus_type.name()} is {width} bits wide from {high} to {low}")
            self.buses[bus.name()] = (bus.attributes.get("direction"), high, low)
            for group in bus.children("pin"):
                if "direction" not in group.attributes and "direction" in bus.attributes:
                    group.attributes["direction"] = bus.attributes["direction"]
                self.pins[group.name()] = group

    def ports(self):
        found = {}
        for name, (direction, high, low) in self.buses.items():
            found[name] = (direction, high, low)
        for name, group in self.pins.items():
            base = re.match(r"(.*)\[\d+\]$", name)
            if base and base.group(1) in self.buses:
                continue
            found[name] = (group.attributes.get("direction"), None, None)
        return found

    def arcs(self, pin, timing_types, related=None):
        group = self.pins.get(pin)
        if group is None:
            return []
        found = []
        for timing in group.children("timing"):
            if timing.attributes.get("timing_type", "combinational") not in timing_types:
                continue
            if related is not None and timing.attributes.get("related_pin") != related:
                continue
            found.append(timing)
        return found

    def tables(self, timing, kinds):
        where = f"{self.path}: {timing.attributes.get('related_pin', '')} {timing.attributes.get('timing_type', '')}"
        return [Table(group, self.templates, where) for group in timing.groups if group.kind in kinds]

    # Earliest and latest register arrival that the view publishes on a clock
    # pin, for its rising edge
    def latency(self, clock, transition):
        low = [self.tables(timing, ("cell_rise",)) for timing in self.arcs(clock, ("min_clock_tree_path",))]
        high = [self.tables(timing, ("cell_rise",)) for timing in self.arcs(clock, ("max_clock_tree_path",))]
        low = [table for tables in low for table in tables]
        high = [table for tables in high for table in tables]
        if not low or not high:
            return None
        early = min(table.at(input_net_transition=transition) for table in low)
        late = max(table.at(input_net_transition=transition) for table in high)
        return early, late


# Netlist and RTL ports

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def netlist_ports(path, design):
    declarations = {}
    header = None
    collected = []
    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            collected.append(line)
            text = strip_comments("".join(collected))
            if header is None:
                match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
                if match:
                    if match.group(1) != design:
                        raise ViewError(f"{path}: module {match.group(1)}, not {design}")
                    header = [name.strip() for name in match.group(2).split(",") if name.strip()]
                    collected = []
                continue
            if ";" not in text:
                continue
            collected = []
            statement = text.strip()
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*);$", statement, re.S)
            if match:
                for name in match.group(4).split(","):
                    name = name.strip()
                    if not re.match(r"[A-Za-z_\\][^\s]*$", name):
                        raise ViewError(f"{path}: port declaration not read: '{statement}'")
                    high = int(match.group(2)) if match.group(2) is not None else None
                    low = int(match.group(3)) if match.group(3) is not None else None
                    declarations[name] = (match.group(1), high, low)
                continue
            break
    if header is None:
        raise ViewError(f"{path}: no module {design}")
    if set(header) != set(declarations):
        raise ViewError(f"{path}: header ports and declarations differ: {sample(sorted(set(header) ^ set(declarations)))}")
    return declarations


def rtl_ports(path, design):
    text = strip_comments(read_text(path))
    match = re.search(r"\bmodule\s+" + re.escape(design) + r"\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {design} with a port list")
    ports = {}
    current = None
    for item in match.group(2).split(","):
        words = item.split()
        if not words:
            raise ViewError(f"{path}: empty port in module {design}")
        declaration = re.match(r"\s*(input|output|inout)\s+(?:(?:wire|reg|logic)\s+)?(?:signed\s+)?(?:\[\s*([^:\]]+)\s*:\s*([^\]]+)\s*\]\s*)?([A-Za-z_]\w*)\s*$", item)
        if declaration:
            direction, high, low, name = declaration.groups()
            try:
                high = int(high) if high is not None else None
                low = int(low) if low is not None else None
            except ValueError:
                raise ViewError(f"{path}: width of {name} is not a number: [{high}:{low}]")
            current = (direction, high, low)
        elif re.match(r"\s*[A-Za-z_]\w*\s*$", item) and current is not None:
            name = item.strip()
        else:
            raise ViewError(f"{path}: port not read: '{item.strip()}'")
        ports[name] = current
    return ports


def compare_ports(report, name, left, right, left_label, right_label):
    only_left = sorted(set(left) - set(right))
    only_right = sorted(set(right) - set(left))
    differ = []
    for port in sorted(set(left) & set(right)):
        a_direction, a_high, a_low = left[port]
        b_direction, b_high, b_low = right[port]
        if a_direction != b_direction:
            differ.append(f"{port} {a_direction} against {b_direction}")
        elif (a_high, a_low) != (b_high, b_low):
            width_a = f"[{a_high}:{a_low}]" if a_high is not None else "1 bit"
            width_b = f"[{b_high}:{b_low}]" if b_high is not None else "1 bit"
            differ.append(f"{port} {width_a} against {width_b}")
    passed = not only_left and not only_right and not differ
    bits = sum(abs(high - low) + 1 if high is not None else 1 for _, high, low in left.values())
    detail = f"{len(left)} ports ({bits} bits) in the {left_label}, {len(right)} in the {right_label}"
    if only_left:
        detail += f"; only in the {left_label}: {sample(only_left)}"
    if only_right:
        detail += f"; only in the {right_label}: {sample(only_right)}"
    if differ:
        detail += f"; {len(differ)} differ: {sample(differ)}"
    if passed:
        detail += "; same names, directions and widths"
    report.item(passed, name, detail)


# SDC, evaluated with every command that it uses replaced by one that records

SDC_HARNESS = r"""
set ::clock_tree_built 1
set ::writing_views 1
set ::clocks {}

proc record {args} { puts [join $args "\t"] }

proc objects {kind values} {
    set found {}
    foreach value $values {
        if {![string match "$kind:*" $value]} { error "expected ${kind}s, got '$value'" }
        lappend found [string range $value [string length $kind]+1 end]
    }
    return $found
}

proc port_matches {pattern name} {
    set pattern [string map {[ \\[ ] \\] \\ \\\\} $pattern]
    if {[string match $pattern $name]} { return 1 }
    return [expr {[regexp {^(.*)\[\d+\]$} $name -> base] && [string match $pattern $base]}]
}

proc get_ports {args} {
    set direction ""
    set patterns {}
    while {[llength $args]} {
        set args [lassign $args word]
        if {$word eq "-filter"} {
            set args [lassign $args filter]
            if {![regexp {^direction\s*==\s*(input|output)$} $filter -> direction]} { error "filter not read: $filter" }
        } else {
            lappend patterns {*}$word
        }
    }
    set found {}
    foreach pattern $patterns {
        set matched 0
        foreach {name port_direction} $::ports {
            if {![port_matches $pattern $name]} continue
            incr matched
            if {($direction eq "" || $direction eq $port_direction) && "port:$name" ni $found} { lappend found port:$name }
        }
        if {!$matched} { error "get_ports: '$pattern' matches no port" }
    }
    return $found
}

proc all_inputs {args} {
    set found {}
    foreach {name direction} $::ports {
        if {$direction ne "input"} continue
        if {"-no_clocks" in $args && [dict exists $::clock_ports $name]} continue
        lappend found port:$name
    }
    return $found
}

proc all_outputs {} {
    set found {}
    foreach {name direction} $::ports { if {$direction eq "output"} { lappend found port:$name } }
    return $found
}

set ::clock_ports {}
proc create_clock {args} {
    set name ""
    set period ""
    set sources {}
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -name { set args [lassign $args name] }
            -period { set args [lassign $args period] }
            -waveform { set args [lassign $args waveform] }
            default { set sources [objects port $word] }
        }
    }
    if {$name eq ""} { set name [lindex $sources 0] }
    foreach source $sources { dict set ::clock_ports $source $name }
    lappend ::clocks $name
    record clock $name $period {*}$sources
}

proc get_clocks {names} {
    set found {}
    foreach name $names {
        if {$name ni $::clocks} { error "no clock $name" }
        lappend found clock:$name
    }
    return $found
}
proc all_clocks {} { return [lmap name $::clocks { string cat clock: $name }] }

proc set_clock_uncertainty {args} {
    set args [lassign $args side value clocks]
    if {$side ni {-setup -hold} || [llength $args]} { error "set_clock_uncertainty $side: form not read" }
    foreach clock [objects clock $clocks] { record uncertainty $clock [string range $side 1 end] $value }
}

proc set_propagated_clock {args} {}
proc set_timing_derate {args} {}
proc get_lib_cells {args} { return libcell:$args }
proc current_design {} { return design }
proc set_max_transition {value args} { record max_transition $value }
proc set_driving_cell {args} { record driving_cell }

proc set_case_analysis {value ports} {
    foreach port [objects port $ports] { record case $port $value }
}

proc set_load {value ports} {
    foreach port [objects port $ports] { record load $port $value }
}

proc port_delay {kind arguments} {
    set clock ""
    set reference none
    set sides {}
    set values {}
    while {[llength $arguments]} {
        set arguments [lassign $arguments word]
        switch -- $word {
            -clock { set arguments [lassign $arguments clock] }
            -reference_pin { set arguments [lassign $arguments reference] }
            -max { lappend sides max }
            -min { lappend sides min }
            -add_delay {}
            default {
                if {[string is double -strict $word]} { set delay $word } else { lappend values $word }
            }
        }
    }
    if {$clock eq "" || ![info exists delay] || [llength $values] != 1} { error "set_${kind}_delay: form not read" }
    if {![llength $sides]} { set sides {max min} }
    foreach port [objects port [lindex $values 0]] {
        foreach side $sides { record $kind $port $clock $side $delay $reference }
    }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

proc set_max_delay {value args} {
    set from {}
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -from { set args [lassign $args from] }
            -to { set args [lassign $args to] }
            -ignore_clock_latency {}
            default { error "set_max_delay $word: not read" }
        }
    }
    foreach item $from { if {[string match port:* $item]} { record max_delay [string range $item 5 end] $value } }
}

proc set_false_path {args} {
    set side all
    set from {}
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -hold { set side hold }
            -setup { set side setup }
            -from { set args [lassign $args from] }
            -fall_from { set args [lassign $args from]; set side "$side fall" }
            -rise_from { set args [lassign $args from]; set side "$side rise" }
            -to { set args [lassign $args to] }
            default { error "set_false_path $word: not read" }
        }
    }
    foreach item $from { if {[string match port:* $item]} { record false_path [string range $item 5 end] $side } }
}

# The helper that counts port delays from the mean clock arrival
rename source tcl_source
proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} { error "the SDC sources $path" }
    proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin mean] }
}
"""


def read_sdc(path, ports):
    listing = " ".join(f"{{{name}}} {direction}" for name, direction in ports)
    script = SDC_HARNESS + f"\nset ::ports {{{listing}}}\nif {{[catch {{tcl_source {{{os.path.abspath(path)}}}}} message]}} {{ puts stderr $message; exit 1 }}\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ViewError(f"{path}: tclsh could not read it: {error}")
    if result.returncode != 0:
        raise ViewError(f"{path}: not read: {result.stderr.strip().splitlines()[-1] if result.stderr.strip() else 'tclsh failed'}")
    sdc = {"clocks": {}, "uncertainty": {}, "input": {}, "output": {}, "case": {}, "load": {},
           "max_delay": {}, "false_path": {}}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "clock":
            sdc["clocks"][fields[1]] = (float(fields[2]), fields[3:])
        elif kind == "uncertainty":
            sdc["uncertainty"][(fields[1], fields[2])] = float(fields[3])
        elif kind in ("input", "output"):
            port, clock, side, delay, reference = fields[1:]
            sdc[kind].setdefault(port, {})[side] = (clock, float(delay), reference)
        elif kind == "case":
            sdc["case"][fields[1]] = fields[2]
        elif kind == "load":
            sdc["load"][fields[1]] = float(fields[2])
        elif kind == "max_delay":
            sdc["max_delay"][fields[1]] = float(fields[2])
        elif kind == "false_path":
            sdc["false_path"].setdefault(fields[1], set()).add(fields[2])
        elif kind in ("max_transition", "driving_cell"):
            pass
        else:
            raise ViewError(f"{path}: harness line not read: '{line}'")
    if not sdc["clocks"]:
        raise ViewError(f"{path}: no clock")
    return sdc


# Mean clock arrival at the registers, measured on the netlist and its
# parasitics as the SDC's helper counts it, in a session of the open timer

ARRIVAL_SCRIPT = r"""
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::writing_views 1
source $::env(SDC)
foreach clock $::env(CLOCKS) { puts "arrival $clock [mean_clock_arrival $clock]" }
"""

# ASAP7 groups by release date, as the flow reads them at the slow corner
SLOW_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}


def measure_arrival(args, design, clocks):
    platform = args.platform
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group, release in SLOW_GROUPS.items():
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_{release}.lib*"))
            if len(found) != 1:
                raise ViewError(f"slow {group} {flavour} view not found in {platform}")
            libraries += found
    libraries.append(f"{platform}/lib/NLDM/fakeram_256x128.lib")
    environment = dict(os.environ, PLATFORM_DIR=platform, SLOW_LIBS=" ".join(libraries),
                       BLOCK_LEFS=" ".join(args.block_lef), BLOCK_LIBS=" ".join(args.block_lib),
                       NETLIST=args.netlist, DESIGN=design, SPEF=args.spef, SDC=args.sdc, CLOCKS=" ".join(clocks))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(ARRIVAL_SCRIPT)
        script = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment,
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ViewError(f"arrival session: {error}")
    finally:
        os.unlink(script)
    found = {}
    for line in result.stdout.splitlines():
        match = re.match(r"arrival (\S+) (-?[\d.eE+-]+)$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if result.returncode != 0 or set(found) != set(clocks):
        lines = (result.stdout + result.stderr).strip().splitlines()
        errors = [line for line in lines if "rror" in line] or lines[-2:]
        raise ViewError(f"arrival session ended with status {result.returncode}: {' | '.join(errors[:3])}")
    return found


# Budgets

def worst_over_clock(tables, clock_variable, data_variable, fixed):
    found = {}
    for table in tables:
        for clock_transition in table.axis(clock_variable) or [0.0]:
            values = []
            for data in table.axis(data_variable) or [None]:
                given = dict(fixed)
                given[clock_variable] = clock_transition
                if data is not None:
                    given[data_variable] = data
                given = {key: value for key, value in given.items() if key in table.variables}
                values.append(table.at(**given))
            found[clock_transition] = max(found.get(clock_transition, float("-inf")), max(values))
    return found


# Arcs run from the clock pin and hold the latency of the register behind
# them, while a budget counts from the mean register arrival. An input's
# setup arc therefore gets the published latency added, and an output's clock
# to output arc has it taken off. Each table is read at its worst data
# transition, at every clock transition that it lists.
def check_budgets(report, view, sdc, expected, arrivals):
    clock_sources = {source for _, sources in sdc["clocks"].values() for source in sources}
    groups = {}
    for kind in ("input", "output"):
        for port, sides in sdc[kind].items():
            # Ports held by case analysis have no arcs in the view
            if "max" not in sides or port in sdc["case"] or port in clock_sources:
                continue
            groups.setdefault((kind,) + sides["max"], []).append(port)

    through = {}
    for output in view.pins:
        for arc in view.arcs(output, ("combinational",)):
            through.setdefault(arc.attributes.get("related_pin"), []).append((output, arc))

    for (kind, clock, delay, reference), ports in sorted(groups.items()):
        label = f"budget of {kind}s on {clock} at {delay:g} ps"
        if clock not in sdc["clocks"] or not sdc["clocks"][clock][1]:
            report.item(False, label, f"the SDC defines no clock {clock} on a port")
            continue
        period, sources = sdc["clocks"][clock]
        pin = sources[0]
        uncertainty = sdc["uncertainty"].get((clock, "setup"))
        if uncertainty is None:
            report.item(False, label, f"the SDC gives {clock} no setup uncertainty")
            continue
        latencies = {}

        # The budgets count from the registers' mean arrival. Where it was
        # measured, it stands in for the middle of the published range, and
        # follows that middle's change with the clock transition.
        def latency(transition):
            if transition not in latencies:
                published = view.latency(pin, transition)
                if published is None:
                    latencies[transition] = None
                elif clock in arrivals:
                    ideal = view.latency(pin, 0.0)
                    latencies[transition] = arrivals[clock] + sum(published) / 2 - sum(ideal) / 2
                else:
                    latencies[transition] = sum(published) / 2
            return latencies[transition]

        worst = None
        without = []
        unpublished = []
        for port in ports:
            paths = []
            if kind == "input":
                tables = [table for arc in view.arcs(port, ("setup_rising",), pin)
                          for table in view.tables(arc, ("rise_constraint", "fall_constraint"))]
                values = worst_over_clock(tables, "related_pin_transition", "constrained_pin_transition", {}) if tables else {}
                bound = sdc["max_delay"].get(port)
                for transition, setup in values.items():
                    middle = latency(transition)
                    if middle is None:
                        unpublished.append(port)
                        break
                    if bound is not None:
                        # Bounded from the pin, latency aside: the arc gives back the latency that it took off
                        need = setup + middle + delay + uncertainty
                        paths.append((min(period, bound) - need, need, min(period, bound), transition,
                                      f"{port} setup {setup:.1f} + latency {middle:.1f} + delay {delay:g} + uncertainty {uncertainty:g}, bound {bound:g} ps from the pin"))
                        continue
                    counted = middle if reference == "mean" else 0.0
                    need = setup + counted + delay + uncertainty
                    paths.append((period - need, need, period, transition,
                                  f"{port} setup {setup:.1f} + latency {counted:.1f} + delay {delay:g} + uncertainty {uncertainty:g}"))
                for output, arc in through.get(port, []):
                    out = sdc["output"].get(output, {}).get("max")
                    if out is None:
                        continue
                    load = sdc["load"].get(output, 0.0)
                    values = worst_over_clock(view.tables(arc, ("cell_rise", "cell_fall")), "input_net_transition", None,
                                              {"total_output_net_capacitance": load})
                    passing = max(values.values())
                    need = delay + passing + out[1] + uncertainty
                    paths.append((period - need, need, period, None,
                                  f"{port} to {output}: delay {delay:g} + {passing:.1f} through at {load:g} fF + output delay {out[1]:g} + uncertainty {uncertainty:g}"))
            else:
                tables = [table for arc in view.arcs(port, ("rising_edge",), pin)
                          for table in view.tables(arc, ("cell_rise", "cell_fall"))]
                load = sdc["load"].get(port, 0.0)
                values = worst_over_clock(tables, "input_net_transition", None,
                                          {"total_output_net_capacitance": load}) if tables else {}
                for transition, clock_to_output in values.items():
                    middle = latency(transition)
                    if middle is None:
                        unpublished.append(port)
                        break
                    counted = middle if reference == "mean" else 0.0
                    need = clock_to_output + delay + uncertainty - counted
                    paths.append((period - need, need, period, transition,
                                  f"{port} clock to output {clock_to_output:.1f} at {load:g} fF + delay {delay:g} + uncertainty {uncertainty:g} - latency {counted:.1f}"))
                if not paths and any(arc.attributes.get("related_pin") != pin for arc in view.arcs(port, ("combinational",))):
                    continue
            if not paths:
                if port not in unpublished:
                    without.append(port)
                continue
            path = min(paths, key=lambda entry: entry[0])
            if worst is None or path[0] < worst[0]:
                worst = path
        timed = len(ports) - len(without) - len(unpublished)
        if unpublished:
            report.item(False, label, f"the view publishes no latency at {pin}, so {len(unpublished)} ports can't be judged")
        elif worst is not None:
            margin, need, limit, transition, text = worst
            at = f" at a clock transition of {transition:g} ps" if transition is not None else ""
            report.item(margin >= 0, label, f"{timed} ports timed, worst {text} = {need:.1f} of {limit:g} ps{at}, margin {margin:.1f} ps")
        if not without:
            continue
        reasons = {}
        unexpected = []
        for port in without:
            reason = next((reason for pattern, reason in expected if re.fullmatch(pattern, port)), None)
            if reason is None:
                unexpected.append(port)
            else:
                reasons.setdefault(reason, []).append(port)
        detail = f"{len(without)} of {len(ports)} constrained ports have no arc at {pin} in the view"
        if unexpected:
            detail += f", {len(unexpected)} of them unexplained: {sample(unexpected)}"
        for reason, names in reasons.items():
            detail += f"; {len(names)} because {reason} ({sample(names, 3)})"
        report.item(not unexpected, f"{label}, ports without arcs", detail)

    # A port listed as having no arc that has one now means the list is stale
    stale = [port for port in view.pins if any(re.fullmatch(pattern, port) for pattern, _ in expected)
             and view.arcs(port, ("setup_rising", "rising_edge", "combinational"))]
    if expected:
        report.item(not stale, "ports listed without arcs",
                    f"{sum(1 for port in view.pins if any(re.fullmatch(pattern, port) for pattern, _ in expected))} ports listed, "
                    + (f"{len(stale)} of them have arcs: {sample(stale)}" if stale else "none of them has an arc"))


def check_latency(report, view, sdc, arrivals):
    for clock, (_, sources) in sorted(sdc["clocks"].items()):
        if not sources:
            continue
        published = view.latency(sources[0], 0.0)
        label = f"latency of {clock}"
        if published is None:
            report.item(False, label, f"the view has no min_clock_tree_path and max_clock_tree_path on {sources[0]}")
            continue
        early, late = published
        middle = (early + late) / 2
        if clock not in arrivals:
            report.item(False, label, f"the view publishes {early:.1f} to {late:.1f} ps (middle {middle:.1f}), and no measured arrival was given to compare")
            continue
        measured = arrivals[clock]
        report.item(early - LATENCY_TOLERANCE_PS <= measured <= late + LATENCY_TOLERANCE_PS, label,
                    f"the view publishes {early:.1f} to {late:.1f} ps at {sources[0]} for an ideal clock edge, "
                    f"and the registers' mean arrival of {measured:.1f} ps, which the budgets count from, "
                    f"lies {measured - middle:+.1f} ps from its middle (it must lie within the range, "
                    f"{LATENCY_TOLERANCE_PS:g} ps either side)")


# One level

def check_level(args):
    design = args.design
    report = Report(f"{design}{' ' + args.label if args.label else ''}")
    loaded = {}

    def load(key, reader, *reader_args):
        if key not in loaded:
            try:
                loaded[key] = reader(*reader_args)
            except ViewError as error:
                loaded[key] = None
                report.item(False, f"read {key}", str(error))
        return loaded[key]

    lef = load("LEF", read_lef, args.lef)
    macro = None
    if lef is not None:
        macro = lef.get(design)
        if macro is None:
            report.item(False, "LEF macro", f"{args.lef} has no macro {design}, only {sample(sorted(lef))}")
    order = load("pin order", read_pin_order, args.pins)
    layout = load("DEF", read_def, args.def_file)
    netlist = load("netlist", netlist_ports, args.netlist, design)
    rtl = load("RTL", rtl_ports, args.rtl, design)

    # Outline
    if macro is not None and layout is not None:
        die, def_pins = layout
        width, height = die[2] - die[0], die[3] - die[1]
        report.item(abs(macro.size[0] - width) <= TOLERANCE_UM and abs(macro.size[1] - height) <= TOLERANCE_UM, "LEF size",
                    f"SIZE {macro.size[0]:g} by {macro.size[1]:g} um, DEF die area {width:g} by {height:g} um")
        outline = macro.outline()
        report.item(all(abs(a - b) <= TOLERANCE_UM for a, b in zip(outline, die)), "LEF outline in layout coordinates",
                    f"({outline[0]:g}, {outline[1]:g}) to ({outline[2]:g}, {outline[3]:g}) by its FOREIGN and ORIGIN, "
                    f"DEF die area ({die[0]:g}, {die[1]:g}) to ({die[2]:g}, {die[3]:g})")

    # Signal pins
    lef_signal = shape_pins(macro.pins, macro.outline(), macro.to_layout) if macro is not None else None
    if lef_signal is not None and order is not None:
        compare_pin_sets(report, "LEF pins against the pin order", lef_signal, order_pins(order), "LEF", "pin order")
    if lef_signal is not None and layout is not None:
        die, def_pins = layout
        compare_pin_sets(report, "LEF pins against the DEF", lef_signal, shape_pins(def_pins, die), "LEF", "DEF")

    # Supply pins
    if macro is not None and layout is not None:
        die, def_pins = layout
        lef_supply = {name: (pin["use"], sorted({shape[0] for shape in pin["shapes"]})) for name, pin in macro.pins.items()
                      if pin["use"] in ("POWER", "GROUND")}
        def_supply = {name: (pin["use"], sorted({shape[0] for shape in pin["shapes"]})) for name, pin in def_pins.items()
                      if pin["use"] in ("POWER", "GROUND")}
        uses = sorted({use for use, _ in lef_supply.values()})

        def listing(supplies):
            return sample(f"{name} {use} on {' '.join(layers)}" for name, (use, layers) in sorted(supplies.items()))
        report.item(lef_supply == def_supply and uses == ["GROUND", "POWER"], "supply pins",
                    f"LEF {listing(lef_supply)}; DEF {listing(def_supply)}")

    # Liberty views
    views = {}
    for corner, path in (("SS", args.lib_ss), ("TT", args.lib_tt), ("FF", args.lib_ff)):
        if path is None:
            report.item(False, f"Liberty {corner}", "no view given")
            continue
        view = load(f"Liberty {corner}", LibertyView, path, design)
        if view is None:
            continue
        views[corner] = view
        units = view.time_unit == "1ps" and view.cap_unit == ["1", "fF"]
        report.item(units, f"Liberty {corner} units", f"time {view.time_unit}, capacitance {' '.join(view.cap_unit or [])}; the SDC counts in ps and fF")
        if netlist is not None:
            compare_ports(report, f"Liberty {corner} pins against the netlist", view.ports(), netlist, "Liberty", "netlist")
        if lef is not None and macro is not None:
            supplies = {name: pin["use"] for name, pin in macro.pins.items() if pin["use"] in ("POWER", "GROUND")}
            wanted = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[use] for name, use in supplies.items()}
            report.item(view.pg_pins == wanted, f"Liberty {corner} supply pins",
                        f"{sample(f'{name} {kind}' for name, kind in sorted(view.pg_pins.items()))} against the LEF's {sample(sorted(supplies))}")

    # Budgets and latency at the slow corner
    if "SS" in views:
        netlist_list = []
        if netlist is not None:
            for name, (direction, high, low) in netlist.items():
                if high is None:
                    netlist_list.append((name, direction))
                else:
                    step = -1 if high > low else 1
                    netlist_list += [(f"{name}[{bit}]", direction) for bit in range(high, low + step, step)]
        sdc = load("SDC", read_sdc, args.sdc, netlist_list) if netlist_list else None
        modes = [("functional", sdc)]
        if args.sdc_shift and netlist_list:
            modes.append(("shift", load("shift SDC", read_sdc, args.sdc_shift, netlist_list)))
        for mode, constraints in modes:
            if constraints is None:
                continue
            clocks = {source for _, sources in constraints["clocks"].values() for source in sources}
            loose = [name for name, direction in netlist_list if name not in clocks
                     and "max" not in constraints["input" if direction == "input" else "output"].get(name, {})]
            report.item(not loose, f"{mode} SDC",
                        f"{len(constraints['clocks'])} clocks, {len(netlist_list) - len(clocks)} other ports, "
                        + (f"{len(loose)} without a delay: {sample(loose)}" if loose else "each with an input or output delay"))
        if sdc is not None:
            arrivals = {}
            for given in args.arrival:
                clock, _, value = given.partition("=")
                try:
                    arrivals[clock] = float(value)
                except ValueError:
                    report.item(False, "measured clock arrival", f"'{given}' is not CLOCK=PS")
            if args.measure_arrival:
                clocks = sorted(clock for clock, (_, sources) in sdc["clocks"].items() if sources)
                try:
                    arrivals.update(measure_arrival(args, design, clocks))
                except ViewError as error:
                    report.item(False, "measured clock arrival", str(error))
            try:
                check_latency(report, views["SS"], sdc, arrivals)
                check_budgets(report, views["SS"], sdc, WITHOUT_ARCS.get(args.without_arcs or design, []), arrivals)
            except ViewError as error:
                report.item(False, "budgets", f"not judged: {error}")
        elif netlist is None:
            report.item(False, "budgets", "not judged, since the netlist was not read")

    # Netlist against the RTL
    if netlist is not None and rtl is not None:
        compare_ports(report, "netlist ports against the RTL", netlist, rtl, "netlist", "RTL")

    return report.verdict()


# Two revisions: north, east and west pins stay, south pins keep their x
# positions and order. A slice of another height keeps every x alone.

def compare_revisions(args):
    design = args.design
    report = Report(f"{design} revision {args.revised_label} against {args.reference_label}")
    sets = {}
    for label, pins, lef in ((args.reference_label, args.reference_pins, args.reference_lef),
                             (args.revised_label, args.revised_pins, args.revised_lef)):
        try:
            order = order_pins(read_pin_order(pins))
        except ViewError as error:
            report.item(False, f"read {label} pin order", str(error))
            order = None
        macro = None
        if lef:
            try:
                macro = read_lef(lef).get(design)
                if macro is None:
                    report.item(False, f"read {label} LEF", f"{lef} has no macro {design}")
            except ViewError as error:
                report.item(False, f"read {label} LEF", str(error))
        sets[label] = (order, macro)

    (old_order, old_macro), (new_order, new_macro) = sets[args.reference_label], sets[args.revised_label]
    forms = [("pin order", old_order, new_order)]
    if args.reference_lef or args.revised_lef:
        forms.append(("LEF", shape_pins(old_macro.pins, old_macro.outline(), old_macro.to_layout) if old_macro else None,
                      shape_pins(new_macro.pins, new_macro.outline(), new_macro.to_layout) if new_macro else None))
    for form, old, new in forms:
        if old is None or new is None:
            continue
        label = f"{form} pins"
        moved = []
        missing = sorted(set(old) ^ set(new))
        for pin in sorted(set(old) & set(new)):
            a, b = old[pin], new[pin]
            if len(a) != len(b):
                moved.append(f"{pin}: {len(a)} shapes against {len(b)}")
                continue
            for (layer_a, edge_a, xa, ya), (layer_b, edge_b, xb, yb) in zip(a, b):
                keeps_y = design != "prc_slice" and edge_a != "south"
                if layer_a != layer_b or edge_a != edge_b:
                    moved.append(f"{pin}: {layer_a} {edge_a} against {layer_b} {edge_b}")
                elif abs(xa - xb) > TOLERANCE_UM or (keeps_y and abs(ya - yb) > TOLERANCE_UM):
                    moved.append(f"{pin} ({xa:.3f}, {ya:.3f}) against ({xb:.3f}, {yb:.3f})")
                else:
                    continue
                break
        edges = {}
        for pin, rows in old.items():
            edges.setdefault(rows[0][1], []).append(pin)
        count = ", ".join(f"{len(edges.get(edge, []))} {edge}" for edge in ("north", "east", "south", "west"))
        detail = f"{len(old)} signal pins in {args.reference_label} ({count}), {len(new)} in {args.revised_label}"
        if missing:
            detail += f"; in one revision only: {sample(missing)}"
        if moved:
            detail += f"; {len(moved)} moved: {sample(moved)}"
        rule = "every pin keeps its x" if design == "prc_slice" else "north, east and west pins unmoved, south pins at the same x"
        report.item(not missing and not moved, label, detail + (f"; {rule}" if not missing and not moved else ""))

        # South pins in the same order along the edge
        def south_order(pins):
            return [name for x, name in sorted((rows[0][2], name) for name, rows in pins.items() if rows[0][1] == "south")]
        old_south, new_south = south_order(old), south_order(new)
        same = old_south == new_south
        detail = f"{len(old_south)} south pins in {args.reference_label}, {len(new_south)} in {args.revised_label}"
        first = next((index for index, (a, b) in enumerate(zip(old_south, new_south)) if a != b), None)
        if same:
            detail += "; same order west to east"
        elif first is not None:
            detail += f"; from the west, place {first + 1} holds {old_south[first]} in {args.reference_label} and {new_south[first]} in {args.revised_label}"
        report.item(same and bool(old_south), f"{form} south pin order", detail)

    # The revised outline gives up height at its south edge alone
    if old_macro is not None and new_macro is not None and design == "prc_top":
        old_outline, new_outline = old_macro.outline(), new_macro.outline()
        height = old_outline[3] - old_outline[1]
        shift = new_outline[1] - old_outline[1]
        share = 100.0 * shift / height
        kept = all(abs(old_outline[i] - new_outline[i]) <= TOLERANCE_UM for i in (0, 2, 3))
        report.item(kept and SHIFT_RANGE_PCT[0] <= share <= SHIFT_RANGE_PCT[1], "LEF outline",
                    f"{args.reference_label} ({old_outline[0]:g}, {old_outline[1]:g}) to ({old_outline[2]:g}, {old_outline[3]:g}), "
                    f"{args.revised_label} ({new_outline[0]:g}, {new_outline[1]:g}) to ({new_outline[2]:g}, {new_outline[3]:g}): "
                    f"south edge north by {shift:g} um, {share:.2f}% of {height:g} um (wanted {SHIFT_RANGE_PCT[0]:g} to {SHIFT_RANGE_PCT[1]:g}%), "
                    f"other edges {'kept' if kept else 'moved'}")

    return report.verdict()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("level", help="read back the views of one level")
    level.add_argument("--design", required=True)
    level.add_argument("--label", default="")
    level.add_argument("--lef", required=True)
    level.add_argument("--pins", required=True, help="pin order")
    level.add_argument("--def", dest="def_file", required=True, help="final DEF")
    level.add_argument("--lib-ss")
    level.add_argument("--lib-tt")
    level.add_argument("--lib-ff")
    level.add_argument("--netlist", required=True)
    level.add_argument("--sdc", required=True, help="functional SDC")
    level.add_argument("--sdc-shift", help="shift SDC")
    level.add_argument("--rtl", required=True)
    level.add_argument("--arrival", action="append", default=[], help="CLOCK=PS, a measured mean arrival")
    level.add_argument("--measure-arrival", action="store_true", help="measure it on the netlist and SPEF")
    level.add_argument("--spef")
    level.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    level.add_argument("--block-lef", action="append", default=[])
    level.add_argument("--block-lib", action="append", default=[])
    level.add_argument("--without-arcs", help="the list of ports without arcs to use, by name; default the design's")

    revisions = commands.add_parser("compare", help="pins of two revisions")
    revisions.add_argument("--design", required=True)
    revisions.add_argument("--reference-label", default="A")
    revisions.add_argument("--revised-label", default="B")
    revisions.add_argument("--reference-pins", required=True)
    revisions.add_argument("--revised-pins", required=True)
    revisions.add_argument("--reference-lef")
    revisions.add_argument("--revised-lef")

    args = parser.parse_args()
    if args.command == "level":
        if args.measure_arrival and (not args.spef or not args.platform):
            parser.error("--measure-arrival needs --spef and --platform")
        return check_level(args)
    return compare_revisions(args)


if __name__ == "__main__":
    sys.exit(main())
