#!/usr/bin/env python3
# Altered copies of a DEF that the spare check must fail

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_check as check

CASES = ("spare-output-loaded", "spare-input-untied", "buffer-unloaded")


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


def spare_gates(design, masters):
    return [name for name in sorted(design["components"])
            if check.spare_of(name) and check.cell_class(masters, design["components"][name][0]) == "gate"]


def alter(case, design, masters, lines, spans):
    """Change the lines for one case and give the violation that the check must report."""
    if case == "spare-output-loaded":
        for name in spare_gates(design, masters):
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
        for name in spare_gates(design, masters):
            for pin in check.signal_pins(masters, design["components"][name][0], "INPUT"):
                old = design["pin_net"].get((name, pin))
                if old and check.tie_group(design, masters, old):
                    target = loaded_net(design, masters)
                    disconnect(lines, spans, old, name, pin)
                    connect(lines, spans, target, name, pin)
                    return f"{name} {pin}: spare input not tied", f"moved {name} {pin} from net {old} to net {target}"
        raise check.DefError("no tied spare gate input")

    for name, (master, _) in sorted(design["components"].items()):
        if check.spare_of(name) or not master.startswith("BUF"):
            continue
        net = design["pin_net"].get((name, "Y"))
        sinks = data_loads(design, masters, net) if net else None
        if sinks:
            for pair in sinks:
                disconnect(lines, spans, net, *pair)
            return f"{name} ({master}): no output drives a load", f"took the {len(sinks)} loads off net {net} of {name}"
    raise check.DefError("no buffer with loads to take off")


def main():
    parser = argparse.ArgumentParser(description="write altered copies of a DEF that the spare check must fail")
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--lef", nargs="+", default=None)
    parser.add_argument("--case", nargs="+", choices=CASES, default=list(CASES))
    arguments = parser.parse_args()

    try:
        print(f"spare_check_bad: reading {arguments.def_file}")
        masters = check.read_lefs(arguments.lef or check.default_lefs())
        design = check.read_def(arguments.def_file)
        text = Path(arguments.def_file).read_text().splitlines(keepends=True)
        spans = net_spans(text)
        out_dir = Path(arguments.out_dir)
        out_dir.mkdir(parents=True, exist_ok=True)
        for case in arguments.case:
            lines = list(text)
            expected, change = alter(case, design, masters, lines, spans)
            (out_dir / f"{case}.def").write_text("".join(lines))
            (out_dir / f"{case}.expected").write_text(expected + "\n")
            print(f"spare_check_bad: {case}: {change}")
    except check.DefError as error:
        print(f"spare_check_bad: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
