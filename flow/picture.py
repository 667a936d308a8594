import os
import re
import sys
from collections import Counter

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
memories = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# units by instance name, colour of the unit and of its memories
units = [
    ("channel", ("g_channel", "g_channel_gate"), 0x4E79A7),
    ("sample_intake", ("u_intake", "u_cg_intake"), 0xE15759),
    ("dump_gather", ("u_gather",), 0xF28E2B),
    ("loop_engine", ("u_loop", "u_cg_loop"), 0x59A14F),
    ("phase_history", ("u_history", "u_cg_history"), 0xB07AA1),
    ("scorer", ("u_scorer", "u_cg_scorer"), 0xEDC948),
    ("meas_stream", ("u_stream", "u_cg_stream"), 0x76B7B2),
    ("core_regs", ("u_regs",), 0xFF9DA7),
    ("ahb_slave", ("u_ahb",), 0x9C755F),
    ("other", (), 0xBAB0AC),
]
memory_tints = {"phase_history": 0xE3D0E0, "loop_engine": 0xCDE6C9}


def named_unit(instance):
    for name, prefixes, _ in units:
        if any(instance == prefix or instance.startswith((prefix + ".", prefix + "[")) for prefix in prefixes):
            return name
    return None


# cell sizes and output pins
sizes = {}
outputs = {}
for path in [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(platform, "lef", name + ".lef") for name in memories
]:
    for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
        sizes[macro] = (float(width), float(height))
        outputs[macro] = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", body))

# placed cells and their nets
text = open(def_file).read()
scale = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
die = [float(value) / scale for value in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text, re.M).groups()]
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
cells = {}
for name, master, x, y, orient in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.M):
    cells[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orient)

sinks = {}
drivers = {}
nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
for statement in nets.split(";"):
    pins = [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    ends = [(cell, pin) for cell, pin in pins if cell != "PIN" and cell in cells]
    driving = [cell for cell, pin in ends if pin in outputs.get(cells[cell][0], ())]
    loads = [cell for cell, pin in ends if pin not in outputs.get(cells[cell][0], ())]
    for cell in driving:
        sinks.setdefault(cell, []).extend(loads)
    for cell in loads:
        drivers.setdefault(cell, []).extend(driving)

# cells that synthesis renamed belong to the unit of the registers and memories they feed, or else of
# those that feed them
assigned = {name: named_unit(name) for name in cells}
sys.setrecursionlimit(10000)


def fed_unit(name, visiting):
    if assigned[name] is not None or name in visiting:
        return assigned[name]
    visiting.add(name)
    votes = Counter(unit for unit in (fed_unit(sink, visiting) for sink in sinks.get(name, [])) if unit)
    visiting.discard(name)
    assigned[name] = votes.most_common(1)[0][0] if votes else None
    return assigned[name]


for name in cells:
    fed_unit(name, set())
for name in [name for name, unit in assigned.items() if unit is None]:
    votes = Counter(assigned[driver] for driver in drivers.get(name, []) if assigned[driver])
    assigned[name] = votes.most_common(1)[0][0] if votes else "other"

# picture of the cells, memories named, and a legend under the outline
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("pordenone_bb")
unit_layers = {name: picture.layer(index + 1, 0) for index, (name, _, _) in enumerate(units)}
memory_layers = {name: picture.layer(20 + index, 0) for index, name in enumerate(memory_tints)}
outline_layer = picture.layer(30, 0)
label_layer = picture.layer(31, 0)
canvas.shapes(outline_layer).insert(pya.DBox(*die))

counts = Counter()
for name, (master, x, y, orient) in cells.items():
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    unit = assigned[name]
    if master in memories:
        canvas.shapes(memory_layers[unit]).insert(box)
        label = pya.DText(re.sub(r"\.u_sram\.u_macro$|\.u_macro$", "", name), box.center().x, box.center().y)
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        canvas.shapes(label_layer).insert(label)
    else:
        canvas.shapes(unit_layers[unit]).insert(box)
    counts[unit] += 1

key = die[3] - die[1]
for index, (name, _, _) in enumerate(units):
    column, row = index % 5, index // 5
    x = die[0] + column * (die[2] - die[0]) / 5
    y = die[1] - 0.06 * key - row * 0.05 * key
    canvas.shapes(unit_layers[name]).insert(pya.DBox(x, y, x + 0.025 * key, y + 0.025 * key))
    label = pya.DText(name, x + 0.04 * key, y + 0.0125 * key)
    label.valign = pya.VAlign.VAlignCenter
    canvas.shapes(label_layer).insert(label)

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.max_hier_levels = 1
view.clear_layers()
styles = [(unit_layers[name], color, color) for name, _, color in units]
styles += [(memory_layers[name], color, 0x000000) for name, color in memory_tints.items()]
# the text layer's frame colour marks each text's origin, and the text itself takes text-color
styles += [(outline_layer, None, 0x000000), (label_layer, None, 0xFFFFFF)]
for layer, fill, frame in styles:
    info = picture.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = frame
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(die[0] - 0.01 * key, die[1] - 0.13 * key, die[2] + 0.01 * key, die[3] + 0.01 * key))
width = 800
height = round(width * 1.14 * key / (1.02 * (die[2] - die[0])))
view.save_image(image_file, width, height)

summary = ", ".join(f"{name} {counts[name]}" for name, _, _ in units)
print(f"drew {len(cells)} cells into {image_file} ({width} x {height}): {summary}")
