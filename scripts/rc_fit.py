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


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance of each net in pF."""
    names = {}
    totals = {}
    scale = None
    section = None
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
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    raise CheckError(f"{path}: unparsed line '{line.strip()}'")
                name = fields[1]
                name = names.get(name, name)
                totals[plain(name)] = float(fields[2]) * scale
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if not totals:
        raise CheckError(f"{path}: no nets")
    return totals


def add_length(lengths, net, layer, length):
    if layer not in LAYERS:
        raise CheckError(f"unknown layer {layer} on {net}")
    lengths[net][layer] += length


def read_guides(path, units):
    """Length of each net on each layer from global-route guides. A guide is
    one gcell wide, so its length is its long side less its short side."""
    lengths = defaultdict(lambda: defaultdict(float))
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 1 and fields[0] not in "()":
                net = plain(fields[0])
            elif len(fields) == 5 and net:
                x1, y1, x2, y2 = (int(value) for value in fields[:4])
                width, height = abs(x2 - x1), abs(y2 - y1)
                add_length(lengths, net, fields[4], (max(width, height) - min(width, height)) / units)
            elif fields[0] not in "()":
                raise CheckError(f"{path}: unparsed line '{line.strip()}'")
    return lengths


def read_def(path):
    """Length of each net on each layer from the routed wires of a DEF."""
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
    parser.add_argument("--def", dest="def_file", help="routed DEF that gives each net's layer")
    parser.add_argument("--guides", help="global-route guides that give each net's layer")
    parser.add_argument("--units", type=float, default=1000.0, help="database units per micron of the guides")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    name = f"{args.level} {args.corner}"

    try:
        estimate = read_spef(args.estimate)
        reference = read_spef(args.reference)
        if args.def_file:
            lengths = read_def(args.def_file)
        elif args.guides:
            lengths = read_guides(args.guides, args.units)
        else:
            raise CheckError("no DEF or guides for the layers")

        errors = defaultdict(list)
        long_nets = 0
        unmatched = []
        for net, layers in lengths.items():
            total = sum(layers.values())
            if total <= LONG_NET_UM:
                continue
            long_nets += 1
            if net not in estimate or net not in reference or reference[net] <= 0:
                unmatched.append(net)
                continue
            layer = max(layers, key=layers.get)
            errors[layer].append((estimate[net] - reference[net]) / reference[net])
        if long_nets == 0:
            raise CheckError("no net over 100 um")
        if len(unmatched) > (1 - MATCHED_SHARE) * long_nets:
            raise CheckError(f"{len(unmatched)} of {long_nets} long nets missing from a SPEF, first {unmatched[:3]}")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"rc-fit: FAIL, {name}: {error}")
        return 1

    # The report keeps the layer table that scripts/layer_rc_fit.py reads.
    rows = [("layer", "nets", "mean_error", "mean_abs_error", "limit", "result")]
    misses = []
    for layer in LAYERS:
        values = errors.get(layer)
        if not values:
            continue
        mean = sum(values) / len(values)
        mean_abs = sum(abs(value) for value in values) / len(values)
        passed = abs(mean) <= LIMIT
        rows.append((layer, str(len(values)), f"{100 * mean:+.1f}%", f"{100 * mean_abs:.1f}%",
                     f"{100 * LIMIT:.0f}%", "PASS" if passed else "FAIL"))
        if not passed:
            misses.append(f"{layer} {100 * mean:+.1f}%")
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    lines = [f"# {line}" for line in args.title.splitlines()]
    lines.append(f"# {long_nets} nets over {LONG_NET_UM:.0f} um, {len(unmatched)} not in both SPEFs, "
                 "each on the layer that holds most of its length")
    lines.append(f"level {args.level}")
    lines.append(f"corner {args.corner}")
    for row in rows:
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
