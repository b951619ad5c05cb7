#!/usr/bin/env python3
# ============================================================================
# macro_slack.py
# Worst slack on the macro paths, from sign-off's timing tables
# ============================================================================

import argparse
import re
import sys

GROUPS = [("result banks", re.compile(r"u_join\.g_bank")),
          ("context store", re.compile(r"u_join\.u_context")),
          ("template SRAMs", re.compile(r"u_template\.g_ram"))]


def worst(path, check):
    """Worst slack into and out of each macro group for one check (setup or hold)."""
    into = {}
    out_of = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] != check:
                continue
            slack = float(fields[4]) * 1000.0
            endpoint, startpoint = fields[5], fields[6]
            for name, pattern in GROUPS:
                if "u_macro/" in endpoint and pattern.search(endpoint):
                    into[name] = min(into.get(name, slack), slack)
                if "u_macro/" in startpoint and pattern.search(startpoint):
                    out_of[name] = min(out_of.get(name, slack), slack)
    return into, out_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing_dir", help="sign-off's timing folder of one run")
    args = parser.parse_args()

    print(f"{'mode':6} {'corner':6} {'check':6} {'macros':16} {'into':>9} {'out of':>9}")
    for mode in ("func", "shift"):
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            into, out_of = worst(f"{args.timing_dir}/{mode}/{corner}/sta.tsv", check)
            if not into and not out_of:
                print(f"no {check} slack of a macro path in {mode}/{corner}")
                return 1
            for name, _ in GROUPS:
                text_in = f"{into[name]:+.1f}" if name in into else "none"
                text_out = f"{out_of[name]:+.1f}" if name in out_of else "none"
                print(f"{mode:6} {corner:6} {check:6} {name:16} {text_in:>9} {text_out:>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
