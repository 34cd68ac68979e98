#!/usr/bin/env python3
# SRAM view copies against the kit

import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "sram_views.py"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
MACROS = ("fakeram_256x128", "fakeram_256x64")

POWER_GROUPS = {"internal_power", "leakage_power", "switching_power", "power_lut_template",
                "dynamic_current", "leakage_current"}
POWER_ATTRIBUTES = {"cell_leakage_power", "default_cell_leakage_power", "default_leakage_power_density"}
TABLE_GROUPS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition",
                "rise_constraint", "fall_constraint"}

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"]+', re.DOTALL)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []
        self.groups = []

    def key(self):
        """Everything the group says, as nested tuples, in order."""
        return (self.kind, tuple(self.arguments), tuple(self.attributes),
                tuple(group.key() for group in self.groups))


def parse_liberty(text):
    tokens = []
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.strip() and not word.startswith("/*") and word != "\\\n":
            tokens.append(word)

    # Read a statement list up to a closing brace
    def read_body(position, group):
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                position += 2
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                group.attributes.append((name, " ".join(value)))
                position += 1
            elif tokens[position + 1] == "(":
                position += 2
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    child = Group(name, arguments)
                    position = read_body(position + 1, child)
                    group.groups.append(child)
                else:
                    group.attributes.append((name, tuple(arguments)))
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected Liberty token {name!r}")
        return position + 1

    top = Group("file", [])
    read_body(0, top)
    return top.groups[0]


def walk(group, path=()):
    path = path + ((group.kind, tuple(group.arguments)),)
    yield path, group
    for child in group.groups:
        yield from walk(child, path)


def timing_arcs(library):
    """Each timing() group by its pin path and place, with its related pin, type and tables."""
    arcs = {}
    for path, group in walk(library):
        counts = {}
        for child in group.groups:
            if child.kind != "timing":
                continue
            counts[path] = counts.get(path, 0) + 1
            attributes = dict(child.attributes)
            tables = tuple(sorted(table.key() for table in child.groups if table.kind in TABLE_GROUPS))
            arcs[(path, counts[path])] = (attributes.get("related_pin"), attributes.get("timing_type"),
                                          tuple(child.attributes), tables, child.key())
    return arcs


def templates(library):
    return {tuple(group.arguments): group.key() for group in library.groups if group.kind == "lu_table_template"}


def power_left(library):
    found = []
    for path, group in walk(library):
        if group.kind in POWER_GROUPS:
            found.append("/".join(kind for kind, _ in path))
        for name, _ in group.attributes:
            if name in POWER_ATTRIBUTES:
                found.append("/".join(kind for kind, _ in path) + "/" + name)
    return found


def arc_differences(kit_file, copy_file):
    """Return a list of timing differences between two Liberty files; empty when they agree."""
    kit = timing_arcs(parse_liberty(Path(kit_file).read_text()))
    copy = timing_arcs(parse_liberty(Path(copy_file).read_text()))
    differences = [f"missing arc {key}" for key in kit if key not in copy]
    differences += [f"extra arc {key}" for key in copy if key not in kit]
    differences += [f"arc differs {key}" for key in kit if key in copy and kit[key] != copy[key]]
    kit_templates = templates(parse_liberty(Path(kit_file).read_text()))
    copy_templates = templates(parse_liberty(Path(copy_file).read_text()))
    if kit_templates != copy_templates:
        differences.append("table templates differ")
    return differences


class SramViews(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.folder = Path(tempfile.mkdtemp(prefix="sram_views_"))
        print(f"building the copies in {cls.folder}", flush=True)
        subprocess.run([sys.executable, str(SCRIPT), "--kit", str(KIT), "--out", str(cls.folder)], check=True)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder)

    def test_kit_views_have_arcs_and_power(self):
        for macro in MACROS:
            library = parse_liberty((KIT / f"{macro}.lib").read_text())
            self.assertGreater(len(timing_arcs(library)), 4, macro)
            self.assertTrue(power_left(library), f"{macro}: the kit's view has no power to remove")

    def test_timing_arcs_equal_the_kit(self):
        for macro in MACROS:
            differences = arc_differences(KIT / f"{macro}.lib", self.folder / f"{macro}.lib")
            self.assertEqual(differences, [], macro)

    def test_no_power_left(self):
        for macro in MACROS:
            library = parse_liberty((self.folder / f"{macro}.lib").read_text())
            self.assertEqual(power_left(library), [], macro)

    def test_rest_of_view_unchanged(self):
        for macro in MACROS:
            kit = parse_liberty((KIT / f"{macro}.lib").read_text())
            copy = parse_liberty((self.folder / f"{macro}.lib").read_text())

            # Remove the power parts from the kit's tree by hand, then compare whole trees
            def without_power(group):
                group.attributes = [item for item in group.attributes if item[0] not in POWER_ATTRIBUTES]
                group.groups = [without_power(child) for child in group.groups if child.kind not in POWER_GROUPS]
                return group

            self.assertEqual(without_power(kit).key(), copy.key(), macro)

    def test_check_catches_changed_delay(self):
        altered = self.folder / "changed_delay.lib"
        text = (self.folder / "fakeram_256x64.lib").read_text()
        self.assertIn('"0.218, 0.218"', text)
        altered.write_text(text.replace('"0.218, 0.218"', '"0.218, 0.250"', 1))
        differences = arc_differences(KIT / "fakeram_256x64.lib", altered)
        self.assertEqual(len(differences), 1, differences)

    def test_check_catches_changed_related_pin(self):
        altered = self.folder / "changed_pin.lib"
        text = (self.folder / "fakeram_256x128.lib").read_text()
        altered.write_text(text.replace("related_pin : clk;", "related_pin : ce_in;", 1))
        self.assertNotEqual(arc_differences(KIT / "fakeram_256x128.lib", altered), [])

    def test_check_catches_lost_arc(self):
        altered = self.folder / "lost_arc.lib"
        text = (self.folder / "fakeram_256x128.lib").read_text()
        start = text.index("timing_type : hold_rising")
        start = text.rindex("timing()", 0, start)
        depth = 0
        for position in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                end = position + 1
                break
        altered.write_text(text[:start] + text[end:])
        self.assertTrue(any(line.startswith("missing arc") for line in
                            arc_differences(KIT / "fakeram_256x128.lib", altered)))

    def test_check_catches_power_left(self):
        altered = self.folder / "power_left.lib"
        text = (self.folder / "fakeram_256x64.lib").read_text()
        altered.write_text(text.replace("    area :", "    cell_leakage_power : 1.0;\n    area :", 1))
        self.assertEqual(len(power_left(parse_liberty(altered.read_text()))), 1)


if __name__ == "__main__":
    runner = unittest.TextTestRunner(verbosity=2, stream=sys.stdout)
    result = runner.run(unittest.defaultTestLoader.loadTestsFromTestCase(SramViews))
    failed = len(result.failures) + len(result.errors) + len(result.skipped)
    if result.testsRun == 0 and failed == 0:
        failed = 1
    passed = max(result.testsRun - failed, 0)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
