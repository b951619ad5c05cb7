#!/usr/bin/env python3
# ============================================================================
# reset_x_sim.py
# Four-state reset simulation of the RTL
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report  # noqa: E402

CONTROL_OUTPUTS = ["hdr_ready", "req_valid", "res_valid", "ring_out_valid", "scan_out"]
OUTPUT_LINE = re.compile(r"^output (\w+): (\d+) samples, (\d+) unknown")

# The RTL instantiates the kit's clock gate, whose model is in this file
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, run with -f FILES")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's files")
    parser.add_argument("--testbench", default="tests/reset/reset_x_tb.sv")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    report = Report()
    os.makedirs(args.out, exist_ok=True)
    log_path = os.path.join(args.out, "sim.log")
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        sources = [os.path.join(args.rtl_root, path) for path in design["files"]]
        cell_model = os.path.join(args.kit_models, KIT_SEQUENTIAL)
        for path in sources + [cell_model, args.testbench] + args.macro_model:
            if not os.path.isfile(path):
                raise OSError(f"{path} is missing")

        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            for path in [cell_model] + args.macro_model + sources + [args.testbench]:
                handle.write(path + "\n")

        command = shlex.split(args.simulate) + ["-f", file_list]
        print("INFO command: " + " ".join(command))
        start = time.time()
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
        elapsed = time.time() - start
        report.item("simulation", status == 0,
                    f"exit status {status if status is not None else 'none, timed out'} after {elapsed:.0f} s,"
                    f" log {log_path}")

        with open(log_path, errors="replace") as handle:
            log_lines = [line.rstrip("\n") for line in handle]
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
        verdicts = [line for line in log_lines if line.startswith("RESET X ")]
        report.item("testbench verdict", verdicts == ["RESET X PASS"],
                    verdicts[-1] if verdicts else "no verdict line in the log")
    except (OSError, ValueError, KeyError) as error:
        report.item("read", False, f"{type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    print("reset_x_sim " + ("FAIL" if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
