#!/usr/bin/env python3
# Picture of the ECO'd layout with the added cells marked

import argparse
import re
import sys
from pathlib import Path

SIZE = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.MULTILINE | re.DOTALL)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description="draw the layout's cells, with the added ones marked")
    parser.add_argument("def_file")
    parser.add_argument("added", help="names of the added cells, one a line")
    parser.add_argument("output", help="PPM picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pixels-per-um", type=float, default=4.0)
    arguments = parser.parse_args()

    # Cell sizes from the LEFs
    sizes = {}
    for lef in arguments.lef:
        for name, body in SIZE.findall(Path(lef).read_text()):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))

    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text).groups()]
    added = set(Path(arguments.added).read_text().split())
    scale = arguments.pixels_per_um / units
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, least=0):
        px0, px1 = int(x0 * scale), max(int(x1 * scale), int(x0 * scale) + least)
        py0, py1 = int(y0 * scale), max(int(y1 * scale), int(y0 * scale) + least)
        for py in range(max(py0, 0), min(py1 + 1, height)):
            row = image[height - 1 - py]
            for px in range(max(px0, 0), min(px1 + 1, width)):
                row[px] = colour

    # Macros dark, cells light, fill left out, added cells red on top
    marked = []
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    for line in text[start:end].splitlines()[1:]:
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"eco_picture: no size for {master}")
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
    for box in marked:
        x0, y0, x1, y1 = box
        fill(x0 - units, y0 - units, x1 + units, y1 + units, (220, 20, 20), 2)
    if len(marked) != len(added):
        sys.exit(f"eco_picture: {len(added) - len(marked)} added cells are not in {arguments.def_file}")

    with open(arguments.output, "wb") as out:
        out.write(f"P6 {width} {height} 255\n".encode())
        for row in image:
            out.write(bytes(value for pixel in row for value in pixel))
    print(f"eco_picture: {len(marked)} added cells marked in {arguments.output} ({width} x {height})")


if __name__ == "__main__":
    main()
