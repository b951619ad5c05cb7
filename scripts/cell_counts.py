#!/usr/bin/env python3
# ============================================================================
# cell_counts.py
# Cell count and area of a flat netlist by unit
# ============================================================================
"""Count the cells of a flat gate netlist by the top-level instance they lie in.

Instance names carry their hierarchy joined by dots (u_xbar.sel_q[3]), so the
first part names the unit. The top RTL file maps instance names to modules.
Buffers and tie cells are counted apart from logic, and threshold-voltage
classes are taken from the cell name suffix (_R, _L, _SL).
"""

import argparse
import gzip
import json
import re
import sys
from collections import Counter, defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign",
            "reg", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
LIB_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIB_AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")
VT_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    areas = {}
    starts = [match for match in LIB_CELL.finditer(text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        area = LIB_AREA.search(text, match.end(), end)
        if area is None:
            raise ValueError(f"{path}: cell {match.group(1)} has no area")
        areas.setdefault(match.group(1), float(area.group(1)))
    if not areas:
        raise ValueError(f"{path}: no cells")
    return areas


def top_instances(rtl_path, top):
    with open(rtl_path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if body is None:
        raise ValueError(f"{rtl_path}: module {top} not found")
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:#\s*\((?:[^;]*?)\)\s*)?([A-Za-z_]\w*)\s*\(", re.M)
    for match in pattern.finditer(body.group(1)):
        module, instance = match.groups()
        if module not in KEYWORDS | {"always_ff", "always_comb", "always", "if", "for", "logic"}:
            found[instance] = module
    return found


def vt_class(cell):
    for suffix, name in VT_SUFFIX.items():
        if cell.endswith(suffix):
            return name
    return "other"


def kind(cell):
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("DFF", "SDF")):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeatable)")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty file of a macro")
    parser.add_argument("--rtl", help="RTL file of the top, to name the units by module")
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("--max-slvt-pct", type=float,
                        help="fail when the SLVT share of cells is above this")
    options = parser.parse_args()

    try:
        areas = {}
        for path in options.lib:
            for cell, area in read_liberty(path).items():
                areas.setdefault(cell, area)
        macros = {}
        for path in options.macro_lib:
            macros.update(read_liberty(path))
        modules = top_instances(options.rtl, options.top) if options.rtl else {}
    except (OSError, ValueError) as error:
        print(f"cell_counts.py: {error}", file=sys.stderr)
        return 1

    with open(options.netlist) as handle:
        text = handle.read()
    top = re.search(r"\bmodule\s+" + re.escape(options.top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if top is None:
        print(f"cell_counts.py: {options.netlist}: module {options.top} not found", file=sys.stderr)
        return 1

    units = defaultdict(Counter)
    unit_area = defaultdict(float)
    vt_count = Counter()
    macro_count = Counter()
    macro_area = 0.0
    unknown = set()
    for cell, name in INSTANCE.findall(top.group(1)):
        if cell in KEYWORDS:
            continue
        name = name.lstrip("\\")
        if cell in macros:
            macro_count[cell] += 1
            macro_area += macros[cell]
            continue
        if cell not in areas:
            unknown.add(cell)
            continue
        head = name.split(".", 1)[0] if "." in name else ""
        unit = head if head in modules or (not modules and head) else "(top)"
        units[unit][kind(cell)] += 1
        unit_area[unit] += areas[cell]
        vt_count[vt_class(cell)] += 1
    if unknown:
        print("cell_counts.py: cells without Liberty: " + " ".join(sorted(unknown)), file=sys.stderr)
        return 1

    rows = []
    for unit in sorted(units, key=lambda name: (name == "(top)", name)):
        counts = units[unit]
        rows.append({
            "unit": unit,
            "module": modules.get(unit, options.top if unit == "(top)" else ""),
            "cells": sum(counts.values()),
            "logic_cells": counts["logic"] + counts["register"],
            "registers": counts["register"],
            "buffers": counts["buffer"],
            "area_um2": round(unit_area[unit], 1),
        })
    total_cells = sum(row["cells"] for row in rows)
    figures = {
        "units": rows,
        "cells": total_cells,
        "logic_cells": sum(row["logic_cells"] for row in rows),
        "registers": sum(row["registers"] for row in rows),
        "cell_area_um2": round(sum(unit_area.values()), 1),
        "macros": dict(macro_count),
        "macro_area_um2": round(macro_area, 1),
        "vt_cells": dict(vt_count),
        "slvt_pct": round(100.0 * vt_count["SLVT"] / total_cells, 1) if total_cells else 0.0,
    }

    line = "{:<18} {:<18} {:>8} {:>8} {:>8} {:>8} {:>10}"
    print(line.format("unit", "module", "cells", "logic", "regs", "buffers", "area um2"))
    for row in rows:
        print(line.format(row["unit"], row["module"], row["cells"], row["logic_cells"],
                          row["registers"], row["buffers"], f"{row['area_um2']:.1f}"))
    print(line.format("total", "", total_cells, figures["logic_cells"], figures["registers"],
                      sum(row["buffers"] for row in rows), f"{figures['cell_area_um2']:.1f}"))
    print()
    for cell, count in sorted(macro_count.items()):
        print(f"macros {cell}: {count}")
    print(f"macro area um2: {figures['macro_area_um2']:.1f}")
    vt_text = ", ".join(f"{name} {count}" for name, count in sorted(vt_count.items()))
    print(f"threshold classes: {vt_text}")
    print(f"SLVT share of cells: {figures['slvt_pct']:.1f}%")
    if total_cells == 0:
        print("cell_counts.py: no standard cells in the netlist", file=sys.stderr)
        return 1

    if options.json:
        with open(options.json, "w") as handle:
            json.dump(figures, handle, indent=2)
            handle.write("\n")
    if options.max_slvt_pct is not None and figures["slvt_pct"] > options.max_slvt_pct:
        print(f"FAIL SLVT share {figures['slvt_pct']:.1f}% is above {options.max_slvt_pct:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
