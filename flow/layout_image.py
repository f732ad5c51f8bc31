import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1:3]
extra_lefs = [os.path.abspath(path) for path in sys.argv[3:]]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    + glob.glob(os.path.join(platform, "lef", "fakeram*.lef"))
) + extra_lefs
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
config.read_lef_with_def = False
config.layer_map = db.LayerMap.from_string(
    "M1 : 19/0\nM2 : 20/0\nM3 : 30/0\nM4 : 40/0\nM5 : 50/0\nM6 : 60/0\nGATE : 7/0")
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()

# a frame round each spare set, from the placements in the DEF
layout = view.cellview(0).layout()
units = 1000.0
sets = {}
with open(def_path) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"\s*- spare_(s\d+)_\S+ \S+ .*PLACED \( (-?\d+) (-?\d+) \)", line)
        if match:
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            box = sets.setdefault(match.group(1), [x, y, x, y])
            sets[match.group(1)] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
spare_layer = layout.layer(236, 0)
top = layout.top_cell()
for x0, y0, x1, y1 in sets.values():
    top.shapes(spare_layer).insert(db.DBox(x0 - 1.5, y0 - 1.5, x1 + 2.5, y1 + 2.0))
view.add_missing_layers()

# cells by their gates, the SRAMs by their M4, the M5 and M6 straps, the
# outlines of hardened slices and the spare sets
colours = {7: 0xa0a0a0, 40: 0x30a030, 50: 0x3060d0, 60: 0xd04040, 236: 0xe000e0}
if extra_lefs:
    colours = {7: 0xa0a0a0, 40: 0x30a030, 235: 0x202020, 236: 0xe000e0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_layer
    properties.visible = name in colours
    if name == 236:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1
        properties.width = 3
    elif name == 235 and name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.transparent = True
        properties.dither_pattern = 1
    elif name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
width, height = (1200, 620) if extra_lefs else (1000, 1580)
view.save_image(png_path, width, height)
