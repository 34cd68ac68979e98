#!/usr/bin/env python3
# Spare cells and unloaded cells of a routed DEF

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_g(\d{2,})_([a-z0-9]+)_(\d+)$")
SCAN_OUT_GATE = re.compile(r"(^|[./])scan_out_?\d+_gate$")
AXI_CLOCK_ROOT = ("u_axi_clock_mux.u_mux", "Y")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", re.MULTILINE | re.DOTALL)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", re.MULTILINE | re.DOTALL)
SHOWN = 50
MAP_STATES = ("used", "reclaimed")
UNLISTED = ", a used spare that the map does not list"


class DefError(Exception):
    pass


class MapError(DefError):
    pass


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms" / "asap7" / "lef"
    names = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in "L R SL".split()]
    names += ["fakeram_256x128.lef", "fakeram_256x64.lef"]
    return [str(folder / name) for name in names]


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise DefError(f"LEF {path} is missing")
        text = Path(path).read_text()
        found = 0
        for macro, body in LEF_MACRO.findall(text):
            pins = {}
            for pin, pin_body in LEF_PIN.findall(body):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                if not direction:
                    raise DefError(f"pin {macro}/{pin} has no direction in {path}")
                pins[pin] = (direction.group(1), use.group(1) if use else "SIGNAL")
            masters[macro] = pins
            found += 1
        if not found:
            raise DefError(f"no MACRO read from {path}")
    return masters


# Split DEF sections into statements
def section_lines(lines, keyword):
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if start is None and words[0] == keyword:
            start = index
            declared = int(words[1])
        elif start is not None and words[:2] == ["END", keyword]:
            return declared, lines[start + 1:index]
    raise DefError(f"no {keyword} section")


def statements(lines, keyword, head_only=False):
    """Each statement of a section as text; with head_only, only the part before its first '+'."""
    current = None
    in_head = False
    for line in lines:
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise DefError(f"cannot read '{stripped[:80]}' in {keyword}")
            current = []
            in_head = True
        if in_head:
            text = stripped
            if head_only:
                plus = re.search(r"(^|\s)\+(\s|$)", " " + stripped)
                if plus:
                    text = (" " + stripped)[:plus.start() + 1]
                    in_head = False
            current.append(text)
        if stripped.endswith(";"):
            yield " ".join(current).rstrip(" ;")
            current = None
    if current is not None:
        raise DefError(f"unterminated statement in {keyword}")


def connections(head, net):
    tokens = head.split()[2:]
    pairs = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            raise DefError(f"cannot read the connections of net {net}")
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise DefError(f"unclosed connection in net {net}")
        if close - index < 3:
            raise DefError(f"short connection in net {net}")
        pairs.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    return pairs


def read_def(path):
    if not Path(path).is_file():
        raise DefError(f"DEF {path} is missing")
    lines = Path(path).read_text().splitlines()
    units = None
    for line in lines[:200]:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = int(match.group(1))
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS line")
    design = {"units": units, "components": {}, "ports": {}, "nets": {}, "pin_net": {}}

    # Read the cells and their placement
    declared, body = section_lines(lines, "COMPONENTS")
    for statement in statements(body, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3:
            raise DefError(f"cannot read component '{statement[:80]}'")
        placement = PLACEMENT.search(statement)
        where = (int(placement.group(2)), int(placement.group(3)), placement.group(4)) if placement else None
        design["components"][words[1]] = (words[2], where)
    if len(design["components"]) != declared:
        raise DefError(f"COMPONENTS declares {declared} cells, {len(design['components'])} read")

    # Read the ports and their directions
    declared, body = section_lines(lines, "PINS")
    count = 0
    for statement in statements(body, "PINS"):
        count += 1
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        if not direction:
            raise DefError(f"port {statement.split()[1]} has no direction")
        design["ports"][statement.split()[1]] = direction.group(1)
    if count != declared:
        raise DefError(f"PINS declares {declared} ports, {count} read")

    # Read the connections of the signal nets
    declared, body = section_lines(lines, "NETS")
    for head in statements(body, "NETS", head_only=True):
        net = head.split()[1]
        pairs = connections(head, net)
        design["nets"][net] = pairs
        for pair in pairs:
            design["pin_net"][pair] = net
    if len(design["nets"]) != declared:
        raise DefError(f"NETS declares {declared} nets, {len(design['nets'])} read")
    return design


def read_map(path):
    """Used and reclaimed cells of a metal ECO, each with its master, group and the net of every pin listed."""
    if not Path(path).is_file():
        raise MapError(f"map {path} is missing")
    cells = {}
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if len(words) != 6 or words[0] not in MAP_STATES or not words[3].isdigit():
            problems.append(f"{where}: cannot read '{line.strip()[:80]}'")
            continue
        state, name, master, group, pin, net = words
        entry = cells.setdefault(name, {"state": state, "master": master, "group": group, "pins": {}, "line": number})
        if (entry["state"], entry["master"], int(entry["group"])) != (state, master, int(group)):
            problems.append(f"{where}: {name} listed as {state} {master} {group}, "
                            f"line {entry['line']} as {entry['state']} {entry['master']} {entry['group']}")
        elif pin in entry["pins"]:
            problems.append(f"{where}: {name} {pin} listed twice")
        else:
            entry["pins"][pin] = None if net == "-" else net
    if problems:
        raise MapError(f"{len(problems)} map line{'s' * (len(problems) != 1)} cannot be read: "
                       + "; ".join(problems[:5]))
    return cells


def spare_of(name):
    match = SPARE.match(name)
    return (match.group(1), match.group(2)) if match else None


def pin_direction(design, masters, instance, pin):
    if instance == "PIN":
        # A top-level input drives its net, an output loads it
        direction = design["ports"].get(pin)
        if direction is None:
            raise DefError(f"port {pin} is not in PINS")
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
    if instance not in design["components"]:
        raise DefError(f"net pin {instance}/{pin} names no component")
    master = design["components"][instance][0]
    if pin not in masters[master]:
        raise DefError(f"{master} has no pin {pin} ({instance})")
    direction, use = masters[master][pin]
    return None if use in ("POWER", "GROUND") else direction


def drivers(design, masters, net):
    return [pair for pair in design["nets"].get(net, [])
            if pin_direction(design, masters, *pair) in ("OUTPUT", "INOUT")]


def loads(design, masters, net):
    return [pair for pair in design["nets"].get(net, [])
            if pin_direction(design, masters, *pair) in ("INPUT", "INOUT")]


def signal_pins(masters, master, direction):
    return sorted(pin for pin, (pin_dir, use) in masters[master].items()
                  if pin_dir == direction and use not in ("POWER", "GROUND"))


def cell_class(masters, master):
    pins = masters[master]
    if master.startswith("TIELO") or master.startswith("TIEHI"):
        return "tie"
    if {"CLK", "SE", "SI"} <= set(pins):
        return "flop"
    return "gate"


def kind_class(kind):
    if kind in ("tielo", "tiehi"):
        return "tie"
    return "flop" if kind.endswith("flop") else "gate"


def trace_root(design, masters, net, clock_gates):
    """Follow a net's driver up through buffers, inverters and, for clocks, clock gates."""
    inverters = 0
    for _ in range(200):
        found = drivers(design, masters, net)
        if len(found) != 1:
            return f"net {net} with {len(found)} drivers", inverters
        instance, pin = found[0]
        if instance == "PIN":
            return f"port {pin}", inverters
        if (instance, pin) == AXI_CLOCK_ROOT:
            return f"{instance}/{pin}", inverters
        master = design["components"][instance][0]
        inputs = signal_pins(masters, master, "INPUT")
        outputs = signal_pins(masters, master, "OUTPUT")
        if clock_gates and "CLK" in inputs and outputs == ["GCLK"]:
            source = "CLK"
        elif len(inputs) == 1 and len(outputs) == 1:
            source = inputs[0]
            if master.startswith("INV") or master.startswith("CKINV"):
                inverters += 1
        else:
            return f"{instance}/{pin} ({master})", inverters
        net = design["pin_net"].get((instance, source))
        if net is None:
            return f"{instance}/{source} unconnected", inverters
    return "a loop", inverters


def describe(pairs):
    names = [pair[1] if pair[0] == "PIN" else f"{pair[0]}/{pair[1]}" for pair in pairs]
    return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")


def tie_group(design, masters, net):
    """Group of the spare tie cell that alone drives a net, or None."""
    if net is None:
        return None
    found = drivers(design, masters, net)
    if len(found) != 1 or found[0][0] == "PIN":
        return None
    spare = spare_of(found[0][0])
    master = design["components"][found[0][0]][0]
    return spare[0] if spare and cell_class(masters, master) == "tie" else None


def tied_input(design, masters, pair, group, listed=None):
    """Whether a pin on a tie net is an input that its group may tie, or one that the map puts there."""
    if listed and pair in listed:
        return True
    spare = spare_of(pair[0]) if pair[0] != "PIN" else None
    if spare is None or spare[0] != group or pin_direction(design, masters, *pair) != "INPUT":
        return False
    what = cell_class(masters, design["components"][pair[0]][0])
    return what == "gate" or (what == "flop" and pair[1] == "D")


def is_scan_flop(design, masters, instance):
    return instance != "PIN" and cell_class(masters, design["components"][instance][0]) == "flop"


def scan_link_end(design, masters, others):
    """Whether a scan output reaches one scan input or chain end, through buffers, hold cells and inverters alone."""
    for _ in range(50):
        if len(others) != 1 or others[0][0] == "PIN":
            return False
        instance, pin = others[0]
        if pin == "SI" and is_scan_flop(design, masters, instance):
            return True
        if pin == "A" and SCAN_OUT_GATE.search(instance):
            return True
        master = design["components"][instance][0]
        if spare_of(instance) or not re.match(r"^(BUF|HB|INV|CKINV)", master):
            return False
        outputs = signal_pins(masters, master, "OUTPUT")
        net = design["pin_net"].get((instance, outputs[0])) if len(outputs) == 1 else None
        others = [pair for pair in design["nets"].get(net, []) if pair != (instance, outputs[0])]
    return False


def check_spare(design, masters, name, group, kind, violations, eco_map=None):
    """Hold a spare to the rules of a free spare. With a map, an unlisted spare that is wired in is named as used."""
    master = design["components"][name][0]
    what = cell_class(masters, master)
    if what != kind_class(kind) or (what == "tie" and not master.startswith(kind.upper())):
        violations.append(("name", f"{name} ({master}): spare kind {kind} on a {what} cell"))
    if eco_map and name in eco_map["cells"]:
        return
    unlisted = UNLISTED if eco_map else ""

    # Check what each output drives
    for pin in signal_pins(masters, master, "OUTPUT"):
        net = design["pin_net"].get((name, pin))
        others = [pair for pair in design["nets"].get(net, []) if pair != (name, pin)]
        if what == "gate" and others:
            violations.append(("output", f"{name} {pin}: spare output drives {describe(others)}{unlisted}"))
        elif what == "tie":
            listed = eco_map["tied"].get(net) if eco_map else None
            wrong = [pair for pair in others if not tied_input(design, masters, pair, group, listed)]
            if wrong:
                violations.append(("output", f"{name} {pin}: spare output drives {describe(wrong)}, "
                                             f"not inputs of group {group}{unlisted}"))
        elif what == "flop":
            scan_link = scan_link_end(design, masters, others)
            if not others:
                violations.append(("output", f"{name} {pin}: spare output is in no scan chain"))
            elif not scan_link:
                violations.append(("output", f"{name} {pin}: spare output drives {describe(others)}, "
                                             f"not one scan input{unlisted}"))
    if what == "tie":
        return

    # Check where each input comes from
    for pin in signal_pins(masters, master, "INPUT"):
        net = design["pin_net"].get((name, pin))
        if what == "gate" or pin == "D":
            if tie_group(design, masters, net) != group:
                source = describe(drivers(design, masters, net)) if net else ""
                used = unlisted if net and tie_group(design, masters, net) is None else ""
                violations.append(("input", f"{name} {pin}: spare input not tied by group {group}{used} "
                                            f"(driven by {source or 'nothing'})"))
        elif pin == "CLK":
            root, _ = trace_root(design, masters, net, True) if net else ("nothing", 0)
            if root not in ("port clk", "/".join(AXI_CLOCK_ROOT)):
                violations.append(("input", f"{name} CLK: spare clock not on a clock tree (from {root})"))
        elif pin == "SE":
            root, inverters = trace_root(design, masters, net, False) if net else ("nothing", 0)
            if root != "port scan_en" or inverters % 2:
                violations.append(("input", f"{name} SE: spare scan enable not on the scan_en tree "
                                            f"(from {root}, {inverters} inverters)"))
        elif pin == "SI":
            root, _ = trace_root(design, masters, net, False) if net else ("nothing", 0)
            chain = re.match(r"^(\S+)/QN \(", root)
            if not (re.match(r"^port scan_in\[\d+\]$", root)
                    or (chain and is_scan_flop(design, masters, chain.group(1)))):
                violations.append(("input", f"{name} SI: spare scan input not on a scan chain (from {root})"))
        else:
            violations.append(("input", f"{name} {pin}: spare flop input of no known use"))


def check_map(design, masters, cells, violations):
    """Hold each cell of the map to its listed connections, and a reclaimed one to tied inputs and unloaded outputs."""
    for name, entry in sorted(cells.items()):
        state = entry["state"]
        if name not in design["components"]:
            violations.append(("map", f"{name}: the map lists a {state} cell that the DEF does not have"))
            continue
        master = design["components"][name][0]
        if entry["master"] != master:
            violations.append(("map", f"{name}: the map lists {entry['master']}, the DEF places {master}"))
            continue
        spare = spare_of(name)
        label = "used spare" if state == "used" else "reclaimed cell"
        if state == "used" and not spare:
            violations.append(("map", f"{name} ({master}): the map lists it as used, but it is no spare"))
        elif state == "used" and int(spare[0]) != int(entry["group"]):
            violations.append(("map", f"{name}: the map lists group {entry['group']}, the name gives {spare[0]}"))
        elif state == "reclaimed" and spare:
            violations.append(("map", f"{name}: the map lists a spare as reclaimed"))

        # Compare every signal pin with its map line
        pins = sorted(pin for pin, (_, use) in masters[master].items() if use not in ("POWER", "GROUND"))
        for pin in sorted(set(entry["pins"]) - set(pins)):
            violations.append(("map", f"{name} {pin}: the map lists a pin that {master} does not have"))
        for pin in pins:
            actual = design["pin_net"].get((name, pin))
            if pin not in entry["pins"]:
                violations.append(("map", f"{name} {pin}: the map has no line for this pin (on net {actual or '-'})"))
            elif entry["pins"][pin] != actual:
                violations.append(("map", f"{name} {pin}: {label} pin on net {actual or '-'}, "
                                          f"the map lists {entry['pins'][pin] or '-'}"))
        if state == "used":
            continue

        # Tie the inputs of a reclaimed cell and leave its outputs unloaded
        group = entry["group"]
        for pin in signal_pins(masters, master, "INPUT"):
            net = design["pin_net"].get((name, pin))
            tied = tie_group(design, masters, net)
            if tied is None or int(tied) != int(group):
                source = describe(drivers(design, masters, net)) if net else ""
                violations.append(("map", f"{name} {pin}: reclaimed cell input not tied by group {group} "
                                          f"(driven by {source or 'nothing'})"))
        for pin in signal_pins(masters, master, "OUTPUT"):
            net = design["pin_net"].get((name, pin))
            sinks = [pair for pair in loads(design, masters, net) if pair[0] != name] if net else []
            if sinks:
                violations.append(("map", f"{name} {pin}: reclaimed cell output drives {describe(sinks)}"))


def unloaded(design, masters, name):
    master = design["components"][name][0]
    outputs = signal_pins(masters, master, "OUTPUT")
    if not outputs:
        return False
    for pin in outputs:
        net = design["pin_net"].get((name, pin))
        for pair in design["nets"].get(net, []):
            if pair[0] != name and pin_direction(design, masters, *pair) in ("INPUT", "INOUT"):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description="check the spare cells of a routed DEF and the loads of every other cell")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", default=None, help="cell LEFs, the kit's standard cells and SRAMs by default")
    parser.add_argument("--expect-spares", action="store_true", help="fail when the DEF has no spare cells")
    parser.add_argument("--violations", help="write every violation here, one a line")
    parser.add_argument("--map", help="map of the spares that a metal ECO used and the cells that it reclaimed")
    arguments = parser.parse_args()

    lefs = arguments.lef or default_lefs()
    try:
        print(f"spare_check: reading {len(lefs)} LEFs")
        masters = read_lefs(lefs)
        print(f"spare_check: reading {arguments.def_file}")
        design = read_def(arguments.def_file)
        unknown = sorted({master for master, _ in design["components"].values() if master not in masters})
        if unknown:
            raise DefError(f"{len(unknown)} masters are in no LEF: {', '.join(unknown[:5])}")
        print(f"spare_check: {len(design['components'])} cells, {len(design['nets'])} nets, "
              f"{len(design['ports'])} ports")
        eco_map = None
        if arguments.map:
            print(f"spare_check: reading {arguments.map}")
            cells = read_map(arguments.map)
            tied = defaultdict(set)
            for name, entry in cells.items():
                for pin, net in entry["pins"].items():
                    tied[net].add((name, pin))
            eco_map = {"cells": cells, "tied": tied}
            states = Counter(entry["state"] for entry in cells.values())
            print(f"spare_check: the map lists {states['used']} used spares and {states['reclaimed']} reclaimed cells")

        # Count the spares by group and kind
        spares = {}
        violations = []
        for name in design["components"]:
            spare = spare_of(name)
            if spare:
                spares[name] = spare
            elif name.startswith("spare"):
                violations.append(("name", f"{name} ({design['components'][name][0]}): "
                                           "spare name not of the form spare_g<NN>_<kind>_<k>"))
        groups = defaultdict(Counter)
        for name, (group, kind) in spares.items():
            groups[group][kind] += 1
        kinds = Counter(kind for _, kind in spares.values())
        print(f"spare_check: {len(spares)} spare cells in {len(groups)} groups"
              + (": " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) if spares else ""))
        for group in sorted(groups, key=int):
            print(f"spare_check:   group {group}: "
                  + ", ".join(f"{kind} {count}" for kind, count in sorted(groups[group].items())))

        reclaimed = set()
        if eco_map:
            print("spare_check: checking the map's cells against the DEF")
            check_map(design, masters, eco_map["cells"], violations)
            reclaimed = {name for name, entry in eco_map["cells"].items() if entry["state"] == "reclaimed"}

        print("spare_check: checking the spare cells")
        for name in sorted(spares):
            check_spare(design, masters, name, *spares[name], violations, eco_map)

        print("spare_check: checking the loads of the other cells")
        without_load = Counter()
        for name, (master, _) in sorted(design["components"].items()):
            if name not in spares and name not in reclaimed and unloaded(design, masters, name):
                without_load[master] += 1
                violations.append(("load", f"{name} ({master}): no output drives a load"))
    except DefError as error:
        print(f"spare_check: {error}")
        print(f"Spare check: FAIL, {'the map' if isinstance(error, MapError) else 'the design'} could not be read")
        return 1

    if without_load:
        print(f"spare_check: cells that are not spares and drive no load, {sum(without_load.values())}: "
              + ", ".join(f"{master} {count}" for master, count in without_load.most_common()))
    if arguments.violations:
        Path(arguments.violations).write_text("".join(f"{text}\n" for _, text in violations))
    for _, text in violations[:SHOWN]:
        print(f"  {text}")
    if len(violations) > SHOWN:
        print(f"  ... and {len(violations) - SHOWN} more")

    counts = Counter(kind for kind, _ in violations)
    failures = []
    if arguments.expect_spares and not spares:
        failures.append("no spare cells in the DEF")
    if violations:
        against_map = f", {counts['map']} against the map" if eco_map else ""
        failures.append(f"{len(violations)} violation{'s' * (len(violations) != 1)} "
                        f"({counts['output']} at spare outputs, {counts['input']} at spare inputs, "
                        f"{counts['name']} in spare names, {counts['load']} cells without a load{against_map})")
    if failures:
        print("Spare check: FAIL, " + " and ".join(failures))
        return 1
    by_map = ""
    if eco_map:
        used = sum(1 for entry in eco_map["cells"].values() if entry["state"] == "used")
        by_map = f", {used} used and {len(reclaimed)} reclaimed by the map"
    print(f"Spare check: PASS, {len(spares)} spare cells in {len(groups)} groups{by_map}, "
          f"every other cell with an output drives a load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
