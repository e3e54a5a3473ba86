import argparse
import fnmatch
import hashlib
import os
import re
import sys

# DONT-USE REASONS
# From the comments of flow/tech/generate.tcl and the stages that place
# these cells themselves. A barred cell without a reason stops the folder.
EVERY_STAGE = [
    ("sg13g2_lgcp_1", "clock gate: the design instantiates its gates by hand behind mud_clock_gate, so no tool may add one"),
    ("sg13g2_slgcp_1", "clock gate: the design instantiates its gates by hand behind mud_clock_gate, so no tool may add one"),
    ("sg13g2_ebufn_*", "tri-state driver, which has no use in a synchronous block"),
    ("sg13g2_einvn_*", "tri-state driver, which has no use in a synchronous block"),
    ("sg13g2_sighold", "bus holder, which has no use in a synchronous block"),
    ("sg13g2_dfrbp_2", "barred by the platform"),
]
SYNTHESIS_ONLY = [
    ("sg13g2_sdf*", "scan flop: scan_replace swaps them in at the floorplan"),
    ("sg13g2_dlygate*", "delay cell: added only by hold repair"),
    ("sg13g2_dlh*", "latch: latches stand only inside the clock gate cell"),
    ("sg13g2_dll*", "latch: latches stand only inside the clock gate cell"),
    ("sg13g2_tiehi", "tie cell: repair_tie_fanout places them at the floorplan"),
    ("sg13g2_tielo", "tie cell: repair_tie_fanout places them at the floorplan"),
    ("sg13g2_antennanp", "antenna diode: placed at the lane inputs before global route and by repair_antennas"),
    ("sg13g2_fill_*", "filler: filler_placement adds them before detailed route"),
    ("sg13g2_decap_*", "decap: the flow fills with the sg13g2_fill cells only"),
]


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def reasons(args):
    rows = []
    missing = []
    for path, table, where in ((args.dont_use, EVERY_STAGE, "every stage"),
                               (args.synth_dont_use, EVERY_STAGE + SYNTHESIS_ONLY, "synthesis")):
        for cell in read_list(path):
            reason = next((text for pattern, text in table if fnmatch.fnmatchcase(cell, pattern)), None)
            if reason is None:
                missing.append(f"{cell} ({where})")
            rows.append(f"{cell:22} {where:12} {reason}")
    if missing:
        print(f"handoff-folder: FAIL, barred cells without a reason: {missing}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(f"{'cell':22} {'barred in':12} reason\n")
        handle.write("\n".join(rows) + "\n")
    return 0


def read_ports(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            slacks[words[0]] = [None if word == "none" else float(word) for word in words[1:]]
    if not slacks:
        raise ValueError(f"{path} holds no ports")
    return slacks


def readback(args):
    """The port slacks from the resolved SDC against those from the project SDC."""
    try:
        project = read_ports(args.project)
        resolved = read_ports(args.resolved)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.label}: {error}")
        return 1
    if set(project) != set(resolved):
        print(f"FAIL {args.label}: ports differ, {sorted(set(project) ^ set(resolved))[:5]}")
        return 1
    off = []
    for port, values in sorted(project.items()):
        for side, value, other in zip(("setup", "hold"), values, resolved[port]):
            if (value is None) != (other is None) or (value is not None and abs(value - other) > args.tolerance):
                off.append(f"{port} {side} {value} against {other}")
    if off:
        print(f"FAIL {args.label}: {len(off)} port slacks differ with the resolved SDC (first {off[:5]})")
        return 1
    print(f"PASS {args.label}: {len(project)} ports, every slack within {args.tolerance * 1000:.0f} ps with the resolved SDC")
    return 0


# README
CORNER_ORDER = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
DESCRIPTIONS = [
    ("*/*.gds", "layout, the top cell and every cell below it"),
    ("*/*.lef", "abstract: outline, pins and obstructions"),
    ("*/*_slow_1p08V_125C.lib", "timing view, slow corner"),
    ("*/*_typ_1p20V_25C.lib", "timing view, typical corner"),
    ("*/*_fast_1p32V_m40C.lib", "timing view, fast corner"),
    ("*/*_power.v", "final netlist with supply pins"),
    ("*/*.v", "final netlist without supply pins"),
    ("*/*.spef", "extracted parasitics of the corner in the name"),
    ("*/sdc/*.sdc", "constraints of the mode and corner in the name, port budgets as plain delays"),
    ("timing/*/summary.rpt", "worst slack, TNS and violations"),
    ("timing/*/setup_paths.rpt", "20 worst setup paths of each group"),
    ("timing/*/hold_paths.rpt", "20 worst hold paths of each group"),
    ("timing/*/ports.rpt", "worst setup and hold slack of every port"),
    ("timing/*/electrical.rpt", "slew, capacitance and fanout violators"),
    ("timing/*/skew.rpt", "clock skew"),
    ("timing/*/readback.txt", "the resolved SDC read back against the project SDC"),
    ("tech/dont_use_reasons.txt", "barred cells with the reason for each"),
    ("tech/antenna_fill.txt", "antenna and fill commands of the flow"),
    ("tech/layer_rc.tcl", "fitted layer RC table, as committed"),
    ("tech/*", "generated technology set-up"),
    ("margins/*", "stage margin table and correlation data"),
    ("power/*", "power under load and idle"),
]


def describe(path):
    for pattern, text in DESCRIPTIONS:
        if fnmatch.fnmatch(path, pattern):
            return text
    return ""


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def readme(args):
    files = []
    for root, folders, names in os.walk(args.folder):
        folders.sort()
        for name in sorted(names):
            path = os.path.relpath(os.path.join(root, name), args.folder)
            if path != "README.txt" and not path.startswith("work/"):
                files.append(path)
    if not files:
        print(f"handoff-folder: FAIL, {args.folder} is empty")
        return 1
    summaries = []
    for path in files:
        if path.endswith("summary.rpt"):
            values = {}
            with open(os.path.join(args.folder, path)) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) == 2:
                        values[words[0]] = words[1]
            try:
                order = (args.level.index(values["level"]) if values["level"] in args.level else len(args.level),
                         values["mode"], CORNER_ORDER.index(values["corner"]) if values["corner"] in CORNER_ORDER else 9)
                summaries.append(order + (f"{values['level']:9} {values['mode']:6} {values['corner']:16} "
                                 f"{float(values['setup_worst_slack']):+8.3f} {float(values['setup_tns']):9.3f} "
                                 f"{float(values['hold_worst_slack']):+8.3f} {float(values['hold_tns']):9.3f}",))
            except (KeyError, ValueError):
                print(f"handoff-folder: FAIL, {path} lacks a figure")
                return 1
    with open(os.path.join(args.folder, "README.txt"), "w") as handle:
        handle.write("Dragonfish-MUD hand-off views\n\n")
        handle.write(f"Levels: {' '.join(args.level)}. Written by make handoff-folder from {args.source}.\n")
        handle.write("Every timing view and report was made with one corner loaded, from that corner's SPEF.\n\n")
        for note in args.note:
            handle.write(note + "\n\n")
        if summaries:
            handle.write("Timing (ns)\n\n")
            handle.write(f"{'level':9} {'mode':6} {'corner':16} {'setup':>8} {'TNS':>9} {'hold':>8} {'TNS':>9}\n")
            handle.write("\n".join(row[-1] for row in sorted(summaries)) + "\n\n")
        handle.write("Files\n\n")
        width = max(len(path) for path in files)
        for path in files:
            full = os.path.join(args.folder, path)
            handle.write(f"{path:{width}} {os.path.getsize(full):>12} {digest(full)[:16]} {describe(path)}\n")
    print(f"handoff-folder: {len(files)} files listed in {os.path.join(args.folder, 'README.txt')}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Pieces of the hand-off folder")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("reasons")
    command.add_argument("dont_use")
    command.add_argument("synth_dont_use")
    command.add_argument("out")
    command = commands.add_parser("readback")
    command.add_argument("project")
    command.add_argument("resolved")
    command.add_argument("--label", required=True)
    command.add_argument("--tolerance", type=float, default=0.001, help="ns")
    command = commands.add_parser("readme")
    command.add_argument("folder")
    command.add_argument("--level", action="append", required=True)
    command.add_argument("--source", required=True)
    command.add_argument("--note", action="append", default=[])
    args = parser.parse_args()
    return {"reasons": reasons, "readback": readback, "readme": readme}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
