#!/usr/bin/env python3
# ============================================================================
# interface_def.py
# Outline, rows, pins and macros of a final DEF
# ============================================================================

# The frozen comparison of a later release reads this file in place of the
# whole layout of the release whose interface it keeps. The comparison needs
# cells in the start layout, and the macros are the ones that stay.

import argparse
import hashlib
import sys

HEADER_KEYWORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--release", required=True)
    parser.add_argument("--run", required=True, help="run whose final DEF this is")
    parser.add_argument("--macro", action="append", required=True, help="macro master to keep")
    args = parser.parse_args()

    with open(args.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    with open(args.def_file) as handle:
        lines = handle.read().splitlines()

    header = [line for line in lines if line.split(" ", 1)[0] in HEADER_KEYWORDS]
    rows = [line for line in lines if line.startswith("ROW ")]
    starts = [i for i, line in enumerate(lines) if line.startswith("PINS ")]
    ends = [i for i, line in enumerate(lines) if line.strip() == "END PINS"]
    found = [line.split(" ", 1)[0] for line in header]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0] or found != list(HEADER_KEYWORDS) or not rows:
        print(f"FAIL {args.def_file}: expected rows, one PINS section and the header lines {', '.join(HEADER_KEYWORDS)}")
        return 1

    macros = []
    in_components = False
    entry = []
    for line in lines:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.strip() == "END COMPONENTS":
            in_components = False
        elif in_components:
            entry.append(line)
            if line.rstrip().endswith(";"):
                words = " ".join(entry).split()
                if len(words) > 2 and words[0] == "-" and words[2] in args.macro:
                    macros.extend(entry)
                entry = []
    if not macros:
        print(f"FAIL {args.def_file}: no component of {', '.join(args.macro)}")
        return 1
    count = sum(1 for line in macros if line.lstrip().startswith("- "))

    pins = lines[starts[0]:ends[0] + 1]
    declared = int(pins[0].split()[1])
    placed = sum(1 for line in pins if line.lstrip().startswith("- "))
    if declared != placed:
        print(f"FAIL {args.def_file}: PINS declares {declared} pins and lists {placed}")
        return 1

    print(f"# Outline, rows, pins and macros of release {args.release}, from the final DEF of run {args.run}")
    print(f"# (sha256 {digest}), written by scripts/interface_def.py")
    components = [f"COMPONENTS {count} ;"] + macros + ["END COMPONENTS"]
    for line in header + rows + components + pins + ["END DESIGN"]:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
