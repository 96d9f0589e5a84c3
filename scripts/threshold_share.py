#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import tempfile

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+(\\\S+|\w+)\s*\(", re.M)


def count_flavours(path):
    counts = collections.Counter()
    for match in INSTANCE.finditer(open(path).read()):
        master, flavour = match.group(1), match.group(2)
        if PHYSICAL.match(master):
            continue
        counts[FLAVOURS[flavour]] += 1
    return counts


def judge(counts, limit):
    total = sum(counts.values())
    if total == 0:
        print("FAIL thresholds: no standard cells found")
        return 1
    share = 100.0 * counts["SLVT"] / total
    figures = ", ".join(f"{name} {counts[name]}" for name in ("RVT", "LVT", "SLVT"))
    verdict = "FAIL" if share > limit else "PASS"
    print(f"{verdict} thresholds: {figures} of {total} cells, SLVT {share:.1f}% (limit {limit:.1f}%)")
    return 1 if share > limit else 0


# Three SLVT cells out of four must fail a limit of 25%.
def self_test():
    text = "\n".join([
        "module broken (a, y);",
        "  INVx1_ASAP7_75t_SL first (.A(a), .Y(b));",
        "  INVx1_ASAP7_75t_SL second (.A(b), .Y(c));",
        "  INVx1_ASAP7_75t_SL \\third.cell  (.A(c), .Y(d));",
        "  BUFx2_ASAP7_75t_R fourth (.A(d), .Y(y));",
        "  TAPCELL_ASAP7_75t_SL tap ();",
        "endmodule", ""])
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "broken.v")
        open(path, "w").write(text)
        counts = count_flavours(path)
    if counts != {"SLVT": 3, "RVT": 1} or judge(counts, 25.0) != 1:
        print("FAIL self-test: an SLVT share of 75% went unnoticed")
        return 1
    print("PASS self-test: an SLVT share of 75% is caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Measures the threshold mix of a netlist.")
    parser.add_argument("--netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.netlist or not os.path.exists(arguments.netlist):
        print(f"FAIL input: no netlist at {arguments.netlist}")
        return 1
    return judge(count_flavours(arguments.netlist), arguments.max_slvt_pct)


if __name__ == "__main__":
    sys.exit(main())
