#!/usr/bin/env python3
# ============================================================================
# reset_x_sim.py
# Four-state reset simulation of the RTL
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report  # noqa: E402
from simulation import add_arguments, add_rtl_arguments, check_verdict, rtl_files, simulate  # noqa: E402

CONTROL_OUTPUTS = ["hdr_ready", "req_valid", "res_valid", "ring_out_valid", "scan_out"]
OUTPUT_LINE = re.compile(r"^output (\w+): (\d+) samples, (\d+) unknown")

def main():
    parser = argparse.ArgumentParser()
    add_arguments(parser, testbench="tests/reset/reset_x_tb.sv", timeout=900)
    add_rtl_arguments(parser)
    args = parser.parse_args()

    report = Report()
    os.makedirs(args.out, exist_ok=True)
    try:
        files, _ = rtl_files(args)
        log_lines = simulate(report, args.simulate, files, args.out, args.timeout)

        found = {}
        for line in log_lines:
            match = OUTPUT_LINE.match(line)
            if match:
                found[match.group(1)] = (int(match.group(2)), int(match.group(3)), line)
            elif " is " in line and (" ns, " in line):
                print("INFO " + line)
            elif line.startswith("hdr_ready at the end"):
                print("INFO " + line)
        for name in CONTROL_OUTPUTS:
            if name not in found:
                report.item(f"output {name}", False, "no result in the log")
                continue
            samples, unknown, line = found[name]
            report.item(f"output {name}", samples > 0 and unknown == 0, line.split(": ", 1)[1])
        check_verdict(report, log_lines, "RESET X")
    except (OSError, ValueError, KeyError) as error:
        report.read_failure(error)

    return report.finish("reset_x_sim")


if __name__ == "__main__":
    sys.exit(main())
