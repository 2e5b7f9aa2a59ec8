import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--scope", required=True)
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

# changed nets and used spares as the stage reported them
changed = set()
used = {}
section = None
for line in open(arguments.scope):
    words = line.split()
    if line.startswith("nets rerouted"):
        section = "nets"
    elif line.startswith("  ") and section == "nets":
        changed.add(words[0])
    else:
        section = None
    if words and words[0] == "spare":
        used[words[1]] = words[2]
if not changed:
    raise SystemExit(f"{arguments.scope} names no rerouted net")

text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
nets = text[text.index("\nNETS"):text.index("END NETS")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
kinds = ["die", "logic", "block", "spare", "wire", "used", "mark"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(kinds, 1)}
top.shapes(layers["die"]).insert(db.DBox(*die))

# cells and blocks dimmed, spares of the pool a little warmer, used spares red with a ring and their group's count
placed = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    if master not in sizes or re.match(r"(TAPCELL|FILLER|DECAP)", master):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if name in used:
        placed[name] = box
        top.shapes(layers["used"]).insert(box)
        top.shapes(layers["mark"]).insert(box.enlarged(2.5, 2.5))
    elif name.startswith("spare_"):
        top.shapes(layers["spare"]).insert(box)
    elif width > 5 and height > 5:
        top.shapes(layers["block"]).insert(box)
    else:
        top.shapes(layers["logic"]).insert(box)
missing = set(used) - set(placed)
if missing:
    raise SystemExit(f"{arguments.def_file} has no used spare {' '.join(sorted(missing))}")

# one label for spares that sit side by side, which would otherwise print over each other
clusters = []
for name, box in sorted(placed.items(), key=lambda item: (item[1].left, item[1].bottom)):
    for cluster in clusters:
        if cluster[0].enlarged(3, 3).overlaps(box):
            cluster[0] += box
            cluster[1].append(name.split("_")[1])
            break
    else:
        clusters.append([box, [name.split("_")[1]]])
middle = sum(box.center().x for box, labels in clusters) / len(clusters)
for box, labels in clusters:
    groups = sorted(set(labels))
    text = ", ".join(f"{group}: {labels.count(group)}" for group in groups)
    if box.center().x < middle:
        label = db.DText(text, db.DTrans(box.left - 4.5, box.center().y))
        label.halign = db.HAlign.HAlignRight
    else:
        label = db.DText(text, db.DTrans(box.right + 4.5, box.center().y))
    top.shapes(layers["mark"]).insert(label)

# wires of the changed nets, drawn wider than they are so that they show at this scale
drawn = set()
half = 0.35
for statement in re.split(r"\n\s*- ", nets)[1:]:
    name = re.sub(r"\\(.)", r"\1", statement.split()[0])
    if name not in changed or "+ ROUTED" not in statement:
        continue
    drawn.add(name)
    routing = statement[statement.index("+ ROUTED") + len("+ ROUTED"):]
    routing = re.split(r"\s\+\s", routing)[0]
    for segment in re.split(r"\bNEW\b", routing):
        points = []
        last = None
        for match in re.finditer(r"RECT \( [^)]*\)|\( (\S+) (\S+)(?: \S+)? \)", segment):
            if match.group(0).startswith("RECT"):
                continue
            x = last[0] if match.group(1) == "*" else int(match.group(1)) / units
            y = last[1] if match.group(2) == "*" else int(match.group(2)) / units
            last = (x, y)
            points.append(last)
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            box = db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(half, half)
            top.shapes(layers["wire"]).insert(box)
        if len(points) == 1:
            x, y = points[0]
            top.shapes(layers["wire"]).insert(db.DBox(x, y, x, y).enlarged(half, half))
missing = changed - drawn
if missing:
    raise SystemExit(f"{arguments.def_file} has no routing for {' '.join(sorted(missing))}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#a00000")
view.set_config("default-text-size", "3")
view.set_config("text-font", "0")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {"die": ("#000000", 1, False), "logic": ("#e4e4e4", 0, True), "block": ("#d4d4d4", 1, True),
          "spare": ("#f0d0d0", 0, True), "wire": ("#0050e0", 0, True), "used": ("#d00000", 0, True),
          "mark": ("#d00000", 2, False)}
for name in kinds:
    color, frame, filled = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kinds.index(name) + 1}/0@{index + 1}"
    colour = int(color[1:], 16)
    properties.frame_color = colour
    properties.fill_color = colour
    properties.width = max(frame, 1)
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(*die).enlarged(2, 2))
height = round(arguments.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(arguments.output, arguments.width, height)
print(f"wrote {arguments.output}: {len(drawn)} changed nets, {len(placed)} used spares")
