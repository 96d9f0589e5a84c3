#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

import layout_db

CLOCK_PORTS = ("clk_core", "clk_pcie")
HOLD_NAME = re.compile(r"^hold\d+$")


# CLOCK TREES
# Buffers, inverters and clock gates are followed to the clock pins of the
# registers and SRAMs. A clock that reaches any other pin is reported.
def clock_tree(layout, port):
    tree = {"repeaters": set(), "gates": set(), "registers": 0, "srams": 0, "other": []}
    nets = [layout.port_net(port)]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.loads(net):
            if layout.is_repeater(instance):
                tree["repeaters"].add(instance)
                nets.append(layout.output_net(instance))
            elif layout.is_clock_gate(instance) and pin == "CLK":
                tree["gates"].add(instance)
                nets.append(layout.output_net(instance))
            elif layout.is_register(instance) and layout.is_clock_pin(instance, pin):
                tree["registers"] += 1
            elif layout.is_macro(instance):
                tree["srams"] += 1
            else:
                tree["other"].append(f"{instance}/{pin}")
    tree["repeaters"].discard(None)
    return tree


def repeater_tree(layout, port):
    repeaters = set()
    loads = 0
    nets = [layout.port_net(port)]
    while nets:
        net = nets.pop()
        for instance, pin in layout.loads(net):
            if layout.is_repeater(instance) and instance not in repeaters:
                repeaters.add(instance)
                nets.append(layout.output_net(instance))
            else:
                loads += 1
    return repeaters, loads


# HOLD BUFFERS
# A hold buffer is on a scan path when every pin that its buffer chain reaches
# is a scan input (SI), a scan output port or a scan enable (SE), and on a
# functional path when any other pin is among them.
def endpoint_kinds(layout, net, memo, stack=()):
    if net in memo:
        return memo[net]
    kinds = set()
    for port in layout.port_loads(net):
        kinds.add("scan" if port.startswith("scan_out") else "functional")
    for instance, pin in layout.loads(net):
        if layout.is_repeater(instance):
            following = layout.output_net(instance)
            if following and following not in stack:
                kinds |= endpoint_kinds(layout, following, memo, stack + (net,))
        elif pin == "SI" and layout.is_register(instance):
            kinds.add("scan")
        elif pin == "SE" and layout.is_register(instance):
            kinds.add("scan enable")
        else:
            kinds.add("functional")
    memo[net] = kinds
    return kinds


def count(layout):
    counts = collections.OrderedDict()
    cells = [name for name in layout.components if not layout.is_physical(name)]
    counts["cells without fill and taps"] = len(cells)
    counts["standard cells without fill and taps"] = sum(1 for name in cells if not layout.is_macro(name))
    counts["registers"] = sum(1 for name in cells if layout.is_register(name))
    counts["clock gates"] = sum(1 for name in cells if layout.is_clock_gate(name))
    counts["SRAMs"] = sum(1 for name in cells if layout.is_macro(name))

    memo = {}
    hold = collections.Counter()
    for name in cells:
        if not HOLD_NAME.match(name) or not layout.is_repeater(name):
            continue
        kinds = endpoint_kinds(layout, layout.output_net(name), memo)
        if not kinds:
            hold["unloaded"] += 1
        elif "functional" in kinds:
            hold["functional"] += 1
            if "scan" in kinds:
                hold["shared"] += 1
        else:
            hold["scan"] += 1
    counts["hold buffers"] = hold["scan"] + hold["functional"] + hold["unloaded"]
    counts["hold buffers on scan paths"] = hold["scan"]
    counts["hold buffers on functional paths"] = hold["functional"]
    counts["hold buffers on functional paths that also feed scan inputs"] = hold["shared"]
    counts["hold buffers without loads"] = hold["unloaded"]

    inverters = 0
    for name in cells:
        if not layout.components[name].master.startswith("INV"):
            continue
        net = layout.net_of[name].get("A")
        driver = layout.driver.get(net)
        if driver and driver[0] != "PIN" and layout.is_register(driver[0]) and driver[1] in ("QN", "Q"):
            inverters += 1
    counts["inverters on register outputs"] = inverters

    total = 0
    for port in CLOCK_PORTS:
        tree = clock_tree(layout, port)
        sram_buffers = sum(1 for name in tree["repeaters"] if name.startswith("sram_clock_buffer"))
        counts[f"{port} tree buffers and inverters"] = len(tree["repeaters"])
        counts[f"{port} SRAM clock buffers"] = sram_buffers
        counts[f"{port} clock gates"] = len(tree["gates"])
        counts[f"{port} register clock pins"] = tree["registers"]
        counts[f"{port} SRAM clock pins"] = tree["srams"]
        total += len(tree["repeaters"])
        if tree["other"]:
            print(f"NOTE {port} also reaches {len(tree['other'])} other pins, e.g. {tree['other'][0]}")
    counts["clock tree buffers and inverters"] = total

    repeaters, loads = repeater_tree(layout, "scan_en")
    counts["scan_en tree buffers and inverters"] = len(repeaters)
    counts["scan_en loads"] = loads
    return counts


def sane(counts):
    problems = []
    for name in ("registers", "SRAMs", "clk_core register clock pins", "clk_pcie register clock pins"):
        if counts[name] == 0:
            problems.append(f"no {name}")
    if counts["clock tree buffers and inverters"] == 0:
        problems.append("no clock tree")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a placed or routed layout by role.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()
    try:
        layout = layout_db.read_layout(arguments.def_path, arguments.lef)
        counts = count(layout)
    except layout_db.InputError as error:
        print(f"FAIL counts: {error}")
        return 1
    for name, value in counts.items():
        print(f"COUNT {name}: {value}")
    problems = sane(counts)
    if problems:
        print(f"FAIL counts: {', '.join(problems)} in {arguments.def_path}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
    with open(arguments.csv, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/cell_counts.py from {arguments.def_path}\n")
        writer = csv.writer(handle)
        writer.writerow(["item", "count"])
        writer.writerows(counts.items())
    print(f"COUNT written to {arguments.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
