#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        raise ValueError(f"no {name} section")
    return text[start.end():end.start()]


def read_def(path):
    text = Path(path).read_text()
    components = {}
    for match in COMPONENT.finditer(section(text, "COMPONENTS")):
        name, master, rest = match.groups()
        placed = PLACEMENT.search(rest)
        components[name] = (master, placed.groups() if placed else None)
    nets = {}
    for entry in re.split(r"^\s*- ", section(text, "NETS"), flags=re.M)[1:]:
        entry = entry.strip().rstrip(";")
        name = entry.split(None, 1)[0]
        head, _, routing = entry.partition("+ ROUTED")
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+ USE")[0]))
        segments = sorted(line.strip() for line in re.split(r"\s+NEW\s+", routing.strip()) if line.strip())
        nets[name] = (tuple(pins), hashlib.sha256("\n".join(segments).encode()).hexdigest())
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="Count what an ECO changed between two DEF files of one block.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()
    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    def logical(cells):
        return {n: c for n, c in cells.items() if not PHYSICAL.match(c[0])}

    start_logic, final_logic = logical(start_cells), logical(final_cells)
    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    common = set(start_logic) & set(final_logic)
    resized = sorted(n for n in common if start_logic[n][0] != final_logic[n][0])
    moved = sorted(n for n in common if start_logic[n][1] != final_logic[n][1])
    fill_start = len(start_cells) - len(start_logic)
    fill_final = len(final_cells) - len(final_logic)
    fill_moved = sum(1 for n, c in final_cells.items()
                     if PHYSICAL.match(c[0]) and start_cells.get(n) != c)

    nets_added = sorted(set(final_nets) - set(start_nets))
    nets_removed = sorted(set(start_nets) - set(final_nets))
    common_nets = set(start_nets) & set(final_nets)
    repinned = sorted(n for n in common_nets if start_nets[n][0] != final_nets[n][0])
    rerouted = sorted(n for n in common_nets if start_nets[n][1] != final_nets[n][1])

    print(f"cells added: {len(added)}")
    print(f"cells removed: {len(removed)}")
    print(f"cells resized: {len(resized)}")
    print(f"cells moved: {len(moved)}")
    print(f"cells added plus moved: {len(added) + len(moved)}")
    print(f"fill and decap cells: {fill_start} before, {fill_final} after, {fill_moved} new or moved")
    print(f"nets added: {len(nets_added)}")
    print(f"nets removed: {len(nets_removed)}")
    print(f"nets with other pins: {len(repinned)}")
    print(f"nets rerouted: {len(rerouted)} of {len(common_nets)} kept nets")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("net added", nets_added), ("net removed", nets_removed), ("net rerouted", rerouted)):
        for name in names:
            print(f"  {title}: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
