#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py
# Hold-buffer area as a share of cell area
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import LAYOUT_ERRORS, Report, area, read_lefs, read_standard_cells  # noqa: E402

MAX_SHARE_PCT = 10.0

# Hold repair names each buffer it inserts from the base name "hold" and a
# number (repair_timing -hold)
HOLD_PATTERNS = ["hold*"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="DEF after clock tree or routing")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pattern", action="append", help="instance name pattern of hold buffers")
    parser.add_argument("--max-share-pct", type=float, default=MAX_SHARE_PCT)
    args = parser.parse_args()
    patterns = args.pattern or HOLD_PATTERNS

    report = Report()
    try:
        masters = read_lefs(args.lef)
        cells = read_standard_cells(args.layout, masters)

        total_area = sum(area(masters, master) for master in cells.values())
        hold = {name: master for name, master in cells.items()
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
        hold_area = sum(area(masters, master) for master in hold.values())
        share = 100.0 * hold_area / total_area

        # Names that layout gave, without the synthesized hierarchy, so that a
        # change in the repair's naming shows here
        prefixes = Counter(re.sub(r"[\d_]+$", "", name) for name in cells if "." not in name)
        print("INFO layout cell names: " + ", ".join(f"{prefix or '(number)'}* {count}"
                                                     for prefix, count in prefixes.most_common(8)))
        kinds = Counter(hold.values())
        print("INFO hold cells by master: " + (", ".join(f"{master} {count}" for master, count in
                                                         sorted(kinds.items())) or "none"))
        print(f"INFO cells: {len(cells)} standard cells, {total_area:.1f} um2")
        report.item("hold buffer area", share <= args.max_share_pct,
                    f"{share:.2f} % ({len(hold)} cells named {' '.join(patterns)}, {hold_area:.1f} um2 of "
                    f"{total_area:.1f} um2; limit {args.max_share_pct:g} %)")
    except LAYOUT_ERRORS as error:
        report.read_failure(error)

    return report.finish("hold_buffers")


if __name__ == "__main__":
    sys.exit(main())
