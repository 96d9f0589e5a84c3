#!/usr/bin/env python3
import argparse
import json
import math
import os
import random
import re
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests" / "scan"))
import cell_models  # noqa: E402
from scan_shift import Netlist, ScanFault, macro_models  # noqa: E402

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
GENERATED_NET = re.compile(r"^_\d+_$")
MACRO_CLOCK_PIN = re.compile(r"^[rw]?clk$")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
DELAY_CELL = re.compile(r"^(hold|rebuffer|split|wire)\d")
INVERTER_MASTER = "INVx2_ASAP7_75t_R"
PREFIX = "eco_b0"

# Each segment of a signature draws its bits with its own chance of a one, so
# that wide AND and OR terms are exercised too.
SEGMENT_BITS = 1024
SEGMENT_ONES = (0.5, 0.25, 0.75, 1 / 16, 15 / 16)
WIDTH = SEGMENT_BITS * len(SEGMENT_ONES)
MASK = (1 << WIDTH) - 1
INFORMATIVE = 16


class EcoFault(Exception):
    pass


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


def platform_dir():
    return os.environ.get("PLATFORM_DIR") or f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7"


def describe(key):
    return " ".join(str(part) for part in key)


# LIBRARY
class Library:
    def __init__(self):
        self.cells = {}
        self.functions = {}

    def load(self, names):
        wanted = [n for n in names if n not in self.cells and cell_models.CELL_NAME.match(n)]
        if wanted:
            self.cells.update(cell_models.load_cells(platform_dir(), wanted))

    def add_macros(self, cells):
        self.cells.update(cells)

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            data = self.cells[cell]
            inputs = sorted(p for p, d in data["pins"].items() if d["direction"] == "input")
            text = cell_models.to_verilog(data["pins"][pin]["function"])
            text = text.replace("1'b1", "M").replace("1'b0", "0")
            self.functions[key] = (inputs, eval(f"lambda {', '.join(['M'] + inputs)}: ({text}) & M"))
        return self.functions[key]

    def kind(self, cell):
        """register, clock_gate, macro, logic or physical."""
        data = self.cells.get(cell)
        if data is None:
            return "physical"
        if not cell_models.CELL_NAME.match(cell):
            return "macro"
        if data["ff"]:
            return "register"
        if data["icg"]:
            return "clock_gate"
        if not any(d["direction"] == "output" for d in data["pins"].values()):
            return "physical"
        return "logic"

    def direction(self, cell, pin):
        return self.cells[cell]["pins"][re.sub(r"\[\d+\]$", "", pin)]["direction"]


# DESIGN
class Design:
    """A flat netlist as pins on nets, editable in place."""

    def __init__(self, path=None, library=None):
        if path is None:
            return
        netlist = Netlist(path)
        library.load({cell for cell, _ in netlist.instances.values()})
        library.add_macros(macro_models(netlist)[1])
        self.library = library
        self.ports = dict(netlist.ports)
        self.port_net = {bit: self.net_of(netlist, bit) for bit in netlist.ports}
        self.cell = {}
        self.pins = {}
        for name, (cell, pins) in netlist.instances.items():
            if library.kind(cell) == "physical":
                continue
            self.cell[name] = cell
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = self.net_of(netlist, bits[0])
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = self.net_of(netlist, bit)
            self.pins[name] = connections
        self.detached = set()
        self.index()

    def clone(self):
        copy = Design()
        copy.library = self.library
        copy.ports = self.ports
        copy.port_net = self.port_net
        copy.cell = dict(self.cell)
        copy.pins = {name: dict(pins) for name, pins in self.pins.items()}
        copy.detached = set(self.detached)
        copy.index()
        return copy

    @staticmethod
    def net_of(netlist, bit):
        net = netlist.find(bit)
        if net.startswith("const:"):
            return "const:" + ("1" if net.endswith("1") else "0")
        return net

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, connections in self.pins.items():
            cell = self.cell[name]
            for pin, net in connections.items():
                if self.library.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.output_ports = defaultdict(list)
        for bit, direction in self.ports.items():
            if direction == "output":
                self.output_ports[self.port_net[bit]].append(bit)
            else:
                self.driver[self.port_net[bit]] = ("port", bit)
        self.registers = {}
        for name, cell in self.cell.items():
            if self.library.kind(cell) == "register":
                base = register_base(name)
                if base in self.registers:
                    raise EcoFault(f"two registers named {base}")
                self.registers[base] = name

    def kind(self, name):
        return self.library.kind(self.cell[name])

    def output_pins(self, name):
        cell = self.cell[name]
        return [p for p in self.pins[name] if self.library.direction(cell, p) == "output"]

    def input_pins(self, name):
        cell = self.cell[name]
        return [p for p in self.pins[name] if self.library.direction(cell, p) == "input"]

    def nets(self):
        found = set(self.driver) | set(self.loads)
        return {n for n in found if not n.startswith("const:")}

    # EDITS
    def connect(self, name, pin, net):
        """Move a pin to a net, keeping the driver and load maps up to date."""
        previous = self.pins[name].get(pin)
        output = self.library.direction(self.cell[name], pin) == "output"
        if previous is not None and previous != net:
            self.detached.add(previous)
            if output:
                self.driver.pop(previous, None)
            else:
                self.loads[previous] = [load for load in self.loads[previous] if load != (name, pin)]
        self.pins[name][pin] = net
        if output:
            self.driver[net] = (name, pin)
        elif previous != net:
            self.loads[net].append((name, pin))

    def create(self, name, cell):
        if name in self.pins:
            raise EcoFault(f"instance {name} exists")
        self.library.load({cell})
        self.cell[name] = cell
        self.pins[name] = {}
        if self.library.kind(cell) == "register":
            self.registers[register_base(name)] = name

    def sweep(self):
        """Remove logic whose outputs reach nothing, over and over, from the nets that lost a load."""
        removed = []
        candidates = {self.driver[n][0] for n in self.detached if n in self.driver and self.driver[n][0] != "port"}
        while candidates:
            next_candidates = set()
            for name in candidates:
                if name not in self.cell or self.kind(name) != "logic" or self.cell[name].startswith("TIE"):
                    continue
                outputs = [self.pins[name][p] for p in self.output_pins(name)]
                if any(self.loads.get(net) or net in self.output_ports for net in outputs):
                    continue
                for pin in self.input_pins(name):
                    net = self.pins[name][pin]
                    self.loads[net] = [load for load in self.loads[net] if load[0] != name]
                    driver = self.driver.get(net)
                    if driver and driver[0] != "port":
                        next_candidates.add(driver[0])
                for net in outputs:
                    self.driver.pop(net, None)
                del self.pins[name]
                del self.cell[name]
                removed.append(name)
            candidates = next_candidates
        return sorted(removed)


# SIGNATURES
class Stimulus:
    def __init__(self, seed):
        self.seed = seed
        self.cache = {}

    def value(self, key):
        if key not in self.cache:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            for segment, ones in enumerate(SEGMENT_ONES):
                bits = generator.getrandbits(SEGMENT_BITS)
                if ones < 0.5:
                    for _ in range(round(-1 - math.log2(ones))):
                        bits &= generator.getrandbits(SEGMENT_BITS)
                elif ones > 0.5:
                    for _ in range(round(-1 - math.log2(1 - ones))):
                        bits |= generator.getrandbits(SEGMENT_BITS)
                value |= bits << (segment * SEGMENT_BITS)
            self.cache[key] = value
        return self.cache[key]


class Values:
    """Signatures of every net of a design.

    Register, macro and port outputs are free variables, and so is every kept
    net as its loads see it, so that both netlists are cut at the same places.
    A kept net's own function is held in driven.
    """

    def __init__(self, design, stimulus, kept):
        self.design = design
        self.stimulus = stimulus
        self.kept = set(kept)
        self.net = {"const:0": 0, "const:1": MASK}
        self.driven = {}
        for start in design.nets():
            self.settle(start)

    def source(self, net):
        design = self.design
        driver = design.driver.get(net)
        if driver is None:
            return 0
        name, pin = driver
        if name == "port":
            return self.stimulus.value(("port", pin))
        kind = design.kind(name)
        if kind == "register":
            return self.stimulus.value(("reg", register_base(name)))
        if kind == "macro":
            return self.stimulus.value(("macro", name, pin))
        if kind == "clock_gate":
            return self.stimulus.value(("gate", name))
        return None

    def output(self, name, pin):
        inputs, function = self.design.library.function(self.design.cell[name], pin)
        return function(MASK, *[self.net.get(self.design.pins[name].get(p, "const:0"), 0) for p in inputs])

    def store(self, net, result):
        if net in self.kept:
            self.driven[net] = result
            result = self.stimulus.value(("kept", net))
        self.net[net] = result

    def settle(self, start):
        design = self.design
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.net:
                stack.pop()
                continue
            result = self.source(net)
            if result is None:
                name, pin = design.driver[net]
                missing = [n for n in (design.pins[name].get(p, "const:0") for p in design.input_pins(name))
                           if n not in self.net]
                if missing:
                    if len(stack) > 4 * len(design.cell):
                        raise EcoFault(f"combinational loop through {name}")
                    stack.extend(missing)
                    continue
                result = self.output(name, pin)
            stack.pop()
            self.store(net, result)

    def propagate(self, cells):
        """Evaluate again from the given cells forward; returns the previous values it replaced."""
        design = self.design
        previous = {}
        queue = deque(cells)
        queued = set(cells)
        while queue:
            name = queue.popleft()
            queued.discard(name)
            if name not in design.cell or design.kind(name) != "logic":
                continue
            for pin in design.output_pins(name):
                net = design.pins[name][pin]
                result = self.output(name, pin)
                if net in self.kept:
                    if self.driven.get(net) != result:
                        previous.setdefault(("driven", net), self.driven.get(net))
                        self.driven[net] = result
                    continue
                if self.net.get(net) == result:
                    continue
                previous.setdefault(net, self.net.get(net))
                self.net[net] = result
                for load, _ in design.loads.get(net, []):
                    if load not in queued:
                        queue.append(load)
                        queued.add(load)
        return previous

    def restore(self, previous):
        for key, value in previous.items():
            if isinstance(key, tuple):
                self.driven[key[1]] = value
            else:
                self.net[key] = value


def point_net(design, key):
    kind = key[0]
    if kind == "reg":
        return design.pins[design.registers[key[1]]].get("D", "const:0")
    if kind == "macro":
        return design.pins[key[1]][key[2]]
    if kind == "gate":
        return design.pins[key[1]].get("ENA", "const:0")
    if kind == "port":
        return design.port_net[key[1]]
    return key[1]


def point_nets(design, kept):
    """Net of every point whose function the change must keep or take."""
    points = {("reg", base): None for base in design.registers}
    for name in design.cell:
        kind = design.kind(name)
        if kind == "macro":
            for pin in design.input_pins(name):
                if not MACRO_CLOCK_PIN.match(pin):
                    points[("macro", name, pin)] = None
        elif kind == "clock_gate":
            points[("gate", name)] = None
    for bit, direction in design.ports.items():
        if direction == "output" and not bit.startswith("scan_out"):
            points[("port", bit)] = None
    for net in kept:
        points[("kept", net)] = None
    return {key: point_net(design, key) for key in points}


def point_values(design, values):
    result = {}
    for key, net in point_nets(design, values.kept).items():
        if key[0] == "kept":
            result[key] = values.driven.get(net, values.net.get(net, 0))
        else:
            result[key] = values.net.get(net, 0)
    return result


def compare(old, new, stimulus, kept):
    old_points = point_values(old, Values(old, stimulus, kept))
    new_points = point_values(new, Values(new, stimulus, kept))
    changed = sorted(k for k in new_points if k in old_points and old_points[k] != new_points[k])
    added = sorted(k for k in new_points if k not in old_points)
    missing = sorted(k for k in old_points if k not in new_points)
    return changed, added, missing


def named_nets(old, new):
    """Named nets that logic drives in the new netlist and that the old one also carries."""
    names = set()
    old_nets = old.nets()
    for net in new.nets():
        if GENERATED_NET.match(net) or net in new.ports or net not in old_nets:
            continue
        driver = new.driver.get(net)
        if driver and driver[0] != "port" and new.kind(driver[0]) == "logic":
            names.add(net)
    return sorted(names)


def kept_nets(old, new, stimulus, listed, synthesized=None):
    """Named nets whose function changes: the planning cuts both netlists there.

    A kept net has the same function in the synthesized and the routed old
    netlist; other named nets may have been restructured by the layout, and a
    change list, where given, names the nets to take.
    """
    names = named_nets(old, new)
    if listed:
        names = [n for n in names if n in listed]
    if not names:
        return []
    old_values = Values(old, stimulus, ())
    new_values = Values(new, stimulus, ())
    names = [n for n in names if old_values.net.get(n) != new_values.net.get(n)]
    if synthesized is not None and names:
        synthesized_values = Values(synthesized, stimulus, ())
        names = [n for n in names if synthesized_values.net.get(n) == old_values.net.get(n)]
    return names


def support(design, net):
    """Registers, ports, macro pins and clock gates that a net reads through logic."""
    cache = design.__dict__.setdefault("supports", {})
    if net not in cache:
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = design.driver.get(current)
            if driver is None:
                continue
            name, pin = driver
            if name == "port":
                found.add(("port", pin))
            elif design.kind(name) == "register":
                found.add(("reg", register_base(name)))
            elif design.kind(name) in ("macro", "clock_gate"):
                found.add((name, pin))
            else:
                stack.extend(design.pins[name][p] for p in design.input_pins(name))
        cache[net] = frozenset(found)
    return cache[net]


def informative(value):
    ones = bin(value).count("1")
    return INFORMATIVE <= ones <= WIDTH - INFORMATIVE


def fanout_nets(design, starts):
    """Nets reached from the given nets through logic."""
    found = set(starts)
    queue = deque(starts)
    while queue:
        net = queue.popleft()
        for name, _ in design.loads.get(net, []):
            if design.kind(name) != "logic":
                continue
            for pin in design.output_pins(name):
                output = design.pins[name][pin]
                if output not in found:
                    found.add(output)
                    queue.append(output)
    return found


def clock_network(design):
    """Nets that reach clock pins through buffers, inverters and clock gates."""
    found = set()
    for name in design.cell:
        kind = design.kind(name)
        if kind in ("register", "clock_gate"):
            pins = ["CLK"]
        elif kind == "macro":
            pins = [p for p in design.input_pins(name) if MACRO_CLOCK_PIN.match(p)]
        else:
            continue
        for pin in pins:
            net = design.pins[name].get(pin)
            while net and net not in found:
                found.add(net)
                driver = design.driver.get(net)
                if not driver or driver[0] == "port":
                    break
                if design.kind(driver[0]) == "clock_gate":
                    net = design.pins[driver[0]].get("CLK")
                elif REPEATER.match(design.cell[driver[0]]):
                    net = design.pins[driver[0]].get("A")
                else:
                    break
    return found


def scan_loads(design, net):
    """Loads of a net that serve only the scan path: scan inputs, and repeaters that lead only to them."""
    found = []
    for name, pin in design.loads.get(net, []):
        if design.kind(name) == "register" and pin == "SI":
            found.append((name, pin))
        elif REPEATER.match(design.cell[name]) and serves_scan_only(design, design.pins[name]["Y"], 0):
            found.append((name, pin))
    return found


def serves_scan_only(design, net, depth):
    loads = design.loads.get(net, [])
    ports = design.output_ports.get(net, [])
    if depth > 6 or not (loads or ports) or any(not bit.startswith("scan_out") for bit in ports):
        return False
    for name, pin in loads:
        if design.kind(name) == "register" and pin == "SI":
            continue
        if REPEATER.match(design.cell[name]) and serves_scan_only(design, design.pins[name]["Y"], depth + 1):
            continue
        return False
    return True


def apply(design, operations):
    for operation in operations:
        if operation[0] in ("cell", "flop"):
            design.create(operation[1], operation[2])
        elif operation[0] == "connect":
            design.connect(*operation[1:])


# PLAN
class Plan:
    def __init__(self, old, new, kept, match):
        self.old = old
        self.new = new
        self.kept = kept
        self.match = match
        self.operations = []
        self.copied = {}             # new-netlist net -> old-netlist net
        self.cells = []
        self.nets = []
        self.matched = []
        self.count = 0
        self.register_output = {base: old.pins[name]["QN"] for base, name in old.registers.items()}
        self.old_function = {}       # changed kept net -> net that keeps its old function
        self.old_drivers = set()
        self.new_registers = []
        self.by_signature = {}
        self.signature_design = old

    def fresh(self, kind):
        self.count += 1
        return f"{PREFIX}_{kind}_{self.count}"

    def add_net(self):
        name = self.fresh("net")
        self.operations.append(("net", name))
        self.nets.append(name)
        return name

    def add_cell(self, master, origin):
        name = self.fresh("cell")
        self.operations.append(("cell", name, master))
        self.cells.append((name, master, origin))
        return name

    def connect(self, name, pin, net):
        self.operations.append(("connect", name, pin, net))

    def patched(self):
        design = self.old.clone()
        apply(design, self.operations)
        return design

    # MATCHING NETS OF THE LAYOUT
    def index(self, design, values, new_values, exclude=()):
        """Nets of the layout by signature, to be tapped in place of copied logic."""
        self.new_values = new_values
        self.signature_design = design
        self.by_signature = defaultdict(list)
        if not self.match:
            return
        skip = clock_network(design) | set(exclude)
        for net in design.nets():
            value = values.net.get(net)
            if value is not None and net not in skip and informative(value):
                self.by_signature[value].append(net)

    def choose(self, candidates):
        """The matching net that is most natural to tap."""
        design = self.signature_design

        def rank(net):
            driver = design.driver.get(net)
            loads = len(design.loads.get(net, []))
            if driver is None:
                return (3, loads, net)
            name = driver[0]
            if name == "port" or design.kind(name) in ("register", "macro") or net in self.kept:
                return (0, loads, net)
            if DELAY_CELL.match(name):
                return (2, loads, net)
            return (1, loads, net)
        return min(candidates, key=rank)

    def matching(self, net):
        """A layout net with the same function, or its complement behind a new inverter.

        Equal signatures alone can pair a function with another that differs
        only in rare cases, such as all 64 slots free, so a match must also
        read exactly the same registers, ports and macro pins.
        """
        value = self.new_values.net.get(net)
        if not self.match or value is None or not informative(value):
            return None
        wanted = None
        for signature, how in ((value, "equal"), (~value & MASK, "complement")):
            if signature not in self.by_signature:
                continue
            if wanted is None:
                wanted = support(self.new, net)
            candidates = [c for c in self.by_signature[signature] if support(self.signature_design, c) == wanted]
            if candidates:
                break
        else:
            return None
        chosen = self.choose(candidates)
        self.matched.append((net, chosen, how))
        if how == "equal":
            return chosen
        inverter = self.add_cell(INVERTER_MASTER, f"complement of {chosen}")
        output = self.add_net()
        self.connect(inverter, "A", chosen)
        self.connect(inverter, "Y", output)
        return output

    # CONES
    def resolve(self, net):
        """The layout net that carries a new-netlist net's function."""
        if net in self.copied:
            return self.copied[net]
        if net.startswith("const:"):
            return self.constant(net)
        driver = self.new.driver.get(net)
        if driver is None:
            raise EcoFault(f"net {net} of the new netlist has no driver")
        name, pin = driver
        if name == "port":
            result = self.port_net(pin)
        elif net in self.kept:
            result = net
        else:
            kind = self.new.kind(name)
            if kind == "register":
                base = register_base(name)
                if base not in self.register_output:
                    raise EcoFault(f"register {base} has no place in the layout")
                result = self.register_output[base]
            elif kind in ("macro", "clock_gate"):
                if name not in self.old.pins or pin not in self.old.pins[name]:
                    raise EcoFault(f"{name}/{pin} is missing from the layout")
                result = self.old.pins[name][pin]
            elif re.match(r"^(BUF|HB)", self.new.cell[name]):
                # Buffers served the new netlist's own loads, so the copy reads through them.
                result = self.resolve(self.new.pins[name]["A"])
            else:
                result = self.matching(net) or self.copy(name, pin)
        self.copied[net] = result
        return result

    def copy(self, name, pin, drive=None):
        """Create a copy of a new-netlist cell, its inputs resolved; drive names its output net."""
        copy = self.add_cell(self.new.cell[name], name)
        outputs = {}
        for output in self.new.output_pins(name):
            net = drive if (drive and output == pin) else self.add_net()
            self.connect(copy, output, net)
            outputs[output] = net
            if not drive:
                self.copied[self.new.pins[name][output]] = net
        for input_pin in self.new.input_pins(name):
            self.connect(copy, input_pin, self.resolve(self.new.pins[name][input_pin]))
        return outputs[pin]

    def constant(self, net):
        if net not in self.copied:
            high = net.endswith("1")
            tie = self.add_cell("TIEHIx1_ASAP7_75t_R" if high else "TIELOx1_ASAP7_75t_R", net)
            output = self.add_net()
            self.connect(tie, "H" if high else "L", output)
            self.copied[net] = output
        return self.copied[net]

    def port_net(self, bit):
        """An input port's net, behind its input buffer where it has one."""
        net = self.old.port_net.get(bit)
        if net is None:
            raise EcoFault(f"port {bit} is missing from the layout")
        loads = self.old.loads.get(net, [])
        if len(loads) == 1 and self.old.cell[loads[0][0]].startswith("BUF"):
            return self.old.pins[loads[0][0]]["Y"]
        return net

    # NEW REGISTERS
    def add_register(self, base):
        """The new register, as the scan flop that the floorplan's swap would have made of it."""
        name = self.new.registers[base]
        cell = self.new.cell[name]
        match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        if not match:
            raise EcoFault(f"new register {name} is a {cell}, which has no scan twin")
        master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        self.old.library.load({master})
        self.operations.append(("flop", name, master))
        self.cells.append((name, master, name))
        output = self.add_net()
        self.connect(name, "QN", output)
        self.register_output[base] = output
        self.new_registers.append(name)

    # KEPT NETS
    def detach_kept(self, net):
        """Give a kept net's old driver a net of its own, so the kept net can be driven anew."""
        driver = self.old.driver.get(net)
        if driver is None or driver[0] == "port":
            raise EcoFault(f"kept net {net} has no cell driving it")
        name, pin = driver
        old_function = self.add_net()
        self.connect(name, pin, old_function)
        self.old_function[net] = old_function
        self.old_drivers.add(name)
        if self.old.kind(name) == "register":
            self.register_output[register_base(name)] = old_function
        scan = scan_loads(self.old, net)
        for load, load_pin in scan:
            self.connect(load, load_pin, old_function)
        return len(scan)

    def keep_old_drivers(self):
        """An old driver that reads another changed kept net reads that net's old function."""
        for name in sorted(self.old_drivers):
            if self.old.kind(name) != "logic":
                continue
            for pin in self.old.input_pins(name):
                net = self.old.pins[name][pin]
                if net in self.old_function:
                    self.connect(name, pin, self.old_function[net])

    def drive_kept(self, net):
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "port" or self.new.kind(driver[0]) != "logic":
            raise EcoFault(f"kept net {net} is not driven by logic in the new netlist")
        self.copy(driver[0], driver[1], drive=net)

    def assign_loads(self, stimulus, new_values):
        """Move each load of a changed kept net that needs the old function to the old-function net.

        Synthesis of the old netlist fed every user of the same function from the
        kept net. A load whose output, computed with the new function, is a net
        of the new netlist stays; one whose output is such a net only with the
        old function moves. The rest are judged by the points that they reach,
        and stay only where that gives fewer differences.
        """
        design = self.patched()
        values = Values(design, stimulus, ())
        signatures = set(new_values.net.values())
        signatures |= {~v & MASK for v in signatures}
        new_points = point_values(self.new, new_values)
        points_at = defaultdict(list)
        for key, net in point_nets(design, ()).items():
            points_at[net].append(key)
        summary = {}
        for net, old_function in self.old_function.items():
            counts = defaultdict(int)
            for name, pin in list(design.loads.get(net, [])):
                if name.startswith(PREFIX) or name in self.old_drivers:
                    continue
                verdict = self.local_verdict(design, values, name, pin, old_function, signatures)
                if verdict is None:
                    verdict = self.downstream_verdict(design, values, name, pin, old_function, new_points, points_at)
                counts[verdict] += 1
                if verdict.startswith("old"):
                    design.connect(name, pin, old_function)
                    values.propagate([name])
                    self.connect(name, pin, old_function)
            summary[net] = dict(counts)
        return summary

    def local_verdict(self, design, values, name, pin, old_function, signatures):
        if design.kind(name) != "logic":
            return None
        new_hits, old_hits = [], []
        for output in design.output_pins(name):
            inputs, function = design.library.function(design.cell[name], output)
            current = [values.net.get(design.pins[name].get(p, "const:0"), 0) for p in inputs]
            before = [values.net.get(old_function, 0) if p == pin else v for p, v in zip(inputs, current)]
            new_hits.append(function(MASK, *current) in signatures)
            old_hits.append(function(MASK, *before) in signatures)
        if all(new_hits) and not any(old_hits):
            return "new (gate found)"
        if all(old_hits) and not any(new_hits):
            return "old (gate found)"
        return None

    def downstream_verdict(self, design, values, name, pin, old_function, new_points, points_at):
        """Whether the points that a load reaches differ less with the new function or with the old."""
        net = design.pins[name][pin]
        kind = design.kind(name)
        keys = set()
        if kind == "register" and pin == "D":
            keys.add(("reg", register_base(name)))
        elif kind == "macro":
            keys.add(("macro", name, pin))
        elif kind == "clock_gate" and pin == "ENA":
            keys.add(("gate", name))

        def differences():
            return sum(1 for key in keys if key in new_points and
                       values.net.get(point_net(design, key), 0) != new_points[key])

        design.connect(name, pin, old_function)
        replaced = values.propagate([name] if kind == "logic" else [])
        for changed in replaced:
            keys.update(points_at.get(changed, []))
        moved = differences()
        values.restore(replaced)
        design.connect(name, pin, net)
        staying = differences()
        if staying < moved:
            return "new (fewer differences)"
        return "old (fewer differences)" if moved < staying else "old (no difference seen)"

    # POINTS
    def point_target(self, key):
        """Layout pin that takes the new function of a point."""
        kind = key[0]
        if kind == "reg":
            name = self.old.registers.get(key[1]) or self.new.registers[key[1]]
            return name, "D"
        if kind == "macro":
            return key[1], key[2]
        if kind == "gate":
            return key[1], "ENA"
        if kind == "port":
            # The new function enters at the input of the port's output buffers.
            net = self.old.port_net[key[1]]
            target = None
            while True:
                driver = self.old.driver.get(net)
                if not driver or driver[0] == "port" or not self.old.cell[driver[0]].startswith("BUF") or \
                        len(self.old.loads.get(net, [])) + len(self.old.output_ports.get(net, [])) != 1:
                    break
                target = (driver[0], "A")
                net = self.old.pins[driver[0]]["A"]
            if target is None:
                raise EcoFault(f"output port {key[1]} has no buffer to take the new function")
            return target
        raise EcoFault(f"no target for {describe(key)}")

    def new_net_of(self, key):
        kind = key[0]
        if kind == "reg":
            return self.new.pins[self.new.registers[key[1]]]["D"]
        if kind == "macro":
            return self.new.pins[key[1]][key[2]]
        if kind == "gate":
            return self.new.pins[key[1]]["ENA"]
        if kind == "port":
            return self.new.port_net[key[1]]
        raise EcoFault(f"no net for {describe(key)}")


def differing_points(design, new, stimulus, kept):
    changed, added, missing = compare(design, new, stimulus, kept)
    return set(changed) | set(added), missing


def read_points(path):
    """Names in the change list: registers and nets, one or more a line."""
    names = set()
    if not path:
        return names
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0]
        for token in re.split(r"[\s,]+", line.strip()):
            if token:
                names.add(token.lstrip("\\"))
    return names


def write_tcl(path, operations, source_note):
    def quote(text):
        if re.search(r"[{}\\\s]", text):
            raise EcoFault(f"name {text!r} cannot be quoted")
        return "{" + text + "}"
    lines = [f"# Generated by eco/cone_copy.py from {source_note}; do not edit.",
             "set eco_operations {"]
    for operation in operations:
        lines.append("    {" + " ".join(quote(str(part)) for part in operation) + "}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


# COMMANDS
def plan(args):
    started = time.time()
    library = Library()
    old = Design(args.base, library)
    new = Design(args.new, library)
    listed = read_points(args.points)
    stimulus = Stimulus(args.seed)
    synthesized = Design(args.base_synth, library) if args.base_synth else None
    kept = kept_nets(old, new, stimulus, listed, synthesized)
    print(f"layout netlist {args.base}: {len(old.cell)} cells, {len(old.registers)} registers")
    print(f"new netlist {args.new}: {len(new.cell)} cells, {len(new.registers)} registers")
    print(f"kept nets that change: {', '.join(kept) or 'none'}")

    changed, added, missing = compare(old, new, stimulus, kept)
    if missing:
        raise EcoFault("points of the layout missing from the new netlist: "
                       + ", ".join(describe(k) for k in missing[:10]))
    if [k for k in added if k[0] != "reg"]:
        raise EcoFault("points new in the new netlist that are not registers: "
                       + ", ".join(describe(k) for k in added if k[0] != "reg"))

    work = Plan(old, new, set(kept), not args.no_match)
    work.index(old, Values(old, stimulus, kept), Values(new, stimulus, kept), exclude=fanout_nets(old, kept))

    # NEW REGISTERS AND KEPT NETS
    for key in added:
        work.add_register(key[1])
    report = {"kept_nets": {}, "points": [], "new_registers": [r for r in work.new_registers]}
    for net in kept:
        report["kept_nets"][net] = {"scan_loads_moved": work.detach_kept(net)}
    work.keep_old_drivers()
    for net in kept:
        before = len(work.cells)
        work.drive_kept(net)
        report["kept_nets"][net]["cells"] = len(work.cells) - before
    # From here on the kept nets carry their new functions, so no cut is made there.
    new_values = Values(new, stimulus, ())
    for net, counts in work.assign_loads(stimulus, new_values).items():
        report["kept_nets"][net]["loads"] = counts

    # POINTS THAT STILL DIFFER
    # Rare differences can hide from one set of patterns, so three are used.
    patched = work.patched()
    work.index(patched, Values(patched, stimulus, ()), new_values)
    points = set()
    for seed in (args.seed, args.seed + 1, args.seed + 2):
        differing, missing = differing_points(patched, new, Stimulus(seed), ())
        points |= differing
    # A point that reads other registers or ports than in the new netlist differs
    # in some case, however rare, so its cone is taken from the new netlist too.
    points |= set(reading_other(patched, new))
    for key in sorted(points):
        if key[0] == "kept":
            raise EcoFault(f"kept net {key[1]} still differs")
        before = len(work.cells)
        name, pin = work.point_target(key)
        work.connect(name, pin, work.resolve(work.new_net_of(key)))
        report["points"].append({"point": describe(key), "cells": len(work.cells) - before})

    # CHECK ON A COPY
    final = work.patched()
    swept = final.sweep()
    faults = []
    for seed in (args.seed + 3, args.seed + 4):
        differing, missing = differing_points(final, new, Stimulus(seed), ())
        faults += sorted(differing) + sorted(missing)
    faults += reading_other(final, new)
    for key in faults[:20]:
        print(f"ECO FAULT still differs: {describe(key)}")
    if faults:
        raise EcoFault(f"{len(faults)} points still differ after the edit")

    unlisted = []
    if listed:
        for key in sorted(points) + [("kept", n) for n in kept]:
            names = {key[-1]}
            if key[0] == "reg":
                names = {key[1], work.old.registers.get(key[1], ""), new.registers.get(key[1], "")}
            if not names & listed:
                unlisted.append(describe(key))
    report.update({
        "listed_but_unchanged": sorted(n for n in listed if (register_base(n) in new.registers and
                                       ("reg", register_base(n)) not in points) or
                                       (n in new.nets() and GENERATED_NET.match(n) is None and n not in kept
                                        and n not in new.ports)),
        "changed_but_unlisted": unlisted,
        "cells_created": len(work.cells),
        "nets_created": len(work.nets),
        "nets_taken_from_layout": [{"new": n, "layout": o, "how": h} for n, o, h in work.matched],
        "cells_swept": swept,
        "cells": [{"name": n, "master": m, "from": f} for n, m, f in work.cells],
    })
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    write_tcl(args.tcl, work.operations, f"{args.new} against {args.base}")

    for net, entry in report["kept_nets"].items():
        print(f"  kept net {net}: {entry['cells']} cells, loads {entry.get('loads', {})}, "
              f"{entry['scan_loads_moved']} scan loads moved")
    for entry in report["points"]:
        print(f"  {entry['point']}: {entry['cells']} cells")
    for name in unlisted:
        print(f"ECO NOTE changed but not in the change list: {name}")
    for name in report["listed_but_unchanged"]:
        print(f"ECO NOTE in the change list but unchanged: {name}")
    print(f"cells to create: {len(work.cells)} ({len(work.matched)} nets taken from the layout), "
          f"cells to sweep: {len(swept)}")
    print(f"edit checked on a copy with two fresh sets of patterns: every point equal ({time.time() - started:.0f} s)")
    return 0


def point_supports(design, numbers):
    """Registers, ports and macro pins that each point reads, as bit masks over a shared numbering."""
    masks = {}
    stack = []
    for start in point_nets(design, ()).values():
        stack.append(start)
        while stack:
            net = stack[-1]
            if net in masks:
                stack.pop()
                continue
            driver = design.driver.get(net)
            if driver is None or net.startswith("const:"):
                masks[net] = 0
                stack.pop()
                continue
            name, pin = driver
            kind = "port" if name == "port" else design.kind(name)
            if kind != "logic":
                key = ("reg", register_base(name)) if kind == "register" else (name, pin)
                masks[net] = 1 << numbers.setdefault(key, len(numbers))
                stack.pop()
                continue
            inputs = [design.pins[name][p] for p in design.input_pins(name)]
            missing = [n for n in inputs if n not in masks]
            if missing:
                stack.extend(missing)
                continue
            value = 0
            for input_net in inputs:
                value |= masks[input_net]
            masks[net] = value
            stack.pop()
    return {point: masks.get(net, 0) for point, net in point_nets(design, ()).items()}


def reading_other(design, new):
    """Points of both netlists that read other registers, ports or macro pins."""
    numbers = {}
    design_supports = point_supports(design, numbers)
    new_supports = point_supports(new, numbers)
    return sorted(k for k in new_supports if k in design_supports and design_supports[k] != new_supports[k])


def verify(args):
    library = Library()
    old = Design(args.netlist, library)
    new = Design(args.new, library)
    changed, added, missing = compare(old, new, Stimulus(args.seed), ())

    # A point that reads other registers or ports than in the new netlist
    # differs in some case, however rare; the random patterns can miss it.
    numbers = {}
    old_supports = point_supports(old, numbers)
    new_supports = point_supports(new, numbers)
    names = {number: key for key, number in numbers.items()}
    reads_other = sorted(k for k in new_supports if k in old_supports and k not in changed
                         and old_supports[k] != new_supports[k])
    for key in reads_other:
        difference = old_supports[key] ^ new_supports[key]
        extra = sorted(describe(names[i]) for i in range(difference.bit_length()) if difference >> i & 1)
        print(f"ECO FAULT reads other inputs: {describe(key)} ({', '.join(extra[:4])}"
              f"{' and more' if len(extra) > 4 else ''})")
    changed += reads_other
    for key in changed[:len(changed) - len(reads_other)]:
        print(f"ECO FAULT differs: {describe(key)}")
    for key in added:
        print(f"ECO FAULT missing from {args.netlist}: {describe(key)}")
    for key in missing:
        print(f"ECO FAULT not in {args.new}: {describe(key)}")
    faults = len(changed) + len(added) + len(missing)
    print(f"{len(new.registers)} registers, every point compared by {WIDTH} random patterns and by the inputs it reads")
    if faults:
        print(f"ECO VERIFY FAIL: {faults} points differ")
        return 1
    print("ECO VERIFY PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Copy the changed cones of a new netlist into a routed one.")
    commands = parser.add_subparsers(dest="command", required=True)
    planning = commands.add_parser("plan", help="write the edits that give the routed netlist the new functions")
    planning.add_argument("--base", required=True, help="netlist of the routed database")
    planning.add_argument("--new", required=True, help="synthesized netlist of the new revision")
    planning.add_argument("--base-synth", help="synthesized netlist of the routed database, to tell kept nets")
    planning.add_argument("--points", help="change list, checked against the points found")
    planning.add_argument("--tcl", required=True)
    planning.add_argument("--report", required=True)
    planning.add_argument("--seed", type=int, default=1)
    planning.add_argument("--no-match", action="store_true", help="copy whole cones back to registers and ports")
    checking = commands.add_parser("verify", help="compare a netlist with the new revision at every point")
    checking.add_argument("--netlist", required=True)
    checking.add_argument("--new", required=True)
    checking.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    try:
        return plan(args) if args.command == "plan" else verify(args)
    except (EcoFault, ScanFault, cell_models.LibraryError, OSError) as error:
        print(f"ECO FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
