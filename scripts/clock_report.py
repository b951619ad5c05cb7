#!/usr/bin/env python3
# ============================================================================
# clock_report.py
# Clock insertion and skew at port registers and macros
# ============================================================================

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ParseError, Report  # noqa: E402

MAX_INSERTION_PS = 350.0
MAX_SKEW_PS = 80.0
COLUMNS = ["corner", "kind", "port", "clock", "pin", "early", "late"]
CORNERS = ["ss", "ff"]


# Insertion is the late arrival, with the 5% derate of the constraints. Skew
# is the spread of the nominal arrival (mean of early and late), so that the
# derate is not counted into it twice.
def read_arrivals(path):
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ParseError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ParseError(f"{path}:{number}: cannot read '{line}'")
        row = dict(zip(COLUMNS, fields))
        for key in ("early", "late"):
            row[key] = None if row[key] == "none" else float(row[key])
        rows.append(row)
    if not rows:
        raise ParseError(f"{path}: no pins")
    return rows


def nominal(row):
    return (row["early"] + row["late"]) / 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", action="append", required=True, help="table of one corner")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-insertion-ps", type=float, default=MAX_INSERTION_PS)
    parser.add_argument("--max-skew-ps", type=float, default=MAX_SKEW_PS)
    args = parser.parse_args()

    report = Report()
    lines = []
    try:
        by_corner = {}
        for path in args.arrivals:
            for row in read_arrivals(path):
                by_corner.setdefault(row["corner"], []).append(row)
        report.item("corners", sorted(by_corner) == sorted(CORNERS), f"tables for {' '.join(sorted(by_corner))}")

        lines.append("Clock insertion and skew at port registers and macro clock pins")
        lines.append(f"Insertion is the late arrival (limit {args.max_insertion_ps:g} ps). Skew is the spread of the")
        lines.append(f"nominal arrival over all sinks of a clock (limit {args.max_skew_ps:g} ps). Offset is from the mean")
        lines.append("nominal arrival of the clock's registers.")
        lines.append("")
        row_format = "{:<6} {:<8} {:<7} {:<9} {:>9} {:>9} {:>9} {:>8}  {}"
        lines.append(row_format.format("corner", "kind", "port", "clock", "early", "late", "nominal", "offset", "pin"))

        summary = []
        for corner in CORNERS:
            rows = by_corner.get(corner, [])
            missing = [row for row in rows if row["early"] is None or row["late"] is None]
            report.item(f"{corner} arrivals", rows and not missing,
                        f"{len(rows)} clock pins, {len(missing)} without a clock arrival"
                        + (f", first {missing[0]['pin']}" if missing else ""))
            rows = [row for row in rows if row not in missing]
            clocks = sorted({row["clock"] for row in rows})
            for clock in clocks:
                sinks = [row for row in rows if row["clock"] == clock]
                registers = [row for row in sinks if row["kind"] == "register"]
                listed = [row for row in sinks if row["kind"] == "macro" or row["port"] != "-"]
                mean = statistics.fmean(nominal(row) for row in registers) if registers else 0.0
                for row in sorted(listed, key=lambda r: (r["kind"], r["pin"])):
                    over = " over" if row["late"] > args.max_insertion_ps else ""
                    lines.append(row_format.format(corner, row["kind"], row["port"], clock,
                                                   f"{row['early']:.1f}", f"{row['late']:.1f}",
                                                   f"{nominal(row):.1f}", f"{nominal(row) - mean:+.1f}",
                                                   row["pin"] + over))

                insertion = max(row["late"] for row in sinks)
                skew = max(nominal(row) for row in sinks) - min(nominal(row) for row in sinks)
                listed_over = [row for row in listed if row["late"] > args.max_insertion_ps]
                listed_skew = (max(nominal(row) for row in listed) - min(nominal(row) for row in listed)
                               if listed else 0.0)
                report.item(f"{corner} {clock} insertion", insertion <= args.max_insertion_ps,
                            f"{insertion:.1f} ps at most over {len(sinks)} sinks, "
                            f"{len(listed_over)} of {len(listed)} port registers and macro pins over "
                            f"{args.max_insertion_ps:g} ps")
                report.item(f"{corner} {clock} skew", skew <= args.max_skew_ps,
                            f"{skew:.1f} ps over all sinks, {listed_skew:.1f} ps over port registers and macro pins")
                summary.append((corner, clock, len(sinks), len(listed), mean, insertion, skew, listed_skew))

        lines.append("")
        lines.append("Summary")
        summary_format = "{:<6} {:<9} {:>7} {:>7} {:>9} {:>10} {:>9} {:>12}"
        lines.append(summary_format.format("corner", "clock", "sinks", "listed", "mean ps", "insert ps",
                                           "skew ps", "listed skew"))
        for corner, clock, sinks, listed, mean, insertion, skew, listed_skew in summary:
            lines.append(summary_format.format(corner, clock, sinks, listed, f"{mean:.1f}", f"{insertion:.1f}",
                                               f"{skew:.1f}", f"{listed_skew:.1f}"))
    except (ParseError, OSError, ValueError) as error:
        report.read_failure(error)

    verdict = "clock_report " + ("FAIL" if report.failed else "PASS")
    lines.append("")
    lines.append(verdict)
    try:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"INFO report: {args.report}")
    except OSError as error:
        report.item("report", False, f"{type(error).__name__}: {error}")
        verdict = "clock_report FAIL"

    print(f"{report.passed} passed, {report.failed} failed")
    print(verdict)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
