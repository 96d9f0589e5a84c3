#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


# NETLISTS
def logic_instances(path):
    found = {}
    for match in INSTANCE.finditer(open(path).read()):
        master, name = match.group(1), match.group(2)
        if master in KEYWORDS or PHYSICAL.match(master):
            continue
        found[name] = master
    return found


def netlist_ports(path):
    ports = set()
    for match in PORT.finditer(open(path).read()):
        name = match.group(4)
        if match.group(2) is None:
            ports.add(name)
            continue
        high, low = int(match.group(2)), int(match.group(3))
        ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    return ports


# ABSTRACT
def abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.M | re.S)
    shapes, layer = set(), None
    for line in obstruction.group(1).splitlines() if obstruction else []:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words:
            shapes.add((layer, " ".join(words)))
    pins["OBS"] = " ".join(f"{layer}:{shape}" for layer, shape in sorted(shapes))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def signal_pins(pins):
    return {name for name, body in pins.items()
            if name != "OBS" and "USE POWER" not in body and "USE GROUND" not in body}


# CHECKS
def layout_problems(netlist, layout_netlist, lef, gds, design):
    problems = []
    handed, routed = logic_instances(netlist), logic_instances(layout_netlist)
    if not handed:
        problems.append(f"{netlist}: no instances")
    missing = sorted(set(routed) - set(handed))
    extra = sorted(set(handed) - set(routed))
    changed = sorted(name for name in set(handed) & set(routed) if handed[name] != routed[name])
    for label, names in ((f"of {layout_netlist} missing", missing), (f"not in {layout_netlist}", extra),
                         (f"of another cell in {layout_netlist}", changed)):
        if names:
            problems.append(f"{len(names)} instances {label}, such as {names[0]}")
    size, pins = abstract(lef)
    if size is None:
        problems.append(f"{lef}: no SIZE")
    ports = netlist_ports(netlist)
    if ports != signal_pins(pins):
        difference = sorted(ports ^ signal_pins(pins))
        problems.append(f"{len(difference)} ports differ between {netlist} and {lef}, such as {difference[0]}")
    if gds:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(gds)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [design]:
            problems.append(f"{gds}: top cells {tops}, not {design}")
        else:
            box = layout.top_cell().dbbox()
            if size is None or abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 \
                    or abs(box.right - size[0]) > 1e-3 or abs(box.top - size[1]) > 1e-3:
                problems.append(f"{gds}: outline {box} against the abstract's {size}")
    return problems


def abstract_problems(first, second):
    first_size, first_pins = abstract(first)
    second_size, second_pins = abstract(second)
    problems = []
    if first_size != second_size:
        problems.append(f"size {first_size} against {second_size}")
    names = sorted(set(first_pins) | set(second_pins))
    moved = [name for name in names if first_pins.get(name) != second_pins.get(name)]
    if moved:
        problems.append(f"{len(moved)} pins or obstructions differ, such as {moved[0]}")
    if not first_pins:
        problems.append(f"{first}: no pins")
    return problems


def verdict(label, problems):
    if problems:
        print(f"FAIL {label}")
        for problem in problems[:10]:
            print(f"  {problem}")
        return 1
    print(f"PASS {label}")
    return 0


# SELF-TEST
NETLIST = """module top (a,
    y);
 input a;
 output [1:0] y;
 BUFx2_ASAP7_75t_R first (.A(a), .Y(y[0]));
 INVx1_ASAP7_75t_L \\second.q[0]$_DFF_P_  (.A(a), .Y(y[1]));
endmodule
"""
LEF = """MACRO top
  SIZE 10 BY 20 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.1 1.024 ;
    END
  END a
  PIN y[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END y[0]
  PIN y[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END y[1]
  PIN VDD
    USE POWER ;
  END VDD
END top
"""


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        def write(name, text):
            path = os.path.join(folder, name)
            open(path, "w").write(text)
            return path
        netlist = write("handed.v", NETLIST)
        routed = write("routed.v", NETLIST.replace("endmodule", " TAPCELL_ASAP7_75t_R tap ();\nendmodule"))
        lef = write("top.lef", LEF)
        if layout_problems(netlist, routed, lef, None, "top"):
            print("FAIL self-test: matching views were refused")
            failures += 1
        cases = {
            "an instance of another cell": (write("swapped.v", NETLIST.replace("INVx1", "INVx2")), lef),
            "a lost instance": (write("lost.v", NETLIST.replace(" BUFx2_ASAP7_75t_R first (.A(a), .Y(y[0]));\n", "")), lef),
            "a pin that the netlist lacks": (routed, write("extra.lef", LEF.replace("  PIN VDD", "  PIN z\n    USE SIGNAL ;\n  END z\n  PIN VDD"))),
        }
        for label, (layout_netlist, abstract_file) in cases.items():
            if not layout_problems(netlist, layout_netlist, abstract_file, None, "top"):
                print(f"FAIL self-test: {label} went unnoticed")
                failures += 1
        if not abstract_problems(lef, write("moved.lef", LEF.replace("RECT  0 1 0.1 1.024", "RECT  0 2 0.1 2.024"))):
            print("FAIL self-test: a moved pin went unnoticed")
            failures += 1
        blocked = LEF.replace("END top", "  OBS\n    LAYER M1 ;\n     RECT  0 0 10 20 ;\n  END\nEND top")
        if not abstract_problems(write("blocked.lef", blocked), write("open.lef", blocked.replace("LAYER M1", "LAYER M2"))):
            print("FAIL self-test: a changed obstruction went unnoticed")
            failures += 1
    if failures:
        return 1
    print(f"PASS self-test: {len(cases) + 2} mismatched views are caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks that the hand-off views describe one layout.")
    parser.add_argument("--design")
    parser.add_argument("--netlist", help="the hand-off netlist")
    parser.add_argument("--layout-netlist", help="the routed netlist of the same revision")
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--same-abstract", nargs=2, metavar="LEF", help="two abstracts that must have the same size, pins and obstructions")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    failures = 0
    if arguments.netlist:
        problems = layout_problems(arguments.netlist, arguments.layout_netlist, arguments.lef, arguments.gds, arguments.design)
        failures += verdict(f"views of one layout: {arguments.netlist}, {arguments.layout_netlist}, {arguments.lef}, {arguments.gds}", problems)
    if arguments.same_abstract:
        failures += verdict(f"same abstract: {' and '.join(arguments.same_abstract)}", abstract_problems(*arguments.same_abstract))
    if not (arguments.netlist or arguments.same_abstract):
        parser.error("nothing to check")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
