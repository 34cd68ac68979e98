#!/usr/bin/env python3
# Metal ECO patch onto free spare cells

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim  # noqa: E402
import spare_check  # noqa: E402

PATTERNS = 9216
SEED = 1
CONSTANTS = {"scan_en": 0}
NO_BIND = ("flop", "axiflop", "tielo", "tiehi")


def fail(message):
    print(f"Metal ECO map: FAIL, {message}")
    sys.exit(1)


def log(message):
    print(f"metal_eco_map: {message}", flush=True)


def registers(netlist, functions):
    found = {}
    for name, cell in netlist.cells.items():
        library = functions.get(cell["type"])
        if library and library["sequential"] and "D" in cell["connections"]:
            found[sim.register_key(name)] = (name, cell["connections"]["D"][0])
    return found


def output_bits(netlist):
    bits = {}
    for name, port in netlist.ports.items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                bits[name if len(port["bits"]) == 1 else f"{name}[{index}]"] = bit
    return bits


# Read the binding: a function for each patch input, a register for each output
def read_binding(path):
    inputs = {}
    outputs = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.match(r"^(\S+)\s+(.+)$", line)
            if not match:
                fail(f"{path}:{number}: cannot read '{line}'")
            name, expression = match.groups()
            register = re.match(r'^register\("([^"]+)"\)$', expression)
            if register:
                outputs[name] = register.group(1)
            else:
                inputs[name] = expression
    return inputs, outputs


# Nets whose wiring reaches above the top layer of the ECO
def upper_wired(path, names, layers):
    top = int(layers.split("-")[1].lstrip("M"))
    found = set()
    current = None
    in_nets = False
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                current = match.group(1)
            if current in names:
                for layer in re.findall(r"\b(?:ROUTED|NEW)\s+M(\d)", line):
                    if int(layer) > top:
                        found.add(current)
    return found


# The net in front of the buffers that feed only a register's D net
def buffer_chain(design, masters, net):
    skipped = []
    while True:
        pairs = design["nets"].get(net, [])
        drivers = [pair for pair in pairs
                   if pair[0] != "PIN" and spare_check.pin_direction(design, masters, *pair) == "OUTPUT"]
        loads = [pair for pair in pairs
                 if pair[0] != "PIN" and spare_check.pin_direction(design, masters, *pair) == "INPUT"]
        if len(drivers) != 1 or len(loads) != 1 or any(pair[0] == "PIN" for pair in pairs):
            return net, skipped
        buffer = drivers[0][0]
        master = design["components"][buffer][0]
        inputs = spare_check.signal_pins(masters, master, "INPUT")
        if spare_check.spare_of(buffer) or not re.match(r"^(BUF|HB)", master) or len(inputs) != 1:
            return net, skipped
        skipped.append(buffer)
        net = design["pin_net"][(buffer, inputs[0])]


# Masters of the spares that a patch may use, for its synthesis
def print_masters(path):
    masters = set()
    pattern = re.compile(r"^\s*- (spare_g\d+_([a-z0-9]+)_\d+) (\S+) ")
    try:
        with open(path) as text:
            for line in text:
                match = pattern.match(line)
                if match and match.group(2) not in NO_BIND:
                    masters.add(match.group(3))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not masters:
        fail(f"no spare gates in {path}")
    print(" ".join(sorted(masters)))
    return 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--masters":
        return print_masters(sys.argv[2])
    parser = argparse.ArgumentParser(description="map a metal ECO patch onto the nearest free spares")
    parser.add_argument("--base-netlist", required=True, help="netlist of the routed layout")
    parser.add_argument("--base-def", required=True, help="DEF of the routed layout")
    parser.add_argument("--old-synth", required=True, help="synthesized netlist of the layout's RTL")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--patch", required=True, help="synthesized patch netlist")
    parser.add_argument("--patch-top", required=True)
    parser.add_argument("--bind", required=True, help="functions of the patch inputs, registers of its outputs")
    parser.add_argument("--views", nargs="*", default=[], help="Liberty views of the macros")
    parser.add_argument("--prefix", required=True, help="prefix of new nets")
    parser.add_argument("--layers", default="M2-M4", help="routing layers of the ECO")
    parser.add_argument("--out", required=True, help="folder for edits.tcl, spare_map.txt and summary.txt")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    work = os.path.join(arguments.out, "netlists")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    libraries = sim.kit_libraries(flow_home)
    log(f"reading the functions of {len(libraries)} libraries")
    functions = sim.read_functions(libraries)
    for path in [arguments.base_netlist, arguments.old_synth, arguments.new_synth, arguments.patch,
                 arguments.base_def, arguments.bind] + arguments.views:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    base = sim.Netlist(arguments.base_netlist, "gpm_array", libraries, os.path.join(work, "base"), arguments.views)
    old = sim.Netlist(arguments.old_synth, "gpm_array", libraries, os.path.join(work, "old"), arguments.views)
    new = sim.Netlist(arguments.new_synth, "gpm_array", libraries, os.path.join(work, "new"), arguments.views)

    # Simulate the three netlists on the same patterns
    free = {}
    log(f"simulating {PATTERNS} patterns, scan_en low, every other input free")
    runs = {}
    for label, netlist in (("base", base), ("old", old), ("new", new)):
        runs[label] = sim.Simulation(netlist, functions, PATTERNS, SEED, CONSTANTS, free).run()
        if runs[label].unknown:
            fail(f"{len(runs[label].unknown)} cells of the {label} netlist have inputs without a value")
    mask = runs["base"].mask

    # Find the registers whose next state changed
    base_registers = registers(base, functions)
    old_registers = registers(old, functions)
    new_registers = registers(new, functions)
    missing = sorted(set(new_registers) - set(old_registers)) + sorted(set(old_registers) - set(new_registers))
    if missing:
        fail(f"registers differ between the synthesized netlists: {', '.join(missing[:5])}")
    missing = sorted(set(new_registers) - set(base_registers))
    if missing:
        fail(f"registers of the changed RTL missing from the layout: {', '.join(missing[:5])}")
    changed = sorted(key for key in new_registers
                     if runs["old"].bit_value(old_registers[key][1]) != runs["new"].bit_value(new_registers[key][1]))
    changed_base = sorted(key for key in new_registers
                          if runs["base"].bit_value(base_registers[key][1]) != runs["new"].bit_value(new_registers[key][1]))
    log(f"registers with a new next state against the layout's synthesis: {', '.join(changed) or 'none'}")
    log(f"registers with a new next state against the layout: {', '.join(changed_base) or 'none'}")
    if changed != changed_base:
        fail("the layout and its synthesis disagree on the changed registers")
    old_outputs = output_bits(old)
    new_outputs = output_bits(new)
    moved = [name for name in new_outputs
             if runs["old"].bit_value(old_outputs[name]) != runs["new"].bit_value(new_outputs[name])]
    if moved:
        fail(f"outputs changed, which a register patch cannot serve: {', '.join(moved[:5])}")

    # Functions of the patch inputs on the layout's netlist
    inputs, outputs = read_binding(arguments.bind)
    targets = sorted(outputs.values())
    if sorted(changed) != sorted(sim.register_key(name) for name in targets):
        fail(f"the patch drives {', '.join(targets)}, but the changed registers are {', '.join(changed)}")
    base_run = runs["base"]

    def port(name):
        bits = base.ports
        match = re.match(r"^(\S+)\[(\d+)\]$", name)
        if match:
            return base_run.bit_value(bits[match.group(1)]["bits"][int(match.group(2))])
        if name not in bits or len(bits[name]["bits"]) != 1:
            fail(f"no one-bit port {name}")
        return base_run.bit_value(bits[name]["bits"][0])

    def equals(name, value):
        result = mask
        for index, bit in enumerate(base.ports[name]["bits"]):
            signal = base_run.bit_value(bit)
            result &= signal if (value >> index) & 1 else mask ^ signal
        return result

    def reg(name):
        key = ("reg", sim.register_key(name))
        if key not in free:
            fail(f"no register {name}")
        return free[key]

    def pin(cell, pin_name):
        if cell not in base.cells:
            fail(f"no cell {cell} in the layout's netlist")
        return base_run.bit_value(base.pin_bit(cell, pin_name))

    class Signal(int):
        def __invert__(self):
            return Signal(mask ^ int(self))

    namespace = {"port": lambda n: Signal(port(n)), "equals": lambda n, v: Signal(equals(n, v)),
                 "reg": lambda n: Signal(reg(n)), "pin": lambda c, p: Signal(pin(c, p))}
    # An input that names a register's D net takes that net itself, so that
    # the path keeps the hold buffers in front of the register, or with
    # "before buffers" the net in front of the buffers that feed only it
    fixed_nets = {}
    for name, expression in list(inputs.items()):
        match = re.match(r'^dnet\("([^"]+)"(\s*,\s*"before buffers")?\)$', expression)
        if match:
            fixed_nets[name] = (match.group(1), bool(match.group(2)))
            inputs[name] = f'pin("{match.group(1)}", "D")'
    wanted = {}
    for name, expression in inputs.items():
        try:
            wanted[name] = int(eval(expression, {"__builtins__": {}}, namespace)) & mask
        except SystemExit:
            raise
        except Exception as error:
            fail(f"cannot evaluate the function of {name}: {error}")

    # Read the layout: places, nets and the spares
    log(f"reading {arguments.base_def}")
    try:
        design = spare_check.read_def(arguments.base_def)
    except spare_check.DefError as error:
        fail(str(error))
    units = design["units"]
    try:
        masters = spare_check.read_lefs(spare_check.default_lefs())
    except spare_check.DefError as error:
        fail(str(error))
    def_names = {name.replace("\\", ""): name for name in design["components"]}

    def place(cell):
        name = def_names.get(cell)
        if name is None:
            fail(f"cell {cell} is not in the DEF")
        where = design["components"][name][1]
        return (where[0] / units, where[1] / units)

    def def_net(bit):
        driver = base.drivers.get(bit)
        if driver is None:
            return None
        return design["pin_net"].get((def_names.get(driver[0], driver[0]), driver[1]))

    anchor_points = [place(outputs[name]) for name in outputs]
    anchor = (sum(p[0] for p in anchor_points) / len(anchor_points), sum(p[1] for p in anchor_points) / len(anchor_points))

    # Bind each input to the nearest net of its function
    by_value = defaultdict(list)
    for bit, value in base_run.values.items():
        by_value[value].append(bit)
    bound = {}
    choices = {}
    all_candidates = {}
    summary = []
    reclaimed_buffers = []
    for name in sorted(inputs):
        if name in fixed_nets:
            register_name, before = fixed_nets[name]
            register = def_names.get(register_name)
            net = design["pin_net"].get((register, "D")) if register else None
            if net is None:
                fail(f"no D net at {register_name}")
            skipped = []
            if before:
                net, skipped = buffer_chain(design, masters, net)
                reclaimed_buffers += skipped
            bound[name] = net
            summary.append(f"input {name}: net {net}, the D net of {register_name}"
                           + (f" in front of {', '.join(skipped)}" if skipped else ""))
            log(summary[-1])
            continue
        candidates = []
        for bit in by_value.get(wanted[name], []):
            driver = base.drivers.get(bit)
            if driver is None or driver[0].startswith("spare_"):
                continue
            net = def_net(bit)
            if net is None:
                continue
            x, y = place(driver[0])
            candidates.append((abs(x - anchor[0]) + abs(y - anchor[1]), net, driver))
        if not candidates:
            fail(f"no net of the layout has the function of {name} ({inputs[name]})")
        all_candidates[name] = candidates

    # Read the wiring of every candidate and bound net in one pass of the DEF
    high = upper_wired(arguments.base_def, set(bound.values())
                       | {net for candidates in all_candidates.values() for _, net, _ in candidates}, arguments.layers)
    for name, candidates in sorted(all_candidates.items()):
        candidates.sort(key=lambda candidate: (candidate[1] in high, candidate[0]))
        distance, net, driver = candidates[0]
        bound[name] = net
        choices[name] = [(candidate[1], candidate[2]) for candidate in candidates if (candidate[1] in high) == (net in high)]
        summary.append(f"input {name}: net {net} from {driver[0]}/{driver[1]}, {distance:.1f} um from the registers, "
                       f"{len(candidates)} nets of that function")
        log(summary[-1])

    # Read the patch and check it against the changed RTL on the same patterns
    patch = sim.Netlist(arguments.patch, arguments.patch_top, libraries, os.path.join(work, "patch"))
    patch_free = {}
    patch_run = sim.Simulation(patch, functions, PATTERNS, SEED, {}, patch_free)
    for name, port_data in patch.ports.items():
        for index, bit in enumerate(port_data["bits"]):
            label = name if len(port_data["bits"]) == 1 else f"{name}[{index}]"
            if port_data["direction"] == "input":
                if label not in wanted:
                    fail(f"patch input {label} has no function in {arguments.bind}")
                patch_free[("port", label)] = wanted[label]
            elif label not in outputs:
                fail(f"patch output {label} drives no register in {arguments.bind}")
    patch_run.run()
    patch_outputs = output_bits(patch)
    for name, register in outputs.items():
        key = sim.register_key(register)
        expected = runs["new"].bit_value(new_registers[key][1])
        if patch_run.bit_value(patch_outputs[name]) != expected:
            fail(f"patch output {name} differs from the changed RTL's next state of {register}")
        log(f"patch output {name} equals the changed RTL's next state of {register} on every pattern")

    # Spares that are free
    spares = {}
    for name, (master, where) in design["components"].items():
        spare = spare_check.spare_of(name)
        if spare and spare[1] not in NO_BIND:
            spares[name] = (master, spare[0], (where[0] / units, where[1] / units))
    tie_low = {}
    for net, pairs in design["nets"].items():
        match = re.match(r"^spare_g(\d+)_tie_lo$", net)
        if match:
            tie_low[match.group(1)] = net

    # Places of the patch cells: each at the mean of what its pins join
    cell_nets = {}
    net_cells = defaultdict(list)
    fixed_points = defaultdict(list)
    for name, cell in patch.cells.items():
        cell_nets[name] = {}
        for pin_name, bits in cell["connections"].items():
            cell_nets[name][pin_name] = bits[0]
            net_cells[bits[0]].append((name, pin_name))
    port_of_bit = {}
    for name, port_data in patch.ports.items():
        for index, bit in enumerate(port_data["bits"]):
            label = name if len(port_data["bits"]) == 1 else f"{name}[{index}]"
            port_of_bit[bit] = label
            if port_data["direction"] == "input":
                net = bound[label]
                drivers = [pair for pair in design["nets"][net]
                           if pair[0] != "PIN" and spare_check.pin_direction(design, masters, *pair) == "OUTPUT"]
                if drivers:
                    fixed_points[bit].append(place(drivers[0][0].replace("\\", "")))
            else:
                # A cell that drives a register's D input stands next to it,
                # since the old path to that input keeps its whole delay
                fixed_points[bit] += [place(outputs[label])] * 40
    # A bound net wired above the ECO's layers pulls its cells to its driver,
    # so that the router joins the new branch below them
    for bit, label in port_of_bit.items():
        if label in bound and bound[label] in high and fixed_points.get(bit):
            fixed_points[bit] = fixed_points[bit] * 20
            summary.append(f"input {label}: net {bound[label]} is wired above {arguments.layers}, "
                           "its cells go near its driver")
            log(summary[-1])
    positions = {name: anchor for name in patch.cells}
    for _ in range(20):
        for name in patch.cells:
            points = []
            for pin_name, bit in cell_nets[name].items():
                points += fixed_points.get(bit, [])
                points += [positions[other] for other, _ in net_cells[bit] if other != name]
            if points:
                positions[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Take the nearest free spare of each cell's master
    used = {}
    taken = set()
    order = sorted(patch.cells, key=lambda name: name)
    for name in order:
        master = patch.cells[name]["type"]
        x, y = positions[name]
        choices = sorted((abs(sx - x) + abs(sy - y), spare) for spare, (smaster, group, (sx, sy)) in spares.items()
                         if smaster == master and spare not in taken)
        if not choices:
            fail(f"no free spare of master {master} for patch cell {name}")
        distance, spare = choices[0]
        taken.add(spare)
        used[name] = spare
        summary.append(f"cell {name} {master}: spare {spare} of group {spares[spare][1]}, "
                       f"{distance:.1f} um from the mean of its pins")
        log(summary[-1])

    # Distance from each used spare to its loads, centre to origin
    for name in order:
        spare = used[name]
        x, y = spares[spare][2]
        distances = []
        for pin_name, bit in cell_nets[name].items():
            if patch.cells[name].get("port_directions", {}).get(pin_name) != "output":
                continue
            for other, _ in net_cells[bit]:
                if other != name:
                    ox, oy = spares[used[other]][2]
                    distances.append((used[other], abs(ox - x) + abs(oy - y)))
            if bit in port_of_bit and port_of_bit[bit] in outputs:
                rx, ry = place(outputs[port_of_bit[bit]])
                distances.append((outputs[port_of_bit[bit]], abs(rx - x) + abs(ry - y)))
        summary.append(f"spare {spare} drives " + ", ".join(f"{load} at {distance:.1f} um" for load, distance in distances))
        log(summary[-1])

    # An input of several nets of its function takes the one whose driver is
    # nearest to the spares that read it
    for bit, label in port_of_bit.items():
        if label not in choices or len(choices[label]) < 2:
            continue
        readers = [spares[used[other]][2] for other, _ in net_cells[bit]]
        def reach(choice):
            x, y = place(choice[1][0])
            return sum(abs(x - rx) + abs(y - ry) for rx, ry in readers)
        best = min(choices[label], key=reach)
        if best[0] != bound[label]:
            summary.append(f"input {label}: net {best[0]} from {best[1][0]}/{best[1][1]} in place of {bound[label]}, "
                           f"{reach(best):.1f} um from the spares that read it")
            log(summary[-1])
            bound[label] = best[0]

    # Nets of the patch: bound nets, the registers' new D nets and inner nets
    net_name = {}
    for bit, label in port_of_bit.items():
        net_name[bit] = bound[label] if label in bound else f"{arguments.prefix}{label}"
    for bit in net_cells:
        if bit not in net_name:
            net_name[bit] = f"{arguments.prefix}n{bit}"

    # Write the edits, the spare map and the summary
    edits = []
    spare_map = []
    changed_nets = set()
    new_nets = sorted({name for name in net_name.values() if name.startswith(arguments.prefix)})
    for net in new_nets:
        edits.append(f"eco_create_net {{{net}}}")
    for name in order:
        spare = used[name]
        def_spare = spare
        master, group, _ = spares[spare]
        for pin_name, bit in sorted(cell_nets[name].items()):
            old_net = design["pin_net"].get((def_spare, pin_name))
            if old_net:
                changed_nets.add(old_net)
                edits.append(f"eco_disconnect {{{spare}}} {pin_name}")
            edits.append(f"eco_connect {{{spare}}} {pin_name} {{{net_name[bit]}}}")
            changed_nets.add(net_name[bit])
            spare_map.append(f"used {spare} {master} {group} {pin_name} {net_name[bit]}")
    for label, register in sorted(outputs.items()):
        def_register = def_names[register]
        old_net = design["pin_net"].get((def_register, "D"))
        changed_nets.add(old_net)
        edits.append(f"eco_disconnect {{{def_register}}} D")
        edits.append(f"eco_connect {{{def_register}}} D {{{arguments.prefix}{label}}}")
        summary.append(f"register {register}: D from {old_net} to {arguments.prefix}{label}")

    # Buffers left without a load are reclaimed: each input goes to the tie
    # net of the nearest group, and the output keeps its net without a load
    tie_cells = {}
    for cell_name, (master, where) in design["components"].items():
        spare = spare_check.spare_of(cell_name)
        if spare and spare[1] == "tielo" and spare[0] in tie_low:
            tie_cells[spare[0]] = (where[0] / units, where[1] / units)
    reclaimed_outputs = set()
    for buffer in reclaimed_buffers:
        master = design["components"][buffer][0]
        x, y = place(buffer.replace("\\", ""))
        group = min(tie_cells, key=lambda g: abs(tie_cells[g][0] - x) + abs(tie_cells[g][1] - y))
        tie_net = tie_low[group]
        for pin_name in spare_check.signal_pins(masters, master, "INPUT"):
            old_net = design["pin_net"][(buffer, pin_name)]
            changed_nets.update([old_net, tie_net])
            edits.append(f"eco_disconnect {{{buffer}}} {pin_name}")
            edits.append(f"eco_connect {{{buffer}}} {pin_name} {{{tie_net}}}")
            spare_map.append(f"reclaimed {buffer} {master} {group} {pin_name} {tie_net}")
        for pin_name in spare_check.signal_pins(masters, master, "OUTPUT"):
            out_net = design["pin_net"][(buffer, pin_name)]
            changed_nets.add(out_net)
            reclaimed_outputs.add(out_net)
            spare_map.append(f"reclaimed {buffer} {master} {group} {pin_name} {out_net}")
        summary.append(f"reclaimed {buffer} ({master}): inputs to {tie_net} of group {group}")
        log(summary[-1])

    # Every other net that lost a load must keep one
    reclaimed = []
    loads_left = defaultdict(int)
    for net in changed_nets:
        for pair in design["nets"].get(net, []):
            if pair[0] != "PIN" and spare_check.pin_direction(design, masters, *pair) == "INPUT":
                loads_left[net] += 1
    for label, register in outputs.items():
        loads_left[design["pin_net"][(def_names[register], "D")]] -= 1
    for name in order:
        for pin_name, bit in cell_nets[name].items():
            if patch.cells[name].get("port_directions", {}).get(pin_name) == "input":
                loads_left[net_name[bit]] += 1
    for buffer in reclaimed_buffers:
        for pin_name in spare_check.signal_pins(masters, design["components"][buffer][0], "INPUT"):
            loads_left[design["pin_net"][(buffer, pin_name)]] -= 1
    for net, count in sorted(loads_left.items()):
        if count <= 0 and net not in reclaimed_outputs and not net.startswith("spare_g") \
                and not net.startswith(arguments.prefix):
            reclaimed.append(net)
    if reclaimed:
        fail(f"the change leaves nets without a load that no reclaimed buffer drives: {', '.join(reclaimed)}")
    if not reclaimed_buffers:
        summary.append("reclaimed cells: none, every net that lost a load keeps another")

    with open(os.path.join(arguments.out, "edits.tcl"), "w") as out:
        out.write("# Connection edits of the metal ECO, written by flow/metal_eco_map.py\n")
        out.write("\n".join(edits) + "\n")
    with open(os.path.join(arguments.out, "changed_nets.txt"), "w") as out:
        out.write("\n".join(sorted(changed_nets)) + "\n")
    with open(os.path.join(arguments.out, "spare_map.txt"), "w") as out:
        out.write("# Spares used and reclaimed by the metal ECO, written by flow/metal_eco_map.py\n")
        out.write("# state cell master group pin net\n")
        out.write("\n".join(spare_map) + "\n")
    with open(os.path.join(arguments.out, "summary.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    kinds = Counter(patch.cells[name]["type"] for name in patch.cells)
    print(f"Metal ECO map: PASS, {len(changed)} changed registers, {len(used)} spares "
          f"({', '.join(f'{master} {count}' for master, count in sorted(kinds.items()))}), "
          f"{len(changed_nets)} nets changed, {len(new_nets)} of them new")
    return 0


if __name__ == "__main__":
    sys.exit(main())
