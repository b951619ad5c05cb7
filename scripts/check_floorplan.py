#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets of the plan
# ----------------------------------------------------------------------------

UTILIZATION_PCT = 48.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.01
CHAIN_COUNT = 8
CHAIN_SPREAD = 2
SCAN_ENABLE_FANOUT = 64
MACRO_HALO_UM = 1.0
PIN_CHANNEL_UM = 10.0
NARROW_GAP_UM = 14.0
M4_PITCH_UM = 0.048
ROW_HEIGHT_UM = 0.27
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
TEMPLATE_MASTER = "fakeram_256x128"
REGFILE_MASTER = "fakeregfile_128x64"
CLOCK_PIN_SPAN = 0.05
NORTH_SPLIT = 0.60

# Edge, and for the north edge the part of it, of each port prefix
PIN_RULES = [
    ("clk", "west", None),
    ("rst_n", "west", None),
    ("hdr_", "west", None),
    ("res_", "east", None),
    ("req_", "north", "west"),
    ("rsp_", "north", "east"),
    ("ring_", "south", None),
    ("scan_", "south", None),
]

ORIENTATIONS = {"N", "S", "W", "E", "FN", "FS", "FW", "FE"}


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None, "inputs": set(), "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise ParseError(f"{path}:{number}: cannot read SIZE")
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "INPUT":
                    masters[name]["inputs"].add(pin)
                elif words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                masters[name]["inputs"].discard(pin)
                masters[name]["outputs"].discard(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def read_lefs(paths):
    masters = {}
    for path in paths:
        read_lef(path, masters)
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

TOP_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                "ROW", "TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
            "SPECIALNETS", "NETS", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS"}


def statements(path):
    tokens = []
    start = 0
    in_string = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not tokens and words[:1] == ["END"] and not in_string:
                yield number, words
                continue
            for word in words:
                if word.startswith("#") and not tokens:
                    break
                if not tokens:
                    start = number
                tokens.append(word)
                if word.count('"') % 2:
                    in_string = not in_string
                if word == ";" and not in_string:
                    yield start, tokens
                    tokens = []
    if tokens:
        raise ParseError(f"{path}:{start}: statement without an end")


def pairs(tokens):
    """Coordinates ( x y ) in a token list, with * repeating the last value."""
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            points.append(values)
        index += 1
    return points


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "special": {},
              "nets": {}, "net_of": {}, "die": None, "dbu": None}
    section = None
    for number, words in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]
        if keyword == "END":
            if len(words) < 2:
                raise ParseError(f"{where}: bare END")
            if words[1] == "DESIGN":
                section = "done"
            elif words[1] == section:
                section = None
            else:
                raise ParseError(f"{where}: END {words[1]} outside its section")
            continue
        if section in ("VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS"):
            continue
        if section is None:
            if keyword in SECTIONS:
                section = keyword
            elif keyword == "UNITS":
                design["dbu"] = int(words[3])
            elif keyword == "DIEAREA":
                points = pairs(words)
                if len(points) != 2:
                    raise ParseError(f"{where}: DIEAREA is not a rectangle")
                design["die"] = [int(v) for v in points[0] + points[1]]
            elif keyword == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11])
                height = round(ROW_HEIGHT_UM * design["dbu"]) * count_y
                design["rows"].append((x, y, x + count_x * step_x, y + height))
            elif keyword not in TOP_KEYWORDS:
                raise ParseError(f"{where}: unknown statement {keyword}")
            continue
        if keyword != "-":
            raise ParseError(f"{where}: unexpected {keyword} in {section}")
        if section == "COMPONENTS":
            read_component(words, design, where)
        elif section == "PINS":
            read_pin(words, design, where)
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT":
                points = pairs(words)
                design["blockages"].append([int(v) for v in points[0] + points[1]])
        elif section == "SPECIALNETS":
            design["special"][words[1]] = routed_layers(words)
        elif section == "NETS":
            read_net(words, design)
    if section != "done":
        raise ParseError(f"{path}: no END DESIGN")
    if design["die"] is None or design["dbu"] is None:
        raise ParseError(f"{path}: no DIEAREA or UNITS")
    return design


def read_component(words, design, where):
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTATIONS:
                raise ParseError(f"{where}: cannot read the placement of {name}")
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    design["components"][name] = {"master": master, "place": place}


def read_pin(words, design, where):
    name = words[1]
    ports = []
    use = "SIGNAL"
    direction = None
    layer = None
    rect = None
    for index, word in enumerate(words):
        if word == "USE":
            use = words[index + 1]
        elif word == "DIRECTION":
            direction = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            points = pairs(words[index + 2:index + 10])
            rect = [int(v) for v in points[0] + points[1]]
        elif word in ("PLACED", "FIXED"):
            if layer is None:
                raise ParseError(f"{where}: pin {name} has no layer")
            ports.append((layer, rect, int(words[index + 2]), int(words[index + 3]), words[index + 5]))
    design["pins"][name] = {"use": use, "direction": direction, "ports": ports}


def routed_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            layers.add(words[index + 1])
    return layers


def read_net(words, design):
    name = words[1]
    members = []
    index = 2
    while index < len(words) and words[index] == "(":
        members.append((words[index + 1], words[index + 2]))
        index += 4
    design["nets"][name] = {"members": members, "layers": routed_layers(words[index:])}
    for member in members:
        design["net_of"][member] = name


# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
SPARE_NAME = re.compile(r"^spare_\d+_")

# Input errors that fail a check as unreadable
LAYOUT_ERRORS = (ParseError, OSError, KeyError, ValueError, IndexError, TypeError)


def standard_cells(design, masters):
    """Placed logic cells: no macros, taps, fill or decap."""
    cells = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise ParseError(f"no LEF for {component['master']} ({name})")
        cell_class = master["class"] or ""
        if cell_class.startswith("BLOCK") or cell_class.startswith(PHYSICAL_CLASSES):
            continue
        cells[name] = component["master"]
    return cells


def read_standard_cells(path, masters):
    cells = standard_cells(read_def(path), masters)
    if not cells:
        raise ParseError(f"{path}: no standard cells")
    return cells


def area(masters, master):
    width, height = masters[master]["size"]
    return width * height


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def read_failure(self, error):
        self.item("read", False, f"{type(error).__name__}: {error}")

    def finish(self, name):
        """Prints the counts and the verdict line, and returns the exit status."""
        print(f"{self.passed} passed, {self.failed} failed")
        print(name + " " + ("FAIL" if self.failed else "PASS"))
        return 1 if self.failed else 0


def component_box(component, masters, dbu):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def check_outline(report, plan, placed, masters):
    dbu = plan["dbu"]
    rows = plan["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    cells = 0.0
    macros = 0.0
    for name, component in plan["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise ParseError(f"no LEF for {component['master']} ({name})")
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif "WELLTAP" not in master["class"]:
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    report.item("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                f"{utilization:.2f} % (cells {cells:.0f} um2 with scan flip-flops, macros {macros:.0f} um2,"
                f" core {core_area:.0f} um2; target {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE})")

    # Fill and decap share the spacer class and are left out, as sign-off
    # leaves them out of its utilization
    placed_area = 0.0
    for component in placed["components"].values():
        master = masters[component["master"]]
        if not (master["class"] or "").startswith("CORE SPACER"):
            placed_area += master["size"][0] * master["size"][1]
    print(f"INFO placed utilization: {100.0 * placed_area / core_area:.2f} % (placed standard cells with taps,"
          f" repair and clock buffers, and macros, over the core; fill and decap not counted)")

    die = placed["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.item("outline", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                f"die {(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um, east-west {aspect:.3f}:1")

    unplaced = [n for n, c in placed["components"].items() if c["place"] is None]
    report.item("placed", not unplaced, f"{len(unplaced)} components without a place"
                + (f", first {unplaced[0]}" if unplaced else ""))
    return core


def check_macros(report, design, masters, core):
    dbu = design["dbu"]
    die = design["die"]
    middle_x = (die[0] + die[2]) / 2
    macros = {n: c for n, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    boxes = {n: component_box(c, masters, dbu) for n, c in macros.items()}
    templates = sorted(n for n, c in macros.items() if c["master"] == TEMPLATE_MASTER)
    regfiles = sorted(n for n, c in macros.items() if c["master"] == REGFILE_MASTER)
    contexts = [n for n in regfiles if "context" in n]
    banks = [n for n in regfiles if "context" not in n]

    report.item("macro count", len(templates) == 5 and len(contexts) == 4 and len(banks) == 8,
                f"{len(templates)} template SRAMs, {len(contexts)} context-store and {len(banks)} result-bank macros")

    # Upright, pins on one vertical edge; N keeps them west, FN turns them east
    pin_side = {}
    for name, component in macros.items():
        orient = component["place"][2]
        report.item(f"macro {name} orientation", orient in ("N", "FN"), orient)
        pin_side[name] = "west" if orient == "N" else "east"
        x, y = component["place"][:2]
        pin_offset = round(0.060 * dbu)
        on_track = (y + pin_offset - round(0.012 * dbu)) % round(M4_PITCH_UM * dbu) == 0
        report.item(f"macro {name} grid", on_track, f"origin {x / dbu:.3f} {y / dbu:.3f} um, pins on M4 tracks")

    for name in templates:
        box = boxes[name]
        report.item(f"macro {name} zone", box[1] == core[1] and (box[0] + box[2]) / 2 < middle_x,
                    f"template SRAM at {box[0] / dbu:.2f} {box[1] / dbu:.2f} um, south edge west of centre")
    for name in banks:
        box = boxes[name]
        report.item(f"macro {name} zone", box[0] >= middle_x and box[1] < core[1] + 40 * dbu,
                    f"result bank at {box[0] / dbu:.2f} {box[1] / dbu:.2f} um, south edge of the east half")
    for name in contexts:
        box = boxes[name]
        report.item(f"macro {name} zone", box[1] < core[1] + 40 * dbu and abs((box[0] + box[2]) / 2 - middle_x) < 0.25 * (die[2] - die[0]),
                    f"context store at {box[0] / dbu:.2f} {box[1] / dbu:.2f} um, south edge near the centre")

    # The pin edge faces a channel; the channel of a mirrored pair is shared
    facing_pairs = 0
    channel = round(PIN_CHANNEL_UM * dbu)
    for name, box in boxes.items():
        if pin_side[name] == "west":
            front = (box[0] - channel, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + channel, box[3])
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(front, other_box)]
        report.item(f"macro {name} pin channel", not blocked and front[0] >= core[0] and front[2] <= core[2],
                    f"{PIN_CHANNEL_UM} um free in front of the {pin_side[name]} pin edge"
                    + (f", blocked by {blocked[0]}" if blocked else ""))
        if pin_side[name] == "east":
            for other, other_box in boxes.items():
                if (pin_side[other] == "west" and other_box[0] > box[2] and other_box[0] - box[2] < 3 * channel
                        and other_box[1] < box[3] and box[1] < other_box[3]):
                    facing_pairs += 1 if name in templates else 0
                    break
    report.item("template pairs", facing_pairs >= 2, f"{facing_pairs} mirrored pairs of template SRAMs")

    # Halos and the gaps between macro groups
    halo = round(MACRO_HALO_UM * dbu)
    for name, box in boxes.items():
        keep_out = grow(box, halo)
        rows = [r for r in design["rows"] if overlaps(r, keep_out)]
        cells = [n for n, c in design["components"].items()
                 if n not in macros and c["place"] is not None
                 and overlaps(component_box(c, masters, dbu), keep_out)]
        report.item(f"macro {name} halo", not rows and not cells,
                    f"{len(rows)} rows and {len(cells)} cells within {MACRO_HALO_UM} um")
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            gap = other_box[0] - box[2]
            if 0 < gap < NARROW_GAP_UM * dbu and other_box[1] < box[3] and box[1] < other_box[3]:
                if pin_side[name] == "east" and pin_side[other] == "west":
                    continue
                region = (box[2], max(box[1], other_box[1]), other_box[0], min(box[3], other_box[3]))
                covered = any(b[0] <= region[0] and b[2] >= region[2] and b[1] <= region[1] and b[3] >= region[3]
                              for b in design["blockages"])
                report.item(f"gap {name} {other}", covered,
                            f"{gap / dbu:.2f} um between outer edges, placement blockage {'present' if covered else 'missing'}")


def check_pins(report, design):
    dbu = design["dbu"]
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    wrong = []
    layers = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((r for r in PIN_RULES if name == r[0] or (r[0].endswith("_") and name.startswith(r[0]))), None)
        if rule is None:
            wrong.append(f"{name} has no rule")
            continue
        if len(pin["ports"]) != 1:
            wrong.append(f"{name} has {len(pin['ports'])} shapes")
            continue
        layer, rect, x, y, orient = pin["ports"][0]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        if distance[side] > dbu or side != rule[1]:
            wrong.append(f"{name} on the {side} edge at {x / dbu:.2f} {y / dbu:.2f}, not the {rule[1]}")
        elif rule[2] == "west" and x > NORTH_SPLIT * width:
            wrong.append(f"{name} in the east part of the north edge")
        elif rule[2] == "east" and x < NORTH_SPLIT * width:
            wrong.append(f"{name} in the west part of the north edge")
        elif name == "clk" and abs(y - height / 2) > CLOCK_PIN_SPAN * height:
            wrong.append(f"clk at {y / dbu:.2f} um, not mid-west")
        if layer not in SIGNAL_LAYERS:
            layers.append(f"{name} on {layer}")
    report.item("pin sides", not wrong, f"{len(design['pins'])} pins" + (f"; {len(wrong)} misplaced, first: {wrong[0]}" if wrong else ""))
    report.item("pin layers", not layers, "signal pins on M1 to M7" + (f"; {layers[0]}" if layers else ""))


def check_layers(report, design, settings):
    for key in ("signal_layers", "clock_layers"):
        match = re.search(rf"^set\s+{key}\s+(M\d)-(M\d)\s*$", settings, re.M)
        ok = match is not None and match.group(1) in SIGNAL_LAYERS and match.group(2) in SIGNAL_LAYERS
        report.item(f"setting {key}", ok, match.group(0).split(None, 2)[2] if match else "not found in the settings")
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        report.item(f"supply {net} mesh", all(layer in layers for layer in SUPPLY_LAYERS),
                    "layers " + " ".join(sorted(layers)))
        pin = design["pins"].get(net)
        pin_layers = sorted({port[0] for port in pin["ports"]}) if pin else []
        report.item(f"supply {net} pins", pin_layers == ["M9"], "on " + (" ".join(pin_layers) or "nothing"))
    high = [n for n, net in design["nets"].items() if net["layers"] - set(SIGNAL_LAYERS)]
    report.item("signal routing", not high, f"{len(high)} signal nets routed above M7")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 5:
                chains.append({"index": int(words[1]), "input": words[2], "output": words[3],
                               "count": int(words[4]), "elements": []})
            elif words[0] in ("flop", "lockup") and len(words) == 3 and chains:
                chains[-1]["elements"].append((words[0], words[1], words[2]))
            else:
                raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


def driver_through_buffers(design, masters, net):
    """Driving pin of a net, seen back through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        driver = None
        for member in design["nets"][net]["members"]:
            if member[0] == "PIN":
                if design["pins"][member[1]]["direction"] == "INPUT":
                    driver = member
            elif member[1] in masters[design["components"][member[0]]["master"]]["outputs"]:
                driver = member
        if driver is None or driver[0] == "PIN":
            return driver
        master = masters[design["components"][driver[0]]["master"]]
        if len(master["inputs"]) != 1 or len(master["outputs"]) != 1:
            return driver
        net = design["net_of"].get((driver[0], next(iter(master["inputs"]))))
    return None


def check_chains(report, design, masters, chains):
    components = design["components"]
    net_of = design["net_of"]
    nets = design["nets"]
    # Spare flip-flops of the islands hold their scan pins low and stay off
    # the chains
    spare_flops = {n for n, c in components.items() if c["master"].startswith("SDFH") and SPARE_NAME.match(n)}
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")} - spare_flops
    indices = sorted(chain["index"] for chain in chains)
    report.item("chain count", indices == list(range(CHAIN_COUNT)), f"chains {indices}")

    seen = {}
    lengths = []
    for chain in chains:
        index = chain["index"]
        flops = [e for e in chain["elements"] if e[0] == "flop"]
        lengths.append(len(flops))
        for element in flops:
            seen[element[1]] = seen.get(element[1], 0) + 1
        faults = []
        if len(flops) != chain["count"]:
            faults.append(f"header says {chain['count']}")
        if chain["input"] != f"scan_in[{index}]" or chain["output"] != f"scan_out[{index}]":
            faults.append("wrong ports")
        previous = ("PIN", chain["input"])
        for position, element in enumerate(chain["elements"]):
            if "first_stage" in element[1]:
                second = element[1].split("$")[0].replace("first_stage", "q")
                following = chain["elements"][position + 1][1] if position + 1 < len(chain["elements"]) else ""
                if following.split("$")[0] != second:
                    faults.append(f"synchronizer first stage {element[1]} not followed by its second stage")
        domains = [e[2] for e in chain["elements"]]
        if "ring_clk" in domains:
            first_ring = domains.index("ring_clk")
            if any(d != "ring_clk" for d in domains[first_ring:]) or chain["elements"][first_ring - 1][0] != "lockup":
                faults.append("ring_clk flops not at the tail behind a lockup latch")
        for kind, name, domain in chain["elements"]:
            if name not in components:
                faults.append(f"{name} not in the layout")
                break
            input_pin = "SI" if kind == "flop" else "D"
            if driver_through_buffers(design, masters, net_of.get((name, input_pin))) != previous:
                faults.append(f"{name}/{input_pin} not driven by {' '.join(previous)}")
                break
            previous = (name, "QN" if kind == "flop" else "Q")
        else:
            output_net = net_of.get(("PIN", chain["output"]))
            if driver_through_buffers(design, masters, output_net) != previous:
                faults.append(f"last element does not drive {chain['output']}")
        report.item(f"chain {index}", not faults, f"{len(flops)} flops" + (f"; {faults[0]}" if faults else ""))

    twice = [n for n, count in seen.items() if count > 1]
    missing = scan_flops - set(seen)
    strange = set(seen) - scan_flops
    report.item("chain membership", not twice and not missing and not strange,
                f"{len(scan_flops)} scan flops, {len(missing)} on no chain, {len(twice)} on two, "
                f"{len(strange)} listed that are no scan flop; {len(spare_flops)} spare flip-flops off the chains"
                + (f", first missing {sorted(missing)[0]}" if missing else ""))
    if lengths:
        report.item("chain balance", max(lengths) - min(lengths) <= CHAIN_SPREAD,
                    f"lengths {min(lengths)} to {max(lengths)}")

    enable_nets = {}
    for name in scan_flops:
        net = net_of.get((name, "SE"))
        enable_nets[net] = enable_nets.get(net, 0) + 1
    root = net_of.get(("PIN", "scan_en"))
    widest = max(enable_nets.values()) if enable_nets else 0
    root_fanout = len(nets[root]["members"]) - 1 if root in nets else 0
    report.item("scan enable tree", None not in enable_nets and widest <= SCAN_ENABLE_FANOUT
                and root_fanout <= SCAN_ENABLE_FANOUT,
                f"{len(enable_nets)} nets drive SE, widest {widest} pins, scan_en port drives {root_fanout}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", default="build/layout/placed.def")
    parser.add_argument("--floorplan-def", default="build/layout/floorplan.def")
    parser.add_argument("--chains", default="build/layout/scan_chains.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    report = Report()
    try:
        lefs = args.lef
        if not lefs:
            platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
            lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
            lefs += [os.path.join(platform, f"{m}.lef") for m in (TEMPLATE_MASTER, REGFILE_MASTER)]
        masters = read_lefs(lefs)
        with open(args.settings) as handle:
            settings = handle.read()
        plan = read_def(args.floorplan_def)
        placed = read_def(args.placed)
        chains = read_chains(args.chains)

        core = check_outline(report, plan, placed, masters)
        check_macros(report, placed, masters, core)
        check_pins(report, placed)
        check_layers(report, placed, settings)
        check_chains(report, placed, masters, chains)
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        report.read_failure(error)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
