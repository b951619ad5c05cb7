#!/usr/bin/env python3
# ============================================================================
# macro_activity.py
# Macro port access shares on the workload
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report  # noqa: E402
from simulation import add_arguments, add_rtl_arguments, check_verdict, rtl_files, simulate  # noqa: E402

KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
CYCLES_LINE = re.compile(r"^ACTIVITY cycles (\d+)$")
PORT_LINE = re.compile(r"^ACTIVITY (\w+) read (\d+) write (\d+) both (\d+)$")
EDGES_LINE = re.compile(r"^EDGES (\w+) (.+)$")

# Macros by store: the wrapper instances whose enables the monitor reads
EXPECTED = [f"result_bank_{s}_{m}" for s in range(4) for m in range(2)] \
    + [f"context_{m}" for m in range(2)] + [f"template_{k}" for k in range(5)]

# Each macro clock pin, with the port whose enable must give its edges
CLOCK_PINS = [(f"result_bank_{s}_{m}", f"result_bank_{s}_{m}", pin, port)
              for s in range(4) for m in range(2) for pin, port in (("rclk", "read"), ("wclk", "write"))] \
    + [(f"context_{m}_{macro}", f"context_{m}", pin, port)
       for m in range(2) for macro in ("meta", "issue") for pin, port in (("rclk", "read"), ("wclk", "write"))] \
    + [(f"template_{k}", f"template_{k}", "clk", "read and write") for k in range(5)]


def main():
    parser = argparse.ArgumentParser()
    add_arguments(parser, testbench="tests/activity/macro_activity.sv", timeout=900)
    add_rtl_arguments(parser)
    parser.add_argument("--run", default="+test=workload")
    parser.add_argument("--json", help="shares by macro, for the run records")
    args = parser.parse_args()

    report = Report()
    os.makedirs(args.out, exist_ok=True)
    try:
        with open(args.design) as handle:
            bench_files = json.load(handle)["bench"]["files"]
        files, _ = rtl_files(args, bench_files)

        log_lines = simulate(report, args.simulate + " " + args.run, files, args.out, args.timeout)
        check_verdict(report, log_lines, "BENCH")

        cycles = None
        ports = {}
        edges = {}
        for line in log_lines:
            match = CYCLES_LINE.match(line)
            if match:
                cycles = int(match.group(1))
            match = PORT_LINE.match(line)
            if match:
                ports[match.group(1)] = [int(value) for value in match.groups()[1:]]
            match = EDGES_LINE.match(line)
            if match:
                words = match.group(2).split()
                for pin, count in zip(words[0::2], words[1::2]):
                    edges[(match.group(1), pin)] = int(count)
        report.item("measured cycles", bool(cycles), f"{cycles} core cycles in the measured window")
        shares = {}
        for name in EXPECTED:
            if name not in ports or not cycles:
                report.item(name, False, "no count in the log")
                continue
            reads, writes, both = ports[name]
            shares[name] = {"read": reads / cycles, "write": writes / cycles, "both": both / cycles}
            report.item(name, True, f"read {reads} ({100.0 * reads / cycles:.1f}%), write {writes}"
                        f" ({100.0 * writes / cycles:.1f}%), both in one cycle {both}")

        # A gated pin sees exactly one rising edge for each cycle in which
        # its port is enabled: more means a gate left open, fewer a lost access
        for macro, name, pin, port in CLOCK_PINS:
            if (macro, pin) not in edges or name not in ports:
                report.item(f"{macro} {pin}", False, "no edge count in the log")
                continue
            reads, writes, _ = ports[name]
            accesses = {"read": reads, "write": writes, "read and write": reads + writes}[port]
            seen = edges[(macro, pin)]
            report.item(f"{macro} {pin}", seen == accesses,
                        f"{seen} clock edges for {accesses} cycles with a {port} enable")
        if args.json:
            with open(args.json, "w") as handle:
                json.dump({"cycles": cycles, "shares": shares}, handle, indent=2)
    except (OSError, ValueError, KeyError) as error:
        report.read_failure(error)

    return report.finish("macro_activity")


if __name__ == "__main__":
    sys.exit(main())
