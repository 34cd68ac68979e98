# Gate-level netlists as bit-parallel simulation

import gzip
import json
import os
import random
import re
import subprocess
import sys


def fail(message):
    print(f"netlist_sim: FAIL, {message}")
    sys.exit(1)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def kit_libraries(flow_home, corner="SS"):
    folder = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    names = sorted(os.listdir(folder))
    libraries = [os.path.join(folder, name) for name in names
                 if f"_{corner}_" in name and "SRAM" not in name and "FAKE" not in name]
    if not libraries:
        fail(f"no {corner} libraries in {folder}")
    return libraries


# Read the output functions of the library cells. A cell with a flip-flop,
# latch or clock gate has outputs that the simulation takes as free.
def read_functions(paths):
    cells = {}
    cell_start = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    pin_start = re.compile(r'^\s*pin\s*\(\s*"?([\w]+)"?\s*\)')
    for path in paths:
        with open_text(path) as text:
            cell = None
            pin = None
            depth = 0
            cell_depth = None
            pin_depth = None
            for line in text:
                match = cell_start.match(line)
                if match and cell is None:
                    cell = {"name": match.group(1), "inputs": [], "outputs": {}, "sequential": False}
                    cell_depth = depth
                elif cell is not None:
                    match = pin_start.match(line)
                    if match and pin is None:
                        pin = {"name": match.group(1), "direction": None, "function": None}
                        pin_depth = depth
                    elif re.match(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                        cell["sequential"] = True
                    elif re.match(r"^\s*clock_gating_integrated_cell\s*:", line):
                        cell["sequential"] = True
                    elif pin is not None:
                        direction = re.match(r"^\s*direction\s*:\s*(\w+)", line)
                        function = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                        if direction:
                            pin["direction"] = direction.group(1)
                        if function:
                            pin["function"] = function.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cells.setdefault(cell["name"], cell)
                    cell = None
    return cells


# Turn a Liberty function into Python over integers of pattern bits
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][\w]*|[()!*&+|^']|[01]", text.replace(" ", ""))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {parse_unary()})"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            raise ValueError(f"unknown name {token} in function {text}")
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    body = parse_or()
    if position != len(tokens):
        raise ValueError(f"function {text} not read to its end")
    return body


class Netlist:
    """A flat netlist from Yosys JSON: cells with pin bits, ports and names"""

    def __init__(self, path, top, libraries, work, extra_libraries=()):
        os.makedirs(work, exist_ok=True)
        stem = os.path.join(work, os.path.basename(path).replace(".v", ""))
        json_path = stem + ".json"
        script = stem + ".ys"
        with open(script, "w") as out:
            for library in list(libraries) + list(extra_libraries):
                out.write(f"read_liberty -lib {library}\n")
            out.write(f"read_verilog -defer {path}\n")
            out.write(f"hierarchy -top {top}\nflatten\nopt_clean -purge\nwrite_json {json_path}\n")
        print(f"netlist_sim: reading {path}", flush=True)
        result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys could not read {path}: {result.stderr.strip()[-400:]}")
        with open(json_path) as text:
            design = json.load(text)
        module = design["modules"][top]
        self.ports = {name: port for name, port in module["ports"].items()}
        self.cells = {}
        for name, cell in module["cells"].items():
            self.cells[clean_name(name)] = cell
        self.net_names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = clean_name(name) if len(net["bits"]) == 1 else f"{clean_name(name)}[{index + net.get('offset', 0)}]"
                    self.net_names.setdefault(bit, []).append(label)
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        print(f"netlist_sim: {len(self.cells)} cells, {len(self.ports)} ports", flush=True)

    def port_bits(self, name):
        port = self.ports[name]
        return port["bits"]

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if not bits or len(bits) != 1:
            fail(f"no single bit at {cell}/{pin}")
        return bits[0]


def clean_name(name):
    name = name.lstrip("\\")
    return name.replace("\\", "")


def register_key(name):
    """Name of a register that both netlists share: no escapes, hierarchy by dots"""
    return clean_name(name).replace("/", ".")


class Simulation:
    """Values of every bit of a netlist over random patterns of its free inputs"""

    def __init__(self, netlist, functions, patterns, seed, constants, free_values):
        self.netlist = netlist
        self.functions = functions
        self.width = patterns
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.constants = constants
        self.free_values = free_values
        self.values = {}
        self.compiled = {}
        self.unknown = set()

    # Patterns come in blocks of their own density of ones, so that wide
    # decodes and sparse states are reached too. A port bus takes small
    # numbers in a block of its own, as register addresses are.
    DENSITIES = (0.5, 0.5, 0.2, 0.8, 0.05, 0.95, 0.01, 0.99, 0.5)
    SMALL_BLOCK = 8

    def block_bits(self, density):
        size = self.width // len(self.DENSITIES)
        if density == 0.5:
            return self.random.getrandbits(size)
        value = 0
        for position in range(size):
            if self.random.random() < density:
                value |= 1 << position
        return value

    def free(self, key, small=None):
        if key not in self.free_values:
            size = self.width // len(self.DENSITIES)
            value = 0
            for block, density in enumerate(self.DENSITIES):
                if block == self.SMALL_BLOCK and small is not None:
                    bits = small
                else:
                    bits = self.block_bits(density)
                value |= bits << (block * size)
            self.free_values[key] = value
        return self.free_values[key]

    def small_numbers(self, width):
        size = self.width // len(self.DENSITIES)
        words = [self.random.randrange(64) for _ in range(size)]
        return [sum(((word >> index) & 1) << position for position, word in enumerate(words))
                for index in range(width)]

    def run(self):
        netlist = self.netlist
        for name, port in netlist.ports.items():
            if port["direction"] != "input":
                continue
            small = self.small_numbers(len(port["bits"])) if 1 < len(port["bits"]) <= 16 else None
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if label in self.constants or name in self.constants:
                    value = self.constants.get(label, self.constants.get(name))
                    self.values[bit] = self.mask if value else 0
                else:
                    self.values[bit] = self.free(("port", label), small[index] if small else None)
        sys.setrecursionlimit(100000)
        order = self.order()
        for name in order:
            self.evaluate(name)
        return self

    def bit_value(self, bit):
        if bit == "0" or bit == "x" or bit == "z":
            return 0
        if bit == "1":
            return self.mask
        return self.values.get(bit)

    def order(self):
        netlist = self.netlist
        state = {}
        order = []
        for start in netlist.cells:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) is not None:
                    continue
                state[name] = 1
                stack.append((name, True))
                cell = netlist.cells[name]
                if self.is_free(cell):
                    continue
                for pin, bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(pin) == "output":
                        continue
                    for bit in bits:
                        driver = netlist.drivers.get(bit) if isinstance(bit, int) else None
                        if driver and state.get(driver[0]) is None:
                            stack.append((driver[0], False))
        return order

    def is_free(self, cell):
        library = self.functions.get(cell["type"])
        return library is None or library["sequential"]

    def evaluate(self, name):
        cell = self.netlist.cells[name]
        library = self.functions.get(cell["type"])
        outputs = [pin for pin, direction in cell.get("port_directions", {}).items() if direction == "output"]
        if library is None or library["sequential"]:
            # Registers keep one state, read true at Q and inverted at QN.
            # Macros and clock gates give free values.
            for pin in outputs:
                bits = cell["connections"][pin]
                for index, bit in enumerate(bits):
                    if library is not None and library["sequential"] and pin.startswith("Q"):
                        state = self.free(("reg", register_key(name)))
                        self.values[bit] = (self.mask ^ state) if pin.startswith("QN") else state
                    else:
                        self.values[bit] = self.free(("pin", register_key(name), pin, index))
            return
        values = []
        for pin in library["inputs"]:
            bits = cell["connections"].get(pin)
            if not bits:
                fail(f"{name} ({cell['type']}) has no connection on input {pin}")
            value = self.bit_value(bits[0])
            if value is None:
                self.unknown.add(name)
                value = 0
            values.append(value)
        for pin in outputs:
            key = (cell["type"], pin)
            if key not in self.compiled:
                function = library["outputs"].get(pin)
                if function is None:
                    fail(f"{cell['type']} output {pin} has no function")
                self.compiled[key] = eval("lambda v, MASK: " + compile_function(function, library["inputs"]))
            self.values[cell["connections"][pin][0]] = self.compiled[key](values, self.mask) & self.mask
