#!/usr/bin/env python3
"""Port slacks of the hand-off SDC against the project's constraints read one corner at a time.

Sign-off reads the constraints with one corner loaded, so the helper that picks
each port's reference pin picks it for that corner. The stand-alone SDC keeps
one pin for all three corners. For each mode and corner this prints how far
the stand-alone file's port slacks lie from the per-corner reading. It is a
measurement: it fails only when a file is missing, a line is not understood,
or the two readings do not cover the same ports.
"""
import argparse
import math
import os
import sys
import tempfile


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
        changed = [diff for diff in diffs if abs(diff[0]) > 1e-3]
        worst_corner = min((per_corner[key] for key in keys), default=math.inf)
        worst_alone = min((alone[key] for key in keys), default=math.inf)
        result[side] = {
            "ports": len(keys), "changed": len(changed),
            "low": min(diffs, default=(0.0, "-")), "high": max(diffs, default=(0.0, "-")),
            "worst_corner": worst_corner, "worst_alone": worst_alone,
        }
    return result


def table(rows):
    lines = ["mode   corner   check  ports  changed  alone minus per-corner, ps (port)                   worst port slack, ps",
             "                                       lowest                    highest                 per-corner   alone"]
    for mode, corner, result in rows:
        for side, label in (("max", "setup"), ("min", "hold")):
            r = result[side]
            lines.append(f"{mode:6} {corner:8} {label:6} {r['ports']:5}  {r['changed']:7}  "
                         f"{r['low'][0]:+8.2f} {r['low'][1]:16} {r['high'][0]:+8.2f} {r['high'][1]:16} "
                         f"{r['worst_corner']:10.2f} {r['worst_alone']:8.2f}")
    return "\n".join(lines)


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
        if result["max"]["changed"] != 1 or abs(result["max"]["high"][0] - 2.0) > 1e-9 or result["min"]["low"][1] != "a":
            print("FAIL self-test: a 2 ps setup and a 1 ps hold difference were misread")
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
    print("PASS self-test: differences are read, and a missing port, an unparsed line, an untimed port and an empty file fail")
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
