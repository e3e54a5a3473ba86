#!/usr/bin/env python3

import argparse
import os
import re
import sys

# LIMITS
IDLE_SHARE = 0.15
ANNOTATED_SHARE = 0.95

RECORD = re.compile(r"^(\d+\.\d+) ns record (\d+) finished in (\d+) cycles$")
FIGURE = re.compile(r"^FIGURE (idle_start_ns|idle_end_ns) (\d+(?:\.\d+)?)$")
FAULT = re.compile(r"ERROR|BENCH FAIL|Assertion|%Error|%Fatal")
LOAD_RECORD = 2


class CheckError(Exception):
    pass


def read_log(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise CheckError(str(error))


def bench_lines(lines):
    """The record and idle lines that the bench prints, in order."""
    return [line for line in lines if RECORD.match(line) or FIGURE.match(line)]


def windows(args):
    """Load and idle windows from the RTL run of the workload. The load
    window is as long as the bench's idle stretch and lies at the middle of
    the second record, which runs while the first reads out and the third
    streams in. Tracing a whole busy record took over half an hour."""
    lines = read_log(args.log)
    if "BENCH PASS" not in lines or any(FAULT.search(line) for line in lines):
        raise CheckError(f"{args.log}: the RTL run of the workload did not pass")
    records = {int(match.group(2)): match for match in map(RECORD.match, lines) if match}
    figures = {match.group(1): float(match.group(2)) for match in map(FIGURE.match, lines) if match}
    if LOAD_RECORD not in records or len(figures) != 2:
        raise CheckError(f"{args.log}: no record {LOAD_RECORD} or no idle figures")
    end = float(records[LOAD_RECORD].group(1))
    start = end - int(records[LOAD_RECORD].group(3)) * args.period
    middle = (start + end) / 2
    half = (figures["idle_end_ns"] - figures["idle_start_ns"]) / 2
    if half <= 0 or 2 * half > end - start:
        raise CheckError(f"{args.log}: the idle stretch does not fit in a record")
    print(f"load {middle - half:.1f} {middle + half:.1f}")
    print(f"idle {figures['idle_start_ns']:.1f} {figures['idle_end_ns']:.1f}")


def duration(args):
    """Verilator counts a SAIF's DURATION and T0 from time zero, not from the
    window's start, while it counts TC and T1 over the window alone. The
    DURATION is set to the window's length, so that OpenSTA divides the
    toggles by the window."""
    scales = {"1ps": 1e-3, "1ns": 1.0, "1fs": 1e-6, "10ps": 1e-2, "100ps": 0.1}
    scale = None
    done = False
    temporary = args.saif + ".new"
    try:
        with open(args.saif) as source, open(temporary, "w") as target:
            for number, line in enumerate(source):
                if not done:
                    match = re.match(r"^\(TIMESCALE (\S+)\)$", line.strip())
                    if match:
                        if match.group(1) not in scales:
                            raise CheckError(f"{args.saif}: unparsed line '{line.strip()}'")
                        scale = scales[match.group(1)]
                    match = re.match(r"^\(DURATION (\d+)\)$", line.strip())
                    if match and scale:
                        length = round((args.end - args.start) / scale)
                        if int(match.group(1)) < length:
                            raise CheckError(f"{args.saif}: DURATION {match.group(1)} is shorter than the window")
                        line = f"(DURATION {length})\n"
                        done = True
                    elif number > 20:
                        raise CheckError(f"{args.saif}: no TIMESCALE or DURATION in its header")
                target.write(line)
    except OSError as error:
        raise CheckError(str(error))
    os.replace(temporary, args.saif)


def standard_cell_power(text, window):
    """Total and macro power in watts from report_power."""
    found = {}
    for line in text:
        fields = line.split()
        if fields and fields[0] in ("Macro", "Total") and len(fields) >= 5:
            try:
                found[fields[0]] = float(fields[4])
            except ValueError:
                raise CheckError(f"{window} window: unparsed power line '{line}'")
    if "Total" not in found or "Macro" not in found:
        raise CheckError(f"{window} window: no Total or Macro line in the power report")
    return found["Total"] - found["Macro"], found["Macro"]


def annotation_share(text, window):
    counts = {}
    for line in text:
        match = re.match(r"^(vcd|saif|input|unannotated) +(\d+)$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise CheckError(f"{window} window: no annotation count")
    annotated = counts.get("saif", 0)
    pins = sum(counts.values())
    return annotated / pins, annotated, pins


def report(args):
    rtl = bench_lines(read_log(args.rtl_log))
    results = {}
    notes = []
    sections = {}
    current = None
    header = []
    for line in read_log(args.power):
        if line.startswith("WINDOW "):
            current = line.split()[1]
            sections[current] = []
        elif current:
            sections[current].append(line)
        else:
            header.append(line)
    for window, log in (("load", args.load_log), ("idle", args.idle_log)):
        lines = read_log(log)
        faults = [line for line in lines if FAULT.search(line)]
        if faults:
            raise CheckError(f"{window} run: {faults[0]}")
        if not any(line.startswith("power window: closed") for line in lines):
            raise CheckError(f"{window} run ended before its window closed")
        ran = bench_lines(lines)
        if ran != rtl[:len(ran)] or not ran:
            raise CheckError(f"{window} run departs from the RTL run at '{(ran + ['nothing'])[0]}'")
        if window not in sections:
            raise CheckError(f"no {window} window in {args.power}")
        share, annotated, pins = annotation_share(sections[window], window)
        if share < ANNOTATED_SHARE:
            notes.append(f"{window} window: activity on {100 * share:.1f}% of the pins, under {ANNOTATED_SHARE:.0%}")
        cells, macros = standard_cell_power(sections[window], window)
        results[window] = (cells, macros, annotated, pins)

    ratio = results["idle"][0] / results["load"][0]
    passed = ratio <= IDLE_SHARE
    lines = [f"inputs: {args.inputs}", f"wires: {' '.join(header).replace('wires ', '')}", ""]
    rows = [("window", "from ns", "to ns", "cells mW", "SRAMs mW", "pins with activity")]
    for window in ("load", "idle"):
        cells, macros, annotated, pins = results[window]
        start, end = args.windows[window]
        rows.append((window, start, end, f"{1e3 * cells:.3f}", f"{1e3 * macros:.3f}", f"{annotated} of {pins}"))
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append(f"idle over load, standard cells: {100 * ratio:.1f}% against at most {100 * IDLE_SHARE:.0f}%")
    lines += notes
    lines.append("")
    if not passed:
        lines.append(f"idle-power: FAIL, idle {100 * ratio:.1f}% of load")
    elif notes:
        lines.append("idle-power: FAIL, " + "; ".join(notes))
    else:
        lines.append("idle-power: PASS")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if passed and not notes else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("windows")
    first.add_argument("log")
    first.add_argument("--period", type=float, required=True)
    third = commands.add_parser("duration")
    third.add_argument("saif")
    third.add_argument("start", type=float)
    third.add_argument("end", type=float)
    second = commands.add_parser("report")
    second.add_argument("report")
    second.add_argument("--power", required=True)
    second.add_argument("--rtl-log", required=True)
    second.add_argument("--load-log", required=True)
    second.add_argument("--idle-log", required=True)
    second.add_argument("--windows", required=True, help="file written by the windows command")
    second.add_argument("--inputs", default="")
    args = parser.parse_args()
    try:
        if args.command == "windows":
            windows(args)
            return 0
        if args.command == "duration":
            duration(args)
            return 0
        spans = {}
        for line in read_log(args.windows):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("load", "idle"):
                raise CheckError(f"{args.windows}: unparsed line '{line}'")
            spans[fields[0]] = (fields[1], fields[2])
        if set(spans) != {"load", "idle"}:
            raise CheckError(f"{args.windows}: no load or idle window")
        args.windows = spans
        return report(args)
    except CheckError as error:
        print(f"idle-power: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
