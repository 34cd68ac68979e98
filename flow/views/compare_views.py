#!/usr/bin/env python3
# Hand-off view comparison

import argparse
import bisect
import itertools
import re
import sys
import time
from collections import Counter
from pathlib import Path

BLOCK = "gpm_array"
CORNERS = ("ss", "tt", "ff")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
ARC_ATTRIBUTES = ("timing_type", "related_pin", "timing_sense", "sdf_cond", "when",
                  "related_output_pin", "related_bus_pins")
TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0, "nf": 1.0e6}


class ViewError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}")


def line_of(newlines, position):
    return bisect.bisect_right(newlines, position) + 1


# Liberty reader

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\n]+)
  | (?P<continuation>\\[ \t]*\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<open_comment>/\*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<open_string>")
  | (?P<punctuation>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"\\]|\\(?![ \t]*\r?\n).)+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)
CONTINUATION = re.compile(r"\\[ \t]*\r?\n")


class Group:
    __slots__ = ("kind", "arguments", "simple", "complex", "groups", "line")

    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.simple = {}
        self.complex = {}
        self.groups = []
        self.line = line

    def title(self):
        return f"{self.kind}({', '.join(self.arguments)})"


class LibertyParser:

    def __init__(self, text, path):
        self.path = path
        self.newlines = [match.start() for match in re.finditer("\n", text)]
        self.tokens = []
        newline_before = False
        for match in LIBERTY_TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == "space" or kind == "comment":
                newline_before = newline_before or "\n" in value
                continue
            if kind == "continuation":
                continue
            if kind in ("open_comment", "open_string", "other"):
                what = {"open_comment": "a comment that is never closed",
                        "open_string": "a string that is never closed",
                        "other": f"an unexpected character {value!r}"}[kind]
                raise self.error(match.start(), what)
            if kind == "string":
                value = CONTINUATION.sub("", value[1:-1])
            self.tokens.append((kind, value, match.start(), newline_before))
            newline_before = False
        self.index = 0

    def error(self, position, message):
        return ViewError(f"{self.path} line {line_of(self.newlines, position)}: {message}")

    def end_position(self):
        return self.newlines[-1] if self.newlines else 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return None

    def take(self, context):
        token = self.peek()
        if token is None:
            raise self.error(self.end_position(), f"the file ends inside {context}")
        self.index += 1
        return token

    def parse(self):
        kind, name, position, _ = self.take("the library")
        if kind != "word" or name != "library":
            raise self.error(position, f"expected 'library', found {name!r}")
        self.expect("(", "the library header")
        arguments = self.arguments("the library header")
        self.expect("{", "the library header")
        library = Group("library", arguments, line_of(self.newlines, position))
        self.body(library)
        token = self.peek()
        if token is not None:
            raise self.error(token[2], f"text after the end of the library: {token[1]!r}")
        return library

    def expect(self, punctuation, context):
        kind, value, position, _ = self.take(context)
        if kind != "punctuation" or value != punctuation:
            raise self.error(position, f"expected '{punctuation}' in {context}, found {value!r}")

    def arguments(self, context):
        values = []
        current = []
        while True:
            kind, value, position, _ = self.take(context)
            if kind == "punctuation" and value == ")":
                if current or values:
                    values.append(" ".join(current))
                return values
            if kind == "punctuation" and value == ",":
                values.append(" ".join(current))
                current = []
                continue
            if kind == "punctuation":
                raise self.error(position, f"unexpected '{value}' in {context}")
            current.append(value)

    def body(self, group):
        context = f"{group.title()} opened at line {group.line}"
        while True:
            kind, name, position, _ = self.take(context)
            if kind == "punctuation" and name == "}":
                return
            if kind == "punctuation":
                raise self.error(position, f"unexpected '{name}' in {context}")
            token = self.take(context)
            if token[0] == "punctuation" and token[1] == ":":
                group.simple[name] = self.simple_value(name, position, context)
            elif token[0] == "punctuation" and token[1] == "(":
                arguments = self.arguments(f"the arguments of {name}")
                following = self.peek()
                if following is not None and following[0] == "punctuation" and following[1] == "{":
                    self.index += 1
                    child = Group(name, arguments, line_of(self.newlines, position))
                    self.body(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(arguments)
                    if following is not None and following[0] == "punctuation" and following[1] == ";":
                        self.index += 1
            else:
                raise self.error(token[2], f"expected ':' or '(' after {name!r}, found {token[1]!r}")

    # Take words up to the semicolon. A missing semicolon at the end of a
    # line is accepted, as most Liberty readers do.
    def simple_value(self, name, position, context):
        words = []
        while True:
            token = self.peek()
            if token is None:
                raise self.error(self.end_position(), f"the file ends inside {context}")
            kind, value, _, newline_before = token
            if kind == "punctuation" and value == ";":
                self.index += 1
                break
            if kind == "punctuation" and value == "}":
                break
            if words and newline_before:
                break
            if kind == "punctuation":
                raise self.error(token[2], f"unexpected '{value}' in the value of {name}")
            words.append(value)
            self.index += 1
        if not words:
            raise self.error(position, f"attribute {name} has no value")
        return " ".join(words)


class Table:
    __slots__ = ("variables", "axes", "values")

    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values


class LibertyPin:
    __slots__ = ("kind", "direction", "capacitances", "arcs")

    def __init__(self, kind, direction):
        self.kind = kind
        self.direction = direction
        self.capacitances = {}
        self.arcs = {}


class Liberty:
    __slots__ = ("path", "time_unit", "capacitance_unit", "time_factor", "capacitance_factor",
                 "pins", "arc_count", "table_count")


def numbers(path, group, text, what):
    values = []
    for field in re.split(r"[,\s]+", text.strip()):
        if field == "":
            continue
        try:
            values.append(float(field))
        except ValueError:
            raise ViewError(f"{path} line {group.line}: {what} holds {field!r}, not a number")
    return values


# Read the unit of time and of capacitive load
def library_units(path, library, liberty):
    time_unit = library.simple.get("time_unit")
    if time_unit is None:
        raise ViewError(f"{path}: no time_unit in the library")
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([a-zA-Z]+)\s*", time_unit)
    if not match or match[2].lower() not in TIME_UNITS:
        raise ViewError(f"{path}: time_unit {time_unit!r} is not understood")
    liberty.time_unit = time_unit
    liberty.time_factor = float(match[1]) * TIME_UNITS[match[2].lower()]

    load_unit = library.complex.get("capacitive_load_unit")
    if not load_unit or len(load_unit[0]) != 2:
        raise ViewError(f"{path}: no capacitive_load_unit (value, unit) in the library")
    scale, unit = load_unit[0]
    if unit.strip().lower() not in CAPACITANCE_UNITS:
        raise ViewError(f"{path}: capacitive_load_unit unit {unit!r} is not understood")
    try:
        liberty.capacitance_factor = float(scale) * CAPACITANCE_UNITS[unit.strip().lower()]
    except ValueError:
        raise ViewError(f"{path}: capacitive_load_unit scale {scale!r} is not a number")
    liberty.capacitance_unit = f"{scale.strip()} {unit.strip()}"


def axis_factor(liberty, variable):
    if "capacitance" in variable:
        return liberty.capacitance_factor
    if "transition" in variable or "time" in variable:
        return liberty.time_factor
    return 1.0


# Build a table from its template and its own indices
def read_table(liberty, templates, group):
    path = liberty.path
    template_name = group.arguments[0] if group.arguments else "scalar"
    variables = []
    indices = {}
    if template_name != "scalar":
        template = templates.get(template_name)
        if template is None:
            raise ViewError(f"{path} line {group.line}: {group.kind} uses the undefined template {template_name}")
        for number in (1, 2, 3):
            variable = template.simple.get(f"variable_{number}")
            if variable is None:
                break
            variables.append(variable)
            if f"index_{number}" in template.complex:
                indices[number] = template.complex[f"index_{number}"][0]
    for number in (1, 2, 3):
        if f"index_{number}" in group.complex:
            indices[number] = group.complex[f"index_{number}"][0]

    axes = []
    for number, variable in enumerate(variables, 1):
        if number not in indices:
            raise ViewError(f"{path} line {group.line}: {group.kind} has no index_{number}")
        factor = axis_factor(liberty, variable)
        axis = [value * factor for value in numbers(path, group, ",".join(indices[number]), f"index_{number}")]
        if any(later < earlier for earlier, later in zip(axis, axis[1:])):
            raise ViewError(f"{path} line {group.line}: index_{number} of {group.kind} is not increasing")
        axes.append(tuple(axis))

    if "values" not in group.complex:
        raise ViewError(f"{path} line {group.line}: {group.kind} has no values")
    values = [value * liberty.time_factor
              for value in numbers(path, group, ",".join(group.complex["values"][0]), "values")]
    expected = 1
    for axis in axes:
        expected *= len(axis)
    if len(values) != expected:
        raise ViewError(f"{path} line {group.line}: {group.kind} holds {len(values)} values "
                        f"where its indices need {expected}")
    return Table(tuple(variables), tuple(axes), values)


def arc_key(timing):
    return tuple((name, timing.simple[name]) for name in ARC_ATTRIBUTES if name in timing.simple)


def read_pin(liberty, templates, group, kind, pins):
    for name in group.arguments:
        if name in pins:
            raise ViewError(f"{liberty.path} line {group.line}: pin {name} is defined twice")
        pin = LibertyPin(kind, group.simple.get("direction", group.simple.get("pg_type", "")))
        for attribute in CAPACITANCES:
            if attribute in group.simple:
                try:
                    pin.capacitances[attribute] = float(group.simple[attribute]) * liberty.capacitance_factor
                except ValueError:
                    raise ViewError(f"{liberty.path} line {group.line}: {attribute} of {name} is not a number")

        # Key each arc by its attributes, and number repeats in file order
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            key = arc_key(timing)
            repeat = 1
            while (key, repeat) in pin.arcs:
                repeat += 1
            tables = {}
            for table in timing.groups:
                if table.kind in tables:
                    raise ViewError(f"{liberty.path} line {table.line}: a second {table.kind} in one timing group")
                tables[table.kind] = read_table(liberty, templates, table)
            pin.arcs[(key, repeat)] = tables
            liberty.arc_count += 1
            liberty.table_count += len(tables)
        pins[name] = pin


def load_liberty(path):
    print(f"Reading {path}")
    parser = LibertyParser(read_text(path), path)
    library = parser.parse()
    liberty = Liberty()
    liberty.path = path
    liberty.arc_count = 0
    liberty.table_count = 0
    library_units(path, library, liberty)

    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template" and group.arguments:
            templates[group.arguments[0]] = group

    cells = [group for group in library.groups if group.kind == "cell" and group.arguments == [BLOCK]]
    if len(cells) != 1:
        raise ViewError(f"{path}: expected one cell {BLOCK}, found {len(cells)}")

    # Collect pins, buses and their member pins
    pins = {}
    for group in cells[0].groups:
        if group.kind in ("pin", "pg_pin"):
            read_pin(liberty, templates, group, group.kind, pins)
        elif group.kind in ("bus", "bundle"):
            read_pin(liberty, templates, group, group.kind, pins)
            for member in group.groups:
                if member.kind == "pin":
                    read_pin(liberty, templates, member, "pin", pins)
    liberty.pins = pins
    return liberty


# LEF reader

LEF_TOKEN = re.compile(r'"[^"]*"|;|#[^\n]*|[^\s;#"]+|"')
LEF_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
LEF_SECTIONS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")


class LefPin:
    __slots__ = ("attributes", "ports")

    def __init__(self):
        self.attributes = {}
        self.ports = []


class LefMacro:
    __slots__ = ("attributes", "pins", "order", "obstructions")

    def __init__(self):
        self.attributes = {}
        self.pins = {}
        self.order = []
        self.obstructions = []


class Lef:
    __slots__ = ("path", "header", "macro")


class LefParser:

    def __init__(self, text, path):
        self.path = path
        self.newlines = [match.start() for match in re.finditer("\n", text)]
        self.tokens = []
        for match in LEF_TOKEN.finditer(text):
            value = match.group()
            if value.startswith("#"):
                continue
            if value == '"':
                raise self.error(match.start(), "a string that is never closed")
            self.tokens.append((value, match.start()))
        self.index = 0
        self.micrometre = 1.0e6

    def error(self, position, message):
        return ViewError(f"{self.path} line {line_of(self.newlines, position)}: {message}")

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][0]
        return None

    def take(self, context):
        if self.index >= len(self.tokens):
            end = self.newlines[-1] if self.newlines else 0
            raise self.error(end, f"the file ends inside {context}")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def statement(self, context):
        words = []
        while True:
            value, _ = self.take(context)
            if value == ";":
                return words
            words.append(value)

    def position(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return self.newlines[-1] if self.newlines else 0

    # Keep coordinates as integers of 1 pm, so that both files compare
    # exactly whatever their database units
    def coordinate(self, value):
        return round(float(value) * self.micrometre)

    def shape(self, layer, words):
        keyword = words[0]
        fields = []
        numeric = []
        for word in words[1:]:
            try:
                numeric.append(self.coordinate(word))
            except ValueError:
                fields.append(word)
        if keyword == "RECT" and len(numeric) == 4:
            x1, y1, x2, y2 = numeric
            numeric = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
        return (layer, keyword, tuple(fields), tuple(numeric))

    def geometry(self, context):
        shapes = []
        layer = None
        while True:
            position = self.position()
            value, _ = self.take(context)
            if value == "END":
                return shapes
            words = [value] + self.statement(context)
            if value == "LAYER":
                if len(words) < 2:
                    raise self.error(position, f"LAYER without a name in {context}")
                layer = " ".join(words[1:])
            elif value in ("CLASS", "WIDTH"):
                shapes.append((None, value, tuple(words[1:]), ()))
            else:
                if layer is None and value != "VIA":
                    raise self.error(position, f"{value} before any LAYER in {context}")
                shapes.append(self.shape(layer, words))

    def pin(self, name):
        pin = LefPin()
        context = f"PIN {name}"
        while True:
            position = self.position()
            value, _ = self.take(context)
            if value == "END":
                end, _ = self.take(context)
                if end != name:
                    raise self.error(position, f"END {end} closes PIN {name}")
                return pin
            if value == "PORT":
                pin.ports.append(self.geometry(f"a PORT of PIN {name}"))
                continue
            words = self.statement(context)
            pin.attributes.setdefault(value, []).append(" ".join(words))

    def macro(self, name):
        macro = LefMacro()
        context = f"MACRO {name}"
        while True:
            position = self.position()
            value, _ = self.take(context)
            if value == "END":
                end, _ = self.take(context)
                if end != name:
                    raise self.error(position, f"END {end} closes MACRO {name}")
                return macro
            if value == "PIN":
                pin_name, _ = self.take(context)
                if pin_name in macro.pins:
                    raise self.error(position, f"PIN {pin_name} is defined twice")
                macro.pins[pin_name] = self.pin(pin_name)
                macro.order.append(pin_name)
                continue
            if value == "OBS":
                macro.obstructions.extend(self.geometry(f"the OBS of MACRO {name}"))
                continue
            words = self.statement(context)
            macro.attributes.setdefault(value, []).append(" ".join(words))

    # Skip a block up to END NAME, keeping its text
    def block(self, name):
        words = []
        while True:
            value, _ = self.take(f"{name} block")
            if value == "END" and self.peek() == name:
                self.index += 1
                return " ".join(words)
            words.append(value)

    def parse(self):
        lef = Lef()
        lef.path = self.path
        lef.header = {}
        lef.macro = None
        while self.peek() is not None:
            position = self.position()
            value, _ = self.take("the library")
            if value == "MACRO":
                name, _ = self.take("a MACRO statement")
                macro = self.macro(name)
                if name == BLOCK:
                    if lef.macro is not None:
                        raise self.error(position, f"MACRO {BLOCK} is defined twice")
                    lef.macro = macro
            elif value == "END":
                end, _ = self.take("the library")
                if end != "LIBRARY":
                    raise self.error(position, f"unexpected END {end}")
                lef.header["END LIBRARY"] = ""
                if self.peek() is not None:
                    raise self.error(self.position(), "text after END LIBRARY")
            elif value in LEF_SECTIONS:
                lef.header[value] = self.block(value)
            elif value in LEF_BLOCKS:
                name, _ = self.take(f"a {value} statement")
                lef.header[f"{value} {name}"] = self.block(name)
            else:
                lef.header[value] = " ".join(self.statement(f"the {value} statement"))
        if lef.macro is None:
            raise ViewError(f"{self.path}: no MACRO {BLOCK}")
        return lef


def load_lef(path):
    print(f"Reading {path}")
    return LefParser(read_text(path), path).parse()


# LEF comparison

def micrometres(value):
    text = f"{value / 1.0e6:.6f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def shape_text(shape):
    layer, keyword, fields, numeric = shape
    words = [keyword] + list(fields) + [micrometres(value) for value in numeric]
    return " ".join(words) if layer is None else f"{layer} " + " ".join(words)


def compare_attributes(label, old, new, differences):
    for name in list(old) + [name for name in new if name not in old]:
        old_value = "; ".join(old.get(name, ["(absent)"]))
        new_value = "; ".join(new.get(name, ["(absent)"]))
        if old_value != new_value:
            differences.append(f"{label}{name}: old {old_value}, new {new_value}")


def compare_shapes(label, old, new, differences):
    old_count = Counter(old)
    new_count = Counter(new)
    removed = sorted((old_count - new_count).elements(), key=shape_text)
    added = sorted((new_count - old_count).elements(), key=shape_text)
    if len(removed) == 1 and len(added) == 1 and removed[0][:2] == added[0][:2]:
        differences.append(f"{label}: {shape_text(removed[0])} changed to {shape_text(added[0])}")
        return
    for shape in removed:
        differences.append(f"{label}: removed {shape_text(shape)}")
    for shape in added:
        differences.append(f"{label}: added {shape_text(shape)}")


def layer_counts(shapes):
    counts = {}
    for layer, _, _, _ in shapes:
        counts[layer or "(none)"] = counts.get(layer or "(none)", 0) + 1
    return counts


def compare_lef(old_path, new_path):
    old = load_lef(old_path)
    new = load_lef(new_path)
    differences = []

    # Compare the header and the macro statements
    compare_attributes("header ", old.header, new.header, differences)
    compare_attributes("", old.macro.attributes, new.macro.attributes, differences)
    old_macro = old.macro
    new_macro = new.macro

    # Compare pins present in both
    for name in old_macro.order:
        if name not in new_macro.pins:
            differences.append(f"PIN {name}: only in old")
            continue
        old_pin = old_macro.pins[name]
        new_pin = new_macro.pins[name]
        compare_attributes(f"PIN {name} ", old_pin.attributes, new_pin.attributes, differences)
        if len(old_pin.ports) != len(new_pin.ports):
            differences.append(f"PIN {name}: {len(old_pin.ports)} PORTs in old, {len(new_pin.ports)} in new")
        for number, (old_port, new_port) in enumerate(zip(old_pin.ports, new_pin.ports), 1):
            compare_shapes(f"PIN {name} PORT {number}", old_port, new_port, differences)
    for name in new_macro.order:
        if name not in old_macro.pins:
            differences.append(f"PIN {name}: only in new")

    # Compare the obstructions layer by layer
    old_layers = layer_counts(old_macro.obstructions)
    new_layers = layer_counts(new_macro.obstructions)
    obstructions_same = Counter(old_macro.obstructions) == Counter(new_macro.obstructions)
    if not obstructions_same:
        for layer in list(old_layers) + [layer for layer in new_layers if layer not in old_layers]:
            old_shapes = [shape for shape in old_macro.obstructions if (shape[0] or "(none)") == layer]
            new_shapes = [shape for shape in new_macro.obstructions if (shape[0] or "(none)") == layer]
            if Counter(old_shapes) == Counter(new_shapes):
                continue
            differences.append(f"OBS {layer}: shapes {len(old_shapes)} in old and {len(new_shapes)} in new, "
                               f"{len(set(old_shapes) ^ set(new_shapes))} differ")

    size = "; ".join(old_macro.attributes.get("SIZE", ["(absent)"]))
    macro_class = "; ".join(old_macro.attributes.get("CLASS", ["(absent)"]))
    print(f"LEF macro {BLOCK}: CLASS {macro_class}, SIZE {size}, "
          f"{len(old_macro.order)} pins in old and {len(new_macro.order)} in new")
    for line in differences:
        print(f"  {line}")
    if differences:
        print(f"LEF: {len(differences)} difference{'s' if len(differences) > 1 else ''}")
    else:
        print("LEF: identical")

    # Pin order
    if old_macro.order == new_macro.order:
        print(f"LEF pin order: same ({len(old_macro.order)} PIN statements)")
    else:
        common = set(old_macro.pins) & set(new_macro.pins)
        old_common = [name for name in old_macro.order if name in common]
        new_common = [name for name in new_macro.order if name in common]
        if old_common == new_common:
            print("LEF pin order: same for the pins in both files, which differ in their sets of pins")
        else:
            position = next(index for index, (first, second) in enumerate(zip(old_common, new_common))
                            if first != second)
            print(f"LEF pin order: differs, first at common pin {position + 1} "
                  f"(old {old_common[position]}, new {new_common[position]})")

    # Obstruction counts
    counts = ", ".join(f"{layer} {count}" for layer, count in old_layers.items())
    print(f"LEF OBS: {'identical' if obstructions_same else 'differs'}, shapes per layer in old: {counts}")
    if old_layers != new_layers:
        counts = ", ".join(f"{layer} {count}" for layer, count in new_layers.items())
        print(f"LEF OBS: shapes per layer in new: {counts}")
    return len(differences)


# Liberty comparison

class Row:
    __slots__ = ("pin", "quantity", "old", "new", "change")

    def __init__(self, pin, quantity, old, new, change):
        self.pin = pin
        self.quantity = quantity
        self.old = old
        self.new = new
        self.change = change


def arc_text(key):
    (attributes, repeat) = key
    values = dict(attributes)
    text = values.get("timing_type", "combinational")
    if "related_pin" in values:
        text += f" from {values['related_pin']}"
    for name in ARC_ATTRIBUTES[2:]:
        if name in values:
            text += f", {name} {values[name]}"
    if repeat > 1:
        text += f", repeat {repeat}"
    return text


def segment(axis, value):
    if len(axis) == 1:
        return [(0, 1.0)]
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    fraction = (value - low) / (high - low) if high != low else 0.0
    return [(index, 1.0 - fraction), (index + 1, fraction)]


# Interpolate linearly between the table points, and extrapolate beyond
def evaluate(table, point):
    if not table.axes:
        return table.values[0]
    sizes = [len(axis) for axis in table.axes]
    total = 0.0
    for corner in itertools.product(*[segment(axis, value) for axis, value in zip(table.axes, point)]):
        weight = 1.0
        flat = 0
        for (index, part), size in zip(corner, sizes):
            flat = flat * size + index
            weight *= part
        total += weight * table.values[flat]
    return total


def same_axes(old, new):
    if len(old) != len(new):
        return False
    for old_axis, new_axis in zip(old, new):
        if len(old_axis) != len(new_axis):
            return False
        if any(abs(a - b) > 1.0e-9 * max(1.0, abs(a)) for a, b in zip(old_axis, new_axis)):
            return False
    return True


def point_text(table, point):
    if not table.axes:
        return "the single point"
    parts = []
    for variable, value in zip(table.variables, point):
        unit = " fF" if "capacitance" in variable else " ps" if "transition" in variable else ""
        parts.append(f"{variable} {value:g}{unit}")
    return ", ".join(parts)


class CornerResult:

    def __init__(self, corner, capacitance_limit):
        self.corner = corner
        self.capacitance_limit = capacitance_limit
        self.rows = []
        self.details = []
        self.small = 0
        self.largest_small_time = (0.0, "")
        self.largest_small_capacitance = (0.0, "")


def compare_capacitances(result, name, old_pin, new_pin, limit):
    for attribute in CAPACITANCES:
        old_value = old_pin.capacitances.get(attribute)
        new_value = new_pin.capacitances.get(attribute)
        if old_value is None and new_value is None:
            continue
        quantity = f"{attribute} (fF)"
        if old_value is None or new_value is None:
            old_text = "absent" if old_value is None else f"{old_value:.4f}"
            new_text = "absent" if new_value is None else f"{new_value:.4f}"
            result.rows.append(Row(name, quantity, old_text, new_text, "added" if old_value is None else "removed"))
            result.details.append(f"pin {name}: {attribute} only in {'new' if old_value is None else 'old'}")
            continue
        change = new_value - old_value
        if abs(change) > limit:
            result.rows.append(Row(name, quantity, f"{old_value:.4f}", f"{new_value:.4f}", f"{change:+.4f}"))
            result.details.append(f"pin {name}: {attribute} {old_value:.4f} fF to {new_value:.4f} fF ({change:+.4f})")
        elif change != 0.0:
            result.small += 1
            if abs(change) > abs(result.largest_small_capacitance[0]):
                result.largest_small_capacitance = (change, f"{attribute} of {name}")


def compare_table(result, name, arc, kind, old, new, limit):
    label = f"{arc}, {kind}"
    if old.variables != new.variables or len(old.axes) != len(new.axes):
        old_form = " x ".join(old.variables) or "scalar"
        new_form = " x ".join(new.variables) or "scalar"
        result.rows.append(Row(name, f"{label} (table)", f"{len(old.axes)}-D", f"{len(new.axes)}-D", "form"))
        result.details.append(f"pin {name}: {label} changed from {old_form} to {new_form}")
        return

    # Compare index moves against the threshold of their quantity
    moved = not same_axes(old.axes, new.axes)
    if moved:
        for number, (variable, old_axis, new_axis) in enumerate(zip(old.variables, old.axes, new.axes), 1):
            if old_axis == new_axis:
                continue
            unit = "fF" if "capacitance" in variable else "ps"
            axis_limit = result.capacitance_limit if unit == "fF" else limit
            if len(old_axis) != len(new_axis):
                result.rows.append(Row(name, f"{label} index_{number} points", str(len(old_axis)),
                                       str(len(new_axis)), f"{len(new_axis) - len(old_axis):+d}"))
                result.details.append(f"pin {name}: {label} index_{number} has {len(old_axis)} points in old "
                                      f"and {len(new_axis)} in new")
                continue
            worst = max(range(len(old_axis)), key=lambda index: abs(new_axis[index] - old_axis[index]))
            change = new_axis[worst] - old_axis[worst]
            if abs(change) > axis_limit:
                result.rows.append(Row(name, f"{label} index_{number} ({unit})", f"{old_axis[worst]:.4f}",
                                       f"{new_axis[worst]:.4f}", f"{change:+.4f}"))
                result.details.append(f"pin {name}: {label} index_{number} ({variable}) point {worst + 1} "
                                      f"moved from {old_axis[worst]:g} to {new_axis[worst]:g} {unit}")
            else:
                result.small += 1

    # Find the largest change over the old table points
    largest = None
    for flat, point in enumerate(itertools.product(*old.axes)):
        old_value = old.values[flat]
        new_value = new.values[flat] if not moved else evaluate(new, point)
        change = new_value - old_value
        if largest is None or abs(change) > abs(largest[0]):
            largest = (change, old_value, new_value, point)
    change, old_value, new_value, point = largest
    if abs(change) > limit:
        result.rows.append(Row(name, f"{label} (ps)", f"{old_value:.2f}", f"{new_value:.2f}", f"{change:+.2f}"))
        note = ", new table interpolated at the old points" if moved else ""
        result.details.append(f"pin {name}: {label} moved {change:+.3f} ps at {point_text(old, point)} "
                              f"(old {old_value:.3f}, new {new_value:.3f}{note})")
    elif change != 0.0:
        result.small += 1
        if abs(change) > abs(result.largest_small_time[0]):
            result.largest_small_time = (change, f"{label} of {name}")


def compare_liberty(corner, old_path, new_path, capacitance_limit, time_limit):
    old = load_liberty(old_path)
    new = load_liberty(new_path)
    result = CornerResult(corner, capacitance_limit)
    print(f"Liberty {corner}: old time_unit {old.time_unit}, capacitive_load_unit {old.capacitance_unit}; "
          f"new time_unit {new.time_unit}, capacitive_load_unit {new.capacitance_unit}")
    for label, liberty in (("old", old), ("new", new)):
        kinds = Counter(pin.kind for pin in liberty.pins.values())
        print(f"Liberty {corner}: {label} has {kinds['pin']} pins, {kinds['bus']} buses, {kinds['pg_pin']} supply pins, "
              f"{liberty.arc_count} arcs and {liberty.table_count} tables")

    for name, old_pin in old.pins.items():
        new_pin = new.pins.get(name)
        if new_pin is None:
            result.rows.append(Row(name, old_pin.kind, "present", "absent", "removed"))
            result.details.append(f"{old_pin.kind} {name}: only in old")
            continue
        if old_pin.kind != new_pin.kind or old_pin.direction != new_pin.direction:
            result.rows.append(Row(name, "kind and direction", f"{old_pin.kind} {old_pin.direction}",
                                   f"{new_pin.kind} {new_pin.direction}", "changed"))
            result.details.append(f"pin {name}: {old_pin.kind} {old_pin.direction} in old, "
                                  f"{new_pin.kind} {new_pin.direction} in new")
        compare_capacitances(result, name, old_pin, new_pin, capacitance_limit)

        # Compare arcs and their tables
        for key, old_tables in old_pin.arcs.items():
            arc = arc_text(key)
            new_tables = new_pin.arcs.get(key)
            if new_tables is None:
                result.rows.append(Row(name, f"{arc} (arc)", "present", "absent", "removed"))
                result.details.append(f"pin {name}: arc {arc} only in old")
                continue
            for kind, old_table in old_tables.items():
                if kind not in new_tables:
                    result.rows.append(Row(name, f"{arc}, {kind}", "present", "absent", "removed"))
                    result.details.append(f"pin {name}: {arc}, {kind} only in old")
                    continue
                compare_table(result, name, arc, kind, old_table, new_tables[kind], time_limit)
            for kind in new_tables:
                if kind not in old_tables:
                    result.rows.append(Row(name, f"{arc}, {kind}", "absent", "present", "added"))
                    result.details.append(f"pin {name}: {arc}, {kind} only in new")
        for key in new_pin.arcs:
            if key not in old_pin.arcs:
                arc = arc_text(key)
                result.rows.append(Row(name, f"{arc} (arc)", "absent", "present", "added"))
                result.details.append(f"pin {name}: arc {arc} only in new")

    for name, new_pin in new.pins.items():
        if name not in old.pins:
            result.rows.append(Row(name, new_pin.kind, "absent", "present", "added"))
            result.details.append(f"{new_pin.kind} {name}: only in new")

    for line in result.details:
        print(f"  {line}")
    if result.details:
        count = len(result.details)
        print(f"Liberty {corner}: {count} difference{'s' if count > 1 else ''} "
              f"over {capacitance_limit:g} fF or {time_limit:g} ps")
    elif result.small == 0:
        print(f"Liberty {corner}: identical")
    else:
        print(f"Liberty {corner}: no difference over {capacitance_limit:g} fF or {time_limit:g} ps")
    if result.small:
        time_change, time_where = result.largest_small_time
        capacitance_change, capacitance_where = result.largest_small_capacitance
        print(f"Liberty {corner}: {result.small} smaller changes, largest {time_change:+.3f} ps "
              f"({time_where or 'none'}) and {capacitance_change:+.4f} fF ({capacitance_where or 'none'})")
    return result


# Summary tables in reStructuredText

def rst_table(caption, header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    border = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", border]
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(border)
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return "\n".join(lines)


def print_summary(result, capacitance_limit, time_limit):
    print()
    if not result.rows:
        print(f"No pin or arc of the {result.corner} model changed by more than {capacitance_limit:g} fF "
              f"or {time_limit:g} ps.")
        return
    header = ["Pin", "Quantity", "Old", "New", "Change"]
    rows = [[f"``{row.pin}``", row.quantity, row.old, row.new, row.change] for row in result.rows]
    print(rst_table(f"Changes of the {result.corner} timing model", header, rows))


def main():
    parser = argparse.ArgumentParser(description=f"compare the hand-off views of {BLOCK} in two folders")
    parser.add_argument("old_dir", metavar="OLD_DIR")
    parser.add_argument("new_dir", metavar="NEW_DIR")
    parser.add_argument("--cap-ff", type=float, default=0.01, help="capacitance threshold in fF (0.01)")
    parser.add_argument("--time-ps", type=float, default=0.5, help="time threshold in ps (0.5)")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners to compare (ss,tt,ff)")
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        if arguments.cap_ff < 0 or arguments.time_ps < 0:
            raise ViewError("thresholds must not be negative")
        corners = [corner for corner in arguments.corners.split(",") if corner]
        if not corners:
            raise ViewError("no corner given")

        # Check that every view is there before reading any
        old_dir = Path(arguments.old_dir)
        new_dir = Path(arguments.new_dir)
        names = [f"{BLOCK}.lef"] + [f"{BLOCK}_{corner}.lib" for corner in corners]
        missing = [str(folder / name) for folder in (old_dir, new_dir) for name in names
                   if not (folder / name).is_file()]
        if missing:
            raise ViewError("missing " + ", ".join(missing))
        print(f"Comparing {old_dir} (old) with {new_dir} (new), "
              f"thresholds {arguments.cap_ff:g} fF and {arguments.time_ps:g} ps")

        # Compare the abstract
        compare_lef(old_dir / f"{BLOCK}.lef", new_dir / f"{BLOCK}.lef")

        # Compare the timing models corner by corner
        results = []
        for corner in corners:
            name = f"{BLOCK}_{corner}.lib"
            results.append(compare_liberty(corner, old_dir / name, new_dir / name,
                                           arguments.cap_ff, arguments.time_ps))
    except ViewError as error:
        print(f"compare_views: FAIL, {error}", file=sys.stderr)
        return 1

    for result in results:
        print_summary(result, arguments.cap_ff, arguments.time_ps)
    print()
    print(f"compare_views: done in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
