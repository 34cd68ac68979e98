#!/usr/bin/env python3
# SLVT share of the placed cells

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def read_masters(path):
    masters = []
    inside = False
    declared = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                return masters, declared
            elif inside and words[0] == "-":
                masters.append(words[2])
    sys.exit(f"slvt_share: FAIL, {path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells of a DEF and the share of SLVT cells")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share that passes, in percent")
    args = parser.parse_args()

    if not args.def_file.is_file():
        sys.exit(f"slvt_share: FAIL, {args.def_file} is missing")

    # Count the components by kind
    print(f"slvt_share: reading {args.def_file}")
    masters, declared = read_masters(args.def_file)
    if len(masters) != declared:
        sys.exit(f"slvt_share: FAIL, {len(masters)} components read, {declared} declared")
    flavours = Counter()
    left_out = Counter()
    macros = 0
    for master in masters:
        match = CELL.search(master)
        if not match:
            macros += 1
        elif PHYSICAL_ONLY.match(master):
            left_out[PHYSICAL_ONLY.match(master).group(1)] += 1
        else:
            flavours[FLAVOURS[match.group(1)]] += 1

    cells = sum(flavours.values())
    if cells == 0:
        sys.exit("slvt_share: FAIL, no standard cells found")
    share = 100.0 * flavours["SLVT"] / cells
    skipped = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "none"
    print(f"slvt_share: {cells} standard cells ({macros} macros and {skipped} left out)")
    print("slvt_share: " + ", ".join(f"{flavours[name]} {name}" for name in ("SLVT", "LVT", "RVT")))
    print(f"slvt_share: SLVT share {share:.2f}%, limit {args.limit:g}%")

    if share > args.limit:
        print("slvt_share: FAIL")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
