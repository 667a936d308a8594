import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
memories = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
top = "pordenone_bb"

# layer map and LEF views of the flow platform
# the platform's technology file names its LEF files relative to the DEF's folder, so a DEF from
# elsewhere would lose its vias. The LEF files are therefore given with full paths.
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

# cell and memory layouts of the kit
cell_layouts = []
for path in [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in memories
]:
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
block = layout.top_cell()
if block.name != top:
    raise SystemExit(f"top cell is {block.name}, not {top}")

# every placed cell must have come with its drawn layout
children = [layout.cell(index) for index in block.each_child_cell()]
empty = [cell.name for cell in children if cell.is_empty() and not cell.name.startswith("sg13g2_fill")]
if empty:
    raise SystemExit(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

layout.write(gds_file)
print(f"wrote {gds_file}: {layout.cells()} cells, top {block.name}")
