#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from layout_picture import placed_components, tech_setup


def fail(message):
    sys.exit(f"clock_tree_picture: {message}")


def macro_pins(lef_files):
    sizes = {}
    pins = {}
    name = pin = None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                pins[name] = {}
            elif name and words[0] == "SIZE" and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                pins[name][pin] = {"direction": "INPUT", "centre": None}
            elif pin and words[0] == "DIRECTION":
                pins[name][pin]["direction"] = words[1]
            elif pin and words[0] in ("RECT", "POLYGON") and pins[name][pin]["centre"] is None:
                numbers = [float(word) for word in words[1:] if re.match(r"-?[\d.]+$", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                pins[name][pin]["centre"] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return sizes, pins


def read_def(def_file):
    units = 1000.0
    die = db.DBox()
    ports = {}
    nets = {}
    section = None
    name = None
    collecting = False
    for line in open(def_file):
        words = line.replace("\\", "").split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.match(r"-?\d+$", word)]
            for x, y in zip(numbers[0::2], numbers[1::2]):
                die += db.DPoint(x / units, y / units)
        elif words[0] in ("PINS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "NETS"):
            section = None
        elif section == "PINS":
            if words[0] == "-":
                name = words[1]
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
            if match and name:
                ports[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
        elif section == "NETS":
            if words[0] == "-":
                name = words[1]
                nets[name] = []
                collecting = True
                words = words[2:]
            if collecting:
                ends = [index for index, word in enumerate(words) if word in ("+", ";")]
                if ends:
                    words = words[:ends[0]]
                    collecting = False
                nets[name] += re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
    return units, die, ports, nets


def kind_of(clock, name, master, reaches):
    if re.match(rf"{clock}_(root|delay)", name):
        return "root"
    if "lane" in reaches:
        return "lane"
    if master == "sg13g2_slgcp_1":
        return "sram gate" if "sram" in reaches else "unit gate"
    if "_leaf_delay" in name:
        return "leaf delay"
    return "tree"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as a block's abstract")
    parser.add_argument("--setup", default="build/tech/setup.tcl")
    parser.add_argument("--clock", default="clk", help="the port whose tree is drawn")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.setup] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"no such file {path}")
    setup = tech_setup(arguments.setup)
    lef_files = [setup["cell_lef"], setup["sram_lef"]] + arguments.lef
    for path in lef_files:
        if not os.path.isfile(path):
            fail(f"no such file {path}")

    # LEF AND DEF
    sizes, pins = macro_pins(lef_files)
    components = {name: (master, x, y, orient) for name, master, x, y, orient in placed_components(arguments.def_file)}
    units, die, ports, nets = read_def(arguments.def_file)
    if die.empty() or not components:
        fail(f"no die area or no placed components in {arguments.def_file}")
    clock_nets = [net for net, connections in nets.items() if ("PIN", arguments.clock) in connections]
    if not clock_nets:
        fail(f"no net on the {arguments.clock} port in {arguments.def_file}")
    if arguments.clock not in ports:
        fail(f"the {arguments.clock} port has no location in {arguments.def_file}")

    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    orientations = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}

    def placement(instance):
        if instance not in components:
            fail(f"{instance} is not placed")
        master, x, y, orient = components[instance]
        if master not in sizes:
            fail(f"no LEF macro {master} for {instance}")
        rotation = db.DTrans(orientations[orient])
        outline = rotation * db.DBox(0, 0, *sizes[master])
        return db.DTrans(db.DVector(x, y) - outline.p1) * rotation, outline.moved(db.DVector(x, y) - outline.p1)

    def location(instance, pin):
        if instance == "PIN":
            return db.DPoint(*ports[pin])
        trans, outline = placement(instance)
        centre = pins[components[instance][0]].get(pin, {}).get("centre")
        return trans * db.DPoint(*centre) if centre else outline.center()

    # TREE
    # A buffer or gate is followed through its output net. A buffer or
    # inverter whose output is left open is one of the tree builder's dummy
    # loads, and antenna diodes are passed over.
    cells = {}
    sinks = []
    stars = []
    dummies = 0
    other = collections.Counter()
    seen = set()
    queue = collections.deque([(clock_nets[0], "PIN", arguments.clock, 0)])
    while queue:
        net, driver, driver_pin, depth = queue.popleft()
        if net in seen:
            fail(f"net {net} is reached twice")
        seen.add(net)
        star = (driver, location(driver, driver_pin), [])
        stars.append(star)
        for instance, pin in nets[net]:
            if (instance, pin) == (driver, driver_pin):
                continue
            if instance == "PIN":
                other[f"port {pin}"] += 1
                continue
            master = components.get(instance, ("",))[0]
            direction = pins.get(master, {}).get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                fail(f"net {net} has a second driver {instance} {pin}")
            output = {"A": "X", "CLK": "GCLK"}.get(pin)
            clock_cell = (master.startswith("sg13g2_buf_") and pin == "A") or (master == "sg13g2_slgcp_1" and pin == "CLK")
            if clock_cell and (instance, output) in net_of:
                cells[instance] = (master, location(instance, pin), depth + 1)
                star[2].append((instance, cells[instance][1]))
                queue.append((net_of[(instance, output)], instance, output, depth + 1))
            elif clock_cell or (master.startswith("sg13g2_inv_") and (instance, "Y") not in net_of):
                dummies += 1
                star[2].append((None, location(instance, pin)))
            elif master == "sg13g2_antennanp":
                continue
            elif master in ("mud_lane", setup["sram"]) or pin == "CLK":
                sink = "lane" if master == "mud_lane" else "sram" if master == setup["sram"] else "flop"
                sinks.append((sink, instance, depth, location(instance, pin)))
                star[2].append((sink, sinks[-1][3]))
            else:
                other[f"{master}/{pin}"] += 1
    if not any(sink == "flop" for sink, _, _, _ in sinks):
        fail(f"the {arguments.clock} tree reaches no flop")

    # KINDS
    # A cell's kind follows its name and what it drives: any cell on the
    # way to a lane's clock pin belongs to the lane's path, and a gate with
    # a bank below it is an SRAM gate.
    reaches = collections.defaultdict(set)
    parents = {}
    for driver, _, loads in stars:
        for load, _ in loads:
            if load in cells:
                parents[load] = driver
    for driver, _, loads in stars:
        for load, _ in loads:
            if load in ("lane", "sram"):
                cell = driver
                while cell in cells:
                    reaches[cell].add(load)
                    cell = parents.get(cell)
    kinds = {name: kind_of(arguments.clock, name, master, reaches[name]) for name, (master, _, _) in cells.items()}
    legends = {"root": "root and delay chain", "lane": "lane gates, repeaters, drivers",
               "tree": "tree buffers", "leaf delay": "leaf delay buffers",
               "unit gate": "unit clock gates", "sram gate": "SRAM clock gates"}

    # SUMMARY
    def say(text):
        print(f"clock_tree_picture: {text}")

    say(f"{arguments.clock} tree of {arguments.def_file}")
    say(f"{len(stars):6d} nets")
    for master, count in sorted(collections.Counter(master for master, _, _ in cells.values()).items()):
        say(f"{count:6d} {master}")
    for kind, legend in legends.items():
        say(f"{sum(1 for name in kinds if kinds[name] == kind):6d} {legend}")
    say(f"{dummies:6d} dummy loads")
    for kind, legend in [("flop", "flop"), ("lane", "lane"), ("sram", "SRAM")]:
        depths = [depth for sink, _, depth, _ in sinks if sink == kind]
        if depths:
            spread = collections.Counter(depths)
            say(f"{len(depths):6d} {legend} clock pins at depth {min(depths)} to {max(depths)} "
                f"({', '.join(f'{depth}: {spread[depth]}' for depth in sorted(spread))})")
    for sink, instance, depth, _ in sorted(sinks):
        if sink == "lane":
            say(f"       {instance} clk at depth {depth}")
    for load, count in sorted(other.items()):
        say(f"{count:6d} other loads {load}")
    say("depth counts the buffers and gates from the port to the pin, the root included")

    # DRAWING
    # Sizes are given in pixels of the picture and turned into microns by
    # the scale, since the view draws texts and lines at a fixed pixel size.
    margin = 12
    row = 20
    scale = die.width() / (arguments.width - 2 * margin)
    legend_rows = 2
    picture = db.DBox(die.left - margin * scale, die.bottom - (margin + row * (legend_rows + 1)) * scale,
                      die.right + margin * scale, die.top + margin * scale)
    height = round(picture.height() / scale)

    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("clock_tree")
    styles = {}

    def layer(colour, fill=False, width=1):
        number = len(styles) + 1
        styles[number] = (colour, fill, width)
        return top.shapes(layout.layer(number, 0))

    def caption(string, x, y, valign=db.VAlign.VAlignTop):
        text = db.DText(string, x, y)
        text.valign = valign
        labels.insert(text)

    def square(point, pixels):
        return db.DBox(point, point).enlarged(pixels * scale / 2, pixels * scale / 2)

    colours = {"root": 0xd62728, "lane": 0x9467bd, "tree": 0x1f77b4, "leaf delay": 0x17becf,
               "unit gate": 0x2ca02c, "sram gate": 0xff7f0e}
    order = ["tree", "leaf delay", "unit gate", "sram gate", "lane", "root"]
    blocks = layer(0x8090a0)
    outline = layer(0x000000)
    leaves = layer(0xa8a8a8)
    tree_nets = {kind: layer(colours[kind], width=1 if kind == "tree" else 2) for kind in order}
    markers = {kind: layer(colours[kind], fill=True) for kind in order}
    pin_markers = layer(0x000000, width=2)
    # The view marks every text's origin in its layer's colour, so the layer
    # is white and the text colour is set apart.
    labels = layer(0xffffff)

    # BLOCKS
    # A block's name goes in the corner away from its clock pin.
    outline.insert(die)
    clock_pins = {instance: point for _, instance, _, point in sinks}
    for name, (master, x, y, orient) in components.items():
        if master in ("mud_lane", setup["sram"]):
            _, box = placement(name)
            blocks.insert(box)
            label = re.sub(r"\.u_sram$", "", name).replace(".", "\n.", 1 if master == setup["sram"] else 0)
            if name in clock_pins and clock_pins[name].y > box.center().y:
                caption(label, box.left + 3 * scale, box.bottom + 2 * scale, db.VAlign.VAlignBottom)
            else:
                caption(label, box.left + 3 * scale, box.top - 2 * scale)

    # NETS, CELLS AND PINS
    for driver, start, loads in stars:
        for load, end in loads:
            if load in cells or load in ("lane", "sram"):
                tree_nets[kinds.get(driver, "root")].insert(db.DEdge(start, end))
            else:
                leaves.insert(db.DEdge(start, end))
            if load in ("lane", "sram"):
                pin_markers.insert(square(end, 9))
    for name, (master, point, depth) in cells.items():
        markers[kinds[name]].insert(square(point, 8 if master == "sg13g2_slgcp_1" or kinds[name] == "root" else 4))
    port = db.DPoint(*ports[arguments.clock])
    pin_markers.insert(square(port, 9))
    caption(arguments.clock, port.x + 8 * scale, port.y - 4 * scale)

    # LEGEND
    entries = [(markers[kind], legends[kind]) for kind in colours if kind in kinds.values()]
    entries += [(leaves, "leaves to flops"), (pin_markers, "port, lane and SRAM clock pins")]
    columns = (len(entries) + legend_rows - 1) // legend_rows
    for number, (shapes, legend) in enumerate(entries):
        x = die.left + (number // legend_rows) * (die.width() / columns)
        y = die.bottom - (margin + row * (number % legend_rows + 1)) * scale
        swatch = square(db.DPoint(x + 6 * scale, y), 10)
        if shapes is leaves:
            shapes.insert(db.DEdge(swatch.left, y, swatch.right, y))
        else:
            shapes.insert(swatch)
        caption(legend, x + 18 * scale, y, db.VAlign.VAlignCenter)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-font", "0"), ("apply-text-trans", "false"), ("text-color", "#000000")]:
        view.set_config(key, value)
    view.clear_layers()
    for number, (colour, fill, width) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.save_image_with_options(arguments.png_file, arguments.width, height, 0, 2, 0, picture, False)
    if not os.path.isfile(arguments.png_file):
        fail(f"{arguments.png_file} not written")
    say(f"{arguments.png_file} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
