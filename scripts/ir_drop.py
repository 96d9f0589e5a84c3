#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

DROP = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
AVERAGE = re.compile(r"^Average IR drop\s*:\s*([-\d.eE+]+) V", re.M)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Prints the static IR drop per rail from a whole sign-off run.")
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--def", dest="def_path", help="the final DEF the figures should belong to")
    arguments = parser.parse_args()
    report_path = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(report_path):
        print(f"FAIL ir: no sign-off report at {report_path}")
        return 1
    try:
        report = json.load(open(report_path))
        check = report["checks"]["ir"]
        items = check["items"]
    except (ValueError, KeyError, TypeError) as error:
        print(f"FAIL ir: {report_path} holds no ir check ({error})")
        return 1
    if "ir" in report.get("not_run", []) or not items:
        print(f"FAIL ir: the ir check did not run in {arguments.run}")
        return 1

    failures = 0
    for item in items:
        rail = item.get("name", "").split("/")[-1]
        match = DROP.search(item.get("text", ""))
        if not match:
            print(f"FAIL ir {rail}: can't read '{item.get('text', '')}'")
            failures += 1
            continue
        percent, limit, millivolts, where, x, y = match.groups()
        average = ""
        log_path = os.path.join(arguments.run, "ir", f"{rail}.log")
        if os.path.isfile(log_path):
            found = AVERAGE.search(open(log_path, errors="replace").read())
            if found:
                average = f", {1000 * float(found.group(1)):.2f} mV on average"
        status = item.get("status", "")
        print(f"IR {rail}: {float(percent):.2f}% of the supply ({millivolts} mV) at {where} ({x}, {y}) um"
              f"{average}, limit {limit}%, {status}")
        if status != "pass":
            failures += 1

    if arguments.def_path:
        signed = [value for key, value in report.get("inputs", {}).items() if key.endswith("final.def")]
        if not os.path.isfile(arguments.def_path):
            print(f"FAIL ir: no DEF at {arguments.def_path}")
            failures += 1
        elif not signed:
            print(f"FAIL ir: {report_path} names no final DEF among its inputs")
            failures += 1
        elif digest(arguments.def_path) not in signed:
            print(f"FAIL ir: {arguments.run} signed off another final DEF than {arguments.def_path}")
            failures += 1
        else:
            print(f"IR figures belong to {arguments.def_path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
