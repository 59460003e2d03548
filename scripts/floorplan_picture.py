#!/usr/bin/env python3
# ==============================================================================
# floorplan_picture.py   Floorplan PNG of a level from its DEF
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PROGRAM = "floorplan_picture"
REGISTER_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
HOLD_LEAF = re.compile(r"(^|_)hold")
DELAY_LEAF = re.compile(r"^capture_delay")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# DEF orientation as a KLayout rotation or mirror
ORIENTATIONS = {
    "N": db.DTrans.R0,
    "W": db.DTrans.R90,
    "S": db.DTrans.R180,
    "E": db.DTrans.R270,
    "FN": db.DTrans.M90,
    "FW": db.DTrans.M45,
    "FS": db.DTrans.M0,
    "FE": db.DTrans.M135,
}

# Cell classes in drawing order
CELL_CLASSES = [
    ("logic", "other logic", 0xa9a9a9),
    ("register", "registers", 0x2166ac),
    ("hold", "hold and capture delay buffers", 0x1a9641),
    ("clock", "clock tree cells", 0xd7191c),
]
ROW_FILL = 0xf1f1ea
ROW_FRAME = 0xc8c8c0
PARTITION_FILL = 0xe3ecf7
PARTITION_FRAME = 0x1f3a93
SRAM_FILL = 0xf6d8a8
SRAM_FRAME = 0x8c510a
DIE_FRAME = 0x000000
CORE_FRAME = 0x707070
TEXT_COLOR = 0x000000
LABEL_BACKGROUND = 0xffffff
OVERSAMPLING = 1


def fail(message):
    print(f"{PROGRAM}: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# LEF sizes and classes
# ------------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"{path} does not read: {error}")
        name = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"size": None, "class": ""}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


# ------------------------------------------------------------------------------
# DEF outline, rows, components and clock nets
# ------------------------------------------------------------------------------

def read_def(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"{path} does not read: {error}")

    design = {"name": None, "units": None, "die": None, "rows": [], "components": [], "clock": set()}
    section = None
    statement = ""
    net_head = None
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                parts = statement.split()
                statement = ""
                placed = PLACEMENT.search(" ".join(parts))
                if parts[0] != "-" or len(parts) < 3:
                    fail(f"{path}: component not understood: {' '.join(parts)[:80]}")
                if placed:
                    design["components"].append(
                        (parts[1], parts[2], int(placed.group(2)), int(placed.group(3)), placed.group(4)))

            # Only the head of each net is read: its connections and USE.
            elif section == "NETS":
                if words[0] == "-":
                    net_head = line
                elif net_head is not None:
                    net_head += line
                else:
                    continue
                if "+" in words or ";" in words:
                    net_head = finish_net(design, net_head)

    if not design["units"] or not design["die"] or not design["components"]:
        fail(f"{path} lacks UNITS, DIEAREA or placed COMPONENTS")
    return design


def finish_net(design, head):
    if re.search(r"\+\s+USE\s+CLOCK\b", head):
        for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN":
                design["clock"].add(instance)
    return None


# ------------------------------------------------------------------------------
# Placed boxes by class
# ------------------------------------------------------------------------------

def placed_box(size, x, y, orientation, units):
    width, height = size
    transform = db.DTrans(ORIENTATIONS[orientation], db.DVector())
    box = transform * db.DBox(0, 0, width, height)
    return box.moved(db.DVector(x / units - box.left, y / units - box.bottom))


def cell_class(name, master, lef_class, clock_instances):
    if lef_class.startswith(("CORE SPACER", "CORE WELLTAP")) or master.startswith("DECAP"):
        return None
    if REGISTER_MASTERS.match(master):
        return "register"
    if name in clock_instances:
        return "clock"
    leaf = re.split(r"[./]", name)[-1]
    if HOLD_LEAF.search(leaf) or DELAY_LEAF.search(leaf):
        return "hold"
    return "logic"


def collect(design, macros, partitions, transform, drawing):
    units = design["units"]
    for name, master, x, y, orientation in design["components"]:
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            fail(f"{design['path']}: no LEF size for {master} ({name})")
        if orientation not in ORIENTATIONS:
            fail(f"{design['path']}: orientation {orientation} of {name} not understood")
        box = transform * placed_box(macro["size"], x, y, orientation, units)
        if macro["class"].startswith("BLOCK"):
            kind = "partition" if master in partitions else "sram"
            drawing["blocks"].append((kind, name, master, box, orientation))
        else:
            kind = cell_class(name, master, macro["class"], design["clock"])
            if kind is None:
                kind = "skipped"
            else:
                drawing[kind].append(box)
        drawing["counts"][kind] = drawing["counts"].get(kind, 0) + 1

    # Rows are as tall as their pitch, which is one site in ASAP7.
    levels = sorted({int(words[4]) for words in design["rows"]})
    pitch = min((b - a for a, b in zip(levels, levels[1:])), default=270) / units
    drawing["row_pitch"] = pitch
    for words in design["rows"]:
        x, y = int(words[3]) / units, int(words[4]) / units
        sites = int(words[words.index("DO") + 1]) if "DO" in words else 1
        step = int(words[words.index("STEP") + 1]) / units if "STEP" in words else 0
        drawing["rows"].append(transform * db.DBox(x, y, x + sites * step, y + pitch))


def die_box(design):
    return db.DBox(*(value / design["units"] for value in design["die"]))


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("FLOORPLAN")
        self.styles = []

    def layer(self, color):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, color))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    # Outlines are drawn as four bars, because the view has no hollow fill.
    def outline(self, layer, box, width):
        self.box(layer, db.DBox(box.left, box.bottom, box.right, box.bottom + width))
        self.box(layer, db.DBox(box.left, box.top - width, box.right, box.top))
        self.box(layer, db.DBox(box.left, box.bottom, box.left + width, box.top))
        self.box(layer, db.DBox(box.right - width, box.bottom, box.right, box.top))

    # Bold text is drawn twice, a pixel apart, since the stroke font has one weight.
    def text(self, layer, string, x, y, size, rotated=False, halign=0, valign=2, bold=None):
        for shift in (0, bold) if bold else (0,):
            label = db.DText(string, db.DTrans(db.DTrans.R90 if rotated else db.DTrans.R0, db.DVector(x + shift, y)))
            label.font = 2
            label.size = size
            label.halign = halign
            label.valign = valign
            self.top.shapes(layer).insert(label)

    def save(self, path, window, width, height):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        for index, color in self.styles:
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}"
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-font", "2")
        view.set_config("text-color", f"#{TEXT_COLOR:06x}")
        view.save_image_with_options(str(path), width, height, 0, OVERSAMPLING, 0, window, False)


def nice_length(span):
    for length in (1, 2, 5, 10, 20, 25, 50, 100, 200, 500):
        if length >= span:
            return length
    return 1000


def common_leaf(names):
    leaves = {re.split(r"[./]", name)[-1] for name in names}
    if len(names) > 1 and len(leaves) == 1:
        return leaves.pop()
    return None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a level from its DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="level DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and partition LEFs")
    parser.add_argument("--partition", action="append", default=[],
                        help="MASTER=DEF of a hardened level, whose cells are drawn in its instances")
    parser.add_argument("--label", default="", help="text after the design name in the title")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    partitions = dict(item.split("=", 1) for item in args.partition)
    design = read_def(args.def_path)
    design["path"] = args.def_path
    drawing = {"blocks": [], "rows": [], "counts": {}}
    for key, *_ in CELL_CLASSES:
        drawing[key] = []
    collect(design, macros, partitions, db.DTrans(), drawing)
    die = die_box(design)
    core = db.DBox()
    for box in drawing["rows"]:
        core += box

    # Partition contents
    sources = [args.def_path]
    inner_designs = {}
    for kind, name, master, box, orientation in list(drawing["blocks"]):
        if kind != "partition":
            continue
        if master not in inner_designs:
            inner_designs[master] = read_def(partitions[master])
            inner_designs[master]["path"] = partitions[master]
            sources.append(partitions[master])
        inner = inner_designs[master]
        rotation = db.DTrans(ORIENTATIONS[orientation], db.DVector())
        turned = rotation * die_box(inner)
        transform = db.DTrans(db.DVector(box.left - turned.left, box.bottom - turned.bottom)) * rotation
        collect(inner, macros, partitions, transform, drawing)

    # Canvas in microns, from pixel margins
    margin_px, title_px, legend_px = 14, 52, 112
    scale = (args.width - 2 * margin_px) / die.width()
    pixel = 1 / scale
    height = int(round(die.height() * scale)) + title_px + legend_px
    window = db.DBox(die.left - margin_px * pixel, die.bottom - legend_px * pixel,
                     die.right + margin_px * pixel, die.top + title_px * pixel)
    large = 14 * pixel
    small = 12 * pixel

    picture = Picture()
    row_layer = picture.layer(ROW_FILL)
    partition_layer = picture.layer(PARTITION_FILL)
    sram_layer = picture.layer(SRAM_FILL)
    cell_layers = {key: picture.layer(color) for key, _, color in CELL_CLASSES}
    core_layer = picture.layer(CORE_FRAME)
    sram_frame = picture.layer(SRAM_FRAME)
    partition_frame = picture.layer(PARTITION_FRAME)
    die_layer = picture.layer(DIE_FRAME)
    background_layer = picture.layer(LABEL_BACKGROUND)
    bar_layer = picture.layer(TEXT_COLOR)

    # Text takes the view's text colour. The layer's own colour is the
    # background, so that the origin mark of each text is not seen.
    text_layer = picture.layer(LABEL_BACKGROUND)

    # Rows, blocks and cells
    for box in drawing["rows"]:
        picture.box(row_layer, box)
    for kind, name, master, box, orientation in drawing["blocks"]:
        picture.box(partition_layer if kind == "partition" else sram_layer, box)
    # Where a row is at least three pixels high, cells are drawn a third of a
    # row short, so that the rows stay apart.
    row_pitch = drawing["row_pitch"]
    inset = db.DVector(0.5 * pixel, row_pitch / 6) if row_pitch * scale >= 3 else db.DVector()
    for key, *_ in CELL_CLASSES:
        for box in drawing[key]:
            picture.box(cell_layers[key], box.enlarged(-inset))
    if not core.empty() and core != die:
        picture.outline(core_layer, core, 1 * pixel)
    for kind, name, master, box, orientation in drawing["blocks"]:
        if kind == "partition":
            picture.outline(partition_frame, box, 2 * pixel)
        else:
            picture.outline(sram_frame, box, 1 * pixel)
    picture.outline(die_layer, die, 2 * pixel)

    # Block labels
    sram_names = [name for kind, name, *_ in drawing["blocks"] if kind == "sram"]
    leaf = common_leaf(sram_names)
    for kind, name, master, box, orientation in drawing["blocks"]:
        if kind == "partition":
            string = f"{name} ({master})"
            width = len(string) * 0.78 * large
            x, y = box.center().x, box.top - 8 * pixel
            picture.box(background_layer, db.DBox(x - width / 2 - 4 * pixel, y - large - 9 * pixel,
                                                  x + width / 2 + 4 * pixel, y))
            picture.text(text_layer, string, x, y - 3 * pixel, large, halign=1, valign=0, bold=0.7 * pixel)
            continue
        path = name[:-len(leaf) - 1] if leaf else name
        lines = path.split(".")
        size = min(small, box.width() / len(lines) / 1.5)
        for index, line in enumerate(lines):
            offset = (index - (len(lines) - 1) / 2) * size * 1.15
            picture.text(text_layer, line, box.center().x + offset, box.center().y, size,
                         rotated=True, halign=1, valign=1)

    # Channels between partitions side by side
    lanes = sorted((box for kind, _, _, box, _ in drawing["blocks"] if kind == "partition"), key=lambda b: b.left)
    for left, right in zip(lanes, lanes[1:]):
        gap = right.left - left.right
        if gap > 0 and left.bottom < right.top and right.bottom < left.top:
            picture.text(text_layer, f"channel {gap:.3f} um", (left.right + right.left) / 2,
                         die.bottom - 4 * pixel, small, halign=1, valign=0)

    # Title
    title = f"{design['name']}{', ' + args.label if args.label else ''}, read from {args.def_path}, routing not drawn"
    note = "Placed cells by class. Fillers, taps, decaps and power straps are not drawn."
    if len(sources) > 1:
        note = f"Partition cells from {', '.join(sources[1:])}. Fillers, taps, decaps and power straps are not drawn."
    picture.text(text_layer, title, die.left, die.top + 27 * pixel, large, bold=0.7 * pixel)
    picture.text(text_layer, note, die.left, die.top + 8 * pixel, small)

    # Legend, wrapped to the width left of the scale bar
    counts = drawing["counts"]
    entries = [(None, DIE_FRAME, "die"), (None, CORE_FRAME, "core"), (ROW_FILL, ROW_FRAME, "standard cell rows")]
    if counts.get("partition"):
        entries.append((PARTITION_FILL, PARTITION_FRAME, f"partitions ({counts['partition']})"))
    if counts.get("sram"):
        entries.append((SRAM_FILL, SRAM_FRAME,
                        f"SRAMs ({counts['sram']})" + (f", named without the leaf .{leaf}" if leaf else "")))
    for key, text, color in CELL_CLASSES:
        entries.append((color, color, f"{text} ({counts.get(key, 0):,})"))
    swatch = 13 * pixel
    line_pitch = 22 * pixel
    first_row = die.bottom - 32 * pixel
    limit = die.right - 150 * pixel
    x, y = die.left, first_row
    legend_layers = {}
    for fill, frame, text in entries:
        width = swatch + 6 * pixel + len(text) * 0.78 * small + 22 * pixel
        if x + width > limit and x > die.left:
            x, y = die.left, y - line_pitch
        for color in (fill, frame):
            if color is not None and color not in legend_layers:
                legend_layers[color] = picture.layer(color)
        square = db.DBox(x, y - swatch, x + swatch, y)
        if fill is not None:
            picture.box(legend_layers[fill], square)
        picture.outline(legend_layers[frame], square, (2 if frame in (DIE_FRAME, PARTITION_FRAME) else 1) * pixel)
        picture.text(text_layer, text, x + swatch + 6 * pixel, y - swatch / 2, small, valign=1)
        x += width

    # Scale bar
    length = nice_length(die.width() / 8)
    bar_y = first_row - line_pitch - swatch / 2
    bar = db.DBox(die.right - length, bar_y - 2 * pixel, die.right, bar_y + 2 * pixel)
    picture.box(bar_layer, bar)
    picture.box(bar_layer, db.DBox(bar.left, bar.bottom - 3 * pixel, bar.left + pixel, bar.top + 3 * pixel))
    picture.box(bar_layer, db.DBox(bar.right - pixel, bar.bottom - 3 * pixel, bar.right, bar.top + 3 * pixel))
    picture.text(text_layer, f"{length} um", bar.center().x, bar.top + 5 * pixel, small, halign=1)

    picture.save(args.out, window, args.width, height)
    size = Path(args.out).stat().st_size
    print(f"{PROGRAM}: {args.out} {args.width}x{height}, {size // 1024} kB, from {' and '.join(sources)}; "
          + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))


if __name__ == "__main__":
    main()
