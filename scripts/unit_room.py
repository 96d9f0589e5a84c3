#!/usr/bin/env python3
import argparse
import re
import sys

import layout_db

MARGIN_UM = 10.0
NEAREST = 5
MIDDLE_PCT = 90.0


def unit_cells(layout, unit):
    pattern = re.compile(rf"(^|\.)u_{unit}\.")
    return [name for name in layout.components
            if not layout.is_physical(name) and pattern.search(layout_db.unescape(name))]


def bounding_box(layout, cells):
    boxes = [layout.box(name) for name in cells]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# Row area minus the logic and the tap cells. Filler and decap cells count as
# free, because the placer may take their sites.
def free_area(region, row_boxes, occupied):
    rows = sum(overlap(row, region) for row in row_boxes)
    used = sum(overlap(box, region) for box in occupied)
    return rows, rows - used


def clock_leaves(layout, port):
    leaves = []
    nets = [layout.port_net(port)]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for instance, pin in layout.loads(net):
            if layout.is_repeater(instance) or (layout.is_clock_gate(instance) and pin == "CLK"):
                following = layout.output_net(instance)
                loads = layout.loads(following)
                registers = [load for load, load_pin in loads
                             if layout.is_register(load) and layout.is_clock_pin(load, load_pin)]
                if registers and layout.is_repeater(instance):
                    leaves.append((instance, len(loads), registers))
                nets.append(following)
    return leaves


def microns(layout, value):
    return value / layout.dbu


def corners(layout, box):
    return "(" + ", ".join(f"{microns(layout, value):.2f}" for value in box) + ")"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "no rows"


# A few cells far from the rest can stretch a unit's box over half the core,
# so the box of the middle cells is given as well.
def middle_box(layout, cells):
    boxes = [layout.box(name) for name in cells]
    low = (100.0 - MIDDLE_PCT) / 200.0
    picked = []
    for axis in (0, 1):
        centres = sorted((box[axis] + box[axis + 2]) / 2 for box in boxes)
        first = centres[int(low * (len(centres) - 1))]
        last = centres[int((1.0 - low) * (len(centres) - 1))]
        picked.append((round(first), round(last)))
    return (picked[0][0], picked[1][0], picked[0][1], picked[1][1])


def report(layout, units, clock):
    heights = sorted({row[1] for row in layout.rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower)
    row_boxes = [(row[0], row[1], row[2], row[1] + row_height) for row in layout.rows]
    site_area = layout.rows[0][3] * row_height
    occupied = [layout.box(name) for name in layout.components
                if not layout.is_macro(name) and not layout_db.FILL.match(layout.components[name].master)]
    margin = round(MARGIN_UM * layout.dbu)
    square = layout.dbu * layout.dbu
    boxes = {}
    for unit in units:
        cells = unit_cells(layout, unit)
        if not cells:
            raise layout_db.InputError(f"no cell named after u_{unit} in {layout.path}")
        box = bounding_box(layout, cells)
        middle = middle_box(layout, cells)
        boxes[unit] = (box, cells)
        print(f"ROOM {unit}: {len(cells)} named cells, box {corners(layout, box)} um, "
              f"middle {MIDDLE_PCT:.0f}% {corners(layout, middle)} um")
        for label, region in (("box", box), (f"middle {MIDDLE_PCT:.0f}%", middle)):
            rows_in, free_in = free_area(region, row_boxes, occupied)
            rows_out, free_out = free_area(grow(region, margin), row_boxes, occupied)
            ring_rows, ring_free = rows_out - rows_in, free_out - free_in
            print(f"ROOM {unit} {label}: inside {free_in / square:.1f} of {rows_in / square:.1f} um2 free "
                  f"({share(free_in, rows_in)}, {int(free_in // site_area)} sites), "
                  f"{MARGIN_UM:.0f} um around it {ring_free / square:.1f} of {ring_rows / square:.1f} um2 free "
                  f"({share(ring_free, ring_rows)}, {int(ring_free // site_area)} sites)")

    leaves = clock_leaves(layout, clock)
    if not leaves:
        raise layout_db.InputError(f"no leaf buffer on the {clock} tree in {layout.path}")
    fanouts = [fanout for _, fanout, _ in leaves]
    print(f"ROOM {clock} leaves: {len(leaves)}, fanout at most {max(fanouts)}, "
          f"{sum(fanouts) / len(fanouts):.1f} on average")
    if "config_regs" in boxes:
        _, cells = boxes["config_regs"]
        members = set(cells)
        points = [layout.components[name] for name in cells]
        centre_x = sum(point.x for point in points) / len(points)
        centre_y = sum(point.y for point in points) / len(points)
        driving = [leaf for leaf in leaves if members.intersection(leaf[2])]
        print(f"ROOM config_regs registers hang on {len(driving)} {clock} leaves, "
              f"centre ({microns(layout, centre_x):.2f}, {microns(layout, centre_y):.2f}) um")
        ranked = sorted(leaves, key=lambda leaf: abs(layout.components[leaf[0]].x - centre_x)
                        + abs(layout.components[leaf[0]].y - centre_y))
        for name, fanout, registers in ranked[:NEAREST]:
            component = layout.components[name]
            distance = abs(component.x - centre_x) + abs(component.y - centre_y)
            own = len(members.intersection(registers))
            print(f"ROOM leaf {name} ({component.master}) at ({microns(layout, component.x):.2f}, "
                  f"{microns(layout, component.y):.2f}) um, {microns(layout, distance):.1f} um from the centre, "
                  f"fanout {fanout}, {own} of them config_regs registers")


def main():
    parser = argparse.ArgumentParser(description="Reports the free room around units of a layout.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", default=["line_table", "order_control", "closed_lists", "config_regs"])
    parser.add_argument("--clock", default="clk_core")
    arguments = parser.parse_args()
    try:
        layout = layout_db.read_layout(arguments.def_path, arguments.lef)
        report(layout, arguments.units, arguments.clock)
    except layout_db.InputError as error:
        print(f"FAIL room: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
