import argparse
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--list", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def", dest="def_files", nargs="*", default=[])
parser.add_argument("--verilog", nargs="*", default=[])
parser.add_argument("--gds", nargs="*", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--used")
arguments = parser.parse_args()

faults = []

# the spares as the stage placed them
spares = {}
with open(arguments.list) as listing:
    next(listing)
    for line in listing:
        name, kind, group, master, x, y = line.split()
        if name in spares:
            faults.append(f"{name} listed twice")
        spares[name] = dict(kind=kind, group=group, master=master, x=float(x), y=float(y))
if not spares:
    sys.exit(f"FAULT {arguments.list} lists no spare")

# spares that a metal change took, from its scope report, which keep their master and place
used = set()
if arguments.used:
    with open(arguments.used) as scope:
        for line in scope:
            if not line.startswith("spare "):
                continue
            match = re.fullmatch(r"spare (\S+) (\S+) at (\S+) (\S+), .*", line.strip())
            if not match:
                sys.exit(f"FAULT {arguments.used}: can't read: {line.strip()}")
            name, master, x, y = match.groups()
            used.add(name)
            if name not in spares:
                faults.append(f"{arguments.used}: {name} is not in the list")
                continue
            if master != spares[name]["master"]:
                faults.append(f"{arguments.used}: {name} is {master}, listed as {spares[name]['master']}")
            if abs(float(x) - spares[name]["x"]) > 0.001 or abs(float(y) - spares[name]["y"]) > 0.001:
                faults.append(f"{arguments.used}: {name} at ({x}, {y}), placed at ({spares[name]['x']}, {spares[name]['y']})")
    print(f"{arguments.used}: {len(used)} spares used by the change")

# pin directions and outlines of the masters
directions = defaultdict(dict)
sizes = {}
for path in arguments.lef:
    master = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
            elif words[0] == "SIZE" and master and not pin:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND") and master and pin:
                directions[master].pop(pin, None)
                pin = None


def judge(source, name, master, pins):
    spare = spares[name]
    if master != spare["master"]:
        faults.append(f"{source}: {name} is {master}, listed as {spare['master']}")
        return
    low = f"spare_{spare['group']}_low"
    for pin, direction in directions[master].items():
        net = pins.get(pin)
        if name in used:
            if direction == "INPUT" and not net:
                faults.append(f"{source}: {name}/{pin} of a used spare on no net")
            continue
        if direction == "INPUT":
            wanted = "a clock net" if pin == "CLK" else low
            good = net and (net != low and arguments.clock in net if pin == "CLK" else net == low)
        elif spare["kind"] == "tie":
            wanted, good = low, net == low
        else:
            wanted, good = "no net", net is None
        if not good:
            faults.append(f"{source}: {name}/{pin} on {net or 'no net'}, not {wanted}")


def report(source, found):
    missing = sorted(set(spares) - found)
    for name in missing[:10]:
        faults.append(f"{source}: no {name}")
    by_kind = Counter(spares[name]["kind"] for name in found & set(spares))
    groups = len({spares[name]["group"] for name in found & set(spares)})
    print(f"{source}: {len(found & set(spares))} of {len(spares)} spares in {groups} groups"
          + (f" ({len(found & used)} used)" if used else "") + ", "
          + " ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))


for path in arguments.def_files:
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = set()
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        if name not in spares:
            if name.startswith("spare_"):
                faults.append(f"{path}: {name} is not in the list")
            continue
        found.add(name)
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        if not place or place.group(1) != "FIXED":
            faults.append(f"{path}: {name} is not fixed")
            continue
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        if abs(x - spares[name]["x"]) > 0.001 or abs(y - spares[name]["y"]) > 0.001:
            faults.append(f"{path}: {name} at ({x}, {y}), placed at ({spares[name]['x']}, {spares[name]['y']})")
        spares[name].setdefault("def_master", {})[path] = master
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    pins = defaultdict(dict)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
        net, body = match.groups()
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            if inst in spares:
                pins[inst][pin] = net
    for name in found:
        judge(path, name, spares[name]["def_master"][path], pins[name])
    report(path, found)

for path in arguments.verilog:
    text = open(path).read()
    found = set()
    for match in re.finditer(r"^\s*(\S+)\s+(spare_\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if name not in spares:
            faults.append(f"{path}: {name} is not in the list")
            continue
        found.add(name)
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", body) if net.strip()}
        judge(path, name, master, pins)
    report(path, found)

if arguments.gds:
    import klayout.db as db
for path in arguments.gds:
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(arguments.top)
    if top is None:
        faults.append(f"{path}: no cell {arguments.top}")
        continue
    found = set()
    for inst in top.each_inst():
        name = inst.property(1)
        if name is None:
            continue
        name = str(name)
        if name not in spares:
            if name.startswith("spare_"):
                faults.append(f"{path}: {name} is not in the list")
            continue
        found.add(name)
        master = inst.cell.name
        width, height = sizes.get(master, (0.0, 0.0))
        box = db.DBox(0, 0, width, height).transformed(inst.dcplx_trans)
        x, y = box.left, box.bottom
        if master != spares[name]["master"]:
            faults.append(f"{path}: {name} is {master}")
        if abs(x - spares[name]["x"]) > 0.001 or abs(y - spares[name]["y"]) > 0.001:
            faults.append(f"{path}: {name} at ({x:.3f}, {y:.3f}), placed at ({spares[name]['x']}, {spares[name]['y']})")
    report(path, found)

if not (arguments.def_files or arguments.verilog or arguments.gds):
    faults.append("nothing to read")
for fault in faults:
    print(f"FAULT {fault}")
print(f"spares {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
sys.exit(1 if faults else 0)
