#!/usr/bin/env python3
# ============================================================================
# check_abstract.py
# LEF abstract of the block against the pin plan
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ParseError, Report  # noqa: E402

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

TOP = "galliwasp_kgu"
DIE_UM = (293.76, 146.88)
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
CLOCK_LAYER = "M6"
CLOCK_PIN_SPAN = 0.05
EDGE_PINS = {"west": 332, "north": 467, "east": 330, "south": 85}
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE_UM = 0.001

# Edge of each port prefix
PIN_EDGES = [
    ("ring_", "south"),
    ("scan_", "south"),
    ("rst_n", "west"),
    ("hdr_", "west"),
    ("clk", "west"),
    ("req_", "north"),
    ("rsp_", "north"),
    ("res_", "east"),
]


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------

# Statements allowed in each block, and any other line fails
HEADER_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR"}
MACRO_WORDS = {"FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"}
PIN_WORDS = {"DIRECTION", "USE", "SHAPE"}
SHAPE_WORDS = {"LAYER", "RECT"}


def read_abstract(path):
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obstructions": {}}
    block = "top"
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            keyword = words[0]
            if keyword != "END" and words[-1] != ";" and keyword not in ("UNITS", "MACRO", "PIN", "PORT", "OBS"):
                raise ParseError(f"{where}: statement without ';': {line.strip()}")

            if block == "top":
                if keyword in HEADER_WORDS:
                    continue
                if keyword == "UNITS":
                    block = "units"
                elif keyword == "MACRO" and len(words) == 2 and macro["name"] is None:
                    macro["name"] = words[1]
                    block = "macro"
                elif words == ["END", "LIBRARY"]:
                    block = "done"
                else:
                    raise ParseError(f"{where}: cannot read '{line.strip()}'")
            elif block == "units":
                if words[:2] == ["DATABASE", "MICRONS"]:
                    continue
                if words == ["END", "UNITS"]:
                    block = "top"
                else:
                    raise ParseError(f"{where}: cannot read '{line.strip()}'")
            elif block == "macro":
                if keyword in MACRO_WORDS:
                    if keyword == "CLASS":
                        macro["class"] = words[1]
                    elif keyword == "SIZE":
                        if len(words) != 5 or words[2] != "BY":
                            raise ParseError(f"{where}: cannot read SIZE")
                        macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                    if pin["name"] in macro["pins"]:
                        raise ParseError(f"{where}: pin {pin['name']} twice")
                    block = "pin"
                elif keyword == "OBS" and len(words) == 1:
                    block = "obs"
                    layer = None
                elif words == ["END", macro["name"]]:
                    block = "top"
                else:
                    raise ParseError(f"{where}: cannot read '{line.strip()}'")
            elif block == "pin":
                if keyword in PIN_WORDS:
                    pin[keyword.lower()] = words[1]
                elif keyword == "PORT" and len(words) == 1:
                    block = "port"
                    layer = None
                elif words == ["END", pin["name"]]:
                    macro["pins"][pin["name"]] = pin
                    block = "macro"
                else:
                    raise ParseError(f"{where}: cannot read '{line.strip()}'")
            elif block in ("port", "obs"):
                if keyword == "LAYER" and len(words) == 3:
                    layer = words[1]
                elif keyword == "RECT" and len(words) == 6 and layer is not None:
                    box = tuple(float(value) for value in words[1:5])
                    if block == "port":
                        pin["shapes"].append((layer, box))
                    else:
                        macro["obstructions"].setdefault(layer, []).append(box)
                elif words == ["END"]:
                    block = "pin" if block == "port" else "macro"
                else:
                    raise ParseError(f"{where}: cannot read '{line.strip()}'")
            else:
                raise ParseError(f"{where}: text after END LIBRARY")
    if block != "done":
        raise ParseError(f"{path}: ends inside {block}, without END LIBRARY")
    if macro["name"] is None or macro["size"] is None:
        raise ParseError(f"{path}: no MACRO with a SIZE")
    return macro


def read_ports(path, top):
    """Port directions of the top module of a Verilog netlist."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ( ").split()
            if not inside:
                inside = words[:2] == ["module", top]
            elif words and words[0] in ("input", "output", "inout"):
                match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line.strip())
                if not match:
                    raise ParseError(f"{path}: cannot read '{line.strip()}'")
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and words:
                break
    if not ports:
        raise ParseError(f"{path}: no ports of module {top}")
    return ports


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def edges_touched(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    touched = []
    if abs(x1) <= TOLERANCE_UM:
        touched.append("west")
    if abs(x2 - width) <= TOLERANCE_UM:
        touched.append("east")
    if abs(y1) <= TOLERANCE_UM:
        touched.append("south")
    if abs(y2 - height) <= TOLERANCE_UM:
        touched.append("north")
    return touched


def covered_area(boxes, outline):
    """Area of the outline that the union of the boxes covers."""
    xs = sorted({outline[0], outline[2]} | {min(max(value, outline[0]), outline[2])
                                             for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((max(box[1], outline[1]), min(box[3], outline[3])) for box in boxes
                       if box[0] <= left and box[2] >= right and box[3] > box[1])
        top = outline[1]
        for low, high in spans:
            if high > top:
                area += (right - left) * (high - max(low, top))
                top = high
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def planned_edge(name):
    for prefix, edge in PIN_EDGES:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return edge
    return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(report, macro, ports):
    width, height = macro["size"]
    report.item("outline", macro["name"] == TOP and macro["class"] == "BLOCK"
                and abs(width - DIE_UM[0]) <= TOLERANCE_UM and abs(height - DIE_UM[1]) <= TOLERANCE_UM,
                f"MACRO {macro['name']} CLASS {macro['class']} SIZE {width:g} x {height:g} um"
                f" (plan {DIE_UM[0]:g} x {DIE_UM[1]:g})")

    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    if ports is not None:
        missing = sorted(set(ports) - set(signals))
        extra = sorted(set(signals) - set(ports))
        wrong = sorted(name for name in set(ports) & set(signals)
                       if (signals[name]["direction"] or "").lower() != ports[name])
        report.item("ports", not missing and not extra and not wrong,
                    f"{len(signals)} signal pins against {len(ports)} netlist ports, {len(missing)} missing, "
                    f"{len(extra)} not in the netlist, {len(wrong)} with another direction"
                    + "".join(f", first {kind} {names[0]}" for kind, names in
                              (("missing", missing), ("extra", extra), ("direction", wrong)) if names))

    # Sides and layers
    counts = {edge: 0 for edge in EDGE_PINS}
    unplanned, off_edge, off_layer, shapeless = [], [], [], []
    for name, pin in sorted(signals.items()):
        edge = planned_edge(name)
        if edge is None:
            unplanned.append(name)
            continue
        counts[edge] += 1
        if not pin["shapes"]:
            shapeless.append(name)
            continue
        layer = CLOCK_LAYER if name == "clk" else EDGE_LAYERS[edge]
        if any(edge not in edges_touched(box, macro["size"]) for _, box in pin["shapes"]):
            off_edge.append(f"{name} on {'/'.join(edges_touched(pin['shapes'][0][1], macro['size'])) or 'no edge'}")
        if any(shape_layer != layer for shape_layer, _ in pin["shapes"]):
            off_layer.append(f"{name} on {pin['shapes'][0][0]}")
    report.item("pin plan", not unplanned and not shapeless,
                f"{len(unplanned)} pins of no planned interface, {len(shapeless)} without a shape"
                + (f", first {(unplanned + shapeless)[0]}" if unplanned or shapeless else ""))
    report.item("pin sides", not off_edge,
                f"{len(signals) - len(off_edge)} of {len(signals)} pins on their planned edge"
                + (f", first {off_edge[0]}" if off_edge else ""))
    report.item("pin layers", not off_layer,
                f"west and east {EDGE_LAYERS['west']}, north and south {EDGE_LAYERS['north']}, clk {CLOCK_LAYER}, "
                f"{len(off_layer)} pins on another layer" + (f", first {off_layer[0]}" if off_layer else ""))
    report.item("pin counts", counts == EDGE_PINS,
                ", ".join(f"{edge} {counts[edge]} (plan {EDGE_PINS[edge]})" for edge in EDGE_PINS))

    # Requests in the west part of the north edge, responses in the east part
    requests = [box[0] for name, pin in signals.items() if name.startswith("req_") for _, box in pin["shapes"]]
    responses = [box[0] for name, pin in signals.items() if name.startswith("rsp_") for _, box in pin["shapes"]]
    if requests and responses:
        report.item("north order", max(requests) < min(responses),
                    f"req_* at x {min(requests):.2f} to {max(requests):.2f} um, "
                    f"rsp_* at x {min(responses):.2f} to {max(responses):.2f} um")
    else:
        report.item("north order", False, "no req_* or no rsp_* pin shapes")

    clock = signals.get("clk")
    if clock and clock["shapes"]:
        middle = (clock["shapes"][0][1][1] + clock["shapes"][0][1][3]) / 2.0
        report.item("clock pin", abs(middle / height - 0.5) <= CLOCK_PIN_SPAN,
                    f"clk at y {middle:.3f} um, {100.0 * middle / height:.1f} % of the west edge")
    else:
        report.item("clock pin", False, "no clk pin shape")

    # Obstructions
    outline = (0.0, 0.0, width, height)
    for layer in OBSTRUCTED_LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        share = covered_area(boxes, outline) / (width * height)
        report.item(f"obstruction {layer}", share >= 1.0 - 1e-6,
                    f"{len(boxes)} rectangles cover {100.0 * share:.2f} % of the block")
    others = sorted(set(macro["obstructions"]) - set(OBSTRUCTED_LAYERS))
    print("INFO obstructions also on " + (", ".join(others) if others else "no other layer"))

    # Supply pins
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            report.item(f"supply {name}", False, "no pin")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        report.item(f"supply {name}", pin["use"] == use and layers == [SUPPLY_LAYER],
                    f"USE {pin['use']}, {len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'}")
        covered = [box for _, box in pin["shapes"]
                   if any(overlaps(box, obstruction) for obstruction in macro["obstructions"].get(SUPPLY_LAYER, []))]
        report.item(f"supply {name} open", bool(pin["shapes"]) and not covered,
                    f"{len(covered)} of {len(pin['shapes'])} shapes under an obstruction on {SUPPLY_LAYER}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", help="netlist whose top ports the pins must match")
    args = parser.parse_args()

    report = Report()
    try:
        macro = read_abstract(args.lef)
        ports = read_ports(args.netlist, TOP) if args.netlist else None
        check(report, macro, ports)
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        report.read_failure(error)
    return report.finish("check_abstract")


if __name__ == "__main__":
    sys.exit(main())
