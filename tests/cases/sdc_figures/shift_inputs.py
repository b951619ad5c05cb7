#!/usr/bin/env python3
# ============================================================================
# shift_inputs.py
# Hand-off constraints with every input delay moved
# ============================================================================

import argparse
import re
import sys

INPUT_DELAY = re.compile(r"^(set_input_delay )(-?[0-9.]+)( .*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--ps", type=float, required=True)
    args = parser.parse_args()

    moved = 0
    lines = []
    with open(args.source) as handle:
        for line in handle:
            match = INPUT_DELAY.match(line)
            if match:
                line = f"{match.group(1)}{float(match.group(2)) + args.ps:.4f}{match.group(3)}\n"
                moved += 1
            lines.append(line)
    if not moved:
        print(f"shift_inputs.py: no input delay in {args.source}", file=sys.stderr)
        return 1
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    print(f"shift_inputs.py: {moved} input delays moved by {args.ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
