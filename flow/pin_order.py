import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--rst", action="store_true", help="tables for the integration notes")
parser.add_argument("--out", required=True)
args = parser.parse_args()

EDGES = ["south", "east", "north", "west"]
ALONG = {"south": "west to east", "north": "west to east", "east": "south to north", "west": "south to north"}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}

# DEF orientations as maps of a shape's offset
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}

text = open(args.def_file).read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
scale = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
die = [float(value) / scale for value in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
declared = int(section.group(1))


def parse_pin(statement):
    """name, direction and absolute shapes (layer, x0, y0, x1, y1) of one pin statement"""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[0].replace("\\", "")
    direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
    shapes = []
    pending = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "LAYER":
            layer = tokens[index + 1]
            at = index + 2
            while tokens[at] != "(":
                at += 2 if tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            x0, y0, x1, y1 = (int(tokens[at + 1]), int(tokens[at + 2]), int(tokens[at + 5]), int(tokens[at + 6]))
            pending.append((layer, x0, y0, x1, y1))
            index = at + 7
            continue
        if token in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            for layer, x0, y0, x1, y1 in pending:
                ax, ay = TURNS[orient](x0, y0)
                bx, by = TURNS[orient](x1, y1)
                shapes.append((layer, (min(ax, bx) + x) / scale, (min(ay, by) + y) / scale,
                               (max(ax, bx) + x) / scale, (max(ay, by) + y) / scale))
            pending = []
            index += 6
            continue
        index += 1
    if pending or not shapes:
        sys.exit(f"{args.def_file}: pin {name} is not placed")
    return name, DIRECTIONS[direction], shapes


def edge_of(shape):
    _, x0, y0, x1, y1 = shape
    touched = [edge for edge, hit in zip(EDGES, (y0 <= die[1], x1 >= die[2], y1 >= die[3], x0 <= die[0])) if hit]
    return touched[0] if len(touched) == 1 else None


def inside(shape, other):
    return shape != other and shape[0] == other[0] and other[1] <= shape[1] and other[2] <= shape[2] \
        and shape[3] <= other[3] and shape[4] <= other[4]


pins = {edge: [] for edge in EDGES}
straps = []
statements = [part.strip() for part in re.split(r"^\s*-\s+", section.group(2), flags=re.M) if part.strip()]
for statement in statements:
    name, direction, shapes = parse_pin(statement)
    if "USE POWER" in statement or "USE GROUND" in statement:
        # the short stubs at the outline lie inside the straps that they end
        for shape in shapes:
            if not any(inside(shape, other) for other in shapes):
                straps.append((name, direction, shape))
        continue
    if len(shapes) != 1:
        sys.exit(f"{args.def_file}: signal pin {name} has {len(shapes)} shapes")
    edge = edge_of(shapes[0])
    if edge is None:
        sys.exit(f"{args.def_file}: pin {name} does not lie on one edge of the outline")
    layer, x0, y0, x1, y1 = shapes[0]
    pins[edge].append((name, direction, layer, (x0 + x1) / 2, (y0 + y1) / 2))

if len(statements) != declared:
    sys.exit(f"{args.def_file}: {len(statements)} pins read, {declared} declared")
for edge in EDGES:
    pins[edge].sort(key=lambda pin: pin[3] if edge in ("south", "north") else pin[4])
straps.sort(key=lambda strap: (strap[0], strap[2][1]))
width, height = die[2] - die[0], die[3] - die[1]
signals = sum(len(edge_pins) for edge_pins in pins.values())


def write_table(out, caption, head, rows):
    widths = [max(len(cell) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * size for size in widths)
    out.write(f".. table:: {caption}\n\n   {rule}\n")
    for row in [head, None, *rows]:
        line = rule if row is None else "  ".join(cell.ljust(size) for cell, size in zip(row, widths))
        out.write(f"   {line.rstrip()}\n")
    out.write(f"   {rule}\n\n")


with open(args.out, "w") as out:
    if not args.rst:
        out.write(f"# {design} pins from {args.def_file}, written by flow/pin_order.py\n")
        out.write(f"# outline {width:.2f} x {height:.2f} um, centres in um from its lower left corner\n")
        out.write("# south and north edges from west to east, east and west edges from south to north\n")
        out.write(f"{'edge':<6} {'order':>5}  {'port':<16} {'direction':<9} {'layer':<9} {'x_um':>9} {'y_um':>9}\n")
        for edge in EDGES:
            for order, (name, direction, layer, x, y) in enumerate(pins[edge], 1):
                out.write(f"{edge:<6} {order:>5}  {name:<16} {direction:<9} {layer:<9} {x:>9.2f} {y:>9.2f}\n")
        out.write("# supply straps, full height of the outline\n")
        out.write(f"{'port':<6} {'direction':<9} {'layer':<9} {'x_um':>9} {'width_um':>9} {'y_from_um':>9} {'y_to_um':>9}\n")
        for name, direction, (layer, x0, y0, x1, y1) in straps:
            out.write(f"{name:<6} {direction:<9} {layer:<9} {(x0 + x1) / 2:>9.2f} {x1 - x0:>9.2f} {y0:>9.2f} {y1:>9.2f}\n")
    else:
        out.write(f".. generated by flow/pin_order.py from {args.def_file} (make pin-order-doc); do not edit\n\n")
        out.write(f"The outline is {width:.2f} x {height:.2f} um. Its {signals} signal pins stand on these edges, "
                  "with centres in um from the lower left corner.\n\n")
        for edge in EDGES:
            if pins[edge]:
                rows = [(str(order), f"``{name}``", direction, layer, f"{x:.2f}", f"{y:.2f}")
                        for order, (name, direction, layer, x, y) in enumerate(pins[edge], 1)]
                write_table(out, f"{edge.capitalize()} edge, {ALONG[edge]} ({len(rows)} pins)",
                            ("Order", "Port", "Direction", "Layer", "x", "y"), rows)

        rows = []
        for name in sorted({strap[0] for strap in straps}):
            shapes = [shape for strap_name, _, shape in straps if strap_name == name]
            centres = [(shape[1] + shape[3]) / 2 for shape in shapes]
            pitches = {round(b - a, 2) for a, b in zip(centres, centres[1:])}
            pitch = f"{pitches.pop():.2f}" if len(pitches) == 1 else "uneven"
            rows.append((f"``{name}``", shapes[0][0], str(len(shapes)), f"{shapes[0][3] - shapes[0][1]:.2f}",
                         f"{centres[0]:.2f} to {centres[-1]:.2f}", pitch, f"{shapes[0][2]:.2f} to {shapes[0][4]:.2f}"))
        write_table(out, "Supply pins (um)", ("Port", "Layer", "Straps", "Width", "x of centres", "Pitch", "y"), rows)
