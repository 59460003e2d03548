#!/usr/bin/env python3
# ==============================================================================
# supply_pins.py   Supply pin layers of a LEF abstract
# ==============================================================================

import argparse
import re
import sys

CHECK = "SUPPLY_PINS"


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# LEF pins
# ------------------------------------------------------------------------------

# Supply pins of one macro as name -> {layer: shape count}.
def supply_pins(path, macro):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"{path} does not read: {error}")

    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        fail(f"{path} has no macro {macro}")

    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin, re.M)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        layers = {}
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                if layer is None:
                    fail(f"{path}: {name} has a shape before any LAYER")
                layers[layer] = layers.get(layer, 0) + 1
        pins[name] = layers
    return pins


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--nets", default="VDD VSS")
    args = parser.parse_args()

    pins = supply_pins(args.lef, args.macro)
    problems = []
    for net in args.nets.split():
        if net not in pins:
            problems.append(f"{net} has no supply pin")
            continue
        layers = pins[net]
        print(f"{net:<4} " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
        if args.layer not in layers:
            problems.append(f"{net} has no {args.layer} shape")
        stray = sorted(layer for layer in layers if layer != args.layer)
        if stray:
            shapes = sum(layers[layer] for layer in stray)
            problems.append(f"{net} has {shapes} shapes on {', '.join(stray)}")

    if problems:
        fail(f"{args.macro}: " + "; ".join(problems) + f" (supply pins belong on {args.layer})")
    shapes = sum(sum(pins[net].values()) for net in args.nets.split())
    print(f"{CHECK} PASS: {args.macro}: {args.nets} pins on {args.layer} only, {shapes} shapes")


if __name__ == "__main__":
    main()
