#!/usr/bin/env python3
# ==============================================================================
# lef_supply_pins.py   Supply pins of an abstract on one layer
# ==============================================================================

# write_abstract_lef makes a supply pin of every strap that meets the die
# edge, so the top's VDD and VSS also had 55 shapes each on M1, M2, M5, M6
# and M8 beside their M9 straps. The chip joins the top only at its bumps on
# M9. The other shapes are dropped from the pins; the abstract's
# obstructions already cover every one of those layers.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: lef_supply_pins.py LEF LAYER")
path, keep = sys.argv[1], sys.argv[2]
with open(path) as stream:
    text = stream.read()


def strip_pin(match):
    pin = match.group(0)
    if not re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin, re.M):
        return pin
    lines = []
    layer = None
    kept = 0
    for line in pin.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer != keep:
                continue
        elif words[:1] in (["RECT"], ["POLYGON"]):
            if layer != keep:
                continue
            kept += 1
        lines.append(line)
    if not kept:
        sys.exit(f"lef_supply_pins: {match.group(1)} has no {keep} shape in {path}")
    return "".join(lines)


text, pins = re.subn(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$", strip_pin, text, flags=re.M | re.S)
if not pins:
    sys.exit(f"lef_supply_pins: no pin in {path}")

# PORT blocks left empty by the layers taken out
text = re.sub(r"^\s*PORT\s*\n(\s*CLASS[^\n]*\n)?\s*END\s*\n", "", text, flags=re.M)
with open(path, "w") as stream:
    stream.write(text)
print(f"lef_supply_pins: supply pins of {path} kept on {keep} only")
