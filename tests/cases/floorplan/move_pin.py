#!/usr/bin/env python3
# ============================================================================
# move_pin.py
# Copy of a placed DEF with one pin on another edge
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--edge", required=True, choices=["west", "east", "south", "north"])
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    die = None
    in_pin = False
    moved = 0
    for index, line in enumerate(lines):
        if line.startswith("DIEAREA"):
            die = [int(v) for v in re.findall(r"-?\d+", line)]
        words = line.split()
        if words[:2] == ["-", args.pin] and "+" in words:
            in_pin = True
        if in_pin:
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                x, y = int(match.group(2)), int(match.group(3))
                x, y = {"west": (die[0], y), "east": (die[2], y),
                        "south": (x, die[1]), "north": (x, die[3])}[args.edge]
                lines[index] = line[:match.start()] + f"+ {match.group(1)} ( {x} {y} ) {match.group(4)}" \
                    + line[match.end():]
                moved += 1
                in_pin = False
    if moved != 1:
        print(f"move_pin.py: pin {args.pin} found {moved} times in {args.source}", file=sys.stderr)
        return 1
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
