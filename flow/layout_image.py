# Picture of the routed GDS with the kit's layer colours, cells drawn as boxes
import os
import sys

import klayout.db as db
import klayout.lay as lay

source, target = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = top.dbbox()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(source, False)
view.load_layer_props(os.path.join(platform, "KLayout/asap7.lyp"))

# Wires and vias of the top cell only, so the picture shows the routing
view.max_hier_levels = 0
view.zoom_box(box)
view.save_image(target, width, int(width * box.height() / box.width()))
print("wrote %s (%.1f x %.1f um)" % (target, box.width(), box.height()))
