import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
memories = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# outline and memories from the DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(platform, "lef", name + ".lef") for name in memories]
config.produce_routing = False
config.produce_special_routing = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# picture of outline, memories and gcells over capacity, in three bands of overflow
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
outline_layer = picture.layer(1, 0)
canvas.shapes(outline_layer).insert(top.dbbox())
sizes = {}
for name in memories:
    with open(os.path.join(platform, "lef", name + ".lef")) as lef:
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read()).groups()
    sizes[name] = pya.DBox(0, 0, float(width), float(height))
for instance in top.each_inst():
    if instance.cell.name in sizes:
        canvas.shapes(outline_layer).insert(instance.dcplx_trans * sizes[instance.cell.name])

bands = [(1, 4, 0xF0D030), (5, 9, 0xF08020), (10, 10**6, 0xD01010)]
band_layers = [picture.layer(10 + index, 0) for index in range(len(bands))]
pattern = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
gcells = 0
with open(report_file) as report:
    for match in pattern.finditer(report.read()):
        overflow = int(match.group(1))
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        for (low, high, _), layer in zip(bands, band_layers):
            if low <= overflow <= high:
                canvas.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))
                gcells += 1

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier_levels = 1
view.clear_layers()
styles = [(outline_layer, 0x000000, 1)]
styles += [(layer, color, 0) for (_, _, color), layer in zip(bands, band_layers)]
for layer, color, dither in styles:
    info = picture.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image_file, 640, 440)
print(f"drew {gcells} congested gcells into {image_file}")
