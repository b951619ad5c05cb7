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
    print(f"drc_windows {'PASS' if not missing else 'OPEN'}: "
          f"{len(covered)} of {len(changed)} changed windows in a draw")
    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())
