#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

# Each case is a fault and a line that the check must print for it.
CASES = {
    "se_tied_low": ("SE of flop 100 of chain 5 tied low", r"SCAN FAULT chain 5: shift failed"),
    "flop_off_chain": ("flop 200 of chain 7 bypassed", r"SCAN FAULT scan flop .* is on no chain"),
    "crossed_outputs": ("scan_out[3] and scan_out[4] swapped", r"SCAN FAULT chain 3: ends at scan_out\[4\]"),
    "open_output": ("scan_out[31] left undriven", r"SCAN FAULT chain 31: .* reaches nothing"),
    "sync_at_end": ("a synchronizer first stage moved to the end of its chain",
                    r"SCAN FAULT chain [0-9]+: ends on the synchronizer first stage"),
    "clock_swapped": ("flop 10 of chain 28 clocked by clk_core",
                      r"SCAN FAULT chain 28: 1 flops clocked from clk_core"),
    "garbled_line": ("a line that is not Verilog", r"SCAN FAIL: netlist line [0-9]+ not understood"),
}


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def instance_span(text, name):
    match = re.search(r"^ *\w+ +" + re.escape(escaped(name)) + r" *\(.*?\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"instance {name} not found")
    return match.span()


def net_text(net):
    """A net as it is written in the netlist."""
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and not re.search(r"[^\w]", match.group(1)):
        return net
    return escaped(net)


def reconnect(text, instance, pin, net):
    start, end = instance_span(text, instance)
    block = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net_text(net)})", block)
    if count != 1:
        raise SystemExit(f"{instance}: pin {pin} not found")
    return text[:start] + changed + text[end:]


def pin_net(netlist, instance, pin):
    return netlist.instances[instance][1][pin][0]


def tie_low_net(netlist):
    for name, (cell, pins) in netlist.instances.items():
        if cell.startswith("TIELO"):
            return pins["L"][0]
    raise SystemExit("no tie-low cell in the netlist")



def make_case(case, text, netlist, graph, chains):
    if case == "se_tied_low":
        return reconnect(text, chains[5]["flops"][100], "SE", tie_low_net(netlist))

    if case == "flop_off_chain":
        flop = chains[7]["flops"][200]
        after = chains[7]["flops"][201]
        text = reconnect(text, after, "SI", pin_net(netlist, flop, "SI"))
        return reconnect(text, flop, "SI", tie_low_net(netlist))

    if case == "crossed_outputs":
        three = re.search(r"assign scan_out\[3\] = (\S+);", text)
        four = re.search(r"assign scan_out\[4\] = (\S+);", text)
        text = text.replace(three.group(0), f"assign scan_out[3] = {four.group(1)};")
        return text.replace(four.group(0), f"assign scan_out[4] = {three.group(1)};")

    if case == "open_output":
        line = re.search(r"^ *assign scan_out\[31\] = \S+;\n", text, re.M)
        return text.replace(line.group(0), "")

    if case == "sync_at_end":
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain["flops"][:-1]):
                if scan_shift.SYNC_FIRST_STAGE.search(flop):
                    after = chain["flops"][position + 1]
                    last = chain["flops"][-1]
                    text = reconnect(text, after, "SI", pin_net(netlist, flop, "SI"))
                    text = reconnect(text, flop, "SI", pin_net(netlist, last, "QN"))
                    output = re.search(rf"assign scan_out\[{index}\] = \S+;", text)
                    return text.replace(output.group(0),
                                        f"assign scan_out[{index}] = {net_text(pin_net(netlist, flop, 'QN'))};")
        raise SystemExit("no synchronizer first stage inside a chain")

    if case == "clock_swapped":
        return reconnect(text, chains[28]["flops"][10], "CLK", "clk_core")

    if case == "garbled_line":
        line = re.search(r"^ *assign scan_out\[0\] = \S+;\n", text, re.M)
        return text.replace(line.group(0), line.group(0) + " assign scan_out[1] <= ~#1;\n")

    raise SystemExit(f"unknown case {case}")


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of a stitched netlist on which the scan shift check must fail.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="work folder of the scan check, for its cell data")
    parser.add_argument("--output", required=True, help="folder for the faulty netlists")
    parser.add_argument("--list", action="store_true", help="print each case and its expected line")
    args = parser.parse_args()

    if args.list:
        for case, (fault, expected) in CASES.items():
            print(f"{case}\t{expected}")
        return

    netlist = scan_shift.Netlist(args.netlist)
    used = {cell for cell, _ in netlist.instances.values() if scan_shift.cell_models.CELL_NAME.match(cell)}
    _, cells = scan_shift.cell_model_file(Path(args.work).resolve(), used)
    _, macro_cells = scan_shift.macro_models(netlist)
    graph = scan_shift.Graph(netlist, {**cells, **macro_cells})
    chains, _, faults = scan_shift.trace_chains(graph)
    if faults:
        raise SystemExit("the source netlist has scan faults of its own: " + "; ".join(faults))

    text = Path(args.netlist).read_text()
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for case, (fault, _) in CASES.items():
        changed = make_case(case, text, netlist, graph, chains)
        if changed == text:
            raise SystemExit(f"{case}: the netlist did not change")
        header = f"// Generated by tests/cases/make_scan_cases.py from {args.netlist}: {fault}.\n"
        (output / f"{case}.v").write_text(header + changed)
        print(f"{case}: {fault}")


if __name__ == "__main__":
    main()
