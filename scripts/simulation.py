# ============================================================================
# simulation.py
# Simulator runs shared by the simulation checks
# ============================================================================

import json
import os
import shlex
import subprocess
import time


# The RTL instantiates the kit's clock gate, whose model is in this file
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"


def add_arguments(parser, testbench, timeout):
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, run with -f FILES")
    parser.add_argument("--testbench", default=testbench)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--timeout", type=int, default=timeout)


def add_rtl_arguments(parser):
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's files")


def rtl_files(args, bench_files=()):
    """The kit's cell model, the macro models, the design's RTL under --rtl-root, any further
    bench files and the testbench, each of which must exist."""
    with open(args.design) as handle:
        design = json.load(handle)
    sources = [os.path.join(args.rtl_root, path) for path in design["files"]]
    files = [os.path.join(args.kit_models, KIT_SEQUENTIAL)] + args.macro_model + sources \
        + list(bench_files) + [args.testbench]
    for path in files:
        if not os.path.isfile(path):
            raise OSError(f"{path} is missing")
    return files, design


def simulate(report, simulator, files, out_dir, timeout, include_dirs=()):
    """Runs the simulator on a file list in OUT_DIR and returns the lines of its log."""
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as handle:
        for folder in include_dirs:
            handle.write(f"+incdir+{folder}\n")
        for path in files:
            handle.write(path + "\n")

    command = shlex.split(simulator) + ["-f", file_list]
    print("INFO command: " + " ".join(command))
    log_path = os.path.join(out_dir, "sim.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    elapsed = time.time() - start
    report.item("simulation", status == 0,
                f"exit status {status if status is not None else 'none, timed out'} after {elapsed:.0f} s,"
                f" log {log_path}")

    with open(log_path, errors="replace") as handle:
        return [line.rstrip("\n") for line in handle]


def check_verdict(report, log_lines, prefix):
    verdicts = [line for line in log_lines if line.startswith(prefix + " ")]
    report.item("testbench verdict", verdicts == [prefix + " PASS"],
                verdicts[-1] if verdicts else "no verdict line in the log")
