# -----------------------------------------------------------------------------
# added_picture.py  Picture of a level with the cells that the flow added
# -----------------------------------------------------------------------------
"""Draws a level from its final DEF and colours each cell by the kind that
the area breakdown gave it in its list of the final stage (cells_final.tsv):
repair buffers of the group bus in red, other repair buffers in orange, hold
buffers in blue, the clock tree in green, port buffers in magenta, spares in
black and the synthesized cells in light grey. Partitions and SRAMs are dark
blue. A placed cell that the list does not hold, or a list row that names no
placed cell, fails the picture, so that it never shows a stale list.

Usage: added_picture.py DEF CELLS_TSV OUT_PNG PIXELS LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, cells_tsv, out_png, pixels = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
lef_files = sys.argv[5:]

# ---------------------------------------------------------------- kinds

lines = [line for line in open(cells_tsv).read().splitlines() if not line.startswith("#")]
head = lines[0].split("\t")
for column in ("name", "group", "kind", "class"):
    if column not in head:
        sys.exit("FAIL  picture  %s has no column %s" % (cells_tsv, column))
kinds = {}
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != len(head):
        sys.exit("FAIL  picture  %s:%d: %d fields, the head has %d" % (cells_tsv, number, len(fields), len(head)))
    row = dict(zip(head, fields))
    kinds[row["name"]] = (row["group"], row["kind"], row["class"])


def shade(group, kind, net_class):
    if kind == "repair":
        return "group_bus" if net_class == "group_bus" else "repair"
    if kind in ("hold", "clock", "port", "spare"):
        return kind
    return "cell"


# ---------------------------------------------------------------- views

sizes = {}
blocks = set()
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
shades = ["cell", "macro", "spare", "port", "clock", "hold", "repair", "group_bus", "die"]
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(shades)}
counts = dict.fromkeys(shades, 0)
unlisted = []
seen = set()
for match in pattern.finditer(section):
    name, master, x, y, orient = match.groups()
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    if master in blocks:
        name_shade = "macro"
    else:
        plain = name.replace("\\", "")
        if plain not in kinds:
            unlisted.append(plain)
            continue
        seen.add(plain)
        name_shade = shade(*kinds[plain])
    counts[name_shade] += 1
    top.shapes(layers[name_shade]).insert(db.DBox(x, y, x + width, y + height))
top.shapes(layers["die"]).insert(die_box)

listed_cells = {name for name, (group, kind, net_class) in kinds.items() if group == "logic"}
missing = sorted(listed_cells - seen)
if unlisted or missing:
    sys.exit("FAIL  picture  %d placed cells not in %s (%s), %d listed cells not placed (%s)" % (
        len(unlisted), cells_tsv, " ".join(unlisted[:3]), len(missing), " ".join(missing[:3])))

# ---------------------------------------------------------------- image

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "level"
colors = {"cell": 0xd4d4d4, "macro": 0x5070b0, "spare": 0x000000, "port": 0xd000d0, "clock": 0x00a000,
          "hold": 0x2060ff, "repair": 0xff9000, "group_bus": 0xe00000, "die": 0x000000}
for name in shades:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layers[name]).layer, index + 1)
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die_box.enlarged(2.0, 2.0))
view.save_image(out_png, pixels, int(pixels * (die_box.height() + 4.0) / (die_box.width() + 4.0)))
print("picture: %s, %s" % (out_png, ", ".join("%s %d" % (name, counts[name]) for name in shades if name != "die")))
