#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time

STAGES = ["place", "cts", "grt"]
FIGURES = [
    ("setup WNS", "wns.rpt", re.compile(r"^worst slack max (-?\d+(?:\.\d+)?)$")),
    ("setup TNS", "tns.rpt", re.compile(r"^tns max (-?\d+(?:\.\d+)?)$")),
    ("hold WNS", "hold.rpt", re.compile(r"^worst slack min (-?\d+(?:\.\d+)?)$")),
]


def read_figure(path, pattern):
    """The figure of a one-line report, None when the file is missing."""
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != 1 or not pattern.match(lines[0]):
        raise ValueError(f"{path}: unparsed report {lines[:2]}")
    return float(pattern.match(lines[0]).group(1))


def read_routed(paths, pattern):
    """The worst figure over the corners' extracted reports, None when any is missing."""
    values = []
    for path in paths:
        if not os.path.isfile(path):
            return None
        with open(path) as handle:
            found = [pattern.match(line.strip()) for line in handle]
        found = [match for match in found if match]
        if len(found) != 1:
            raise ValueError(f"{path}: unparsed report")
        values.append(float(found[0].group(1)))
    return min(values) if values else None


def text(value):
    return "missing" if value is None else f"{value:.2f}"


def change(before, after):
    if before is None or after is None:
        return ""
    return f"{after - before:+.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--root", default="build", help="folder that holds each level's stage folders")
    parser.add_argument("--level", action="append", nargs="+", required=True,
                        metavar=("NAME", "ROUTED_REPORT"),
                        help="level name, then its extracted report of each corner")
    args = parser.parse_args()

    lines = []
    missing = []
    try:
        for name, *routed_reports in args.level:
            header = ["ns", "place", "cts", "change", "grt", "change", "routed", "change",
                      "place to routed", "cts to routed", "grt to routed"]
            rows = [header]
            for figure, file_name, pattern in FIGURES:
                stages = [read_figure(os.path.join(args.root, name, stage, "reports", file_name), pattern)
                          for stage in STAGES]
                routed = read_routed(routed_reports, pattern)
                for stage, value in zip(STAGES + ["routed"], stages + [routed]):
                    if value is None:
                        missing.append(f"{name} {stage}")
                place, cts, grt = stages
                rows.append([figure, text(place), text(cts), change(place, cts), text(grt), change(cts, grt),
                             text(routed), change(grt, routed), change(place, routed), change(cts, routed),
                             change(grt, routed)])
            widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
            lines.append(name)
            for row in rows:
                lines.append("  ".join(cell.rjust(width) if index else cell.ljust(width)
                                       for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
            for stage in STAGES:
                path = os.path.join(args.root, name, stage, "reports", "wns.rpt")
                if os.path.isfile(path):
                    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
                    lines.append(f"  {stage}: {os.path.dirname(path)}, written {stamp}")
            lines.append(f"  routed: {', '.join(routed_reports)}")
            lines.append("")
    except ValueError as error:
        print(f"margin-table: FAIL, {error}")
        return 1

    if missing:
        lines.append("margin-table: FAIL, missing " + ", ".join(dict.fromkeys(missing)))
    else:
        lines.append("margin-table: PASS")
    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(report)
    print(report, end="")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
