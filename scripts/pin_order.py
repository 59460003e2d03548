#!/usr/bin/env python3
# ==============================================================================
# pin_order.py   Lane pin order from the routed lane's DEF
# ==============================================================================

import argparse
import re
import sys

CHECK = "PIN_ORDER"
DATA_BITS = 40
SCAN_BITS = 4
CLOCK_AFTER_BIT = 19

# DEF orientation as a map of a pin shape's offset (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# DEF pins
# ------------------------------------------------------------------------------

# Each pin as name -> list of (layer, x0, y0, x1, y1) in database units.
def read_pins(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"{path} does not read: {error}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks UNITS, DIEAREA or a PINS section")

    pins = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            fail(f"{path}: pin statement not understood: {statement[:60]}")
        shapes = []
        for port in re.split(r"\+\s*PORT\b", statement):
            layer_rects = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not layer_rects:
                continue
            if not place:
                fail(f"{path}: pin {name.group(1)} has a shape but no placement")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENTATIONS:
                fail(f"{path}: pin {name.group(1)} has orientation {orient}")
            for layer, *corners in layer_rects:
                x0, y0, x1, y1 = map(int, corners)
                a = ORIENTATIONS[orient](x0, y0)
                b = ORIENTATIONS[orient](x1, y1)
                shapes.append((layer, x + min(a[0], b[0]), y + min(a[1], b[1]),
                               x + max(a[0], b[0]), y + max(a[1], b[1])))
        if not shapes:
            fail(f"{path}: pin {name.group(1)} has no shape")
        pins[name.group(1)] = shapes

    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS declares {section.group(1)} pins, {len(pins)} read")
    return int(units.group(1)), tuple(map(int, die.groups())), pins


def side_of(shape, die):
    _, x0, y0, x1, y1 = shape
    if y0 == die[1]:
        return "south"
    if y1 == die[3]:
        return "north"
    if x0 == die[0]:
        return "west"
    if x1 == die[2]:
        return "east"
    return "inside"


# ------------------------------------------------------------------------------
# Expected order
# ------------------------------------------------------------------------------

# The DSP's bit order, west to east (specification, section 8.4)
def expected_order():
    order = ["lane_rst_n"]
    order += [f"lane_scan_in[{bit}]" for bit in range(SCAN_BITS)]
    order += [f"lane_data[{bit}]" for bit in range(CLOCK_AFTER_BIT + 1)]
    order += ["lane_clk"]
    order += [f"lane_data[{bit}]" for bit in range(CLOCK_AFTER_BIT + 1, DATA_BITS)]
    order += [f"lane_scan_out[{bit}]" for bit in range(SCAN_BITS)]
    return order


# ------------------------------------------------------------------------------
# Check and table
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    dbu, die, pins = read_pins(args.def_file)
    order = expected_order()

    rows = []
    for name in order:
        if name not in pins:
            fail(f"{name} is missing from {args.def_file}")
        shape = pins[name][0]
        if len(pins[name]) != 1:
            fail(f"{name} has {len(pins[name])} shapes, one expected")
        side = side_of(shape, die)
        if side != "south":
            fail(f"{name} is on the {side} side, not the south side")
        rows.append((name, side, shape[0], (shape[1] + shape[3]) / 2 / dbu))

    south = sorted((((shapes[0][1] + shapes[0][3]) / 2 / dbu, name) for name, shapes in pins.items()
                    if any(side_of(shape, die) == "south" for shape in shapes)))
    along_edge = [name for _, name in south]
    for position, (found, wanted) in enumerate(zip(along_edge, order)):
        if found != wanted:
            fail(f"{found} at position {position} from the west, where {wanted} is expected")
    if len(along_edge) != len(order):
        extra = [name for name in along_edge if name not in order]
        fail(f"{len(along_edge)} pins on the south edge, {len(order)} expected (also {', '.join(extra)})")

    if args.out:
        with open(args.out, "w") as stream:
            stream.write(f"# Generated by scripts/pin_order.py from {args.def_file}\n")
            stream.write("# Lane south edge, west to east, lane coordinates in um\n")
            stream.write(f"{'pin':<18} {'side':<6} {'layer':<6} {'x_um':>8}\n")
            for name, side, layer, x in rows:
                stream.write(f"{name:<18} {side:<6} {layer:<6} {x:>8.3f}\n")

    print(f"{CHECK} PASS: {len(rows)} pins on the south edge in the DSP's bit order, "
          f"x {rows[0][3]:.3f} to {rows[-1][3]:.3f} um")


if __name__ == "__main__":
    main()
