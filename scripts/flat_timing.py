#!/usr/bin/env python3

import argparse
import os
import re
import sys

# LIMITS
SKEW_NS = 0.6
INSERTION_NS = 5.1

FIELDS = {
    "unannotated_drivers": re.compile(r"^unannotated_drivers (\d+), none loaded$"),
    "setup_wns": re.compile(r"^setup_wns (-?\d+\.\d+) (\S+)$"),
    "setup_tns": re.compile(r"^setup_tns (-?\d+\.\d+)$"),
    "hold_wns": re.compile(r"^hold_wns (-?\d+\.\d+) (\S+)$"),
    "clock_pins": re.compile(r"^clock_pins (\d+)$"),
    "insertion_latest": re.compile(r"^insertion_latest (-?\d+\.\d+) (\S+)$"),
    "insertion_earliest": re.compile(r"^insertion_earliest (-?\d+\.\d+) (\S+)$"),
    "skew": re.compile(r"^skew (-?\d+\.\d+)$"),
    "range_lanes": re.compile(r"^range_lanes (-?\d+\.\d+) (-?\d+\.\d+)$"),
    "range_top": re.compile(r"^range_top (-?\d+\.\d+) (-?\d+\.\d+)$"),
}


def read_corner(path, corner):
    if not os.path.isfile(path):
        raise ValueError(f"{path} not found")
    values = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0] != f"corner {corner}":
        raise ValueError(f"{path} is not the report of {corner}")
    for line in lines[1:]:
        for name, pattern in FIELDS.items():
            match = pattern.match(line)
            if match:
                values[name] = match.groups()
                break
        else:
            raise ValueError(f"{path}: unparsed line '{line}'")
    missing = [name for name in FIELDS if name not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("corners", nargs="+")
    parser.add_argument("--inputs", default="")
    args = parser.parse_args()

    rows = []
    misses = []
    try:
        for corner in args.corners:
            values = read_corner(os.path.join(args.folder, f"{corner}.rpt"), corner)
            setup = float(values["setup_wns"][0])
            hold = float(values["hold_wns"][0])
            skew = float(values["skew"][0])
            latest = float(values["insertion_latest"][0])
            checks = [
                ("setup WNS", setup, ">= 0", setup >= 0, values["setup_wns"][1]),
                ("setup TNS", float(values["setup_tns"][0]), "", True, ""),
                ("hold WNS", hold, ">= 0", hold >= 0, values["hold_wns"][1]),
                ("core skew", skew, f"<= {SKEW_NS}", skew <= SKEW_NS,
                 f"{values['insertion_earliest'][1]} to {values['insertion_latest'][1]}"),
                ("insertion delay", latest, f"<= {INSERTION_NS}", latest <= INSERTION_NS,
                 values["insertion_latest"][1]),
            ]
            for name, figure, limit, passed, where in checks:
                verdict = ("PASS" if passed else "FAIL") if limit else ""
                rows.append((corner, name, f"{figure:.3f}", limit, verdict, where))
                if not passed:
                    misses.append(f"{name} {figure:.3f} ns at {corner}")
            rows.append((corner, "clk register pins", values["clock_pins"][0], "", "", ""))
            for part in ("lanes", "top"):
                low, high = (float(value) for value in values[f"range_{part}"])
                rows.append((corner, f"clk arrival, {part}", f"{low:.3f} to {high:.3f}", "", "", ""))
    except ValueError as error:
        print(f"flat-timing: FAIL, {error}")
        return 1

    lines = []
    if args.inputs:
        lines += [f"inputs: {args.inputs}", ""]
    widths = [max(len(row[index]) for row in rows + [("corner", "figure", "ns", "limit", "result", "where")])
              for index in range(6)]
    for row in [("corner", "figure", "ns", "limit", "result", "where")] + rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append("")
    if misses:
        lines.append("flat-timing: FAIL, " + "; ".join(misses))
    else:
        lines.append("flat-timing: PASS")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.folder, "report.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
