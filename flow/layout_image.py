# Picture of the routed GDS: metals M3 to M7 in colour, the M8 and M9 mesh as
# outlines. M1 and M2 are left out, because their rails would cover the rest.
import sys

import klayout.db as db
import klayout.lay as lay

source, target = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# GDS layer numbers of the kit's metals
METALS = [("M3", 30, 0xfdae6b), ("M4", 40, 0x74c476),
          ("M5", 50, 0xe377c2), ("M6", 60, 0x6baed6), ("M7", 70, 0xd62728)]
MESH = [("M8", 80, 0xbdbdbd), ("M9", 90, 0x969696)]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = top.dbbox()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()


def add_layer(source_spec, colour, dither, name):
    properties = lay.LayerPropertiesNode()
    properties.source = source_spec
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.name = name
    view.insert_layer(view.end_layers(), properties)


for name, number, colour in METALS:
    add_layer("%d/0@%d" % (number, index + 1), colour, 0, name)
for name, number, colour in MESH:
    add_layer("%d/0@%d" % (number, index + 1), colour, 1, name)

# Only the top cell's own shapes, which are the routing and the grid; the
# cells below show as their outlines.
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_box(box)
view.save_image(target, width, int(width * box.height() / box.width()))
print("wrote %s (%.1f x %.1f um)" % (target, box.width(), box.height()))
