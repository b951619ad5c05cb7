#!/usr/bin/env python3
# ============================================================================
# break_chain.py
# Copy of a layout netlist with two scan inputs swapped
# ============================================================================

import argparse
import re
import sys


def flop_names(chains_path, chain_index):
    names = []
    current = None
    with open(chains_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["chain"]:
                current = int(words[1])
            elif words[:1] == ["flop"] and current == chain_index:
                names.append(re.sub(r"\\(.)", r"\1", words[1]))
    return names


def scan_input(text, name):
    """Span of the net name on the SI pin of one instance."""
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name
    start = text.find(" " + escaped + " (")
    if start < 0:
        raise ValueError(f"instance {name} not found")
    end = text.index(");", start)
    match = re.compile(r"\.SI\((.*?)\)(?=[,)\s])", re.S).search(text, start, end + 2)
    if match is None:
        raise ValueError(f"instance {name} has no SI pin")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--positions", type=int, nargs=2, default=[100, 200])
    args = parser.parse_args()

    names = flop_names(args.chains, args.chain)
    first, second = (names[position - 1] for position in args.positions)
    with open(args.source) as handle:
        text = handle.read()
    spans = sorted([scan_input(text, first), scan_input(text, second)])
    nets = [text[span[0]:span[1]] for span in spans]
    text = (text[:spans[0][0]] + nets[1] + text[spans[0][1]:spans[1][0]] + nets[0] + text[spans[1][1]:])
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain}: SI of {first} and {second} swapped ({nets[0]} and {nets[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
