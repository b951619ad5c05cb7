#!/usr/bin/env python3
# ============================================================================
# pinout.py
# Pin places of a released layout, as floorplan commands
# ============================================================================

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_pins(path):
    """Signal pins of a DEF: name, layer, box relative to the place, place, status."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    pins = []
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        start = PIN_START.match(entry)
        if not start:
            raise ValueError(f"unread pin entry: {entry[:80]}")
        if "+ SPECIAL" in entry:
            continue
        layers = LAYER.findall(entry)
        place = PLACE.search(entry)
        if len(layers) != 1 or not place or place.group(4) != "N":
            raise ValueError(f"pin {start.group(1)} has {len(layers)} shapes or no upright place")
        layer, x1, y1, x2, y2 = layers[0]
        status, x, y, _ = place.groups()
        pins.append((start.group(1), layer, [int(v) for v in (x1, y1, x2, y2)], (int(x), int(y)), status))
    return pins, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--release", required=True, help="release whose pinout this is")
    args = parser.parse_args()

    pins, units = read_pins(args.def_file)
    print("# " + "=" * 76)
    print("# pinout.tcl")
    print(f"# Pin places of release {args.release}")
    print("# " + "=" * 76)
    print()
    print(f"# Written by scripts/pinout.py from release {args.release}'s final DEF")
    print("# (make pinout); not edited by hand")
    print()
    for name, layer, (x1, y1, x2, y2), (x, y), status in sorted(pins, key=lambda pin: pin[0]):
        centre_x = (x + (x1 + x2) / 2) / units
        centre_y = (y + (y1 + y2) / 2) / units
        width = (x2 - x1) / units
        height = (y2 - y1) / units
        flag = " -placed_status" if status == "PLACED" else ""
        print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre_x:g} {centre_y:g}}}"
              f" -pin_size {{{width:g} {height:g}}}{flag}")
    print(f"# {len(pins)} pins", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
