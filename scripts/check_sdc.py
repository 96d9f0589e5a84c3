#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tempfile

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_network", "set_input_delay",
    "set_input_transition", "set_load", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_time_borrow", "set_max_transition", "set_min_delay", "set_multicycle_path",
    "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
}
QUERIES = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}
DELAY_OPTIONS_WITH_VALUE = {"-clock", "-reference_pin"}
NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")


# COMMANDS AND WORDS
def commands(text):
    command, first = "", None
    for number, line in enumerate(text.splitlines(), 1):
        if first is None:
            first = number
        command += line.strip()
        if command.endswith("\\"):
            command = command[:-1] + " "
            continue
        if command and not command.startswith("#"):
            yield first, command
        command, first = "", None
    if command.strip():
        yield first, command


def words(line):
    found, word, depth, closing = [], "", 0, None
    for char in line:
        if depth == 0 and char.isspace():
            if word:
                found.append(word)
            word = ""
            continue
        if depth == 0 and char in "{[":
            closing = "}" if char == "{" else "]"
            opening = char
        if closing and char == opening:
            depth += 1
        elif closing and char == closing:
            depth -= 1
        word += char
    if word:
        found.append(word)
    return found


def unquoted(word):
    return re.sub(r"\{[^{}]*\}", "", word)


# STAND-ALONE RULES
def stand_alone_problems(text):
    problems = []
    delays = 0
    clocks = 0
    for number, line in commands(text):
        parts = words(line)
        name = parts[0]
        if name in ("source", "read_sdc"):
            problems.append(f"line {number}: another file is read ({line})")
            continue
        if name not in SDC_COMMANDS:
            problems.append(f"line {number}: '{name}' is no constraint command")
            continue
        bare = unquoted(line)
        if ";" in bare:
            problems.append(f"line {number}: more than one command")
        if "$" in bare:
            problems.append(f"line {number}: a variable is substituted")
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in QUERIES:
                problems.append(f"line {number}: '[{query}' runs a command that is no object query")
        if name == "set_driving_cell" and "-library" in parts:
            problems.append(f"line {number}: set_driving_cell names a library, which binds it to one corner")
        if name == "create_clock":
            clocks += 1
        if name in ("set_input_delay", "set_output_delay"):
            delays += 1
            if delay_value(parts) is None:
                problems.append(f"line {number}: {name} has no numeric delay")
    if not clocks:
        problems.append("no create_clock")
    if not delays:
        problems.append("no port delay")
    return problems


# PORT DELAYS
def delay_value(parts):
    skip = False
    for word in parts[1:]:
        if skip:
            skip = False
        elif word in DELAY_OPTIONS_WITH_VALUE:
            skip = True
        elif NUMBER.match(word):
            return float(word)
    return None


def port_delays(text):
    delays = {}
    for number, line in commands(text):
        parts = words(line)
        if parts[0] not in ("set_input_delay", "set_output_delay"):
            continue
        options, skip, value = [], None, None
        for word in parts[1:-1]:
            if skip:
                options.append((skip, word))
                skip = None
            elif word in DELAY_OPTIONS_WITH_VALUE:
                skip = word
            elif word.startswith("-") and not NUMBER.match(word):
                options.append((word, ""))
            elif value is None and NUMBER.match(word):
                value = float(word)
        key = (parts[0], parts[-1], tuple(sorted(option for option in options if option[0] != "-add_delay")))
        delays[key] = value
    return delays


def compare_delays(expected_path, found_path):
    expected = port_delays(open(expected_path).read())
    found = port_delays(open(found_path).read())
    problems = [f"missing: {' '.join(key[:2])} {key[2]}" for key in expected if key not in found]
    problems += [f"extra: {' '.join(key[:2])} {key[2]}" for key in found if key not in expected]
    problems += [f"{' '.join(key[:2])} {key[2]}: {expected[key]} against {found[key]}"
                 for key in expected if key in found and abs(expected[key] - found[key]) > 1e-4]
    if not expected:
        problems.append("no port delay to compare")
    return len(expected), problems


# SLACKS
def slack(text):
    if text in ("", "INF", "inf", "1e+30"):
        return math.inf
    return float(text)


def slacks(path):
    found = {}
    for number, line in enumerate(open(path), 1):
        parts = line.split(" ")
        parts[-1] = parts[-1].rstrip("\n")
        try:
            if parts[0] == "port" and len(parts) == 4:
                found[("port", parts[1], "max")] = slack(parts[2])
                found[("port", parts[1], "min")] = slack(parts[3])
            elif parts[0] in ("registers", "total") and len(parts) == 3:
                found[(parts[0], parts[1], "")] = slack(parts[2])
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: line not understood: {line.rstrip()}") from None
    return found


# Sessions of one corner each are joined by their worst slack, as a session
# with all corners reports it.
def compare_slacks(reference_path, session_paths):
    reference = slacks(reference_path)
    sessions = [slacks(path) for path in session_paths]
    problems = []
    for key, expected in reference.items():
        values = [session[key] for session in sessions if key in session]
        if len(values) != len(sessions):
            problems.append(f"missing: {' '.join(key)}")
            continue
        found = min(values)
        if not (expected == found or abs(expected - found) <= 1e-3):
            problems.append(f"{' '.join(key)}: {expected} against {found}")
    if not reference:
        problems.append("no slack to compare")
    return len(reference), problems


def verdict(label, count, noun, problems):
    if problems:
        print(f"FAIL {label}: {len(problems)} problems over {count} {noun}")
        for problem in problems[:10]:
            print(f"  {problem}")
        return 1
    print(f"PASS {label}: {count} {noun}")
    return 0


# SELF-TEST
GOOD = """# generated
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_input_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay\\
    -reference_pin [get_pins {u_a.q[3]$_DFF_P_/CLK}] [get_ports {d}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {q}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [get_ports {d}]
"""
BAD = {
    "a sourced helper": GOOD + "source /opt/signoff/sdc.tcl\n",
    "a budget by variable": GOOD.replace("400.0000", "$egress_output_max"),
    "a second command on a line": GOOD.replace("[get_ports {q}]\n", "[get_ports {q}]; source extra.tcl\n"),
    "a computed reference": GOOD.replace("-add_delay [get_ports {q}]", "{*}[at_mean_arrival clk] [get_ports {q}]"),
    "a driver tied to one library": GOOD.replace("-lib_cell", "-library slow_lib -lib_cell"),
    "no port delay": "create_clock -name clk -period 1000 [get_ports {clk}]\n",
}


def self_test():
    failures = 0
    if stand_alone_problems(GOOD):
        print("FAIL self-test: a stand-alone file was refused")
        failures += 1
    for label, text in BAD.items():
        if not stand_alone_problems(text):
            print(f"FAIL self-test: {label} went unnoticed")
            failures += 1
    with tempfile.TemporaryDirectory() as folder:
        good_sdc, moved_sdc = os.path.join(folder, "good.sdc"), os.path.join(folder, "moved.sdc")
        open(good_sdc, "w").write(GOOD)
        open(moved_sdc, "w").write(GOOD.replace("450.0000", "451.0000"))
        if compare_delays(good_sdc, good_sdc)[1] or not compare_delays(good_sdc, moved_sdc)[1]:
            print("FAIL self-test: a moved input delay went unnoticed")
            failures += 1
        reference, corners = os.path.join(folder, "reference.slack"), []
        open(reference, "w").write("port d 12.5 3.25\nport q INF 7.0\nregisters clk/max 20.0\n")
        for corner, text in (("slow", "port d 12.5 9.0\nport q  9.0\nregisters clk/max 20.0\n"),
                             ("fast", "port d 300.0 3.25\nport q  7.0\nregisters clk/max 400.0\n")):
            corners.append(os.path.join(folder, corner + ".slack"))
            open(corners[-1], "w").write(text)
        if compare_slacks(reference, corners)[1]:
            print("FAIL self-test: corners that join to the reference were refused")
            failures += 1
        open(corners[0], "w").write("port d 12.0 9.0\nport q  9.0\nregisters clk/max 20.0\n")
        if not compare_slacks(reference, corners)[1]:
            print("FAIL self-test: a port slack 0.5 ps off went unnoticed")
            failures += 1
        open(corners[0], "w").write("port d 12.5 9.0\nport q  9.0\nslack 3\n")
        try:
            compare_slacks(reference, corners)
            print("FAIL self-test: an unparsed slack line went unnoticed")
            failures += 1
        except ValueError:
            pass
    if failures:
        return 1
    print(f"PASS self-test: {len(BAD)} broken files, a moved delay, a changed slack and an unparsed slack line are caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks a stand-alone SDC and the timing it gives.")
    parser.add_argument("--sdc", help="file that must stand alone")
    parser.add_argument("--same-delays", nargs=2, action="append", default=[], metavar=("EXPECTED", "FOUND"),
                        help="two SDC files whose port delays must agree")
    parser.add_argument("--slacks", nargs="+", action="append", default=[], metavar="FILE",
                        help="the reference's slacks, then those of the sessions that read the file alone")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not (arguments.sdc or arguments.same_delays or arguments.slacks):
        parser.error("nothing to check")
    failures = 0
    if arguments.sdc:
        text = open(arguments.sdc).read()
        count = sum(1 for _ in commands(text))
        failures += verdict(f"stand-alone {arguments.sdc}", count, "commands", stand_alone_problems(text))
    for expected, found in arguments.same_delays:
        try:
            count, problems = compare_delays(expected, found)
        except OSError as error:
            count, problems = 0, [str(error)]
        failures += verdict(f"port delays of {found}", count, "delays", problems)
    for files in arguments.slacks:
        if len(files) < 2:
            parser.error("--slacks needs the reference and at least one session")
        try:
            count, problems = compare_slacks(files[0], files[1:])
        except (OSError, ValueError) as error:
            count, problems = 0, [str(error)]
        failures += verdict(f"slacks of {' '.join(files[1:])}", count, "slacks", problems)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
