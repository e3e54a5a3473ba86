#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DUMP_SCRIPT = os.path.join(ROOT, "scripts", "floorplan_dump.tcl")
SETUP = os.path.join(ROOT, "build", "tech", "setup.tcl")

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# TARGETS
LANE_UTILIZATION = 0.52
LANE_UTILIZATION_TOLERANCE = 0.02
LANE_LONG_EDGE_UM = 1590.0
PLAIN_CHANNEL_UM = 30.0
LANE_CHAINS = 4
TOP_CHAINS = {16: "clk", 17: "clk", 18: "stream_clk"}
LANE_ORIENT = {("west", "south"): "R0", ("east", "south"): "MY",
               ("west", "north"): "MX", ("east", "north"): "R180"}
TOP_SIGNAL_LAYER = {"mud_lane": "Metal5", "mud": "TopMetal1"}
SUPPLY_LAYER = {"mud_lane": "TopMetal1", "mud": "TopMetal2"}

PASSTHROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FILL = re.compile(r"^sg13g2_(fill|decap)")
SCAN_DATA_PINS = ("SCD",)
FLOP_OUTPUTS = ("Q", "Q_N")


class CheckError(Exception):
    pass


class Design:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.core = None
        self.rows = []
        self.layers = {}
        self.blockages = []
        self.mterms = defaultdict(dict)
        self.insts = {}
        self.conns = defaultdict(dict)
        self.ipins = defaultdict(dict)
        self.ports = {}
        self.name = None
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                # odb escapes the brackets of bus bits (scan_in\[0\])
                fields = line.replace("\\", "").split()
                if not fields:
                    continue
                try:
                    self.read(fields)
                except (ValueError, IndexError) as error:
                    raise CheckError(f"dump line {number} not understood: {line.strip()} ({error})")
                if fields[0] == "end":
                    ended = True
        if not ended or self.units is None or self.die is None:
            raise CheckError(f"dump {path} is incomplete")
        self.build_nets()

    def um(self, value):
        return value / self.units

    def box(self, fields):
        return tuple(self.um(int(value)) for value in fields)

    def read(self, fields):
        kind = fields[0]
        if kind == "design":
            self.name = fields[1]
        elif kind == "units":
            self.units = int(fields[1])
        elif kind == "die":
            self.die = self.box(fields[1:5])
        elif kind == "core":
            self.core = self.box(fields[1:5])
        elif kind == "row":
            self.rows.append(self.box(fields[2:6]))
        elif kind in ("min_layer", "max_layer"):
            self.layers[kind] = None if fields[1] == "-" else fields[1]
        elif kind == "blockage":
            self.blockages.append((fields[1], self.box(fields[2:6])))
        elif kind == "mterm":
            self.mterms[fields[1]][fields[2]] = (fields[3], fields[4])
        elif kind == "inst":
            name, master, kind_, orient, status = fields[1:6]
            halo = None if fields[10] == "-" else self.box(fields[10:14])
            self.insts[name] = {"master": master, "type": kind_, "orient": orient,
                                "status": status, "box": self.box(fields[6:10]), "halo": halo}
        elif kind == "conn":
            self.conns[fields[1]][fields[2]] = fields[3]
        elif kind == "ipin":
            self.ipins[fields[1]][fields[2]] = self.box(fields[3:7])
        elif kind == "port":
            name, direction, signal, status, layer = fields[1:6]
            self.ports[name] = {"direction": direction, "signal": signal, "status": status,
                                "layer": layer, "box": self.box(fields[6:10]), "net": fields[10]}
        elif kind == "end":
            pass
        else:
            raise ValueError(f"unknown record {kind}")

    def build_nets(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for inst, pins in self.conns.items():
            master = self.insts[inst]["master"]
            for pin, net in pins.items():
                direction = self.mterms[master].get(pin, ("INPUT", "SIGNAL"))[0]
                if direction == "OUTPUT":
                    self.driver[net] = ("inst", inst, pin)
                else:
                    self.loads[net].append(("inst", inst, pin))
        for port, info in self.ports.items():
            if info["net"] == "-":
                continue
            if info["direction"] == "INPUT":
                self.driver[info["net"]] = ("port", port, None)
            else:
                self.loads[info["net"]].append(("port", port, None))

    def is_block(self, inst):
        return self.insts[inst]["type"] == "BLOCK"

    def is_cell(self, inst):
        return self.insts[inst]["type"].startswith("CORE")

    def output_net(self, inst):
        master = self.insts[inst]["master"]
        for pin, net in self.conns[inst].items():
            if self.mterms[master].get(pin, ("",))[0] == "OUTPUT":
                return net
        return None

    def input_net(self, inst, pin=None):
        master = self.insts[inst]["master"]
        for name, net in self.conns[inst].items():
            if pin is not None and name != pin:
                continue
            if self.mterms[master].get(name, ("",))[0] == "INPUT":
                return net
        return None

    def sinks(self, net, seen=None):
        """Loads of a net, looking through buffers and inverters."""
        seen = set() if seen is None else seen
        found = []
        if net in seen:
            return found
        seen.add(net)
        for load in self.loads.get(net, []):
            kind, name, pin = load
            if kind == "inst" and PASSTHROUGH.match(self.insts[name]["master"]):
                found.extend(self.sinks(self.output_net(name), seen))
            else:
                found.append(load)
        return found

    def clock_root(self, net, depth=0):
        """The port that clocks a net, looking back through buffers and clock gates."""
        if depth > 64:
            return "loop"
        source = self.driver.get(net)
        if source is None:
            return "undriven"
        kind, name, pin = source
        if kind == "port":
            return name
        master = self.insts[name]["master"]
        if PASSTHROUGH.match(master):
            return self.clock_root(self.input_net(name), depth + 1)
        if CLOCK_GATE.match(master):
            return self.clock_root(self.input_net(name, "CLK"), depth + 1)
        return f"{master}:{name}"


def side_of(box, die, tolerance=0.01):
    x1, y1, x2, y2 = box
    dx1, dy1, dx2, dy2 = die
    if abs(x1 - dx1) <= tolerance:
        return "west"
    if abs(x2 - dx2) <= tolerance:
        return "east"
    if abs(y1 - dy1) <= tolerance:
        return "south"
    if abs(y2 - dy2) <= tolerance:
        return "north"
    return "inside"


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def base_name(port):
    return port.split("[")[0]


def bit_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, passed, item, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        if not passed:
            self.failed += 1

    def note(self, item, detail):
        self.lines.append(f"NOTE {item}: {detail}")


def read_setup():
    if not os.path.isfile(SETUP):
        raise CheckError(f"missing {SETUP}; build the technology set-up first")
    tech = {}
    with open(SETUP) as handle:
        for line in handle:
            match = re.match(r"set tech\(([\w,]+)\) (.*)$", line.strip())
            if match:
                tech[match.group(1)] = match.group(2).strip("{}")
    for key in ("tech_lef", "cell_lef", "sram_lef", "sram"):
        if key not in tech:
            raise CheckError(f"{SETUP} sets no tech({key})")
    return tech


def dump(path, extra_lefs, workdir):
    tech = read_setup()
    output = os.path.join(workdir, "floorplan.dump")
    environment = dict(os.environ)
    environment["FLOORPLAN_INPUT"] = path
    environment["FLOORPLAN_DUMP"] = output
    environment["FLOORPLAN_LEFS"] = " ".join([tech["tech_lef"], tech["cell_lef"], tech["sram_lef"]] + extra_lefs)
    command = ["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", DUMP_SCRIPT]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad did not finish: {error}")
    if result.returncode != 0 or not os.path.isfile(output):
        raise CheckError(f"openroad failed on {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return Design(output), tech


def flow_layers(level):
    """The signal layer range set in the level's flow scripts."""
    folder = os.path.join(ROOT, "flow", "lane" if level == "mud_lane" else "top")
    found = []
    if os.path.isdir(folder):
        for name in sorted(os.listdir(folder)):
            if not name.endswith(".tcl"):
                continue
            with open(os.path.join(folder, name)) as handle:
                for line in handle:
                    match = re.search(r"set_routing_layers\b.*-signal\s+(\w+)-(\w+)", line)
                    if match:
                        found.append((name, match.group(1), match.group(2)))
    return found


# SHARED CHECKS

def gap_between(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def check_keepouts(design, report):
    macros = [name for name in design.insts if design.is_block(name)]
    cells = [design.insts[name]["box"] for name in design.insts if design.is_cell(name)]
    for macro in sorted(macros):
        info = design.insts[macro]
        x1, y1, x2, y2 = info["box"]
        halo = info["halo"]
        keep = info["box"] if halo is None else (x1 - halo[0], y1 - halo[1], x2 + halo[2], y2 + halo[3])
        inside = sum(1 for cell in cells if overlap(cell, keep))
        nearest = min((gap_between(cell, info["box"]) for cell in cells), default=float("inf"))
        halo_text = "none in the database" if halo is None else "{:.1f} {:.1f} {:.1f} {:.1f} um".format(*halo)
        report.check(inside == 0, f"keepout/{macro}",
                     f"halo {halo_text}, nearest cell {nearest:.2f} um away, {inside} cells inside")


def check_macro_facing(design, report, masters):
    die_x, die_y = centre(design.die)
    for macro in sorted(name for name in design.insts if design.insts[name]["master"] in masters):
        info = design.insts[macro]
        pins = design.ipins.get(macro, {})
        if not pins:
            report.check(False, f"facing/{macro}", "no signal pins read")
            continue
        macro_x, macro_y = centre(info["box"])
        pin_x = sum(centre(shape)[0] for shape in pins.values()) / len(pins)
        pin_y = sum(centre(shape)[1] for shape in pins.values()) / len(pins)
        width = info["box"][2] - info["box"][0]
        height = info["box"][3] - info["box"][1]
        wrong = []
        if abs(pin_x - macro_x) > 0.25 * width and (pin_x - macro_x) * (die_x - macro_x) < 0:
            wrong.append("x")
        if abs(pin_y - macro_y) > 0.25 * height and (pin_y - macro_y) * (die_y - macro_y) < 0:
            wrong.append("y")
        report.check(not wrong, f"facing/{macro}",
                     f"{info['master']} {info['orient']}, pins at ({pin_x - macro_x:+.0f}, {pin_y - macro_y:+.0f}) um from its centre"
                     + (f", facing away from the centre in {' and '.join(wrong)}" if wrong else ""))


def check_layers(design, report, level):
    top_signal = LAYERS.index(TOP_SIGNAL_LAYER[level])
    stored = design.layers.get("max_layer")
    settings = flow_layers(level)
    if stored:
        report.check(LAYERS.index(stored) <= top_signal if stored in LAYERS else False, "layers/database",
                     f"signal routing up to {stored}, allowed up to {TOP_SIGNAL_LAYER[level]}")
    for name, low, high in settings:
        report.check(high in LAYERS and LAYERS.index(high) <= top_signal, f"layers/{name}",
                     f"set_routing_layers -signal {low}-{high}, allowed up to {TOP_SIGNAL_LAYER[level]}")
    if not stored and not settings:
        report.check(False, "layers/settings", "no routing layer range in the database or the flow scripts")
    for port, info in sorted(design.ports.items()):
        if info["signal"] in ("POWER", "GROUND"):
            report.check(info["layer"] == SUPPLY_LAYER[level], f"layers/{port}",
                         f"supply pin on {info['layer']}, expected {SUPPLY_LAYER[level]}")
        elif info["layer"] not in LAYERS[:top_signal + 1]:
            report.check(False, f"layers/{port}", f"pin on {info['layer']}, above {TOP_SIGNAL_LAYER[level]}")


def trace_chain(design, start_net, report, label, stop_pins):
    """Flops of one chain, from the net of its scan input to the port or block pin that ends it."""
    flops = []
    net = start_net
    visited = set()
    while True:
        sinks = [sink for sink in design.sinks(net)
                 if (sink[0] == "inst" and sink[2] in SCAN_DATA_PINS)
                 or (sink[0] == "port" and base_name(sink[1]) == "scan_out")
                 or (sink[0] == "inst" and design.is_block(sink[1]) and base_name(sink[2]) in stop_pins)]
        if len(sinks) != 1:
            report.check(False, f"chain/{label}",
                         f"after {len(flops)} flops the chain reaches {len(sinks)} scan inputs or outputs")
            return flops, None
        kind, name, pin = sinks[0]
        if kind == "port" or design.is_block(name):
            return flops, sinks[0]
        if name in visited:
            report.check(False, f"chain/{label}", f"loops back to {name}")
            return flops, None
        visited.add(name)
        flops.append(name)
        outputs = [design.conns[name].get(pin_name) for pin_name in FLOP_OUTPUTS]
        outputs = [output for output in outputs if output]
        if not outputs:
            report.check(False, f"chain/{label}", f"{name} has no output connected")
            return flops, None
        net = outputs[0]


def check_flops(design, report):
    flops = [name for name in design.insts if FLOP.match(design.insts[name]["master"])]
    plain = [name for name in flops if not SCAN_FLOP.match(design.insts[name]["master"])]
    report.check(not plain, "scan/replaced",
                 f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                 + (f" (first plain one {plain[0]})" if plain else ""))
    return [name for name in flops if SCAN_FLOP.match(design.insts[name]["master"])]


def domain_of(design, flop):
    net = design.conns[flop].get("CLK")
    return design.clock_root(net) if net else "unclocked"


def check_chain_domains(design, report, label, flops, expected):
    domains = defaultdict(int)
    for flop in flops:
        domains[domain_of(design, flop)] += 1
    text = ", ".join(f"{count} on {domain}" for domain, count in sorted(domains.items()))
    report.check(list(domains) == [expected], f"chain/{label}",
                 f"{len(flops)} flops, {text or 'none'}, expected one domain {expected}")


# LANE

def check_lane(design, report, freeze):
    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    core_area = area(design.core)
    cells = [name for name in design.insts if design.is_cell(name) and not FILL.match(design.insts[name]["master"])]
    macros = [name for name in design.insts if design.is_block(name)]
    cell_area = sum(area(design.insts[name]["box"]) for name in cells)
    macro_area = sum(area(design.insts[name]["box"]) for name in macros)
    utilization = (cell_area + macro_area) / core_area
    detail = (f"{utilization:.1%} ({cell_area / 1e6:.3f} mm2 cells + {macro_area / 1e6:.3f} mm2 SRAM "
              f"in {core_area / 1e6:.3f} mm2 core), outline {width:.0f} x {height:.0f} um, aspect {width / height:.2f}")
    if freeze:
        report.check(abs(utilization - LANE_UTILIZATION) <= LANE_UTILIZATION_TOLERANCE, "utilization",
                     detail + f", target {LANE_UTILIZATION:.0%} at RTL freeze")
    else:
        report.note("utilization", detail + f", target {LANE_UTILIZATION:.0%} at RTL freeze")
    report.check(max(width, height) >= LANE_LONG_EDGE_UM, "outline/long_edge",
                 f"{max(width, height):.0f} um, at least {LANE_LONG_EDGE_UM:.0f} um for two banks end to end")

    check_keepouts(design, report)
    check_macro_facing(design, report, {design.insts[name]["master"] for name in macros})

    # PIN SIDES
    # The lane is drawn with its inner corner at the north-east, and every
    # signal pin sits on the north or east edge in the half next to it.
    for port, info in sorted(design.ports.items()):
        if info["signal"] in ("POWER", "GROUND"):
            continue
        if info["status"] == "UNPLACED" or info["layer"] == "-":
            report.check(False, f"pins/{port}", "not placed")
            continue
        side = side_of(info["box"], die)
        x, y = centre(info["box"])
        near_corner = (side == "north" and x >= die[0] + width / 2) or (side == "east" and y >= die[1] + height / 2)
        report.check(near_corner, f"pins/{port}",
                     f"{side} edge at ({x:.1f}, {y:.1f}) um, expected at the north-east inner corner")

    check_layers(design, report, "mud_lane")

    # SCAN
    scan_flops = check_flops(design, report)
    on_chains = 0
    for chain in range(LANE_CHAINS):
        port = f"scan_in[{chain}]"
        if port not in design.ports:
            report.check(False, f"chain/{chain}", f"no port {port}")
            continue
        flops, end = trace_chain(design, design.ports[port]["net"], report, str(chain), ())
        if end is None:
            continue
        report.check(end == ("port", f"scan_out[{chain}]", None), f"chain/{chain}/end",
                     f"ends at {end[1]}, expected scan_out[{chain}]")
        check_chain_domains(design, report, str(chain), flops, "clk")
        on_chains += len(flops)
    report.check(on_chains == len(scan_flops), "chain/all_flops",
                 f"{on_chains} of {len(scan_flops)} scan flops lie on the {LANE_CHAINS} chains")


# TOP

def top_side(port):
    name = base_name(port)
    if name.startswith("s_axis_") or name in ("stream_clk", "stream_rst_n"):
        return "west"
    if name.startswith("m_axis_"):
        return "east"
    if name.startswith("s_axil_") or name in ("clk", "rst_n", "axil_phase", "axil_rst_n",
                                              "scan_en", "test_mode", "scan_in", "scan_out"):
        return "north"
    return None


def quadrant(box, die):
    x, y = centre(box)
    die_x, die_y = centre(die)
    return ("west" if x < die_x else "east", "south" if y < die_y else "north")


def channel_between(a, b):
    """The rectangle between two boxes that face each other, with its width, or None."""
    if a[0] < b[2] and b[0] < a[2]:
        low, high = (a, b) if a[3] <= b[1] else (b, a)
        if low[3] > high[1]:
            return None
        span = (max(a[0], b[0]), min(a[2], b[2]))
        return (span[0], low[3], span[1], high[1]), high[1] - low[3], "vertical"
    if a[1] < b[3] and b[1] < a[3]:
        left, right = (a, b) if a[2] <= b[0] else (b, a)
        if left[2] > right[0]:
            return None
        span = (max(a[1], b[1]), min(a[3], b[3]))
        return (left[2], span[0], right[0], span[1]), right[0] - left[2], "horizontal"
    return None


def check_top(design, report):
    die = design.die
    lanes = sorted(name for name in design.insts if design.insts[name]["master"] == "mud_lane")
    macros = [name for name in design.insts if design.is_block(name)]
    cells = [name for name in design.insts if design.is_cell(name) and not FILL.match(design.insts[name]["master"])]
    report.check(len(lanes) == 4, "lanes/count", f"{len(lanes)} instances of mud_lane")

    # LANE ORIENTATION
    for lane in lanes:
        info = design.insts[lane]
        where = quadrant(info["box"], die)
        expected = LANE_ORIENT[where]
        report.check(info["orient"] == expected and info["status"] in ("FIRM", "LOCKED", "COVER"),
                     f"lanes/{lane}", f"{'-'.join(reversed(where))} corner, {info['orient']} {info['status']}, expected {expected} fixed")

    check_keepouts(design, report)
    check_macro_facing(design, report, {design.insts[name]["master"] for name in macros})

    # LANE CHANNELS
    cell_boxes = [design.insts[name]["box"] for name in cells]
    for lane in lanes:
        nearest = {}
        box = design.insts[lane]["box"]
        for other in macros:
            if other == lane:
                continue
            found = channel_between(box, design.insts[other]["box"])
            if found is None:
                continue
            rectangle, gap, axis = found
            other_x, other_y = centre(design.insts[other]["box"])
            lane_x, lane_y = centre(box)
            direction = (("north" if other_y > lane_y else "south") if axis == "vertical"
                         else ("east" if other_x > lane_x else "west"))
            if direction not in nearest or gap < nearest[direction][1]:
                nearest[direction] = (other, gap, rectangle)
        for direction, (other, gap, rectangle) in sorted(nearest.items()):
            inside = sum(1 for cell in cell_boxes if overlap(cell, rectangle))
            plain = inside == 0
            report.check(not plain or gap <= PLAIN_CHANNEL_UM, f"channel/{lane}/{direction}",
                         f"{gap:.1f} um to {other}, {inside} top cells"
                         + (f", a plain channel (at most {PLAIN_CHANNEL_UM:.0f} um)" if plain else ", top region"))

    # TOP REGION DENSITY
    free = area(design.core) - sum(area(design.insts[name]["box"]) for name in macros)
    cell_area = sum(area(box) for box in cell_boxes)
    report.note("density", f"{cell_area / 1e6:.3f} mm2 of top cells in {free / 1e6:.3f} mm2 of top region, "
                           f"{cell_area / free:.1%}")

    # PIN SIDES
    for port, info in sorted(design.ports.items()):
        if info["signal"] in ("POWER", "GROUND"):
            continue
        expected = top_side(port)
        if info["status"] == "UNPLACED" or info["layer"] == "-":
            report.check(False, f"pins/{port}", "not placed")
            continue
        side = side_of(info["box"], die)
        report.check(expected is not None and side == expected, f"pins/{port}",
                     f"{side} edge, expected {expected or 'no rule for this port'}")

    check_layers(design, report, "mud")

    # SCAN
    scan_flops = check_flops(design, report)
    on_chains = 0
    for chain in range(19):
        port = f"scan_in[{chain}]"
        if port not in design.ports:
            report.check(False, f"chain/{chain}", f"no port {port}")
            continue
        flops, end = trace_chain(design, design.ports[port]["net"], report, str(chain), ("scan_in",))
        if end is None:
            continue
        if chain in TOP_CHAINS:
            report.check(end == ("port", f"scan_out[{chain}]", None), f"chain/{chain}/end",
                         f"ends at {end[1]}, expected scan_out[{chain}]")
            check_chain_domains(design, report, str(chain), flops, TOP_CHAINS[chain])
            on_chains += len(flops)
            continue
        lane = f"u_lane_{chain // 4}"
        expected_pin = f"scan_in[{chain % 4}]"
        report.check(not flops and end[1] == lane and end[2] == expected_pin, f"chain/{chain}/into",
                     f"{port} reaches {end[1]}/{end[2]} through {len(flops)} top flops, expected {lane}/{expected_pin}")
        lane_out = design.conns.get(lane, {}).get(f"scan_out[{chain % 4}]")
        targets = design.sinks(lane_out) if lane_out else []
        report.check(targets == [("port", f"scan_out[{chain}]", None)], f"chain/{chain}/out",
                     f"{lane}/scan_out[{chain % 4}] reaches {', '.join(sink[1] for sink in targets) or 'nothing'}")
    report.check(on_chains == len(scan_flops), "chain/all_flops",
                 f"{on_chains} of {len(scan_flops)} top scan flops lie on chains 16 to 18")


def main():
    parser = argparse.ArgumentParser(description="Check a placed database against the floorplan and scan targets.")
    parser.add_argument("level", choices=["mud_lane", "mud"])
    parser.add_argument("input", help="placed .odb, or .def")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a .def, such as the lane abstract")
    parser.add_argument("--freeze", action="store_true", help="hold the lane to its utilization target")
    parser.add_argument("--report", help="also write the result here")
    args = parser.parse_args()

    report = Report()
    try:
        with tempfile.TemporaryDirectory() as workdir:
            design, _ = dump(os.path.abspath(args.input), args.lef, workdir)
        if design.name != args.level:
            raise CheckError(f"{args.input} holds {design.name}, not {args.level}")
        if args.level == "mud_lane":
            check_lane(design, report, args.freeze)
        else:
            check_top(design, report)
    except CheckError as error:
        report.check(False, "input", str(error))

    failed = [line for line in report.lines if line.startswith("FAIL")]
    shown = [line for line in report.lines if not line.startswith("PASS")]
    text = "\n".join(report.lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    for line in shown[:200]:
        print(line)
    passed = len(report.lines) - len(failed) - sum(1 for line in report.lines if line.startswith("NOTE"))
    print(f"check_floorplan {args.level}: {passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
