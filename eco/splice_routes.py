#!/usr/bin/env python3
# ============================================================================
# splice_routes.py
# Routed ECO nets spliced into the patched DEF
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


def read_section(lines, name):
    """Index of the section's first and last line, and its entries by name."""
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    entries = {}
    order = []
    current = None
    for i in range(start + 1, end):
        text = lines[i].strip()
        if text.startswith("- "):
            current = text.split()[1]
            entries[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"unparsed line {i + 1} in {name}: {lines[i].rstrip()}")
        entries[current].append(lines[i])
    return start, end, entries, order


def pins_of(entry):
    text = " ".join(line.strip() for line in entry)
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def layers_of(entry, via_layers):
    """Metal layers of the wires and cut layers of the vias in a net entry."""
    layers = set()
    text = " ".join(line.strip() for line in entry)
    for statement in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", text)[1:]:
        tokens = statement.replace(";", " ").split()
        layers.add(tokens[0])
        for token in tokens[1:]:
            if token in via_layers:
                layers.add(via_layers[token])
            elif token.startswith("+"):
                break
    return layers


def via_cut_layers(lines, lef_files):
    """Cut layer of each via that the LEFs and the DEF's VIAS section define."""
    cuts = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                tokens = line.split()
                if len(tokens) >= 2 and tokens[0] == "VIA":
                    name = tokens[1]
                elif name and len(tokens) >= 2 and tokens[0] == "LAYER" and re.fullmatch(r"V\d", tokens[1]):
                    cuts[name] = tokens[1]
                elif name and tokens[:2] == ["END", name]:
                    name = None
    _, _, entries, _ = read_section(lines, "VIAS")
    for name, entry in entries.items():
        found = re.findall(r"\b(V\d)\b", " ".join(entry))
        if not found:
            raise SystemExit(f"via {name}: no cut layer")
        cuts[name] = found[0]
    return cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--touched", required=True, help="touched net names, one a line")
    parser.add_argument("--start", required=True, help="DEF of the release that the change starts from")
    parser.add_argument("--lef", action="append", default=[], help="LEF with via definitions")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    touched = [line.strip() for line in open(args.touched) if line.strip()]
    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    start = open(args.start).read().splitlines(keepends=True)

    # Vias of the scratch session must be those of the patched DEF
    _, _, patched_vias, _ = read_section(patched, "VIAS")
    _, _, routed_vias, _ = read_section(routed, "VIAS")
    if patched_vias != routed_vias:
        raise SystemExit("the scratch session defines vias that the patched DEF lacks")

    first, last, patched_nets, order = read_section(patched, "NETS")
    _, _, routed_nets, _ = read_section(routed, "NETS")
    _, _, start_nets, _ = read_section(start, "NETS")

    failures = []
    for name in touched:
        if name not in patched_nets or name not in routed_nets:
            failures.append(f"{name}: missing from a DEF")
            continue
        if pins_of(patched_nets[name]) != pins_of(routed_nets[name]):
            failures.append(f"{name}: pins differ between the patched and the routed DEF")
        if "ROUTED" not in "".join(routed_nets[name]):
            failures.append(f"{name}: not routed")
        patched_nets[name] = routed_nets[name]
    if failures:
        print("\n".join(failures))
        raise SystemExit(1)

    output = patched[:first + 1]
    for name in order:
        output.extend(patched_nets[name])
    output.extend(patched[last:])
    with open(args.output, "w") as handle:
        handle.writelines(output)

    # Layers that held the touched nets' old or new wires and vias
    via_layers = via_cut_layers(start, args.lef)
    changed = defaultdict(list)
    lines = []
    for name in touched:
        before = layers_of(start_nets[name], via_layers) if name in start_nets else set()
        after = layers_of(patched_nets[name], via_layers)
        for layer in before | after:
            changed[layer].append(name)
        lines.append(f"net {name}: before {' '.join(sorted(before)) or '-'}, after {' '.join(sorted(after))}")
    order_key = lambda layer: (int(layer[1:]), layer[0] == "M")
    summary = " ".join(f"{layer} ({len(changed[layer])})" for layer in sorted(changed, key=order_key))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write(f"Layers with changed wires or vias: {summary}\n")
    print(f"ECO 2 splice: {len(touched)} nets routed again; layers with changed wires or vias: {summary}")


if __name__ == "__main__":
    sys.exit(main())
