#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def tech_setup(path):
    setup = {}
    for line in open(path):
        match = re.match(r"set tech\((\w+)\) (.*)", line.strip())
        if match:
            setup[match.group(1)] = match.group(2).strip("{}")
    for key in ("tech_lef", "cell_lef", "sram_lef", "platform"):
        if key not in setup:
            sys.exit(f"layout_picture: {key} missing from {path}")
    return setup


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def placed_components(def_file):
    units = 1000.0
    found = []
    inside = False
    for line in open(def_file):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                x, y, orient = match.groups()
                found.append((words[1].replace("\\", ""), words[2], int(x) / units, int(y) / units, orient))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as a block's abstract")
    parser.add_argument("--setup", default="build/tech/setup.tcl")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels that name a unit")
    arguments = parser.parse_args()

    setup = tech_setup(arguments.setup)

    # LEF AND DEF
    # The layer map gives the DEF shapes the kit's GDS numbers (Metal5 is
    # 67/0, TopMetal1 126/0).
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = setup["platform"] + "/sg13g2.map"
    config.lef_files = [setup["tech_lef"], setup["cell_lef"], setup["sram_lef"]] + arguments.lef
    config.read_lef_with_def = False

    view = lay.LayoutView()
    view.load_layout(arguments.def_file, options, True)
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    if top is None or top.bbox().empty():
        sys.exit(f"layout_picture: nothing read from {arguments.def_file}")

    # INSTANCES
    # Every instance is replaced by its box from the DEF and the LEF sizes:
    # macros in blue, the flops of the largest units in their own colours,
    # and every other cell in grey. Synthesis keeps only the registers'
    # names, so the flops are what shows where a unit was placed.
    sizes = macro_sizes(config.lef_files)
    macros = []
    cells = []
    units = {}
    for name, master, x, y, orient in placed_components(arguments.def_file):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("RM_IHPSG13"):
            macros.append(box)
        elif name.endswith("_reg"):
            unit = ".".join(name.split(".")[:-1][:arguments.depth]) or "(top)"
            units.setdefault(unit, []).append(box)
        else:
            cells.append(box)

    palette = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0,
               0xf032e6, 0xbcf60c, 0xfabebe, 0x008080, 0xe6beff, 0x9a6324, 0xfffac8]
    largest = sorted(units, key=lambda unit: -len(units[unit]))[:len(palette)]
    for unit in units:
        if unit not in largest:
            cells += units[unit]
    groups = [("macros", macros, 0x2040a0), ("cells", cells, 0x707070)]
    groups += [(unit, units[unit], colour) for unit, colour in zip(largest, palette)]

    top.clear_insts()
    view.clear_layers()
    for number, (label, boxes, colour) in enumerate(groups):
        layer = layout.layer(1000 + number, 0)
        for box in boxes:
            top.shapes(layer).insert(box)
        node = lay.LayerPropertiesNode()
        node.source = f"{1000 + number}/0"
        node.name = label
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
        print(f"layout_picture: {len(boxes):6d} {label}")

    # The grid's top layers are drawn over the cells as outlines.
    for number, (label, source) in enumerate([("Metal5 stripes", "67/0"), ("TopMetal1 stripes", "126/0")]):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.name = label
        node.frame_color = 0xd0d0d0
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)

    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    height = max(200, round(arguments.width * box.height() / box.width()))
    view.save_image(arguments.png_file, arguments.width, height)
    print(f"layout_picture: {arguments.png_file} ({arguments.width} x {height}) from {arguments.def_file}")


if __name__ == "__main__":
    main()
