# Picture of the routed block: SRAMs, cells by RTL unit, pin sides and the M8/M9 mesh
import argparse
import glob
import os
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--mark", help="file of cell names to draw as ECO cells, one a line")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
args = parser.parse_args()

UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
                0xe377c2, 0xbcbd22, 0x17becf, 0x393b79, 0xe7ba52, 0x637939]
NEUTRAL = 0xb4b4b4
MACRO = 0x5a5a5a
MESH = {"M8": 0x202020, "M9": 0x6a3d9a}
MARKED = 0xe41a1c
INTERFACES = {"req": "work requests", "pay": "payload", "egr": "egress", "apb": "APB",
              "clk": "clocks", "pclk": "clocks", "rst": "resets", "presetn": "resets",
              "scan": "scan", "test": "scan"}
SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP")

# Units with fewer cells than this go to the neutral colour, because they
# would not show at this scale.
SMALL_UNIT = 50

# Cell sizes
sizes = {}
for path in glob.glob(os.path.join(args.lef_dir, "*.lef")):
    with open(path) as lef:
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M | re.S):
            sizes[name] = (float(width), float(height))

# DEF sections
with open(args.def_file) as source:
    text = source.read()


def section(keyword):
    start = re.search(r"^%s \d+ ;" % keyword, text, re.M)
    end = text.index("\nEND %s" % keyword, start.end())
    return text[start.end():end]


dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = db.DBox(*[int(v) / dbu for v in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()])
components = section("COMPONENTS")
pins = section("PINS")
special_nets = section("SPECIALNETS")
del text


# A unit is the first hierarchy level of an RTL instance, and a generate
# lane below it counts as a unit of its own. Names made by the tools
# (clkbuf_*, load_slew*, hold*) are left without a unit.
def unit_of(name):
    levels = name.replace("\\", "").split(".")
    if len(levels) < 2 or not re.match(r"[ug]_", levels[0]):
        return None
    if len(levels) > 2 and re.match(r"g_\w+\[\d+\]$", levels[1]):
        return levels[0] + "." + levels[1]
    return levels[0]


def sram_label(name):
    levels = [level for level in name.split(".") if level != "u_macro"]
    return re.sub(r"^u_|_sram$", "", levels[-1])


# Placed instances
marked_names = set()
if args.mark:
    with open(args.mark) as names:
        marked_names = {line.strip() for line in names if line.strip()}
marked = []
cells = defaultdict(list)
macros = []
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    if master.startswith(SKIPPED_MASTERS) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
    if master.startswith("fakeram"):
        macros.append((sram_label(name), master, box))
    else:
        cells[unit_of(name)].append(box)
    if name in marked_names:
        marked.append(box)

for unit in [unit for unit in cells if unit and len(cells[unit]) < SMALL_UNIT]:
    cells[None] += cells.pop(unit)

# Signal pins, each put on its nearest die edge
pin_sides = defaultdict(list)
for block in pins.split("\n    - ")[1:]:
    if "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block:
        continue
    name = block.split()[0]
    x, y = [int(v) / dbu for v in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block).groups()]
    distances = {"north": die.top - y, "south": y - die.bottom, "west": x - die.left, "east": die.right - x}
    pin_sides[min(distances, key=distances.get)].append((name, x, y))

# M8 and M9 straps
straps = defaultdict(list)
for layer, width, x1, y1, x2, y2 in re.findall(
        r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", special_nets):
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    half = int(width) / dbu / 2
    box = db.DBox(int(x1) / dbu, int(y1) / dbu, int(x2) / dbu, int(y2) / dbu)
    straps[layer].append(box.enlarged(half, half) if box.width() == 0 else box.enlarged(0, half))

# Drawing
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("block")
layers = []


def new_layer(colour, dither, frame=None, width=1):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, colour, frame if frame is not None else colour, dither, width))
    return top.shapes(index)


def label(string, x, y, height, centred=False, rotation=0):
    text = db.DText(string, db.DTrans(rotation, False, db.DVector(x, y)))
    text.size = height
    text.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    words.insert(text)


# Standard cells
units = sorted(unit for unit in cells if unit)
unit_shapes = {None: new_layer(NEUTRAL, 0)}
for number, unit in enumerate(units):
    unit_shapes[unit] = new_layer(UNIT_COLOURS[number % len(UNIT_COLOURS)], 0)
for unit, boxes in cells.items():
    for box in boxes:
        unit_shapes[unit].insert(box)

# Die and SRAMs
new_layer(0xffffff, 1, 0x000000).insert(die)
macro_shapes = new_layer(0xe8e8e8, 0, MACRO, 2)
for _, _, box in macros:
    macro_shapes.insert(box)

# Power mesh
mesh_shapes = {}
for layer in ("M8", "M9"):
    mesh_shapes[layer] = new_layer(MESH[layer], 1)
    for box in straps[layer]:
        mesh_shapes[layer].insert(box)

# SRAM name plates over the mesh. They are white because a plate in the
# macro grey was drawn at the depth of the macros and left the mesh showing.
name_plates = new_layer(0xffffff, 0, MACRO)
for _, _, box in macros:
    name_plates.insert(db.DBox(box.left + 1, box.top - 9.6, box.right - 1, box.top - 1.8))

# The view marks every text origin with a dot in the frame colour, so the
# frame is white like the ground under the texts.
pin_shapes = new_layer(0x000000, 0)
words = new_layer(0x000000, 0, 0xffffff)

# SRAM names
text_height = 3.6
for short_name, master, box in macros:
    label(short_name, box.center().x, box.top - 4, 0.8 * text_height, True)
    label(master.split("_")[-1], box.center().x, box.top - 7.5, 0.6 * text_height, True)

# ECO cells, each with a ring that shows at the picture's scale
if args.mark:
    if len(marked) != len(marked_names):
        raise SystemExit("%d of %d marked cells found in %s" % (len(marked), len(marked_names), args.def_file))
    marked_shapes = new_layer(MARKED, 0, MARKED, 2)
    for box in marked:
        marked_shapes.insert(box.enlarged(1.2, 1.2))

# Pins and side labels
mark_length = 2.4
mark_width = 0.24
offset = mark_length + 0.6 * text_height + 0.8
for side, members in pin_sides.items():
    for _, x, y in members:
        if side in ("north", "south"):
            edge = die.top if side == "north" else die.bottom - mark_length
            pin_shapes.insert(db.DBox(x - mark_width / 2, edge, x + mark_width / 2, edge + mark_length))
        else:
            edge = die.right if side == "east" else die.left - mark_length
            pin_shapes.insert(db.DBox(edge, y - mark_width / 2, edge + mark_length, y + mark_width / 2))
    kinds = Counter(INTERFACES.get(re.split(r"[_\[]", name)[0], "other") for name, _, _ in members)
    string = "%s: %s (%d pins)" % (side, ", ".join(kind for kind, _ in kinds.most_common()), len(members))
    if side == "north":
        label(string, die.center().x, die.top + offset, text_height, True)
    elif side == "south":
        label(string, die.center().x, die.bottom - offset, text_height, True)
    elif side == "west":
        label(string, die.left - offset, die.center().y, text_height, True, 1)
    else:
        label(string, die.right + offset, die.center().y, text_height, True, 3)

# Legend, units in the first two columns and the rest in the third
legend_height = 0.75 * text_height
legend_pitch = 1.5 * text_height
half = (len(units) + 1) // 2
columns = [[(unit_shapes[unit], "%s (%d)" % (unit, len(cells[unit]))) for unit in part]
           for part in (units[:half], units[half:])]
columns.append([
    (unit_shapes[None], "clock tree, repair, small units (%d)" % len(cells[None])),
    (macro_shapes, "SRAM macro (%d)" % len(macros)),
    (mesh_shapes["M8"], "M8 horizontal power strap (%d)" % len(straps["M8"])),
    (mesh_shapes["M9"], "M9 vertical power strap (%d)" % len(straps["M9"])),
    (pin_shapes, "signal pin (%d)" % sum(len(members) for members in pin_sides.values()))])
if args.mark:
    columns[-1].append((marked_shapes, "ECO cell (%d)" % len(marked)))
rows = max(len(column) for column in columns)
x = die.left - offset
legend_top = die.bottom - offset - text_height
for column in columns:
    for row, (shapes, string) in enumerate(column):
        y = legend_top - (row + 0.5) * legend_pitch
        if shapes is pin_shapes:
            shapes.insert(db.DBox(x + 1.4, y - 1.4, x + 1.4 + mark_width, y + 1.4))
        elif shapes in mesh_shapes.values():
            shapes.insert(db.DBox(x, y - 0.8, x + 3.2, y + 0.8))
        else:
            shapes.insert(db.DBox(x, y - 1.4, x + 3.2, y + 1.4))
        label(string, x + 4.5, y, legend_height)

    # Font 2 advances about 0.8 of the text size per character.
    x += 4.5 + 0.8 * legend_height * max(len(string) for _, string in column) + 5

frame_box = db.DBox(die.left - offset - text_height, legend_top - rows * legend_pitch - 2,
                    max(die.right + offset + text_height, x), die.top + offset + text_height)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
for index, colour, frame, dither, width in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(index).layer
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

height = int(round(args.width * frame_box.height() / frame_box.width()))
view.save_image_with_options(args.png_file, args.width, height, 0, 1, 0, frame_box, False)
print("%s: %d x %d px, %d cells in %d units, %d SRAMs, %d pins, %d straps" % (
    args.png_file, args.width, height, sum(len(boxes) for boxes in cells.values()), len(units),
    len(macros), sum(len(members) for members in pin_sides.values()),
    sum(len(boxes) for boxes in straps.values())))
