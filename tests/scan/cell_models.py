#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PIN_START = re.compile(r"(?<![\w])pin\s*\(\s*(\w+)\s*\)\s*\{")
FF_GROUP = re.compile(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}")
LATCH_GROUP = re.compile(r"\b(latch|statetable)\s*\(")


class LibraryError(Exception):
    pass


def library_files(platform, threshold):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for group in LIBRARY_GROUPS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
        if not found:
            raise LibraryError(f"no TT Liberty view for {group} {threshold} in {folder}")
        files.append(found[-1])
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def group_end(text, open_brace):
    depth = 0
    for match in re.finditer(r"[{}]", text[open_brace:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return open_brace + match.end()
    raise LibraryError("unbalanced braces")


def attribute(block, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";\n]*)\"?\s*;", block)
    return match.group(1).strip() if match else None


def parse_cell(text, start):
    body_start = text.index("{", start)
    body = text[body_start:group_end(text, body_start)]
    pins = {}
    for match in PIN_START.finditer(body):
        pin_block = body[match.end() - 1:group_end(body, match.end() - 1)]
        # Only the pin's own attributes, ahead of its timing and power groups.
        head = pin_block.split("{", 2)
        own = head[0] + head[1] if len(head) > 1 else pin_block
        pins[match.group(1)] = {
            "direction": attribute(own, "direction"),
            "function": attribute(own, "function"),
            "state_function": attribute(own, "state_function"),
            "clock_gate_clock_pin": attribute(own, "clock_gate_clock_pin"),
            "clock_gate_enable_pin": attribute(own, "clock_gate_enable_pin"),
            "clock_gate_test_pin": attribute(own, "clock_gate_test_pin"),
            "clock_gate_out_pin": attribute(own, "clock_gate_out_pin"),
        }
    cell = {"pins": pins, "ff": None, "icg": attribute(body, "clock_gating_integrated_cell")}
    ff = FF_GROUP.search(body)
    if ff:
        cell["ff"] = {
            "state": ff.group(1),
            "state_bar": ff.group(2),
            "clocked_on": attribute(ff.group(3), "clocked_on"),
            "next_state": attribute(ff.group(3), "next_state"),
            "clear": attribute(ff.group(3), "clear"),
            "preset": attribute(ff.group(3), "preset"),
        }
    elif not cell["icg"] and LATCH_GROUP.search(body):
        cell["latch"] = True
    return cell


def load_cells(platform, names):
    """Liberty data of the named cells, keyed by cell name."""
    wanted = {}
    for name in names:
        match = CELL_NAME.match(name)
        if match:
            wanted.setdefault(THRESHOLDS[match.group(2)], set()).add(name)
    cells = {}
    for threshold, cell_names in sorted(wanted.items()):
        for path in library_files(platform, threshold):
            text = read_text(path)
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
                if match.group(1) in cell_names:
                    cells[match.group(1)] = parse_cell(text, match.end())
    return cells


# FUNCTION STRINGS
def to_verilog(function):
    """Liberty Boolean function to a Verilog expression."""
    tokens = re.findall(r"\w+|[()!'*&+|^]|\s+", function)
    if "".join(tokens) != function:
        raise LibraryError(f"function not understood: {function}")
    out = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        operand_start = re.match(r"\w", token) or token in "(!"
        if previous is not None and operand_start and (re.match(r"\w", previous) or previous in ")'"):
            out.append("&")                              # juxtaposition is AND
        if token == "'":
            out.insert(operand_position(out), "~(")
            out.append(")")
        elif token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "1":
            out.append("1'b1")
        elif token == "0":
            out.append("1'b0")
        else:
            out.append(token)
        previous = token
    return " ".join(out)


def operand_position(out):
    """Index of the start of the last operand in a token list."""
    if out[-1] != ")":
        return len(out) - 1
    depth = 0
    for index in range(len(out) - 1, -1, -1):
        depth += out[index].count(")") - out[index].count("(")
        if depth == 0:
            return index
    raise LibraryError("unbalanced postfix complement")


# MODEL TEXT
def model(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin, data in pins.items() if data["direction"] == "input")
    outputs = sorted(pin for pin, data in pins.items() if data["direction"] == "output")
    ports = ",\n".join([f"  input  wire {pin}" for pin in inputs] + [f"  output wire {pin}" for pin in outputs])
    lines = [f"module {name} (", ports, ");"]

    if cell.get("latch"):
        raise LibraryError(f"{name}: latches other than clock gates are not modelled")

    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise LibraryError(f"{name}: clock gate style {cell['icg']} is not modelled")
        clock = next(p for p, d in pins.items() if d["clock_gate_clock_pin"] == "true")
        enable = next(p for p, d in pins.items() if d["clock_gate_enable_pin"] == "true")
        test = next(p for p, d in pins.items() if d["clock_gate_test_pin"] == "true")
        gated = next(p for p, d in pins.items() if d["clock_gate_out_pin"] == "true")
        lines += [
            "  reg enable_latch;",
            f"  always @* if (!{clock}) enable_latch = {enable} | {test};",
            f"  assign {gated} = {clock} & enable_latch;",
        ]

    elif cell["ff"]:
        ff = cell["ff"]
        if ff["clear"] or ff["preset"]:
            raise LibraryError(f"{name}: flops with clear or preset are not modelled")
        edge = "posedge"
        clock = ff["clocked_on"]
        if clock.startswith("!"):
            edge, clock = "negedge", clock[1:]
        if clock not in inputs:
            raise LibraryError(f"{name}: clock {ff['clocked_on']} not understood")
        state, state_bar = ff["state"], ff["state_bar"]
        lines += [
            f"  reg {state};",
            f"  wire {state_bar} = ~{state};",
            f"  always @({edge} {clock}) {state} <= {to_verilog(ff['next_state'])};",
        ]
        for pin in outputs:
            lines.append(f"  assign {pin} = {to_verilog(pins[pin]['function'])};")

    else:
        for pin in outputs:
            function = pins[pin]["function"]
            if not function:
                raise LibraryError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {to_verilog(function)};")

    lines.append("endmodule")
    return "\n".join(lines)


def write_models(platform, names, output):
    cells = load_cells(platform, names)
    missing = sorted(set(names) - set(cells))
    if missing:
        raise LibraryError("cells not found in the Liberty views: " + " ".join(missing))
    text = [
        "// Generated by tests/scan/cell_models.py from the ASAP7 TT Liberty views; do not edit.",
        "`timescale 1ns/1ps",
        "",
    ]
    for name in sorted(cells):
        text += [model(name, cells[name]), ""]
    Path(output).write_text("\n".join(text))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Zero-delay Verilog models of ASAP7 standard cells, written from the TT Liberty views.")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("cells", nargs="+")
    args = parser.parse_args()
    try:
        write_models(args.platform, args.cells, args.output)
    except LibraryError as error:
        sys.exit(f"cell models: {error}")


if __name__ == "__main__":
    main()
