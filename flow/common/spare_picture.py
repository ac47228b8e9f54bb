# -----------------------------------------------------------------------------
# spare_picture.py  Picture of a level with its spare clusters marked
# -----------------------------------------------------------------------------
"""Draws a level from its DEF: standard cells in grey, macros and partitions
in blue, registers in dark grey and each spare cluster in red, inside a red
frame wider than the cluster, so that clusters show at a whole-level scale.

Usage: spare_picture.py DEF OUT_PNG PIXELS LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, out_png, pixels = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_files = sys.argv[4:]

# ---------------------------------------------------------------- views

sizes = {}
blocks = set()
sequential = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
for path in lef_files:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["CLASS"] and macro and words[1] == "BLOCK":
            blocks.add(macro)
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(
    r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text).group(1).replace("(", " ").replace(")", " ").split()]
die_box = db.DBox(min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

# ---------------------------------------------------------------- layout

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("level")
kinds = ["cell", "register", "macro", "spare", "cluster", "die"]
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(kinds)}
clusters = {}
for match in pattern.finditer(section):
    name, master, x, y, orient = match.groups()
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    box = db.DBox(x, y, x + width, y + height)
    spare = re.match(r"spare_(\d+)_", name.replace("\\", ""))
    if spare:
        kind = "spare"
        clusters[spare.group(1)] = clusters.get(spare.group(1), db.DBox()) + box
    elif master in blocks:
        kind = "macro"
    elif sequential.match(master):
        kind = "register"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(box)

# Each cluster's frame is 8 um wider than the cluster on every side.
for box in clusters.values():
    top.shapes(layers["cluster"]).insert(box.enlarged(8.0, 8.0))
top.shapes(layers["die"]).insert(die_box)

# ---------------------------------------------------------------- image

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "level"
colors = {"cell": 0xc8c8c8, "register": 0x707070, "macro": 0x80b0ff, "spare": 0xe00000,
          "cluster": 0xe00000, "die": 0x000000}
for kind in kinds:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layers[kind]).layer, index + 1)
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind in ("cluster", "die") else 0
    properties.width = 3 if kind == "cluster" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die_box.enlarged(2.0, 2.0))
view.save_image(out_png, pixels, int(pixels * (die_box.height() + 4.0) / (die_box.width() + 4.0)))
print("picture: %s, %d spare clusters marked" % (out_png, len(clusters)))
