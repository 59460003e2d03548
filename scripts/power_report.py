# ==============================================================================
# power_report.py   Power and area by group, before and after a recovery
# ==============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="power_groups.tcl table of the start")
parser.add_argument("--after", help="power_groups.tcl table after the recovery")
parser.add_argument("--origin", action="append", default=[],
                    help="STAGE=TABLE, cell tables of earlier stages, oldest first")
parser.add_argument("--changes", action="append", default=[],
                    help="a change list of the recovery or of its timing rounds")
args = parser.parse_args()

GROUPS = ["clock network", "registers", "combinational", "macros", "physical"]
ORIGINS = ["synthesized logic", "registers", "repair buffers", "hold buffers", "clock tree", "ECO cells",
           "macros", "taps and fill"]


def read_table(path):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[row["instance"]] = row
    if not rows:
        sys.exit(f"power_report: {path} holds no cells")
    return rows


def is_register(master):
    return re.match(r"(SDF|DFF|ASYNC|DHL|DLL)", master) is not None


def group(name, row):
    master = row["master"]
    leaf = name.split("/")[-1]
    if master.startswith(("fakeram", "epm_lane")):
        return "macros"
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    if is_register(master):
        return "registers"
    if master.startswith("ICG") or row["clock_net"] == "1" or leaf.startswith(("clkload", "clkbuf", "delaybuf")):
        return "clock network"
    return "combinational"


def origin(name, row):
    leaf = name.split("/")[-1]
    kind = group(name, row)
    if kind == "macros":
        return "macros"
    if kind == "physical":
        return "taps and fill"
    if kind == "registers":
        return "registers"
    if kind == "clock network":
        return "clock tree"
    if leaf.startswith(("hold", "eco_hold")):
        return "hold buffers"
    if leaf.startswith("eco_"):
        return "ECO cells"
    if re.match(r"(place|wire|rebuffer|split|max_|repair|clone|capture_delay)", leaf):
        return "repair buffers"
    return "synthesized logic"


def power(row):
    return [float(row.get(key) or 0.0) for key in ("internal_w", "switching_w", "leakage_w")]


def summary(rows, key):
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in rows.items():
        entry = totals[key(name, row)]
        entry[0] += 1
        entry[1] += float(row["area_um2"])
        for index, value in enumerate(power(row)):
            entry[2 + index] += value
    return totals


def table(title, rows, key, order, header):
    totals = summary(rows, key)
    print(title)
    print()
    print(f"{header:<20} {'cells':>7} {'area um2':>10} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>9}")
    grand = [0, 0.0, 0.0, 0.0, 0.0]
    for name in order:
        entry = totals.get(name, [0, 0.0, 0.0, 0.0, 0.0])
        grand = [a + b for a, b in zip(grand, entry)]
        print(f"{name:<20} {entry[0]:>7} {entry[1]:>10.1f} {entry[2] * 1e3:>12.3f} {entry[3] * 1e3:>13.3f} "
              f"{entry[4] * 1e3:>11.4f} {sum(entry[2:]) * 1e3:>9.3f}")
    print(f"{'total':<20} {grand[0]:>7} {grand[1]:>10.1f} {grand[2] * 1e3:>12.3f} {grand[3] * 1e3:>13.3f} "
          f"{grand[4] * 1e3:>11.4f} {sum(grand[2:]) * 1e3:>9.3f}")
    print()
    return totals


before = read_table(args.before)
table("Power by group, start", before, group, GROUPS, "group")
table("Cells, area and power by origin, start", before, origin, ORIGINS, "origin")

# Upsized cells: the master differs from the oldest stage that holds the cell
if args.origin:
    first_seen = {}
    first_master = {}
    for entry in args.origin:
        stage, path = entry.split("=", 1)
        for name, row in read_table(path).items():
            first_seen.setdefault(name, stage)
            first_master.setdefault(name, row["master"])
    stages = defaultdict(lambda: defaultdict(int))
    resized = defaultdict(lambda: [0, 0.0])
    for name, row in before.items():
        kind = origin(name, row)
        stages[kind][first_seen.get(name, "later")] += 1
        if name in first_master and first_master[name] != row["master"]:
            entry = resized[kind]
            entry[0] += 1
            entry[1] += sum(power(row))
    print("Cells by origin and the stage that first holds them")
    print()
    for kind in ORIGINS:
        if kind in stages:
            print(f"{kind:<20} " + ", ".join(f"{stage} {count}" for stage, count in stages[kind].items()))
    print()
    print("Cells whose master changed since that stage (resized by repair)")
    print()
    for kind, (count, watts) in resized.items():
        print(f"{kind:<20} {count:>6} cells, {watts * 1e3:.3f} mW")
    print()

if args.after:
    after = read_table(args.after)
    table("Power by group, after the recovery", after, group, GROUPS, "group")
    table("Cells, area and power by origin, after the recovery", after, origin, ORIGINS, "origin")
    start_total = sum(sum(power(row)) for row in before.values() if group(row["instance"], row) != "macros")
    after_total = sum(sum(power(row)) for row in after.values() if group(row["instance"], row) != "macros")
    print(f"Standard-cell power: {start_total * 1e3:.3f} mW before, {after_total * 1e3:.3f} mW after, "
          f"{(start_total - after_total) * 1e3:.3f} mW ({100 * (start_total - after_total) / start_total:.1f}%) less")
    print()

# Lines are Tcl lists: "removed NAME MASTER CLASS", "resized NAME OLD NEW
# CLASS [ENDPOINT]" and "added NAME MASTER CLASS [ENDPOINT]", a class of
# several words in braces.
def tcl_fields(line):
    return re.findall(r"\{[^}]*\}|\S+", line)


if args.changes:
    counts = defaultdict(int)
    for path in args.changes:
        for line in open(path):
            fields = tcl_fields(line)
            if not fields:
                continue
            if fields[0] == "removed" and len(fields) >= 4:
                counts[f"removed: {' '.join(fields[3:])}"] += 1
            elif fields[0] == "resized" and len(fields) in (5, 6):
                counts[f"resized {fields[4]}: {fields[2]} to {fields[3]}"] += 1
            elif fields[0] == "added" and len(fields) in (4, 5):
                counts[f"added {fields[3]}: {fields[2]}"] += 1
            else:
                sys.exit(f"power_report: unread line in {path}: {line.strip()}")
    print("Changes")
    print()
    for key in sorted(counts):
        print(f"{counts[key]:>6}  {key}")
