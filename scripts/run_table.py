#!/usr/bin/env python3
"""Stage rows of runs/runs.csv, read from one build's own stage reports and logs.

Each figure is read from the files that the flow writes under
BUILD/<level>/<stage>:

  WNS (ns)    wns.rpt, "worst slack max" (report_worst_slack -max), or
              wns_before.rpt of an ECO round
  TNS (ns)    tns.rpt, "tns max" (report_tns -max), or tns_before.rpt
  hold (ns)   hold.rpt, "worst slack min" (report_worst_slack -min), or
              hold_before.rpt
  overflow    grt: Total overflow of the router's final congestion report
              (GRT-0096) in grt.log, with the gcells of any congestion
              report of the repair's incremental routes
              (reports/congestion_repair*.rpt). ECO rounds: gcells listed
              in the round's congestion reports (reports/congestion*.rpt).
  DRC count   the last "[INFO DRT-0199] Number of violations" line of the
              stage's log, which must agree with reports/summary.rpt
  area (um2)  reports/area.rpt, "Design area" (report_design_area, cells and
              macros, fill left out)

TIMING

A stage's WNS, TNS and hold are those of its own database on its own
parasitics. The detailed route and the ECO rounds write no timing of their
result, so their figures come from the next session that loads that
database and reads the extraction of it. Folders are under BUILD/<level>:

  level     stage  timing reports                        parasitics
  mud_lane  place  place/reports/{wns,tns,hold}.rpt      placement estimate
  mud_lane  cts    cts/reports/{wns,tns,hold}.rpt        placement estimate
  mud_lane  grt    grt/reports/{wns,tns,hold}.rpt        global-route estimate
  mud_lane  drt    eco/reports/{wns,hold}_before.rpt     drt/spef
  mud_lane  eco    abstract/reports/{wns,tns,hold}.rpt   abstract
  mud_lane  final  abstract/reports/{wns,tns,hold}.rpt   abstract
  mud       place  place/reports/{wns,tns,hold}.rpt      placement estimate
  mud       cts    cts/reports/{wns,tns,hold}.rpt        placement estimate
  mud       grt    grt/reports/{wns,tns,hold}.rpt        global-route estimate
  mud       drt    eco/reports/*_before.rpt              drt/spef
  mud       eco    eco2/reports/*_before.rpt             eco/spef
  mud       eco2   eco3/reports/*_before.rpt             eco2/spef
  mud       eco3   final/reports/{wns,tns,hold}.rpt      final
  mud       final  final/reports/{wns,tns,hold}.rpt      final
  mud_eco   logic  timing/reports/*_before.rpt           logic/spef
  mud_eco   timing timing2/reports/*_before.rpt          timing/spef
  mud_eco   timing2 final/reports/{wns,tns,hold}.rpt     final
  mud_eco   final  final/reports/{wns,tns,hold}.rpt      final

The reset-crossing ECO (level mud_eco) lies under BUILD/eco/mud, and its
logic stage starts from the top's final database.

An extraction folder holds one SPEF a corner (<level>_<corner>.spef). The
extraction ahead of each ECO round runs in a session of its own on the
saved database of the stage before (EXTRACT_STAGE), and the round reads
it before it changes anything. The final stage of either level is the last
ECO round's database with the supplies connected again, so that round and
the final stage share one set of figures. The top's final stage extracts
its database and times it. The lane's final stage times nothing, and the
lane's views (flow/lane/abstract_spef.tcl) extract the final lane and time
it. The lane's ECO writes no TNS before its changes, so the lane's drt TNS
reads "not reported".

The reset-crossing ECO's sessions time one corner each: its rounds and the
reports of its final stage take setup from the slow corner alone and hold
from the fast corner alone (flow/eco/hold_list.tcl, flow/eco/report.tcl),
because with several corners loaded the fast view takes axil_clk's source
latency from the slow corner. Every other session below loads the three
corners, and the reports give the worst over all of them. Setup is worst at the slow corner, and on
closure runs 11 to 13b every WNS of a stage's own reports equals the worst
slack of the stage's paths.rpt, which is timed at slow_1p08V_125C alone.
Hold can come from any corner. The top's ECO rounds time their input with
scan_en and test_mode free, because they repair the shift paths too, so
the top's drt, eco and eco2 figures count those paths. Every other
session holds both at 0, as the functional SDC does. Timed both ways,
closure run 13b's final top gave the same three figures.

A report from a later session must be newer than each SPEF that it read,
and each SPEF newer than the timed stage's database, or the script stops,
because the report would then time another database. Where the session
that times a stage has not run (its log is missing), the stage's timing
reads "not reported" with a note on stderr.

CELLS WITHOUT A FIGURE

A cell reads "not run" where the flow has not yet run that step (overflow
before grt, DRC count before drt). It reads "not reported" where no file
holds such a figure:

* The lane's drt TNS (see above).
* The detailed route and the final stages run no global route, so they
  hold no overflow. The final stages run no detailed route either, so they
  hold no DRC count.
* The area of a stage that a build ran before the stage wrote its
  area.rpt. The top's detailed route and ECO rounds and the lane's final
  stage gained theirs after closure run 13b, and --without-area names such
  a stage. Without it, a missing area.rpt stops the script.

An incremental global route writes its congestion report only when gcells
overflow, so an ECO round without one reads 0. The lane's global route and
the ECO scripts do not remove an earlier run's reports, so a congestion
report older than the stage's input database stops the script.

A stage is reached when its database (<level>.odb) is there. A reached
stage with a missing or unreadable report stops the script with the file's
name, and a stage that was not reached gives no row.

CLOSURE RUNS 11 TO 13B

Each was written from its own build with --append runs/runs.csv and
--without-area for mud_lane:final, mud:drt, mud:eco, mud:eco2 and mud:eco3:

  --run closure_run_11 --date 2026-12-25 --commit 213ea0f
    --resumed mud:grt "213ea0f+01cc7f9 grt.tcl" 2026-12-25
  --run closure_run_12 --date 2026-12-25 --commit 6ddbdee
  --run closure_run_13 --date 2026-12-25 --commit cec9e0e
    --resumed mud:eco2 f58b99e 2026-12-26
  --run closure_run_13b --date 2026-12-26 --commit 85ab555
    --from mud_lane:eco --from mud:eco
"""

import argparse
import csv
import os
import re
import sys
from collections import namedtuple

COLUMNS = ["run", "date", "commit", "level", "stage reached", "WNS (ns)", "TNS (ns)", "hold (ns)",
           "overflow", "DRC count", "area (um2)", "source"]
SOURCE = "scripts/run_table.py"
NOT_RUN = "not run"
NOT_REPORTED = "not reported"

STAGES = {
    "mud_lane": ["place", "cts", "grt", "drt", "eco", "final"],
    "mud": ["place", "cts", "grt", "drt", "eco", "eco2", "eco3", "final"],
    "mud_eco": ["logic", "timing", "timing2", "final"],
}
INPUT_STAGE = {"place": "pdn", "cts": "place", "grt": "cts", "drt": "grt", "eco": "drt", "eco2": "eco",
               "eco3": "eco2", "timing": "logic", "timing2": "timing"}

# The reset-crossing ECO's stages lie under BUILD/eco/mud and start from the
# top's final database.
FOLDER = {"mud_eco": os.path.join("eco", "mud")}
DESIGN = {"mud_eco": "mud"}
INPUT_DATABASE = {("mud_eco", "logic"): os.path.join("mud", "final", "mud.odb")}

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# WHERE EACH STAGE IS TIMED
# Folders under BUILD/<level>: the session's own folder with its log, the
# report of each figure (None where the session writes none) and the
# extraction that it read (None for an estimate).
Timing = namedtuple("Timing", ["folder", "log", "reports", "parasitics"])
OWN = {"wns": "wns.rpt", "tns": "tns.rpt", "hold": "hold.rpt"}
BEFORE = {"wns": "wns_before.rpt", "tns": "tns_before.rpt", "hold": "hold_before.rpt"}
LANE_BEFORE = {"wns": "wns_before.rpt", "tns": None, "hold": "hold_before.rpt"}
TIMING = {
    ("mud_lane", "place"): Timing("place", "place.log", OWN, None),
    ("mud_lane", "cts"): Timing("cts", "cts.log", OWN, None),
    ("mud_lane", "grt"): Timing("grt", "grt.log", OWN, None),
    ("mud_lane", "drt"): Timing("eco", "eco.log", LANE_BEFORE, "drt/spef"),
    ("mud_lane", "eco"): Timing("abstract", "spef.log", OWN, "abstract"),
    ("mud_lane", "final"): Timing("abstract", "spef.log", OWN, "abstract"),
    ("mud", "place"): Timing("place", "place.log", OWN, None),
    ("mud", "cts"): Timing("cts", "cts.log", OWN, None),
    ("mud", "grt"): Timing("grt", "grt.log", OWN, None),
    ("mud", "drt"): Timing("eco", "eco.log", BEFORE, "drt/spef"),
    ("mud", "eco"): Timing("eco2", "eco2.log", BEFORE, "eco/spef"),
    ("mud", "eco2"): Timing("eco3", "eco3.log", BEFORE, "eco2/spef"),
    ("mud", "eco3"): Timing("final", "final.log", OWN, "final"),
    ("mud", "final"): Timing("final", "final.log", OWN, "final"),
    ("mud_eco", "logic"): Timing("timing", "timing.log", BEFORE, "logic/spef"),
    ("mud_eco", "timing"): Timing("timing2", "timing2.log", BEFORE, "timing/spef"),
    ("mud_eco", "timing2"): Timing("final", "final.log", OWN, "final"),
    ("mud_eco", "final"): Timing("final", "final.log", OWN, "final"),
}
ECO_ROUNDS = {"eco", "eco2", "eco3", "logic", "timing", "timing2"}
BEFORE_ROUTE = {"place", "cts"}

# REPORT LINES
NUMBER = r"-?\d+(?:\.\d+)?"
WNS = re.compile(rf"^worst slack max ({NUMBER})$")
TNS = re.compile(rf"^tns max ({NUMBER})$")
HOLD = re.compile(rf"^worst slack min ({NUMBER})$")
DESIGN_AREA = re.compile(r"^Design area (\d+(?:\.\d+)?) um\^2 \d+(?:\.\d+)?% utilization\.$")
CONGESTION_TABLE = re.compile(r"^\[INFO GRT-0096\] Final congestion report:$")
CONGESTION_TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+\d+(?:\.\d+)?%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$")
CONGESTED_GCELL = re.compile(r"^violation type:")
DRT_VIOLATIONS = re.compile(r"^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.$")
SUMMARY_LINE = re.compile(r"^(.*\S)\s+(\d+)$")
MARKER_KEYS = ["drc markers", "router markers"]
ANTENNA_KEYS = ["antenna nets", "antenna violations"]
STAGE_NAME = re.compile(r"^(mud_lane|mud_eco|mud):(\w+)$")
DATE = re.compile(r"^\d{4}-\d{2}-\d{2}$")


class RunTableError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, errors="replace") as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise RunTableError(f"{path}: {error.strerror}")


def one_value(path, pattern):
    values = [match.group(1) for match in map(pattern.match, read_lines(path)) if match]
    if len(values) != 1:
        raise RunTableError(f"{path}: {len(values)} lines match '{pattern.pattern}', expected 1")
    return values[0]


def route_overflow(log):
    lines = read_lines(log)
    starts = [index for index, line in enumerate(lines) if CONGESTION_TABLE.match(line)]
    if not starts:
        raise RunTableError(f"{log}: no final congestion report (GRT-0096)")
    for line in lines[starts[-1]:starts[-1] + 20]:
        match = CONGESTION_TOTAL.match(line)
        if match:
            return int(match.group(1))
    raise RunTableError(f"{log}: the last final congestion report (GRT-0096) has no Total line")


def summary(path):
    figures = {}
    for line in read_lines(path):
        match = SUMMARY_LINE.match(line)
        if not match:
            raise RunTableError(f"{path}: unreadable line '{line}'")
        figures[match.group(1)] = int(match.group(2))
    return figures


def first_key(figures, keys, path):
    for key in keys:
        if key in figures:
            return figures[key]
    raise RunTableError(f"{path}: no '{keys[0]}' line")


def level_folder(build, level):
    return os.path.join(build, FOLDER.get(level, level))


def listed_gcells(build, level, stage, prefix):
    reports = os.path.join(level_folder(build, level), stage, "reports")
    if (level, stage) in INPUT_DATABASE:
        input_database = os.path.join(build, INPUT_DATABASE[(level, stage)])
    else:
        input_database = os.path.join(level_folder(build, level), INPUT_STAGE[stage], f"{DESIGN.get(level, level)}.odb")
    if not os.path.isfile(input_database):
        raise RunTableError(f"{input_database}: missing, so the age of the congestion reports cannot be checked")
    gcells = 0
    for name in sorted(os.listdir(reports)):
        if not (name.startswith(prefix) and name.endswith(".rpt")):
            continue
        path = os.path.join(reports, name)
        if os.path.getmtime(path) < os.path.getmtime(input_database):
            raise RunTableError(f"{path}: older than {input_database}, left from an earlier run")
        gcells += sum(1 for line in read_lines(path) if CONGESTED_GCELL.match(line))
    return gcells


def stage_timing(build, level, stage):
    """WNS, TNS and hold of one reached stage's database on its own parasitics."""
    timing = TIMING[(level, stage)]
    folder = os.path.join(level_folder(build, level), timing.folder)
    design = DESIGN.get(level, level)
    if timing.folder != stage and not os.path.isfile(os.path.join(folder, timing.log)):
        print(f"run_table: {level} {stage} is timed in {folder}, which has no {timing.log}, "
              f"so its timing reads '{NOT_REPORTED}'", file=sys.stderr)
        return [NOT_REPORTED] * 3
    reports = {key: os.path.join(folder, "reports", name) for key, name in timing.reports.items() if name}

    # The timed database, its extraction and the reports must be in that order.
    if timing.parasitics:
        database = os.path.join(level_folder(build, level), stage, f"{design}.odb")
        spefs = [os.path.join(level_folder(build, level), timing.parasitics, f"{design}_{corner}.spef")
                 for corner in CORNERS]
        for path in spefs + list(reports.values()):
            if not os.path.isfile(path):
                raise RunTableError(f"{path}: missing")
        for spef in spefs:
            if os.path.getmtime(spef) < os.path.getmtime(database):
                raise RunTableError(f"{spef}: older than {database}, so it is not that database's extraction")
            for report in reports.values():
                if os.path.getmtime(report) < os.path.getmtime(spef):
                    raise RunTableError(f"{report}: older than {spef}, left from an earlier run")

    figures = []
    for key, pattern in [("wns", WNS), ("tns", TNS), ("hold", HOLD)]:
        figures.append(one_value(reports[key], pattern) if key in reports else NOT_REPORTED)
    return figures


def stage_row(build, level, stage, without_area):
    """Stage reached and the six figures of one stage, or None if the stage was not reached."""
    stage_dir = os.path.join(level_folder(build, level), stage)
    reports = os.path.join(stage_dir, "reports")
    if not os.path.isfile(os.path.join(stage_dir, f"{DESIGN.get(level, level)}.odb")):
        if os.path.isfile(os.path.join(stage_dir, f"{stage}.log")):
            print(f"run_table: {stage_dir} has a log but no database, so it gives no row", file=sys.stderr)
        return None
    log = os.path.join(stage_dir, f"{stage}.log")
    reached = stage

    wns, tns, hold = stage_timing(build, level, stage)

    # GLOBAL ROUTE
    if stage in BEFORE_ROUTE:
        overflow = NOT_RUN
    elif stage == "grt":
        overflow = str(route_overflow(log))
        repaired = listed_gcells(build, level, stage, "congestion_repair")
        if repaired > 0:
            overflow += f" ({repaired} gcells after repair)"
    elif stage in ECO_ROUNDS:
        overflow = str(listed_gcells(build, level, stage, "congestion"))
    else:
        overflow = NOT_REPORTED

    # DETAILED ROUTE
    if stage in BEFORE_ROUTE or stage == "grt":
        drc = NOT_RUN
    elif stage == "drt" or stage in ECO_ROUNDS:
        counts = [int(match.group(1)) for match in map(DRT_VIOLATIONS.match, read_lines(log)) if match]
        if not counts:
            raise RunTableError(f"{log}: no DRT-0199 'Number of violations' line")
        summary_path = os.path.join(reports, "summary.rpt")
        figures = summary(summary_path)
        markers = first_key(figures, MARKER_KEYS, summary_path)
        if markers != counts[-1]:
            raise RunTableError(f"{log}: the last DRT-0199 line gives {counts[-1]} violations, "
                                f"{summary_path} {markers} markers")
        drc = str(counts[-1])
        antenna = first_key(figures, ANTENNA_KEYS, summary_path)
        if antenna > 0:
            label = next(key for key in ANTENNA_KEYS if key in figures)
            reached = f"{stage} ({antenna} {label if antenna > 1 else label[:-1]})"
    else:
        drc = NOT_REPORTED

    # AREA
    area_report = os.path.join(reports, "area.rpt")
    if (level, stage) in without_area:
        if os.path.exists(area_report):
            raise RunTableError(f"{area_report} is there, so --without-area {level}:{stage} does not apply")
        area = NOT_REPORTED
    else:
        area = one_value(area_report, DESIGN_AREA)

    return [reached, wns, tns, hold, overflow, drc, area]


def stage_argument(text):
    match = STAGE_NAME.match(text)
    if not match or match.group(2) not in STAGES[match.group(1)]:
        raise argparse.ArgumentTypeError(f"'{text}' is not LEVEL:STAGE of a flow stage")
    return match.group(1), match.group(2)


def date_argument(text):
    if not DATE.match(text):
        raise argparse.ArgumentTypeError(f"'{text}' is not YYYY-MM-DD")
    return text


def table_rows(args):
    first = {level: stages[0] for level, stages in STAGES.items()}
    for level, stage in args.start:
        first[level] = stage
    rows = []
    for level, stages in STAGES.items():
        commit, date = args.commit, args.date
        for stage in stages[stages.index(first[level]):]:
            for resumed_level, resumed_stage, resumed_commit, resumed_date in args.resumed:
                if resumed_level == level and resumed_stage == stage:
                    commit, date = resumed_commit, resumed_date
            figures = stage_row(args.build, level, stage, args.without_area)
            if figures is not None:
                rows.append([f"{args.run}_{level}_{stage}", date, commit, level] + figures + [SOURCE])
    if not rows:
        raise RunTableError(f"{args.build}: no stage of {' or '.join(STAGES)} reached")
    return rows


def append_rows(path, rows):
    try:
        with open(path, newline="") as handle:
            table = list(csv.reader(handle))
    except OSError as error:
        raise RunTableError(f"{path}: {error.strerror}")
    if not table or table[0] != COLUMNS:
        raise RunTableError(f"{path}: the header is not {','.join(COLUMNS)}")
    widths = {index + 1 for index, row in enumerate(table) if len(row) != len(COLUMNS)}
    if widths:
        raise RunTableError(f"{path}: lines {sorted(widths)} do not have {len(COLUMNS)} fields")
    names = {row[0] for row in table}
    repeated = [row[0] for row in rows if row[0] in names]
    if repeated:
        raise RunTableError(f"{path} already holds {', '.join(repeated)}")
    with open(path, "a", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="Write the stage rows of one build for runs/runs.csv.")
    parser.add_argument("--build", required=True, help="build folder, holding mud_lane/ and mud/")
    parser.add_argument("--run", required=True, help="run name, e.g. closure_run_13")
    parser.add_argument("--date", required=True, type=date_argument)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--resumed", nargs=3, action="append", default=[], metavar=("LEVEL:STAGE", "COMMIT", "DATE"),
                        help="the level's rows from this stage on carry this commit and date")
    parser.add_argument("--from", dest="start", type=stage_argument, action="append", default=[],
                        metavar="LEVEL:STAGE", help="the level's rows start at this stage")
    parser.add_argument("--without-area", type=stage_argument, action="append", default=[], metavar="LEVEL:STAGE",
                        help="the build ran this stage before it wrote area.rpt, so its area reads not reported")
    parser.add_argument("--append", metavar="CSV", help="append to this table in place of printing")
    args = parser.parse_args()
    try:
        resumed = []
        for stage, commit, date in args.resumed:
            resumed.append(stage_argument(stage) + (commit, date_argument(date)))
        args.resumed = resumed
    except argparse.ArgumentTypeError as error:
        parser.error(f"--resumed: {error}")

    try:
        if not os.path.isdir(args.build):
            raise RunTableError(f"{args.build}: no such folder")
        rows = table_rows(args)
        if args.append:
            append_rows(args.append, rows)
            print(f"run_table: {len(rows)} rows of {args.run} appended to {args.append}", file=sys.stderr)
        else:
            csv.writer(sys.stdout, lineterminator="\n").writerows(rows)
    except RunTableError as error:
        print(f"run_table: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
