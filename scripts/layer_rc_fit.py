#!/usr/bin/env python3
"""Fit the per-layer, per-corner RC table that placement, clock tree and global route read."""

import argparse
import re
import sys
from collections import defaultdict

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
ROUTING_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# Extraction scales nominal capacitance by these at the slow and fast
# corner, and leaves resistance at nominal, as sign-off and the flow's
# write_corner_spefs (flow/common.tcl) write their SPEFs.
CORNER_SCALE = {"slow_1p08V_125C": 1.12, "typ_1p20V_25C": 1.00, "fast_1p32V_m40C": 0.88}

NUMBER = r"[-+0-9.Ee]+"


def fail(message):
    print(f"layer-rc-fit: FAIL, {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle]
    except OSError as error:
        fail(str(error))


def read_base(path):
    layers, wires, vias = {}, {}, []
    for line in read_lines(path):
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(rf"set_layer_rc -layer (\S+) -resistance ({NUMBER}) -capacitance ({NUMBER})", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        match = re.fullmatch(rf"set_wire_rc -(signal|clock) -resistance ({NUMBER}) -capacitance ({NUMBER})", line)
        if match:
            wires[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        if re.fullmatch(r"set_layer_rc -via \S+ -resistance \S+", line):
            vias.append(line)
            continue
        fail(f"{path}: unparsed line '{line}'")
    if set(ROUTING_LAYERS) - set(layers) or set(wires) != {"signal", "clock"}:
        fail(f"{path}: layers or wire values missing")
    return layers, wires, vias


def read_table(path):
    """A table that this script wrote, as the values of each corner."""
    tables = {corner: ({}, {}, []) for corner in CORNERS}
    for line in read_lines(path):
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(set_(?:layer|wire)_rc) -corner (\S+) (.*)", line)
        if not match or match.group(2) not in tables:
            fail(f"{path}: unparsed line '{line}'")
        layers, wires, vias = tables[match.group(2)]
        plain = f"{match.group(1)} {match.group(3)}"
        found = re.fullmatch(rf"set_layer_rc -layer (\S+) -resistance ({NUMBER}) -capacitance ({NUMBER})", plain)
        if found:
            layers[found.group(1)] = (float(found.group(2)), float(found.group(3)))
            continue
        found = re.fullmatch(rf"set_wire_rc -(signal|clock) -resistance ({NUMBER}) -capacitance ({NUMBER})", plain)
        if found:
            wires[found.group(1)] = (float(found.group(2)), float(found.group(3)))
            continue
        if re.fullmatch(r"set_layer_rc -via \S+ -resistance \S+", plain):
            vias.append(plain)
            continue
        fail(f"{path}: unparsed line '{line}'")
    for corner, (layers, wires, vias) in tables.items():
        if set(ROUTING_LAYERS) - set(layers) or set(wires) != {"signal", "clock"}:
            fail(f"{path}: layers or wire values of {corner} missing")
    return tables


def read_report(path):
    """Corner, level and layer errors of one rc-fit report. Reports written
    before the check was run per level carry no level line."""
    corner, level, errors = None, None, {}
    for line in read_lines(path):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "layer":
            continue
        if fields[0] in ("corner", "level") and len(fields) == 2:
            if fields[0] == "corner":
                corner = fields[1]
            else:
                level = fields[1]
            continue
        match = re.fullmatch(r"([+-]\d+(?:\.\d+)?)%", fields[2]) if len(fields) >= 3 else None
        if not match or not fields[1].isdigit():
            fail(f"{path}: unparsed line '{line}'")
        errors[fields[0]] = (int(fields[1]), float(match.group(1)) / 100.0)
    if corner not in CORNERS or not errors:
        fail(f"{path}: no corner or no layers")
    return corner, level, errors


def combine(reports):
    """Net-weighted mean error of each layer over the levels of one corner."""
    nets, weighted = defaultdict(int), defaultdict(float)
    for errors in reports:
        for layer, (count, error) in errors.items():
            nets[layer] += count
            weighted[layer] += count * error
    return {layer: (nets[layer], weighted[layer] / nets[layer]) for layer in nets if nets[layer]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the kit's correlated layer RC")
    parser.add_argument("--measured-with",
                        help="the per-corner table that the reports were measured with, when not the kit's values")
    parser.add_argument("--report", action="append", required=True, help="rc-fit report of one level and corner")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base_layers, base_wires, base_vias = read_base(arguments.base)
    if arguments.measured_with:
        measured = read_table(arguments.measured_with)
    else:
        # The kit's values were applied unchanged at every corner.
        measured = {corner: (dict(base_layers), dict(base_wires), list(base_vias)) for corner in CORNERS}

    grouped = defaultdict(list)
    seen = set()
    for path in arguments.report:
        corner, level, errors = read_report(path)
        if (corner, level) in seen:
            fail(f"two reports of {level or 'one level'} at {corner}")
        seen.add((corner, level))
        grouped[corner].append((level, errors))

    # Capacitance of each routing layer divided by the measured ratio of
    # estimate to extraction for nets mostly on that layer, at the first
    # corner in the order typical, slow, fast that has reports. Metal1 stays
    # at the kit's near-zero value, since its nets' capacitance lies on the
    # layers above. The wire values follow the net-weighted mean. The other
    # corners take the fitted capacitance scaled as extraction scales it.
    # Resistance is the kit's at every corner, taken from the typical lines
    # of the measured table, since extraction leaves it at nominal.
    fit_corner = next((corner for corner in ["typ_1p20V_25C", "slow_1p08V_125C", "fast_1p32V_m40C"]
                       if corner in grouped), None)
    if fit_corner is None:
        fail("no report")
    typ_layers, typ_wires, _ = measured["typ_1p20V_25C"]
    layers, wires, vias = measured[fit_corner]
    errors = combine(errors for level, errors in grouped[fit_corner])
    nominal, weight, total = {}, 0.0, 0.0
    for layer, (resistance, capacitance) in layers.items():
        factor = 1.0
        if layer in ROUTING_LAYERS and layer in errors:
            nets, error = errors[layer]
            factor = 1.0 / (1.0 + error)
            weight += nets * factor
            total += nets
        nominal[layer] = (typ_layers[layer][0], capacitance * factor / CORNER_SCALE[fit_corner])
    mean = weight / total if total else 1.0
    nominal_wires = {kind: (typ_wires[kind][0], c * mean / CORNER_SCALE[fit_corner]) for kind, (r, c) in wires.items()}
    levels = sorted(level for level, errors in grouped[fit_corner] if level)
    fitted = {}
    for corner in CORNERS:
        scale = CORNER_SCALE[corner]
        fitted[corner] = (
            {layer: (r, c * scale) for layer, (r, c) in nominal.items()},
            {kind: (r, c * scale) for kind, (r, c) in nominal_wires.items()},
            vias,
            f"fit at {fit_corner}" + (f" ({', '.join(levels)})" if levels else "")
            + f", capacitance {scale:.2f} of nominal, resistance nominal",
        )

    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/layer_rc_fit.py from " + " ".join(arguments.report) + "\n")
        source = arguments.measured_with or "the kit's correlated values"
        out.write(f"# and {source}. Do not edit.\n")
        for corner in CORNERS:
            values, wire, vias, note = fitted[corner]
            out.write(f"\n# {corner}: {note}\n")
            for layer, (resistance, capacitance) in values.items():
                out.write(f"set_layer_rc -corner {corner} -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}\n")
            for kind in ("signal", "clock"):
                out.write(f"set_wire_rc -corner {corner} -{kind} -resistance {wire[kind][0]:.5E} -capacitance {wire[kind][1]:.5E}\n")
            for line in vias:
                out.write(line.replace("set_layer_rc ", f"set_layer_rc -corner {corner} ") + "\n")


if __name__ == "__main__":
    main()
