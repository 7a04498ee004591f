#!/usr/bin/env python3
import argparse
import collections
import itertools
import json
import re
import sys
import types

# modules whose clk_core and clk_core2x paths are timed as related clocks
RELATED_MODULES = {"fib_mem_2r1w", "fib_ebr_block", "fib_hit_counters", "fib_hit_pair"}
RELATED_CLOCKS = {"clk_core", "clk_core2x"}

# storage read behind gray pointers, and dual-clock block RAM read behind a
# pointer of the instance around it
FIFO_MODULES = {"fib_async_fifo", "fib_port_fifo"}
DUAL_CLOCK_RAMS = {"fib_port_ram"}

COMBINATIONAL = {
    "LUT4": (("A", "B", "C", "D"), ("Z",)),
    "PFUMX": (("ALUT", "BLUT", "C0"), ("Z",)),
    "L6MUX21": (("D0", "D1", "SD"), ("Z",)),
    "CCU2C": (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT")),
    "$_TBUF_": (("A", "E"), ("Y",)),
    "DELAYG": (("A",), ("Z",)),
    "DCCA": (("CLKI", "CE"), ("CLKO",)),
}
CLOCK_PINS = {
    "TRELLIS_FF": ("CLK",),
    "DP16KD": ("CLKA", "CLKB"),
    "TRELLIS_DPR16X4": ("WCK",),
    "IDDRX1F": ("SCLK",),
    "ODDRX1F": ("SCLK",),
}
IGNORED = {"$scopeinfo"}

# the dynamic input delay passes its pad to Z like DELAYG. Its controls have
# no clock and take effect in the input registers that Z drives, so they are
# captured on the clock of those registers
DELAY_CONTROL_PINS = ("LOADN", "MOVE", "DIRECTION")
DELAY_CONTROL_MODULES = {"fib_port_delay_control"}
RAM_PIN = re.compile(r"^(AD|DI|DO|CE|OCE|WE|RST|CS)([AB])\d*$")


class CheckError(Exception):
    pass


def constant(bit):
    return isinstance(bit, str)


def parameter_number(cell, name, default):
    value = str(cell.get("parameters", {}).get(name, default)).strip()
    if set(value) <= {"0", "1"} and len(value) > 8:
        return int(value, 2)
    return int(value)


def module_name(type_name):
    return type_name.split("$", 1)[0].lstrip("\\")


def read_hierarchy(path):
    """Instance path to module from an RTLIL dump elaborated with its hierarchy kept."""
    children = collections.defaultdict(list)
    top = None
    current = None
    marked = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("attribute \\top "):
                marked = True
            elif line.startswith("module "):
                current = line.split()[1].lstrip("\\")
                if marked:
                    top = current
                marked = False
            elif line.startswith("  cell ") and current is not None:
                parts = line.split()
                kind, name = parts[1].lstrip("\\"), parts[2].lstrip("\\")
                if not kind.startswith("$"):
                    children[current].append((name, kind))
            elif not line.startswith("attribute"):
                marked = False
    if top is None:
        raise CheckError(f"no top module in {path}")
    instances = {}
    stack = [("", top)]
    while stack:
        prefix, module = stack.pop()
        for name, kind in children.get(module, []):
            path_name = f"{prefix}.{name}" if prefix else name
            instances[path_name] = module_name(kind)
            stack.append((path_name, kind))
    return instances


class Element:
    """A launching element: register, memory content, PLL lock or pad."""

    def __init__(self, key, kind, clock, edge, name, cell):
        self.key = key
        self.kind = kind
        self.clock = clock
        self.edge = edge
        self.name = name
        self.cell = cell


class Design:
    def __init__(self, netlist, instances, aliases, async_pins):
        modules = netlist.get("modules", {})
        top = [module for module in modules.values() if module.get("attributes", {}).get("top")]
        if len(top) != 1:
            raise CheckError("netlist has no single top module")
        module = top[0]
        self.cells = module["cells"]
        self.instances = instances
        self.aliases = aliases
        self.async_pins = async_pins
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pad = {}
        self.net_name = {}
        self.top_name = {}
        self.all_names = collections.defaultdict(list)
        for name, port in module.get("ports", {}).items():
            bits = port["bits"]
            for index, bit in enumerate(bits):
                if not constant(bit) and port["direction"] in ("input", "inout"):
                    self.pad[bit] = name if len(bits) == 1 else f"{name}[{index}]"
        for name, cell in self.cells.items():
            if cell["type"] in IGNORED:
                continue
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for index, bit in enumerate(bits):
                    if constant(bit):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.loads[bit].append((name, port))
        # names that synthesis made up carry no hdlname
        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name") or "hdlname" not in net.get("attributes", {}):
                continue
            for index, bit in enumerate(net["bits"]):
                if constant(bit):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if "." not in name:
                    self.top_name.setdefault(bit, label)
                self.all_names[bit].append(label)
                old = self.net_name.get(bit)
                if old is None or (label.count("."), -len(label)) > (old.count("."), -len(old)):
                    self.net_name[bit] = label
        self.clock_cache = {}
        self.delay_problems = {}
        self.elements = {}
        self.domain_memo = {}
        self.clock_bits = set()
        for cell in self.cells.values():
            for pin in CLOCK_PINS.get(cell["type"], ()):
                self.clock_bits.update(bit for bit in cell["connections"].get(pin, []) if not constant(bit))

    # clocks

    def clock_of_bit(self, bit, user):
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        if bit in self.pad:
            name = self.pad[bit]
        elif bit in self.driver and self.cells[self.driver[bit][0]]["type"] == "EHXPLLL":
            name = self.top_name.get(bit) or f"{self.driver[bit][0]}.{self.driver[bit][1]}"
        elif bit in self.driver and self.cells[self.driver[bit][0]]["type"] == "DCCA":
            # a global buffer passes the clock of its input
            inputs = self.cells[self.driver[bit][0]]["connections"].get("CLKI", [])
            if not inputs or constant(inputs[0]):
                raise CheckError(f"clock of {user} is a DCCA without an input")
            name = self.clock_of_bit(inputs[0], user)
            self.clock_cache[bit] = name
            return name
        else:
            source = self.driver.get(bit, ("nothing",))[0]
            raise CheckError(f"clock of {user} is not a pll output or a clock pin (driven by {source})")
        name = self.aliases.get(name, name)
        self.clock_cache[bit] = name
        return name

    def clock(self, cell_name, pin, mux_parameter=None):
        cell = self.cells[cell_name]
        bits = cell["connections"].get(pin, [])
        if not bits or constant(bits[0]):
            raise CheckError(f"{cell_name} has no clock on {pin}")
        edge = "negedge" if mux_parameter and cell.get("parameters", {}).get(mux_parameter) == "INV" else "posedge"
        return self.clock_of_bit(bits[0], cell_name), edge

    def ram_port_clock(self, cell_name, letter):
        return self.clock(cell_name, f"CLK{letter}", f"CLK{letter}MUX")

    def ram_pin_port(self, cell_name, pin):
        cell = self.cells[cell_name]
        match = RAM_PIN.match(pin)
        if not match:
            return None
        kind, letter = match.groups()
        pseudo_dual = parameter_number(cell, "DATA_WIDTH_A", 18) == 36 or parameter_number(cell, "DATA_WIDTH_B", 18) == 36
        if pseudo_dual:
            if kind == "DI":
                return "A"
            if kind == "DO":
                return "B"
        return letter

    # launching elements

    def element(self, key, kind, clock, edge, name, cell):
        if key not in self.elements:
            self.elements[key] = Element(key, kind, clock, edge, name, cell)
        return self.elements[key]

    def source_module(self, cell_name):
        for item in str(self.cells[cell_name].get("attributes", {}).get("src", "")).split("|"):
            if item.startswith("rtl/"):
                return item.split(":")[0].rsplit("/", 1)[-1].rsplit(".", 1)[0]
        return None

    def register_name(self, cell_name, bit):
        """The name of a register bit in the module that declares it, where the netlist tells."""
        labels = self.all_names.get(bit, [])
        module = self.source_module(cell_name)
        if module:
            own = [label for label in labels if self.instances.get(self.instance_of(label)) == module]
            if own:
                return max(own, key=lambda label: (label.count("."), -len(label)))
        base = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)
        for label in labels:
            if register_base(label) == base:
                return label
        if bit in self.net_name:
            return self.net_name[bit]
        return self.source_location(cell_name) or base

    def source_location(self, cell_name):
        for item in str(self.cells[cell_name].get("attributes", {}).get("src", "")).split("|"):
            if item.startswith("rtl/"):
                return re.sub(r"\.\d+(-\d+\.\d+)?$", "", item)
        return None

    def labels(self, element):
        """Every name a waiver may use for a launching element: its nets and its source line."""
        found = {element.name, register_base(element.name)}
        if element.cell is not None and element.kind == "register":
            found |= {register_base(label) for label in self.all_names.get(self.cells[element.cell]["connections"]["Q"][0], [])}
        if element.cell is not None:
            for item in str(self.cells[element.cell].get("attributes", {}).get("src", "")).split("|"):
                if item and "/share/yosys/" not in item:
                    found.add(re.sub(r"\.\d+(-\d+\.\d+)?$", "", item))
                    break
        return found

    def synchronizer_of(self, crossing):
        """Where a first stage lies: its instance when the name agrees with its source file, else the file and line."""
        module = self.source_module(crossing.cell)
        instance = self.instance_of(crossing.cell)
        if module and self.instances.get(instance) == module:
            return instance
        names = self.source_names(crossing)
        inside = [self.instance_of(label) for label in names
                  if module and self.instances.get(self.instance_of(label)) == module]
        if inside:
            return max(inside, key=lambda label: (label.count("."), label))
        return self.source_location(crossing.cell) or crossing.cell

    def source_vectors(self, crossing, synchronizer):
        """Names of the vectors that the source bit belongs to, outside the synchronizer."""
        names = [label for label in self.source_names(crossing, named_only=True)
                 if self.instance_of(label) != synchronizer]
        if names:
            return {register_base(label) for label in names}
        source = self.elements[next(iter(crossing.sources))]
        location = self.source_location(source.cell) if source.cell else None
        return {location or source.name}

    def gray_source(self, crossing):
        return any("gray" in label.rsplit(".", 1)[-1] for label in self.source_names(crossing, named_only=True))

    def source_names(self, crossing, named_only=False):
        """Every net name of the single register behind a synchronizer."""
        source = self.elements[next(iter(crossing.sources))]
        fallback = [] if named_only else [source.name]
        if source.cell is None or source.kind != "register":
            return fallback
        return self.all_names.get(self.cells[source.cell]["connections"]["Q"][0], fallback)

    def modules_of(self, cell_name):
        """Module of a cell from its source file, or else from the instances its name lies in."""
        module = self.source_module(cell_name)
        if module:
            return {module}
        return {self.instances[instance] for instance in instance_chain(self.instance_of(cell_name))
                if instance in self.instances}

    def launch_of(self, bit):
        """The element that launches bit, or None for a combinational driver."""
        if bit in self.clock_bits:
            clock = self.clock_of_bit(bit, "a data input")
            return self.element(("clock", clock), "clock as data", clock, "", clock, None)
        if bit in self.pad:
            name = self.pad[bit]
            port = name.split("[")[0]
            if port in self.async_pins:
                return self.element(("pad", name), "pin", "async", "", name, None)
            return self.element(("pad", name), "pad", "pad", "", name, None)
        if bit not in self.driver:
            raise CheckError(f"net {self.net_name.get(bit, bit)} has no driver")
        cell_name, port, _ = self.driver[bit]
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            clock, edge = self.clock(cell_name, "CLK", "CLKMUX")
            return self.element(("ff", cell_name), "register", clock, edge, self.register_name(cell_name, bit), cell_name)
        if kind == "DP16KD":
            letter = self.ram_pin_port(cell_name, port)
            clock, edge = self.ram_port_clock(cell_name, letter)
            return self.element(("ram", cell_name, letter), "block ram read", clock, edge, cell_name, cell_name)
        if kind == "IDDRX1F":
            clock, edge = self.clock(cell_name, "SCLK")
            return self.element(("ff", cell_name), "input register", clock, edge, cell_name, cell_name)
        if kind == "EHXPLLL":
            if port == "LOCK":
                return self.element(("lock", cell_name), "pll lock", "async", "", f"{cell_name}.LOCK", cell_name)
            clock = self.clock_of_bit(bit, cell_name)
            return self.element(("clock", clock), "clock as data", clock, "", clock, cell_name)
        if kind in COMBINATIONAL or kind in ("TRELLIS_DPR16X4", "MULT18X18D", "DELAYF"):
            return None
        raise CheckError(f"cell {cell_name} of type {kind} is not supported")

    def fanin(self, bit):
        """Input bits of the combinational driver of bit, and any memory content behind it."""
        cell_name, port, index = self.driver[bit]
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        extra = []
        if kind == "LUT4":
            init = str(cell["parameters"]["INIT"])
            table = int(init, 2) if set(init) <= {"0", "1"} else None
            inputs = []
            for position, pin in enumerate(("A", "B", "C", "D")):
                if table is not None and all(((table >> entry) & 1) == ((table >> (entry ^ (1 << position))) & 1)
                                             for entry in range(16)):
                    continue
                inputs.append(pin)
        elif kind == "TRELLIS_DPR16X4":
            clock, edge = self.clock(cell_name, "WCK", "WCKMUX")
            extra.append(self.element(("lutram", cell_name), "distributed ram", clock, edge, cell_name, cell_name))
            inputs = ["RAD"]
        elif kind == "DELAYF":
            inputs = ["A"] if port == "Z" else list(DELAY_CONTROL_PINS)
        elif kind == "MULT18X18D":
            for pin in ("CLK0", "CLK1", "CLK2", "CLK3"):
                bits = connections.get(pin, [])
                if bits and not constant(bits[0]):
                    raise CheckError(f"registered multiplier {cell_name} is not supported")
            inputs = [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
        else:
            inputs = COMBINATIONAL[kind][0]
        bits = [bit for pin in inputs for bit in connections.get(pin, []) if not constant(bit)]
        return bits, extra

    def domains(self, bit):
        """Clocks of every element in the cone of bit, memoized."""
        memo = self.domain_memo
        stack = [bit]
        opened = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            element = self.launch_of(current)
            if element is not None:
                memo[current] = frozenset([element.clock])
                stack.pop()
                continue
            inputs, extra = self.fanin(current)
            missing = [item for item in inputs if item not in memo]
            if missing and current not in opened:
                opened.add(current)
                stack.extend(missing)
                continue
            result = set(element.clock for element in extra)
            for item in inputs:
                result |= memo.get(item, frozenset())
            memo[current] = frozenset(result)
            stack.pop()
        return memo[bit]

    def cone(self, bits):
        """Every launching element behind bits, with the combinational cells passed."""
        found = set()
        passed = set()
        seen = set()
        stack = [bit for bit in bits if not constant(bit)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            element = self.launch_of(current)
            if element is not None:
                found.add(element.key)
                continue
            passed.add(self.driver[current][0])
            inputs, extra = self.fanin(current)
            found.update(element.key for element in extra)
            stack.extend(inputs)
        return found, passed

    # capture points

    def capture_pins(self):
        """Sequential inputs: cell, clock, edge, data bits and asynchronous reset bits."""
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell.get("connections", {})
            parameters = cell.get("parameters", {})
            if kind == "TRELLIS_FF":
                clock, edge = self.clock(name, "CLK", "CLKMUX")
                data = list(connections.get("DI", []))
                if str(parameters.get("CEMUX", "1")).strip() in ("CE", "INV"):
                    data += connections.get("CE", [])
                reset = []
                if str(parameters.get("LSRMUX", "LSR")).strip() in ("LSR", "INV"):
                    if parameters.get("SRMODE") == "ASYNC":
                        reset = list(connections.get("LSR", []))
                    else:
                        data += connections.get("LSR", [])
                yield name, clock, edge, data, reset
            elif kind == "DP16KD":
                ports = collections.defaultdict(list)
                for pin, bits in connections.items():
                    if cell["port_directions"].get(pin) != "input" or pin.startswith("CLK"):
                        continue
                    letter = self.ram_pin_port(name, pin)
                    if letter is None:
                        raise CheckError(f"unknown block ram pin {name}.{pin}")
                    ports[letter] += bits
                for letter, bits in sorted(ports.items()):
                    if all(constant(bit) for bit in bits):
                        continue
                    clock, edge = self.ram_port_clock(name, letter)
                    yield f"{name}/{letter}", clock, edge, bits, []
            elif kind == "TRELLIS_DPR16X4":
                clock, edge = self.clock(name, "WCK", "WCKMUX")
                bits = connections["DI"] + connections["WAD"] + connections["WRE"]
                yield name, clock, edge, bits, []
            elif kind == "ODDRX1F":
                clock, edge = self.clock(name, "SCLK")
                yield name, clock, edge, connections["D0"] + connections["D1"], connections.get("RST", [])
            elif kind == "IDDRX1F":
                clock, edge = self.clock(name, "SCLK")
                yield name, clock, edge, connections["D"], connections.get("RST", [])
            elif kind == "DELAYF":
                bits = [bit for pin in DELAY_CONTROL_PINS for bit in connections.get(pin, [])]
                if all(constant(bit) for bit in bits):
                    continue
                found = self.delay_clock(name)
                if found is not None:
                    yield f"{name}/control", found[0], found[1], bits, []
            elif kind in COMBINATIONAL or kind in ("EHXPLLL", "MULT18X18D") or kind in IGNORED:
                continue
            else:
                raise CheckError(f"cell {name} of type {kind} is not supported")

    def delay_clock(self, cell_name):
        """Clock of the input registers that the delay's output drives, which must be its only loads.

        A delay that drives anything else has no clock to check its controls
        on, so it is listed as a problem of the design instead."""
        clocks = set()
        for bit in self.cells[cell_name]["connections"].get("Z", []):
            if constant(bit):
                continue
            for load, port in self.loads.get(bit, []):
                if self.cells[load]["type"] != "IDDRX1F" or port != "D":
                    self.delay_problems[cell_name] = f"delay {cell_name} drives {load}.{port}, not only input registers"
                    return None
                clocks.add(self.clock(load, "SCLK"))
        if len(clocks) != 1:
            self.delay_problems[cell_name] = f"delay {cell_name} drives input registers of {len(clocks)} clocks, not one"
            return None
        return clocks.pop()

    def block_ram_crossings(self):
        """Dual-clock block RAMs: content written on one clock and read on another."""
        for name, cell in self.cells.items():
            if cell["type"] != "DP16KD":
                continue
            connections = cell["connections"]
            writes, reads = set(), set()
            for letter in "AB":
                enable = connections.get(f"WE{letter}", ["0"])
                data = [bit for pin, bits in connections.items() if pin.startswith("DI") for bit in bits
                        if self.ram_pin_port(name, pin) == letter]
                if not (enable and enable[0] == "0") and data:
                    writes.add(letter)
                outputs = [bit for pin, bits in connections.items() if pin.startswith("DO")
                           and self.ram_pin_port(name, pin) == letter for bit in bits
                           if not constant(bit) and self.loads.get(bit)]
                if outputs:
                    reads.add(letter)
            for write in writes:
                for read in reads:
                    write_clock, write_edge = self.ram_port_clock(name, write)
                    read_clock, read_edge = self.ram_port_clock(name, read)
                    if write_clock != read_clock:
                        source = self.element(("ramwrite", name, write), "block ram content", write_clock,
                                              write_edge, name, name)
                        yield f"{name}/{read}", read_clock, read_edge, source

    def instance_of(self, name):
        """Longest instance path that prefixes name."""
        best = ""
        parts = name.split(".")
        for length in range(len(parts) - 1, 0, -1):
            candidate = ".".join(parts[:length])
            if candidate in self.instances:
                best = candidate
                break
        return best

    def enclosing(self, name, modules):
        instance = self.instance_of(name)
        while instance:
            if self.instances.get(instance) in modules:
                return instance
            instance = instance.rsplit(".", 1)[0] if "." in instance else ""
        return None


class Crossing:
    def __init__(self, capture, clock, edge, sources, reset):
        self.capture = capture
        self.cell = capture.split("/")[0]
        self.clock = clock
        self.edge = edge
        self.sources = sources
        self.reset = reset
        self.kind = None
        self.reason = ""
        self.group = None
        self.group_key = None


def register_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def instance_chain(instance):
    chain = []
    while instance:
        chain.append(instance)
        instance = instance.rsplit(".", 1)[0] if "." in instance else ""
    return chain


def register_inputs(design, cell_name):
    cell = design.cells[cell_name]
    bits = list(cell["connections"].get("DI", []))
    if str(cell["parameters"].get("CEMUX", "1")).strip() in ("CE", "INV"):
        bits += cell["connections"].get("CE", [])
    return bits


def register_loads(design, cell_name):
    """Sequential inputs reached from the Q of cell_name, and the combinational cells passed."""
    reached = set()
    passed = set()
    stack = [bit for bit in design.cells[cell_name]["connections"].get("Q", []) if not constant(bit)]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for load, port in design.loads.get(bit, []):
            cell = design.cells[load]
            if cell["type"] in COMBINATIONAL:
                passed.add(load)
                for output in COMBINATIONAL[cell["type"]][1]:
                    stack.extend(item for item in cell["connections"].get(output, []) if not constant(item))
            else:
                reached.add((load, port))
    return reached, passed


def related(design, crossing):
    """A path between clk_core and clk_core2x that ends in a memory wrapper or the hit counters.

    The source may lie outside, because synthesis merges equal registers of
    several wrappers and keeps one name."""
    origins = {design.elements[key].clock for key in crossing.sources}
    if len(origins) != 1 or origins | {crossing.clock} != RELATED_CLOCKS:
        return False
    return bool(design.modules_of(crossing.cell) & RELATED_MODULES)


def reset_stage(design, cell_name):
    """A register of a reset synchronizer chain: loads a constant, or the stage before it on the same reset."""
    cell = design.cells.get(cell_name)
    if cell is None or cell["type"] != "TRELLIS_FF":
        return False
    for _ in range(4):
        data = cell["connections"]["DI"][0]
        if constant(data):
            return True
        if data not in design.driver:
            return False
        previous, port, _ = design.driver[data]
        before = design.cells[previous]
        if port != "Q" or before["type"] != "TRELLIS_FF":
            return False
        if before["connections"].get("LSR") != cell["connections"].get("LSR"):
            return False
        if design.clock(previous, "CLK", "CLKMUX") != design.clock(cell_name, "CLK", "CLKMUX"):
            return False
        cell_name, cell = previous, before
    return False


def lut_value(design, bit, values):
    """Value of bit for the register outputs in values, through LUT4 and CCU2C cells only."""
    if bit in values:
        return values[bit]
    if constant(bit):
        return int(bit) if bit in ("0", "1") else None
    cell_name, port, _ = design.driver.get(bit, (None, None, None))
    cell = design.cells.get(cell_name)
    if cell is None or cell["type"] not in ("LUT4", "CCU2C"):
        return None

    def table(name, pins):
        init = str(cell["parameters"][name])
        if not set(init) <= {"0", "1"}:
            return None
        index = 0
        for position, pin in enumerate(pins):
            value = lut_value(design, cell["connections"][pin][0], values)
            if value is None:
                return None
            index |= value << position
        return (int(init, 2) >> index) & 1

    if cell["type"] == "LUT4":
        return table("INIT", ("A", "B", "C", "D"))

    # carry cell as in the ccu2c simulation model of yosys
    carry = lut_value(design, cell["connections"]["CIN"][0], values) if cell["connections"].get("CIN") else 0
    for half in (0, 1):
        full = table(f"INIT{half}", tuple(f"{pin}{half}" for pin in "ABCD"))
        pair = table(f"INIT{half}", (f"A{half}", f"B{half}"))
        if full is None or pair is None or carry is None:
            return None
        inject = str(cell["parameters"].get(f"INJECT1_{half}", "YES")).strip() == "YES"
        if port == f"S{half}":
            return full ^ (0 if inject else carry)
        carry = (full & carry) | ((1 - full) & (0 if inject else pair))
    return carry if port == "COUT" else None


def parity_options(design, cell_name, leaves):
    """Ways in which a register loads b or b ^ c of two other registers, the rest held constant."""
    data = design.cells[cell_name]["connections"]["DI"][0]
    pads = {name: bit for bit, name in design.pad.items()}
    outputs = {leaf: design.cells[leaf[1]]["connections"]["Q"][0] if leaf[0] == "ff" else pads[leaf[1]]
               for leaf in leaves}
    registers = sorted(leaf for leaf in leaves if leaf[0] == "ff")
    options = []
    for size in (1, 2):
        for chosen in itertools.combinations(registers, size):
            rest = [leaf for leaf in sorted(leaves) if leaf not in chosen]
            for held in itertools.product((0, 1), repeat=len(rest)):
                fixed = dict(zip(rest, held))
                good = True
                for inputs in itertools.product((0, 1), repeat=size):
                    values = {outputs[leaf]: value for leaf, value in fixed.items()}
                    values.update({outputs[leaf]: value for leaf, value in zip(chosen, inputs)})
                    if lut_value(design, data, values) != sum(inputs) % 2:
                        good = False
                        break
                if good:
                    options.append((frozenset(chosen), fixed))
    return options


def structural_gray(design, sources):
    """Source registers loaded as b ^ (b >> 1) from one vector b of other registers.

    Inputs that are held constant in the match (a flush or a clear) must take
    one value across the vector. The order of b is found from the pairs, so
    the check needs no names."""
    cells = [source.cell for source in sources]
    if len(sources) < 2 or len(set(cells)) != len(cells) or any(source.kind != "register" for source in sources):
        return False
    choices = []
    for cell_name in cells:
        found, passed = design.cone(design.cells[cell_name]["connections"]["DI"])
        if any(key[0] not in ("ff", "pad") for key in found) or len(found) > 6 \
                or any(design.cells[name]["type"] not in ("LUT4", "CCU2C") for name in passed):
            return False
        if any(key[0] == "ff" and key[1] in cells for key in found):
            return False
        options = parity_options(design, cell_name, found)
        if not options:
            return False
        choices.append(options)

    def search(index, held, vector, pairs):
        if index == len(choices):
            return path_order(vector, pairs)
        for chosen, fixed in choices[index]:
            if chosen & set(held) or set(fixed) & vector:
                continue
            if any(held.get(leaf, value) != value for leaf, value in fixed.items()):
                continue
            if search(index + 1, {**held, **fixed}, vector | chosen, pairs + [chosen]):
                return True
        return False

    return search(0, {}, frozenset(), [])


def path_order(vector, pairs):
    """True when one term is a single bit and the pairs chain every bit of vector from it."""
    singles = [next(iter(term)) for term in pairs if len(term) == 1]
    if len(singles) != 1 or len(vector) != len(pairs) or len(set(pairs)) != len(pairs):
        return False
    links = collections.defaultdict(set)
    for term in pairs:
        if len(term) == 2:
            first, second = sorted(term)
            links[first].add(second)
            links[second].add(first)
    seen = [singles[0]]
    while True:
        following = links[seen[-1]] - set(seen)
        if len(following) > 1:
            return False
        if not following:
            break
        seen.append(next(iter(following)))
    return len(seen) == len(vector)


def first_stage(design, crossing):
    """A register that takes one foreign bit straight from a register and feeds only the next stage."""
    if crossing.reset or crossing.capture != crossing.cell or len(crossing.sources) != 1:
        return None
    cell = design.cells[crossing.cell]
    if cell["type"] != "TRELLIS_FF":
        return None
    source = design.elements[next(iter(crossing.sources))]
    if source.kind not in ("register", "pll lock", "pin"):
        return None
    enable = cell["connections"].get("CE", []) if str(cell["parameters"].get("CEMUX", "1")).strip() in ("CE", "INV") else []
    if source.key in design.cone(enable)[0]:
        return None
    loads, passed = register_loads(design, crossing.cell)
    if len(loads) != 1 or len(passed) > 1:
        return None
    load, port = next(iter(loads))
    if port != "DI" or design.cells[load]["type"] != "TRELLIS_FF":
        return None
    if design.clock(load, "CLK", "CLKMUX")[0] != crossing.clock:
        return None
    return load


def fifo_reason(design, crossing, memories, pointer_pairs):
    for memory in memories:
        instance = design.enclosing(memory.cell, FIFO_MODULES)
        if instance is None:
            ram = design.enclosing(memory.cell, DUAL_CLOCK_RAMS)
            if ram is None:
                return f"memory {memory.name} written on {memory.clock} is read on {crossing.clock} outside a fifo"
            instance = ram.rsplit(".", 1)[0] if "." in ram else ""
        pairs = pointer_pairs.get(instance, set())
        if (memory.clock, crossing.clock) not in pairs or (crossing.clock, memory.clock) not in pairs:
            return f"memory {memory.name} is read on {crossing.clock} without gray pointers both ways in {instance}"
    return None


def delay_control_reason(design, crossing):
    """None when every control pin of a delay comes straight from a flip-flop of the delay controller,
    which changes it only while the receive side behind the delay is held in reset."""
    cell = design.cells[crossing.cell]
    for pin in DELAY_CONTROL_PINS:
        for bit in cell["connections"].get(pin, []):
            if constant(bit):
                continue
            driver = design.driver.get(bit)
            if driver is None or design.cells[driver[0]]["type"] != "TRELLIS_FF":
                return f"{pin} of delay {crossing.cell} is not driven straight from a flip-flop"
            if not design.modules_of(driver[0]) & DELAY_CONTROL_MODULES:
                return (f"{pin} of delay {crossing.cell} comes from {design.register_name(driver[0], bit)}, "
                        f"outside {', '.join(sorted(DELAY_CONTROL_MODULES))}")
    return None


def classify(design, crossings, cones):
    elements = design.elements

    # two-flop synchronizers first, so that their outputs are known below
    synchronized = {}
    for crossing in crossings:
        if related(design, crossing):
            crossing.kind = "related clocks"
            continue
        second = first_stage(design, crossing)
        if second is not None:
            crossing.kind = "synchronizer"
            synchronized[second] = elements[next(iter(crossing.sources))].clock

    # later stages of a chain carry the same origin
    frontier = list(synchronized)
    while frontier:
        cell_name = frontier.pop()
        loads, passed = register_loads(design, cell_name)
        if passed or len(loads) != 1:
            continue
        load, port = next(iter(loads))
        if port == "DI" and load not in synchronized and design.cells[load]["type"] == "TRELLIS_FF" \
                and design.clock(load, "CLK", "CLKMUX")[0] == design.clock(cell_name, "CLK", "CLKMUX")[0]:
            synchronized[load] = synchronized[cell_name]
            frontier.append(load)

    def synchronized_from(keys, origin):
        return any(key[0] == "ff" and synchronized.get(key[1]) == origin for key in keys)

    # single levels and gray pointers, grouped by the synchronizer they enter
    groups = collections.defaultdict(list)
    for crossing in crossings:
        if crossing.kind == "synchronizer":
            crossing.group_key = design.synchronizer_of(crossing)
            origin = elements[next(iter(crossing.sources))].clock
            groups[(origin, crossing.clock, crossing.group_key)].append(crossing)
    pointer_pairs = collections.defaultdict(set)
    for (origin, clock, key), members in groups.items():
        vectors = [design.source_vectors(crossing, key) for crossing in members]
        gray = all(design.gray_source(crossing) for crossing in members) or \
            structural_gray(design, [elements[next(iter(crossing.sources))] for crossing in members])
        shared = set()
        for index, first in enumerate(vectors):
            for second in vectors[index + 1:]:
                shared |= first & second
        for crossing in members:
            if len(members) == 1 or (not gray and not shared):
                crossing.kind = "level"
            elif gray:
                crossing.kind = "gray pointer"
                source = elements[next(iter(crossing.sources))]
                for owner in instance_chain(design.instance_of(key)) + instance_chain(design.instance_of(source.name)):
                    pointer_pairs[owner].add((origin, clock))
            else:
                crossing.kind = "unsynchronized"
                crossing.reason = (f"{len(members)} bits of {sorted(shared)[0]} cross through separate "
                                   f"synchronizers and are not a gray code")

    for crossing in crossings:
        if crossing.kind is not None:
            continue
        sources = [elements[key] for key in crossing.sources]
        if crossing.capture.endswith("/control"):
            reason = delay_control_reason(design, crossing)
            crossing.kind = "delay control" if reason is None else "unsynchronized"
            crossing.reason = reason or ""
            continue
        if crossing.reset:
            if reset_stage(design, crossing.cell):
                crossing.kind = "reset synchronizer"
            else:
                crossing.kind = "unsynchronized"
                crossing.reason = "asynchronous reset from another domain on a register that is not a reset synchronizer"
            continue
        memories = [source for source in sources if source.kind in ("distributed ram", "block ram content")]
        if memories and len(memories) == len(sources):
            reason = fifo_reason(design, crossing, memories, pointer_pairs)
            crossing.kind = "fifo storage" if reason is None else "unsynchronized"
            crossing.reason = reason or ""
            continue
        origins = {source.clock for source in sources}
        if len(origins) == 1 and all(source.kind == "register" for source in sources) \
                and synchronized_from(cones.get(crossing.capture, ()), next(iter(origins))):
            loose = [source for source in sources
                     if not synchronized_from(design.cone(register_inputs(design, source.cell))[0], crossing.clock)]
            if loose:
                crossing.kind = "unsynchronized"
                crossing.reason = (f"taken after a synchronized request, but {loose[0].name} is not held "
                                   f"until {crossing.clock} acknowledges")
            else:
                crossing.kind = "handshake"
            continue
        crossing.kind = "unsynchronized"
        names = ", ".join(sorted(source.name for source in sources)[:3])
        crossing.reason = f"{len(sources)} source bits ({names}) reach it without a synchronizer"
        if origins | {crossing.clock} == RELATED_CLOCKS:
            crossing.reason += ", outside the memory wrappers and hit counters"


def build(design):
    crossings = []
    cones = {}
    for name, clock, edge, data, reset in design.capture_pins():
        for bits, is_reset in ((data, False), (reset, True)):
            live = [bit for bit in bits if not constant(bit)]
            if not live:
                continue
            clocks = set()
            for bit in live:
                clocks |= design.domains(bit)
            if not clocks - {clock, "pad"}:
                continue
            found, _ = design.cone(live)
            if not is_reset:
                cones[name] = found
            origins = collections.defaultdict(set)
            for key in found:
                if design.elements[key].clock not in (clock, "pad"):
                    origins[design.elements[key].clock].add(key)
            for origin in sorted(origins):
                crossings.append(Crossing(name, clock, edge, origins[origin], is_reset))
    for name, clock, edge, source in design.block_ram_crossings():
        crossings.append(Crossing(name, clock, edge, {source.key}, False))
    classify(design, crossings, cones)
    return crossings


# sources whose assertion resets the whole design, as a power-up does
BOARD_SOURCES = ("pin", "pad", "pll lock")


def reset_pin(cell):
    """The reset bit of a flip-flop and whether it acts asynchronously, or None."""
    if cell["type"] != "TRELLIS_FF":
        return None, False
    parameters = cell.get("parameters", {})
    if str(parameters.get("LSRMUX", "LSR")).strip() not in ("LSR", "INV"):
        return None, False
    bit = cell["connections"].get("LSR", ["0"])[0]
    if constant(bit):
        return None, False
    return bit, parameters.get("SRMODE") == "ASYNC"


class ResetTrace:
    """Where each asynchronous reset net is asserted from.

    A reset synchronizer stage passes the assertion on through its own reset
    pin. Any other flip-flop asserts on its clock edge, so it is a source, and
    its own asynchronous reset, if any, is followed as well. The polarity of
    the logic between is not evaluated, so a source may be listed that can
    only release the net."""

    def __init__(self, design):
        self.design = design
        self.memo = {}

    def sources(self, bit):
        """Source element key to the cells passed on the way, nearest the net first."""
        if bit in self.memo:
            return self.memo[bit]
        design = self.design
        found = {}
        stack = [(bit, ())]
        seen = set()
        while stack:
            current, passed = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            element = design.launch_of(current)
            if element is None:
                inputs, extra = design.fanin(current)
                for item in extra:
                    found.setdefault(item.key, passed)
                stack.extend((item, passed) for item in inputs)
                continue
            if element.key[0] == "ff" and design.cells[element.cell]["type"] == "TRELLIS_FF":
                reset, asynchronous = reset_pin(design.cells[element.cell])
                if asynchronous and reset_stage(design, element.cell):
                    stack.append((reset, passed + (element.cell,)))
                    continue
                found.setdefault(element.key, passed)
                if asynchronous:
                    stack.append((reset, passed + (element.cell,)))
                continue
            found.setdefault(element.key, passed)
        self.memo[bit] = found
        return found

    def reaches(self, bit, key, depth=4):
        """Whether key asserts bit, also through single-input register chains (a synchronized reset)."""
        design = self.design
        stack = [(bit, 0)]
        seen = set()
        while stack:
            current, level = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for source in self.sources(current):
                if source == key:
                    return True
                if source[0] != "ff" or level >= depth or design.cells[source[1]]["type"] != "TRELLIS_FF":
                    continue
                data = design.cells[source[1]]["connections"]["DI"]
                if len(design.cone(data)[0]) == 1:
                    stack.append((data[0], level + 1))
        return False


def capture_clock(design, cell_name, port):
    """Clock of a sequential input that keeps a value, or None for a pin that does not."""
    cell = design.cells[cell_name]
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        if port == "LSR" and reset_pin(cell)[1]:
            return None
        if port not in ("DI", "CE", "LSR"):
            return None
        return design.clock(cell_name, "CLK", "CLKMUX")[0]
    if kind in ("ODDRX1F", "IDDRX1F") and port in ("D", "D0", "D1"):
        return design.clock(cell_name, "SCLK")[0]
    if kind == "TRELLIS_DPR16X4" and port in ("DI", "WAD", "WRE"):
        return design.clock(cell_name, "WCK", "WCKMUX")[0]
    if kind == "DP16KD":
        letter = design.ram_pin_port(cell_name, port)
        enable = cell["connections"].get(f"WE{letter}", ["0"]) if letter else ["0"]
        if letter is None or (enable and enable[0] == "0"):
            return None
        return design.ram_port_clock(cell_name, letter)[0]
    return None


def forced_clear(design, cell_name, held):
    """Whether the synchronous clear of a flip-flop is asserted whatever its other inputs, with the
    flip-flops in held at their reset values."""
    cell = design.cells[cell_name]
    bit, _ = reset_pin(cell)
    found, _ = design.cone([bit])
    values = {}
    free = []
    for key in found:
        element = design.elements[key]
        if element.kind != "register" or design.cells[element.cell]["type"] != "TRELLIS_FF":
            return False
        output = design.cells[element.cell]["connections"]["Q"][0]
        if element.cell in held:
            values[output] = 1 if design.cells[element.cell]["parameters"].get("REGSET") == "SET" else 0
        else:
            free.append(output)
    if not values or len(free) > 10:
        return False
    active = 0 if str(cell["parameters"].get("LSRMUX", "LSR")).strip() == "INV" else 1
    for choice in itertools.product((0, 1), repeat=len(free)):
        if lut_value(design, bit, {**values, **dict(zip(free, choice))}) != active:
            return False
    return True


class ResetAssertion:
    """Registers of one clock that a reset asserted from another clock or a pin leaves uncleared."""

    def __init__(self, source, clock, reset, path):
        self.source = source
        self.clock = clock
        self.reset = reset
        self.path = path
        self.cleared = collections.defaultdict(set)
        self.starts = set()
        self.kind = None
        self.rule = None
        self.reasons = []
        self.stages = {}


def reset_assertions(design):
    trace = ResetTrace(design)
    nets = collections.defaultdict(list)
    synchronous = collections.defaultdict(list)
    for name, cell in design.cells.items():
        bit, asynchronous = reset_pin(cell)
        if bit is None:
            continue
        if asynchronous:
            nets[bit].append(name)
        else:
            synchronous[design.clock(name, "CLK", "CLKMUX")[0]].append(name)

    # every flip-flop that each source clears at once
    cleared_by = collections.defaultdict(set)
    with_reset = collections.defaultdict(set)
    for bit, cells in nets.items():
        for key in trace.sources(bit):
            cleared_by[key].update(cells)
        for name in cells:
            with_reset[design.clock(name, "CLK", "CLKMUX")[0]].add(name)

    # a flip-flop whose synchronous clear the assertion forces is overwritten on
    # the next edge, but passes its own sample of the mix on to its loads
    found = {}
    clears = {}
    for bit in sorted(nets, key=str):
        for key, path in sorted(trace.sources(bit).items(), key=lambda item: str(item[0])):
            source = design.elements[key]
            held = cleared_by[key]
            for start in nets[bit]:
                clock = design.clock(start, "CLK", "CLKMUX")[0]
                if source.clock == clock:
                    continue
                if (key, clock) not in clears:
                    clears[(key, clock)] = {name for name in synchronous[clock] if forced_clear(design, name, held)}
                record = found.setdefault((key, clock, bit), ResetAssertion(source, clock, bit, path))
                record.starts.add(start)
                frontier = [start]
                visited = set()
                while frontier:
                    current = frontier.pop()
                    if current in visited:
                        continue
                    visited.add(current)
                    for load, port in register_loads(design, current)[0]:
                        if load in held or capture_clock(design, load, port) != clock:
                            continue
                        if load in clears[(key, clock)]:
                            frontier.append(load)
                        else:
                            record.cleared[load].add(current)

    records = [record for record in found.values() if record.cleared]
    for record in records:
        judge_assertion(design, trace, record, cleared_by[record.source.key] >= with_reset[record.clock])
    return records


def synchronizer_stage(design, load, feeders):
    """A flip-flop that samples the one bit of a reset synchronizer and feeds only the next stage of its clock."""
    if len(feeders) != 1 or design.cells[load]["type"] != "TRELLIS_FF" or not reset_stage(design, next(iter(feeders))):
        return False
    if design.cone(register_inputs(design, load))[0] != {design.launch_of(design.cells[next(iter(feeders))]["connections"]["Q"][0]).key}:
        return False
    loads, _ = register_loads(design, load)
    if len(loads) != 1:
        return False
    stage, port = next(iter(loads))
    return (port == "DI" and design.cells[stage]["type"] == "TRELLIS_FF"
            and design.clock(stage, "CLK", "CLKMUX")[0] == design.clock(load, "CLK", "CLKMUX")[0])


def judge_assertion(design, trace, record, whole_domain):
    """Allowed under the rule of a board or a domain reset, or else a failure naming the registers left."""
    kept, free = [], []
    board = record.source.kind in BOARD_SOURCES
    for load in list(record.cleared):
        bit, asynchronous = reset_pin(design.cells[load])
        if not asynchronous and synchronizer_stage(design, load, record.cleared[load]):
            # a synchronizer's first stage takes the reset as any asynchronous input
            record.stages[load] = record.cleared.pop(load)
        elif not asynchronous:
            free.append(load)
        elif not (board and trace.reaches(bit, record.source.key)):
            kept.append(load)
    record.rule = "board reset" if board else "domain reset"
    if not record.cleared:
        record.rule = "synchronizer"
    failed = kept or (free and not board and not whole_domain)
    record.kind = "unsynchronized" if failed else "reset assertion"
    if kept:
        record.reasons.append(f"leaves {describe(design, record, kept)} uncleared, with a reset of their own")
    if free and failed:
        record.reasons.append(f"resets only part of {record.clock} and leaves {describe(design, record, free)} "
                              f"without reset")
    if not failed:
        if record.cleared:
            record.reasons.append(f"{len(record.cleared)} registers left, classified by the rule of a {record.rule}")
        if record.stages:
            record.reasons.append(f"{len(record.stages)} registers left are first stages of synchronizers "
                                  f"({describe(design, types.SimpleNamespace(cleared=record.stages), record.stages)})")


def describe(design, record, loads):
    """Names of the registers left and of the cleared registers that feed them, inside their common instance."""
    def name(cell_name):
        cell = design.cells[cell_name]
        if cell["type"] == "TRELLIS_FF":
            return register_base(design.register_name(cell_name, cell["connections"]["Q"][0]))
        return design.instance_of(cell_name) or cell_name

    left = sorted({name(load) for load in loads})
    feeding = sorted({name(item) for load in loads for item in record.cleared[load]})
    named = [item.split(".") for item in left + feeding if not item.startswith("rtl/")]
    common = []
    for parts in zip(*[item[:-1] for item in named]) if named else ():
        if len(set(parts)) != 1:
            break
        common.append(parts[0])
    prefix = ".".join(common) + "." if common else ""

    def short(items):
        items = [item[len(prefix):] if prefix and item.startswith(prefix) else item for item in items]
        return ", ".join(items[:8]) + (f" and {len(items) - 8} more" if len(items) > 8 else "")

    place = f" in {prefix[:-1]}" if prefix else ""
    return f"{short(left)}{place} (fed by {short(feeding)})"


def pad_captures(design):
    """Clocks of the registers that sample every pad that is not asynchronous."""
    reached = collections.defaultdict(set)
    for name, clock, edge, data, reset in design.capture_pins():
        for bit in data + reset:
            if constant(bit) or "pad" not in design.domains(bit):
                continue
            for key in design.cone([bit])[0]:
                if design.elements[key].kind == "pad":
                    reached[design.elements[key].name].add(clock)
    return reached


def group_name(design, crossing):
    sources = [design.elements[key] for key in crossing.sources]
    if crossing.kind == "fifo storage":
        memory = sources[0]
        return design.enclosing(memory.cell, FIFO_MODULES) or design.enclosing(memory.cell, DUAL_CLOCK_RAMS)
    if crossing.kind in ("level", "gray pointer"):
        return crossing.group_key
    if crossing.kind == "reset synchronizer":
        return design.instance_of(crossing.cell)
    if crossing.kind == "delay control":
        return design.enclosing(sources[0].cell, DELAY_CONTROL_MODULES) or crossing.capture
    cell = design.cells[crossing.cell]
    if crossing.kind == "related clocks":
        owner = design.enclosing(crossing.cell, RELATED_MODULES)
        if owner:
            return owner
        return design.source_location(crossing.cell) or crossing.capture
    if cell["type"] == "TRELLIS_FF":
        return register_base(design.register_name(crossing.cell, cell["connections"]["Q"][0]))
    return crossing.capture


def assertion_record(design, assertion):
    """Inventory group of the registers that one reset assertion leaves uncleared."""
    driver = design.driver.get(assertion.reset)
    owners = {design.instance_of(cell_name) for cell_name in assertion.starts}
    if reset_stage(design, driver[0]) or design.cells[driver[0]]["type"] == "DCCA":
        name = design.instance_of(driver[0]) or driver[0]
    elif len(owners) == 1 and "" not in owners:
        name = owners.pop()
    else:
        name = design.net_name.get(assertion.reset) or driver[0]
    passed = []
    for cell_name in assertion.path:
        if reset_stage(design, cell_name):
            label = design.instance_of(cell_name) or cell_name
        else:
            label = register_base(design.register_name(cell_name, design.cells[cell_name]["connections"]["Q"][0]))
        if label not in passed:
            passed.append(label)
    source = assertion.source
    through = f"{source.name} asserts {name} through {', '.join(passed)}" if passed else \
        f"{source.name} drives {name}"
    return {
        "from": source.clock, "to": assertion.clock, "kind": assertion.kind, "name": name,
        "source": source.name, "instance": design.instance_of(driver[0]),
        "module": design.instances.get(design.instance_of(driver[0]), ""),
        "reasons": [through] + assertion.reasons, "through": passed, "rule": assertion.rule,
        "crossings": [{
            "capture": load,
            "edge": "",
            "reset": False,
            "sources": [{"cell": source.cell, "name": source.name, "kind": source.kind, "clock": source.clock,
                         "edge": source.edge}],
            "cleared": sorted(assertion.cleared[load]),
        } for load in sorted(assertion.cleared)],
    }


# rules under which a crossing may go without a synchronizer
WAIVER_RULES = {
    "quiet": "the destination uses the value only while its own domain is held in reset or idle, "
             "and the source changes it only then",
    "configuration": "the value is set before the destination domain leaves reset and does not change "
                     "while that domain runs",
}
WAIVER_KEYS = ("crossing", "source", "rule", "reason")


def read_waivers(path, problems):
    """Waiver blocks separated by blank lines: crossing, source, rule and reason lines."""
    waivers = []
    block = {}
    start = 0
    with open(path) as handle:
        lines = handle.read().splitlines() + [""]
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("#"):
            continue
        if not text:
            if block:
                waiver = check_waiver(block, f"{path}:{start}", problems)
                if waiver:
                    waivers.append(waiver)
                block = {}
            continue
        key, _, value = text.partition(" ")
        if not block:
            start = number
        if key not in WAIVER_KEYS:
            problems.append(f"{path}:{number}: unknown waiver field {key!r}")
        elif key in ("crossing", "rule") and key in block:
            problems.append(f"{path}:{number}: second {key} line in one waiver")
        elif key == "source":
            block.setdefault(key, []).append(value.strip())
        else:
            block[key] = f"{block[key]} {value.strip()}" if key in block else value.strip()
    return waivers


def check_waiver(block, where, problems):
    missing = [key for key in WAIVER_KEYS if not block.get(key)]
    if missing:
        problems.append(f"{where}: waiver has no {' and no '.join(missing)}")
        return None
    match = re.fullmatch(r"(\S+)\s*->\s*(\S+)\s+(\S.*)", block["crossing"])
    if not match:
        problems.append(f"{where}: crossing must read 'FROM -> TO NAME'")
        return None
    if block["rule"] not in WAIVER_RULES:
        problems.append(f"{where}: rule {block['rule']!r} is not one of {', '.join(sorted(WAIVER_RULES))}")
        return None
    if len(block["reason"].split()) < 8:
        problems.append(f"{where}: reason is too short to say why the rule holds")
        return None
    origin, clock, name = match.groups()
    return {"from": origin, "to": clock, "name": name.strip(), "sources": block["source"],
            "rule": block["rule"], "reason": block["reason"], "where": where}


def apply_waivers(records, groups, waivers):
    """Mark each waived unsynchronized group quasi-static; return the waivers that match none."""
    stale = []
    for waiver in waivers:
        named = set(waiver["sources"])
        found = [record for record in records if record["kind"] == "unsynchronized"
                 and (record["from"], record["to"], record["name"]) == (waiver["from"], waiver["to"], waiver["name"])
                 and all(labels & named for labels in record["labels"])
                 and all(any(source in labels for labels in record["labels"]) for source in named)]
        if not found:
            stale.append(waiver)
            continue
        for record in found:
            record["kind"] = "quasi-static"
            record["reasons"] = [f"waived under {waiver['rule']} at {waiver['where']}: {waiver['reason']}",
                                 f"{waiver['rule']}: {WAIVER_RULES[waiver['rule']]}"]
            record["waiver"] = {key: waiver[key] for key in ("rule", "reason", "where")}
            for member in groups[record["key"]]:
                member.kind = "quasi-static"
    return stale


def main():
    parser = argparse.ArgumentParser(description="list and classify every clock domain crossing of a netlist")
    parser.add_argument("--netlist", required=True, help="yosys json netlist after synth_ecp5")
    parser.add_argument("--hierarchy", required=True, help="rtlil dump of the design elaborated with its hierarchy")
    parser.add_argument("--alias", action="append", default=[], metavar="NET=CLOCK", help="clock name of a pin")
    parser.add_argument("--async-pin", action="append", default=[], help="input pin with no clock")
    parser.add_argument("--waivers", action="append", default=[], metavar="FILE",
                        help="quasi-static crossings, each with its rule and reason")
    parser.add_argument("--inventory", help="json file for the crossings found")
    parser.add_argument("--min-crossings", type=int, default=1, help="fewest crossings expected")
    parser.add_argument("--clocks", help="comma-separated list of exactly the clocks the netlist must use")
    arguments = parser.parse_args()

    try:
        aliases = dict(item.split("=", 1) for item in arguments.alias)
        with open(arguments.netlist) as handle:
            netlist = json.load(handle)
        design = Design(netlist, read_hierarchy(arguments.hierarchy), aliases, set(arguments.async_pin))
        crossings = build(design)
        assertions = reset_assertions(design)
        pads = pad_captures(design)
        waiver_problems = []
        waivers = [waiver for path in arguments.waivers for waiver in read_waivers(path, waiver_problems)]
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"crossing inventory failed: {type(error).__name__}: {error}")
        return 1

    groups = collections.OrderedDict()
    for crossing in sorted(crossings, key=lambda item: item.capture):
        origin = "+".join(sorted({design.elements[key].clock for key in crossing.sources}))
        crossing.group = (origin, crossing.clock, crossing.kind, group_name(design, crossing))
        groups.setdefault(crossing.group, []).append(crossing)

    records = []
    for group_key, members in groups.items():
        origin, clock, kind, name = group_key
        instance = name if name in design.instances else design.instance_of(name or members[0].cell)
        sources = sorted({register_base(design.elements[key].name) for member in members for key in member.sources})
        records.append({
            "from": origin, "to": clock, "kind": kind, "name": name,
            "source": sources[0] if len(sources) == 1 else f"{sources[0]} and {len(sources) - 1} more",
            "instance": instance, "module": design.instances.get(instance, ""),
            "reasons": sorted({member.reason for member in members if member.reason}),
            "key": group_key,
            "labels": [design.labels(design.elements[key]) for key in
                       sorted({key for member in members for key in member.sources}, key=str)],
            "crossings": [{
                "capture": member.capture,
                "edge": member.edge,
                "reset": member.reset,
                "sources": [{"cell": design.elements[key].cell, "name": design.elements[key].name,
                             "kind": design.elements[key].kind, "clock": design.elements[key].clock,
                             "edge": design.elements[key].edge} for key in sorted(member.sources, key=str)],
            } for member in members],
        })
    stale = apply_waivers(records, groups, waivers)
    for record in records:
        del record["key"], record["labels"]
    records += [assertion_record(design, assertion) for assertion in assertions]

    if arguments.inventory:
        with open(arguments.inventory, "w") as handle:
            json.dump({"netlist": arguments.netlist, "groups": records,
                       "pads": {pad: sorted(clocks) for pad, clocks in sorted(pads.items())}}, handle, indent=1)

    failed = [crossing for crossing in crossings if crossing.kind == "unsynchronized"]
    failed += [load for assertion in assertions if assertion.kind == "unsynchronized" for load in assertion.cleared]
    shared_pads = {pad: clocks for pad, clocks in pads.items() if len(clocks) > 1}
    for record in records:
        mark = "FAIL" if record["kind"] == "unsynchronized" else "ok  "
        print(f"{mark} {record['from']:>10} -> {record['to']:<10} {record['kind']:<19} "
              f"{len(record['crossings']):5d}  {record['name']}  ({record['source']})")
        for reason in record["reasons"][:3 if "through" in record else 2]:
            print(f"       {reason}")
    for pad, clocks in sorted(shared_pads.items()):
        print(f"FAIL pad {pad} is sampled on {', '.join(sorted(clocks))}")
    for problem in design.delay_problems.values():
        print(f"FAIL {problem}")
    for problem in waiver_problems:
        print(f"FAIL waiver {problem}")
    for waiver in stale:
        print(f"FAIL waiver at {waiver['where']} names no unsynchronized crossing: "
              f"{waiver['from']} -> {waiver['to']} {waiver['name']} ({', '.join(waiver['sources'])})")
    counts = collections.Counter(crossing.kind for crossing in crossings)
    for assertion in assertions:
        counts[assertion.kind] += len(assertion.cleared)
    print("kinds: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    too_few = len(crossings) < arguments.min_crossings
    if too_few:
        print(f"only {len(crossings)} crossings, expected at least {arguments.min_crossings}")
    used = set(design.clock_cache.values())
    wrong_clocks = False
    if arguments.clocks:
        expected = set(arguments.clocks.split(","))
        if used != expected:
            wrong_clocks = True
            print(f"clocks differ from the list: missing {sorted(expected - used)}, unexpected {sorted(used - expected)}")
    print("clocks: " + ", ".join(sorted(used)))
    waived = [crossing for crossing in crossings if crossing.kind == "quasi-static"]
    bad = bool(failed or shared_pads or too_few or wrong_clocks or stale or waiver_problems or design.delay_problems)
    total = len(crossings) + sum(len(assertion.cleared) for assertion in assertions)
    print(f"crossings {'failed' if bad else 'passed'}: {total} registers in {len(records)} groups, "
          f"{len(failed)} unsynchronized, {len(waived)} waived, {len(stale)} stale waivers, "
          f"{len(shared_pads)} pads on several clocks, {len(design.delay_problems)} delays with other loads")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
