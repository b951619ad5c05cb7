#!/usr/bin/env python3
# ============================================================================
# grow_die.py
# Copy of a DEF with a wider die
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--grow-um", type=float, default=20.0)
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if units is None or die is None:
        raise SystemExit(f"{args.source}: no UNITS or rectangular DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    x1 += round(args.grow_um * int(units.group(1)))
    text = text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;" + text[die.end():]
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"die of {args.target} made {args.grow_um:g} um wider")
    return 0


if __name__ == "__main__":
    sys.exit(main())
