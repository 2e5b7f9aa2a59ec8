import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--areas", required=True, help="the ladder check's report, which gives each bit's area")
parser.add_argument("--output", required=True)
parser.add_argument("--margin", type=float, default=0.4)
arguments = parser.parse_args()

areas = [tuple(map(float, found)) for found in
         re.findall(r"area \(([-\d.]+), ([-\d.]+)\) \(([-\d.]+), ([-\d.]+)\)", open(arguments.areas).read())]
if not areas:
    raise SystemExit(f"{arguments.areas} gives no ladder area")
box = db.DBox(min(a[0] for a in areas), min(a[1] for a in areas), max(a[2] for a in areas), max(a[3] for a in areas))
box = box.enlarged(arguments.margin, arguments.margin)

view = lay.LayoutView()
view.load_layout(arguments.gds, True)
view.clear_layers()
view.max_hier()

# metal from M1 to M7 and the cuts between them, each layer with its own colour, drawn lowest first
colours = {19: 0x808080, 20: 0x2f6fdf, 30: 0x2fbf4f, 40: 0xdf2f2f, 50: 0xdfaf2f, 60: 0x9f3fdf, 70: 0x2fcfcf}
cuts = {21: 0x202020, 25: 0x202020, 35: 0x202020, 45: 0x202020, 55: 0x202020, 65: 0x202020}
for number, colour in list(colours.items()) + list(cuts.items()):
    properties = lay.LayerProperties()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 5 if number in colours else 0
    properties.transparent = number in colours
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(box)
scale = 1600 / box.width()
view.save_image(arguments.output, 1600, int(box.height() * scale))
print(f"{arguments.output}: {len(areas)} ladders in ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})")
