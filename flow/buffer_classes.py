#!/usr/bin/env python3
# Buffers and delay cells by path class

import argparse
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_PORTS = ("clk", "s_axi_aclk")
AXI_CLOCK_PORT = "s_axi_aclk"
PORT_GROUPS = (
    (re.compile(r"^(pred|src)_"), "pred/src"),
    (re.compile(r"^job_"), "job"),
    (re.compile(r"^res_"), "res"),
    (re.compile(r"^(rst_n|s_axi_aresetn)$"), "reset"),
    (re.compile(r"^s_axi_"), "s_axi"),
    (re.compile(r"^test_mode$"), "test_mode"),
    (re.compile(r"^scan_en$"), "scan_en"),
    (re.compile(r"^scan_in(\[\d+\])?$"), "scan_in"),
    (re.compile(r"^scan_out(\[\d+\])?$"), "scan_out"),
)
FUNCTIONAL_PORTS = ("pred/src", "job", "res", "s_axi")
TEST_STARTS = {"scan_in", "scan_en", "test_mode"}
SCAN_ENDS = {"scan input", "scan enable", "scan_out", "test"}
CLASSES = ("input ports", "output ports", "between the domains", "scan", "lanes", "other", "unloaded")
APART = ("clock trees", "spares")
COUNTED = ("buffer", "delay", "inverter")

LANE = re.compile(r"^g_lane\\?\[\d+\\?\]\.(u_lane|u_weight)/")
SYNTHESIZED = re.compile(r"^_\d+_$|\$|\.")
PREFIX = re.compile(r"^([A-Za-z_]*[A-Za-z])")
FAMILY = re.compile(r"^([A-Z]+\d*?)(x\d+f?|xp\d+)_")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY"}
DEF_SKIPPED = {"VIAS", "SPECIALNETS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
               "BLOCKAGES", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES"}
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def default_lefs():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    names = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    return [str(folder / name) for name in names + ["fakeram_256x128.lef", "fakeram_256x64.lef"]]


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read {what} {path}: {getattr(error, 'strerror', None) or error}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 22), b""):
                digest.update(block)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


# Read the masters' signal pins and areas
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path, "LEF")
        found = 0
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.MULTILINE)
            if not size or not kind:
                raise ReadError(f"macro {name} in {path} has no SIZE or CLASS")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                if not direction:
                    raise ReadError(f"pin {name}/{pin} in {path} has no direction")
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    pins[pin] = direction.group(1)
            masters[name] = {"pins": pins, "area": float(size.group(1)) * float(size.group(2)),
                             "block": kind.group(1) == "BLOCK"}
            found += 1
        if not found:
            raise ReadError(f"no MACRO in {path}")
    return masters


# Read a routed DEF, checking the form of every line
def section(lines, index, keyword):
    """Statements of a section as (line number, text), and the index after its END line."""
    statements = []
    current = None
    while index < len(lines):
        stripped = lines[index].strip()
        index += 1
        if not stripped or stripped.startswith("#"):
            continue
        if current is None:
            if stripped.split()[:2] == ["END", keyword]:
                return statements, index
            if not stripped.startswith("- "):
                raise ReadError(f"line {index}: cannot read '{stripped[:80]}' in {keyword}")
            current = (index, [])
        current[1].append(stripped)
        if stripped.endswith(";"):
            statements.append((current[0], " ".join(current[1])))
            current = None
    raise ReadError(f"{keyword} has no END")


def read_nets(lines, index, nets):
    """Connections of every net; the wiring is checked for its form and skipped."""
    name = None
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        ends = words[-1] == ";"
        if ends:
            words = words[:-1]
        if name is None:
            if words[:2] == ["END", "NETS"]:
                return index
            if words[:1] != ["-"] or len(words) < 2:
                raise ReadError(f"line {index}: cannot read '{lines[index - 1].strip()[:80]}' in NETS")
            name, pins, state = words[1], [], "connections"
            words = words[2:]
        elif words[0] == "(" and state == "connections" or words[0] == "+":
            pass
        elif words[0] == "NEW" and state == "wiring":
            words = []
        else:
            raise ReadError(f"line {index}: cannot read '{lines[index - 1].strip()[:80]}' in net {plain(name)}")

        # Read the connections up to the first attribute
        while state == "connections" and words:
            if words[0] == "+":
                state = "attributes"
                break
            if len(words) < 4 or words[0] != "(" or words[3] != ")":
                raise ReadError(f"line {index}: cannot read the connections of net {plain(name)}")
            pins.append((words[1], words[2]))
            words = words[4:]
        if state == "attributes" and set(words) & {"ROUTED", "FIXED", "COVER", "NOSHIELD"}:
            state = "wiring"
        if ends:
            nets[name] = pins
            name = None
    raise ReadError("NETS has no END")


def read_def(path):
    lines = read_text(path, "DEF").splitlines()
    design = {"components": {}, "ports": {}, "nets": {}}
    declared = {}
    index = 0
    while index < len(lines):
        stripped = lines[index].strip()
        words = stripped.split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if words == ["END", "DESIGN"]:
            break
        if keyword in DEF_STATEMENTS and stripped.endswith(";"):
            continue
        if keyword in DEF_SKIPPED:
            while index < len(lines) and lines[index].split()[:2] != ["END", keyword]:
                index += 1
            if index == len(lines):
                raise ReadError(f"{keyword} has no END")
            index += 1
            continue
        if keyword not in ("COMPONENTS", "PINS", "NETS") or len(words) != 3 or not words[1].isdigit():
            raise ReadError(f"line {index}: cannot read '{stripped[:80]}'")
        declared[keyword] = int(words[1])
        if keyword == "NETS":
            index = read_nets(lines, index, design["nets"])
            continue
        statements, index = section(lines, index, keyword)
        for line, text in statements:
            if keyword == "COMPONENTS":
                match = re.match(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$", text)
                if not match:
                    raise ReadError(f"line {line}: cannot read component '{text[:80]}'")
                design["components"][match.group(1)] = match.group(2)
                continue
            match = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+\S+", text)
            direction = re.search(r"\+\s+DIRECTION\s+(INPUT|OUTPUT|INOUT)\b", text)
            if not match or not direction:
                raise ReadError(f"line {line}: cannot read port '{text[:80]}'")
            if not re.search(r"\+\s+USE\s+(POWER|GROUND)\b", text):
                design["ports"][match.group(1)] = direction.group(1)
        if keyword == "PINS" and declared[keyword] != len(statements):
            raise ReadError(f"PINS declares {declared[keyword]}, {len(statements)} read")
    else:
        raise ReadError("no END DESIGN")
    for keyword, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        if keyword not in declared:
            raise ReadError(f"no {keyword} section")
        if declared[keyword] != len(design[key]):
            raise ReadError(f"{keyword} declares {declared[keyword]}, {len(design[key])} read")
    return design


# Read a netlist of declarations, assignments and cells
def read_netlist(path, masters):
    text = re.sub(r"//[^\n]*", "", read_text(path, "netlist"))
    body = re.search(r"^\s*module\s+\S+\s*\([^;]*\)\s*;(.*)^\s*endmodule\s*$", text, re.MULTILINE | re.DOTALL)
    if not body:
        raise ReadError(f"cannot read the module of {path}")
    cells = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire)\s", statement) or \
                re.match(r"^assign\s+\S+\s*=\s*\S+$", statement):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.DOTALL)
        if not match or match.group(1) not in masters:
            raise ReadError(f"cannot read '{' '.join(statement.split())[:80]}' in {path}")
        master, name, connections = match.groups()
        if CONNECTION.sub("", connections).replace(",", "").strip():
            raise ReadError(f"cannot read the connections of {name} in {path}")
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                items = [item.strip() for item in net[1:-1].split(",")]
                for bit, item in enumerate(reversed(items)):
                    pins[f"{pin}[{bit}]"] = item
            elif net:
                pins[pin] = net
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in pins.items() if "'" not in net})
    return cells


def compare_netlist(design, netlist):
    """The netlist must hold the DEF's cells, masters and connections."""
    cells = {plain(name): master for name, master in design["components"].items() if not PHYSICAL.match(master)}
    if set(cells) != set(netlist):
        only_def = sorted(set(cells) - set(netlist))
        only_netlist = sorted(set(netlist) - set(cells))
        raise ReadError(f"the netlist and the DEF differ in cells: {len(only_def)} only in the DEF "
                        f"({', '.join(only_def[:3])}), {len(only_netlist)} only in the netlist "
                        f"({', '.join(only_netlist[:3])})")
    masters = [name for name in cells if cells[name] != netlist[name][0]]
    if masters:
        raise ReadError(f"{len(masters)} cells differ in master between the netlist and the DEF, {masters[0]} first")
    connections = {(plain(instance), plain(pin)): plain(net) for net, pins in design["nets"].items()
                   for instance, pin in pins if instance != "PIN"}
    netlist_connections = {(name, pin): net for name, (_, pins) in netlist.items() for pin, net in pins.items()}
    if connections != netlist_connections:
        differ = sorted(set(connections.items()) ^ set(netlist_connections.items()))
        raise ReadError(f"{len(differ)} connections differ between the netlist and the DEF, {differ[0]} first")
    return len(cells), len(connections)


# Design graph
class Design:
    def __init__(self, design, masters):
        self.masters = masters
        self.cells = design["components"]
        self.ports = design["ports"]
        self.nets = design["nets"]
        unknown = sorted({master for master in self.cells.values() if master not in masters})
        if unknown:
            raise ReadError(f"{len(unknown)} masters are in no LEF: {', '.join(unknown[:5])}")
        self.pin_net = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = net
                direction = self.direction(instance, pin)
                if direction in ("OUTPUT", "INOUT"):
                    self.drivers[net].append((instance, pin))
                if direction in ("INPUT", "INOUT"):
                    self.loads[net].append((instance, pin))
        self.kinds = {instance: self.find_kind(instance) for instance in self.cells}

    def direction(self, instance, pin):
        if instance == "PIN":
            if pin not in self.ports:
                raise ReadError(f"port {plain(pin)} is not in PINS")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports[pin], "INOUT")
        if instance not in self.cells:
            raise ReadError(f"net pin {plain(instance)}/{pin} names no component")
        pins = self.masters[self.cells[instance]]["pins"]
        if pin not in pins:
            raise ReadError(f"{self.cells[instance]} has no pin {pin} ({plain(instance)})")
        return pins[pin]

    def pins(self, instance, direction):
        return sorted(pin for pin, pin_direction in self.masters[self.cells[instance]]["pins"].items()
                      if pin_direction == direction)

    def find_kind(self, instance):
        master = self.cells[instance]
        pins = self.masters[master]["pins"]
        if self.masters[master]["block"]:
            return "macro"
        if PHYSICAL.match(master):
            return "physical"
        if "GCLK" in pins:
            return "clock gate"
        if "CLK" in pins:
            return "flop"
        if master.startswith("TIE"):
            return "tie"
        if len(self.pins(instance, "INPUT")) == 1 and len(self.pins(instance, "OUTPUT")) == 1:
            for prefixes, kind in ((("BUF",), "buffer"), (("HB",), "delay"), (("INV", "CKINV"), "inverter")):
                if master.startswith(prefixes):
                    return kind
        return "gate"

    def input_net(self, instance):
        return self.pin_net.get((instance, self.pins(instance, "INPUT")[0]))

    def output_net(self, instance):
        outputs = self.pins(instance, "OUTPUT")
        return self.pin_net.get((instance, outputs[0])) if outputs else None


def port_group(port):
    for pattern, group in PORT_GROUPS:
        if pattern.match(plain(port)):
            return group
    raise ReadError(f"port {plain(port)} belongs to no interface")


# Trace the clock trees through buffers, inverters, clock gates and the clock mux
def clock_trees(graph):
    tree_cells = set()
    tree_nets = set()
    sinks = defaultdict(set)
    for port in CLOCK_PORTS:
        if port not in graph.ports:
            raise ReadError(f"no clock port {port}")
        reached = set()
        stack = [net for net, pins in graph.nets.items() if ("PIN", port) in pins]
        while stack:
            net = stack.pop()
            tree_nets.add(net)
            for instance, pin in graph.loads[net]:
                if instance == "PIN":
                    raise ReadError(f"clock {port} reaches port {plain(pin)}")
                kind = graph.kinds[instance]
                if kind in ("flop", "macro"):
                    if pin not in ("CLK", "clk"):
                        raise ReadError(f"clock {port} reaches {plain(instance)}/{pin}")
                    sinks[instance].add(port)
                    continue
                if kind == "clock gate" and pin != "CLK":
                    raise ReadError(f"clock {port} reaches {plain(instance)}/{pin}")
                if instance not in reached:
                    reached.add(instance)
                    tree_cells.add(instance)
                    output = graph.output_net(instance)
                    if output:
                        stack.append(output)

    # A register that the AXI clock reaches, through the clock mux, is in its domain
    domains = {instance: "axi_clk" if AXI_CLOCK_PORT in ports else "clk" for instance, ports in sinks.items()}
    return tree_cells, tree_nets, domains


# Collect the start and end points of every net's cones
def cones(graph, tree_cells, tree_nets, domains):
    starts = defaultdict(set)
    ends = defaultdict(set)
    gates = []
    for instance, kind in graph.kinds.items():
        if kind in ("flop", "macro"):
            if instance not in domains:
                raise ReadError(f"{plain(instance)} ({graph.cells[instance]}) is on no clock tree")
            domain = domains[instance]
            for pin in graph.pins(instance, "OUTPUT"):
                net = graph.pin_net.get((instance, pin))
                if net:
                    starts[net] |= {domain, "sram"} if kind == "macro" else {domain}
            for pin in graph.pins(instance, "INPUT"):
                net = graph.pin_net.get((instance, pin))
                if net and pin not in ("CLK", "clk"):
                    ends[net].add({"SI": "scan input", "SE": "scan enable"}.get(pin, domain))
        elif kind == "clock gate" or instance in tree_cells:
            for pin in graph.pins(instance, "INPUT"):
                net = graph.pin_net.get((instance, pin))
                if net and net not in tree_nets:
                    ends[net].add("clock gate enable" if pin == "ENA" else "test")
        elif kind not in ("tie", "physical"):
            gates.append(instance)
    for net, pins in graph.nets.items():
        for instance, pin in pins:
            if instance == "PIN" and pin not in CLOCK_PORTS:
                (starts if graph.ports[pin] == "INPUT" else ends)[net].add(port_group(pin))

    # Order the gates from their inputs, so that a cone is whole when it is read
    gate_set = set(gates)
    inputs = {}
    followers = defaultdict(list)
    waiting = Counter()
    for instance in gates:
        inputs[instance] = [graph.pin_net[(instance, pin)] for pin in graph.pins(instance, "INPUT")
                            if (instance, pin) in graph.pin_net]
        for net in inputs[instance]:
            for driver, _ in graph.drivers[net]:
                if driver in gate_set:
                    followers[driver].append(instance)
                    waiting[instance] += 1
    order = [instance for instance in gates if not waiting[instance]]
    for instance in order:
        for follower in followers[instance]:
            waiting[follower] -= 1
            if not waiting[follower]:
                order.append(follower)
    if len(order) != len(gates):
        looped = sorted(plain(instance) for instance in gates if waiting[instance])
        raise ReadError(f"{len(looped)} gates are on combinational loops: {', '.join(looped[:3])}")

    # Carry the starts forward and the ends back
    for instance in order:
        output = graph.output_net(instance)
        if output:
            for net in inputs[instance]:
                starts[output] |= starts[net]
    for instance in reversed(order):
        output = graph.output_net(instance)
        if output:
            for net in inputs[instance]:
                ends[net] |= ends[output]
    return starts, ends


# Trace the buffer chains to their driving and loaded pins
def is_chain_cell(graph, instance, tree_cells):
    return instance != "PIN" and instance not in tree_cells and graph.kinds[instance] in COUNTED


def chain_driver(graph, net, tree_cells):
    depth = 0
    while net:
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            break
        if not is_chain_cell(graph, drivers[0][0], tree_cells):
            return drivers[0], depth
        depth += 1
        net = graph.input_net(drivers[0][0])
    return ("none", ""), depth


def chain_loads(graph, net, tree_cells):
    found = []
    stack = [net] if net else []
    while stack:
        for instance, pin in graph.loads.get(stack.pop(), []):
            if is_chain_cell(graph, instance, tree_cells):
                output = graph.output_net(instance)
                if output:
                    stack.append(output)
            else:
                found.append((instance, pin))
    return found


def origin(name):
    """Synthesis, or the name prefix of the step that added the cell."""
    leaf = plain(name).rsplit("/", 1)[-1]
    if SYNTHESIZED.search(leaf):
        return "synthesis"
    match = PREFIX.match(leaf)
    prefix = match.group(1).rstrip("_") if match else leaf
    for step in ("port", "spare", "eco", "clkbuf", "scan_enable"):
        if prefix.startswith(step):
            return step
    return prefix


def family(master):
    match = FAMILY.match(master)
    name = match.group(1) if match else master.split("_")[0]
    return "HB" if re.match(r"^HB\d$", name) else name


def lane_of(name):
    match = LANE.match(name)
    return plain(match.group(0)).rstrip("/") if match else None


def classify(graph, instance, starts, ends, driver, loads):
    """Class and sub-class of one buffer, delay cell or added inverter."""
    if not loads:
        return "unloaded", "drives nothing" if not graph.loads.get(graph.output_net(instance)) else \
            "drives unloaded cells"
    before = set(starts.get(graph.input_net(instance), ()))
    after = set(ends.get(graph.output_net(instance), ()))

    # The reset ports and test_mode reach the logic beyond the synchronizers
    # only through the test bypass, so they count where nothing else starts
    if before and before <= TEST_STARTS | {"reset"} and not before <= TEST_STARTS:
        return "input ports", "reset"
    if before and before <= TEST_STARTS:
        return "scan", next(start for start in ("scan_in", "scan_en", "test_mode") if start in before)
    before -= TEST_STARTS | {"reset"}
    if after and after <= SCAN_ENDS:
        return "scan", next(end for end in ("scan_out", "scan input", "scan enable", "test") if end in after)
    after -= SCAN_ENDS

    # Check the ports and the paths between the domains
    ports = [group for group in FUNCTIONAL_PORTS if group in before]
    if ports:
        return "input ports", "+".join(ports)
    ports = [group for group in FUNCTIONAL_PORTS if group in after]
    if ports:
        return "output ports", "+".join(ports)
    crossing = [f"{launch} to {capture}" for launch, capture in (("clk", "axi_clk"), ("axi_clk", "clk"))
                if launch in before and capture in after]
    if crossing:
        return "between the domains", " and ".join(crossing)

    # Take a lane's own cells and those between cells of one lane
    lane = lane_of(instance)
    load_lanes = {lane_of(load[0]) for load in loads}
    if not lane and load_lanes == {lane_of(driver[0])}:
        lane = lane_of(driver[0])
    if lane:
        return "lanes", lane.split(".")[-1]
    if not before:
        return "other", "constant"
    if "sram" in before:
        return "other", "SRAM read"
    if driver[0].startswith("u_rst_sync"):
        return "other", "reset tree"
    if lane_of(driver[0]):
        return "other", "from a lane"
    if None not in load_lanes:
        return "other", "into the lanes"
    return "other", "control"


def scan_links(graph, tree_cells):
    """Scan connections between flip-flops, by whether both hang on one leaf clock net."""
    links = defaultdict(lambda: [0, 0, 0])
    for instance, kind in graph.kinds.items():
        if kind != "flop" or (instance, "SI") not in graph.pin_net:
            continue
        (driver, _), depth = chain_driver(graph, graph.pin_net[(instance, "SI")], tree_cells)
        if driver in ("PIN", "none") or graph.kinds[driver] != "flop":
            continue
        shared = graph.pin_net.get((driver, "CLK")) == graph.pin_net.get((instance, "CLK"))
        entry = links["one leaf net" if shared else "two leaf nets"]
        entry[0] += 1
        entry[1] += depth > 0
        entry[2] += depth
    return links


def analyse(label, def_path, netlist_path, masters):
    print(f"buffer_classes: {label}: reading {def_path}")
    digest = sha256(def_path)
    design = read_def(def_path)
    graph = Design(design, masters)
    print(f"buffer_classes: {label}: {len(graph.cells)} components, {len(graph.nets)} nets, "
          f"{len(graph.ports)} ports, sha256 {digest[:8]}")
    if netlist_path:
        print(f"buffer_classes: {label}: reading {netlist_path}")
        cells, connections = compare_netlist(design, read_netlist(netlist_path, masters))
        print(f"buffer_classes: {label}: the netlist holds the DEF's {cells} cells and macros and its "
              f"{connections} cell connections")

    print(f"buffer_classes: {label}: tracing the clock trees")
    tree_cells, tree_nets, domains = clock_trees(graph)
    flops = Counter(domain for instance, domain in domains.items() if graph.kinds[instance] == "flop")
    print(f"buffer_classes: {label}: {len(tree_cells)} clock tree cells, flip-flops by domain: "
          + ", ".join(f"{domain} {count}" for domain, count in sorted(flops.items())))
    print(f"buffer_classes: {label}: tracing the cones")
    starts, ends = cones(graph, tree_cells, tree_nets, domains)

    print(f"buffer_classes: {label}: classifying")
    rows = []
    logic = []
    for instance, master in sorted(graph.cells.items()):
        kind = graph.kinds[instance]
        if kind == "physical":
            continue
        area = graph.masters[master]["area"]
        source = origin(instance)
        if kind != "macro" and source != "spare":
            logic.append({"origin": source, "family": family(master), "area": area})
        if kind not in COUNTED or kind == "inverter" and source == "synthesis" and instance not in tree_cells:
            continue
        driver, depth = chain_driver(graph, graph.input_net(instance), tree_cells)
        loads = chain_loads(graph, graph.output_net(instance), tree_cells)
        if source == "spare":
            group, subclass = "spares", ""
        elif instance in tree_cells:
            group, subclass = "clock trees", ""
        else:
            group, subclass = classify(graph, instance, starts, ends, driver, loads)
        rows.append({"name": plain(instance), "master": master, "kind": kind, "origin": source, "area": area,
                     "class": group, "subclass": subclass, "depth": depth,
                     "driver": "/".join(plain(part) for part in driver if part), "loads": len(loads),
                     "first_load": "/".join(plain(part) for part in loads[0]) if loads else ""})
    spares = [row for row in rows if row["class"] == "spares"]
    print(f"buffer_classes: {label}: {len(rows) - len(spares)} buffers, delay cells and added inverters "
          f"classified, {len(spares)} spares apart")
    return {"label": label, "def": def_path, "sha": digest, "rows": rows, "logic": logic,
            "scan_links": scan_links(graph, tree_cells)}


# Tables
def tally(rows, key):
    counts = defaultdict(lambda: [0, 0.0])
    for row in rows:
        entry = counts[key(row)]
        entry[0] += 1
        entry[1] += row["area"]
    return counts


def comparison(row_sets, key, order=None):
    """Count and area in each set of rows, and the change in count from the first set to the last."""
    tallies = [tally(rows, key) for rows in row_sets]
    keys = order or sorted(set().union(*tallies), key=lambda item: (-max(t[item][0] for t in tallies if item in t),
                                                                    item))
    table = []
    for item in keys:
        if any(item in t for t in tallies):
            cells = [f"{value:,}" if index == 0 else f"{value:,.2f}" for t in tallies
                     for index, value in enumerate(t.get(item, [0, 0.0]))]
            table.append([item] + cells + [f"{tallies[-1].get(item, [0])[0] - tallies[0].get(item, [0])[0]:+,}"])
    sums = [[sum(entry[0] for entry in t.values()), sum(entry[1] for entry in t.values())] for t in tallies]
    table.append(["Total"] + [text for count, area in sums for text in (f"{count:,}", f"{area:,.2f}")]
                 + [f"{sums[-1][0] - sums[0][0]:+,}"])
    return table


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def report(results, rst_path):
    first, last = results[0], results[-1]
    header = [text for result in results for text in (f"{result['label']} count", f"{result['label']} um2")]
    header.append("Change")
    shas = ", ".join(f"{result['label']} {result['sha'][:8]}" for result in results)
    counted = [[row for row in result["rows"] if row["class"] != "spares"] for result in results]
    sections = []

    # Count the buffers by class, sub-class, kind and prefix
    present = {(row["class"], row["subclass"]) for rows in counted for row in rows}
    subclasses = [f"{group}, {subclass}" for group in CLASSES for subclass in
                  sorted(name for each, name in present if each == group)] + ["clock trees"]
    sections.append(("By class", ["Class"] + header,
                     comparison(counted, lambda row: row["class"], CLASSES + APART)))
    sections.append(("By class and sub-class", ["Class"] + header,
                     comparison(counted, lambda row: f"{row['class']}, {row['subclass']}".rstrip(", "),
                                subclasses)))
    sections.append(("By class and kind", ["Class"] + header,
                     comparison(counted, lambda row: f"{row['class']}, {row['kind']}",
                                [f"{group}, {kind}" for group in CLASSES + APART for kind in COUNTED])))
    sections.append(("By name prefix", ["Prefix"] + header, comparison(counted, lambda row: row["origin"])))

    # Cross the prefixes with the classes
    prefixes = [row[0] for row in comparison(counted, lambda row: row["origin"])[:-1]]
    groups = CLASSES + ("clock trees",)
    crossed = [(f"Change from {first['label']} to {last['label']} by prefix and class", [counted[0], counted[-1]])]
    crossed += [(f"{result['label']} by prefix and class", [rows]) for result, rows in zip(results, counted)]
    for title, sets in crossed:
        tallies = [Counter((row["origin"], row["class"]) for row in rows) for rows in sets]
        table = []
        for prefix in prefixes + ["Total"]:
            values = []
            for group in groups:
                counts = [sum(t[(each, group)] for each in prefixes) if prefix == "Total" else t[(prefix, group)]
                          for t in tallies]
                values.append(f"{counts[-1] - counts[0]:+,}" if len(sets) > 1 else f"{counts[0]:,}")
            table.append([prefix] + values)
        sections.append((title, ["Prefix"] + list(groups), table))

    # Count the cells on scan connections by leaf clock net
    table = []
    for link in ("one leaf net", "two leaf nets"):
        row = [link]
        for result in results:
            links, with_cells, cells = result["scan_links"].get(link, [0, 0, 0])
            row += [f"{links:,}", f"{with_cells:,}", f"{cells:,}"]
        table.append(row)
    sections.append(("Scan connections between flip-flops", ["Flip-flops on"] + [
        text for result in results for text in (f"{result['label']} links", f"{result['label']} with cells",
                                                f"{result['label']} cells")], table))

    # Count every logic cell but the spares and macros
    logic = [result["logic"] for result in results]
    sections.append(("Logic cells without spares by origin", ["Origin"] + header,
                     comparison(logic, lambda row: row["origin"])))
    families = comparison(logic, lambda row: row["family"])
    families = sorted(families[:-1], key=lambda row: (-abs(int(row[-1].replace(",", ""))), row[0])) + families[-1:]
    sections.append(("Logic cells without spares by master family", ["Family"] + header, families))

    spares = [tally([row for row in result["rows"] if row["class"] == "spares"], lambda row: "all")["all"]
              for result in results]
    text = ["Layouts: " + ", ".join(f"{result['label']} {result['def']} (sha256 {result['sha']})"
                                     for result in results) + "\n"]
    text += [f"{title} (DEF sha256 {shas})\n\n{rst_table(columns, rows)}\n" for title, columns, rows in sections]
    text.append("Spare cells are left out of every table. Spare buffers and inverters: "
                + ", ".join(f"{result['label']} {count:,} ({area:,.2f} um2)"
                            for result, (count, area) in zip(results, spares)) + "\n")
    output = "\n".join(text)
    print(output)
    if rst_path:
        Path(rst_path).write_text(output)
        print(f"buffer_classes: wrote {rst_path}")


def write_cells(result, folder):
    path = Path(folder) / f"buffer_classes_{result['label']}.tsv"
    columns = ("name", "master", "kind", "origin", "area", "class", "subclass", "depth", "driver", "loads",
               "first_load")
    with open(path, "w") as file:
        file.write(f"# {result['def']} sha256 {result['sha']}\n")
        file.write("\t".join(columns) + "\n")
        for row in result["rows"]:
            file.write("\t".join(f"{row[column]:.4f}" if column == "area" else str(row[column])
                                 for column in columns) + "\n")
    print(f"buffer_classes: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="count the buffers and delay cells of routed layouts by path class")
    parser.add_argument("--def", dest="layouts", nargs=2, action="append", required=True, metavar=("LABEL", "DEF"),
                        help="a layout's label and routed DEF; the change column runs from the first to the last")
    parser.add_argument("--netlist", nargs=2, action="append", default=[], metavar=("LABEL", "NETLIST"),
                        help="the layout's netlist, which must hold the DEF's cells and connections")
    parser.add_argument("--lef", nargs="+", help="cell LEFs, the kit's standard cells and SRAMs by default")
    parser.add_argument("--rst", help="write the tables here")
    parser.add_argument("--cells", help="write every classified cell of each layout to a TSV in this folder")
    arguments = parser.parse_args()

    netlists = dict(arguments.netlist)
    labels = [label for label, _ in arguments.layouts]
    try:
        if len(set(labels)) != len(labels) or set(netlists) - set(labels):
            raise ReadError("each layout needs its own label, and each netlist the label of a layout")
        lefs = arguments.lef or default_lefs()
        print(f"buffer_classes: reading {len(lefs)} LEFs")
        masters = read_lefs(lefs)
        results = [analyse(label, path, netlists.get(label), masters) for label, path in arguments.layouts]
    except ReadError as error:
        print(f"buffer_classes: FAIL, {error}")
        return 1
    report(results, arguments.rst)
    if arguments.cells:
        Path(arguments.cells).mkdir(parents=True, exist_ok=True)
        for result in results:
            write_cells(result, arguments.cells)
    print("buffer_classes: PASS, " + ", ".join(
        f"{result['label']} {sum(row['class'] != 'spares' for row in result['rows'])} cells classified"
        for result in results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
