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
parser.add_argument("--power", help="sign-off's power/instances.tsv of the same run, to name the cells by power "
                    "(a macro counts there without its power.macro_mw estimate)")
parser.add_argument("--cells", type=int, default=5, help="cells to list by power")
parser.add_argument("--at", type=float, nargs=2, metavar=("X", "Y"),
                    help="report the area with this lower left corner, um, instead of the hottest")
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

# Read each instance's cell and power. The voltage file escapes brackets
# and the power table does not, so both are compared without backslashes.
power = {}
if args.power:
    with open(args.power) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                power[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_hotspot: FAIL, unread row in {args.power}: {row}")
    missing = [point[0] for point in points if point[0].replace("\\", "") not in power]
    if missing:
        sys.exit(f"ir_hotspot: FAIL, {len(missing)} of {len(points)} pins have no instance in {args.power}, "
                 f"first {missing[0]}")
    cell, watts = power[worst[0].replace("\\", "")]
    print(f"ir_hotspot: worst pin's cell {cell}, {watts * 1000:.3f} mW")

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
if best is None:
    sys.exit(f"ir_hotspot: FAIL, the pins of {args.voltages} span less than one {args.window:g} um area")
mean, left, bottom, members = best
kind = "hottest"

# Take a given area instead, to compare one place on two maps
if args.at:
    left, bottom = args.at
    members = [point for point in points
               if left <= point[1] < left + args.window and bottom <= point[2] < bottom + args.window]
    if not members:
        sys.exit(f"ir_hotspot: FAIL, no pins in the area at ({left:g}, {bottom:g})")
    mean = sum(point[3] for point in members) / len(members)
    kind = "given"
peak = max(members, key=lambda point: point[3])
print(f"ir_hotspot: {kind} {args.window:g} um area at x {left:.1f} to {left + args.window:.1f}, "
      f"y {bottom:.1f} to {bottom + args.window:.1f} um, mean drop {mean * 1000:.2f} mV, {len(members)} pins, "
      f"worst {peak[3] * 1000:.2f} mV at {peak[0]}")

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

# Give the area's power and its largest cells
if power:
    drawn = sorted(((power[name.replace("\\", "")], name, x, y) for name, x, y, _ in members),
                   key=lambda item: -item[0][1])
    total = sum(item[0][1] for item in drawn)
    print(f"ir_hotspot: area power {total * 1000:.3f} mW in the power table")
    for (cell, watts), name, x, y in drawn[:args.cells]:
        print(f"ir_hotspot: {watts * 1000:.3f} mW {cell} {name} ({x:.1f}, {y:.1f})")
