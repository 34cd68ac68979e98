#!/usr/bin/env python3
# Picture of the ECO'd layout with the added cells marked

import argparse
import math
import re
import sys
from pathlib import Path

SIZE = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.MULTILINE | re.DOTALL)
VIA = re.compile(r"^VIA\s+(\S+)(.*?)^END\s+\1", re.MULTILINE | re.DOTALL)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
TOKEN = re.compile(r"[()]|[^\s()]+")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Wire colours by the top metal of each layer group
LAYER_GROUPS = [(3, (30, 80, 220)), (4, (10, 150, 60)), (7, (230, 120, 0)), (9, (150, 40, 170))]
VIA_COLOUR = (30, 30, 30)


def fail(message):
    sys.exit(f"eco_picture: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path} ({error})")


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"{path} has no complete {name} section")
    return text[start:end]


def metal(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def layer_colour(layer):
    level = metal(layer)
    for top, colour in LAYER_GROUPS:
        if level is not None and level <= top:
            return colour
    fail(f"no colour for layer {layer}")


def colour_value(text):
    parts = text.split(",")
    if len(parts) != 3 or not all(part.strip().isdigit() and int(part) <= 255 for part in parts):
        raise argparse.ArgumentTypeError(f"'{text}' is not R,G,B with values 0 to 255")
    return tuple(int(part) for part in parts)


def lef_via_metals(text):
    metals = {}
    for name, body in VIA.findall(text):
        found = sorted({metal(layer) for layer in re.findall(r"LAYER\s+(\S+)\s*;", body)} - {None})
        if found:
            metals[name] = found
    return metals


def def_via_metals(text):
    metals = {}
    for line in text.splitlines():
        match = re.match(r"\s*-\s+(\S+)\s+\+", line)
        if match:
            found = sorted({metal(layer) for layer in re.findall(r"\bM\d+\b", line)} - {None})
            if found:
                metals[match.group(1)] = found
    return metals


def net_shapes(tokens, vias):
    """Wires (layer, x0, y0, x1, y1), patches (layer, x0, y0, x1, y1) and vias (x, y) of one net."""
    wires, patches, points = [], [], []
    layer, last, index = None, None, 0

    def number(token, previous):
        if token == "*":
            if previous is None:
                raise ValueError("'*' with no point before it")
            return previous
        return int(token)

    while index < len(tokens):
        token = tokens[index]

        # Start of a wiring statement
        if token == "+" and index + 2 < len(tokens) and tokens[index + 1] in WIRING:
            layer, last = tokens[index + 2], None
            index += 3
        elif token == "+":
            layer = None
            index += 1
        elif layer is None:
            index += 1
        elif token == "NEW":
            layer, last = tokens[index + 1], None
            index += 2
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER" or token in ORIENTS:
            index += 1

        # Points, each a wire from the one before
        elif token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            index += 2 if virtual else 1
            end = tokens.index(")", index)
            values = tokens[index:end]
            if len(values) not in (2, 3):
                raise ValueError(f"point ( {' '.join(values)} )")
            x = number(values[0], last[0] if last else None)
            y = number(values[1], last[1] if last else None)
            if last is not None and not virtual:
                if last[0] != x and last[1] != y:
                    raise ValueError(f"wire ( {last[0]} {last[1]} ) ( {x} {y} ) is neither horizontal nor vertical")
                wires.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = end + 1

        # Patches, relative to the last point
        elif token == "RECT":
            values = tokens[index + 2:index + 6]
            if last is None or len(values) != 4 or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ValueError("RECT with no point or four numbers")
            dx0, dy0, dx1, dy1 = (int(value) for value in values)
            patches.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            index += 7

        # A via at the last point moves the path to its other layer
        else:
            if last is None:
                raise ValueError(f"via {token} with no point")
            points.append(last)
            level = metal(layer)
            if token in vias and level in vias[token]:
                others = [other for other in vias[token] if other != level]
                if others:
                    layer = f"M{others[0]}"
            elif index + 1 < len(tokens) and tokens[index + 1] not in ("NEW", "+", ";"):
                raise ValueError(f"path goes on after via {token}, whose layers are not known")
            index += 1
    return wires, patches, points


def main():
    parser = argparse.ArgumentParser(description="draw the layout's cells, with the added ones marked")
    parser.add_argument("def_file")
    parser.add_argument("added", help="names of the added cells, one a line")
    parser.add_argument("output", help="PPM picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pixels-per-um", type=float, default=4.0)
    parser.add_argument("--nets", help="names of nets whose routed wires are drawn, one a line")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="region to draw, in um")
    parser.add_argument("--mark-colour", type=colour_value, default=(220, 20, 20), help="R,G,B of the marked cells")
    arguments = parser.parse_args()

    # Cell sizes and vias from the LEFs
    sizes = {}
    lef_text = ""
    for lef in arguments.lef:
        text = read_text(lef)
        lef_text += text
        for name, body in SIZE.findall(text):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        fail(f"no cell sizes in {' '.join(arguments.lef)}")

    # Read the DEF header and the names
    text = read_text(arguments.def_file)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{arguments.def_file} has no UNITS or DIEAREA line")
    if not re.search(r"^END DESIGN\s*$", text[-1000:], re.MULTILINE):
        fail(f"{arguments.def_file} is cut short (no END DESIGN)")
    units = int(units.group(1))
    die = [int(value) for value in die.groups()]
    added = set(read_text(arguments.added).split())
    nets = read_text(arguments.nets).split() if arguments.nets else []
    if arguments.nets and not nets:
        fail(f"{arguments.nets} names no net")

    # Set the region and the scale
    region = die
    if arguments.window:
        region = [round(value * units) for value in arguments.window]
        if region[0] >= region[2] or region[1] >= region[3]:
            fail("the window must run from its lower left to its upper right corner")
        if region[2] <= die[0] or region[0] >= die[2] or region[3] <= die[1] or region[1] >= die[3]:
            fail(f"the window lies outside the die of {arguments.def_file}")
    scale = arguments.pixels_per_um / units
    width = int((region[2] - region[0]) * scale) + 1
    height = int((region[3] - region[1]) * scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    def pixel(value, origin):
        return math.floor((value - origin) * scale)

    def paint(px0, py0, px1, py1, colour):
        for py in range(max(py0, 0), min(py1 + 1, height)):
            row = image[height - 1 - py]
            for px in range(max(px0, 0), min(px1 + 1, width)):
                row[px] = colour

    def fill(x0, y0, x1, y1, colour, least=0):
        px0, py0 = pixel(x0, region[0]), pixel(y0, region[1])
        paint(px0, py0, max(pixel(x1, region[0]), px0 + least), max(pixel(y1, region[1]), py0 + least), colour)

    # Macros dark, cells light, fill left out
    marked = []
    components = section(text, "COMPONENTS", arguments.def_file)
    for line in components.splitlines()[1:]:
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x), int(y)
        box = (x, y, x + w * units, y + h * units)
        if name in added:
            marked.append(box)
        elif w * h > 100:
            fill(*box, (120, 120, 140))
        elif not re.match(r"^(FILLER|DECAP|TAPCELL)", master):
            fill(*box, (205, 210, 220))

    # Mark the added cells in red. Keep each mark at least four pixels clear of
    # its cell, so that it still shows in a whole-block picture.
    margin = max(units, 4 / scale)
    marks = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in marked]
    for box in marks:
        fill(*box, arguments.mark_colour, 2)
    if len(marked) != len(added):
        fail(f"{len(added) - len(marked)} added cells are not in {arguments.def_file}")

    # Find the listed nets' statements
    statements = {}
    if nets:
        wanted = set(nets)
        for statement in section(text, "NETS", arguments.def_file).split(";"):
            head = statement.split(None, 2)
            if len(head) >= 2 and head[0] == "-" and head[1] in wanted:
                statements[head[1]] = statement
        missing = [name for name in nets if name not in statements]
        if missing:
            fail(f"{len(missing)} listed nets are not in {arguments.def_file} ({' '.join(missing[:5])})")

    # Draw the nets' wires over the cells. Wires are widened to a pixel for
    # every 8 pixels a micron, so that they read in a close-up.
    stroke = max(1, round(arguments.pixels_per_um / 8))
    low = (stroke - 1) // 2
    vias = lef_via_metals(lef_text)
    if "\nVIAS " in text:
        vias.update(def_via_metals(section(text, "VIAS", arguments.def_file)))
    segments = 0
    for name in nets:
        try:
            wires, patches, points = net_shapes(TOKEN.findall(statements[name]), vias)
        except (ValueError, IndexError) as error:
            fail(f"cannot read the routing of net {name} in {arguments.def_file} ({error or 'cut short'})")
        if not wires and not patches:
            fail(f"net {name} has no routed wires in {arguments.def_file}")
        for layer, x0, y0, x1, y1 in wires + patches:
            px0, px1 = sorted((pixel(x0, region[0]), pixel(x1, region[0])))
            py0, py1 = sorted((pixel(y0, region[1]), pixel(y1, region[1])))
            paint(px0 - low, py0 - low, px1 - low + stroke - 1, py1 - low + stroke - 1, layer_colour(layer))
        for x, y in points:
            px, py = pixel(x, region[0]) - low, pixel(y, region[1]) - low
            paint(px - stroke // 2, py - stroke // 2, px + stroke - 1 + stroke // 2, py + stroke - 1 + stroke // 2, VIA_COLOUR)
        segments += len(wires)

    # Outline the marks again where wires cross them
    for x0, y0, x1, y1 in marks if nets else []:
        px0, py0, px1, py1 = pixel(x0, region[0]), pixel(y0, region[1]), pixel(x1, region[0]), pixel(y1, region[1])
        for edge in ((px0, py0, px1, py0), (px0, py1, px1, py1), (px0, py0, px0, py1), (px1, py0, px1, py1)):
            paint(*edge, arguments.mark_colour)
    if nets:
        print(f"eco_picture: {len(nets)} nets drawn, {segments} wire segments")

    with open(arguments.output, "wb") as out:
        out.write(f"P6 {width} {height} 255\n".encode())
        for row in image:
            out.write(bytes(value for colour in row for value in colour))
    print(f"eco_picture: {len(marked)} added cells marked in {arguments.output} ({width} x {height})")
    if arguments.window:
        shown = sum(1 for x0, y0, x1, y1 in marked if x1 > region[0] and x0 < region[2] and y1 > region[1] and y0 < region[3])
        print(f"eco_picture: {shown} of them in the window")


if __name__ == "__main__":
    main()
