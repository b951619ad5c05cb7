#!/usr/bin/env python3
# ============================================================================
# drop_ports.py
# Turn output ports of a gate netlist into inner wires
# ============================================================================
"""Copy a structural Verilog netlist with some output ports of its top made wires.

The equivalence check compares functional outputs only, so the scan outputs,
which the RTL ties to zero and layout stitches to the chains, are taken off
both designs. Their nets stay, so the chain flip-flops keep their loads.
"""

import argparse
import re
import sys


def drop_ports(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise ValueError(f"module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    if any(re.search(r"\b(input|output|inout)\b", port) for port in ports):
        raise ValueError("ports declared in the module header are not supported")

    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        raise ValueError(f"module {top} has no endmodule")
    body = text[header.end():body_end]

    for name in names:
        if name not in ports:
            raise ValueError(f"port {name} not found in module {top}")
        ports.remove(name)
        declaration = re.compile(
            r"^(\s*)output(\s+wire)?(\s*\[\s*\d+\s*:\s*\d+\s*\])?\s+"
            + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(
            lambda match: f"{match.group(1)}wire{match.group(3) or ''} {name};", body)
        if count != 1:
            raise ValueError(f"port {name} is not declared once as an output")

    new_header = f"module {top}(" + ", ".join(ports) + ");"
    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True,
                        help="output port to turn into a wire (repeatable)")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    try:
        text = drop_ports(text, options.top, options.port)
    except ValueError as error:
        print(f"drop_ports.py: {options.netlist}: {error}", file=sys.stderr)
        return 1
    with open(options.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
