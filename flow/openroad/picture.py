"""Layout picture of a placed level."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

png_path, def_path, *lef_paths = sys.argv[1:]

# Read the placed DEF with the cells' LEF outlines
print(f"Reading {def_path}")
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
# The reader finds relative LEF paths from the DEF's folder, so make them absolute
lefdef.lef_files = [os.path.abspath(path) for path in lef_paths]
lefdef.read_lef_with_def = False
lefdef.produce_regions = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Draw a flat picture: die, cells, blocks and the top supply layers
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
layers = {
    "die": (picture.layer(1, 0), 0x404040, 1),
    "cell": (picture.layer(2, 0), 0x7f8fa6, 0),
    "tap": (picture.layer(3, 0), 0xc8c8c8, 0),
    "block": (picture.layer(4, 0), 0xb03030, 0),
}
canvas.shapes(layers["die"][0]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name.startswith(("fakeram", "fakeregfile", "lme_")):
        kind = "block"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    canvas.shapes(layers[kind][0]).insert(instance.bbox())

# Draw the highest supply layer only, over the blocks
supply_colours = {"M5": 0xe08020, "M9": 0x2040c0}
supply_layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name in ("M9", "M5"):
    if name in supply_layers:
        target = picture.layer(10, 0)
        layers[name] = (target, supply_colours[name], 2)
        canvas.shapes(target).insert(top.shapes(supply_layers[name]))
        break

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for target, colour, pattern in layers.values():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(target).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

width = 1600
box = canvas.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(png_path, width, height)
print(f"Wrote {png_path}, {width} x {height} pixels")
