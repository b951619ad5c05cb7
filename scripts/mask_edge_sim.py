#!/usr/bin/env python3
# ============================================================================
# mask_edge_sim.py
# Lookup-enable mask edge simulation of the RTL
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report  # noqa: E402
from simulation import add_arguments, check_verdict, simulate  # noqa: E402

PHASE_LINE = re.compile(r"^PHASE stall (\d+) (PASS|FAIL)$")

# The RTL instantiates the kit's clock gate, whose model is in this file
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"


def main():
    parser = argparse.ArgumentParser()
    add_arguments(parser, testbench="tests/intake/mask_edge_tb.sv", timeout=120)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's files")
    args = parser.parse_args()

    report = Report()
    os.makedirs(args.out, exist_ok=True)
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        sources = [os.path.join(args.rtl_root, path) for path in design["files"]]
        cell_model = os.path.join(args.kit_models, KIT_SEQUENTIAL)
        for path in sources + [cell_model, args.testbench] + args.macro_model:
            if not os.path.isfile(path):
                raise OSError(f"{path} is missing")

        files = [cell_model] + args.macro_model + sources + [args.testbench]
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
