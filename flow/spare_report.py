#!/usr/bin/env python3
# Spare cell figures of the routed layout

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_check as check

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP|ECO_FILLER)")
UNITS = ["u_regs", "u_sequencer", "u_rank", "u_buffers",
         "g_lane[0].u_lane", "g_lane[1].u_lane", "g_lane[2].u_lane", "g_lane[3].u_lane",
         "g_lane[0].u_weight", "g_lane[1].u_weight", "g_lane[2].u_weight", "g_lane[3].u_weight"]
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
UNIT_LABELS = [("g_lane[0].u_lane", "lane 0"), ("g_lane[1].u_lane", "lane 1"),
               ("g_lane[2].u_lane", "lane 2"), ("g_lane[3].u_lane", "lane 3"),
               ("g_lane[0].u_weight", "weight slice 0"), ("g_lane[1].u_weight", "weight slice 1"),
               ("g_lane[2].u_weight", "weight slice 2"), ("g_lane[3].u_weight", "weight slice 3"),
               ("u_buffers", "bank array"), ("u_sequencer", "sequencer"), ("u_rank", "rank"),
               ("u_regs", "register block"), (None, "others")]
SIZE = re.compile(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.MULTILINE | re.DOTALL)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for block in re.split(r"(?=^MACRO\s)", Path(path).read_text(), flags=re.MULTILINE):
            match = SIZE.match(block)
            if match:
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def unit_of(name):
    plain = name.replace("\\", "")
    for unit in UNITS:
        if plain.startswith(unit + ".") or plain.startswith(unit + "/"):
            return unit
    return None


def centre(design, sizes, name):
    master, where = design["components"][name]
    if where is None:
        raise check.DefError(f"{name} is not placed")
    width, height = sizes[master]
    units = design["units"]
    return where[0] / units + width / 2, where[1] / units + height / 2


def die_core(path):
    text = Path(path).read_text()
    die = re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
    if not die:
        raise check.DefError("no DIEAREA")
    return [int(value) for value in die.groups()]


def group_reach(design, spares):
    """Distance from every register's origin to the farthest cell origin of its nearest whole group."""
    units = design["units"]
    members = defaultdict(list)
    for name, (group, kind, master, area) in spares.items():
        where = design["components"][name][1]
        if where is None:
            raise check.DefError(f"{name} is not placed")
        members[group].append(("flop" if kind.endswith("flop") else kind, where[0] / units, where[1] / units))
    every_kind = {kind for cells in members.values() for kind, _, _ in cells}
    whole = [cells for cells in members.values() if {kind for kind, _, _ in cells} == every_kind]
    if not whole:
        raise check.DefError("no group holds a spare of every kind")

    # The farthest point of a set in Manhattan distance is found from the
    # extremes of x + y and x - y alone
    extremes = []
    for cells in whole:
        sums = [x + y for _, x, y in cells]
        differences = [x - y for _, x, y in cells]
        extremes.append((min(sums), max(sums), min(differences), max(differences)))

    registers = []
    for name, (master, where) in design["components"].items():
        if REGISTER.match(master) and not check.spare_of(name):
            if where is None:
                raise check.DefError(f"{name} is not placed")
            x, y = where[0] / units, where[1] / units
            distance = min(max(x + y - low_sum, high_sum - x - y, x - y - low_difference, high_difference - x + y)
                           for low_sum, high_sum, low_difference, high_difference in extremes)
            registers.append((name, distance))
    if not registers:
        raise check.DefError("the DEF has no registers")
    return registers, len(whole), len(members)


def main():
    parser = argparse.ArgumentParser(description="report the spare cells of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("chains", help="scan chain file of the layout")
    parser.add_argument("--core-margin", type=float, default=2.16)
    parser.add_argument("--near", default="u_regs.cnt_",
                        help="registers whose centre the spares within reach are counted from")
    parser.add_argument("--power", help="instance power table of a sign-off run (instances.tsv)")
    parser.add_argument("--fix", default="u_sequencer.queue_count_q[0]",
                        help="a register, by the start of its name, whose nearest spare of each kind is listed")
    parser.add_argument("--map", help="map of a metal ECO, whose used spares count as spares no more")
    parser.add_argument("--reach", type=float,
                        help="fail when a register lies farther than this (um) from a group with a spare of every kind")
    arguments = parser.parse_args()

    try:
        print(f"spare_report: reading {arguments.def_file}")
        lefs = check.default_lefs()
        masters = check.read_lefs(lefs)
        sizes = read_sizes(lefs)
        design = check.read_def(arguments.def_file)
        units = design["units"]
        die = die_core(arguments.def_file)
    except (check.DefError, OSError) as error:
        print(f"spare_report: FAIL, {error}")
        return 1

    # Count and area of the spares by kind and group
    spares = {}
    logic_cells = 0
    logic_area = 0.0
    macro_area = 0.0
    tap_area = 0.0
    for name, (master, where) in design["components"].items():
        if master not in sizes:
            print(f"spare_report: FAIL, no size for {master}")
            return 1
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
        elif master.startswith("TAPCELL"):
            tap_area += width * height
        elif not PHYSICAL.match(master) and not PHYSICAL.match(name):
            logic_cells += 1
            logic_area += width * height
            spare = check.spare_of(name)
            if spare:
                spares[name] = (int(spare[0]), spare[1], master, width * height)
    if not spares:
        print("spare_report: FAIL, the DEF has no spare cells")
        return 1

    # Leave out the spares that a metal ECO used
    if arguments.map:
        try:
            eco_map = check.read_map(arguments.map)
        except check.MapError as error:
            print(f"spare_report: FAIL, {error}")
            return 1
        used = sorted(name for name, entry in eco_map.items() if entry["state"] == "used")
        missing = [name for name in used if name not in spares]
        if missing:
            print(f"spare_report: FAIL, the map lists used spares that the DEF does not have: {', '.join(missing)}")
            return 1
        for name in used:
            del spares[name]
        print(f"spare_report: {len(used)} spares that the map lists as used are left out")

    by_kind = defaultdict(lambda: [0, 0.0, ""])
    for group, kind, master, area in spares.values():
        entry = by_kind[kind]
        entry[0] += 1
        entry[1] += area
        entry[2] = master
    spare_area = sum(entry[1] for entry in by_kind.values())
    print("spare_report: spares by kind")
    print(f"  {'kind':8s} {'master':22s} {'count':>6s} {'area um2':>9s}")
    for kind, (count, area, master) in sorted(by_kind.items()):
        print(f"  {kind:8s} {master:22s} {count:6d} {area:9.2f}")
    print(f"  {'total':8s} {'':22s} {len(spares):6d} {spare_area:9.2f}")
    print(f"spare_report: {len(spares)} spare cells of {logic_cells} logic cells ({100.0 * len(spares) / logic_cells:.2f}%), "
          f"{spare_area:.1f} of {logic_area:.1f} um2 ({100.0 * spare_area / logic_area:.2f}%)")

    # Utilization of the core with and without the spares
    margin = arguments.core_margin
    core_area = ((die[2] - die[0]) / units - 2 * margin) * ((die[3] - die[1]) / units - 2 * margin)
    used = logic_area + macro_area + tap_area
    print(f"spare_report: core {core_area:.0f} um2, utilization {100.0 * used / core_area:.2f}% with the spares, "
          f"{100.0 * (used - spare_area) / core_area:.2f}% without")

    # Groups, their place and the unit of the nearest register
    flops = defaultdict(list)
    for name, (master, where) in design["components"].items():
        if master.startswith("SDFH") and not check.spare_of(name):
            unit = unit_of(name)
            if unit:
                flops[unit].append(centre(design, sizes, name))
    groups = defaultdict(list)
    for name, (group, kind, master, area) in spares.items():
        groups[group].append((name, kind, centre(design, sizes, name)))
    regions = Counter()
    region_cells = Counter()
    region_flops = Counter()
    print("spare_report: groups")
    for group in sorted(groups):
        members = groups[group]
        x = sum(point[0] for _, _, point in members) / len(members)
        y = sum(point[1] for _, _, point in members) / len(members)
        nearest = min(((math.hypot(fx - x, fy - y), unit) for unit, points in flops.items() for fx, fy in points))
        flop_count = sum(1 for _, kind, _ in members if kind.endswith("flop"))
        regions[nearest[1]] += 1
        region_cells[nearest[1]] += len(members)
        region_flops[nearest[1]] += flop_count
        print(f"  group {group:02d} at {x:6.1f} {y:6.1f} um, {len(members)} cells, {flop_count} flip-flops, "
              f"nearest register of {nearest[1]} at {nearest[0]:.1f} um")
    print("spare_report: groups by the unit of their nearest register")
    for unit in UNITS:
        print(f"  {unit:20s} {regions[unit]:3d} groups {region_cells[unit]:4d} cells {region_flops[unit]:3d} flip-flops")

    # Distance from each unit's registers to the nearest spare of each kind
    kinds = sorted(by_kind)
    points = {kind: [point for name, (group, spare_kind, master, area) in spares.items() if spare_kind == kind
                     for point in [centre(design, sizes, name)]] for kind in kinds}
    points["flop"] = points.get("flop", []) + points.get("axiflop", [])
    print("spare_report: distance from a unit's registers to the nearest spare, mean and worst (um, Manhattan)")
    shown = [kind for kind in kinds if kind not in ("tielo", "tiehi", "axiflop")]
    print("  " + f"{'unit':20s}" + "".join(f"{kind:>12s}" for kind in shown))
    for unit in UNITS:
        cells = []
        for kind in shown:
            distances = [min(abs(fx - sx) + abs(fy - sy) for sx, sy in points[kind]) for fx, fy in flops[unit]]
            cells.append(f"{sum(distances) / len(distances):5.1f}/{max(distances):5.1f}")
        print("  " + f"{unit:20s}" + "".join(f"{cell:>12s}" for cell in cells))

    # Distance from every register to a whole group, worst by unit
    try:
        registers, whole_groups, all_groups = group_reach(design, spares)
    except check.DefError as error:
        print(f"spare_report: FAIL, {error}")
        return 1
    by_unit = defaultdict(list)
    for name, distance in registers:
        by_unit[unit_of(name)].append((distance, name))
    print(f"spare_report: distance from each register's origin to the farthest cell origin of the nearest group "
          f"with a spare of every kind ({whole_groups} of {all_groups} groups), by unit (um, Manhattan)")
    limit = arguments.reach
    beyond_title = f"{'beyond':>7s}" if limit is not None else ""
    print(f"  {'unit':16s} {'registers':>9s} {'mean':>6s} {'worst':>6s}{beyond_title}  worst register")
    beyond = []
    for unit, label in UNIT_LABELS:
        entries = by_unit.get(unit, [])
        if not entries:
            print(f"  {label:16s} {0:9d}")
            continue
        worst, worst_name = max(entries)
        mean = sum(distance for distance, _ in entries) / len(entries)
        over = [(distance, name) for distance, name in entries if limit is not None and distance > limit]
        beyond += over
        count = f"{len(over):7d}" if limit is not None else ""
        print(f"  {label:16s} {len(entries):9d} {mean:6.1f} {worst:6.1f}{count}  {worst_name}")

    # Clocks of the spare flip-flops and the leaves that carry them
    leaves = Counter()
    clocks = Counter()
    for name, (group, kind, master, area) in spares.items():
        if kind.endswith("flop"):
            net = design["pin_net"].get((name, "CLK"))
            root, _ = check.trace_root(design, masters, net, True)
            clocks[root] += 1
            leaves[net] += 1
    sinks = {net: sum(1 for instance, pin in design["nets"][net] if pin == "CLK") for net in leaves}
    print(f"spare_report: spare flip-flops by clock root: {dict(clocks)}")
    print(f"spare_report: {len(leaves)} leaf nets carry spare flip-flops, "
          f"at most {max(leaves.values())} on one; those leaves drive {sum(sinks.values())} clock pins in all")

    # Spares within reach of a group of registers, as a larger change would take them
    spare_points = {name: (kind, centre(design, sizes, name))
                    for name, (group, kind, master, area) in spares.items()}
    near = [centre(design, sizes, name) for name, (master, where) in design["components"].items()
            if master.startswith("SDFH") and name.replace("\\", "").startswith(arguments.near)]
    if not near:
        print(f"spare_report: FAIL, no registers named {arguments.near}*")
        return 1
    near_x = sum(point[0] for point in near) / len(near)
    near_y = sum(point[1] for point in near) / len(near)
    print(f"spare_report: {len(near)} registers {arguments.near}* centred at {near_x:.1f}, {near_y:.1f} um")
    for reach in (20, 40, 60):
        counts = Counter(kind for kind, (x, y) in spare_points.values()
                         if abs(x - near_x) + abs(y - near_y) <= reach)
        flops_near = counts["flop"] + counts["axiflop"]
        gates_near = sum(count for kind, count in counts.items() if kind not in ("flop", "axiflop", "tielo", "tiehi"))
        print(f"  within {reach} um: {flops_near} flip-flops, {gates_near} gates: "
              + ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)))

    # Nearest spare of each kind to one register, as a one-bit fix would take it
    fixed = sorted(name for name in design["components"] if name.replace("\\", "").startswith(arguments.fix))
    if not fixed:
        print(f"spare_report: FAIL, no cell {arguments.fix}")
        return 1
    fix_x, fix_y = centre(design, sizes, fixed[0])
    print(f"spare_report: nearest spares to {arguments.fix} at {fix_x:.1f}, {fix_y:.1f} um")
    for kind in sorted(by_kind):
        name, (spare_kind, (x, y)) = min(((name, value) for name, value in spare_points.items() if value[0] == kind),
                                         key=lambda item: abs(item[1][1][0] - fix_x) + abs(item[1][1][1] - fix_y))
        print(f"  {kind:8s} {name:22s} {abs(x - fix_x) + abs(y - fix_y):5.1f} um")

    # Layers of the routed tie nets, which a change rewires first
    layers = Counter()
    text = Path(arguments.def_file).read_text()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", nets):
        if re.match(r"spare_g\d+_tie_lo\b", block):
            layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", block))
    print("spare_report: wire pieces of the spare tie nets by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # Power of the spares in a sign-off run's instance table
    if arguments.power and not Path(arguments.power).is_file():
        print(f"spare_report: no power figures, {arguments.power} is missing (run the sign-off command first)")
    elif arguments.power:
        totals = Counter()
        spare_totals = Counter()
        found = 0
        with open(arguments.power) as table:
            header = table.readline().rstrip("\n").split("\t")
            columns = [name for name in header if name.endswith("_w")]
            if not columns:
                print(f"spare_report: FAIL, no power columns in {arguments.power}")
                return 1
            for line in table:
                fields = dict(zip(header, line.rstrip("\n").split("\t")))
                values = {name: float(fields[name]) for name in columns}
                totals.update(values)
                if check.spare_of(fields["instance"]):
                    spare_totals.update(values)
                    found += 1
        print(f"spare_report: power of {found} spares in {arguments.power}: "
              + ", ".join(f"{name[:-2]} {1000.0 * spare_totals[name]:.4f} of {1000.0 * totals[name]:.3f} mW"
                          for name in columns))

    # Scan chain lengths
    lengths = []
    for line in Path(arguments.chains).read_text().splitlines():
        match = re.match(r"^chain\s+(\d+)\s+(\d+)\s", line)
        if match:
            lengths.append(int(match.group(2)))
    if len(lengths) != 16:
        print(f"spare_report: FAIL, {len(lengths)} chains in {arguments.chains}")
        return 1
    print(f"spare_report: 16 chains of {min(lengths)} to {max(lengths)} flip-flops")
    if beyond:
        print(f"spare_report: FAIL, {len(beyond)} of {len(registers)} registers lie farther than {limit:g} um "
              f"from a group with a spare of every kind, up to {max(beyond)[0]:.1f} um ({max(beyond)[1]})")
        return 1
    if limit is not None:
        print(f"spare_report: every register lies within {limit:g} um of a group with a spare of every kind")
    print("spare_report: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
