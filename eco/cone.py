#!/usr/bin/env python3
# ============================================================================
# cone.py
# Fan-in cones of an ECO's new logic
# ============================================================================
"""Find the logic that a patched netlist adds to the base one.

The roots are the patched netlist's new registers (registers whose names the
base netlist lacks) and the named output ports. Each root's fan-in cone is
followed back to registers and macros of the base, to input ports, to
constants, and to nets that a base register takes at a data input, which the
database holds already. The result is a Tcl file that the layout ECO sources: the cells to
add with their connections, the boundary of each cone in base terms, and, for
each new register, the base registers that share its clock net.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")


def read_lef_outputs(paths):
    """Output pin names of every LEF macro."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances, port directions and continuous assignments of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\s", text, flags=re.M):
        raise SystemExit("cone.py: continuous assignments are not handled")
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            if net:
                pins[pin] = unescape(net.strip())
        instances[unescape(name.strip())] = (master, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="patched synthesized netlist")
    parser.add_argument("--base", required=True, help="base synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--output", action="append", default=[], help="changed output port")
    parser.add_argument("--formed", action="append", default=[],
                        help="INSTANCE/PIN of a new register whose input net the layout forms itself")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="Tcl file to write")
    options = parser.parse_args()

    outputs = read_lef_outputs(options.lef)
    ports, instances = read_netlist(options.netlist)
    _, base_instances = read_netlist(options.base)

    # Drivers and loads by net
    driver = {}
    loads = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            raise SystemExit(f"cone.py: no LEF macro {master} for {name}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in driver:
                    raise SystemExit(f"cone.py: net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def sequential(name):
        return SEQUENTIAL.match(instances[name][0]) is not None

    new_registers = sorted(name for name in instances
                           if sequential(name) and name not in base_instances)
    for name in new_registers:
        if not instances[name][0].startswith("DFF"):
            raise SystemExit(f"cone.py: new sequential cell {name} is not a flip-flop")
    for port in options.output:
        if ports.get(port) != "output":
            raise SystemExit(f"cone.py: {port} is not an output port")

    # Nets that base registers take at a data input. Their next-state logic is
    # unchanged, so the database holds each such net at those pins.
    taken = {}
    for name, (master, pins) in instances.items():
        if name in base_instances and sequential(name) and not master.startswith("fake"):
            for pin, net in pins.items():
                if pin not in outputs[master] and pin != "CLK":
                    taken.setdefault(net, []).append((name, pin))

    # Walk back from every root to the base boundary
    cells = set(new_registers)
    boundary = {}
    alias = {}
    for place in options.formed:
        name, pin = place.rsplit("/", 1)
        if name not in new_registers or pin not in instances[name][1]:
            raise SystemExit(f"cone.py: {place} is no input of a new register")
        boundary[instances[name][1][pin]] = ("formed", [(name, pin)])
    work = []
    for name in new_registers:
        master, pins = instances[name]
        work += [net for pin, net in pins.items() if pin not in outputs[master] and pin != "CLK"]
    work += options.output
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in boundary:
            continue
        if net in taken:
            boundary[net] = ("pin", sorted(taken[net]))
            continue
        if net in driver:
            name, pin = driver[net]
            if name in cells:
                continue
            if sequential(name) or instances[name][0].startswith("fake"):
                if name not in base_instances:
                    raise SystemExit(f"cone.py: {name} feeds the new logic but is not in the base")
                boundary[net] = ("pin", [(name, pin)])
                continue
            master, pins = instances[name]
            if master.startswith("BUF"):
                # Buffers sized for the whole netlist are left out; the
                # layout repair buffers what the new logic drives
                alias[net] = pins["A"]
                work.append(pins["A"])
                continue
            cells.add(name)
            work += [n for p, n in pins.items() if p not in outputs[master]]
        elif ports.get(net) == "input":
            boundary[net] = ("port", [(net, "")])
        else:
            raise SystemExit(f"cone.py: net {net} has no driver")

    # Clock of each new register: base registers of its own module on the
    # same clock net
    siblings = {}
    for name in new_registers:
        clock = instances[name][1].get("CLK")
        if clock is None:
            raise SystemExit(f"cone.py: {name} has no clock pin")
        others = [load for load, pin in loads.get(clock, [])
                  if pin == "CLK" and load in base_instances and sequential(load)]
        if not others:
            raise SystemExit(f"cone.py: no base register shares the clock of {name}")

        scope = name[:name.rfind(".", 0, name.find("[") if "[" in name else len(name)) + 1]
        siblings[name] = sorted(other for other in others if other.startswith(scope)) or sorted(others)

    # Names in the database: registers keep theirs, the rest take the prefix
    def cell_name(name):
        return name if name in new_registers else options.prefix + name

    def net_name(net):
        while net in alias:
            net = alias[net]
        return options.prefix + net

    with open(options.tcl, "w") as handle:
        handle.write(f"# Written by eco/cone.py from {options.netlist}; do not edit\n")
        handle.write(f"set eco_new_registers {{{' '.join('{' + n + '}' for n in new_registers)}}}\n")
        handle.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin == "CLK" and name in new_registers:
                    continue
                connections.append(f"{pin} {{{net_name(net)}}}")
            handle.write(f"  {{{{{cell_name(name)}}} {master} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_boundary {\n")
        for net, (kind, places) in sorted(boundary.items()):
            choices = " ".join(f"{{{{{name}}} {{{pin}}}}}" for name, pin in places[:8])
            handle.write(f"  {{{{{net_name(net)}}} {kind} {{{choices}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_outputs {\n")
        for port in options.output:
            handle.write(f"  {{{{{port}}} {{{net_name(port)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_clock_siblings {\n")
        for name in new_registers:
            handle.write(f"  {{{{{name}}} {{{' '.join('{' + s + '}' for s in siblings[name])}}}}}\n")
        handle.write("}\n")

    masters = {}
    for name in cells:
        masters[instances[name][0]] = masters.get(instances[name][0], 0) + 1
    print(f"cone: {len(new_registers)} new registers, {len(cells)} cells, {len(boundary)} boundary nets, "
          f"{len(options.output)} output ports, {len(alias)} buffers left out")
    for master, count in sorted(masters.items(), key=lambda item: -item[1])[:12]:
        print(f"cone: {count:5d} {master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
