import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

sizes = {}
for path in arguments.lef:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master and master not in sizes:
            sizes[master] = (float(words[1]), float(words[3]))

text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "logic", "macro", "spare", "group"], 1)}
top.shapes(layers["die"]).insert(db.DBox(*die))

# logic grey, macros dark, spares red with a frame around each group
groups = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    if master not in sizes or re.match(r"(TAPCELL|FILLER|DECAP)", master):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if name.startswith("spare_"):
        top.shapes(layers["spare"]).insert(box)
        group = name.split("_")[1]
        groups[group] = groups.get(group, db.DBox()) + box
    elif width > 5 and height > 5:
        top.shapes(layers["macro"]).insert(box)
    else:
        top.shapes(layers["logic"]).insert(box)
for box in groups.values():
    top.shapes(layers["group"]).insert(box.enlarged(1.2, 1.2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {"die": ("#000000", 1, False), "logic": ("#b0b0b0", 0, True), "macro": ("#505050", 0, True),
          "spare": ("#d00000", 0, True), "group": ("#d00000", 2, False)}
for name, (color, frame, filled) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    colour = int(color[1:], 16)
    properties.frame_color = colour
    properties.fill_color = colour
    properties.width = max(frame, 1)
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(*die).enlarged(2, 2))
height = round(arguments.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(arguments.output, arguments.width, height)
print(f"wrote {arguments.output}: {sum(1 for _ in top.shapes(layers['spare']).each())} spares in {len(groups)} groups")
