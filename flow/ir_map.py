#!/usr/bin/env python3
"""IR-drop map of one supply net from sign-off's voltage file, as a PPM picture."""

import argparse
import csv
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv from sign-off's ir check")
parser.add_argument("output", help="PPM picture to write")
parser.add_argument("--supply", type=float, required=True, help="nominal voltage of the net (0 for ground)")
parser.add_argument("--scale-mv", type=float, default=20.0, help="drop shown at full colour")
parser.add_argument("--bin-um", type=float, default=1.5, help="size of a picture element")
arguments = parser.parse_args()

# Read the pins' voltages
xs, ys, drops = [], [], []
with open(arguments.voltages) as file:
    for row in csv.DictReader(file):
        xs.append(float(row["X location"]))
        ys.append(float(row["Y location"]))
        drops.append(abs(float(row["Voltage"]) - arguments.supply) * 1000.0)
if not drops:
    sys.exit(f"ir_map: no pins in {arguments.voltages}")
xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)

# Keep the worst drop in each bin
columns = int(xs.max() / arguments.bin_um) + 1
rows = int(ys.max() / arguments.bin_um) + 1
grid = numpy.full((rows, columns), numpy.nan)
for x, y, drop in zip((xs / arguments.bin_um).astype(int), (ys / arguments.bin_um).astype(int), drops):
    if numpy.isnan(grid[y, x]) or drop > grid[y, x]:
        grid[y, x] = drop

# Colour from blue (no drop) through green and yellow to red (full scale); bins without pins stay black
level = numpy.clip(numpy.nan_to_num(grid, nan=-1.0) / arguments.scale_mv, -1.0, 1.0)
red = numpy.clip(2.0 * level, 0.0, 1.0)
green = numpy.clip(2.0 - 2.0 * level, 0.0, 1.0) * (level >= 0.0) * numpy.clip(2.0 * level + 0.5, 0.0, 1.0)
blue = numpy.clip(1.0 - 2.0 * level, 0.0, 1.0) * (level >= 0.0)
picture = (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)[::-1]
with open(arguments.output, "wb") as file:
    file.write(f"P6 {columns} {rows} 255\n".encode())
    file.write(picture.tobytes())

worst = int(numpy.argmax(drops))
print(f"ir_map: {len(drops)} pins, worst drop {drops[worst]:.2f} mV at ({xs[worst]:.1f}, {ys[worst]:.1f}) um, "
      f"full colour at {arguments.scale_mv:g} mV, written to {arguments.output}")
