#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# DRC windows that hold a change, against the draws run
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def die_grid(def_text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
    units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M)
    x0, y0, x1, y1 = (int(value) / units for value in match.groups())
    columns = math.ceil((x1 - x0) / WINDOW_UM)
    rows = math.ceil((y1 - y0) / WINDOW_UM)
    return units, (x0, y0, x1, y1), columns, rows


def net_entries(def_text, names):
    section = def_text[def_text.index("\nNETS "):def_text.index("\nEND NETS")]
    entries = {}
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if name in names:
            entries[name] = block
    return entries


def route_boxes(entry, units):
    """Boxes of the wire segments and via points of one net, in microns."""
    boxes = []
    for statement in re.split(r"\+ ROUTED |\bNEW ", entry)[1:]:
        previous = None
        for x_text, y_text in POINT.findall(statement.split("+ USE")[0]):
            x = previous[0] if x_text == "*" else int(x_text) / units
            y = previous[1] if y_text == "*" else int(y_text) / units
            start = previous or (x, y)
            boxes.append((min(start[0], x), min(start[1], y), max(start[0], x), max(start[1], y)))
            previous = (x, y)
    return boxes


def windows_of(box, grid):
    x0, y0, x1, y1 = grid["die"]
    width = (x1 - x0) / grid["columns"]
    height = (y1 - y0) / grid["rows"]
    first_column = min(grid["columns"] - 1, int((box[0] - x0) / width))
    last_column = min(grid["columns"] - 1, int((box[2] - x0) / width))
    first_row = min(grid["rows"] - 1, int((box[1] - y0) / height))
    last_row = min(grid["rows"] - 1, int((box[3] - y0) / height))
    return {(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)}


def macro_boxes(def_text, units, lef_paths):
    """Boxes of the placed macros whose masters the LEF files size, in microns."""
    sizes = {}
    for path in lef_paths:
        for block in re.split(r"^MACRO ", Path(path).read_text(), flags=re.M)[1:]:
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", block, re.M)
            if size:
                sizes[block.split()[0]] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise SystemExit(f"no macro size in {', '.join(lef_paths)}")
    section = def_text[def_text.index("\nCOMPONENTS "):def_text.index("\nEND COMPONENTS")]
    boxes = []
    for block in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          block, re.S)
        if match and match.group(2) in sizes:
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise SystemExit("no macro of the LEF files is placed in the DEF")
    return boxes


def macro_share(column, row, grid, boxes):
    """Share of one window's area that lies over macros."""
    x0, y0, x1, y1 = grid["die"]
    width = (x1 - x0) / grid["columns"]
    height = (y1 - y0) / grid["rows"]
    left, bottom = x0 + column * width, y0 + row * height
    area = 0.0
    for box in boxes:
        overlap_x = min(left + width, box[2]) - max(left, box[0])
        overlap_y = min(bottom + height, box[3]) - max(bottom, box[1])
        if overlap_x > 0 and overlap_y > 0:
            area += overlap_x * overlap_y
    return area / (width * height)


def drawn_window(path, grid):
    """The window that a cut of the draw holds, at the median centre of its layers' boxes.

    A cut keeps every shape near its window whole, so long wires and rails
    stretch some layers' boxes far beyond it; the median passes them by.
    """
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cells()[0]
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if (info.layer, info.datatype) == (235, 0) or box.empty():
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise SystemExit(f"{path}: no shapes to place the window by")
    x = sorted(xs)[len(xs) // 2]
    y = sorted(ys)[len(ys) // 2]
    return min(windows_of((x, y, x, y), grid))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--touched", help="nets routed again, one a line; without it every window is new")
    parser.add_argument("--draw", action="append", default=[], help="folder of one draw's window GDS files")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a macro master, to split the windows by how much of each lies over macros")
    args = parser.parse_args()

    final_text = Path(args.final).read_text()
    units, die, columns, rows = die_grid(final_text)
    grid = {"die": die, "columns": columns, "rows": rows}

    # A layout built afresh changes every window
    changed = set()
    if args.touched is None:
        changed = {(column, row) for column in range(columns) for row in range(rows)}
        print(f"changed windows: all {columns * rows}, a new layout")
    else:
        if args.start is None:
            raise SystemExit("--touched needs --start")
        touched = {line.strip() for line in open(args.touched) if line.strip()}
        for text in (Path(args.start).read_text(), final_text):
            for entry in net_entries(text, touched).values():
                for box in route_boxes(entry, units):
                    changed |= windows_of(box, grid)
        print(f"changed windows: {len(changed)} of {columns * rows}, on the wires of {len(touched)} nets")

    covered = set()
    drawn = set()
    for folder in args.draw:
        files = sorted(Path(folder).glob("window*.gds"))
        if not files:
            raise SystemExit(f"{folder}: no window GDS files")
        windows = {drawn_window(path, grid) for path in files}
        hits = windows & changed
        drawn |= windows
        covered |= hits
        print(f"draw {folder}: {len(windows)} windows, {len(hits)} of them changed")
    missing = sorted(changed - covered)
    print(f"union of the draws: {len(drawn)} of {columns * rows} windows, "
          f"{len(covered)} of {len(changed)} changed windows")
    for column, row in missing if args.touched is not None else []:
        x0 = die[0] + column * (die[2] - die[0]) / columns
        y0 = die[1] + row * (die[3] - die[1]) / rows
        print(f"not drawn: window column {column} row {row}, from ({x0:.2f}, {y0:.2f}) um")

    # Windows over the fake macros hold only the wires and straps above them
    if args.macro_lef:
        boxes = macro_boxes(final_text, units, args.macro_lef)
        classes = {"wholly over a macro": set(), "partly over a macro": set(), "standard cells only": set()}
        for column in range(columns):
            for row in range(rows):
                share = macro_share(column, row, grid, boxes)
                name = ("wholly over a macro" if share > 0.99 else
                        "partly over a macro" if share > 0.0 else "standard cells only")
                classes[name].add((column, row))
        print(f"windows by macro area ({len(boxes)} macros): in all, drawn, not drawn")
        for name, windows in classes.items():
            print(f"  {name:22} {len(windows):4} {len(windows & drawn):4} {len(windows - drawn):4}")

    print(f"drc_windows {'PASS' if not missing else 'OPEN'}: "
          f"{len(covered)} of {len(changed)} changed windows in a draw")
    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())
