#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py   Scan shift simulation through every chain
# ==============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

CHECK = "SCAN_SHIFT"
PERIOD_NS = 10
MARGIN = 64
SEED = 7


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    with open(path) as stream:
        return stream.read()


# Each line of the flow's report: clock port, scan input, scan output, length.
def read_chains(path):
    chains = []
    for number, line in enumerate(read_text(path, "chain report").splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[3].isdigit():
            fail(f"{path} line {number} does not read as a chain: {line.strip()}")
        chains.append({"clock": fields[0], "scan_in": fields[1], "scan_out": fields[2], "length": int(fields[3])})
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def module_text(netlists, name):
    for text in netlists:
        match = re.search(rf"^module\s+{re.escape(name)}\s*\(.*?^endmodule", text, re.S | re.M)
        if match:
            return match.group(0)
    fail(f"no module {name} in the netlists")


# Port name to (direction, range) from the declarations of a written netlist.
def module_ports(text):
    ports = {}
    for direction, bits, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M):
        ports[name] = (direction, bits)
    if not ports:
        fail("the top module declares no ports")
    return ports


def bit_name(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


# ------------------------------------------------------------------------------
# Expected lengths
# ------------------------------------------------------------------------------

# A lane's LCLK chains pass through the top unchanged, and each lane's CCLK
# chain is one element of a top CCLK chain in the top's report.
def expected_chains(args, netlists):
    chains = read_chains(args.chains)
    for chain in chains:
        chain["lanes"] = 0
    if not args.lane_chains:
        return chains, 0, 0

    lane_chains = read_chains(args.lane_chains)
    lane_core = [chain for chain in lane_chains if chain["scan_in"] == args.lane_core_in]
    if len(lane_core) != 1:
        fail(f"{args.lane_chains} has no single chain from {args.lane_core_in}")
    segment = lane_core[0]["length"]

    top = module_text(netlists, args.top)
    lanes = sorted(re.findall(rf"^\s*{re.escape(args.lane_module)}\s+(\S+)\s*\(", top, re.M))
    if not lanes:
        fail(f"no instance of {args.lane_module} in {args.top}")
    for instance in lanes:
        number = re.search(r"(\d+)$", instance)
        if not number:
            fail(f"lane instance {instance} has no lane number")
        for chain in lane_chains:
            if chain["scan_in"] == args.lane_core_in:
                continue
            rename = f"lane{number.group(1)}_"
            chains.append({"clock": chain["clock"].replace("lane_", rename, 1),
                           "scan_in": chain["scan_in"].replace("lane_", rename, 1),
                           "scan_out": chain["scan_out"].replace("lane_", rename, 1),
                           "length": chain["length"], "lanes": None})
    return chains, len(lanes), segment


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

# The kit's clock gates are latches that open while the clock is low.
ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open_gate;
  always @(CLK or ENA or SE)
    if (!CLK) open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule
"""


def write_bench(path, top, ports, chains, cycles):
    rng = random.Random(SEED)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "", "  reg clock = 1'b0;",
             f"  always #{PERIOD_NS // 2} clock = ~clock;", "", "  integer cycle;"]

    for name, (direction, bits) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        if direction == "input" and name.endswith("clk"):
            lines.append(f"  wire {name} = clock;")
        else:
            lines.append(f"  {kind} {bits} {name};")

    for index, chain in enumerate(chains):
        bits = "".join(rng.choice("01") for _ in range(cycles))
        chain["pattern"] = bits
        lines.append(f"  reg [{cycles - 1}:0] pattern_{index} = {cycles}'b{bits[::-1]};")
        lines.append(f"  reg [{cycles - 1}:0] seen_{index};")

    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines += ["", f"  {top} dut (", connections, "  );", "", "  initial begin"]
    for name, (direction, bits) in sorted(ports.items()):
        if direction == "input" and not name.endswith("clk"):
            lines.append(f"    {name} = {'1' if name == 'scan_en' else '0'};")
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      if (cycle > 0) @(negedge clock);"]
    for index, chain in enumerate(chains):
        lines.append(f"      seen_{index}[cycle] = {chain['scan_out']};")
        lines.append(f"      {chain['scan_in']} = pattern_{index}[cycle];")
    lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append(f'    $display("CHAIN {index} %b", seen_{index});')
    lines += ['    $display("BENCH DONE");', "    $finish;", "  end", "", "endmodule"]

    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Judging
# ------------------------------------------------------------------------------

# A chain of L inverting flops shows input bit t at its output L cycles later,
# inverted when L is odd. The length found is the one delay at which every
# later sample matches.
def shifted_length(pattern, seen):
    matches = []
    for delay in range(0, len(pattern) - MARGIN + 1):
        invert = delay % 2
        if all(seen[cycle] == str(int(pattern[cycle - delay]) ^ invert) for cycle in range(delay, len(pattern))):
            matches.append(delay)
    return matches


def judge(chains, lane_count, segment, results):
    faults = []
    extra_segments = 0
    rows = []
    for index, chain in enumerate(chains):
        seen = results.get(index)
        if seen is None:
            faults.append(f"no output for chain {chain['scan_in']}")
            continue
        matches = shifted_length(chain["pattern"], seen)
        if len(matches) != 1:
            unknown = seen.count("x") + seen.count("z")
            faults.append(f"{chain['scan_in']} -> {chain['scan_out']}: pattern not intact ({unknown} unknown samples)")
            rows.append((chain, None, "not intact"))
            continue
        length = matches[0]
        expected = chain["length"]
        if chain["lanes"] is not None and lane_count and segment > 1 and length > expected:
            lanes, rest = divmod(length - expected, segment - 1)
            if rest == 0:
                chain["lanes"] = lanes
                extra_segments += lanes
                expected += lanes * (segment - 1)
        verdict = "intact" if length == expected else f"length {length}, {expected} expected"
        if chain["lanes"]:
            verdict += f", {chain['lanes']} lane segment(s) of {segment}"
        if length != expected:
            faults.append(f"{chain['scan_in']} -> {chain['scan_out']}: {length} flops shifted, flow reports {expected}")
        rows.append((chain, length, verdict))
    if lane_count and extra_segments != lane_count:
        faults.append(f"{extra_segments} lane CCLK segments found in the top chains, {lane_count} lanes placed")
    return rows, faults


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain report")
    parser.add_argument("--lane-chains", help="the lane's chain report, for a top with lane instances")
    parser.add_argument("--lane-module", default="epm_lane")
    parser.add_argument("--lane-core-in", default="core_scan_in")
    parser.add_argument("--models", required=True, help="cell models written by scan_models.tcl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    netlists = [read_text(path, "netlist") for path in args.netlist]
    read_text(args.models, "cell models")
    chains, lane_count, segment = expected_chains(args, netlists)
    ports = module_ports(module_text(netlists, args.top))
    for chain in chains:
        for port in (chain["scan_in"], chain["scan_out"], chain["clock"]):
            if bit_name(port)[0] not in ports:
                fail(f"{args.top} has no port {port}")

    longest = max(chain["length"] for chain in chains) + lane_count * max(segment - 1, 0)
    cycles = longest + MARGIN
    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "scan_shift_tb.v")
    write_bench(bench, args.top, ports, chains, cycles)

    # Clock gates get the model above, and cells without logic an empty one.
    used = set()
    for text in netlists:
        used.update(re.findall(r"^\s*((?:ICG|TAPCELL|FILLER|DECAP)\w+)\s+\S+\s*\(", text, re.M))
    gates = os.path.join(args.work, "own_models.v")
    with open(gates, "w") as stream:
        for name in sorted(used):
            stream.write(ICG_MODEL.format(name=name) if name.startswith("ICG") else f"module {name} ();\nendmodule\n")

    program = os.path.join(args.work, "scan_shift.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", bench, gates,
                                 args.models, *args.netlist], stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        fail(f"iverilog stopped, see {compile_log}")

    run_log = os.path.join(args.work, "run.log")
    try:
        with open(run_log, "w") as log:
            status = subprocess.run(["vvp", "-n", program], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    output = read_text(run_log, "simulation log")
    if status or "BENCH DONE" not in output:
        fail(f"simulation did not finish, see {run_log}")

    results = {}
    for index, bits in re.findall(r"^CHAIN (\d+) ([01xz]+)$", output, re.M):
        results[int(index)] = bits[::-1]
    rows, faults = judge(chains, lane_count, segment, results)

    print(f"{'clock':<12} {'scan in':<20} {'scan out':<20} {'reported':>8} {'shifted':>8}  result")
    for chain, length, verdict in rows:
        shifted = "-" if length is None else str(length)
        print(f"{chain['clock']:<12} {chain['scan_in']:<20} {chain['scan_out']:<20} {chain['length']:>8} {shifted:>8}  {verdict}")
    flops = sum(length for _, length, _ in rows if length)
    summary = f"{args.top}, {len(chains)} chains, {flops} flops shifted at {PERIOD_NS} ns with scan_en 1"
    if faults:
        fail(f"{summary}, {'; '.join(faults[:8])}")
    print(f"{CHECK} PASS: {summary}, every pattern intact at the reported length")


if __name__ == "__main__":
    main()
