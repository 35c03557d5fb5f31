"""Bus and pin picture of the top level."""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef",
            "fakeram7_128x64.lef"]
PARTITIONS = ("lme_lane", "lme_fitter")

# Layer, colour, dither pattern, in drawing order
STYLE = [
    ("die", 0xececec, 0),
    ("M6", 0x8fbbe0, 0),
    ("M7", 0xd55e00, 0),
    ("pin", 0x009e73, 0),
    ("partition", 0x1a1a1a, 1),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--build", default=str(BUILD), help="build folder (default: %(default)s)")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels (default: 1600)")
    args = parser.parse_args()

    build = Path(args.build)
    def_path = build / "basenji_lme/6_final.def"
    lef_paths = [KIT_LEF / name for name in KIT_LEFS]
    lef_paths += [build / partition / "abstract" / f"{partition}.lef" for partition in PARTITIONS]
    missing = [str(path) for path in [def_path, *lef_paths] if not path.is_file()]
    if missing:
        print(f"bus-picture: missing input {', '.join(missing)}")
        return 1

    # Read the routed top with its signal wires, supply wires and pins apart
    print(f"bus-picture: reading {def_path}")
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(path) for path in lef_paths]
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    lefdef.special_routing_suffix = ".SPECIAL"
    lefdef.special_routing_datatype = 10
    lefdef.pins_suffix = ".PIN"
    lefdef.pins_datatype = 20
    lefdef.lef_pins_suffix = ".PIN"
    lefdef.lef_pins_datatype = 20
    lefdef.produce_via_geometry = False
    lefdef.create_other_layers = True
    lefdef.macro_resolution_mode = 1
    lefdef.produce_lef_pins = True
    layout = db.Layout()
    layout.read(str(def_path), options)
    top = layout.top_cell()
    names = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name in info.name.split(";"):
            if info.datatype == 0 and "." not in name:
                names[name] = index
            elif info.datatype == 20 and name.endswith(".PIN"):
                names[name] = index
    for name in ("M6", "M7", "M4.PIN"):
        if name not in names:
            print(f"bus-picture: the layout has no layer {name}")
            return 1

    # Flatten onto a picture of its own
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    targets = {name: picture.layer(number + 1, 0) for number, (name, _, _) in enumerate(STYLE)}
    canvas.shapes(targets["die"]).insert(top.bbox())
    partitions = 0
    for instance in top.each_inst():
        if instance.cell.name in PARTITIONS:
            canvas.shapes(targets["partition"]).insert(instance.bbox())
            partitions += 1
    for name in ("M6", "M7"):
        canvas.shapes(targets[name]).insert(top.shapes(names[name]))
    pins = db.Region(top.begin_shapes_rec(names["M4.PIN"]))
    canvas.shapes(targets["pin"]).insert(pins.sized(1200))
    print(f"bus-picture: {partitions} partitions, {pins.count()} pin shapes on M4, "
          f"{top.shapes(names['M6']).size()} M6 and {top.shapes(names['M7']).size()} M7 signal wires")

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, colour, pattern in STYLE:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(targets[name]).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 3 if name == "partition" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = canvas.dbbox()
    height = max(200, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"bus-picture: wrote {args.png}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
