#!/usr/bin/env python3
# ============================================================================
# macro_clocks.py
# Clock path of each macro clock pin in a final netlist and DEF
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\)")
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
OUTPUT_PINS = ("Y", "GCLK")
INPUT_PINS = {"Y": "A", "GCLK": "CLK"}


def read_netlist(path):
    """Cells by instance, with their pin connections, and each net's driver."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.strip()] = (master, pins)
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = (name.strip(), pin)
    return cells, drivers


def route_length(def_text, net, units):
    """Routed length of one net in the DEF, in microns."""
    name = net.lstrip("\\")
    match = None
    for spelling in (name, name.replace("[", "\\[").replace("]", "\\]")):
        match = match or re.search(r"\n    - " + re.escape(spelling) + r"\s(.*?);\n", def_text, re.S)
    if not match:
        return None
    length = 0.0
    for statement in re.split(r"\+ ROUTED |\bNEW ", match.group(1))[1:]:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return length / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    with open(args.def_file) as handle:
        def_text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))

    print(f"{'macro clock pin':60} {'levels':>6} {'gates':>5} {'last cell':24} {'last net um':>11}")
    for name, (master, pins) in sorted(cells.items()):
        if not master.startswith("fake"):
            continue
        for pin in MACRO_CLOCK_PINS:
            if pin not in pins:
                continue
            net = pins[pin]
            levels = 0
            gates = 0
            last = None
            while net in drivers:
                driver, output = drivers[net]
                driver_master = cells[driver][0]
                last = last or (driver_master, route_length(def_text, net, units))
                levels += 1
                gates += driver_master.startswith("ICG")
                net = cells[driver][1].get(INPUT_PINS[output])
                if net is None:
                    break
            if net != "clk" or last is None:
                print(f"{name}/{pin}: clock path does not reach the clk port (stops at {net})")
                return 1
            length = f"{last[1]:.1f}" if last[1] is not None else "-"
            print(f"{name.lstrip(chr(92)) + '/' + pin:60} {levels:>6} {gates:>5} {last[0]:24} {length:>11}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
