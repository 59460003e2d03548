#!/usr/bin/env python3
# ==============================================================================
# fix_cones.py   Cone edits, new flops' clocks and dead registers
# ==============================================================================

import argparse
import collections
import re
import sys

# ------------------------------------------------------------------------------
# Pin directions
# ------------------------------------------------------------------------------

def read_lefs(paths):
    outputs = collections.defaultdict(set)
    widths = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                    if bus:
                        name, bit = bus.group(1), int(bus.group(2))
                        widths[macro][name] = max(widths[macro].get(name, 0), bit + 1)
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    return outputs, widths


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

IDENTIFIER = r"\\\S+\s|[A-Za-z_][\w$]*"


class Netlist:
    def __init__(self, path, outputs, widths):
        text = open(path).read()
        self.widths = {}
        self.ports_in = set()
        self.ports_out = set()
        self.cells = {}
        self.alias = {}
        for kind, msb, lsb, names in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = clean(name)
                bits = [name] if msb == "" else ["%s[%d]" % (name, bit) for bit in range(int(lsb), int(msb) + 1)]
                if msb != "":
                    self.widths[name] = (int(msb), int(lsb))
                if kind == "input":
                    self.ports_in.update(bits)
                elif kind == "output":
                    self.ports_out.update(bits)
        for match in re.finditer(r"^\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if master in ("module", "assign"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body):
                bits = self.expand(expression)
                if len(bits) == 1 and pin not in widths.get(master, {}):
                    pins[pin] = bits[0]
                else:
                    width = widths.get(master, {}).get(pin, len(bits))
                    if width != len(bits):
                        sys.exit(f"fix_cones.py: {name}.{pin} has {len(bits)} bits, {master} has {width}")
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, width - 1 - index)] = bit
            self.cells[name] = (master, pins)
        for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", text, re.M | re.S):
            for target, source in zip(self.expand(left), self.expand(right)):
                self.alias[target] = source

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()) or pin.split("[")[0] in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_of = collections.defaultdict(list)
        for port in self.ports_out:
            self.port_of[self.alias.get(port, port)].append(port)

    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in split_concatenation(expression[1:-1]):
                bits.extend(self.expand(part))
            return bits
        constant = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
        if constant:
            return ["1'b" + bit for bit in constant.group(2)]
        if expression.startswith("\\"):
            return [clean(expression)]
        slice_match = re.fullmatch(r"([\w$]+)\[(\d+):(\d+)\]", expression)
        if slice_match:
            name, msb, lsb = slice_match.group(1), int(slice_match.group(2)), int(slice_match.group(3))
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
        if re.fullmatch(r"[\w$]+\[\d+\]", expression):
            return [expression]
        if expression in self.widths:
            msb, lsb = self.widths[expression]
            return ["%s[%d]" % (expression, bit) for bit in range(msb, lsb - 1, -1)]
        return [expression]


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    if current.strip():
        parts.append(current)
    return parts


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_macro(master):
    return master.startswith(("fakeram", "epm_lane", "ICG"))


# The database escapes brackets inside names.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def quote(word):
    return "{" + word + "}"


# ------------------------------------------------------------------------------
# Cone copy
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    outputs, widths = read_lefs(arguments.lef)
    patched = Netlist(arguments.patched, outputs, widths)

    changed = set()
    new = set()
    renamed = {}
    unstable = set()
    for line in open(arguments.registers):
        words = line.split()
        if words and words[0] == "changed":
            changed.add(words[1])
        elif words and words[0] == "new":
            new.add(words[1])
        elif words and words[0] == "renamed":
            renamed[words[2]] = words[1]
        elif words and words[0] == "unstable":
            unstable.add(words[1])

    # Database cells by name, brackets unescaped, and registers by name
    # without Yosys's type suffix.
    database = {}
    for line in open(arguments.database):
        name, master = line.split()
        database[name.replace("\\", "")] = (name, master)
    database_registers = {}
    for plain, (name, master) in database.items():
        if is_flop(master):
            database_registers[register_name(plain)] = name

    # A register of an array that synthesis names differently in the two
    # netlists goes by the frozen name that the proof paired it with, which
    # the database keeps. A register of such an array without a pair is
    # never matched by name.
    frozen_names = dict(database_registers)
    for name in frozen_names:
        if re.sub(r"(\[\d+\])+$", "", name) in unstable:
            del database_registers[name]
    for patched_name, frozen_name in renamed.items():
        if frozen_name not in frozen_names:
            sys.exit(f"fix_cones.py: renamed register {frozen_name} is not in the database")
        database_registers[patched_name] = frozen_names[frozen_name]

    patched_registers = {}
    for name, (master, pins) in patched.cells.items():
        if is_flop(master):
            patched_registers[register_name(name)] = name
    missing = sorted(name for name in changed if name not in database_registers)
    if missing:
        sys.exit("fix_cones.py: changed registers missing from the database: " + ", ".join(missing))
    clash = sorted(name for name in new if name in database_registers)
    if clash:
        sys.exit("fix_cones.py: new registers already in the database: " + ", ".join(clash))
    for name in changed | new:
        if name not in patched_registers:
            sys.exit(f"fix_cones.py: register {name} is not in {arguments.patched}")

    edits = []
    copies = collections.Counter()
    anchors = collections.Counter()
    memo = {}
    copy_of = {}
    count = [0]

    def new_net():
        count[0] += 1
        name = "fix_net_%d" % count[0]
        edits.append(["net", name])
        return ["net", name]

    def database_cell(name):
        if name not in database:
            sys.exit(f"fix_cones.py: {name} is not in the database")
        return database[name][0]

    # The database net that carries a patched net's function, or a new net
    # driven by a copy of its driver.
    def resolve(net):
        net = patched.alias.get(net, net)
        if net in memo:
            return memo[net]
        if net.startswith("1'b"):
            sys.exit(f"fix_cones.py: constant {net} in a cone; synthesis ties every constant")
        if net in patched.ports_in:
            anchors["input port"] += 1
            memo[net] = ["port", net]
            return memo[net]
        if net not in patched.driver:
            sys.exit(f"fix_cones.py: net {net} has no driver in {arguments.patched}")
        instance, pin = patched.driver[net]
        master, pins = patched.cells[instance]
        if is_flop(master):
            register = register_name(instance)
            if register in new:
                memo[net] = ["iterm", database_name(instance), pin]
            elif register in database_registers:
                anchors["register output"] += 1
                memo[net] = ["iterm", database_registers[register], pin]
            else:
                sys.exit(f"fix_cones.py: register {register} of the cones is not in the database")
            return memo[net]
        if is_macro(master):
            anchors["macro output"] += 1
            memo[net] = ["iterm", database_cell(instance), pin]
            return memo[net]

        # Nets whose function the database already has at a pin
        for load, load_pin in patched.loads.get(net, ()):
            load_master = patched.cells[load][0]
            if is_macro(load_master) and not load_master.startswith("ICG"):
                anchors["macro input"] += 1
                memo[net] = ["iterm", database_cell(load), load_pin]
                return memo[net]
        for load, load_pin in patched.loads.get(net, ()):
            load_master = patched.cells[load][0]
            register = register_name(load)
            if is_flop(load_master) and load_pin == "D" and register in database_registers \
                    and register not in changed and register not in new:
                anchors["register input"] += 1
                memo[net] = ["iterm", database_registers[register], "D"]
                return memo[net]
        if patched.port_of.get(net):
            anchors["output port"] += 1
            memo[net] = ["port", patched.port_of[net][0]]
            return memo[net]

        # A gate of its own; a second output of a copied gate reuses the copy
        output = new_net()
        memo[net] = output
        if instance in copy_of:
            edits.append(["pin", copy_of[instance], pin] + output)
            return output
        copy = "fix_%d" % (len(copy_of) + 1)
        copy_of[instance] = copy
        copies[master] += 1
        edits.append(["cell", copy, master])
        connections = [["pin", copy, pin] + output]
        for input_pin, input_net in sorted(pins.items()):
            if input_pin in outputs.get(master, ()):
                continue
            connections.append(["pin", copy, input_pin] + resolve(input_net))
        edits.extend(connections)
        return output

    # A new flop takes a leaf of its clock port's tree, so its clock must
    # come straight from a port in the patched netlist.
    def clock_port(instance):
        net = patched.cells[instance][1].get("CLK", "")
        net = patched.alias.get(net, net)
        if net not in patched.ports_in:
            sys.exit(f"fix_cones.py: clock of new register {instance} is not a port ({net})")
        return net

    # New registers first, so that a cone can read them
    flops = collections.Counter()
    for register in sorted(new):
        instance = patched_registers[register]
        master = patched.cells[instance][0]
        scan_master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        if scan_master == master:
            sys.exit(f"fix_cones.py: no scan twin for {master} of {instance}")
        flops[scan_master] += 1
        edits.append(["flop", database_name(instance), scan_master, register, clock_port(instance)])
        edits.append(["pin", database_name(instance), "QN"] + new_net())
        memo[patched.cells[instance][1]["QN"]] = edits[-1][3:]

    for register in sorted(new) + sorted(changed):
        instance = patched_registers[register]
        data = patched.cells[instance][1]["D"]
        target = database_name(instance) if register in new else database_registers[register]
        edits.append(["pin", target, "D"] + resolve(data))

    # Registers of an unstable array that the patched netlist no longer
    # has, and that no proof paired, are dead once the cones are in.
    dead = []
    for name, cell in sorted(frozen_names.items()):
        if re.sub(r"(\[\d+\])+$", "", name) not in unstable:
            continue
        if name in patched_registers or name in renamed.values():
            continue
        dead.append(cell)
        edits.append(["dead", cell])

    with open(arguments.out, "w") as stream:
        for edit in edits:
            stream.write(" ".join(quote(word) for word in edit) + "\n")
    print("ECO cones: %d changed and %d new registers, %d cells copied, %d dead registers" % (len(changed), len(new), sum(copies.values()), len(dead)))
    for master, number in sorted(copies.items()):
        print("ECO cones: copied %-28s %4d" % (master, number))
    for master, number in sorted(flops.items()):
        print("ECO cones: new flop %-27s %4d" % (master, number))
    for kind, number in sorted(anchors.items()):
        print("ECO cones: anchors at %-24s %4d" % (kind, number))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
