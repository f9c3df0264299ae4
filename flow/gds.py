#!/usr/bin/env python3
"""GDS of a routed DEF: python3 flow/gds.py DEF GDS"""
import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: python3 flow/gds.py DEF GDS")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1], sys.argv[2]
vts = ("R", "L", "SL")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lef_files += [os.path.join(platform, "lef", "fakeregfile_128x64.lef")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]
# the kit has no layout for the register files, so they stay empty cells
black_boxes = re.compile(r"^fakeregfile_128x64$")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the cells' own layouts replace their abstracts
library = db.Layout()
for path in cell_gds:
    library.read(path)
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if black_boxes.match(cell.name):
            cell.clear()
            continue
        if cell.name.lower().startswith("via") or "_via" in cell.name.lower():
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {missing[:5]}")

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(gds_file, writer)
print(f"gds: {gds_file} written, top cell {top.name}, {layout.cells()} cells")
