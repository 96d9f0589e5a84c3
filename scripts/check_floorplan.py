#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tempfile

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.4
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
CHAIN_LIMIT = 600
FENCE_DEPTH = 10.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}}
ORIENTATIONS = {"N", "FN"}
SRAM = "fakeregfile_64x64"


def pin_side(name):
    if name.startswith("ing_") or name.startswith("rxd_in"):
        return "west"
    if name.startswith("egr_") or name.startswith("rxd_out"):
        return "east"
    if name in ("VDD", "VSS"):
        return None
    return "north"


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:+]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "regions": {}, "groups": {}, "units": 1000}
    section = None
    text = re.sub(r"^\s*END\s+(\w+)\s*$", r"END \1 ;", open(path).read(), flags=re.M)
    statements = text.replace("\n", " ").split(" ;")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head == "UNITS":
            design["units"] = int(words[3])
        elif head == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["die"] = tuple(numbers[:4])
        elif head == "ROW":
            design["rows"].append((words[1], int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
        elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES"):
            section = head
        elif head == "END":
            section = None
        elif head == "-" and section == "COMPONENTS":
            component = {"master": words[2], "place": None, "orient": None, "status": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["place"] = (int(words[index + 2]), int(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][unescape(words[1])] = component
        elif head == "-" and section == "PINS":
            pin = {"layer": None, "place": None}
            for index, word in enumerate(words):
                if word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                if word in ("PLACED", "FIXED"):
                    pin["place"] = (int(words[index + 2]), int(words[index + 3]))
            design["pins"][unescape(words[1])] = pin
        elif head == "-" and section == "REGIONS":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["regions"][words[1]] = tuple(numbers[:4])
        elif head == "-" and section == "GROUPS":
            members = [unescape(w) for w in words[2:] if w not in ("+", "REGION") and not w.startswith("+")]
            region = words[words.index("REGION") + 1] if "REGION" in words else None
            design["groups"][words[1]] = (region, [m for m in members if m != region])
        elif head == "-" and section == "NETS":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            design["nets"][unescape(words[1])] = [(unescape(a), b) for a, b in connections]
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def verdict(self, name, problems, detail=""):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {len(problems)} problems")
            for problem in problems[:15]:
                print(f"     {problem}")
        else:
            print(f"PASS {name}{': ' + detail if detail else ''}")


# With its edges on the site and row grid, a height lies within half a row of
# 1.4 times the width.
def check_outline(report, design, settings):
    units = design["units"]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    config_die = [float(v) for v in settings["DIE_AREA"].split()]
    die = [v / units for v in design["die"]]
    problems = []
    if any(abs(a - b) > 0.001 for a, b in zip(die, config_die)):
        problems.append(f"die {die} differs from DIE_AREA {config_die}")
    ratios = []
    for name, box in (("die", die), ("core", core)):
        width, height = box[2] - box[0], box[3] - box[1]
        ratios.append(f"{name} {width:.3f} x {height:.3f} um, ratio {height / width:.4f}")
        if abs(height - ASPECT * width) > ROW_HEIGHT / 2 + 1e-6:
            problems.append(f"{name} west and east edges are {height / width:.4f} times north and south, "
                            f"more than half a row from {ASPECT}")
        for value, step, what in ((box[0], SITE_WIDTH, "x"), (box[2], SITE_WIDTH, "x"),
                                  (box[1], ROW_HEIGHT, "y"), (box[3], ROW_HEIGHT, "y")):
            if abs(value / step - round(value / step)) > 1e-6:
                problems.append(f"{name} edge {what} = {value} is off the {'site' if what == 'x' else 'row'} grid")
    report.verdict("outline", problems, ", ".join(ratios))
    return core


def check_utilization(report, netlist, sizes, core):
    cells = re.findall(r"^\s*(\w+)\s+\S+\s*\(", open(netlist).read(), re.M)
    area = 0.0
    for cell in cells:
        if cell in sizes:
            area += sizes[cell][0] * sizes[cell][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    problems = []
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"synthesis netlist fills {utilization:.1%} of the core, not {UTILIZATION:.0%}")
    report.verdict("utilization", problems, f"{area:.0f} um2 of cells and SRAMs, {utilization:.1%} of the core")


def macro_boxes(design, sizes):
    units = design["units"]
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] != SRAM:
            continue
        width, height = sizes[SRAM]
        x, y = component["place"]
        boxes[name] = (x, y, x + round(width * units), y + round(height * units), component)
    return boxes


def check_macros(report, design, sizes, core, settings):
    units = design["units"]
    core_box = [round(v * units) for v in core]
    boxes = macro_boxes(design, sizes)
    problems = []
    if len(boxes) != 19:
        problems.append(f"{len(boxes)} SRAMs, not 19")
    for name, (x0, y0, x1, y1, component) in boxes.items():
        if component["status"] != "FIXED":
            problems.append(f"{name} is {component['status']}, not fixed")
        if component["orient"] not in ORIENTATIONS:
            problems.append(f"{name} has orientation {component['orient']}")
        if x0 < core_box[0] or y0 < core_box[1] or x1 > core_box[2] or y1 > core_box[3]:
            problems.append(f"{name} lies outside the core")
    centre = (core_box[0] + core_box[2]) / 2
    line_buffer = {n: b for n, b in boxes.items() if "line_buffer" in n}
    fifo = {n: b for n, b in boxes.items() if "egress_fifo" in n}
    for name, box in line_buffer.items():
        if box[2] > centre:
            problems.append(f"{name} is not west of the centre")
    for name, box in fifo.items():
        if box[0] < centre:
            problems.append(f"{name} is not east of the centre")
    line_data = sorted((n for n in line_buffer if "mask" not in n), key=natural)
    fifo_data = sorted((n for n in fifo if not re.search("header|hdr", n)), key=natural)
    for lane, (left, right) in enumerate(zip(line_data, fifo_data)):
        if line_buffer[left][1] != fifo[right][1]:
            problems.append(f"lane {lane}: {left} and {right} stand at different heights")
    report.verdict("macros", problems, f"{len(boxes)} SRAMs fixed in the core, lanes level")

    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * units)
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * units)
    problems = []
    for row_name, x, y, count, _, step in design["rows"]:
        row = (x, y, x + count * step, y + 270)
        for name, (x0, y0, x1, y1, _) in boxes.items():
            if row[0] < x1 + halo_x and x0 - halo_x < row[2] and row[1] < y1 + halo_y and y0 - halo_y < row[3]:
                problems.append(f"{row_name} enters the keep-out of {name}")
    for name, component in design["components"].items():
        if component["master"] == SRAM or component["place"] is None or component["master"] not in sizes:
            continue
        x, y = component["place"]
        width, height = sizes[component["master"]]
        cell = (x, y, x + round(width * units), y + round(height * units))
        for macro, (x0, y0, x1, y1, _) in boxes.items():
            if cell[0] < x1 and x0 < cell[2] and cell[1] < y1 and y0 < cell[3]:
                problems.append(f"{name} overlaps {macro}")
    report.verdict("keep-outs", problems, f"rows keep {halo_x / units} um and {halo_y / units} um from the SRAMs")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_pins(report, design):
    die = design["die"]
    problems = []
    bands = {"west": {"ing": [], "rxd": []}, "east": {"egr": [], "rxd": []}}
    for name, pin in design["pins"].items():
        side = pin_side(name)
        if side is None:
            if pin["layer"] != "M9":
                problems.append(f"supply pin {name} is on {pin['layer']}, not M9")
            continue
        if pin["place"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = pin["place"]
        found = {"west": x <= 500, "east": x >= die[2] - 500, "north": y >= die[3] - 500}
        if not found[side]:
            problems.append(f"{name} is not on the {side} edge")
        if pin["layer"] not in SIDE_LAYERS[side]:
            problems.append(f"{name} is on {pin['layer']}, not {' or '.join(sorted(SIDE_LAYERS[side]))}")
        if side in bands:
            bands[side]["rxd" if name.startswith("rxd") else name[:3]].append(y)
    for side, groups in bands.items():
        upper = "ing" if side == "west" else "egr"
        if groups[upper] and groups["rxd"] and min(groups[upper]) <= max(groups["rxd"]):
            problems.append(f"on the {side} edge the {upper}_ band does not lie north of the rxd_ band")
    report.verdict("pins", problems, f"{len(design['pins'])} pins on their sides and layers")


def check_fences(report, design, sizes, core):
    units = design["units"]
    core_box = [round(v * units) for v in core]
    problems = []
    edges = {"rxd_in_fence": ("west", core_box[0]), "rxd_out_fence": ("east", core_box[2])}
    for name, (side, edge) in edges.items():
        box = design["regions"].get(name)
        if box is None:
            problems.append(f"no region {name}")
            continue
        reach = edge - box[0] if side == "east" else box[2] - edge
        if reach > FENCE_DEPTH * units:
            problems.append(f"{name} reaches {reach / units:.1f} um from the {side} core edge")
        members = [m for m in design["groups"].get(name, (None, []))[1] if design["components"].get(m, {}).get("master", "").startswith("SDFH")]
        if len(members) != 576:
            problems.append(f"{name} holds {len(members)} pass-through flops, not 576")
        for member in members:
            x, y = design["components"][member]["place"]
            width, height = sizes[design["components"][member]["master"]]
            if x < box[0] or y < box[1] or x + width * units > box[2] or y + height * units > box[3]:
                problems.append(f"{member} lies outside {name}")
    report.verdict("fences", problems, f"576 rxd_ flops within {FENCE_DEPTH:.0f} um of each edge")


def check_layers(report, settings):
    problems = []
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low not in SIGNAL_LAYERS or high != "M7":
        problems.append(f"signal layers are {low} to {high}, not within M1 to M7")
    report.verdict("layers", problems, f"signals {low} to {high}, M8 and M9 for power")


def check_pdn(report, pdn_path):
    problems = []
    text = open(pdn_path).read()
    if not re.search(r"define_pdn_grid[^\n]*-pins\s+M9", text):
        problems.append("the core grid does not put the supply pins on M9")
    for layer in ("M8", "M9"):
        if not re.search(rf"add_pdn_stripe[^\n]*-layer\s+{layer}\b", text):
            problems.append(f"no power straps on {layer}")
    report.verdict("power layers", problems)


def check_chains(report, design):
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def is_repeater(instance):
        return re.match(r"(BUF|INV|HB)", components.get(instance, {}).get("master", "")) is not None

    # Scan inputs that a net reaches directly or through buffers and inverters.
    def scan_loads(net, owner=None):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if pin == "SI" and instance != owner:
                    found.append(instance)
                elif pin == "A" and is_repeater(instance):
                    queue.append(net_of.get((instance, "Y")))
        return found

    def clock_root(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            ports = [pin for instance, pin in nets.get(net, []) if instance == "PIN"]
            if ports:
                return ports[0]
            drivers = [instance for instance, pin in nets.get(net, []) if pin in ("Y", "GCLK")]
            if not drivers:
                return None
            net = net_of.get((drivers[0], "CLK")) or net_of.get((drivers[0], "A"))
        return None

    flops = [name for name, c in components.items() if c["master"].startswith("SDFH")]
    scan_in_nets = {net: pin for net, connections in nets.items() for instance, pin in connections
                    if instance == "PIN" and pin.startswith("scan_in")}
    heads = {port: scan_loads(net) for net, port in scan_in_nets.items()}
    if not flops or not any(heads.values()):
        report.verdict("scan chains", [], "not stitched yet" if flops else "no scan flops yet")
        return
    problems = []
    chained = 0
    for port, first in sorted(heads.items(), key=lambda item: natural(item[0])):
        if len(first) != 1:
            problems.append(f"{port} reaches {len(first)} scan inputs")
            continue
        flop, length, clocks, seen = first[0], 0, set(), set()
        while flop and flop not in seen:
            seen.add(flop)
            length += 1
            clocks.add(clock_root(flop))
            following = scan_loads(net_of.get((flop, "QN")), owner=flop)
            flop = following[0] if len(following) == 1 else None
        chained += length
        if length > CHAIN_LIMIT:
            problems.append(f"the chain from {port} holds {length} flops")
        if len(clocks) != 1 or None in clocks:
            problems.append(f"the chain from {port} has clocks {sorted(map(str, clocks))}")
    if chained != len(flops):
        problems.append(f"{chained} of {len(flops)} scan flops are on a chain")
    report.verdict("scan chains", problems, f"{len(heads)} chains, {chained} flops, at most {CHAIN_LIMIT} each")


# A small DEF with one ingress pin on the east edge must fail the pin check,
# and the outline of the 32-entry synthesis (die 136.728 x 189.81 um) must
# fail the outline check and, with the 24-entry cell area, the utilization.
def self_test():
    text = "\n".join([
        "VERSION 5.8 ;", "DESIGN broken ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 136728 189810 ) ;",
        "PINS 2 ;",
        "    - ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL",
        "      + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 136708 70000 ) N ;",
        "    - rxd_in[0] + NET rxd_in[0] + DIRECTION INPUT + USE SIGNAL",
        "      + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 20 10000 ) N ;",
        "END PINS", "END DESIGN", ""])
    settings = {"CORE_AREA": "2.16 2.16 134.568 187.65", "DIE_AREA": "0 0 136.728 189.81"}
    netlist_text = "module broken;\n  cell_a u0 ( );\nendmodule\n"
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "broken.def")
        open(path, "w").write(text)
        netlist = os.path.join(folder, "broken.v")
        open(netlist, "w").write(netlist_text)
        design = read_def(path)
        for name, run in (("pins", lambda r: check_pins(r, design)),
                          ("outline", lambda r: check_outline(r, design, settings)),
                          ("utilization", lambda r: check_utilization(r, netlist, {"cell_a": (1.0, 12121.0)},
                                                                      [2.16, 2.16, 134.568, 187.65]))):
            report = Report()
            run(report)
            if report.failures != 1:
                print(f"FAIL self-test: the {name} check let a bad input pass")
                failed += 1
    if failed:
        return 1
    print("PASS self-test: a pin on the wrong side, the old outline and 49.4% are caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--netlist", help="the synthesis netlist, for the starting utilization")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.def_path or not os.path.exists(arguments.def_path):
        print(f"FAIL input: no DEF at {arguments.def_path}")
        return 1
    lefs = [path for pattern in arguments.lef for path in glob.glob(pattern)]
    if not lefs:
        print("FAIL input: no LEF files")
        return 1
    settings = read_config(arguments.config)
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_path)
    report = Report()
    core = check_outline(report, design, settings)
    if arguments.netlist:
        check_utilization(report, arguments.netlist, sizes, core)
    else:
        report.verdict("utilization", ["no synthesis netlist given"])
    check_macros(report, design, sizes, core, settings)
    check_pins(report, design)
    check_fences(report, design, sizes, core)
    check_layers(report, settings)
    check_pdn(report, arguments.pdn)
    check_chains(report, design)
    print(f"{'FAIL' if report.failures else 'PASS'} floorplan: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
