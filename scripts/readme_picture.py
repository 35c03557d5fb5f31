"""README picture of the top level."""

import argparse
import os
import sys
from collections import namedtuple
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
DBU = 0.001
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
KIT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_256x64.lef", "fakeregfile_128x64.lef", "fakeram7_128x64.lef"]

# DEF orientation as klayout rotation and mirror
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}

# Fill, frame
COLOURS = {
    "die": (0xececec, 0x505050),
    "partition": (0xb9d7ee, 0x2b6ca3),
    "macro": (0xd55e00, 0x7a3600),
    "cell": (0x009e73, 0x009e73),
    "text": (0x1a1a1a, 0x1a1a1a),
}

Macro = namedtuple("Macro", "kind width height")
Component = namedtuple("Component", "name master x y orientation")
Design = namedtuple("Design", "name die components")


class InputError(Exception):
    pass


def read_lef(path, macros):
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, kind, size = words[1], None, None
            elif name is None:
                continue
            elif words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:])
            elif words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:2] == [name]:
                if size is None:
                    raise InputError(f"{path}: macro {name} has no SIZE")
                macros[name] = Macro(kind or "CORE", *size)
                name = None


def read_def(path):
    """Die box and placed components of a DEF, in um. Nets and routing are not read."""
    name, units, die = None, None, None
    components = []
    section = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "DESIGN":
                    name = words[1]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "COMPONENTS":
                    section = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue

            # Keep placed components only
            for status in ("PLACED", "FIXED", "COVER"):
                if status in statement:
                    at = statement.index(status)
                    components.append(Component(statement[1], statement[2], float(statement[at + 2]),
                                                float(statement[at + 3]), statement[at + 5]))
                    break
            statement = []
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = 1.0 / units
    components = [part._replace(x=part.x * scale, y=part.y * scale) for part in components]
    return Design(name, db.DBox(*[value * scale for value in die]), components)


def placement(component, width, height):
    """Transformation that puts a master of this size at its DEF location and orientation."""
    if component.orientation not in ORIENTATIONS:
        raise InputError(f"{component.name}: unknown orientation {component.orientation}")
    turn = db.DTrans(*ORIENTATIONS[component.orientation], 0.0, 0.0)
    corner = (turn * db.DBox(0.0, 0.0, width, height)).p1
    return db.DTrans(component.x - corner.x, component.y - corner.y) * turn


def lettering(string, height):
    """Polygons of a string with the lower left corner at the origin, and their width in um."""
    font = db.TextGenerator.default_generator()
    region = font.text(string, DBU, height / font.dheight())
    region.move(-region.bbox().left, -region.bbox().bottom)
    return region, region.bbox().width() * DBU


def label_spot(box, width, height, obstacles):
    """Lower left corner for a label inside box, as near the middle as the obstacles allow."""
    x = box.center().x - width / 2
    middle = box.center().y - height / 2
    for step in range(int(box.height() / 2)):
        for y in (middle - step, middle + step):
            spot = db.DBox(x - 1, y - 1, x + width + 1, y + height + 1)
            if box.contains(spot.p1) and box.contains(spot.p2) and not any(spot.overlaps(item) for item in obstacles):
                return x, y
    return x, middle


def main():
    parser = argparse.ArgumentParser(
        formatter_class=argparse.RawDescriptionHelpFormatter,
        description="Draw the top level for the README: the partitions with their instance names, the\n"
                    "SRAMs where each partition placed them, and the top's standard cells.",
        epilog="example, from the repository:\n"
               "  $PYTHON_EXE scripts/readme_picture.py doc/images/basenji_lme_top.png")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--top", default=str(BUILD / "basenji_lme/6_final.def"),
                        help="routed DEF of the top (default: %(default)s)")
    parser.add_argument("--partition", action="append",
                        help="routed DEF of a partition, repeated for each (default: lme_lane and "
                             "lme_fitter from build/)")
    parser.add_argument("--lef", action="append",
                        help="LEF of the cells and SRAMs, repeated for each (default: the kit's "
                             "L and R cell LEFs and the three SRAM LEFs)")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels (default: 1600)")
    args = parser.parse_args()
    partition_paths = args.partition or [str(BUILD / "lme_lane/6_final.def"), str(BUILD / "lme_fitter/6_final.def")]
    lef_paths = args.lef or [str(KIT_LEF / name) for name in KIT_LEFS]

    # Check the inputs
    for path in [args.top, *partition_paths, *lef_paths]:
        if not os.path.isfile(path):
            raise InputError(f"missing input {path}")

    # Read the masters
    masters = {}
    for path in lef_paths:
        read_lef(path, masters)
    print(f"Read {len(masters)} macros from {len(lef_paths)} LEFs", flush=True)

    # Read the partitions and their SRAMs
    partitions = {}
    for path in partition_paths:
        print(f"Reading {path}", flush=True)
        design = read_def(path)
        sram = []
        for component in design.components:
            master = masters.get(component.master)
            if master and master.kind == "BLOCK":
                box = placement(component, master.width, master.height) * db.DBox(0, 0, master.width, master.height)
                sram.append(box.moved(-design.die.left, -design.die.bottom))
        partitions[design.name] = (design.die.width(), design.die.height(), sram)
        print(f"  {design.name}: {design.die.width():.3f} x {design.die.height():.3f} um, {len(sram)} SRAMs", flush=True)

    # Read the top
    print(f"Reading {args.top}", flush=True)
    top = read_def(args.top)
    print(f"  {top.name}: {top.die.width():.3f} x {top.die.height():.3f} um, {len(top.components)} components",
          flush=True)

    # Sort the top's components
    blocks, macros, cells = [], [], []
    unknown = {}
    skipped = 0
    for component in top.components:
        if component.master in partitions:
            width, height, sram = partitions[component.master]
            transform = placement(component, width, height)
            blocks.append((component.name, transform * db.DBox(0, 0, width, height)))
            macros += [transform * box for box in sram]
            print(f"  {component.name} ({component.master}, {component.orientation}) at "
                  f"{component.x:.3f} {component.y:.3f} with {len(sram)} SRAMs", flush=True)
            continue
        master = masters.get(component.master)
        if master is None:
            unknown.setdefault(component.master, component.name)
            continue
        box = placement(component, master.width, master.height) * db.DBox(0, 0, master.width, master.height)

        # Keep logic cells only. Fillers, decaps and taps would cover every free row.
        if master.kind == "BLOCK":
            macros.append(box)
        elif master.kind.startswith("CORE") and master.kind not in ("CORE SPACER", "CORE WELLTAP"):
            cells.append(box)
        else:
            skipped += 1
    if unknown:
        master, name = next(iter(unknown.items()))
        raise InputError(f"{args.top}: no LEF or partition DEF for {len(unknown)} masters, "
                         f"first {master} of {name}")
    for name in partitions:
        if not any(component.master == name for component in top.components):
            raise InputError(f"{args.top}: no instance of {name}")
    print(f"  {len(blocks)} partitions, {len(macros)} SRAMs, {len(cells)} standard cells, "
          f"{skipped} fillers and taps left out", flush=True)

    # Draw the die, partitions, SRAMs and cells
    picture = db.Layout()
    picture.dbu = DBU
    canvas = picture.create_cell(top.name)
    layers = {kind: picture.layer(number + 1, 0) for number, kind in enumerate(COLOURS)}
    canvas.shapes(layers["die"]).insert(top.die)
    for _, box in blocks:
        canvas.shapes(layers["partition"]).insert(box)
    for box in macros:
        canvas.shapes(layers["macro"]).insert(box)
    for box in cells:
        canvas.shapes(layers["cell"]).insert(box)

    # Label the partitions. The klayout font has capitals only, so the instance
    # names come out in capitals.
    words = canvas.shapes(layers["text"])
    label_height = 0.1 * top.die.height()
    for name, box in blocks:
        label, width = lettering(name, label_height)
        x, y = label_spot(box, width, label_height, [item for item in macros if item.overlaps(box)])
        words.insert(label, db.DCplxTrans(x, y))

    # Name the regions and channels below the die
    small_height = 0.07 * top.die.height()
    baseline = top.die.bottom - 0.04 * top.die.height() - small_height
    label, width = lettering("west region", small_height)
    words.insert(label, db.DCplxTrans(top.die.left, baseline))
    edges = sorted((box for _, box in blocks), key=lambda box: box.left)
    for index, (left, right) in enumerate(zip(edges, edges[1:])):
        label, width = lettering(f"channel {index}", small_height)
        words.insert(label, db.DCplxTrans((left.right + right.left - width) / 2, baseline))
    label, width = lettering("east region", small_height)
    words.insert(label, db.DCplxTrans(top.die.right - width, baseline))

    # Add the legend
    legend_y = baseline - 2.6 * small_height
    x = top.die.left
    for kind, name in (("partition", "partition"), ("macro", "SRAM macro"), ("cell", "top standard cell"),
                       ("die", "channel or region")):
        canvas.shapes(layers[kind]).insert(db.DBox(x, legend_y, x + 1.6 * small_height, legend_y + small_height))
        label, width = lettering(name, small_height)
        words.insert(label, db.DCplxTrans(x + 2.2 * small_height, legend_y))
        x += 6.2 * small_height + width

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for kind, (fill, frame) in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layers[kind]).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = canvas.dbbox().enlarged(0.01 * top.die.height())
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0, area, False)
    print(f"Wrote {args.png}, {args.width} x {height} pixels", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        sys.exit(f"readme_picture: {error}")
