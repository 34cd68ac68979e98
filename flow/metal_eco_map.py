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


# Read the binding: a function for each patch input, a register for each
# output, and a spare flip-flop for each new register. An output may drive
# the buffers in front of its register's D input ("before buffers") or
# reach it through spare buffers of its own (hold=N).
def read_binding(path):
    inputs = {}
    outputs = {}
    spare_outputs = {}
    options = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.match(r"^(\S+)\s+(.+)$", line)
            if not match:
                fail(f"{path}:{number}: cannot read '{line}'")
            name, expression = match.groups()
            register = re.match(r'^(spare_)?register\("([^"]+)"((?:\s*,\s*(?:"before buffers"|hold=\d+))*)\)$',
                                expression)
            if register:
                (spare_outputs if register.group(1) else outputs)[name] = register.group(2)
                hold = re.search(r"hold=(\d+)", register.group(3))
                options[name] = {"before": "before buffers" in register.group(3),
                                 "hold": int(hold.group(1)) if hold else 0}
            elif "register(" in expression:
                fail(f"{path}:{number}: cannot read '{line}'")
            else:
                inputs[name] = expression
    return inputs, outputs, spare_outputs, options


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
    parser.add_argument("--avoid", help="spares not to take, a name a line with # comments")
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
    inputs, outputs, spare_outputs, output_options = read_binding(arguments.bind)
    added = sorted(set(new_registers) - set(old_registers))
    if added != sorted(sim.register_key(name) for name in spare_outputs.values()):
        fail(f"the changed RTL adds the registers {', '.join(added) or 'none'}, "
             f"but the binding gives spares to {', '.join(spare_outputs.values()) or 'none'}")
    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        fail(f"registers differ between the synthesized netlists: {', '.join(missing[:5])}")
    kept = sorted(set(new_registers) - set(added))
    missing = sorted(set(kept) - set(base_registers))
    if missing:
        fail(f"registers of the changed RTL missing from the layout: {', '.join(missing[:5])}")
    if added:
        log(f"registers that the changed RTL adds, each on a spare flip-flop: {', '.join(added)}")
    changed = sorted(key for key in kept
                     if runs["old"].bit_value(old_registers[key][1]) != runs["new"].bit_value(new_registers[key][1]))
    changed_base = sorted(key for key in kept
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
                 "reg": lambda n: Signal(reg(n)), "pin": lambda c, p: Signal(pin(c, p)),
                 "newreg": lambda n: Signal(reg(n))}
    # An input on a port's path takes its net behind a spare buffer of its
    # own, so that the net gains one small load at the end nearest the patch
    buffered = set()
    for name, expression in list(inputs.items()):
        match = re.match(r'^behind_buffer\((.+)\)$', expression)
        if match:
            buffered.add(name)
            inputs[name] = match.group(1)
    # An input that reads a new register's state takes the output of its
    # spare flip-flop, which has only QN
    new_states = {}
    for name, expression in inputs.items():
        match = re.match(r'^~newreg\("([^"]+)"\)$', expression)
        if match:
            if match.group(1) not in spare_outputs.values():
                fail(f"input {name} reads {match.group(1)}, which the binding gives no spare")
            new_states[name] = match.group(1)
        elif "newreg" in expression:
            fail(f"input {name}: a new register is read only inverted, as ~newreg(...)")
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
        if name in new_states:
            continue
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

    # An output that drives the buffers in front of its register takes the
    # input of the first of them, and those buffers stay
    drive_points = {}
    for label, register in outputs.items():
        def_register = def_names.get(register)
        net = design["pin_net"].get((def_register, "D")) if def_register else None
        if net is None:
            fail(f"no D net at {register}")
        if output_options[label]["before"]:
            _, skipped = buffer_chain(design, masters, net)
            if not skipped:
                fail(f"output {label}: no buffer in front of the D input of {register}")
            first = skipped[-1]
            pins = spare_check.signal_pins(masters, design["components"][first][0], "INPUT")
            drive_points[label] = (first, pins[0])
            reclaimed_buffers = [buffer for buffer in reclaimed_buffers if buffer not in skipped]
            summary.append(f"output {label}: drives {first} {pins[0]}, in front of {', '.join(skipped)}")
            log(summary[-1])
        else:
            drive_points[label] = (def_register, "D")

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
            elif label not in outputs and label not in spare_outputs:
                fail(f"patch output {label} drives no register in {arguments.bind}")
    patch_run.run()
    patch_outputs = output_bits(patch)
    for name, register in outputs.items():
        key = sim.register_key(register)
        expected = runs["new"].bit_value(new_registers[key][1])
        if patch_run.bit_value(patch_outputs[name]) != expected:
            fail(f"patch output {name} differs from the changed RTL's next state of {register}")
        log(f"patch output {name} equals the changed RTL's next state of {register} on every pattern")
    for name, register in spare_outputs.items():
        expected = runs["new"].bit_value(new_registers[sim.register_key(register)][1])
        if patch_run.bit_value(patch_outputs[name]) != expected:
            fail(f"patch output {name} differs from the changed RTL's next state of {register}")
        log(f"patch output {name} equals the changed RTL's next state of {register} on every pattern")

    # Spares that are free, less those that the route found no room at
    avoid = set()
    if arguments.avoid:
        with open(arguments.avoid) as text:
            avoid = {line.split("#", 1)[0].strip() for line in text} - {""}
        unknown = sorted(name for name in avoid if name not in design["components"])
        if unknown:
            fail(f"{arguments.avoid} names spares that the layout does not have: {', '.join(unknown)}")
        log(f"spares not taken: {', '.join(sorted(avoid))}")
    spares = {}
    for name, (master, where) in design["components"].items():
        spare = spare_check.spare_of(name)
        if spare and spare[1] not in NO_BIND and name not in avoid:
            spares[name] = (master, spare[0], (where[0] / units, where[1] / units))
    tie_low = {}
    for net, pairs in design["nets"].items():
        match = re.match(r"^spare_g(\d+)_tie_lo$", net)
        if match:
            tie_low[match.group(1)] = net

    # Each new register takes the nearest free spare flip-flop on the core
    # clock, which keeps its clock, scan enable and place in its chain
    spare_flops = {}
    for name, (master, where) in design["components"].items():
        spare = spare_check.spare_of(name)
        if spare and spare[1] == "flop":
            spare_flops[name] = (master, spare[0], (where[0] / units, where[1] / units))
    # The spare's place is weighed against the drivers of the inputs that its
    # D input reads and the registers that its output reaches in the patch
    def cone(start_bits, forward):
        seen = set(start_bits)
        todo = list(start_bits)
        while todo:
            bit = todo.pop()
            for cell in patch.cells.values():
                directions = cell.get("port_directions", {})
                pins = cell["connections"]
                ins = [b[0] for pin_name, b in pins.items() if directions.get(pin_name) == "input"]
                outs = [b[0] for pin_name, b in pins.items() if directions.get(pin_name) == "output"]
                near, far = (ins, outs) if forward else (outs, ins)
                if bit in near:
                    for other in far:
                        if other not in seen:
                            seen.add(other)
                            todo.append(other)
        return seen

    def label_bits(label):
        name, _, index = label.partition("[")
        return [patch.ports[name]["bits"][int(index.rstrip("]")) if index else 0]]

    def driver_place(net):
        pairs = [pair for pair in design["nets"].get(net, [])
                 if pair[0] != "PIN" and spare_check.pin_direction(design, masters, *pair) == "OUTPUT"]
        return place(pairs[0][0].replace("\\", "")) if pairs else None

    new_registers = []
    for label, register in sorted(spare_outputs.items()):
        points = []
        reads = cone(label_bits(label), False)
        for name in inputs:
            if name in bound and label_bits(name)[0] in reads and driver_place(bound[name]):
                points.append(driver_place(bound[name]))
        for name, state in new_states.items():
            if state == register:
                reaches = cone(label_bits(name), True)
                points += [place(outputs[other]) for other in outputs if label_bits(other)[0] in reaches]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else anchor
        choices = sorted((abs(sx - centre[0]) + abs(sy - centre[1]), spare)
                         for spare, (_, _, (sx, sy)) in spare_flops.items() if spare not in outputs.values())
        if not choices:
            fail(f"no free spare flip-flop for {register}")
        distance, spare = choices[0]
        if design["pin_net"].get((spare, "D")) != tie_low.get(spare_flops[spare][1]):
            fail(f"spare {spare} has its D input off its group's tie net")
        outputs[label] = spare
        def_names[spare] = spare
        drive_points[label] = (spare, "D")
        new_registers.append((spare, register))
        for name, state in new_states.items():
            if state == register:
                bound[name] = design["pin_net"][(spare, "QN")]
                summary.append(f"input {name}: net {bound[name]}, the QN output of spare {spare}")
                log(summary[-1])
        summary.append(f"register {register}: spare {spare} of group {spare_flops[spare][1]}, "
                       f"{distance:.1f} um from the mean of {len(points)} drivers and registers of its cone")
        log(summary[-1])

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
                fixed_points[bit] += [place(drive_points[label][0].replace("\\", ""))] * 40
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

    # A buffered input's spare buffer stands nearest to the spares that read
    # it, and its input joins the bound net there
    buffers = {}
    for bit, label in sorted(port_of_bit.items(), key=lambda item: item[1]):
        if label not in buffered:
            continue
        readers = [spares[used[other]][2] for other, _ in net_cells[bit]]
        if not readers:
            fail(f"input {label} has no reader in the patch")
        x = sum(p[0] for p in readers) / len(readers)
        y = sum(p[1] for p in readers) / len(readers)
        choices = sorted((abs(sx - x) + abs(sy - y), spare) for spare, (smaster, group, (sx, sy)) in spares.items()
                         if smaster.startswith("BUF") and spare not in taken)
        if not choices:
            fail(f"no free spare buffer for input {label}")
        distance, spare = choices[0]
        taken.add(spare)
        buffers[label] = spare
        summary.append(f"input {label}: net {bound[label]} behind spare {spare} of group {spares[spare][1]}, "
                       f"{distance:.1f} um from the mean of the {len(readers)} spares that read it")
        log(summary[-1])

    # Nets of the patch: bound nets, the registers' new D nets and inner nets
    net_name = {}
    for bit, label in port_of_bit.items():
        if label in buffers:
            net_name[bit] = f"{arguments.prefix}{label}_buffered"
        else:
            net_name[bit] = bound[label] if label in bound else f"{arguments.prefix}{label}"
    for bit in net_cells:
        if bit not in net_name:
            net_name[bit] = f"{arguments.prefix}n{bit}"

    # Write the edits, the spare map and the summary
    edits = []
    spare_map = []
    changed_nets = set()
    new_nets = sorted({name for name in net_name.values() if name.startswith(arguments.prefix)})
    hold_buffers = []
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
    for label, spare in sorted(buffers.items()):
        master, group, _ = spares[spare]
        for pin_name, net in (("A", bound[label]), ("Y", f"{arguments.prefix}{label}_buffered")):
            old_net = design["pin_net"].get((spare, pin_name))
            if old_net:
                changed_nets.add(old_net)
                edits.append(f"eco_disconnect {{{spare}}} {pin_name}")
            edits.append(f"eco_connect {{{spare}}} {pin_name} {{{net}}}")
            changed_nets.add(net)
            spare_map.append(f"used {spare} {master} {group} {pin_name} {net}")
    for label, register in sorted(outputs.items()):
        def_register = def_names[register]
        cell, pin = drive_points[label]

        # Reach the register through a chain of spare buffers, for hold
        driven = f"{arguments.prefix}{label}"
        rx, ry = place(cell.replace("\\", ""))
        for index in range(1, output_options[label]["hold"] + 1):
            choices = sorted((abs(sx - rx) + abs(sy - ry), spare) for spare, (smaster, group, (sx, sy)) in spares.items()
                             if smaster.startswith("BUF") and spare not in taken)
            if not choices:
                fail(f"no free spare buffer for the hold chain of {label}")
            distance, spare = choices[0]
            taken.add(spare)
            master, group, _ = spares[spare]
            chained = f"{arguments.prefix}{label}_hold{index}"
            new_nets.append(chained)
            edits.append(f"eco_create_net {{{chained}}}")
            for buffer_pin, net in (("A", driven), ("Y", chained)):
                old_net = design["pin_net"].get((spare, buffer_pin))
                if old_net:
                    changed_nets.add(old_net)
                    edits.append(f"eco_disconnect {{{spare}}} {buffer_pin}")
                edits.append(f"eco_connect {{{spare}}} {buffer_pin} {{{net}}}")
                changed_nets.add(net)
                spare_map.append(f"used {spare} {master} {group} {buffer_pin} {net}")
            summary.append(f"output {label}: hold buffer {index}, spare {spare} of group {group}, "
                           f"{distance:.1f} um from {cell}")
            log(summary[-1])
            driven = chained
            hold_buffers.append(spare)

        old_net = design["pin_net"].get((cell, pin))
        changed_nets.add(old_net)
        edits.append(f"eco_disconnect {{{cell}}} {pin}")
        edits.append(f"eco_connect {{{cell}}} {pin} {{{driven}}}")
        summary.append(f"register {register}: {cell} {pin} from {old_net} to {driven}")
        if label in spare_outputs:
            master, group, _ = spare_flops[def_register]
            for pin_name in spare_check.signal_pins(masters, master, "INPUT") + \
                    spare_check.signal_pins(masters, master, "OUTPUT"):
                net = driven if pin_name == "D" else design["pin_net"].get((def_register, pin_name))
                spare_map.append(f"used {def_register} {master} {group} {pin_name} {net}")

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
        loads_left[design["pin_net"][drive_points[label]]] -= 1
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
    with open(os.path.join(arguments.out, "new_registers.txt"), "w") as out:
        out.write("# Spare flip-flops that hold the changed RTL's new registers, written by flow/metal_eco_map.py\n")
        out.write("# spare register\n")
        out.write("".join(f"{spare} {register}\n" for spare, register in new_registers))
    with open(os.path.join(arguments.out, "summary.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    kinds = Counter(patch.cells[name]["type"] for name in patch.cells)
    print(f"Metal ECO map: PASS, {len(changed)} changed registers, {len(spare_outputs)} new, "
          f"{len(used) + len(buffers) + len(hold_buffers) + len(spare_outputs)} spares "
          f"({', '.join(f'{master} {count}' for master, count in sorted(kinds.items()))}), "
          f"{len(changed_nets)} nets changed, {len(new_nets)} of them new")
    return 0


if __name__ == "__main__":
    sys.exit(main())
