#!/usr/bin/env python3
# ==============================================================================
# stitch_spef.py   Flat SPEF of the top and its lane instances
# ==============================================================================

# OpenSTA drops the part of a block's port net that read_spef -path brings,
# because the flat net takes the top's name. Each lane's port nets are
# therefore joined to the top net at the instance pin, and its other nets are
# renamed under the instance, so that one SPEF covers the whole design.

import argparse
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def fail(message):
    print(f"STITCH FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

# Header lines, port names and nets as [name, total cap, conn, cap, res] with
# every name-map index expanded.
def read_spef(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"{path} does not read: {error}")

    names = {}
    header, ports, nets = [], [], []
    section = "header"
    net = None
    for line in lines:
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        word = text.split()[0]
        if word == "*NAME_MAP":
            section = "names"
            continue
        if word == "*PORTS":
            section = "ports"
            continue
        if word == "*D_NET":
            section = "net"
            fields = text.split()
            if len(fields) != 3 or not re.fullmatch(r"[\d.]+(e[-+]?\d+)?", fields[2], re.I):
                fail(f"{path}: net line does not read as name and capacitance: {text[:160]}")
            net = [expand(fields[1], names), fields[2], [], [], []]
            nets.append(net)
            continue
        if section == "names" and word.startswith("*") and word[1:].isdigit():
            names[word] = text.split(None, 1)[1]
        elif section == "header":
            header.append(text)
        elif section == "ports":
            ports.append([expand(field, names) for field in text.split()])
        elif section == "net":
            if word in ("*CONN", "*CAP", "*RES"):
                part = {"*CONN": 2, "*CAP": 3, "*RES": 4}[word]
            elif word == "*END":
                net = None
            elif net is None:
                fail(f"{path}: line outside a net: {text}")
            else:
                net[part].append([expand(field, names) for field in text.split()])
    if not nets:
        fail(f"{path} holds no net")
    return header, ports, nets


def expand(token, names):
    match = re.fullmatch(r"(\*\d+)(.*)", token)
    if match and match.group(1) in names:
        return names[match.group(1)] + match.group(2)
    return token


def units(header, path):
    found = {line.split()[0]: " ".join(line.split()[1:]) for line in header if line.split()[0] in UNITS}
    if len(found) != len(UNITS):
        fail(f"{path} does not give all of {', '.join(UNITS)}")
    return found


# ------------------------------------------------------------------------------
# Renaming
# ------------------------------------------------------------------------------

# A block's port is the instance pin at the top; a net's own node keeps its
# net's new name; every other name goes under the instance.
def renamed(node, instance, ports):
    if node in ports:
        return f"{instance}:{node}"
    return f"{instance}/{node}"


def is_node(field):
    return not re.fullmatch(r"[-+]?[\d.]+(e[-+]?\d+)?", field, re.I)


# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Join lane SPEFs to the top's SPEF.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", required=True, help="INSTANCE=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, top_ports, top_nets = read_spef(args.top)
    top_units = units(header, args.top)
    by_pin = {}
    for net in top_nets:
        for conn in net[2]:
            if conn[0] == "*I":
                by_pin.setdefault(conn[1], []).append(net)

    extra = []
    joined = 0
    unconnected = 0
    for pair in args.block:
        instance, _, path = pair.partition("=")
        block_header, block_ports, block_nets = read_spef(path)
        if units(block_header, path) != top_units:
            fail(f"{path} has other units than {args.top}")
        ports = {port[0] for port in block_ports}
        for name, total, conn, caps, resistors in block_nets:
            pins = [row[1] for row in conn if row[0] == "*P"]
            conn = [[kind, renamed(node, instance, ports), *rest] for kind, node, *rest in conn if kind != "*P"]
            caps = [[field if not is_node(field) or column == 0 else renamed(field, instance, ports)
                     for column, field in enumerate(row)] for row in caps]
            resistors = [[field if not is_node(field) or column == 0 else renamed(field, instance, ports)
                          for column, field in enumerate(row)] for row in resistors]
            if not pins:
                extra.append([f"{instance}/{name}", total, conn, caps, resistors])
                continue

            # A port net joins the top net that reaches its instance pin.
            targets = {id(net): net for pin in pins for net in by_pin.get(f"{instance}:{pin}", [])}
            if not targets:
                unconnected += 1
                continue
            if len(targets) > 1:
                fail(f"{instance} net {name} lies on {len(targets)} top nets")
            target = next(iter(targets.values()))
            target[1] = f"{float(target[1]) + float(total):.6g}"
            target[2] += conn
            target[3] += caps
            target[4] += resistors
            joined += 1

    with open(args.out, "w") as stream:
        stream.write("\n".join(header) + "\n\n*PORTS\n")
        stream.write("".join(" ".join(port) + "\n" for port in top_ports))
        for name, total, conn, caps, resistors in top_nets + extra:
            stream.write(f"\n*D_NET {name} {total}\n*CONN\n")
            stream.write("".join(" ".join(row) + "\n" for row in conn))
            for title, rows in (("*CAP", caps), ("*RES", resistors)):
                if rows:
                    stream.write(f"{title}\n")
                    stream.write("".join(" ".join([str(index), *row[1:]]) + "\n" for index, row in enumerate(rows, 1)))
            stream.write("*END\n")
    print(f"STITCH {args.out}: {len(top_nets)} top nets, {len(extra)} lane nets, "
          f"{joined} lane port nets joined, {unconnected} lane port nets with no top net")


if __name__ == "__main__":
    main()
