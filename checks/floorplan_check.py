#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets of the specification."""

import argparse
import math
import re
import sys

SLICE_ROW_HEIGHT = 0.27
SLICE_M4_PITCH = 0.27 * 8
SLICE_SITE = 0.054
SLICE_M5_PITCH = 0.432
SLICE_UTILIZATION = 0.56
SLICE_UTILIZATION_TOLERANCE = 0.01
SLICE_MACROS = 4
SLICE_MACRO_CHANNEL = 11.0
SLICE_PORT_LAYER = "M4"
SLICE_CLOCK_LAYER = "M5"
SLICE_CLOCK_FROM_CENTRE = 1.0
SLICE_PORT_REACH = 0.80
SLICE_TOP_LAYER = "M5"

TOP_ASPECT = 1.5
TOP_ASPECT_TOLERANCE = 0.03
TOP_CHANNEL = 10.0
TOP_TOP_LAYER = "M7"
TOP_SLICE_ORIENTATION = {"u_slice0": "N", "u_slice1": "FN", "u_slice2": "FS", "u_slice3": "S"}
TOP_PIN_SIDES = [
    (r"ras_", "west"),
    (r"shd_", "east"),
    (r"(mem_|axi_|clk$|rst_n$|scan_|test_mode$)", "south"),
]

SCAN_CHAINS = 4
SCAN_FLOP = re.compile(r"^SDF")
CHAIN_BUFFER = re.compile(r"^(BUF|HB|INV)")

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def tokens(path):
    with open(path) as handle:
        for line in handle:
            for token in re.findall(r"\(|\)|;|[^\s();]+", line):
                yield token


def read_lef(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for token_line in open(path):
            words = token_line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = []
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer:
                pins[macro][pin].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                    layer = None
                elif words[1] == macro:
                    macro = None
    return sizes, pins


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "layers_used": set()}
    stream = list(tokens(path))
    index = 0
    units = 1000.0
    section = None
    while index < len(stream):
        token = stream[index]
        if token == "UNITS":
            units = float(stream[index + 3])
            index += 4
            continue
        if token == "DIEAREA":
            values = [float(value) for value in stream[index + 1:index + 9] if value not in "()"]
            design["die"] = [value / units for value in values]
            index += 9
            continue
        if token == "ROW" and section is None:
            design["rows"].append((float(stream[index + 3]) / units, float(stream[index + 4]) / units))
        if token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and stream[index + 2] == ";":
            section = token
            index += 3
            continue
        if token == "END" and stream[index + 1] == section:
            section = None
            index += 2
            continue
        if section and token == "-":
            end = stream.index(";", index)
            entry = stream[index + 1:end]
            if section == "COMPONENTS":
                record = {"master": entry[1], "status": None}
                for position, word in enumerate(entry):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        record["status"] = word
                        record["x"] = float(entry[position + 2]) / units
                        record["y"] = float(entry[position + 3]) / units
                        record["orient"] = entry[position + 5]
                design["components"][entry[0]] = record
            elif section == "PINS":
                record = {"layer": None}
                for position, word in enumerate(entry):
                    if word == "LAYER":
                        record["layer"] = entry[position + 1]
                        record["rect"] = [float(entry[position + offset]) / units for offset in (3, 4, 7, 8)]
                    if word in ("PLACED", "FIXED"):
                        record["x"] = float(entry[position + 2]) / units
                        record["y"] = float(entry[position + 3]) / units
                        record["orient"] = entry[position + 5]
                design["pins"][entry[0]] = record
            elif section == "NETS":
                connections = []
                position = 1
                while position < len(entry) and entry[position] == "(":
                    connections.append((entry[position + 1], entry[position + 2]))
                    position += 4
                design["nets"][entry[0]] = connections
                for word in entry[position:]:
                    if word in LAYER_ORDER:
                        design["layers_used"].add(word)
            index = end + 1
            continue
        index += 1
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip().strip("{}")
    return settings


def near_multiple(value, step, offset=0.0, tolerance=0.0015):
    remainder = (value - offset) / step
    return abs(remainder - round(remainder)) * step <= tolerance


def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge_side(component, pins):
    """The side of the placed macro on which its signal pins lie (the LEF puts them on the west edge)."""
    return {"N": "west", "FS": "west", "FN": "east", "S": "east"}.get(component["orient"], "turned")


def side_of_pin(pin, die):
    x = pin["x"]
    y = pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def trace_chains(design, faults, chains, first_input):
    sinks = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            sinks.setdefault(net, []).append((instance, pin))
            if pin in ("Y", "QN", "Q"):
                drivers[(instance, pin)] = net
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
    components = design["components"]
    flops = {name for name, record in components.items() if SCAN_FLOP.match(record["master"])}
    seen = set()
    lengths = []
    port_sinks = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_sinks.setdefault(net, []).append(pin)

    def reach(net):
        """Scan inputs and ports that a net reaches through buffers alone."""
        found_inputs = []
        found_ports = []
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            found_ports.extend(port_sinks.get(current, []))
            for instance, pin in sinks.get(current, []):
                if pin == "SI" and instance in flops:
                    found_inputs.append(instance)
                elif pin == "A" and CHAIN_BUFFER.match(components[instance]["master"]):
                    queue.append(drivers.get((instance, "Y")))
        return found_inputs, found_ports

    for chain in range(chains):
        port = f"scan_in[{first_input + chain}]"
        last = f"scan_out[{first_input + chain}]"
        net = port_net.get(port)
        length = 0
        reached = False
        for _ in range(100000):
            if net is None:
                break
            inputs, ports = reach(net)
            if last in ports:
                reached = True
                break
            following = None
            for instance in inputs:
                if instance in seen:
                    faults.append(f"chain {chain}: {instance} lies on two chains")
                    continue
                seen.add(instance)
                length += 1
                following = drivers.get((instance, "QN")) or drivers.get((instance, "Q"))
                break
            net = following
        if not reached:
            faults.append(f"chain {chain}: {port} does not reach {last}")
        lengths.append(length)
    return flops, seen, lengths


def check_slice(design, sizes, settings, faults, report):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.append(f"outline {width:.3f} x {height:.3f} um")
    if not near_multiple(height, SLICE_M4_PITCH, SLICE_ROW_HEIGHT * 4):
        faults.append(f"outline: height {height:.3f} is not 0.27 um x (8k + 4)")
    if not near_multiple(width, SLICE_M5_PITCH, SLICE_M5_PITCH / 2):
        faults.append(f"outline: width {width:.3f} is not 0.432 um x j + 0.216")

    rows = design["rows"]
    core_low = min(y for _, y in rows)
    core_high = max(y for _, y in rows) + SLICE_ROW_HEIGHT
    core_area = width * (core_high - core_low)
    cells = 0.0
    macros = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            faults.append(f"cells: no size for {master}")
            continue
        if master.startswith("fakeregfile"):
            macros.append((name, component))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells += sizes[master][0] * sizes[master][1]
    macro_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for _, component in macros)
    utilization = (cells + macro_area) / core_area
    report.append(f"utilization {100 * utilization:.1f}% ({cells:.1f} um2 cells, {macro_area:.1f} um2 macros)")
    if float(settings.get("utilization", "0")) != SLICE_UTILIZATION:
        faults.append(f"settings: utilization {settings.get('utilization')} is not {SLICE_UTILIZATION}")
    if abs(utilization - SLICE_UTILIZATION) > SLICE_UTILIZATION_TOLERANCE and design.get("stage") == "floorplan":
        faults.append(f"utilization: {100 * utilization:.1f}% is not {100 * SLICE_UTILIZATION:.0f}%")
    if utilization < SLICE_UTILIZATION - SLICE_UTILIZATION_TOLERANCE:
        faults.append(f"utilization: {100 * utilization:.1f}% lies below {100 * SLICE_UTILIZATION:.0f}%")

    if len(macros) != SLICE_MACROS:
        faults.append(f"macros: {len(macros)} found, {SLICE_MACROS} expected")
    boxes = {name: placed_box(component, sizes) for name, component in macros}
    for name, component in macros:
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"macros: {name} is not fixed")
        box = boxes[name]
        if box[3] - box[1] < box[2] - box[0]:
            faults.append(f"macros: {name} does not stand upright")
            continue
        side = pin_edge_side(component, sizes)
        if side not in ("west", "east"):
            faults.append(f"macros: {name} is turned, its pins would be off their layer's direction")
            continue
        edge = box[2] if side == "east" else box[0]
        facing = die[2] if side == "east" else die[0]
        facing_macro = None
        for other, other_box in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if side == "east" and edge <= other_box[0] < facing:
                facing = other_box[0]
                facing_macro = other
            if side == "west" and facing < other_box[2] <= edge:
                facing = other_box[2]
                facing_macro = other
        if facing_macro:
            other_side = pin_edge_side(dict(macros)[facing_macro], sizes)
            if other_side == ("west" if side == "east" else "east"):
                faults.append(f"macros: the pin edges of {name} and {facing_macro} face each other")
        channel = abs(facing - edge)
        report.append(f"macro {name} {component['orient']} pins {side}, channel {channel:.2f} um")
        if channel < SLICE_MACRO_CHANNEL:
            faults.append(f"macros: {name} faces a channel of {channel:.2f} um, under {SLICE_MACRO_CHANNEL} um")
        halo = float(settings.get("macro_halo", "0"))
        if design["stage"] != "legal":
            continue
        for other, component_other in design["components"].items():
            if component_other["status"] is None or component_other["master"].startswith(("fakeregfile", "TAPCELL")):
                continue
            x = component_other["x"]
            y = component_other["y"]
            if box[0] - halo + 0.001 < x < box[2] + halo - 0.001 and box[1] - halo + 0.001 < y < box[3] + halo - 0.001:
                faults.append(f"keep-out: {other} lies inside the halo of {name}")
                break

    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or "x" not in pin:
            continue
        side = side_of_pin(pin, die)
        if name == settings.get("clock_port", "clk"):
            if pin["layer"] != SLICE_CLOCK_LAYER:
                faults.append(f"pins: {name} is on {pin['layer']}, not {SLICE_CLOCK_LAYER}")
            distance = math.hypot(pin["x"] - width / 2, pin["y"] - height / 2)
            if distance > SLICE_CLOCK_FROM_CENTRE:
                faults.append(f"pins: {name} lies {distance:.2f} um from the centre")
            continue
        if side != "east":
            faults.append(f"pins: {name} is on the {side} edge, not the east edge")
        if pin["y"] > SLICE_PORT_REACH * height:
            faults.append(f"pins: {name} lies in the north fifth of the east edge")
        if pin["layer"] != SLICE_PORT_LAYER:
            faults.append(f"pins: {name} is on {pin['layer']}, not {SLICE_PORT_LAYER}")

    check_layers(design, settings, SLICE_TOP_LAYER, faults)
    check_chains(design, faults, report, 0)


def check_top(design, sizes, settings, faults, report):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    report.append(f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")
    if abs(aspect - TOP_ASPECT) > TOP_ASPECT_TOLERANCE:
        faults.append(f"outline: aspect {aspect:.3f} is not {TOP_ASPECT}")

    slices = {name: component for name, component in design["components"].items() if component["master"] == "zcull_slice"}
    if sorted(slices) != sorted(TOP_SLICE_ORIENTATION):
        faults.append(f"slices: found {sorted(slices)}")
    for name, orient in TOP_SLICE_ORIENTATION.items():
        if name in slices and slices[name]["orient"] != orient:
            faults.append(f"slices: {name} is placed {slices[name]['orient']}, not {orient}")
    boxes = {name: placed_box(component, sizes) for name, component in slices.items()}
    for upper, lower in (("u_slice0", "u_slice2"), ("u_slice1", "u_slice3")):
        if upper in boxes and lower in boxes:
            channel = boxes[upper][1] - boxes[lower][3]
            report.append(f"channel {upper} to {lower}: {channel:.3f} um")
            if not 0.0 <= channel <= TOP_CHANNEL:
                faults.append(f"channels: {upper} to {lower} is {channel:.3f} um, not within 0 to {TOP_CHANNEL} um")
    if len(boxes) == 4:
        spine_west = max(boxes["u_slice0"][2], boxes["u_slice2"][2])
        spine_east = min(boxes["u_slice1"][0], boxes["u_slice3"][0])
        report.append(f"spine {spine_west:.3f} to {spine_east:.3f} um")
        for name, component in design["components"].items():
            if not component["master"].startswith("fakeregfile"):
                continue
            box = placed_box(component, sizes)
            if box[0] < spine_west - 0.001 or box[2] > spine_east + 0.001:
                faults.append(f"macros: {name} lies outside the spine")
            if box[3] - box[1] < box[2] - box[0]:
                faults.append(f"macros: {name} does not stand upright")
            side = pin_edge_side(component, sizes)
            expected = "east" if "input" in name else "west"
            report.append(f"macro {name} {component['orient']} pins {side}")
            if side != expected:
                faults.append(f"macros: {name} has its pins on the {side}, not the {expected}")

    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or "x" not in pin:
            continue
        side = side_of_pin(pin, die)
        for pattern, expected in TOP_PIN_SIDES:
            if re.match(pattern, name):
                if side != expected:
                    faults.append(f"pins: {name} is on the {side} edge, not the {expected} edge")
                break
        else:
            faults.append(f"pins: {name} has no side in the specification")

    check_layers(design, settings, TOP_TOP_LAYER, faults)
    check_chains(design, faults, report, 16)


def check_layers(design, settings, top_layer, faults):
    layers = settings.get("signal_layers", "")
    highest = layers.split("-")[-1] if layers else None
    if highest is None or LAYER_ORDER.index(highest) > LAYER_ORDER.index(top_layer):
        faults.append(f"settings: signal layers {layers} go above {top_layer}")
    for layer in design["layers_used"]:
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
            faults.append(f"routing: a signal wire uses {layer}, above {top_layer}")


def check_chains(design, faults, report, first_input):
    if design["stage"] == "floorplan":
        return
    chains = SCAN_CHAINS
    flops, seen, lengths = trace_chains(design, faults, chains, first_input)
    report.append(f"scan chains {lengths}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains: lengths {lengths} are not balanced")
    # spare flip-flops stay out of the chains until a change uses them (specification, Spare cells)
    own = {name for name in flops if not name.startswith(("u_slice", "spare_"))}
    missing = own - seen
    if missing:
        faults.append(f"chains: {len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    plain = [name for name, component in design["components"].items()
             if re.match(r"^(DFF|DHL|DLL)", component["master"])]
    if plain:
        faults.append(f"chains: {len(plain)} flops are not scan flops, such as {plain[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["zcull_slice", "zcull"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=["floorplan", "global", "legal"], required=True)
    arguments = parser.parse_args()

    sizes, _ = read_lef(arguments.lef)
    design = read_def(arguments.def_path)
    design["stage"] = arguments.stage
    settings = read_settings(arguments.settings)
    faults = []
    report = []
    if "die" not in design or not design["components"]:
        faults.append("def: no die or no components read")
    elif arguments.level == "zcull_slice":
        check_slice(design, sizes, settings, faults, report)
    else:
        check_top(design, sizes, settings, faults, report)
    for line in report:
        print(line)
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"floorplan check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
