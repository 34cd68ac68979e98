#!/usr/bin/env python3
# Squares of a metal ECO's new wiring that the sign-off deck's windows cover

import argparse
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_eco_compare as compare  # noqa: E402

WINDOW_UM = 10.0


def fail(message):
    print(f"DRC coverage: FAIL, {message}")
    sys.exit(1)


def grid(lines):
    text = "\n".join(lines[:200])
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail("the DEF has no UNITS or DIEAREA")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    columns, rows = math.ceil((x1 - x0) / WINDOW_UM), math.ceil((y1 - y0) / WINDOW_UM)
    return scale, (x0, y0, x1, y1), columns, rows


def square(point, die, columns, rows):
    x0, y0, x1, y1 = die
    column = min(columns - 1, max(0, int((point[0] - x0) / ((x1 - x0) / columns))))
    row = min(rows - 1, max(0, int((point[1] - y0) / ((y1 - y0) / rows))))
    return column, row


# Squares that the new pieces of the changed nets touch
def new_squares(base_def, final_def, changed_path):
    base_lines, base_sections = compare.read_sections(base_def)
    final_lines, final_sections = compare.read_sections(final_def)
    scale, die, columns, rows = grid(final_lines)
    changed = set(open(changed_path).read().split())
    base_nets = {name: body for name, body in compare.statements(base_lines, base_sections["NETS"]) if name in changed}
    final_nets = {name: body for name, body in compare.statements(final_lines, final_sections["NETS"]) if name in changed}
    squares = set()
    pieces = 0
    for name, body in final_nets.items():
        added = compare.wiring(body) - compare.wiring(base_nets.get(name, []))
        for piece in added:
            pieces += 1
            if piece[1] == "wire":
                points = [(int(x) / scale, int(y) / scale) for x, y in piece[2]]
                (ax, ay), (bx, by) = points
                steps = max(1, int(max(abs(bx - ax), abs(by - ay)) / 1.0))
                points = [(ax + (bx - ax) * i / steps, ay + (by - ay) * i / steps) for i in range(steps + 1)]
            else:
                points = [(int(piece[2][0]) / scale, int(piece[2][1]) / scale)]
            squares.update(square(point, die, columns, rows) for point in points)
    return squares, pieces, die, columns, rows


# Square of each window that a sign-off run cut, from the middle of the span
# of its small shapes, since the long ones are copied whole
def window_squares(folder, die, columns, rows):
    import klayout.db as db
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        fail(f"no window*.gds in {folder}")
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for layer in layout.layer_indexes():
            shapes = top.begin_shapes_rec(layer)
            while not shapes.at_end():
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                if max(box.width(), box.height()) < 1.0:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
                shapes.next()
        if not xs:
            fail(f"{path} holds no shape")
        xs.sort()
        ys.sort()
        low, high = len(xs) // 50, len(xs) - 1 - len(xs) // 50
        found.add(square(((xs[low] + xs[high]) / 2, (ys[low] + ys[high]) / 2), die, columns, rows))
    if len(found) != len(files):
        fail(f"{len(files)} windows in {folder} fall on {len(found)} squares")
    return found


def main():
    parser = argparse.ArgumentParser(description="which squares of a metal ECO's new wiring the deck's windows cover")
    parser.add_argument("base_def")
    parser.add_argument("final_def")
    parser.add_argument("changed_nets")
    parser.add_argument("drc_folders", nargs="+", help="the drc folders of sign-off runs")
    parser.add_argument("--left", help="write the squares that no window covers here, one box in um a line")
    arguments = parser.parse_args()
    squares, pieces, die, columns, rows = new_squares(arguments.base_def, arguments.final_def, arguments.changed_nets)
    if not squares:
        fail("the changed nets have no new piece")
    print(f"drc_coverage: {pieces} new pieces on {len(squares)} of the die's {columns * rows} squares: "
          + " ".join(f"{c},{r}" for c, r in sorted(squares)))
    covered = set()
    for folder in arguments.drc_folders:
        windows = window_squares(folder, die, columns, rows)
        hit = squares & windows
        covered |= hit
        print(f"drc_coverage: {folder}: {len(windows)} windows, {len(hit)} of the squares")
    left = sorted(squares - covered)
    if arguments.left:
        x0, y0, x1, y1 = die
        width, height = (x1 - x0) / columns, (y1 - y0) / rows
        with open(arguments.left, "w") as out:
            for column, row in left:
                out.write(f"{x0 + column * width:.3f} {y0 + row * height:.3f} "
                          f"{x0 + (column + 1) * width:.3f} {y0 + (row + 1) * height:.3f}\n")
    print(f"DRC coverage: {len(covered)} of {len(squares)} squares of the new wiring in the windows"
          + (f"; not in any: {' '.join(f'{c},{r}' for c, r in left)}" if left else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
