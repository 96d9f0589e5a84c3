#!/usr/bin/env python3
"""Setup endpoints under a slack by path class and unit, from the PATH lines that
flow/reports/path_classes.tcl prints.

Classes, by the endpoint's register unless said otherwise:
  loop           starts at the open-line table (line_table), at the pipeline's
                 L-stage registers (line_copy, l_*) or at order_control's marking
                 and pending registers (mark_*, list_pending), and ends at the
                 table's or the L-stage registers or at the enable of the D or L
                 clock gate
  write pipeline the rest of the write path: ingress port, pipeline, configuration
                 registers, table, order control, slot pool, and the ing_* ports
  closed lists   closed_lists
  drain          drain scheduler and line buffer
  egress         egress FIFO and port, and the egr_* ports
  pass-through   rx_pass and the rxd_* ports
  clock gates    the enable of a clock gate
A line that does not parse, or a path that fits no class, stops the report.
"""
import argparse
import collections
import re
import sys

UNITS = [
    (r"^u_write_path\.u_([a-z_]+)\.", None),
    (r"^u_(closed_lists|drain|line_buffer|egress_fifo|egress_port|rx_pass)\.", None),
    (r"^(ing|egr|rxd)_", None),
]

CLASS_OF_UNIT = {
    "ingress_port": "write pipeline", "write_pipeline": "write pipeline", "config_regs": "write pipeline",
    "line_table": "write pipeline", "order_control": "write pipeline", "slot_pool": "write pipeline",
    "ing": "write pipeline",
    "closed_lists": "closed lists",
    "drain": "drain", "line_buffer": "drain",
    "egress_fifo": "egress", "egress_port": "egress", "egr": "egress",
    "rx_pass": "pass-through", "rxd": "pass-through",
}
ORDER = ["loop", "write pipeline", "closed lists", "drain", "egress", "pass-through", "clock gates"]

LINE = re.compile(r"^PATH (-?[0-9.]+) (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) (\d+)$")


def unit_of(pin):
    for pattern, _ in UNITS:
        match = re.match(pattern, pin)
        if match:
            return match.group(1)
    return None


LOOP_POINT = re.compile(r"^u_write_path\.(u_line_table\.|u_write_pipeline\.(line_copy|l_))")
LOOP_START = re.compile(r"^u_write_path\.u_order_control\.(mark_|list_pending)")
LOOP_GATE = re.compile(r"^u_write_path\.u_write_pipeline\.u_[dl]_gate\..*/ENA$")


def classify(start, end):
    if (LOOP_POINT.match(start) or LOOP_START.match(start)) and (LOOP_POINT.match(end) or LOOP_GATE.match(end)):
        return "loop", "line_table"
    if "gate" in end.split(".")[0] and end.endswith("/ENA"):
        return "clock gates", unit_of(end) or end.split("/")[0]
    start_unit, end_unit = unit_of(start), unit_of(end)
    unit = end_unit if end_unit is not None else start_unit
    if unit is None or unit not in CLASS_OF_UNIT:
        raise ValueError(f"no class for a path from {start} to {end}")
    return CLASS_OF_UNIT[unit], unit


def read(lines):
    paths = []
    total = None
    for number, line in enumerate(lines, 1):
        if line.startswith("PATHS "):
            total = int(line.split()[1])
            continue
        if not line.startswith("PATH "):
            continue
        match = LINE.match(line.rstrip("\n"))
        if not match:
            raise ValueError(f"line {number} does not parse: {line.strip()}")
        slack, clock, start, end = float(match.group(1)), match.group(2), match.group(3), match.group(4)
        rvt, lvt, slvt, cells = (int(match.group(i)) for i in range(5, 9))
        klass, unit = classify(start, end)
        paths.append(dict(slack=slack, clock=clock, start=start, end=end, klass=klass, unit=unit,
                          rvt=rvt, lvt=lvt, slvt=slvt, cells=cells))
    if total is None:
        raise ValueError("no PATHS line: the report did not finish")
    if total != len(paths):
        raise ValueError(f"the report counts {total} paths, {len(paths)} were read")
    return paths


def table(paths, key):
    rows = collections.defaultdict(list)
    for path in paths:
        rows[path[key]].append(path)
    out = []
    for name in sorted(rows, key=lambda n: min(p["slack"] for p in rows[n])):
        group = rows[name]
        worst = min(group, key=lambda p: p["slack"])
        # Threshold shares on the worst 10 paths of the group.
        top = sorted(group, key=lambda p: p["slack"])[:10]
        cells = sum(p["cells"] for p in top) or 1
        out.append((name, len(group), worst["slack"], sum(p["slack"] for p in group),
                    100.0 * sum(p["slvt"] for p in top) / cells, 100.0 * sum(p["lvt"] for p in top) / cells,
                    100.0 * sum(p["rvt"] for p in top) / cells, worst["start"], worst["end"]))
    return out


def report(paths, out):
    out.write(f"endpoints: {len(paths)}, worst {min((p['slack'] for p in paths), default=0.0):.1f} ps, "
              f"total {sum(p['slack'] for p in paths):.1f} ps\n")
    for key, title in (("klass", "class"), ("unit", "unit")):
        out.write(f"\n{title:<16} {'ends':>6} {'worst ps':>9} {'total ps':>10} {'SLVT%':>6} {'LVT%':>6} {'RVT%':>6}  worst path\n")
        for name, count, worst, total, slvt, lvt, rvt, start, end in table(paths, key):
            out.write(f"{name:<16} {count:>6} {worst:>9.1f} {total:>10.1f} {slvt:>6.1f} {lvt:>6.1f} {rvt:>6.1f}  {start} -> {end}\n")
    out.write("\nThreshold shares are of the cells on each group's ten worst paths.\n")


def self_test():
    good = ["PATH -10.0 clk_core u_write_path.u_line_table.a/QN u_write_path.u_line_table.b/D 1 2 3 6",
            "PATH -5.0 clk_core u_write_path.u_write_pipeline.c/QN u_closed_lists.d/D 0 1 1 2",
            "PATH -4.0 clk_core u_write_path.u_order_control.mark_valid/QN u_write_path.u_line_table.e/D 0 1 1 2",
            "PATH -3.0 clk_core u_write_path.u_order_control.mark_valid/QN u_write_path.u_order_control.f/D 0 1 1 2",
            "PATHS 4 endpoints under 0 ps"]
    paths = read(good)
    assert [p["klass"] for p in paths] == ["loop", "closed lists", "loop", "write pipeline"], paths
    for bad in (good[:2], good[:1] + ["PATH -5.0 clk_core x y"] + good[2:],
                ["PATH -1.0 clk_core nowhere/QN elsewhere/D 0 0 0 0", "PATHS 1 endpoints under 0 ps"]):
        try:
            read(bad)
        except ValueError:
            continue
        raise AssertionError(f"a bad report was read: {bad}")
    print("path_classes self-test: pass")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return 0
    if not args.log:
        parser.error("a log is needed")
    try:
        paths = read(open(args.log))
    except (OSError, ValueError) as error:
        print(f"path_classes: {error}", file=sys.stderr)
        return 1
    report(paths, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
