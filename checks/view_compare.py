"""Largest differences between two timing views of one block, arc by arc.

Both views must hold the same pins, arcs and tables. Tables are compared at the index points that
both share, within the slews and loads that the block's ports see in the top.
"""
import argparse
import collections
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_view(path):
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        templates[match.group(1)] = {
            name: [float(value) for value in values.split(",")]
            for name, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", match.group(2))
        }
    tables = collections.OrderedDict()
    seen = collections.Counter()
    pin = related = kind = None
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            pin, related, kind = match.group(1), None, None
        match = re.match(r"\s*related_pin\s*:\s*\"?([^\";]+)", line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*\"?([^\";]+)", line)
        if match:
            kind = match.group(1)
        match = re.match(r"\s*(\w+)\s*\((\w*)\)\s*\{", line)
        if match and match.group(1) in TABLES:
            axes = dict(templates.get(match.group(2), {}))
            rows = []
            index += 1
            while "}" not in lines[index]:
                inline = re.match(r"\s*(index_\d)\s*\(\s*\"([^\"]*)\"", lines[index])
                if inline:
                    axes[inline.group(1)] = [float(value) for value in inline.group(2).split(",")]
                if re.match(r"\s*values\s*\(", lines[index]):
                    while True:
                        rows += [[float(value) for value in row.split(",")]
                                 for row in re.findall(r"\"([^\"]*)\"", lines[index])]
                        if lines[index].rstrip().endswith(");"):
                            break
                        index += 1
                index += 1
            key = (pin, related, kind, match.group(1))
            seen[key] += 1
            tables[key + (seen[key],)] = (axes, rows)
        index += 1
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--max-slew", type=float, default=80.0, help="ps")
    parser.add_argument("--max-load", type=float, default=11.52, help="fF")
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    parser.add_argument("--tolerance-share", type=float, default=0.01)
    options = parser.parse_args()

    first = read_view(options.first)
    second = read_view(options.second)
    if not first or set(first) != set(second):
        print(f"the views hold different arcs: {len(set(first) ^ set(second))} tables differ")
        return 1

    worst = {}
    compared = 0
    over = collections.Counter()
    for key, (axes, rows) in first.items():
        other_axes, other_rows = second[key]
        first_axis = axes.get("index_1", [0.0])
        second_axis = axes.get("index_2", [0.0])
        for row, x in enumerate(first_axis):
            if x not in other_axes.get("index_1", [0.0]):
                continue
            for column, y in enumerate(second_axis):
                if y not in other_axes.get("index_2", [0.0]):
                    continue
                # delays and transitions index slew and load, constraints two slews
                constraint = key[3].endswith("constraint")
                if x > options.max_slew or (y > (options.max_slew if constraint else options.max_load)):
                    continue
                other_row = other_axes.get("index_1", [0.0]).index(x)
                other_column = other_axes.get("index_2", [0.0]).index(y)
                try:
                    value = rows[row][column] if len(rows) > 1 or len(second_axis) > 1 else rows[0][row]
                    other = (other_rows[other_row][other_column] if len(other_rows) > 1 or len(second_axis) > 1
                             else other_rows[0][other_row])
                except IndexError:
                    print(f"unreadable table {key}")
                    return 1
                compared += 1
                difference = other - value
                share = abs(difference) / max(abs(value), abs(other), 1e-9)
                group = f"{key[2]} {key[3]}"
                if abs(difference) > options.tolerance_ps and share > options.tolerance_share:
                    over[group] += 1
                if group not in worst or abs(difference) > abs(worst[group][0]):
                    worst[group] = (difference, share, key[0], x, y, value, other)
    if compared == 0:
        print("no table points in common")
        return 1

    print(f"points compared {compared}, over {options.tolerance_ps} ps and {100 * options.tolerance_share:g}%: "
          f"{sum(over.values())}")
    for group in sorted(worst):
        difference, share, pin, x, y, value, other = worst[group]
        print(f"{group:40s} largest {difference:+7.2f} ps ({100 * share:5.1f}%) at {pin} ({x:g}, {y:g}): "
              f"{value:.2f} then {other:.2f}, {over[group]} points over")
    return 0


if __name__ == "__main__":
    sys.exit(main())
