#!/usr/bin/env python3
"""Threshold voltage flavours of a routed block by unit, with their leakage at
the power corner where sign-off's instance power table is given."""
import argparse
import collections
import csv
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_units(path):
    groups, units = {}, {}
    for line in open(path):
        if line.startswith("# group"):
            for item in line.split()[2:]:
                number, name = item.split("=")
                groups[number] = name
        elif line.strip() and not line.startswith("#"):
            name, number = line.split()
            units[name.replace("\\", "")] = groups[number]
    if not groups or not units:
        raise ValueError(f"{path}: no unit groups or cells")
    return units


def read_cells(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return cells
        elif inside:
            match = COMPONENT.match(line)
            if match and not PHYSICAL.match(match.group(2)):
                cells[match.group(1).replace("\\", "")] = match.group(2)
    raise ValueError(f"{path}: no complete COMPONENTS section")


def read_leakage(path):
    leakage = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            leakage[row["instance"].replace("\\", "")] = float(row["leakage_w"])
    if not leakage:
        raise ValueError(f"{path}: no instances")
    return leakage


def tally(cells, units, leakage):
    counts = collections.defaultdict(collections.Counter)
    watts = collections.defaultdict(collections.Counter)
    missing = 0
    for name, master in cells.items():
        match = FLAVOUR.search(master)
        if not match:
            continue
        unit = units.get(name, "other")
        flavour = match.group(1)
        counts[unit][flavour] += 1
        if leakage is not None:
            if name not in leakage:
                missing += 1
                continue
            watts[unit][flavour] += leakage[name]
    if missing:
        raise ValueError(f"{missing} cells have no row in the power table")
    return counts, watts


def report(counts, watts, with_leakage, out):
    header = f"{'unit':<14} {'cells':>7} {'SLVT':>6} {'SLVT %':>7} {'LVT':>6} {'RVT':>7}"
    if with_leakage:
        header += f" {'leak uW':>9} {'SLVT uW':>8} {'LVT uW':>8} {'RVT uW':>8}"
    out.write(header + "\n")
    total, total_watts = collections.Counter(), collections.Counter()
    for unit in sorted(counts) + ["all"]:
        count = total if unit == "all" else counts[unit]
        power = total_watts if unit == "all" else watts[unit]
        if unit != "all":
            total.update(count)
            total_watts.update(power)
        cells = sum(count.values())
        line = (f"{unit:<14} {cells:>7} {count['SL']:>6} {100.0 * count['SL'] / cells:>7.1f} "
                f"{count['L']:>6} {count['R']:>7}")
        if with_leakage:
            line += (f" {1e6 * sum(power.values()):>9.1f} {1e6 * power['SL']:>8.1f} "
                     f"{1e6 * power['L']:>8.1f} {1e6 * power['R']:>8.1f}")
        out.write(line + "\n")


def self_test():
    units = {"a": "table", "b": "table", "c": "drain"}
    cells = {"a": "AND2x2_ASAP7_75t_SL", "b": "INVx1_ASAP7_75t_R", "c": "BUFx2_ASAP7_75t_L", "f": "FILLERxp5_ASAP7_75t_R"}
    counts, watts = tally(cells, units, {"a": 3e-6, "b": 1e-7, "c": 5e-7, "f": 0.0})
    assert counts["table"]["SL"] == 1 and counts["drain"]["L"] == 1 and abs(watts["table"]["SL"] - 3e-6) < 1e-12
    try:
        tally(cells, units, {"a": 3e-6})
    except ValueError:
        print("threshold_report self-test: pass")
        return 0
    print("threshold_report self-test: a power table without every cell was read")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--units", help="scripts/unit_map.py's cell list")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--power", help="sign-off's power/instances.tsv")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.units and args.def_path):
        parser.error("--units and --def are needed")
    try:
        cells = read_cells(args.def_path)
        leakage = read_leakage(args.power) if args.power else None
        counts, watts = tally(cells, read_units(args.units), leakage)
    except (OSError, ValueError, KeyError) as error:
        print(f"threshold_report: {error}", file=sys.stderr)
        return 1
    report(counts, watts, leakage is not None, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
