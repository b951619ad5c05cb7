#!/usr/bin/env python3
# ============================================================================
# swap_vt.py
# Copy of a DEF with RVT cells turned SLVT past the limit
# ============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*- \S+ )(\w+)_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--every", type=int, default=2, help="one RVT cell in this many becomes SLVT")
    args = parser.parse_args()

    swapped = 0
    seen = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            match = COMPONENT.match(line)
            # Taps and physical cells keep their masters
            if match and not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
                seen += 1
                if seen % args.every == 0:
                    line = line[:match.start(2)] + match.group(2) + "_ASAP7_75t_SL" + line[match.end():]
                    swapped += 1
            target.write(line)
    print(f"{swapped} of {seen} RVT cells made SLVT in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
