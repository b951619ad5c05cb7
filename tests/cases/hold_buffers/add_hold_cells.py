#!/usr/bin/env python3
# ============================================================================
# add_hold_cells.py
# Copy of a DEF with hold buffers over the area limit
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_floorplan import area, read_def, read_lefs, standard_cells  # noqa: E402

BUFFER = "BUFx2_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--share-pct", type=float, default=12.0)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.source)
    cells = standard_cells(design, masters)
    cell_area = sum(area(masters, master) for master in cells.values())
    share = args.share_pct / 100.0
    count = int(share * cell_area / ((1.0 - share) * area(masters, BUFFER))) + 1
    x, y = design["die"][0] + 10000, design["die"][1] + 10000

    with open(args.source) as handle:
        text = handle.read()
    added = "".join(f"    - hold_fault_{index} {BUFFER} + PLACED ( {x} {y} ) N ;\n" for index in range(count))
    match = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if match is None:
        raise SystemExit(f"{args.source}: no COMPONENTS section")
    total = int(match.group(1)) + count
    text = text[:match.start()] + f"COMPONENTS {total} ;\n" + added + text[match.end():]
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{count} cells of {BUFFER} named hold_fault_* added to {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
