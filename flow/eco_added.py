#!/usr/bin/env python3
# Cells that the ECO added and removed, from the start and final DEF

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    text = Path(path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_added: no COMPONENTS section in {path}")
    cells = {}
    for line in text[start:end].splitlines()[1:]:
        match = COMPONENT.match(line)
        if match:
            name, master, _, x, y, orient = match.groups()
            cells[name] = (master, int(x), int(y), orient)
        elif line.strip().startswith("-"):
            sys.exit(f"eco_added: cannot read '{line.strip()}' in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="list the cells that an ECO added and removed")
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--names", help="write the added cells' names here, one a line")
    arguments = parser.parse_args()

    start = components(arguments.start_def)
    final = components(arguments.final_def)
    fill = re.compile(r"^(FILLER|DECAP)")
    added = {name: cell for name, cell in final.items() if name not in start}
    removed = {name: cell for name, cell in start.items() if name not in final}
    moved = [name for name, cell in final.items() if name in start and start[name] != cell]

    logic = {name: cell for name, cell in added.items() if not fill.match(cell[0])}
    print(f"eco_added: {len(added)} cells added ({len(logic)} logic, {len(added) - len(logic)} fill), "
          f"{len(removed)} removed ({sum(1 for cell in removed.values() if fill.match(cell[0]))} fill), "
          f"{len(moved)} changed in master or place")
    flavours = Counter(cell[0].rsplit("_", 1)[-1] for cell in logic.values())
    print("eco_added: added logic by threshold: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())))
    kinds = Counter(re.sub(r"x\w+$", "", cell[0]) for cell in logic.values())
    print("eco_added: added logic by kind: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    if logic:
        xs = [cell[1] for cell in logic.values()]
        ys = [cell[2] for cell in logic.values()]
        print(f"eco_added: added logic within x {min(xs)} to {max(xs)}, y {min(ys)} to {max(ys)} (DEF units)")
    if arguments.names:
        Path(arguments.names).write_text("".join(f"{name}\n" for name in sorted(logic)))
    return 1 if moved else 0


if __name__ == "__main__":
    sys.exit(main())
