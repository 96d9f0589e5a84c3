#!/usr/bin/env python3
import sys


def read_trace(path):
    domains = {}
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            if not line.startswith("TRACE "):
                continue
            fields = line.split()
            if len(fields) < 4 or fields[1] not in ("C", "P"):
                sys.exit(f"{path}:{number}: unreadable trace line: {line.strip()[:80]}")
            domains.setdefault(fields[1], []).append((number, " ".join(fields[2:])))
    return domains


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_traces.py FIRST.log SECOND.log")
    first, second = (read_trace(path) for path in sys.argv[1:])
    if not first or not second:
        sys.exit("no trace lines in " + " and ".join(p for p, t in zip(sys.argv[1:], (first, second)) if not t)
                 + " (run the bench with +trace)")
    names = {"C": "clk_core", "P": "clk_pcie"}
    differ = False
    for domain in sorted(set(first) | set(second)):
        left, right = first.get(domain, []), second.get(domain, [])
        for (left_line, left_text), (right_line, right_text) in zip(left, right):
            if left_text != right_text:
                print(f"{names[domain]}: first difference at line {left_line} of {sys.argv[1]} and line {right_line} of {sys.argv[2]}")
                print(f"  {left_text[:200]}")
                print(f"  {right_text[:200]}")
                differ = True
                break
        else:
            if len(left) != len(right):
                print(f"{names[domain]}: {len(left)} cycles against {len(right)}, equal as far as the shorter goes")
                differ = True
            else:
                print(f"{names[domain]}: {len(left)} cycles equal")
    sys.exit(1 if differ else 0)


main()
