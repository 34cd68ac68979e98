#!/usr/bin/env python3
# Spare cells and unloaded cells of a routed DEF

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_g(\d{2,})_([a-z0-9]+)_(\d+)$")
SCAN_OUT_GATE = re.compile(r"(^|[./])scan_out\d+_gate$")
AXI_CLOCK_ROOT = ("u_axi_clock_mux.u_mux", "Y")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", re.MULTILINE | re.DOTALL)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", re.MULTILINE | re.DOTALL)
SHOWN = 50


class DefError(Exception):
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


def tied_input(design, masters, pair, group):
    """Whether a pin on a tie net is an input that its group may tie."""
    spare = spare_of(pair[0]) if pair[0] != "PIN" else None
    if spare is None or spare[0] != group or pin_direction(design, masters, *pair) != "INPUT":
        return False
    what = cell_class(masters, design["components"][pair[0]][0])
    return what == "gate" or (what == "flop" and pair[1] == "D")


def is_scan_flop(design, masters, instance):
    return instance != "PIN" and cell_class(masters, design["components"][instance][0]) == "flop"


def scan_link_end(design, masters, others):
    """Whether a scan output reaches one scan input or chain end, through hold buffers alone."""
    for _ in range(50):
        if len(others) != 1 or others[0][0] == "PIN":
            return False
        instance, pin = others[0]
        if pin == "SI" and is_scan_flop(design, masters, instance):
            return True
        if pin == "A" and SCAN_OUT_GATE.search(instance):
            return True
        master = design["components"][instance][0]
        if spare_of(instance) or not re.match(r"^(BUF|HB)", master):
            return False
        outputs = signal_pins(masters, master, "OUTPUT")
        net = design["pin_net"].get((instance, outputs[0])) if len(outputs) == 1 else None
        others = [pair for pair in design["nets"].get(net, []) if pair != (instance, outputs[0])]
    return False


def check_spare(design, masters, name, group, kind, violations):
    master = design["components"][name][0]
    what = cell_class(masters, master)
    if what != kind_class(kind) or (what == "tie" and not master.startswith(kind.upper())):
        violations.append(("name", f"{name} ({master}): spare kind {kind} on a {what} cell"))

    # Check what each output drives
    for pin in signal_pins(masters, master, "OUTPUT"):
        net = design["pin_net"].get((name, pin))
        others = [pair for pair in design["nets"].get(net, []) if pair != (name, pin)]
        if what == "gate" and others:
            violations.append(("output", f"{name} {pin}: spare output drives {describe(others)}"))
        elif what == "tie":
            wrong = [pair for pair in others if not tied_input(design, masters, pair, group)]
            if wrong:
                violations.append(("output", f"{name} {pin}: spare output drives {describe(wrong)}, "
                                             f"not inputs of group {group}"))
        elif what == "flop":
            scan_link = scan_link_end(design, masters, others)
            if not others:
                violations.append(("output", f"{name} {pin}: spare output is in no scan chain"))
            elif not scan_link:
                violations.append(("output", f"{name} {pin}: spare output drives {describe(others)}, "
                                             "not one scan input"))
    if what == "tie":
        return

    # Check where each input comes from
    for pin in signal_pins(masters, master, "INPUT"):
        net = design["pin_net"].get((name, pin))
        if what == "gate" or pin == "D":
            if tie_group(design, masters, net) != group:
                source = describe(drivers(design, masters, net)) if net else ""
                violations.append(("input", f"{name} {pin}: spare input not tied by group {group} "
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

        print("spare_check: checking the spare cells")
        for name in sorted(spares):
            check_spare(design, masters, name, *spares[name], violations)

        print("spare_check: checking the loads of the other cells")
        without_load = Counter()
        for name, (master, _) in sorted(design["components"].items()):
            if name not in spares and unloaded(design, masters, name):
                without_load[master] += 1
                violations.append(("load", f"{name} ({master}): no output drives a load"))
    except DefError as error:
        print(f"spare_check: {error}")
        print("Spare check: FAIL, the design could not be read")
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
        failures.append(f"{len(violations)} violation{'s' * (len(violations) != 1)} "
                        f"({counts['output']} at spare outputs, {counts['input']} at spare inputs, "
                        f"{counts['name']} in spare names, {counts['load']} cells without a load)")
    if failures:
        print("Spare check: FAIL, " + " and ".join(failures))
        return 1
    print(f"Spare check: PASS, {len(spares)} spare cells in {len(groups)} groups, "
          f"every other cell with an output drives a load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
