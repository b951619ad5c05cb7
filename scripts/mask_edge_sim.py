#!/usr/bin/env python3
# ============================================================================
# mask_edge_sim.py
# Lookup-enable mask edge simulation of the RTL
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report  # noqa: E402
from simulation import add_arguments, add_rtl_arguments, check_verdict, rtl_files, simulate  # noqa: E402

PHASE_LINE = re.compile(r"^PHASE stall (\d+) (PASS|FAIL)$")

def main():
    parser = argparse.ArgumentParser()
    add_arguments(parser, testbench="tests/intake/mask_edge_tb.sv", timeout=120)
    add_rtl_arguments(parser)
    args = parser.parse_args()

    report = Report()
    os.makedirs(args.out, exist_ok=True)
    try:
        files, _ = rtl_files(args)
        log_lines = simulate(report, args.simulate, files, args.out, args.timeout)

        phases = 0
        for line in log_lines:
            match = PHASE_LINE.match(line)
            if match:
                phases += 1
                report.item(f"stall of {match.group(1)} edges", match.group(2) == "PASS", line)
            elif line.startswith("INFO "):
                print(line)
            elif line.startswith("FAIL"):
                print(line)
        if phases == 0:
            report.item("phases", False, "no phase result in the log")
        check_verdict(report, log_lines, "MASK EDGE")
    except (OSError, ValueError, KeyError) as error:
        report.read_failure(error)

    return report.finish("mask_edge_sim")


if __name__ == "__main__":
    sys.exit(main())
