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


def keep_net(layout, family, net, header, use, where):
    """Counts a net, and keeps the connections of one that touches a spare or
    tie cell, or that is a clock net."""
    layout["net_count"] += 1
    if len(use) > 1:
        raise ParseError(f"{where}: net {net} has {len(use)} USE properties")
    spare = any(token.startswith(family[0]) and family[1].match(token) for token in header)
    clock = use == ["CLOCK"]
    if spare or clock:
        members = net_members(header, where)
        if spare:
            layout["nets"][net] = members
        if clock:
            layout["clock_nets"][net] = members


# The file is streamed line by line. Components keep their master and centre
# unless they are fill, taps or decap, and of the nets only the connection
# lists of those that touch a spare or tie cell, and of the clock nets, are
# kept. Routing, special
# nets and pins are skipped as text, which keeps a full final DEF to seconds.
def read_layout(path, masters, family):
    physical = {name for name, master in masters.items()
                if (master["class"] or "").startswith(PHYSICAL_CLASSES)}
    layout = {"dbu": None, "components": 0, "physical": 0, "cells": {}, "nets": {}, "net_count": 0,
              "clock_nets": {}}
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
                    keep_net(layout, family, net, header, use, f"{path}:{start}")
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
                    keep_net(layout, family, net, header, use, f"{path}:{start}")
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


def check_island(report, number, island, layout, masters, settings, pin_net, family):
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

    # Inputs on the island's own tie nets, clock pins on leaf nets
    own_nets = {net for net in tie_drivers.values() if net is not None}
    inputs = set()
    clocks = []
    faults = []
    for name in sorted(spares):
        for pin in sorted(masters[spares[name]]["inputs"]):
            net = pin_net.get((name, pin))
            if pin == settings["clock_pin"]:
                clocks.append((name, pin, net))
                continue
            inputs.add((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} on no net")
            elif net not in own_nets:
                faults.append(f"{name}/{pin} on net {net}, which no tie cell of island {number} drives")
    for net in sorted(own_nets):
        for member in nets[net]:
            if member not in inputs and member not in tie_drivers:
                faults.append(f"tie net {net} reaches {member[0]}/{member[1]}, no spare input of island {number}")
    tied = f"; {shown(faults)}" if faults else " tied low by the island's tie cells"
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
        for pin in sorted(masters[spares[name]]["outputs"]):
            outputs += 1
            net = pin_net.get((name, pin))
            others = [m for m in nets.get(net, []) if m != (name, pin)]
            if others:
                faults.append(f"{name}/{pin} on net {net} with {len(others)} more pins, first "
                              f"{others[0][0]}/{others[0][1]}")
    report.item(f"island {number} outputs", not faults,
                f"{outputs - len(faults)} of {outputs} outputs open" + (f"; {shown(faults)}" if faults else ""))
    summary["open_outputs"] = outputs - len(faults)
    return summary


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


def check_reach(report, layout, masters, settings, islands, family):
    cells = layout["cells"]
    dbu = layout["dbu"]
    patterns = [(unit, re.compile(fnmatch.translate(pattern))) for unit, pattern in settings["units"]]
    units = {unit: [] for unit, _ in settings["units"]}
    units.setdefault("top", [])
    spares = {master: [] for master, _, _ in settings["mix"]}
    for name, cell in cells.items():
        if family[1].match(name):
            if cell[0] in spares:
                spares[cell[0]].append((cell[1] / dbu, cell[2] / dbu))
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
        master = max(figures, key=lambda m: figures[m][0])
        worst, worst_cell = figures[master]
        over = [m for m, figure in figures.items() if figure[0] > limit]
        figure = f"{worst:.2f} um worst over {len(figures)} masters ({master} from {worst_cell})"
        if worst_cell is None:
            figure = f"no spare of {master} in the layout"
        detail = f"{figure}, {len(points)} standard cells, limit {limit:g} um"
        if len(over) == len(figures):
            detail += "; over the limit for every master"
        elif over:
            detail += "; over the limit for " + ", ".join(over)
        report.item(f"reach {unit}", not over, detail)
        summary[unit] = {"cells": len(points), "worst_um": round(worst, 3) if worst_cell else None,
                         "worst_master": master, "worst_cell": worst_cell,
                         "masters": {m: {"worst_um": round(f[0], 3) if f[1] else None, "cell": f[1]}
                                     for m, f in figures.items()}}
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
    args = parser.parse_args()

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

        layout = read_layout(args.layout, masters, family)
        cells = layout["cells"]
        print(f"INFO layout: {args.layout}, {layout['components']} components of which {layout['physical']} "
              f"fill, taps and decap, {layout['net_count']} nets, {len(layout['nets'])} of them on spare names")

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
        for net, members in layout["nets"].items():
            for member in members:
                pin_net[member] = net
        for number, island in islands.items():
            summary["islands"].append(check_island(report, number, island, layout, masters, settings, pin_net, family))

        units = check_reach(report, layout, masters, settings, islands, family)
        summary["units"] = units
        reached = [u for u in units if units[u]["worst_um"] is not None]
        if reached and len(reached) == len(units):
            unit = max(reached, key=lambda u: units[u]["worst_um"])
            print(f"INFO worst reach: {units[unit]['worst_um']:.2f} um in unit {unit}, "
                  f"limit {settings['reach_um']:g} um")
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
