# ==============================================================================
# stream.py   GDS of a level from its final DEF
# ==============================================================================

# Run as: LEVEL=epm_lane BUILD_DIR=build/epm_lane klayout -zz -r flow/stream.py

import os
import sys

import pya

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
# Blocks come from BLOCK_DIR where it is given (release 1.3's top reads the
# recovered lane through build/release_1.3), else from the build folder
# above the level's own. Before BLOCK_DIR was read here, release 1.3's top
# took release 1.2's lane GDS, and sign-off's lvs and drc found the lane
# "not drawn as in its library" (run 51).
block_dir = os.environ.get("BLOCK_DIR") or os.path.dirname(build_dir.rstrip("/"))

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

tech_lef = os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(kit, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
sram_lefs = [os.path.join(kit, "lef", f"{name}.lef") for name in ("fakeram7_256x32", "fakeram_256x64")]
cell_gds = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "R", "SL")]

# A hardened lane comes with its own GDS, which holds its cells too.
blocks = []
if level == "batting_epm":
    blocks = [("epm_lane", os.path.join(block_dir, "epm_lane", "epm_lane.lef"),
               os.path.join(block_dir, "epm_lane", "final.gds"))]

# The SRAMs are black boxes in this kit, with no layout.
black_boxes = ("fakeram7_256x32", "fakeram_256x64")

# ------------------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------------------

# The platform's technology file names its LEF relative to the DEF's folder,
# so every LEF is given here by its full path.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + sram_lefs + [lef for _, lef, _ in blocks]
options.lefdef_config.read_lef_with_def = False

# Wires are read as joined paths. Read segment by segment, a zero-extension
# stub of a few nanometres that the router leaves is merged away, and the
# GDS then lacks a wire of the database.
options.lefdef_config.joined_paths = True

layout = pya.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top = layout.cell(level)
if top is None:
    sys.exit(f"stream.py: no cell {level} in the DEF")

# Cells from LEF hold only pins and outlines, so they are emptied and filled
# again from the kit's GDS. Via cells keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

for gds in cell_gds:
    layout.read(gds)

# A block is read under its own name once its empty stand-in is renamed, and
# cells that it shares with the top keep the kit's copy.
for name, _, gds in blocks:
    stand_in = layout.cell(name)
    stand_in.name = name + "_stand_in"
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(gds, block_options)
    block = layout.cell(name)
    if block is None or block.is_empty():
        sys.exit(f"stream.py: {gds} holds no cell {name}")
    for instance in list(top.each_inst()):
        if instance.cell_index == stand_in.cell_index():
            instance.cell_index = block.cell_index()
    layout.delete_cell(stand_in.cell_index())
    print(f"Block {name} from {os.path.realpath(gds)}")

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------

errors = 0
used = set(top.called_cells())
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in black_boxes:
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

if errors:
    sys.exit(f"stream.py: {errors} cells without layout")

writer = pya.SaveLayoutOptions()
writer.write_timestamps = False
layout.write(os.path.join(build_dir, "final.gds"), writer)
print(f"Wrote {os.path.join(build_dir, 'final.gds')}: {len(used)} cells under {level}")
