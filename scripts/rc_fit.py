#!/usr/bin/env python3

import argparse
import sys
from collections import defaultdict

# LIMITS
LIMIT = 0.10
LONG_NET_UM = 100.0
MATCHED_SHARE = 0.95

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
R_UNITS = {"OHM": 1e-3, "KOHM": 1.0}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance of each net in pF, total resistance in kOhm (the sum
    of its resistors), and the pins of each net other than antenna diodes."""
    names = {}
    totals = {}
    resistances = {}
    pins = {}
    scale = None
    r_scale = None
    section = None
    part = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(str(error))
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    raise CheckError(f"{path}: unparsed line '{line.strip()}'")
                scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in R_UNITS:
                    raise CheckError(f"{path}: unparsed line '{line.strip()}'")
                r_scale = float(fields[1]) * R_UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                if len(fields) != 3 or scale is None or r_scale is None:
                    raise CheckError(f"{path}: unparsed line '{line.strip()}'")
                name = fields[1]
                net = plain(names.get(name, name))
                totals[net] = float(fields[2]) * scale
                resistances[net] = 0.0
                pins[net] = set()
                part = None
            elif section == "nets" and line.startswith(("*I ", "*P ")):
                fields = line.split()
                if "*D" in fields and "antenna" in fields[fields.index("*D") + 1]:
                    continue
                instance, colon, pin = fields[1].rpartition(":")
                pins[net].add(plain(names.get(instance, instance) + colon + pin if colon else names.get(pin, pin)))
            elif section == "nets" and line.startswith("*"):
                # *CONN, *CAP, *RES and *END open or close a net's parts.
                part = "res" if line.startswith("*RES") else None
            elif section == "nets" and part == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    raise CheckError(f"{path}: unparsed line '{line.strip()}'")
                resistances[net] += float(fields[3]) * r_scale
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if not totals:
        raise CheckError(f"{path}: no nets")
    return totals, resistances, pins


def add_length(lengths, net, layer, length):
    if layer not in LAYERS:
        raise CheckError(f"unknown layer {layer} on {net}")
    lengths[net][layer] += length


def read_lengths(path):
    """Estimated wire of each net on each layer, in um."""
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:1] != ["net"] or not set(header[1:]) <= set(LAYERS) or len(header) < 2:
            raise CheckError(f"{path}: no layer header")
        for line in handle:
            fields = line.split()
            if len(fields) != len(header):
                raise CheckError(f"{path}: unparsed line '{line.strip()}'")
            lengths[plain(fields[0])] = {layer: float(value) for layer, value in zip(header[1:], fields[1:])}
    if not lengths:
        raise CheckError(f"{path}: no nets")
    return lengths


def read_def(path, clock_nets=None):
    """Length of each net on each layer from the routed wires of a DEF, and
    the names of the nets that it marks USE CLOCK in clock_nets."""
    lengths = defaultdict(lambda: defaultdict(float))
    units = None
    in_nets = False
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text.append(line)
    if units is None or not text:
        raise CheckError(f"{path}: no units or no NETS section")
    for statement in "".join(text).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        net = plain(tokens[1])
        if clock_nets is not None and "USE" in tokens and tokens[tokens.index("USE") + 1] == "CLOCK":
            clock_nets.add(net)
        if "ROUTED" not in tokens:
            continue
        index = tokens.index("ROUTED") + 1
        layer = None
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "NEW":
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token == "+":
                break
            if layer is None:
                layer = token
                index += 1
                continue
            if token == "(":
                closing = tokens.index(")", index)
                point = tokens[index + 1:closing]
                x = last[0] if point[0] == "*" else float(point[0])
                y = last[1] if point[1] == "*" else float(point[1])
                if last is not None:
                    add_length(lengths, net, layer, (abs(x - last[0]) + abs(y - last[1])) / units)
                last = (x, y)
                index = closing + 1
                continue
            if token in ("RECT", "VIRTUAL"):
                closing = tokens.index(")", index + 2)
                index = closing + 1
                continue
            index += 1
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--estimate", required=True, help="SPEF of the estimate")
    parser.add_argument("--reference", required=True, help="SPEF of the extraction")
    parser.add_argument("--lengths", required=True, help="estimated wire of each net on each layer")
    parser.add_argument("--def", dest="def_file", help="routed DEF that gives each net's length")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    name = f"{args.level} {args.corner}"

    try:
        estimate, estimate_r, estimate_pins = read_spef(args.estimate)
        reference, reference_r, reference_pins = read_spef(args.reference)
        estimated = read_lengths(args.lengths)
        clock_nets = set()
        routed = read_def(args.def_file, clock_nets) if args.def_file else estimated

        # A net whose pins differ between the two databases was rebuilt after
        # global route (a buffer, a split or a move in the ECO), so its
        # extraction is of another wire and it is left out.
        groups = defaultdict(list)
        long_nets = 0
        unmatched = []
        rebuilt = []
        for net, layers in routed.items():
            if sum(layers.values()) <= LONG_NET_UM:
                continue
            long_nets += 1
            if (net not in estimate or net not in reference or net not in estimated or reference[net] <= 0
                    or reference_r[net] <= 0):
                unmatched.append(net)
                continue
            if estimate_pins[net] != reference_pins[net]:
                rebuilt.append(net)
                continue
            wire = estimated[net]
            if sum(wire.values()) <= 0:
                unmatched.append(net)
                continue
            groups[max(wire, key=wire.get)].append(net)
        if long_nets == 0:
            raise CheckError("no net over 100 um")
        if len(unmatched) > (1 - MATCHED_SHARE) * long_nets:
            raise CheckError(f"{len(unmatched)} of {long_nets} long nets missing from a SPEF or the estimate, "
                             f"first {unmatched[:3]}")
        compared = long_nets - len(unmatched)
        if len(rebuilt) > (1 - MATCHED_SHARE) * compared:
            raise CheckError(f"{len(rebuilt)} of {compared} long nets with other pins in the extraction, "
                             f"first {rebuilt[:3]}")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"rc-fit: FAIL, {name}: {error}")
        return 1

    # The report keeps the layer and wire tables of capacitance and of
    # resistance that scripts/layer_rc_fit.py reads. A wire row gives, for
    # the nets of one layer, the mean estimated wire on each layer per fF of
    # extraction; an rwire row, per kOhm of extracted resistance (the sum of
    # a net's resistors, which the estimate's vias add to as well).
    rows = [("layer", "nets", "mean_error", "mean_abs_error", "limit", "result")]
    wire_rows = [("wire",) + tuple(LAYERS)]
    r_rows = [("resistance", "nets", "mean_error", "mean_abs_error", "limit", "result")]
    rwire_rows = [("rwire",) + tuple(LAYERS)]
    misses = []
    for layer in LAYERS:
        nets = groups.get(layer)
        if not nets:
            continue
        for table, kind, got, want, unit in ((rows, "", estimate, reference, 1e3),
                                             (r_rows, " resistance", estimate_r, reference_r, 1.0)):
            errors = [(got[net] - want[net]) / want[net] for net in nets]
            mean = sum(errors) / len(errors)
            mean_abs = sum(abs(error) for error in errors) / len(errors)
            passed = abs(mean) <= LIMIT
            table.append((layer, str(len(nets)), f"{100 * mean:+.1f}%", f"{100 * mean_abs:.1f}%",
                          f"{100 * LIMIT:.0f}%", "PASS" if passed else "FAIL"))
            if not passed:
                misses.append(f"{layer}{kind} {100 * mean:+.1f}%")
        per_fF = [sum(estimated[net].get(other, 0.0) / (1e3 * reference[net]) for net in nets) / len(nets)
                  for other in LAYERS]
        wire_rows.append((layer,) + tuple(f"{value:.5g}" for value in per_fF))
        per_kOhm = [sum(estimated[net].get(other, 0.0) / reference_r[net] for net in nets) / len(nets)
                    for other in LAYERS]
        rwire_rows.append((layer,) + tuple(f"{value:.5g}" for value in per_kOhm))
    # The placement estimate has one resistance per um for signal and one for
    # clock nets, and no vias: for each kind, the estimated wire of its long
    # nets per kOhm of their extracted resistance.
    kind_rows = [("rkind", "nets", "um_per_kOhm")]
    for kind in ("signal", "clock"):
        nets = [net for layer_nets in groups.values() for net in layer_nets
                if (net in clock_nets) == (kind == "clock")]
        if nets:
            per_kOhm = sum(sum(estimated[net].values()) for net in nets) / sum(reference_r[net] for net in nets)
            kind_rows.append((kind, str(len(nets)), f"{per_kOhm:.5g}"))
    lines = [f"# {line}" for line in args.title.splitlines()]
    lines.append(f"# {long_nets} nets over {LONG_NET_UM:.0f} um, {len(unmatched)} not in both SPEFs, "
                 f"{len(rebuilt)} with other pins in the extraction, "
                 "each on the layer that holds most of its estimated wire")
    lines.append(f"level {args.level}")
    lines.append(f"corner {args.corner}")
    for table in (rows, wire_rows, r_rows, rwire_rows, kind_rows):
        widths = [max(len(row[index]) for row in table) for index in range(len(table[0]))]
        for row in table:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    verdict = f"rc-fit: FAIL, {name}: " + ", ".join(misses) if misses else f"rc-fit: PASS, {name}"
    lines.append(f"# {verdict}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(verdict)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
