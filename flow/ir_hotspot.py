#!/usr/bin/env python3
"""Hottest area of an IR-drop map and the units whose registers stand in it."""

import argparse
import csv
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="sign-off's NET.voltage.csv")
parser.add_argument("--supply", type=float, required=True, help="the rail's ideal voltage")
parser.add_argument("--window", type=float, default=20.0, help="side of the area, um")
parser.add_argument("--units", type=int, default=6, help="units to list")
args = parser.parse_args()

# Read the drop at each cell's supply pin
points = []
with open(args.voltages) as file:
    reader = csv.DictReader(file)
    for row in reader:
        try:
            points.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                           abs(float(row["Voltage"]) - args.supply)))
        except (KeyError, ValueError):
            sys.exit(f"ir_hotspot: FAIL, unread row in {args.voltages}: {row}")
if not points:
    sys.exit(f"ir_hotspot: FAIL, no points in {args.voltages}")
worst = max(points, key=lambda point: point[3])
print(f"ir_hotspot: {len(points)} pins, worst drop {worst[3] * 1000:.2f} mV at {worst[0]} ({worst[1]:.1f}, {worst[2]:.1f})")

# Find the window of the given side inside the pins' extent with the highest
# mean drop, on a grid of half windows
step = args.window / 2.0
cells = {}
for name, x, y, drop in points:
    cells.setdefault((int(x // step), int(y // step)), []).append((name, x, y, drop))
right = max(point[1] for point in points)
top = max(point[2] for point in points)
best = None
for (column, row) in cells:
    if (column + 2) * step > right or (row + 2) * step > top:
        continue
    members = [point for dx in (0, 1) for dy in (0, 1) for point in cells.get((column + dx, row + dy), [])]
    mean = sum(point[3] for point in members) / len(members)
    if best is None or mean > best[0]:
        best = (mean, column * step, row * step, members)
mean, left, bottom, members = best
print(f"ir_hotspot: hottest {args.window:g} um area at x {left:.1f} to {left + args.window:.1f}, "
      f"y {bottom:.1f} to {bottom + args.window:.1f} um, mean drop {mean * 1000:.2f} mV, {len(members)} pins")

# Name the units by the registers that stand there, which keep their RTL names
units = Counter()
other = 0
for name, *_ in members:
    match = re.match(r"(g_\w+\[\d+\]\.u_\w+|u_\w+)[./](\w+)", name.replace("\\", ""))
    if match and "$_" in name:
        units[f"{match[1]} {match[2]}"] += 1
    else:
        other += 1
for unit, count in units.most_common(args.units):
    print(f"ir_hotspot: {count} registers of {unit}")
print(f"ir_hotspot: {other} other cells (logic, buffers, taps and fill, without RTL names)")
