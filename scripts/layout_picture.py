# ==============================================================================
# layout_picture.py   Small PNG of a level's GDS for the README
# ==============================================================================
#
# klayout -zz -r scripts/layout_picture.py -rd gds=build/batting_epm/final.gds \
#         -rd out=runs/batting_epm.png -rd width=900

import pya

gds = globals().get("gds")
out = globals().get("out")
width = int(globals().get("width") or 900)
if not gds or not out:
    raise SystemExit("layout_picture: give -rd gds=FILE -rd out=FILE")

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The M8 and M9 straps hide the block, so layers from M8 up are left out.
for properties in view.each_layer():
    properties.visible = properties.source_layer < 80

# The picture takes the top cell's aspect, since the view's own box is
# that of its default window.
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = max(200, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"layout_picture: {out} {width}x{height} from {gds}")
