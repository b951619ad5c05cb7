#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# SLVT share of the cells of a layout
# ============================================================================

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import LAYOUT_ERRORS, Report, read_lefs, read_standard_cells  # noqa: E402

MAX_SLVT_PCT = 35.0
VT_SUFFIXES = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")]


def vt_class(master):
    for suffix, name in VT_SUFFIXES:
        if master.endswith(suffix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-slvt-pct", type=float, default=MAX_SLVT_PCT)
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lefs(args.lef)
        cells = read_standard_cells(args.layout, masters)

        classes = Counter(vt_class(master) for master in cells.values())
        print("INFO threshold classes: " + ", ".join(f"{name} {count}" for name, count in sorted(classes.items())))
        share = 100.0 * classes["SLVT"] / len(cells)
        report.item("SLVT share", share <= args.max_slvt_pct,
                    f"{share:.2f} % of {len(cells)} cells without taps, fill and decap"
                    f" (limit {args.max_slvt_pct:g} %)")
    except LAYOUT_ERRORS as error:
        report.read_failure(error)

    return report.finish("slvt_share")


if __name__ == "__main__":
    sys.exit(main())
