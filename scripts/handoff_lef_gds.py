import argparse
import os
import sys

import klayout.db as db

PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "TAPERRULE", "NETEXPR"}


def read_lef(path, macro):
    """Outline and pin shapes of one macro: (width, height), {pin: {(layer, x1, y1, x2, y2)}} in microns."""
    size = None
    pins = {}
    inside = False
    pin = None
    in_port = False
    layer = None
    depth_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if not inside:
                if words[:2] == ["MACRO", macro]:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro and pin is None and not depth_obs:
                break
            if depth_obs:
                if words == ["END"]:
                    depth_obs = False
                continue
            if pin is None:
                if words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError(f"{where}: unreadable SIZE line")
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    pins.setdefault(pin, set())
                elif words[0] == "OBS":
                    depth_obs = True
                elif words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                    if words[0] == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                        raise ValueError(f"{where}: origin {words[1]} {words[2]}, the check expects 0 0")
                else:
                    raise ValueError(f"{where}: unparsed line in macro {macro}: {line.strip()}")
                continue
            if in_port:
                if words == ["END"]:
                    in_port = False
                    layer = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None or len(words) < 6:
                        raise ValueError(f"{where}: unreadable RECT line")
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    pins[pin].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                else:
                    raise ValueError(f"{where}: unparsed line in a port of {pin}: {line.strip()}")
                continue
            if words[0] == "PORT":
                in_port = True
            elif words[0] == "END":
                if len(words) < 2 or words[1] != pin:
                    raise ValueError(f"{where}: END of pin {pin} expected")
                pin = None
            elif words[0] not in PIN_KEYWORDS:
                raise ValueError(f"{where}: unparsed line in pin {pin}: {line.strip()}")
    if not inside:
        raise ValueError(f"{path} has no macro {macro}")
    if size is None:
        raise ValueError(f"{path}: macro {macro} has no SIZE")
    return size, pins


def read_map(path):
    """GDS layers of pin shapes and of pin labels, by LEF layer name."""
    shapes = {}
    labels = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) != 4:
                continue
            name, purposes, layer, datatype = words
            purposes = purposes.split(",")
            if name == "NAME" and purposes[0].endswith("/PIN"):
                labels[purposes[0][:-4]] = (int(layer), int(datatype))
            elif "PIN" in purposes and "NET" not in purposes and "VIA" not in purposes:
                shapes[name] = (int(layer), int(datatype))
    if not shapes or not labels:
        raise ValueError(f"{path} maps no pin layers")
    return shapes, labels


def read_gds(path, top, shape_layers, label_layers):
    """Top cell box and pin shapes by name in database units, and problems with their labels."""
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{path} has no cell {top}")
    pins = {}
    problems = []
    for layer_name, (layer, datatype) in shape_layers.items():
        shape_index = layout.find_layer(layer, datatype)
        label_index = layout.find_layer(*label_layers[layer_name]) if layer_name in label_layers else None
        boxes = []
        if shape_index is not None:
            for shape in cell.shapes(shape_index).each():
                if not shape.is_box():
                    problems.append(f"a pin shape on {layer_name} that is no rectangle: {shape}")
                    continue
                boxes.append([shape.box, shape.property(1)])
        texts = []
        if label_index is not None:
            texts = [shape.text for shape in cell.shapes(label_index).each() if shape.is_text()]
        # A label names the shape that holds it. The stream gives every shape
        # its net's name as a property, so a shape without a label (a further
        # strap of a supply pin) is named by that, where a label on the same
        # layer carries the same name.
        labelled = {text.string for text in texts}
        names = [None] * len(boxes)
        for text in texts:
            holders = [index for index, (box, net) in enumerate(boxes) if box.contains(db.Point(text.x, text.y))]
            if len(holders) != 1:
                problems.append(f"label {text.string} on {layer_name} at ({text.x}, {text.y}) lies on {len(holders)} pin shapes")
            for index in holders:
                if names[index] is not None and names[index] != text.string:
                    problems.append(f"pin shape {boxes[index][0]} on {layer_name} has labels {names[index]} and {text.string}")
                names[index] = text.string
        for (box, net), name in zip(boxes, names):
            if name is None and net in labelled:
                name = net
            if name is None:
                problems.append(f"pin shape {box} on {layer_name} ({net}) has no label")
                continue
            pins.setdefault(name, set()).add((layer_name, box.left, box.bottom, box.right, box.top))
    return cell.bbox(), layout.dbu, pins, sorted(set(problems))


def main():
    parser = argparse.ArgumentParser(description="LEF outline and pins against the GDS top cell")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the LEF/DEF layer map that the GDS was streamed with")
    args = parser.parse_args()

    for path in (args.lef, args.gds, args.map):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL lef-gds: {path} is missing or empty")
            return 1
    try:
        shape_layers, label_layers = read_map(args.map)
        (width, height), lef_pins = read_lef(args.lef, args.top)
        box, dbu, gds_pins, problems = read_gds(args.gds, args.top, shape_layers, label_layers)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL lef-gds: {error}")
        return 1

    passed = True
    lef_box = (0, 0, round(width / dbu), round(height / dbu))
    gds_box = (box.left, box.bottom, box.right, box.top)
    if lef_box == gds_box:
        print(f"PASS outline: {width:.2f} x {height:.2f} um in the LEF and the GDS top cell")
    else:
        print(f"FAIL outline: LEF {width:.3f} x {height:.3f} um, GDS top cell box {[value * dbu for value in gds_box]} um")
        passed = False

    unknown = sorted({shape[0] for shapes in lef_pins.values() for shape in shapes} - set(shape_layers))
    if unknown:
        print(f"FAIL pin layers: the map has no pin layer for {unknown}")
        passed = False

    missing = sorted(set(lef_pins) - set(gds_pins))
    extra = sorted(set(gds_pins) - set(lef_pins))
    if missing or extra:
        print(f"FAIL pin names: {len(missing)} LEF pins not in the GDS (first {missing[:5]}), "
              f"{len(extra)} GDS pins not in the LEF (first {extra[:5]})")
        passed = False
    else:
        print(f"PASS pin names: {len(lef_pins)} pins in both")

    moved = []
    shape_count = 0
    for name in sorted(set(lef_pins) & set(gds_pins)):
        lef_shapes = {(layer, round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
                      for layer, x1, y1, x2, y2 in lef_pins[name]}
        shape_count += len(lef_shapes)
        if lef_shapes != gds_pins[name]:
            only_lef = sorted(lef_shapes - gds_pins[name])[:2]
            only_gds = sorted(gds_pins[name] - lef_shapes)[:2]
            moved.append(f"{name} LEF {only_lef} GDS {only_gds}")
    if moved:
        print(f"FAIL pin shapes: {len(moved)} pins differ in layer or position (first {moved[:3]})")
        passed = False
    else:
        print(f"PASS pin shapes: {shape_count} shapes on the same layers at the same places")

    if problems:
        print(f"FAIL pin labels: {len(problems)} problems (first {problems[:5]})")
        passed = False
    else:
        print("PASS pin labels: every pin shape named, every label on a shape of its pin")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
