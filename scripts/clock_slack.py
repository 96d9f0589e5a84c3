#!/usr/bin/env python3
"""Worst setup slack at SS and hold slack at FF of each clock, functional
paths and scan inputs apart, from the timing tables (timing/MODE/CORNER/sta.tsv)
of a sign-off run's folder."""
import argparse
import os
import sys
import tempfile

# SRAM pins have no clock sink row: the egress FIFO's read side is on
# clk_pcie, every other SRAM pin on clk_core (the plan, Clocks).
def clock_of(sinks, pin):
    instance = pin.rsplit("/", 1)[0]
    if instance in sinks:
        return sinks[instance]
    if "u_macro" in instance:
        if instance.startswith("u_egress_fifo.") and pin.rsplit("/", 1)[1].startswith("r"):
            return "clk_pcie"
        return "clk_core"
    return None


def read_table(path):
    sinks, rows = {}, []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) < 4:
                    raise ValueError(f"{path}:{number}: short sink row")
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack":
                if len(fields) < 7:
                    raise ValueError(f"{path}:{number}: short slack row")
                rows.append((fields[2], float(fields[4]), fields[5], fields[6]))
    if not sinks or not rows:
        raise ValueError(f"{path}: no sink or slack rows")
    return sinks, rows


def worst(path, check):
    sinks, rows = read_table(path)
    found = {}
    for kind, slack, endpoint, startpoint in rows:
        if kind != check:
            continue
        clock = clock_of(sinks, endpoint)
        if clock is None:
            # clock gate enables and other non-register endpoints: the clock of
            # the start point, when it is a register
            clock = clock_of(sinks, startpoint) or "ports"
        key = (clock, "scan" if endpoint.endswith("/SI") else "functional")
        if key not in found or slack < found[key][0]:
            found[key] = (slack, endpoint, startpoint)
    if not found:
        raise ValueError(f"{path}: no {check} rows")
    return found


def report(folder, out):
    for mode in ("func", "shift"):
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            found = worst(os.path.join(folder, "timing", mode, corner, "sta.tsv"), check)
            for (clock, kind), (slack, endpoint, startpoint) in sorted(found.items()):
                out.write(f"{mode} {corner} {check} {clock} {kind}: {1000 * slack:.1f} ps at {endpoint} from {startpoint}\n")


def self_test():
    good = ("sink\tclk_core\tu_a.q_reg/CLK\t0.1\nsink\tclk_pcie\tu_b.q_reg/CLK\t0.1\n"
            "slack\tmin\thold\t0\t0.0075\tu_a.q_reg/D\tu_b.q_reg/QN\n"
            "slack\tmin\thold\t0\t0.0090\tu_a.q_reg/SI\tscan_in[0]\n"
            "slack\tmin\thold\t0\t0.0120\tu_egress_fifo.g_data[0].u_sram.u_macro/raddr_in[0]\tu_b.q_reg/QN\n")
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "sta.tsv")
        open(path, "w").write(good)
        found = worst(path, "hold")
        assert abs(found[("clk_core", "functional")][0] - 0.0075) < 1e-9
        assert abs(found[("clk_pcie", "functional")][0] - 0.0120) < 1e-9
        open(path, "w").write(good.replace("sink\t", "sunk\t"))
        try:
            worst(path, "hold")
        except ValueError:
            print("clock_slack self-test: pass")
            return 0
    print("clock_slack self-test: a table without clock sinks was read")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", nargs="?", help="a sign-off run's folder (build/signoff/NAME)")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.folder:
        parser.error("name a sign-off run's folder")
    try:
        report(args.folder, sys.stdout)
    except (OSError, ValueError) as error:
        print(f"clock_slack: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
