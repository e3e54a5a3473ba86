import argparse
import os
import re
import sys

import klayout.db as db

DEF_KEYWORDS = {"NEW", "MASK", "RECT", "VIRTUAL", "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE"}


def read_def_facts(path):
    """Masters of the components, and each via name used in the routing with its count."""
    masters = set()
    defined_vias = set()
    used_vias = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "VIAS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters.add(words[2])
            elif section == "VIAS" and words[0] == "-":
                defined_vias.add(words[1])
            elif section in ("NETS", "SPECIALNETS"):
                for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", line):
                    if name not in DEF_KEYWORDS:
                        used_vias[name] = used_vias.get(name, 0) + 1
    return masters, defined_vias, used_vias


def library_cells(paths):
    """Cell names of the library GDS files, and those that are empty there."""
    names = set()
    empty = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            names.add(cell.name)
            if cell.is_empty():
                empty.add(cell.name)
    return names, empty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # KLayout skips a LEF that it cannot open without a word.
    missing = [path for path in [args.def_file, args.tech, args.map, *args.lef, *args.gds] if not os.path.isfile(path)]
    if missing:
        print(f"FAIL: missing input files {missing}")
        return 1

    # READ THE DEF
    # LEF files and the layer map are given by absolute path. Relative names
    # in the technology are resolved from the DEF's folder, and a LEF that is
    # not found there drops every via with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    if layout.cell(args.top) is None:
        print(f"FAIL: the DEF has no cell {args.top}")
        return 1

    # MERGE THE CELL LAYOUTS
    # The LEF abstracts are cleared and the library GDS fills them by name.
    # Via cells come from the technology and are kept.
    top_index = layout.cell(args.top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    top = streamed.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))
    streamed.write(args.out)

    # CHECKS
    # The written file is read back, so that the checks see what was streamed.
    result = db.Layout()
    result.read(args.out)
    problems = []
    top_cells = [cell.name for cell in result.top_cells()]
    if top_cells != [args.top]:
        problems.append(f"top cells {top_cells}, expected exactly {args.top}")
    top = result.cell(args.top)

    masters, defined_vias, used_vias = read_def_facts(args.def_file)
    library_names, library_empty = library_cells(args.gds)
    for master in sorted(masters):
        cell = result.cell(master)
        if cell is None:
            problems.append(f"cell {master} of the DEF is missing")
        elif cell.is_empty():
            problems.append(f"cell {master} is empty")
        elif master not in library_names:
            problems.append(f"cell {master} has no layout in the given GDS, only its LEF")

    # The SRAM layout holds placeholder cells that are empty in the kit too.
    # Any other empty cell is a reference that nothing filled.
    empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in library_empty]
    if empty:
        problems.append(f"{len(empty)} empty cells, first {empty[:5]}")

    # Every via that the DEF routes with must be there, once for each use.
    via_instances = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            count = instance.na * instance.nb if instance.is_regular_array() else 1
            via_instances[name[4:]] = via_instances.get(name[4:], 0) + count
    used_count = 0
    for name, count in sorted(used_vias.items()):
        if name not in defined_vias and result.cell("VIA_" + name) is None and name not in via_instances:
            problems.append(f"via {name} of the DEF is not in the GDS")
            continue
        used_count += count
        if via_instances.get(name, 0) != count:
            problems.append(f"via {name}: {count} in the DEF, {via_instances.get(name, 0)} in the GDS")
    via_total = sum(via_instances.values())

    print(f"stream_gds: top {args.top}, {len(masters)} masters, {len(list(result.each_cell()))} cells, "
          f"{via_total} vias of {len(via_instances)} kinds ({used_count} in the DEF), "
          f"{len(library_empty)} empty cells allowed from the libraries")
    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
