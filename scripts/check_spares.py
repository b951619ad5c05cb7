#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare-cell islands, their tie nets and their reach
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import LAYOUT_ERRORS, PHYSICAL_CLASSES, ParseError, Report, read_lefs  # noqa: E402

SETTING_KEYS = ("spare_prefix", "spare_mix", "spare_tie_master", "spare_ties", "spare_clock_pin", "spare_reach_um",
                "spare_units")
BIN_UM = 5.0
FAULTS_SHOWN = 3

TOP_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                "GCELLGRID", "HISTORY", "TECHNOLOGY", "NAMESCASESENSITIVE"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
ROTATED = {"W", "E", "FW", "FE"}


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path):
    values = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        number = index + 1
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 2)
        if words[0] != "set" or len(words) != 3:
            raise ParseError(f"{path}:{number}: cannot read '{line}'")
        value = words[2]
        if value.startswith("{"):
            while value.count("{") > value.count("}"):
                if index == len(lines):
                    raise ParseError(f"{path}:{number}: brace list of {words[1]} not closed")
                value += " " + lines[index]
                index += 1
            if not value.rstrip().endswith("}"):
                raise ParseError(f"{path}:{number}: text after the brace list of {words[1]}")
            value = value.strip()[1:-1].split()
        values[words[1]] = value

    missing = [key for key in SETTING_KEYS if key not in values]
    if missing:
        raise ParseError(f"{path}: no setting {' '.join(missing)}")
    mix = values["spare_mix"]
    units = values["spare_units"]
    if not isinstance(mix, list) or not mix or len(mix) % 3:
        raise ParseError(f"{path}: spare_mix is not a list of master, count and tie")
    if not isinstance(units, list) or not units or len(units) % 2:
        raise ParseError(f"{path}: spare_units is not a list of unit and pattern")
    return {
        "prefix": values["spare_prefix"],
        "mix": [(mix[i], int(mix[i + 1]), int(mix[i + 2])) for i in range(0, len(mix), 3)],
        "tie_master": values["spare_tie_master"],
        "ties": int(values["spare_ties"]),
        "clock_pin": values["spare_clock_pin"],
        "reach_um": float(values["spare_reach_um"]),
        "units": [(units[i], units[i + 1]) for i in range(0, len(units), 2)],
    }


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def net_members(tokens, where):
    members = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            raise ParseError(f"{where}: cannot read the connection list at '{tokens[index]}'")
        close = tokens.index(")", index)
        if close < index + 3:
            raise ParseError(f"{where}: short connection '{' '.join(tokens[index:close + 1])}'")
        members.append((unescape(tokens[index + 1]), tokens[index + 2]))
        index = close + 1
    return members


def net_use(words, use):
    """The USE property among a net's words, added to those already seen."""
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] == "USE":
            if index + 2 >= len(words):
                raise ParseError(f"USE without a value in '{' '.join(words)}'")
            use = use + [words[index + 2]]
    return use


def keep_net(layout, family, net, header, use, where, wanted):
    """Counts a net, and keeps the connections of one that touches a spare or
    tie cell, a clock net, or one that touches a wanted instance."""
    layout["net_count"] += 1
    if len(use) > 1:
        raise ParseError(f"{where}: net {net} has {len(use)} USE properties")
    spare = any(token.startswith(family[0]) and family[1].match(token) for token in header)
    clock = use == ["CLOCK"]
    named = bool(wanted) and any(unescape(token).split("$", 1)[0] in wanted for token in header)
    if spare or clock or named:
        members = net_members(header, where)
        if spare:
            layout["nets"][net] = members
        elif named:
            layout["named_nets"][net] = members
        if clock:
            layout["clock_nets"][net] = members


# The file is streamed line by line. Components keep their master and centre
# unless they are fill, taps or decap, and of the nets only the connection
# lists of those that touch a spare or tie cell or a wanted instance (named up
# to its '$'), and of the clock nets, are kept. Routing, special nets and pins
# are skipped as text, which keeps a full final DEF to seconds.
def read_layout(path, masters, family, wanted=frozenset()):
    physical = {name for name, master in masters.items()
                if (master["class"] or "").startswith(PHYSICAL_CLASSES)}
    layout = {"dbu": None, "components": 0, "physical": 0, "cells": {}, "nets": {}, "net_count": 0,
              "clock_nets": {}, "named_nets": {}}
    cells = layout["cells"]
    declared = {}
    section = None
    pending = ""
    start = 0
    net = None
    header = []
    use = []
    depth = 0
    in_body = False
    done = False

    with open(path) as handle:
        for number, line in enumerate(handle, 1):

            # Properties and routing of a net, of which only its use is read
            if in_body:
                use = net_use(line.split(), use)
                if line.rstrip().endswith(";"):
                    in_body = False
                    keep_net(layout, family, net, header, use, f"{path}:{start}", wanted)
                    net = None
                continue

            if section in SKIPPED_SECTIONS:
                if line.lstrip().startswith("END"):
                    words = line.split()
                    if words[:2] == ["END", section]:
                        section = None
                continue

            if section == "NETS":
                words = line.split()
                if not words:
                    continue
                if net is None:
                    if words[0] == "END":
                        if words[1:2] != ["NETS"]:
                            raise ParseError(f"{path}:{number}: END {' '.join(words[1:])} inside NETS")
                        section = None
                        continue
                    if words[0] != "-" or len(words) < 2:
                        raise ParseError(f"{path}:{number}: expected a net, found '{line.strip()}'")
                    net = unescape(words[1])
                    start = number
                    header = []
                    depth = 0
                    words = words[2:]
                ended = False
                for position, word in enumerate(words):
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                    elif depth == 0 and (word[0] == "+" or word == ";"):
                        ended = True
                        in_body = not line.rstrip().endswith(";")
                        use = net_use(words[position:], [])
                        break
                    header.append(word)
                if not ended:
                    continue
                if not in_body:
                    keep_net(layout, family, net, header, use, f"{path}:{start}", wanted)
                    net = None
                continue

            if not pending and line.lstrip().startswith("#"):
                continue
            if not pending and line.lstrip().startswith("END"):
                words = line.split()
                if words[0] == "END":
                    if words[1:2] == [section or "DESIGN"]:
                        done = section is None
                        section = None
                        if done:
                            break
                        continue
                    raise ParseError(f"{path}:{number}: {line.strip()} inside {section or 'the design'}")

            text = pending + line if pending else line
            if not text.rstrip().endswith(";"):
                if text.strip():
                    if not pending:
                        start = number
                    pending = text
                continue
            pending = ""
            words = text.split()
            where = f"{path}:{start or number}"
            start = 0

            if section == "COMPONENTS":
                if words[0] != "-" or len(words) < 3:
                    raise ParseError(f"{where}: expected a component, found '{text.strip()[:80]}'")
                layout["components"] += 1
                master = words[2]
                if master in physical:
                    layout["physical"] += 1
                    continue
                if master not in masters:
                    raise ParseError(f"{where}: no LEF for master {master} of {words[1]}")
                place = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in words:
                        index = words.index(status)
                        x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                        place = (x, y, orient, status)
                        break
                if place is None:
                    raise ParseError(f"{where}: {words[1]} has no place")
                width, height = masters[master]["size"]
                if orient in ROTATED:
                    width, height = height, width
                dbu = layout["dbu"]
                cells[unescape(words[1])] = (master, x + width * dbu / 2, y + height * dbu / 2,
                                             width, height, status)
                continue

            # Top level
            keyword = words[0]
            if keyword in SKIPPED_SECTIONS or keyword in ("COMPONENTS", "NETS"):
                if keyword in ("COMPONENTS", "NETS") and layout["dbu"] is None:
                    raise ParseError(f"{where}: {keyword} before UNITS")
                declared[keyword] = int(words[1]) if len(words) > 2 and words[1].isdigit() else None
                section = keyword
            elif keyword == "UNITS":
                layout["dbu"] = int(words[3])
            elif keyword not in TOP_KEYWORDS:
                raise ParseError(f"{where}: unknown statement {keyword}")

    if not done:
        raise ParseError(f"{path}: no END DESIGN, the file is cut short")
    for keyword, found in (("COMPONENTS", layout["components"]), ("NETS", layout["net_count"])):
        if keyword not in declared:
            raise ParseError(f"{path}: no {keyword} section")
        if declared[keyword] is not None and declared[keyword] != found:
            raise ParseError(f"{path}: {keyword} declares {declared[keyword]} and holds {found}")
    return layout


# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

def group_islands(cells, spare_name, tie_name):
    islands = {}
    for name, cell in cells.items():
        match = spare_name.match(name)
        kind = "spares"
        if match is None:
            match = tie_name.match(name)
            kind = "ties"
        if match is None:
            continue
        island = islands.setdefault(match.group(1), {"spares": {}, "ties": {}})
        island[kind][name] = cell[0]
    return dict(sorted(islands.items(), key=lambda item: int(item[0])))


def box_um(names, cells, dbu):
    x0 = min(cells[n][1] - cells[n][3] * dbu / 2 for n in names) / dbu
    y0 = min(cells[n][2] - cells[n][4] * dbu / 2 for n in names) / dbu
    x1 = max(cells[n][1] + cells[n][3] * dbu / 2 for n in names) / dbu
    y1 = max(cells[n][2] + cells[n][4] * dbu / 2 for n in names) / dbu
    return x0, y0, x1, y1


def half_perimeter_um(members, cells, dbu):
    points = [cells[inst][1:3] for inst, _ in members if inst in cells]
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu


def shown(faults):
    count = f"{len(faults)} fault" + ("s" if len(faults) > 1 else "")
    return count + ", " + "; ".join(faults[:FAULTS_SHOWN]) + ("; ..." if len(faults) > FAULTS_SHOWN else "")


def check_island(report, number, island, layout, masters, settings, pin_net, family, used, listed):
    cells = layout["cells"]
    nets = layout["nets"]
    dbu = layout["dbu"]
    spares = island["spares"]
    ties = island["ties"]
    tie_master = settings["tie_master"]
    summary = {"island": number, "spares": len(spares), "ties": {}, "masters": {}}

    # Mix
    counts = Counter(spares.values())
    mix_masters = [m for m, _, _ in settings["mix"]]
    lacking = [f"{m} {counts[m]} of {n}" for m, n, _ in settings["mix"] if counts[m] < n]
    foreign = sorted(set(counts) - set(mix_masters))
    x0, y0, x1, y1 = box_um(list(spares) + list(ties), cells, dbu)
    statuses = "/".join(sorted({cells[n][5] for n in list(spares) + list(ties)}))
    faults = []
    if lacking:
        faults.append("lacks " + ", ".join(lacking))
    if foreign:
        faults.append("holds " + ", ".join(foreign) + " outside the mix")
    detail = (f"{len(spares)} spares and {len(ties)} tie cells {statuses}, "
              f"box {x0:.2f} {y0:.2f} to {x1:.2f} {y1:.2f} um, "
              + ", ".join(f"{m} {counts[m]}" for m in mix_masters + foreign))
    report.item(f"island {number} mix", not faults, "; ".join(faults + [detail]))
    summary["masters"] = dict(counts)
    summary["box_um"] = [round(v, 3) for v in (x0, y0, x1, y1)]

    # Tie cells and their nets
    tie_drivers = {}
    faults = []
    tie_nets = []
    for name in sorted(ties, key=lambda n: int(n.rsplit("_", 1)[1])):
        if ties[name] != tie_master:
            faults.append(f"{name} is {ties[name]}, not {tie_master}")
            continue
        for pin in sorted(masters[tie_master]["outputs"]):
            net = pin_net.get((name, pin))
            tie_drivers[(name, pin)] = net
            if net is None:
                tie_nets.append(f"{name} open")
                summary["ties"][name] = {"net": None, "pins": 0, "half_perimeter_um": 0.0}
                continue
            length = half_perimeter_um(nets[net], cells, dbu)
            tie_nets.append(f"{name} {len(nets[net])} pins {length:.2f} um")
            summary["ties"][name] = {"net": net, "pins": len(nets[net]), "half_perimeter_um": round(length, 3)}
    good_ties = len(ties) - len(faults)
    if good_ties < settings["ties"]:
        faults.append(f"{good_ties} tie cells of {tie_master}, {settings['ties']} needed")
    report.item(f"island {number} ties", not faults,
                f"{good_ties} tie cells: " + (", ".join(tie_nets) or "none") + (f"; {shown(faults)}" if faults else ""))

    # Inputs on the island's own tie nets, clock pins on leaf nets. Inputs of
    # used spares are checked against the patch.
    own_nets = {net for net in tie_drivers.values() if net is not None}
    inputs = set()
    clocks = []
    faults = []
    for name in sorted(spares):
        for pin in sorted(masters[spares[name]]["inputs"]):
            net = pin_net.get((name, pin))
            if pin == settings["clock_pin"]:
                if (name, pin) not in listed:
                    clocks.append((name, pin, net))
                continue
            inputs.add((name, pin))
            if name in used:
                continue
            if net is None:
                faults.append(f"{name}/{pin} on no net")
            elif net not in own_nets:
                faults.append(f"{name}/{pin} on net {net}, which no tie cell of island {number} drives")
    for net in sorted(own_nets):
        for member in nets[net]:
            if member not in inputs and member not in tie_drivers:
                faults.append(f"tie net {net} reaches {member[0]}/{member[1]}, no spare input of island {number}")
    tied = f"; {shown(faults)}" if faults else " tied low by the island's tie cells"
    in_use = sorted(name for name in spares if name in used)
    if in_use:
        unused = len([member for member in inputs if member[0] not in used])
        report.item(f"island {number} inputs", not faults,
                    f"{unused} inputs of {len(spares) - len(in_use)} unused spares{tied}, "
                    f"{len(in_use)} used spare{'s' if len(in_use) != 1 else ''} checked against the patch")
    else:
        report.item(f"island {number} inputs", not faults, f"{len(inputs)} spare inputs{tied}")

    # A clock pin is on a leaf net that a cell outside the islands drives and
    # that clocks start registers too. A leaf feeds no cell that drives a
    # clock net, such as a clock gate or a further clock buffer.
    faults = []
    leaves = []
    for name, pin, net in clocks:
        members = nets.get(net, [])
        drivers = [m for m in members if m[0] in cells and m[1] in masters[cells[m[0]][0]]["outputs"]]
        sinks = [m for m in members if m not in drivers and m[0] in cells and not family[1].match(m[0])]
        above = sorted({m[0] for m in sinks if m[0] in layout["clock_drivers"]})
        if net is None:
            faults.append(f"{name}/{pin} on no net")
        elif net in own_nets or len(drivers) != 1 or family[1].match(drivers[0][0]):
            faults.append(f"{name}/{pin} on net {net}, which no clock cell outside the islands drives")
        elif net not in layout["clock_nets"]:
            faults.append(f"{name}/{pin} on net {net}, which is not a clock net")
        elif above:
            faults.append(f"{name}/{pin} on net {net}, which is no leaf: it also clocks {len(above)} clock cell{'s' if len(above) != 1 else ''}"
                          f" ({', '.join(above[:2])})")
        elif not sinks:
            faults.append(f"{name}/{pin} on net {net}, which clocks no start register")
        else:
            leaves.append(f"{name} on {net} ({len(sinks)} start sinks)")
    report.item(f"island {number} clocks", not faults,
                f"{len(clocks)} spare clock pins" + (f"; {shown(faults)}" if faults else ": " + ", ".join(leaves)))
    summary["clocks"] = leaves

    # Open outputs
    outputs = 0
    faults = []
    for name in sorted(spares):
        if name in used:
            continue
        for pin in sorted(masters[spares[name]]["outputs"]):
            outputs += 1
            net = pin_net.get((name, pin))
            others = [m for m in nets.get(net, []) if m != (name, pin)]
            if others:
                faults.append(f"{name}/{pin} on net {net} with {len(others)} more pins, first "
                              f"{others[0][0]}/{others[0][1]}")
    kept = " of unused spares" if in_use else ""
    report.item(f"island {number} outputs", not faults,
                f"{outputs - len(faults)} of {outputs} outputs{kept} open" + (f"; {shown(faults)}" if faults else ""))
    summary["open_outputs"] = outputs - len(faults)
    if in_use:
        summary["used"] = in_use
    return summary


# ----------------------------------------------------------------------------
# Gate-level patch
# ----------------------------------------------------------------------------

def read_patch(path, settings, masters):
    """Gates of the patch in order, each with its cell, output net, listed
    inputs and load pins. A source is ("net", NAME) for the output of an
    earlier gate, or ("pin", INSTANCE, PIN) for a net of the start layout."""
    mix = [master for master, _, _ in settings["mix"]]
    gates = []
    outputs = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if len(words) < 3:
                raise ParseError(f"{where}: a gate needs a cell, an output net and an input")
            master, net = words[:2]
            if master not in mix:
                raise ParseError(f"{where}: {master} is no spare cell of the mix")
            if len(masters[master]["outputs"]) != 1:
                raise ParseError(f"{where}: {master} has {len(masters[master]['outputs'])} outputs, not one")
            if net in outputs or "/" in net or "=" in net:
                raise ParseError(f"{where}: output net {net} is named twice or is no plain net name")
            gate = {"line": number, "index": len(gates) + 1, "master": master, "net": net, "inputs": [],
                    "loads": []}
            for word in words[2:]:
                pin, _, source = word.partition("=")
                if not source:
                    raise ParseError(f"{where}: cannot read '{word}', expected PIN=SOURCE")
                if "/" in source:
                    instance, _, source_pin = source.rpartition("/")
                    reference = ("pin", instance, source_pin)
                elif source in outputs:
                    reference = ("net", source)
                else:
                    raise ParseError(f"{where}: {source} is neither INSTANCE/PIN nor the net of an earlier gate")
                if pin == "load":
                    if reference[0] != "pin":
                        raise ParseError(f"{where}: load {source} is not INSTANCE/PIN")
                    gate["loads"].append(reference[1:])
                    continue
                if pin not in masters[master]["inputs"]:
                    raise ParseError(f"{where}: {master} has no input {pin}")
                if pin in [p for p, _ in gate["inputs"]]:
                    raise ParseError(f"{where}: input {pin} listed twice")
                gate["inputs"].append((pin, reference))
            if not gate["inputs"]:
                raise ParseError(f"{where}: gate {net} lists no input")
            outputs[net] = gate
            gates.append(gate)
    if not gates:
        raise ParseError(f"{path}: no gate in the patch")
    return gates


def patch_instances(gates):
    names = set()
    for gate in gates:
        names.update(reference[1] for _, reference in gate["inputs"] if reference[0] == "pin")
        names.update(instance for instance, _ in gate["loads"])
    return names


def find_instance(name, cells, bases):
    """The one instance of the layout that NAME gives, in full or up to its '$'."""
    found = [name] if name in cells else bases.get(name, [])
    if len(found) != 1:
        return None, f"{name} names {len(found)} instances"
    return found[0], None


def island_tie_nets(island, masters, settings, pin_net):
    nets = set()
    for name, master in island["ties"].items():
        if master == settings["tie_master"]:
            nets.update(pin_net[(name, pin)] for pin in masters[master]["outputs"] if (name, pin) in pin_net)
    return nets


# A spare is used when its output reaches another pin or is on a net that the
# patch names, or when an input other than the clock pin is on a net that is
# not a tie net of its own island. An input on no net leaves it unused, so the
# island check reports the open input.
def find_used(islands, layout, masters, settings, pin_net, gates):
    patch_nets = {gate["net"] for gate in gates}
    used = {}
    for number, island in islands.items():
        ties = island_tie_nets(island, masters, settings, pin_net)
        for name, master in island["spares"].items():
            outputs = [pin_net.get((name, pin)) for pin in masters[master]["outputs"]]
            inputs = [pin_net.get((name, pin)) for pin in masters[master]["inputs"] if pin != settings["clock_pin"]]
            if (any(net is not None and (net in patch_nets or len(layout["nets"][net]) > 1) for net in outputs)
                    or any(net is not None and net not in ties for net in inputs)):
                used[name] = number
    return used


def match_gates(gates, used, cells, masters, pin_net):
    """The used spare of each gate, found by its output net and cell."""
    drivers = {}
    for name in sorted(used):
        for pin in masters[cells[name][0]]["outputs"]:
            net = pin_net.get((name, pin))
            if net is not None:
                drivers.setdefault(net, []).append(name)
    matched = {}
    faults = {}
    for gate in gates:
        found = drivers.get(gate["net"], [])
        right = [name for name in found if cells[name][0] == gate["master"]]
        faults[gate["index"]] = [f"{name} ({cells[name][0]}) drives {gate['net']}"
                                 for name in found if name not in right]
        if len(right) == 1:
            matched[gate["index"]] = right[0]
        elif right:
            faults[gate["index"]].append(f"{len(right)} used spares drive {gate['net']}: {', '.join(right)}")
        else:
            faults[gate["index"]].append(f"no used spare of {gate['master']} drives {gate['net']}")
    return matched, faults


def check_patch(report, gates, used, matched, match_faults, islands, layout, start, masters, settings, pin_net,
                start_pin_net):
    cells = layout["cells"]
    nets = layout["nets"]
    clock_pin = settings["clock_pin"]
    start_bases = {}
    for name in start["cells"]:
        start_bases.setdefault(name.split("$", 1)[0], []).append(name)
    bases = {}
    for name in cells:
        bases.setdefault(name.split("$", 1)[0], []).append(name)
    tie_nets = {number: island_tie_nets(island, masters, settings, pin_net) for number, island in islands.items()}
    summary = []

    # Nets that the patch names, from the start layout
    resolved = {}
    loads = {}
    faults = {gate["index"]: list(match_faults[gate["index"]]) for gate in gates}
    for gate in gates:
        for pin, reference in gate["inputs"]:
            if reference[0] == "net":
                resolved[(gate["index"], pin)] = (reference[1], reference[1])
                continue
            label = f"{reference[1]}/{reference[2]}"
            instance, fault = find_instance(reference[1], start["cells"], start_bases)
            net = start_pin_net.get((instance, reference[2])) if instance else None
            if fault:
                faults[gate["index"]].append(f"{label}: {fault} in the start layout")
            elif net is None:
                faults[gate["index"]].append(f"{label} is on no net in the start layout")
            else:
                resolved[(gate["index"], pin)] = (net, label)
        for name, pin in gate["loads"]:
            instance, fault = find_instance(name, cells, bases)
            if fault:
                faults[gate["index"]].append(f"load {name}/{pin}: {fault}")
            else:
                loads.setdefault(gate["index"], []).append((instance, pin))

    # Pins that each net must reach
    expected = {gate["net"]: set() for gate in gates}
    tapped = {}
    for gate in gates:
        spare = matched.get(gate["index"])
        if spare is not None:
            expected[gate["net"]].update((spare, pin) for pin in masters[gate["master"]]["outputs"])
        expected[gate["net"]].update(loads.get(gate["index"], []))
        for pin, reference in gate["inputs"]:
            net = resolved.get((gate["index"], pin), (None,))[0]
            if spare is None or net is None:
                continue
            if reference[0] == "net":
                expected[net].add((spare, pin))
            else:
                tapped.setdefault(net, set()).add((spare, pin))

    # Each gate against its used spare
    for gate in gates:
        index = gate["index"]
        spare = matched.get(index)
        problems = faults[index]
        if spare is None:
            report.item(f"patch line {gate['line']} {gate['net']}", False, f"{gate['master']}; {shown(problems)}")
            summary.append({"line": gate["line"], "net": gate["net"], "master": gate["master"], "spare": None})
            continue
        island = used[spare]
        ties = tie_nets[island]
        listed = {pin for pin, _ in gate["inputs"]}
        pins = []
        for pin, reference in gate["inputs"]:
            net = pin_net.get((spare, pin))
            want = resolved.get((index, pin))
            if net in ties:
                problems.append(f"listed input {pin} on tie net {net}"
                                + (f", not on {want[0]} ({want[1]})" if want else ""))
            elif net is None:
                problems.append(f"listed input {pin} on no net")
            elif want and net != want[0]:
                problems.append(f"listed input {pin} on net {net}, not on {want[0]} ({want[1]})")
            label = f" ({want[1]})" if want and want[0] == net and want[1] != net else ""
            pins.append(f"{pin} on {net}{label}")
        tied = []
        for pin in sorted(masters[gate["master"]]["inputs"] - listed - {clock_pin}):
            net = pin_net.get((spare, pin))
            if net in ties:
                tied.append(pin)
            else:
                problems.append(f"unlisted input {pin} on {f'net {net}' if net else 'no net'}, "
                                f"not on a tie net of island {island}")
        if tied:
            pins.append(f"{' '.join(tied)} tied low")

        members = set(nets.get(gate["net"], []))
        reached = sorted(members - {(spare, pin) for pin in masters[gate["master"]]["outputs"]})
        missing = sorted(expected[gate["net"]] - members)
        extra = sorted(members - expected[gate["net"]])
        problems += [f"net {gate['net']} lacks {name}/{pin}" for name, pin in missing]
        problems += [f"net {gate['net']} also reaches {name}/{pin}" for name, pin in extra]
        output = "/".join(sorted(masters[gate["master"]]["outputs"]))
        targets = ", ".join(f"{name}/{pin}" for name, pin in reached[:FAULTS_SHOWN])
        targets += ", ..." if len(reached) > FAULTS_SHOWN else ""
        pins.append(f"{output} on {gate['net']} to {len(reached)} pin{'s' if len(reached) != 1 else ''}"
                    + (f" ({targets})" if targets else ""))
        report.item(f"patch line {gate['line']} {gate['net']}", not problems,
                    f"{spare} in island {island}, {gate['master']}: " + ", ".join(pins)
                    + (f"; {shown(problems)}" if problems else ""))
        summary.append({"line": gate["line"], "net": gate["net"], "master": gate["master"], "spare": spare,
                        "island": island, "faults": len(problems)})

    # Nets of the start layout that gain spare inputs keep their own pins,
    # less the loads that the patch moves
    moved = {load for gate_loads in loads.values() for load in gate_loads}
    start_nets = dict(start["named_nets"], **start["nets"])
    problems = []
    for net in sorted(tapped):
        members = set(nets.get(net, layout["named_nets"].get(net, [])))
        want = set(start_nets.get(net, [])) - moved | tapped[net]
        problems += [f"net {net} lacks {name}/{pin}" for name, pin in sorted(want - members)]
        problems += [f"net {net} also reaches {name}/{pin}" for name, pin in sorted(members - want)]
    report.item("patch start nets", not problems,
                f"{len(tapped)} nets of the start layout feed used spares, {len(moved)} load pin"
                + ("s" if len(moved) != 1 else "") + " moved"
                + (f"; {shown(problems)}" if problems else ", no other pin changed"))

    # Used spares that no gate accounts for
    spares = set(matched.values())
    strays = [f"{name} in island {used[name]} ({cells[name][0]}) matches no line" for name in sorted(used)
              if name not in spares]
    per_island = Counter(used[name] for name in used)
    report.item("used spares", not strays,
                f"{len(used)} used spares for {len(gates)} patch lines, islands "
                + (", ".join(f"{number} ({count})" for number, count in sorted(per_island.items())) or "none")
                + (f"; {shown(strays)}" if strays else ""))
    return summary


def check_frozen(report, layout, start):
    """Cells of the layout against the start layout: a metal change adds,
    removes, moves or resizes none."""
    cells = layout["cells"]
    before = start["cells"]
    added = sorted(set(cells) - set(before))
    removed = sorted(set(before) - set(cells))
    changed = sorted(name for name in set(cells) & set(before) if cells[name][:3] != before[name][:3])
    faults = []
    for names, what in ((added, "added"), (removed, "removed"), (changed, "moved or resized")):
        if names:
            faults.append(f"{len(names)} {what}, first {names[0]}")
    if layout["physical"] != start["physical"]:
        faults.append(f"{layout['physical']} fill, taps and decap, {start['physical']} in the start layout")
    report.item("start cells", not faults,
                f"{len(cells)} cells and {layout['physical']} fill, taps and decap as in the start layout"
                if not faults else shown(faults))


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

def make_bins(points):
    bins = {}
    for point in points:
        bins.setdefault((int(point[0] // BIN_UM), int(point[1] // BIN_UM)), []).append(point)
    boxes = []
    for members in bins.values():
        xs = [p[0] for p in members]
        ys = [p[1] for p in members]
        boxes.append(((min(xs), min(ys), max(xs), max(ys)), members))
    return boxes


# Bins are visited from the largest bound down: no cell of a bin is farther
# from its nearest spare than the best spare's distance to the bin's far
# corner, so the search stops at the first bin that cannot beat the worst.
def worst_reach(boxes, spares):
    bounded = []
    for box, members in boxes:
        x0, y0, x1, y1 = box
        far = min(max(abs(sx - x0), abs(sx - x1)) + max(abs(sy - y0), abs(sy - y1)) for sx, sy in spares)
        bounded.append((far, box, members))
    bounded.sort(key=lambda entry: entry[0], reverse=True)

    worst = -1.0
    worst_name = None
    for far, (x0, y0, x1, y1), members in bounded:
        if far <= worst:
            break
        near = [(sx, sy) for sx, sy in spares
                if max(x0 - sx, 0.0, sx - x1) + max(y0 - sy, 0.0, sy - y1) <= far]
        for x, y, name in members:
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in near)
            if distance > worst:
                worst = distance
                worst_name = name
    return worst, worst_name


def reach_figure(figures):
    master = max(figures, key=lambda m: figures[m][0])
    worst, worst_cell = figures[master]
    if worst_cell is None:
        return master, worst, worst_cell, f"no spare of {master} in the layout"
    return master, worst, worst_cell, f"{worst:.2f} um worst over {len(figures)} masters ({master} from {worst_cell})"


# With a patch, the reach is also measured from the unused spares alone. Used
# spares cannot be given back in metal, so a unit that they leave beyond the
# reach is listed as a finding for the next change and does not fail the check.
def check_reach(report, layout, masters, settings, islands, family, used=None):
    cells = layout["cells"]
    dbu = layout["dbu"]
    patterns = [(unit, re.compile(fnmatch.translate(pattern))) for unit, pattern in settings["units"]]
    units = {unit: [] for unit, _ in settings["units"]}
    units.setdefault("top", [])
    spares = {master: [] for master, _, _ in settings["mix"]}
    unused = {master: [] for master, _, _ in settings["mix"]}
    for name, cell in cells.items():
        if family[1].match(name):
            if cell[0] in spares:
                spares[cell[0]].append((cell[1] / dbu, cell[2] / dbu))
                if used is not None and name not in used:
                    unused[cell[0]].append((cell[1] / dbu, cell[2] / dbu))
            continue
        if (masters[cell[0]]["class"] or "").startswith("BLOCK"):
            continue
        unit = next((u for u, pattern in patterns if pattern.match(name)), "top")
        units[unit].append((cell[1] / dbu, cell[2] / dbu, name))

    summary = {}
    if not islands:
        for unit, points in units.items():
            print(f"INFO unit {unit}: {len(points)} standard cells")
        report.item("reach", False, "not measured, the layout holds no spare")
        return summary

    limit = settings["reach_um"]
    for unit, points in units.items():
        if not points:
            report.item(f"reach {unit}", True, "no standard cells")
            continue
        boxes = make_bins(points)
        figures = {}
        for master, _, _ in settings["mix"]:
            if spares[master]:
                figures[master] = worst_reach(boxes, spares[master])
                print(f"INFO reach {unit} {master}: {figures[master][0]:.2f} um from {figures[master][1]}")
            else:
                figures[master] = (float("inf"), None)
                print(f"INFO reach {unit} {master}: no spare of this master")
        master, worst, worst_cell, figure = reach_figure(figures)
        over = [m for m, figure in figures.items() if figure[0] > limit]
        detail = f"{figure}, {len(points)} standard cells, limit {limit:g} um"
        if used is not None:
            detail += ", every spare counted"
        if len(over) == len(figures):
            detail += "; over the limit for every master"
        elif over:
            detail += "; over the limit for " + ", ".join(over)
        report.item(f"reach {unit}", not over, detail)
        summary[unit] = {"cells": len(points), "worst_um": round(worst, 3) if worst_cell else None,
                         "worst_master": master, "worst_cell": worst_cell,
                         "masters": {m: {"worst_um": round(f[0], 3) if f[1] else None, "cell": f[1]}
                                     for m, f in figures.items()}}
        if used is None:
            continue

        # Reach of the spares left unused
        after = dict(figures)
        for master in [m for m in figures if len(unused[m]) < len(spares[m])]:
            if unused[master]:
                after[master] = worst_reach(boxes, unused[master])
                print(f"INFO reach after use {unit} {master}: {after[master][0]:.2f} um from {after[master][1]}, "
                      f"{figures[master][0]:.2f} um before use")
            else:
                after[master] = (float("inf"), None)
                print(f"INFO reach after use {unit} {master}: no unused spare of this master")
        master, worst_after, cell_after, figure = reach_figure(after)
        outside = [m for m, f in after.items() if f[0] > limit]
        detail = f"{figure}, {worst:.2f} um before use, limit {limit:g} um"
        if outside:
            detail += ("; outside the limit for "
                       + ", ".join(f"{m} ({after[m][0]:.2f} um)" if after[m][1] else f"{m} (none left)"
                                   for m in outside)
                       + ", a finding and not a failure")
        else:
            detail += "; within the limit"
        print(f"NOTE reach after use {unit}: {detail}")
        summary[unit]["after_use"] = {
            "worst_um": round(worst_after, 3) if cell_after else None, "worst_master": master,
            "worst_cell": cell_after, "outside": outside,
            "masters": {m: {"worst_um": round(f[0], 3) if f[1] else None, "cell": f[1]} for m, f in after.items()}}
    return summary


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default="eco/spare_settings.tcl")
    parser.add_argument("--json", help="summary of the islands and the reach")
    parser.add_argument("--patch", help="gate-level patch that the layout wires in spares")
    parser.add_argument("--start-def", help="final DEF before the patch, for the nets that it names")
    args = parser.parse_args()
    if bool(args.patch) != bool(args.start_def):
        parser.error("--patch and --start-def go together")

    report = Report()
    summary = {"def": args.layout, "settings": args.settings, "islands": [], "units": {}}
    try:
        settings = read_settings(args.settings)
        masters = read_lefs(args.lef)
        for master in [m for m, _, _ in settings["mix"]] + [settings["tie_master"]]:
            if master not in masters:
                raise ParseError(f"{args.settings}: no LEF for {master}")
        prefix = re.escape(settings["prefix"])
        spare_name = re.compile(rf"{prefix}(\d{{2,}})_(\d+)$")
        tie_name = re.compile(rf"{prefix}(\d{{2,}})_tie_(\d+)$")
        family = (settings["prefix"], re.compile(rf"{prefix}\d+_"))
        print(f"INFO settings: {args.settings}, prefix {settings['prefix']}, {len(settings['mix'])} masters, "
              f"{sum(n for _, n, _ in settings['mix'])} spares and {settings['ties']} tie cells of "
              f"{settings['tie_master']} per island, reach {settings['reach_um']:g} um")

        gates = read_patch(args.patch, settings, masters) if args.patch else []
        wanted = patch_instances(gates)
        if gates:
            print(f"INFO patch: {args.patch}, {len(gates)} gates naming {len(wanted)} instances, "
                  f"start layout {args.start_def}")

        layout = read_layout(args.layout, masters, family, wanted)
        cells = layout["cells"]
        print(f"INFO layout: {args.layout}, {layout['components']} components of which {layout['physical']} "
              f"fill, taps and decap, {layout['net_count']} nets, {len(layout['nets'])} of them on spare names")
        start = None
        if gates:
            start = read_layout(args.start_def, masters, family, wanted)
            check_frozen(report, layout, start)

        # Spare names
        islands = group_islands(cells, spare_name, tie_name)
        strays = sorted(n for n in cells if family[1].match(n) and not spare_name.match(n) and not tie_name.match(n))
        report.item("spare names", not strays,
                    f"{len(strays)} instances named {settings['prefix']}<number>_ are neither spares nor tie cells"
                    + (f", first {strays[0]}" if strays else ""))
        spare_count = sum(len(island["spares"]) for island in islands.values())
        tie_count = sum(len(island["ties"]) for island in islands.values())
        report.item("islands", bool(islands),
                    f"{len(islands)} islands, {spare_count} spares, {tie_count} tie cells" if islands else
                    f"no island: no instance named {settings['prefix']}<island>_<index> in the layout")

        # Cells that drive a clock net: clock buffers and clock gates
        layout["clock_drivers"] = {
            member[0] for members in layout["clock_nets"].values() for member in members
            if member[0] in cells and member[1] in masters[cells[member[0]][0]]["outputs"]}
        print(f"INFO clock nets: {len(layout['clock_nets'])}, driven by {len(layout['clock_drivers'])} cells")

        pin_net = {}
        for net, members in list(layout["named_nets"].items()) + list(layout["nets"].items()):
            for member in members:
                pin_net[member] = net

        # Used spares, matched to the patch by output net and cell
        used = {}
        matched = {}
        listed = set()
        if gates:
            used = find_used(islands, layout, masters, settings, pin_net, gates)
            matched, match_faults = match_gates(gates, used, cells, masters, pin_net)
            for gate in gates:
                if gate["index"] in matched:
                    listed.update((matched[gate["index"]], pin) for pin, _ in gate["inputs"])

        for number, island in islands.items():
            summary["islands"].append(check_island(report, number, island, layout, masters, settings, pin_net, family,
                                                   used, listed))

        if gates:
            start_pin_net = {}
            for net, members in list(start["named_nets"].items()) + list(start["nets"].items()):
                for member in members:
                    start_pin_net[member] = net
            summary["patch"] = check_patch(report, gates, used, matched, match_faults, islands, layout, start,
                                           masters, settings, pin_net, start_pin_net)

        units = check_reach(report, layout, masters, settings, islands, family, used if gates else None)
        summary["units"] = units
        reached = [u for u in units if units[u]["worst_um"] is not None]
        if reached and len(reached) == len(units):
            unit = max(reached, key=lambda u: units[u]["worst_um"])
            print(f"INFO worst reach: {units[unit]['worst_um']:.2f} um in unit {unit}, "
                  f"limit {settings['reach_um']:g} um")
        if gates:
            outside = [u for u in units if units[u].get("after_use", {}).get("outside")]
            after = [units[u]["after_use"]["worst_um"] for u in units if "after_use" in units[u]]
            worst = "none left of a master" if None in after else f"{max(after):.2f} um at worst" if after else "none"
            if outside:
                print(f"INFO reach after use: {len(outside)} of {len(units)} units outside "
                      f"{settings['reach_um']:g} um ({', '.join(outside)}), {worst}, listed as findings that do "
                      f"not fail the check")
            else:
                print(f"INFO reach after use: every unit within {settings['reach_um']:g} um, {worst}")
    except LAYOUT_ERRORS as error:
        report.read_failure(error)

    status = report.finish("check_spares")
    if args.json:
        summary.update({"passed": report.passed, "failed": report.failed, "verdict": "FAIL" if status else "PASS"})
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=2)
    return status


if __name__ == "__main__":
    sys.exit(main())
