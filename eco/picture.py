#!/usr/bin/env python3
"""Picture of a change's cells on the layout: python3 eco/picture.py DEF PNG (with klayout's module)."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: python3 eco/picture.py DEF PNG")
def_file, png_file = sys.argv[1:]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs.append(os.path.join(platform, "fakeregfile_128x64.lef"))

sizes = {}
for path in lefs:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hexham_hae")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "cell", "change", "spare"])}
dbu = 1000
inside = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        dbu = int(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(n) for n in re.findall(r"-?\d+", line)]
        top.shapes(layers["die"]).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]) * (1000 // dbu))
    elif line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(x) * 1000 // dbu, int(y) * 1000 // dbu
        box = db.Box(x, y, x + round(width * 1000), y + round(height * 1000))
        if master.startswith("fakeregfile"):
            kind = "macro"
        elif name.startswith("eco1_"):
            kind = "change"
        elif name.startswith("spare_"):
            kind = "spare"
        else:
            kind = "cell"
        if kind in ("change", "spare"):
            # small cells are drawn as marks of 1.5 um so that they show at the picture's scale
            centre = box.center()
            box = db.Box(centre.x - 750, centre.y - 750, centre.x + 750, centre.y + 750)
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, True)
view.max_hier()
colours = {"die": 0x000000, "macro": 0x909090, "cell": 0xd8d8d8, "change": 0xd00000, "spare": 0x0040d0}
names = {layout.get_info(layer).layer: name for name, layer in layers.items()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    name = names[properties.source_layer]
    properties.fill_color = properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
view.save_image(png_file, 800, 640)
print(f"picture: {png_file}")
