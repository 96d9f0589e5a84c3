#!/usr/bin/env python3
import argparse
import collections
import os
import re
import statistics
import sys

import layout_db

HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_CLASSES = ("scan", "input port", "flop to flop", "SRAM", "through logic")
# A buffer that serves endpoints of several classes counts under the first of
# them here, so that a functional load always outranks a scan input.
HOLD_PRECEDENCE = ("SRAM", "input port", "through logic", "flop to flop", "scan")
LOAD_KINDS = ("logic", "flop D", "flop SI", "port", "SRAM")
INVERTER_CLASSES = ("logic", "flop", "port", "SRAM", "mix")
TIMER_STAGES = ("routed wires, with hold buffers", "estimated wires, with hold buffers",
                "estimated wires, without hold buffers")
CONE_LIMIT = 20000
REPAIR_MARGIN = 16.0


class ReportError(Exception):
    pass


def unit(instance):
    names = [name for name in layout_db.unescape(instance).split(".")[:-1] if name.startswith("u_")]
    return ".".join(names[:2]) if names else "top"


def cell_area(layout, instances):
    return sum(layout.master(name).width * layout.master(name).height for name in instances)


def is_sequential(layout, instance):
    return layout.is_register(instance) or layout.is_clock_gate(instance) or layout.is_macro(instance)


def input_net(layout, instance):
    return layout.net_of[instance].get("A")


# STRUCTURE
# Walks back from a net through buffers and inverters, hold buffers included,
# to the pin that drives the chain.
def chain_root(layout, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = layout.driver.get(net)
        if driver is None:
            return ("undriven", net, None)
        instance, pin = driver
        if instance == "PIN":
            return ("port", pin, None)
        if layout.is_repeater(instance) and input_net(layout, instance):
            net = input_net(layout, instance)
            continue
        if layout.is_register(instance):
            return ("flop", instance, pin)
        if layout.is_macro(instance):
            return ("SRAM", instance, pin)
        return ("logic", instance, pin)
    return ("loop", net, None)


# Endpoints reached from a net through buffers and inverters: register,
# clock gate and SRAM input pins and output ports. Logic gates met on the way
# are returned apart.
def repeater_loads(layout, net):
    endpoints = set()
    gates = set()
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for port in layout.port_loads(net):
            endpoints.add(("PIN", port))
        for instance, pin in layout.loads(net):
            if layout.is_repeater(instance):
                nets.append(layout.output_net(instance))
            elif is_sequential(layout, instance):
                endpoints.add((instance, pin))
            else:
                gates.add((instance, pin))
    return endpoints, gates


def logic_cone_endpoints(layout, gates):
    endpoints = set()
    instances = [instance for instance, _ in gates]
    seen = set()
    while instances:
        instance = instances.pop()
        if instance in seen:
            continue
        seen.add(instance)
        if len(seen) > CONE_LIMIT:
            raise ReportError(f"the logic cone behind {instance} passes {CONE_LIMIT} cells")
        net = layout.output_net(instance)
        if net is None:
            continue
        for port in layout.port_loads(net):
            endpoints.add(("PIN", port))
        for load, pin in layout.loads(net):
            if is_sequential(layout, load):
                endpoints.add((load, pin))
            else:
                instances.append(load)
    return endpoints


def endpoint_name(endpoint):
    instance, pin = endpoint
    return pin if instance == "PIN" else f"{layout_db.unescape(instance)}/{pin}"


def is_scan_endpoint(layout, endpoint):
    instance, pin = endpoint
    if instance == "PIN":
        return pin.startswith("scan_out")
    return pin == "SI" and layout.is_register(instance)


def endpoint_class(layout, endpoint, root, through_logic):
    instance, pin = endpoint
    if is_scan_endpoint(layout, endpoint):
        return "scan"
    if (instance != "PIN" and layout.is_macro(instance)) or root[0] == "SRAM":
        return "SRAM"
    if root[0] == "port":
        return "input port"
    if through_logic or root[0] == "logic":
        return "through logic"
    if root[0] == "flop":
        return "flop to flop"
    raise ReportError(f"{endpoint_name(endpoint)}: no class for a chain from {root[0]} {root[1]}")


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


# HOLD BUFFERS
def classify_hold_buffers(layout):
    buffers = sorted(name for name in layout.components if HOLD_NAME.match(name))
    if not buffers:
        raise ReportError(f"no hold buffers (instances named hold*) in {layout.path}")
    not_buffers = [name for name in buffers if not layout.is_repeater(name)]
    if not_buffers:
        raise ReportError(f"{len(not_buffers)} hold* instances are no buffers, e.g. {not_buffers[0]}")

    buffer_class = {}
    endpoints = {}
    served = collections.defaultdict(set)
    reach = {}
    for name in buffers:
        root = chain_root(layout, input_net(layout, name))
        if root[0] in ("undriven", "loop"):
            raise ReportError(f"{name}: the chain's input {root[1]} is {root[0]}")
        reached, gates = repeater_loads(layout, layout.output_net(name))
        through_logic = False
        if not reached:
            reached = logic_cone_endpoints(layout, gates)
            through_logic = True
        if not reached:
            raise ReportError(f"{name} reaches no endpoint")
        reach[name] = sorted(reached, key=endpoint_name)
        classes = set()
        for endpoint in reached:
            kind = endpoint_class(layout, endpoint, root, through_logic)
            if endpoint in endpoints and endpoints[endpoint]["class"] != kind:
                kind = min(kind, endpoints[endpoint]["class"], key=HOLD_PRECEDENCE.index)
            endpoints[endpoint] = {"class": kind, "root": root}
            classes.add(kind)
            served[endpoint].add(name)
        buffer_class[name] = min(classes, key=HOLD_PRECEDENCE.index)
    return buffers, buffer_class, endpoints, served, reach


def hold_summary(layout, buffers, buffer_class, endpoints, reach):
    counts = collections.Counter(buffer_class.values())
    if sum(counts.values()) != len(buffers):
        raise ReportError(f"the hold classes hold {sum(counts.values())} buffers, not the {len(buffers)} found")
    shared = collections.Counter()
    endpoint_counts = collections.Counter(entry["class"] for entry in endpoints.values())
    lines = [f"HOLD buffers found: {len(buffers)}, {cell_area(layout, buffers):.1f} um2"]
    for kind in HOLD_CLASSES:
        ratio = counts[kind] / endpoint_counts[kind] if endpoint_counts[kind] else 0.0
        area = cell_area(layout, [name for name in buffers if buffer_class[name] == kind])
        lines.append(f"HOLD class {kind}: {counts[kind]} buffers, {endpoint_counts[kind]} endpoints, "
                     f"{ratio:.2f} buffers per endpoint, {area:.1f} um2")
    lines.append(f"HOLD classes sum: {sum(counts.values())} of {len(buffers)} buffers")

    # Where each class concentrates
    places = collections.defaultdict(collections.Counter)
    for name in buffers:
        kind = buffer_class[name]
        own = [endpoint for endpoint in reach[name] if endpoints[endpoint]["class"] == kind] or reach[name]
        instance, pin = own[0]
        root = endpoints[own[0]]["root"]
        if kind == "input port":
            places[kind][port_group(root[1])] += 1
        elif instance == "PIN":
            places[kind][port_group(pin)] += 1
        else:
            places[kind][unit(instance)] += 1
    for kind in HOLD_CLASSES:
        top = ", ".join(f"{name} {count}" for name, count in places[kind].most_common(4))
        lines.append(f"HOLD where {kind}: {top or 'none'} (buffers)")

    for name in buffers:
        kinds = {endpoints[endpoint]["class"] for endpoint in reach[name]}
        if len(kinds) > 1:
            shared[" and ".join(sorted(kinds))] += 1
    for kinds, count in sorted(shared.items()):
        lines.append(f"HOLD shared buffers serving {kinds}: {count}")
    enable_only = sum(1 for name in buffers if all(pin == "SE" for _, pin in reach[name]))
    lines.append(f"HOLD buffers serving only scan enable pins: {enable_only}")
    scan_ports = sum(1 for entry in endpoints.values() if entry["class"] == "scan" and entry["root"][0] == "port")
    lines.append(f"HOLD scan endpoints fed from scan_in ports: {scan_ports}")
    return lines


# REGISTER OUTPUT INVERTERS
def load_kind(layout, instance, pin):
    if instance == "PIN":
        return "port"
    if layout.is_macro(instance):
        return "SRAM"
    if layout.is_register(instance):
        return "flop SI" if pin == "SI" else "flop D"
    return "logic"


def classify_inverters(layout):
    inverters = []
    for name, component in layout.components.items():
        if not component.master.startswith("INV"):
            continue
        driver = layout.driver.get(input_net(layout, name))
        if driver and driver[0] != "PIN" and layout.is_register(driver[0]) and driver[1] in ("QN", "Q"):
            inverters.append((name, driver[0]))
    if not inverters:
        raise ReportError(f"no inverters on register outputs in {layout.path}")

    classes = {}
    pins = collections.Counter()
    having = collections.Counter()
    mixes = collections.Counter()
    places = collections.defaultdict(collections.Counter)
    for name, register in inverters:
        reached, gates = repeater_loads(layout, layout.output_net(name))
        kinds = collections.Counter(load_kind(layout, instance, pin) for instance, pin in reached)
        kinds["logic"] += len(gates)
        kinds = +kinds
        if not kinds:
            raise ReportError(f"inverter {name} drives nothing")
        pins.update(kinds)
        having.update(kinds.keys())
        groups = {"flop" if kind.startswith("flop") else kind for kind in kinds}
        kind = groups.pop() if len(groups) == 1 else "mix"
        if kind == "mix":
            mixes[" and ".join(sorted(kinds))] += 1
        classes[name] = kind
        places[kind][unit(register)] += 1
    return inverters, classes, pins, having, mixes, places


def inverter_summary(layout, inverters, classes, pins, having, mixes, places):
    counts = collections.Counter(classes.values())
    if sum(counts.values()) != len(inverters):
        raise ReportError(f"the inverter classes hold {sum(counts.values())}, not the {len(inverters)} found")
    names = [name for name, _ in inverters]
    lines = [f"INVERTER found: {len(inverters)} driven by a register's QN, {cell_area(layout, names):.1f} um2"]
    for kind in INVERTER_CLASSES:
        top = ", ".join(f"{name} {count}" for name, count in places[kind].most_common(4))
        area = cell_area(layout, [name for name in names if classes[name] == kind])
        lines.append(f"INVERTER class {kind}: {counts[kind]}, {area:.1f} um2 ({top or 'none'})")
    lines.append(f"INVERTER classes sum: {sum(counts.values())} of {len(inverters)}")
    for kinds, count in mixes.most_common():
        lines.append(f"INVERTER mix {kinds}: {count}")
    for kind in LOAD_KINDS:
        lines.append(f"INVERTER load {kind}: {having[kind]} inverters, {pins[kind]} pins")
    return lines


def classify(arguments):
    layout = layout_db.read_layout(arguments.def_path, arguments.lef)
    buffers, buffer_class, endpoints, served, reach = classify_hold_buffers(layout)
    lines = hold_summary(layout, buffers, buffer_class, endpoints, reach)
    lines += inverter_summary(layout, *classify_inverters(layout))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "hold_buffers.tsv"), "w") as handle:
        handle.write(f"# Generated by scripts/area_report.py from {arguments.def_path}\n")
        handle.write("buffer\tclass\n")
        for name in buffers:
            handle.write(f"{layout_db.unescape(name)}\t{buffer_class[name]}\n")
    with open(os.path.join(arguments.out, "hold_endpoints.tsv"), "w") as handle:
        handle.write(f"# Generated by scripts/area_report.py from {arguments.def_path}\n")
        handle.write("endpoint\tclass\tbuffers\tdriver\n")
        for endpoint in sorted(endpoints, key=endpoint_name):
            entry = endpoints[endpoint]
            root = entry["root"]
            driver = root[1] if root[0] == "port" else f"{layout_db.unescape(root[1])}/{root[2]}"
            handle.write(f"{endpoint_name(endpoint)}\t{entry['class']}\t{len(served[endpoint])}\t{driver}\n")
    return lines


# SLACKS
# Each timer log gives one table row per endpoint of the list, in ps:
# SLACK endpoint routed estimated_with estimated_without startpoint_without
def read_classes(directory):
    path = os.path.join(directory, "hold_endpoints.tsv")
    if not os.path.isfile(path):
        raise ReportError(f"no endpoint list at {path}")
    endpoints = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("endpoint\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in HOLD_CLASSES:
                raise ReportError(f"{path}:{line_number}: can't parse '{line.strip()}'")
            endpoints[fields[0]] = fields[1]
    if not endpoints:
        raise ReportError(f"{path} lists no endpoints")
    return endpoints


def read_classes_log(directory):
    path = os.path.join(directory, "classes.log")
    if not os.path.isfile(path):
        raise ReportError(f"no class report at {path}")
    found = {}
    with open(path) as handle:
        text = handle.read()
    patterns = {
        "hold": r"^HOLD buffers found: (\d+), [\d.]+ um2$",
        "hold_sum": r"^HOLD classes sum: (\d+) of (\d+) buffers$",
        "inverters": r"^INVERTER found: (\d+) driven",
        "inverter_sum": r"^INVERTER classes sum: (\d+) of (\d+)$",
    }
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise ReportError(f"{path}: no line for '{key}'")
        found[key] = [int(group) for group in match.groups()]
    for kind in HOLD_CLASSES:
        match = re.search(rf"^HOLD class {kind}: (\d+) buffers, (\d+) endpoints, [\d.]+ buffers per endpoint, "
                          rf"[\d.]+ um2$", text, re.M)
        if not match:
            raise ReportError(f"{path}: no line for hold class {kind}")
        found[kind] = [int(group) for group in match.groups()]
    inverters = 0
    for kind in INVERTER_CLASSES:
        match = re.search(rf"^INVERTER class {kind}: (\d+), [\d.]+ um2 ", text, re.M)
        if not match:
            raise ReportError(f"{path}: no line for inverter class {kind}")
        inverters += int(match.group(1))
    buffers = sum(found[kind][0] for kind in HOLD_CLASSES)
    if buffers != found["hold"][0]:
        raise ReportError(f"{path}: the hold classes add up to {buffers} buffers, not the {found['hold'][0]} found")
    if inverters != found["inverters"][0]:
        raise ReportError(f"{path}: the inverter classes add up to {inverters}, not the {found['inverters'][0]} found")
    return found


def check_buffer_list(directory, totals):
    path = os.path.join(directory, "hold_buffers.tsv")
    if not os.path.isfile(path):
        raise ReportError(f"no buffer list at {path}")
    counts = collections.Counter()
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("buffer\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[1] not in HOLD_CLASSES:
                raise ReportError(f"{path}:{line_number}: can't parse '{line.strip()}'")
            counts[fields[1]] += 1
    for kind in HOLD_CLASSES:
        if counts[kind] != totals[kind][0]:
            raise ReportError(f"{path} lists {counts[kind]} buffers of class {kind}, "
                              f"the class report {totals[kind][0]}")


def slack_value(text, where):
    if text == "untimed":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is no slack")


def read_timer_log(path, expected_buffers):
    if not os.path.isfile(path):
        raise ReportError(f"no timer log at {path}")
    slacks = {}
    removed = None
    listed = None
    stages = set()
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            if line.startswith("AREA FAIL"):
                raise ReportError(f"{where}: {line.strip()}")
            if line.startswith("AREA removed"):
                match = re.match(r"AREA removed (\d+) hold buffers, (\d+) instances left$", line.strip())
                if not match:
                    raise ReportError(f"{where}: can't parse '{line.strip()}'")
                removed = int(match.group(1))
            elif line.startswith("AREA listed"):
                match = re.match(r"AREA listed (\d+) endpoints$", line.strip())
                if not match:
                    raise ReportError(f"{where}: can't parse '{line.strip()}'")
                listed = int(match.group(1))
            elif line.startswith("AREA ") and " endpoints timed, worst " in line:
                match = re.match(r"AREA (.+): (\d+) endpoints timed, worst (-?[\d.]+) ps at \S+$", line.strip())
                if not match:
                    raise ReportError(f"{where}: can't parse '{line.strip()}'")
                stages.add(match.group(1))
            elif line.startswith("SLACK "):
                fields = line.split()
                if len(fields) != 6:
                    raise ReportError(f"{where}: can't parse '{line.strip()}'")
                slacks[fields[1]] = tuple(slack_value(field, where) for field in fields[2:5]) + (fields[5],)
    for stage in TIMER_STAGES:
        if stage not in stages:
            raise ReportError(f"{path}: no timing of the {stage}")
    if removed is None:
        raise ReportError(f"{path}: no line on the removed buffers")
    if removed != expected_buffers:
        raise ReportError(f"{path}: {removed} buffers removed, but the layout has {expected_buffers}")
    if listed is None or listed != len(slacks):
        raise ReportError(f"{path}: {len(slacks)} slack lines for {listed} endpoints listed")
    return slacks


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-", "-"
    return f"{min(values):+.1f}", f"{statistics.median(values):+.1f}"


def summarize(arguments):
    classes = read_classes(arguments.dir)
    totals = read_classes_log(arguments.dir)
    if totals["hold_sum"][0] != totals["hold_sum"][1] or totals["inverter_sum"][0] != totals["inverter_sum"][1]:
        raise ReportError("the class report's sums do not match its totals")
    check_buffer_list(arguments.dir, totals)
    modes = {mode: read_timer_log(os.path.join(arguments.dir, f"hold_{mode}.log"), totals["hold"][0])
             for mode in ("func", "shift")}
    for mode, slacks in modes.items():
        missing = set(classes) - set(slacks)
        if missing:
            raise ReportError(f"hold_{mode}.log has no slack for {len(missing)} endpoints, e.g. {sorted(missing)[0]}")

    # Scan endpoints take their shift-mode slack. A timer that carries only the
    # falling edge through a clock gate held open (openroad does) leaves the
    # flops behind it untimed in shift mode, so those take the func-mode slack,
    # which agrees wherever both modes time a scan input.
    scan = [name for name, found in classes.items() if found == "scan"]
    both = [name for name in scan if modes["shift"][name][2] is not None and modes["func"][name][2] is not None]
    gaps = collections.defaultdict(float)
    for name in both:
        source = "port" if "/" not in modes["func"][name][3] else "register"
        for column in (0, 1, 2):
            if modes["shift"][name][column] is not None and modes["func"][name][column] is not None:
                gap = abs(modes["shift"][name][column] - modes["func"][name][column])
                gaps[source] = max(gaps[source], gap)
    chosen = {}
    for name, kind in classes.items():
        use_shift = kind == "scan" and modes["shift"][name][2] is not None
        chosen[name] = modes["shift" if use_shift else "func"][name]
    from_shift = sum(1 for name in scan if modes["shift"][name][2] is not None)
    lines = [f"AREA scan endpoints: {from_shift} timed in shift mode, {len(scan) - from_shift} in func mode only; "
             f"on the {len(both)} timed in both the slacks differ by at most {gaps['register']:.2f} ps "
             f"from registers and {gaps['port']:.2f} ps from scan_in ports"]

    rows = [("class", "buffers", "endpoints", "per endpoint", "routed worst/median", "estimated with",
             "estimated without", "routed less buffer delay", "without < 0", f"without < {REPAIR_MARGIN:.0f}",
             "untimed")]
    for kind in HOLD_CLASSES:
        names = [name for name, found in classes.items() if found == kind]
        slacks = [chosen[name] for name in names]
        routed = spread(entry[0] for entry in slacks)
        with_buffers = spread(entry[1] for entry in slacks)
        without = spread(entry[2] for entry in slacks)
        # The buffers' own delay, as the estimate sees it, taken off the routed slack
        shifted = spread(entry[0] - entry[1] + entry[2] for entry in slacks if None not in entry[:3])
        below_zero = sum(1 for entry in slacks if entry[2] is not None and entry[2] < 0)
        below_margin = sum(1 for entry in slacks if entry[2] is not None and entry[2] < REPAIR_MARGIN)
        untimed = sum(1 for entry in slacks if entry[2] is None)
        buffers, endpoints = totals[kind]
        if endpoints != len(names):
            raise ReportError(f"class {kind}: {len(names)} endpoints listed, the class report has {endpoints}")
        ratio = f"{buffers / endpoints:.2f}" if endpoints else "-"
        rows.append((kind, buffers, endpoints, ratio, "/".join(routed), "/".join(with_buffers),
                     "/".join(without), "/".join(shifted), below_zero, below_margin, untimed))
        lines.append(f"AREA {kind}: {buffers} buffers, {endpoints} endpoints, {ratio} per endpoint; "
                     f"worst/median routed {'/'.join(routed)}, estimated with buffers {'/'.join(with_buffers)}, "
                     f"without {'/'.join(without)}, routed less buffer delay {'/'.join(shifted)} ps; "
                     f"{below_zero} below 0 and {below_margin} below {REPAIR_MARGIN:.0f} ps without, "
                     f"{untimed} untimed")
    lines.append(f"AREA sums: {sum(totals[kind][0] for kind in HOLD_CLASSES)} of {totals['hold'][0]} hold buffers, "
                 f"{totals['inverter_sum'][0]} of {totals['inverters'][0]} inverters")

    path = os.path.join(arguments.dir, "hold_classes.tsv")
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/area_report.py summarize from the timer logs in the same folder\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold buffers and register output inverters by class.")
    commands = parser.add_subparsers(dest="command", required=True)
    classify_parser = commands.add_parser("classify")
    classify_parser.add_argument("--def", dest="def_path", required=True)
    classify_parser.add_argument("--lef", nargs="+", required=True)
    classify_parser.add_argument("--out", required=True)
    summarize_parser = commands.add_parser("summarize")
    summarize_parser.add_argument("--dir", required=True)
    arguments = parser.parse_args()
    try:
        lines = classify(arguments) if arguments.command == "classify" else summarize(arguments)
    except (layout_db.InputError, ReportError) as error:
        print(f"FAIL area {arguments.command}: {error}")
        return 1
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
