#!/usr/bin/env python3
# Altered copies of a DEF that the spare check must fail

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_check as check

CASES = ("spare-output-loaded", "spare-input-untied", "buffer-unloaded")
MAP_CASES = ("used-spare-unlisted", "used-flop-unlisted", "used-spare-miswired", "reclaimed-loaded", "reclaimed-untied")


def net_spans(lines):
    """First and last line of each statement in NETS, by net name."""
    spans = {}
    start = None
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if not inside:
            inside = words[:1] == ["NETS"]
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if start is None and words[:1] == ["-"]:
            start = index
            name = words[1]
        if start is not None and line.rstrip().endswith(";"):
            spans[name] = (start, index)
            start = None
    return spans


def disconnect(lines, spans, net, instance, pin):
    first, last = spans[net]
    pattern = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s*")
    for index in range(first, last + 1):
        if pattern.search(lines[index]):
            lines[index] = pattern.sub("", lines[index], count=1)
            return
    raise check.DefError(f"{instance} {pin} not found on net {net}")


def connect(lines, spans, net, instance, pin):
    first, _ = spans[net]
    head = re.compile(r"^(\s*-\s+" + re.escape(net) + r"\s)")
    if not head.match(lines[first]):
        raise check.DefError(f"cannot find the start of net {net}")
    lines[first] = head.sub(lambda match: f"{match.group(1)}( {instance} {pin} ) ", lines[first], count=1)


def data_loads(design, masters, net):
    """Loads of a net that feeds a flip-flop's D pin and no port or spare, else None."""
    sinks = check.loads(design, masters, net)
    if (all(pair[0] != "PIN" and not check.spare_of(pair[0]) for pair in sinks)
            and any(pair[1] == "D" and check.is_scan_flop(design, masters, pair[0]) for pair in sinks)):
        return sinks
    return None


def loaded_net(design, masters):
    for net in sorted(design["nets"]):
        found = check.drivers(design, masters, net)
        if (len(found) == 1 and found[0][0] != "PIN" and not check.spare_of(found[0][0])
                and data_loads(design, masters, net)):
            return net
    raise check.DefError("no loaded net to join")


def spare_gates(design, masters, listed=()):
    """Spare gates that the map does not list."""
    return [name for name in sorted(design["components"])
            if check.spare_of(name) and name not in listed
            and check.cell_class(masters, design["components"][name][0]) == "gate"]


def loaded_buffer(design, masters):
    """First buffer that is no spare and feeds a flip-flop's D pin, with its output net and loads."""
    for name, (master, _) in sorted(design["components"].items()):
        if check.spare_of(name) or not master.startswith("BUF"):
            continue
        net = design["pin_net"].get((name, "Y"))
        sinks = data_loads(design, masters, net) if net else None
        if sinks:
            return name, master, net, sinks
    raise check.DefError("no buffer with loads")


def nearest_tie_low(design, masters, name):
    """Group and net of the spare tie-low cell nearest to a cell."""
    x, y, _ = design["components"][name][1]
    found = []
    for spare, (master, where) in design["components"].items():
        if check.spare_of(spare) and master.startswith("TIELO") and where:
            net = design["pin_net"].get((spare, check.signal_pins(masters, master, "OUTPUT")[0]))
            if net and check.tie_group(design, masters, net):
                found.append((abs(where[0] - x) + abs(where[1] - y), check.spare_of(spare)[0], net))
    if not found:
        raise check.DefError("no spare tie-low net")
    _, group, net = min(found)
    return group, net


def map_cells(eco_map, design, state):
    return [name for name in sorted(eco_map) if eco_map[name]["state"] == state and name in design["components"]
            and eco_map[name]["master"] == design["components"][name][0]]


def relist(map_lines, name, pin, net):
    """Give a pin of the map another net."""
    for index, line in enumerate(map_lines):
        words = line.split()
        if len(words) == 6 and words[1] == name and words[4] == pin:
            map_lines[index] = re.sub(r"\S+(\s*)$", lambda match: net + match.group(1), line)
            return
    raise check.DefError(f"no map line for {name} {pin}")


def reclaim_buffer(design, masters, map_lines):
    """List a loaded buffer in the map as reclaimed, with its input on the nearest tie-low net."""
    name, master, net, sinks = loaded_buffer(design, masters)
    group, tie_net = nearest_tie_low(design, masters, name)
    map_lines.append(f"reclaimed {name} {master} {group} A {tie_net}\n")
    map_lines.append(f"reclaimed {name} {master} {group} Y {net}\n")
    return name, group, design["pin_net"].get((name, "A")), tie_net, net, sinks


def alter_map_case(case, design, masters, lines, spans, eco_map, map_lines):
    """Change the lines of the DEF or the map for a case that needs the map."""
    if case == "used-spare-unlisted":
        used_groups = [check.spare_of(name)[0] for name in map_cells(eco_map, design, "used") if check.spare_of(name)]
        free = spare_gates(design, masters, eco_map)
        free.sort(key=lambda name: check.spare_of(name)[0] not in used_groups[:1])
        for name in free:
            for pin in check.signal_pins(masters, design["components"][name][0], "INPUT"):
                old = design["pin_net"].get((name, pin))
                group = check.spare_of(name)[0]
                if old and check.tie_group(design, masters, old) == group:
                    target = loaded_net(design, masters)
                    disconnect(lines, spans, old, name, pin)
                    connect(lines, spans, target, name, pin)
                    return (f"{name} {pin}: spare input not tied by group {group}{check.UNLISTED}",
                            f"moved {name} {pin} from net {old} to net {target}, the map unchanged")
        raise check.DefError("no tied input of a free spare gate")

    if case == "used-flop-unlisted":
        # Drop a used spare flip-flop from the map, or with none wire a free
        # one's D input to a loaded net and leave the map as it is
        flops = [name for name in map_cells(eco_map, design, "used")
                 if check.spare_of(name) and check.cell_class(masters, design["components"][name][0]) == "flop"]
        if flops:
            name = flops[0]
            group = check.spare_of(name)[0]
            map_lines[:] = [line for line in map_lines
                            if not (len(line.split()) == 6 and line.split()[1] == name)]
            return (f"{name} D: spare input not tied by group {group}{check.UNLISTED}",
                    f"dropped the used spare flip-flop {name} from the map, the DEF unchanged")
        for name in sorted(design["components"]):
            spare = check.spare_of(name)
            if not spare or name in eco_map or \
                    check.cell_class(masters, design["components"][name][0]) != "flop":
                continue
            old = design["pin_net"].get((name, "D"))
            if old and check.tie_group(design, masters, old) == spare[0]:
                target = loaded_net(design, masters)
                disconnect(lines, spans, old, name, "D")
                connect(lines, spans, target, name, "D")
                return (f"{name} D: spare input not tied by group {spare[0]}{check.UNLISTED}",
                        f"moved {name} D from net {old} to net {target}, the map unchanged")
        raise check.DefError("no used spare flip-flop in the map and no tied free one")

    if case == "used-spare-miswired":
        for name in map_cells(eco_map, design, "used"):
            for pin in check.signal_pins(masters, design["components"][name][0], "INPUT"):
                actual = design["pin_net"].get((name, pin))
                if actual and eco_map[name]["pins"].get(pin) == actual:
                    target = loaded_net(design, masters)
                    relist(map_lines, name, pin, target)
                    return (f"{name} {pin}: used spare pin on net {actual}, the map lists {target}",
                            f"listed {name} {pin} on net {target} in the map, the DEF unchanged")
        raise check.DefError("the map lists no used spare with an input as the DEF connects it")

    # Move a reclaimed cell's first pin of a direction onto a loaded net, in
    # the DEF and the map
    def move_reclaimed(name, direction):
        pin = check.signal_pins(masters, design["components"][name][0], direction)[0]
        target = loaded_net(design, masters)
        old = design["pin_net"].get((name, pin))
        if old:
            disconnect(lines, spans, old, name, pin)
        connect(lines, spans, target, name, pin)
        relist(map_lines, name, pin, target)
        return pin, old, target

    reclaimed = map_cells(eco_map, design, "reclaimed")
    if case == "reclaimed-loaded":
        if reclaimed:
            name = reclaimed[0]
            pin, _, target = move_reclaimed(name, "OUTPUT")
            return (f"{name} {pin}: reclaimed cell output drives",
                    f"joined the output {pin} of reclaimed {name} to net {target}")

        # The map reclaims nothing, so a loaded buffer is listed as reclaimed
        name, group, old, tie_net, net, _ = reclaim_buffer(design, masters, map_lines)
        disconnect(lines, spans, old, name, "A")
        connect(lines, spans, tie_net, name, "A")
        return (f"{name} Y: reclaimed cell output drives",
                f"tied {name} A to net {tie_net} and listed it as reclaimed, its loads left on net {net}")

    if reclaimed:
        name = reclaimed[0]
        pin, old, target = move_reclaimed(name, "INPUT")
        return (f"{name} {pin}: reclaimed cell input not tied by group {eco_map[name]['group']}",
                f"moved {pin} of reclaimed {name} from net {old} to net {target}")

    # The map reclaims nothing, so a buffer loses its loads and is listed with its input tied
    name, group, old, tie_net, net, sinks = reclaim_buffer(design, masters, map_lines)
    for pair in sinks:
        disconnect(lines, spans, net, *pair)
    return (f"{name} A: reclaimed cell input not tied by group {group}",
            f"took the {len(sinks)} loads off net {net} of {name} and listed it as reclaimed, A left on net {old}")


def alter(case, design, masters, lines, spans, eco_map=None, map_lines=None):
    """Change the lines for one case and give the violation that the check must report."""
    if case in MAP_CASES:
        return alter_map_case(case, design, masters, lines, spans, eco_map, map_lines)
    listed = eco_map or ()

    if case == "spare-output-loaded":
        for name in spare_gates(design, masters, listed):
            outputs = check.signal_pins(masters, design["components"][name][0], "OUTPUT")
            if outputs:
                pin = outputs[0]
                target = loaded_net(design, masters)
                old = design["pin_net"].get((name, pin))
                if old:
                    disconnect(lines, spans, old, name, pin)
                connect(lines, spans, target, name, pin)
                return f"{name} {pin}: spare output drives", f"joined {name} {pin} to net {target}"
        raise check.DefError("no spare gate with an output")

    if case == "spare-input-untied":
        for name in spare_gates(design, masters, listed):
            for pin in check.signal_pins(masters, design["components"][name][0], "INPUT"):
                old = design["pin_net"].get((name, pin))
                if old and check.tie_group(design, masters, old):
                    target = loaded_net(design, masters)
                    disconnect(lines, spans, old, name, pin)
                    connect(lines, spans, target, name, pin)
                    return f"{name} {pin}: spare input not tied", f"moved {name} {pin} from net {old} to net {target}"
        raise check.DefError("no tied spare gate input")

    name, master, net, sinks = loaded_buffer(design, masters)
    for pair in sinks:
        disconnect(lines, spans, net, *pair)
    return f"{name} ({master}): no output drives a load", f"took the {len(sinks)} loads off net {net} of {name}"


def main():
    parser = argparse.ArgumentParser(description="write altered copies of a DEF that the spare check must fail")
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--lef", nargs="+", default=None)
    parser.add_argument("--map", help="map of a metal ECO's spares, copied beside each case and altered for some")
    parser.add_argument("--case", nargs="+", choices=CASES + MAP_CASES, default=None,
                        help="the DEF's cases by default, and with --map those of the map too")
    arguments = parser.parse_args()
    cases = arguments.case or list(CASES) + (list(MAP_CASES) if arguments.map else [])

    try:
        print(f"spare_check_bad: reading {arguments.def_file}")
        masters = check.read_lefs(arguments.lef or check.default_lefs())
        design = check.read_def(arguments.def_file)
        text = Path(arguments.def_file).read_text().splitlines(keepends=True)
        spans = net_spans(text)
        eco_map = None
        if arguments.map:
            print(f"spare_check_bad: reading {arguments.map}")
            eco_map = check.read_map(arguments.map)
            map_text = Path(arguments.map).read_text().splitlines(keepends=True)
            if map_text and not map_text[-1].endswith("\n"):
                map_text[-1] += "\n"
        elif set(cases) & set(MAP_CASES):
            raise check.DefError(f"cases {', '.join(sorted(set(cases) & set(MAP_CASES)))} need --map")
        out_dir = Path(arguments.out_dir)
        out_dir.mkdir(parents=True, exist_ok=True)
        for case in cases:
            lines = list(text)
            map_lines = list(map_text) if eco_map is not None else None
            expected, change = alter(case, design, masters, lines, spans, eco_map, map_lines)
            if lines == text:
                shutil.copyfile(arguments.def_file, out_dir / f"{case}.def")
            else:
                (out_dir / f"{case}.def").write_text("".join(lines))
            if map_lines is not None:
                (out_dir / f"{case}.map").write_text("".join(map_lines))
            (out_dir / f"{case}.expected").write_text(expected + "\n")
            print(f"spare_check_bad: {case}: {change}")
    except check.DefError as error:
        print(f"spare_check_bad: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
