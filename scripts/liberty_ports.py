"""Port figures of a block's Liberty model: pin capacitance, setup and hold constraints of inputs, and
clock-to-output delay of outputs, read from the tables at one clock and data transition and one load.

    python3 scripts/liberty_ports.py MODEL.lib [--transition 0.1] [--load 0.01]
"""

import argparse
import bisect
import re
import sys

GROUPS = [
    ("sample_data, sample_valid", r"sample_data\[\d+\]|sample_valid"),
    ("meas_data, meas_valid, meas_last", r"meas_data\[\d+\]|meas_valid|meas_last"),
    ("meas_ready, tic", r"meas_ready|tic"),
    ("irq", r"irq"),
    ("AHB-Lite inputs", r"hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready|hresetn"),
    ("AHB-Lite outputs", r"hrdata\[\d+\]|hreadyout|hresp"),
]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(items):
    """nested groups as (kind, arguments, attributes, children)"""
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(items):
        item = items[index]
        if item == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1] == ":":
            stack[-1][2][item] = items[index + 2].strip('"')
            index += 3
            while index < len(items) and items[index] == ";":
                index += 1
            continue
        if index + 1 < len(items) and items[index + 1] == "(":
            close = items.index(")", index)
            arguments = [value.strip('"') for value in items[index + 2:close] if value != ","]
            index = close + 1
            if index < len(items) and items[index] == "{":
                group = (item, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1][2].setdefault(item, arguments)
                while index < len(items) and items[index] == ";":
                    index += 1
            continue
        index += 1
    return root


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def lookup(table, templates, variables):
    template = templates[table[1][0]] if table[1] else {}
    axes = []
    for axis in ("index_1", "index_2"):
        values = table[2].get(axis) or template.get(axis)
        if values is None:
            break
        variable = template.get("variable_" + axis[-1])
        if variable not in variables:
            sys.exit(f"no value for {variable} of template {table[1]}")
        axes.append((numbers(values), variables[variable]))
    grid = numbers(table[2]["values"])
    if len(axes) == 1:
        return interpolate(axes[0][0], grid, axes[0][1])
    first, second = axes
    rows = [grid[row * len(second[0]):(row + 1) * len(second[0])] for row in range(len(first[0]))]
    return interpolate(first[0], [interpolate(second[0], row, second[1]) for row in rows], first[1])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (at - x0) / (x1 - x0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("--transition", type=float, default=0.1)
    parser.add_argument("--load", type=float, default=0.01)
    args = parser.parse_args()

    library = parse(tokens(open(args.model).read()))
    cell = library[3][0]
    templates = {}
    for group in cell[3]:
        if group[0].endswith("_template"):
            templates[group[1][0]] = group[2]
    cell = next(group for group in cell[3] if group[0] == "cell")
    variables = {
        "related_pin_transition": args.transition,
        "constrained_pin_transition": args.transition,
        "input_net_transition": args.transition,
        "total_output_net_capacitance": args.load,
    }

    pins = {}
    for group in cell[3]:
        if group[0] == "pin":
            pins[group[1][0]] = group
        elif group[0] == "bus":
            for pin in group[3]:
                if pin[0] == "pin":
                    pins[pin[1][0]] = pin

    print(f"{args.model}: clock and data transition {args.transition} ns, load {args.load} pF")
    for title, pattern in GROUPS:
        members = [name for name in pins if re.fullmatch(pattern, name)]
        if not members:
            sys.exit(f"no pins of {title}")
        capacitance = [float(pins[name][2]["capacitance"]) for name in members]
        figures = {}
        for name in members:
            for arc in pins[name][3]:
                if arc[0] != "timing":
                    continue
                kind = arc[2].get("timing_type", "combinational")
                for table in arc[3]:
                    if table[0] not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                        continue
                    value = lookup(table, templates, variables)
                    key = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock-to-output"}.get(kind)
                    if key is None:
                        continue
                    low, high = figures.get(key, ((value, name), (value, name)))
                    figures[key] = (min(low, (value, name)), max(high, (value, name)))
        line = f"{title}: {len(members)} pins, capacitance {min(capacitance):.4f} to {max(capacitance):.4f} pF"
        for key in ("setup", "hold", "clock-to-output"):
            if key in figures:
                (low, low_pin), (high, high_pin) = figures[key]
                line += f"; {key} {low:.3f} ({low_pin}) to {high:.3f} ns ({high_pin})"
        print(line)

    for clock in ("clk_core", "hclk"):
        paths = {}
        for arc in pins[clock][3]:
            kind = arc[0] == "timing" and arc[2].get("timing_type")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for table in arc[3]:
                if table[0] in ("cell_rise", "cell_fall"):
                    value = lookup(table, templates, variables)
                    paths[kind] = min(paths.get(kind, value), value) if kind.startswith("min") else max(paths.get(kind, value), value)
        if len(paths) != 2:
            sys.exit(f"{clock} has no clock tree path arcs")
        print(f"{clock}: clock tree path {paths['min_clock_tree_path']:.3f} to {paths['max_clock_tree_path']:.3f} ns")


main()
