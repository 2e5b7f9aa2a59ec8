import argparse
import os
import re
import sys
import xml.etree.ElementTree as tree
from collections import Counter, defaultdict

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--base", required=True)
parser.add_argument("--revision", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    with open(arguments.output, "w") as report:
        report.write(f"FAIL {message}\n")
    sys.exit(f"FAIL {message}")


# layer names from the kit's layer properties, and from its LEF/DEF layer map where those have none
technology = db.Technology()
try:
    technology.load(arguments.tech)
    properties_file = os.path.join(os.path.dirname(arguments.tech), technology.layer_properties_file)
    properties = tree.parse(properties_file).getroot()
except Exception as error:
    fail(f"can't read the layer names of {arguments.tech}: {error}")
names = {}
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(arguments.tech).read()):
    names[(int(layer), int(datatype))] = name
for node in properties.iter("properties"):
    source, name = node.findtext("source"), node.findtext("name")
    match = re.match(r"(\d+)/(\d+)@", source or "")
    if match and name:
        names[(int(match.group(1)), int(match.group(2)))] = re.sub(r"^\d+\s*/\s*\d+\s+", "", name.strip())
if not names:
    fail(f"{arguments.tech} names no layer")


def kind(key):
    word = names.get(key, "").split(".")[0].split(" ")[0]
    if re.fullmatch(r"M\d+", word):
        return "metal"
    if re.fullmatch(r"V\d+", word):
        return "via"
    return "base"


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"can't read {path}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{path} has no cell {arguments.top}")
    return layout, top


base, base_top = read(arguments.base)
revision, revision_top = read(arguments.revision)
if abs(base.dbu - revision.dbu) > 1e-12:
    fail(f"the database units differ ({base.dbu} and {revision.dbu} um)")


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


base_layers = layer_indexes(base)
revision_layers = layer_indexes(revision)
keys = sorted(set(base_layers) | set(revision_layers))


def cells_under(layout, top):
    return {layout.cell(index).name: layout.cell(index) for index in [top.cell_index(), *top.called_cells()]}


base_cells = cells_under(base, base_top)
revision_cells = cells_under(revision, revision_top)

# each cell's own shapes and its placements are compared by name, so a changed cell, or a placement
# added, removed or moved, marks every layer that the placed cell holds; the kit's cells and the slice
# are then compared once each and not at every placement
reasons = defaultdict(list)


def own_shapes(layout, cell, layers, key):
    if key not in layers:
        return db.Region(), []
    shapes = cell.shapes(layers[key])
    texts = sorted((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))
    return db.Region(shapes), texts


for name in sorted(set(base_cells) & set(revision_cells)):
    for key in keys:
        base_region, base_texts = own_shapes(base, base_cells[name], base_layers, key)
        revision_region, revision_texts = own_shapes(revision, revision_cells[name], revision_layers, key)
        difference = base_region ^ revision_region
        if not difference.is_empty():
            reasons[key].append(f"own shapes of {name}, {difference.area() * base.dbu * base.dbu:.3f} um2 apart")
        if base_texts != revision_texts:
            reasons[key].append(f"labels of {name}")

held = {}


def layers_held(layout, layers, name):
    if (id(layout), name) not in held:
        cell = layout.cell(name)
        held[(id(layout), name)] = {key for key, index in layers.items() if not cell.bbox(index).empty()}
    return held[(id(layout), name)]


def placements(layout, cell):
    found = Counter()
    for inst in cell.each_inst():
        array = (inst.na, inst.nb, str(inst.da), str(inst.db)) if inst.is_regular_array() else ()
        found[(layout.cell(inst.cell_index).name, str(inst.dcplx_trans), array)] += 1
    return found


for name in sorted(set(base_cells) & set(revision_cells)):
    base_placed = placements(base, base_cells[name])
    revision_placed = placements(revision, revision_cells[name])
    changes = Counter()
    for layout, layers, placed in ((base, base_layers, base_placed - revision_placed),
                                   (revision, revision_layers, revision_placed - base_placed)):
        for (child, _, _), count in placed.items():
            for key in layers_held(layout, layers, child):
                changes[key] += count
    for key, count in changes.items():
        reasons[key].append(f"{count} placements in {name} added or removed")

lines = [f"layers of {arguments.revision} against {arguments.base}, cell {arguments.top}",
         f"{'layer':<8} {'name':<18} {'kind':<6} result"]
changed = {"metal": [], "via": [], "base": []}
for key in keys:
    label = f"{key[0]}/{key[1]}"
    name = names.get(key, "unnamed")
    if reasons[key]:
        changed[kind(key)].append(f"{label} {name}")
        shown = "; ".join(reasons[key][:3]) + (f"; {len(reasons[key]) - 3} more" if len(reasons[key]) > 3 else "")
        lines.append(f"{label:<8} {name:<18} {kind(key):<6} differs: {shown}")
    else:
        lines.append(f"{label:<8} {name:<18} {kind(key):<6} same")
lines.append(f"metal layers that differ: {len(changed['metal'])}, via layers: {len(changed['via'])}, "
             f"base layers: {len(changed['base'])}")
if changed["base"]:
    lines.append(f"FAIL base layers differ: {', '.join(changed['base'])}")
elif changed["metal"] or changed["via"]:
    lines.append("PASS only metal and via layers differ")
else:
    lines.append("PASS no layer differs")
with open(arguments.output, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if changed["base"] else 0)
