# -----------------------------------------------------------------------------
# picture.py  Picture of the ECO's cells around the TAP
# -----------------------------------------------------------------------------
"""Draws the cells of a window of the top from two DEFs: those of the start
in grey, the TAP's registers in yellow, the start's cells that the ECO
removed in blue and the cells that it added in red.

Usage: picture.py START_DEF ECO_DEF OUT_PNG X0 Y0 X1 Y1 LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

start_def, eco_def, out_png = sys.argv[1:4]
window = [float(value) for value in sys.argv[4:8]]
lef_files = sys.argv[8:]

# ---------------------------------------------------------------- views

sizes = {}
for path in lef_files:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))


def components(path):
    cells = {}
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = float(match.group(1)) if match else 1000.0
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for match in pattern.finditer(section):
        name, master, x, y, orient = match.groups()
        cells[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    return cells


start = components(start_def)
eco = components(eco_def)

# ---------------------------------------------------------------- layout

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("window")
layers = {
    "cell": layout.layer(1, 0),
    "register": layout.layer(2, 0),
    "removed": layout.layer(3, 0),
    "added": layout.layer(4, 0),
    "frame": layout.layer(5, 0),
}


def box(entry):
    master, x, y, orient = entry
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


x0, y0, x1, y1 = window
frame = db.DBox(x0, y0, x1, y1)
for name, entry in eco.items():
    if name.startswith("FILLER_") or not box(entry).overlaps(frame):
        continue
    if name not in start:
        kind = "added"
    elif name.startswith("u_tap."):
        kind = "register"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(box(entry))
for name, entry in start.items():
    if name not in eco and not name.startswith("FILLER_") and box(entry).overlaps(frame):
        top.shapes(layers["removed"]).insert(box(entry))
top.shapes(layers["frame"]).insert(frame)

# ---------------------------------------------------------------- image

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "window"
colors = {"cell": 0xb0b0b0, "register": 0xe0b000, "removed": 0x2040ff, "added": 0xe02020, "frame": 0x000000}
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind == "frame" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(frame)
view.save_image(out_png, 1200, int(1200 * (y1 - y0) / (x1 - x0)))
print("picture: %s, %d cells added and %d removed in the window" % (
    out_png, len(top.shapes(layers["added"])), len(top.shapes(layers["removed"]))))
