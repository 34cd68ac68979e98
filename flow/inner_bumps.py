#!/usr/bin/env python3
"""Sign-off configuration without the bumps whose pads reach over the die's edge."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--config", default="signoff/gpm_array.toml")
parser.add_argument("--sources", default="signoff/gpm_array.power.toml")
parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--offset", type=float, default=25.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the die from the layout
text = Path(args.def_file).read_text()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    sys.exit(f"inner_bumps: FAIL, no units or die area in {args.def_file}")
scale = float(units[1])
left, bottom, right, top = (int(value) / scale for value in die.groups())
print(f"inner_bumps: die {left:g} {bottom:g} {right:g} {top:g} um")

# Group each net's feed points by the bump nearest them. VDD bumps stand at
# offset + pitch * i, and VSS bumps one offset further in x and y.
firsts = {"VDD": args.offset, "VSS": 2.0 * args.offset}
lines = Path(args.sources).read_text().splitlines()
kept = {}
dropped = {}
net = None
for line in lines:
    start = re.match(r"sources\.(\w+) = \[", line)
    if start:
        net = start[1]
        kept[net] = []
        dropped[net] = set()
        continue
    point = re.match(r'\s*\["(\w+)", (-?[\d.]+), (-?[\d.]+)\],', line)
    if point and net:
        x, y = float(point[2]), float(point[3])
        first = firsts[net]
        bump_x = first + round((x - first) / args.pitch) * args.pitch
        bump_y = first + round((y - first) / args.pitch) * args.pitch
        half = args.pad / 2.0
        inside = bump_x - half >= left and bump_x + half <= right and bump_y - half >= bottom and bump_y + half <= top
        if inside:
            kept[net].append(line)
        else:
            dropped[net].add((bump_x, bump_y))
    elif line.strip() not in ("]", "") and not line.startswith(("#", "[power]")):
        sys.exit(f"inner_bumps: FAIL, unread line in {args.sources}: {line}")
for name in ("VDD", "VSS"):
    if not kept.get(name) or not dropped.get(name):
        sys.exit(f"inner_bumps: FAIL, {name} has no inner or no edge bump in {args.sources}")
    edges = ", ".join(f"({x:g}, {y:g})" for x, y in sorted(dropped[name]))
    print(f"inner_bumps: {name} keeps {len(kept[name])} points, leaves out the bumps at {edges}")

# Write the feed points and a configuration that reads them
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
sources = out / "power_sources_inner.toml"
with sources.open("w") as file:
    file.write(f"# Written by flow/inner_bumps.py from {args.sources}, without the edge bumps\n[power]\n")
    for name in ("VDD", "VSS"):
        file.write(f"sources.{name} = [\n" + "\n".join(kept[name]) + "\n]\n")
config = Path(args.config).read_text()
if args.sources not in config:
    sys.exit(f"inner_bumps: FAIL, {args.config} does not include {args.sources}")
config = config.replace(f'"{args.sources}"', f'"{sources.resolve()}"')
(out / Path(args.config).name).write_text(config)
print(f"inner_bumps: wrote {out / Path(args.config).name}")
