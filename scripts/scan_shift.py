#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tests" / "scan"))
import cell_models  # noqa: E402

CHAIN_COUNT = 32
CORE_CHAINS = 26
CHAIN_LIMIT = 600
PAYLOAD_CYCLES = 160
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
SYNC_FIRST_STAGE = re.compile(r"\.first_stage\$_DFF_P_$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$")
SIMULATION_HOOK = os.environ.get("CHECK_SIMULATOR") or str(ROOT / "tools" / "simulate.sh")


class ScanFault(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=])",
                   re.S)


def tokenize(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ScanFault(f"netlist line {line} not understood: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group(1)
        if token:
            yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.ports = {}            # bit name -> direction
        self.instances = {}        # name -> (cell, {pin: [bits]})
        self.physical_only = 0
        self.alias = {}
        self.top = None
        self.parse(path)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[right] = left

    def parse(self, path):
        tokens = list(tokenize(Path(path).read_text()))
        statements, current = [], []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token == "endmodule":
                current = []
            else:
                current.append(token)
        modules = 0
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                modules += 1
                self.top = statement[1]
            elif head in ("input", "output", "inout"):
                for name, bits in self.declared(statement[1:]):
                    for bit in bits:
                        self.ports[bit] = head
            elif head == "wire":
                continue
            elif head == "assign":
                equal = statement.index("=")
                left, right = self.bits(statement[1:equal]), self.bits(statement[equal + 1:])
                for left_bit, right_bit in zip(left, right):
                    self.join(left_bit, right_bit)
            else:
                self.instance(statement)
        if modules != 1:
            raise ScanFault(f"expected one flat module, found {modules}")

    def declared(self, tokens):
        width = None
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[close + 1:]
        for name in [t for t in tokens if t != ","]:
            if width:
                low, high = min(width), max(width)
                yield name, [f"{name}[{index}]" for index in range(low, high + 1)]
            else:
                yield name, [name]

    def bits(self, tokens):
        """Bits of a net expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            parts, depth, current = [], 0, []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        if "'" in tokens[0]:
            return [f"const:{tokens[0]}"]
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{tokens[0]}[{tokens[2]}]"]
        if len(tokens) == 1:
            return [tokens[0]]
        raise ScanFault("net expression not understood: " + " ".join(tokens))

    def instance(self, statement):
        cell, name = statement[0], statement[1]
        if statement[2] != "(" or statement[-1] != ")":
            raise ScanFault(f"statement not understood: {' '.join(statement[:6])}")
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise ScanFault(f"{name}: connection not understood")
            pin = body[index + 1]
            depth, end = 0, index + 2
            while True:
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            pins[pin] = self.bits(body[index + 3:end])
            index = end + 1
        # Fill and decap cells of the routed netlist have no connection and no
        # Liberty view.
        if not pins and PHYSICAL_ONLY.match(cell):
            self.physical_only += 1
            return
        self.instances[name] = (cell, pins)


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            data = cells.get(cell)
            for pin, bits in pins.items():
                if not data or pin not in data["pins"]:
                    raise ScanFault(f"{name}: {cell} has no pin {pin}")
                output = data["pins"][pin]["direction"] == "output"
                for bit in bits:
                    net = netlist.find(bit)
                    if output:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.port_net = {bit: netlist.find(bit) for bit in netlist.ports}
        self.output_ports = defaultdict(list)
        for bit, direction in netlist.ports.items():
            if direction == "output":
                self.output_ports[self.port_net[bit]].append(bit)
            else:
                self.driver[self.port_net[bit]] = ("port", bit)

    def repeater(self, instance):
        """(input pin, output pin, inverts) of a buffer or inverter, else None."""
        cell = self.cells.get(self.netlist.instances[instance][0])
        if not cell or cell["ff"] or cell["icg"]:
            return None
        inputs = [p for p, d in cell["pins"].items() if d["direction"] == "input"]
        outputs = [p for p, d in cell["pins"].items() if d["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]]["function"] or "")
        if function == inputs[0]:
            return inputs[0], outputs[0], False
        if function == "!" + inputs[0]:
            return inputs[0], outputs[0], True
        return None

    def output_net(self, instance, pin):
        return self.netlist.find(self.netlist.instances[instance][1][pin][0])

    def input_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        return self.netlist.find(bits[0]) if bits else None

    def scan_successors(self, net):
        """Scan inputs and scan outputs that a net reaches through repeaters."""
        found, stack = [], [(net, 0)]
        while stack:
            net, inversions = stack.pop()
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for instance, pin in self.loads.get(net, []):
                cell = self.netlist.instances[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                    continue
                repeater = self.repeater(instance)
                if repeater and pin == repeater[0]:
                    stack.append((self.output_net(instance, repeater[1]), inversions + repeater[2]))
        return found

    def source(self, net, through_gates):
        """Port that drives a net through repeaters (and clock gates), with the inversions."""
        inversions = 0
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                return None, inversions
            instance, pin = driver
            if instance == "port":
                return pin, inversions
            repeater = self.repeater(instance)
            cell = self.cells.get(self.netlist.instances[instance][0])
            if repeater:
                inversions += repeater[2]
                net = self.input_net(instance, repeater[0])
            elif through_gates and cell and cell["icg"]:
                net = self.input_net(instance, "CLK")
            else:
                return f"{instance} ({self.netlist.instances[instance][0]})", inversions
        return None, inversions


# CHAINS
def trace_chains(graph):
    faults = []
    chains = []
    owner = {}
    for index in range(CHAIN_COUNT):
        start = f"scan_in[{index}]"
        if start not in graph.port_net:
            faults.append(f"chain {index}: no port {start}")
            chains.append(None)
            continue
        flops, inversions, net = [], 0, graph.port_net[start]
        while True:
            successors = graph.scan_successors(net)
            if len(successors) != 1:
                where = flops[-1] if flops else start
                names = ", ".join(name for _, name, _ in successors) or "nothing"
                faults.append(f"chain {index}: {where} reaches {names}")
                break
            kind, name, path_inversions = successors[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{index}]":
                    faults.append(f"chain {index}: ends at {name}")
                break
            if name in owner:
                faults.append(f"chain {index}: {name} is already on chain {owner[name]}")
                break
            owner[name] = index
            flops.append(name)
            inversions += 1                                      # QN
            net = graph.output_net(name, "QN")
        chains.append({"flops": flops, "inversions": inversions})
    return chains, owner, faults


def check_chains(graph, chains, owner):
    faults = []
    scan_flops = [n for n, (cell, _) in graph.netlist.instances.items() if SCAN_FLOP.match(cell)]
    sync_first = {n for n in scan_flops if SYNC_FIRST_STAGE.search(n)}
    if not sync_first:
        faults.append("no synchronizer first stage found by name, so the chain ends are unchecked")

    for index, chain in enumerate(chains):
        if chain is None:
            continue
        flops = chain["flops"]
        if not flops:
            faults.append(f"chain {index}: no flops")
            continue
        if len(flops) > CHAIN_LIMIT:
            faults.append(f"chain {index}: {len(flops)} flops, limit {CHAIN_LIMIT}")
        if flops[-1] in sync_first:
            faults.append(f"chain {index}: ends on the synchronizer first stage {flops[-1]}")
        expected = "clk_core" if index < CORE_CHAINS else "clk_pcie"
        domains = defaultdict(int)
        for flop in flops:
            clock, inversions = graph.source(graph.input_net(flop, "CLK"), through_gates=True)
            if clock != expected or inversions % 2:
                domains[f"{clock}{' inverted' if inversions % 2 else ''}"] += 1
        for clock, count in sorted(domains.items()):
            faults.append(f"chain {index}: {count} flops clocked from {clock}, expected {expected}")
        chain["clock"] = expected

    missing = [n for n in scan_flops if n not in owner]
    for name in missing[:20]:
        faults.append(f"scan flop {name} is on no chain")
    if len(missing) > 20:
        faults.append(f"... {len(missing) - 20} more scan flops on no chain")

    non_scan = []
    for name, (cell, _) in graph.netlist.instances.items():
        data = graph.cells.get(cell)
        if data and (data["ff"] or data.get("latch")) and not SCAN_FLOP.match(cell):
            non_scan.append(f"{name} ({cell})")
    for name in non_scan[:20]:
        faults.append(f"sequential cell {name} is not a scan flop")

    enables = 0
    for name, (cell, _) in graph.netlist.instances.items():
        data = graph.cells.get(cell)
        if SCAN_FLOP.match(cell) or (data and data["icg"]):
            enables += 1
            source, inversions = graph.source(graph.input_net(name, "SE"), through_gates=False)
            if source != "scan_en" or inversions % 2:
                faults.append(f"{name}: SE comes from {source}{' inverted' if inversions % 2 else ''}")
    return faults, len(scan_flops), len(sync_first), enables


# BENCH INPUTS
def stimulus(seed, cycles):
    """Scan input words, a walking one over the chains and then random bits."""
    generator = random.Random(seed)
    words = []
    for cycle in range(cycles):
        if cycle < 2 * CHAIN_COUNT:
            words.append(1 << (cycle % CHAIN_COUNT))
        else:
            words.append(generator.getrandbits(CHAIN_COUNT))
    return words


def write_bench_inputs(work, chains, seed):
    lengths = [len(c["flops"]) for c in chains]
    shift_cycles = max(lengths) + PAYLOAD_CYCLES
    words = stimulus(seed, shift_cycles)
    lines = [
        "// Generated by scripts/scan_shift.py from the traced chains; do not edit.",
        f"localparam int SHIFT_CYCLES = {shift_cycles};",
        "localparam int CHAIN_LENGTH [32] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam bit CHAIN_INVERTS [32] = '{" + ", ".join(str(c["inversions"] % 2) for c in chains) + "};",
    ]
    (work / "chains.svh").write_text("\n".join(lines) + "\n")
    (work / "stimulus.hex").write_text(
        "// Generated by scripts/scan_shift.py, one scan_in word a shift cycle.\n"
        + "".join(f"{word:08x}\n" for word in words))
    return shift_cycles


def macro_models(netlist):
    """Models and pin directions of the cells that are not ASAP7 standard cells."""
    models, cells = [], {}
    for cell in sorted({cell for cell, _ in netlist.instances.values()}):
        if cell_models.CELL_NAME.match(cell):
            continue
        path = ROOT / "rtl" / "macros" / f"{cell}.sv"
        if not path.is_file():
            raise ScanFault(f"no model for {cell} in rtl/macros")
        pins = {}
        for direction, name in re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)",
                                          path.read_text()):
            pins[name] = {"direction": direction, "function": None}
        models.append(path)
        cells[cell] = {"pins": pins, "ff": None, "icg": None}
    return models, cells


def cell_model_file(work, cells_used):
    """Cell models and Liberty data, kept in the work folder for the same cell set."""
    work.mkdir(parents=True, exist_ok=True)
    key = hashlib.sha256(" ".join(sorted(cells_used)).encode()).hexdigest()[:16]
    models, data = work / f"cells.{key}.v", work / f"cells.{key}.json"
    if models.exists() and data.exists():
        return models, json.loads(data.read_text())
    for old in list(work.glob("cells.*.v")) + list(work.glob("cells.*.json")):
        old.unlink()
    platform = os.environ.get("PLATFORM_DIR") or f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7"
    cells = cell_models.write_models(platform, sorted(cells_used), models)
    data.write_text(json.dumps(cells))
    return models, cells


# SIMULATION
PHYSICAL_LINE = re.compile(r"^\s*(?:FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(?:R|L|SL)\s+\S+\s*\(\s*\)\s*;[ \t]*\n", re.M)


def logic_netlist(work, netlist):
    """The netlist without the fill and decap cells, which the simulator has no model of."""
    text = Path(netlist).read_text()
    if not PHYSICAL_LINE.search(text):
        return Path(netlist).resolve()
    copy = work / "netlist_logic.v"
    copy.write_text(PHYSICAL_LINE.sub("", text))
    return copy


def run_simulation(work, netlist, models, macros, timeout, period):
    file_list = work / "files.f"
    netlist = logic_netlist(work, netlist)
    file_list.write_text("\n".join([
        f"+incdir+{work}",
        str(models),
        *[str(path) for path in macros],
        str(Path(netlist).resolve()),
        str(ROOT / "tests" / "scan" / "scan_shift_tb.sv"),
    ]) + "\n")
    log = work / "simulation.log"
    command = [SIMULATION_HOOK, "gate", str(file_list), "scan_shift_tb", str(log), f"{timeout:g}",
               f"+stimulus={work / 'stimulus.hex'}"]
    if period is not None:
        command.append(f"+period_ns={period}")
    started = time.time()
    try:
        returncode = subprocess.run(command, cwd=work).returncode
    except OSError as error:
        log.write_text(f"{SIMULATION_HOOK}: {error}\n")
        returncode = 127
    return returncode, log, time.time() - started


def read_result(log, chains, returncode, period):
    faults = []
    text = log.read_text(errors="replace") if log.exists() else ""
    used = re.search(r"^SCAN SHIFT PERIOD (\S+) ns", text, re.M)
    if returncode in (124, 137):
        faults.append("simulation timed out")
    elif returncode != 0:
        faults.append(f"simulation exited with {returncode}")
        for line in text.splitlines()[-5:]:
            print(f"  {line}")
    reported = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) (ok|FAIL)(.*)$", text, re.M):
        reported[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4).strip())
    for index, chain in enumerate(chains):
        if index not in reported:
            faults.append(f"chain {index}: no result in the simulation log")
            continue
        length, verdict, detail = reported[index]
        if length != len(chain["flops"]):
            faults.append(f"chain {index}: log gives length {length}, traced {len(chain['flops'])}")
        if verdict != "ok":
            faults.append(f"chain {index}: shift failed {detail}")
    if not re.search(r"^SCAN SHIFT PASS\b", text, re.M):
        faults.append("no SCAN SHIFT PASS line in the simulation log")

    # A plusarg that the bench never read would still pass.
    if period is not None:
        if not used:
            faults.append("no SCAN SHIFT PERIOD line in the simulation log")
        elif used.group(1) != f"{period:.3f}":
            faults.append(f"the bench shifted at {used.group(1)} ns, {period:.3f} ns asked")
    return faults, used.group(1) if used else "?"


def period_ns(text):
    value = float(text)
    if not (math.isfinite(value) and value > 0):
        raise argparse.ArgumentTypeError(f"{text} is not a period in ns")
    return value


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist and shift a pattern through all of them in simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for generated files and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=300, help="seconds for the simulation")
    parser.add_argument("--trace-only", action="store_true", help="structural checks alone")
    parser.add_argument("--period-ns", type=period_ns, help="shift period of both clocks (the bench takes 10 ns)")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        if not Path(args.netlist).is_file():
            raise ScanFault(f"no netlist {args.netlist}")
        netlist = Netlist(args.netlist)
        cells_used = {cell for cell, _ in netlist.instances.values() if cell_models.CELL_NAME.match(cell)}
        models, cells = cell_model_file(work, cells_used)
        macros, macro_cells = macro_models(netlist)
        graph = Graph(netlist, {**cells, **macro_cells})
        chains, owner, faults = trace_chains(graph)
        if any(chain is None for chain in chains):
            raise ScanFault("; ".join(faults))
        traced = not faults
        more, scan_flops, sync_count, enables = check_chains(graph, chains, owner)
        faults += more
    except (ScanFault, cell_models.LibraryError, OSError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    print(f"netlist {args.netlist}: {len(netlist.instances)} cells "
          f"({netlist.physical_only} fill and decap cells without connections left out), {scan_flops} scan flops, "
          f"{sum(len(c['flops']) for c in chains)} on chains, {sync_count} synchronizer first stages, "
          f"{enables} scan enables traced")
    print(f"{'chain':>5} {'clock':>8} {'length':>6} {'inverts':>7}  last flop")
    for index, chain in enumerate(chains):
        last = chain["flops"][-1] if chain["flops"] else "-"
        print(f"{index:>5} {chain.get('clock', '?'):>8} {len(chain['flops']):>6} "
              f"{chain['inversions'] % 2:>7}  {last}")
    print(f"trace took {time.time() - started:.1f} s")

    # The shift runs whenever every chain was traced to its own output, so that
    # a fault of the enables or clocks also shows up in simulation.
    if not args.trace_only and traced:
        shift_cycles = write_bench_inputs(work, chains, args.seed)
        returncode, log, seconds = run_simulation(work, args.netlist, models, macros, args.timeout, args.period_ns)
        more, used = read_result(log, chains, returncode, args.period_ns)
        faults += more
        print(f"simulation: {shift_cycles} shift cycles at {used} ns, exit {returncode}, {seconds:.1f} s, log {log}")

    for fault in faults:
        print(f"SCAN FAULT {fault}")
    if faults:
        print(f"SCAN FAIL: {len(faults)} faults")
        return 1
    print("SCAN PASS" + (" (trace only)" if args.trace_only else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
