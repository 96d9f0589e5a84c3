#!/usr/bin/env python3
"""Writes a speed grade's design description: design.json with clk_core at the
grade's period and the grade's functional constraints."""
import argparse
import json
import sys


def grade(design, period_ns, sdc):
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        raise ValueError(f"{len(clocks)} clk_core entries in the design description, not 1")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    if design["flow"]["sdc"] != ["constraints/func.sdc"]:
        raise ValueError(f"the flow's constraints are {design['flow']['sdc']}, not the functional ones alone")
    design["flow"]["sdc"] = [sdc]
    return design


def self_test():
    design = {"clocks": [{"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
                         {"port": "clk_pcie", "period_ns": 1.0, "target_ns": 1.0}],
              "flow": {"sdc": ["constraints/func.sdc"]}}
    result = grade(json.loads(json.dumps(design)), 1.0, "constraints/func_1ghz.sdc")
    assert result["clocks"][0]["period_ns"] == 1.0 and result["clocks"][1]["period_ns"] == 1.0, result
    for bad in ({**design, "clocks": design["clocks"][1:]}, {**design, "flow": {"sdc": ["other.sdc"]}}):
        try:
            grade(json.loads(json.dumps(bad)), 1.0, "constraints/func_1ghz.sdc")
        except ValueError:
            continue
        raise AssertionError(f"a bad description was taken: {bad}")
    print("grade_design self-test: pass")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design")
    parser.add_argument("--period-ns", type=float)
    parser.add_argument("--sdc")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return 0
    try:
        design = grade(json.load(open(args.design)), args.period_ns, args.sdc)
    except (OSError, ValueError, KeyError) as error:
        print(f"grade_design: {error}", file=sys.stderr)
        return 1
    json.dump(design, open(args.out, "w"), indent=2)
    open(args.out, "a").write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
