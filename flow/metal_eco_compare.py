#!/usr/bin/env python3
# Wiring of two routed DEFs compared net by net and layer by layer

import argparse
import re
import sys
from collections import Counter

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def fail(message):
    print(f"Metal ECO compare: FAIL, {message}")
    sys.exit(1)


def read_sections(path):
    """Lines of a DEF, and the first and last line of each section"""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    sections = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+(\d+)\s*;", line)
        if match:
            sections[match.group(1)] = [index, None, int(match.group(2))]
        match = re.match(r"^END\s+(COMPONENTS|PINS|NETS|SPECIALNETS)\b", line)
        if match and match.group(1) in sections:
            sections[match.group(1)][1] = index
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections or sections[name][1] is None:
            fail(f"{path} has no whole {name} section")
    return lines, sections


def statements(lines, section):
    """The statements of a section in order, as (name, lines)"""
    start, end, declared = section
    found = []
    for line in lines[start + 1:end]:
        if re.match(r"^\s*- ", line):
            found.append([line.split()[1], [line]])
        elif found:
            found[-1][1].append(line)
        elif line.strip():
            fail(f"line outside a statement: {line[:80]}")
    if len(found) != declared:
        fail(f"section declares {declared} statements, {len(found)} read")
    for name, body in found:
        if not body[-1].rstrip().endswith(";"):
            fail(f"statement of {name} does not end with ;")
    return found


# Wire pieces and vias of a net's routing, by layer
def wiring(body):
    text = " ".join(body)
    routing = re.split(r"\+\s+ROUTED\b", text, maxsplit=1)
    pieces = Counter()
    if len(routing) < 2:
        return pieces
    paths = re.split(r"\bNEW\b", routing[1].split(";")[0])
    for path in paths:
        path = re.sub(r"\+\s+\w+.*$", "", path.strip())
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        if layer not in LAYER_ORDER:
            fail(f"unknown layer {layer} in '{path[:80]}'")
        points = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                coordinates = words[index + 1:close]
                if len(coordinates) < 2:
                    fail(f"cannot read point in '{path[:80]}'")
                x, y = coordinates[0], coordinates[1]
                if points:
                    x = points[-1][0] if x == "*" else x
                    y = points[-1][1] if y == "*" else y
                points.append((x, y))
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index + 2)
                pieces[(layer, "rect", points[-1] if points else None, tuple(words[index + 2:close]))] += 1
                index = close + 1
            elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                index += 2
            else:
                pieces[(f"via {word}", "via", points[-1] if points else None)] += 1
                index += 1
        for first, second in zip(points, points[1:]):
            pieces[(layer, "wire", tuple(sorted([first, second])))] += 1
    return pieces


def layer_of(piece):
    name = piece[0]
    if name.startswith("via "):
        match = re.search(r"(\d)(\d)", name)
        return f"V{match.group(1)}{match.group(2)}" if match else name
    return name


# Every net of the base and the final DEF: only the listed nets may differ,
# and only on the ECO's layers and the vias up to its top layer
def main():
    parser = argparse.ArgumentParser(description="compare the wiring of two routed DEFs by layer")
    parser.add_argument("base_def")
    parser.add_argument("final_def")
    parser.add_argument("changed_nets")
    parser.add_argument("--layers", default="M2-M4", help="layers on which the ECO may change wiring")
    arguments = parser.parse_args()
    base_lines, base_sections = read_sections(arguments.base_def)
    final_lines, final_sections = read_sections(arguments.final_def)
    try:
        changed = set(open(arguments.changed_nets).read().split())
    except OSError as error:
        fail(f"cannot read {arguments.changed_nets}: {error}")

    # The change adds, moves and removes no cell and no port
    for section in ("COMPONENTS", "PINS"):
        base = statements(base_lines, base_sections[section])
        final = statements(final_lines, final_sections[section])
        if [(name, [line.strip() for line in body]) for name, body in base] != \
           [(name, [line.strip() for line in body]) for name, body in final]:
            fail(f"{section} differ between the base and the final DEF")
    print("metal_eco_compare: COMPONENTS and PINS are those of the base")

    base_nets = {name: body for name, body in statements(base_lines, base_sections["NETS"])}
    final_nets = {name: body for name, body in statements(final_lines, final_sections["NETS"])}
    differing = []
    by_layer = {}
    for name in sorted(set(base_nets) | set(final_nets)):
        before = wiring(base_nets.get(name, []))
        after = wiring(final_nets.get(name, []))
        pins_before = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", base_nets.get(name, [""])[0])
        pins_after = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", final_nets.get(name, [""])[0])
        if before == after and pins_before == pins_after and (name in base_nets) == (name in final_nets):
            continue
        differing.append(name)
        for label, pieces in (("removed", before - after), ("added", after - before)):
            for piece, count in pieces.items():
                by_layer.setdefault((layer_of(piece), piece[1]), Counter())[label] += count
    print(f"metal_eco_compare: {len(base_nets)} nets in the base, {len(final_nets)} in the final DEF, "
          f"{len(differing)} with other wiring or pins")
    print("metal_eco_compare: wire pieces and vias that changed, by layer")
    for (layer, kind), counts in sorted(by_layer.items()):
        print(f"{layer:4s} {kind:5s} removed {counts['removed']:4d} added {counts['added']:4d}")

    # Wires on the ECO's layers, vias from the layer below them to the top one
    low, high = arguments.layers.split("-")
    allowed = LAYER_ORDER[LAYER_ORDER.index(low):LAYER_ORDER.index(high) + 1]
    reach = LAYER_ORDER[LAYER_ORDER.index(low) - 1:LAYER_ORDER.index(high) + 1]
    allowed_vias = {f"V{a[1]}{b[1]}" for a, b in zip(reach, reach[1:])}
    outside = sorted({layer for layer, _ in by_layer if layer not in allowed and layer not in allowed_vias})
    unlisted = [name for name in differing if name not in changed]
    if unlisted:
        fail(f"{len(unlisted)} nets changed that the ECO did not list: {', '.join(unlisted[:5])}")
    if outside:
        fail(f"wiring changed outside {arguments.layers} and its vias: {', '.join(outside)}")
    missing = sorted(changed - set(differing))
    print(f"Metal ECO compare: PASS, {len(differing)} nets changed, all listed by the ECO, "
          f"on {', '.join(sorted({layer for layer, _ in by_layer})) or 'no layer'} only"
          + (f"; listed but unchanged: {', '.join(missing)}" if missing else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
