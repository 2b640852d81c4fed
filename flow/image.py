# Picture of a placed DEF: SRAMs, and standard cells coloured by top-level unit
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0x637939, 0x8c6d31, 0x843c39]

source, target = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
sizes = {}
for path in glob.glob(os.path.join(lef_dir, "*.lef")):
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                          open(path).read(), re.M | re.S):
        sizes[name] = (float(width), float(height))

text = open(source).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
outline = layout.layer(1, 0)
top.shapes(outline).insert(db.DBox(*die))
macros = layout.layer(2, 0)
units = {}
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.M):
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    x, y = int(x) / dbu, int(y) / dbu
    if master.startswith("fakeram"):
        top.shapes(macros).insert(db.DBox(x, y, x + width, y + height))
        continue
    unit = name.split(".")[0] if "." in name else "top"
    unit = re.sub(r"\\?\[.*", "", unit)
    if unit not in units:
        units[unit] = layout.layer(10 + len(units), 0)
    top.shapes(units[unit]).insert(db.DBox(x, y, x + width, y + height))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer, colour, dither, name):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.name = name
    view.insert_layer(view.end_layers(), properties)


add_layer(outline, 0x000000, 1, "die")
add_layer(macros, 0x404040, 0, "SRAM")
for number, (unit, layer) in enumerate(sorted(units.items())):
    add_layer(layer, COLOURS[number % len(COLOURS)], 0, unit)
view.max_hier()
view.zoom_fit()
view.save_image(target, 800, int(800 * (die[3] - die[1]) / (die[2] - die[0])))
print("units: " + ", ".join(sorted(units)))
