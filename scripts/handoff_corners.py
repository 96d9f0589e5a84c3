#!/usr/bin/env python3
"""Port slacks of the hand-off SDC of each corner against the project's constraints read at that corner.

Sign-off reads the constraints with one corner loaded, so the helper that picks
each port's reference pin picks it for that corner. The hand-off holds one
stand-alone SDC for each mode and corner, and each must give every port the
slack of the per-corner reading. For each mode, corner and check this prints
how many ports moved by more than TOLERANCE_PS and the extremes, and fails if
any moved, a file is missing, a line is not understood, or the two readings do
not cover the same ports.
"""
import argparse
import math
import os
import sys
import tempfile

TOLERANCE_PS = 1e-3


def read_slacks(path):
    found = {}
    for number, line in enumerate(open(path), 1):
        parts = line.rstrip("\n").split(" ")
        if parts[0] == "port" and len(parts) == 4:
            for side, text in (("max", parts[2]), ("min", parts[3])):
                found[(parts[1], side)] = math.inf if text in ("", "INF", "inf", "1e+30") else float(text)
        elif parts[0] in ("registers", "total") and len(parts) == 3:
            continue
        else:
            raise ValueError(f"{path}:{number}: line not understood: {line.rstrip()}")
    if not found:
        raise ValueError(f"{path}: no port slack")
    return found


def compare(per_corner_path, alone_path):
    per_corner, alone = read_slacks(per_corner_path), read_slacks(alone_path)
    if set(per_corner) != set(alone):
        missing = sorted(set(per_corner) ^ set(alone))[:5]
        raise ValueError(f"{per_corner_path} and {alone_path} cover different ports: {missing}")
    result = {}
    for side in ("max", "min"):
        keys = [key for key in per_corner if key[1] == side and math.isfinite(per_corner[key])]
        if any(not math.isfinite(alone[key]) for key in keys):
            raise ValueError(f"{alone_path}: a port timed in {per_corner_path} is untimed ({side})")
        diffs = [(alone[key] - per_corner[key], key[0]) for key in keys]
        moved = [diff for diff in diffs if abs(diff[0]) > TOLERANCE_PS]
        worst_corner = min((per_corner[key] for key in keys), default=math.inf)
        worst_alone = min((alone[key] for key in keys), default=math.inf)
        result[side] = {
            "ports": len(keys), "moved": len(moved),
            "low": min(diffs, default=(0.0, "-")), "high": max(diffs, default=(0.0, "-")),
            "worst_corner": worst_corner, "worst_alone": worst_alone,
        }
    return result


def table(rows):
    lines = ["mode   corner   check  ports    moved  alone minus per-corner, ps (port)                   worst port slack, ps",
             "                                       lowest                    highest                 per-corner   alone"]
    for mode, corner, result in rows:
        for side, label in (("max", "setup"), ("min", "hold")):
            r = result[side]
            low, high = (port if abs(diff) > TOLERANCE_PS else "-" for diff, port in (r["low"], r["high"]))
            lines.append(f"{mode:6} {corner:8} {label:6} {r['ports']:5}  {r['moved']:7}  "
                         f"{r['low'][0]:+8.3f} {low:16} {r['high'][0]:+8.3f} {high:16} "
                         f"{r['worst_corner']:10.2f} {r['worst_alone']:8.2f}")
    return "\n".join(lines)


def moved_ports(rows):
    return [(mode, corner, label, result[side]["moved"]) for mode, corner, result in rows
            for side, label in (("max", "setup"), ("min", "hold")) if result[side]["moved"]]


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        def write(name, text):
            path = os.path.join(folder, name)
            open(path, "w").write(text)
            return path
        corner = write("corner.slack", "port a 10.0 5.0\nport b INF 3.0\nregisters clk/max 10.0\ntotal setup 0.0\n")
        alone = write("alone.slack", "port a 12.0 4.0\nport b INF 3.0\nregisters clk/max 10.0\ntotal setup 0.0\n")
        result = compare(corner, alone)
        if result["max"]["moved"] != 1 or abs(result["max"]["high"][0] - 2.0) > 1e-9 or result["min"]["low"][1] != "a":
            print("FAIL self-test: a 2 ps setup and a 1 ps hold difference were misread")
            failures += 1
        if moved_ports([("func", "slow", result)]) != [("func", "slow", "setup", 1), ("func", "slow", "hold", 1)]:
            print("FAIL self-test: moved ports were not reported")
            failures += 1
        if moved_ports([("func", "slow", compare(corner, write("near.slack", "port a 10.0009 4.9991\nport b INF 3.0\n")))]):
            print("FAIL self-test: a difference within the tolerance was counted as a move")
            failures += 1
        for label, text in (("a missing port", "port a 12.0 4.0\n"),
                            ("an unparsed line", "port a 12.0 4.0\nport b INF 3.0\nslack 3\n"),
                            ("a port untimed alone", "port a INF 4.0\nport b INF 3.0\n"),
                            ("an empty file", "")):
            try:
                compare(corner, write("bad.slack", text))
                print(f"FAIL self-test: {label} went unnoticed")
                failures += 1
            except ValueError:
                pass
    if failures:
        return 1
    print("PASS self-test: moves are counted within the tolerance, and a moved port, a missing port, an unparsed line,"
          " an untimed port and an empty file fail")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pair", nargs=4, action="append", default=[], metavar=("MODE", "CORNER", "PER_CORNER", "ALONE"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.pair:
        print("FAIL handoff_corners: nothing to compare")
        return 1
    rows = []
    try:
        for mode, corner, per_corner, alone in args.pair:
            rows.append((mode, corner, compare(per_corner, alone)))
    except (OSError, ValueError) as error:
        print(f"FAIL handoff_corners: {error}")
        return 1
    print(table(rows))
    moved = moved_ports(rows)
    checks = 2 * len(rows)
    if moved:
        listed = ", ".join(f"{mode} {corner} {label} {count}" for mode, corner, label, count in moved)
        print(f"FAIL handoff_corners: ports moved by more than {TOLERANCE_PS} ps in {len(moved)} of {checks} checks ({listed})")
        return 1
    print(f"PASS handoff_corners: no port moved by more than {TOLERANCE_PS} ps in {checks} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
