# GDS of the finished block: the DEF read through the kit's KLayout layer map, with the cells' GDS merged in
import glob
import os
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef/fakeram_256x128.lef"), os.path.join(platform, "lef/fakeram_256x64.lef")]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()

# Cell views
# The SRAMs have no GDS in the kit, so their abstract stays in place.
for path in sorted(glob.glob(os.path.join(platform, "gds/asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if missing:
    sys.exit("cells with no GDS: " + ", ".join(sorted(missing)[:10]))

top.write(target)
print("wrote %s with top cell %s" % (target, top.name))
