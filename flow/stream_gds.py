#!/usr/bin/env python3
# ============================================================================
# stream_gds.py
# GDS of the final DEF with the kit's cell layouts
# ============================================================================

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="name pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # Cells take their layout from the kit's GDS, never from LEF geometry, so
    # a macro without a layout stays an empty cell
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts

    top = db.Layout()
    top.read(args.def_file, options)

    # Every cell in use has a layout, but for the macros allowed to be empty
    empty = []
    for cell in top.each_cell():
        if cell.is_empty() and not cell.is_top():
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                empty.append(cell.name)
    if empty:
        print(f"stream_gds: {len(empty)} cells without a layout: {' '.join(sorted(empty)[:20])}")
        return 1
    if len(top.top_cells()) != 1:
        print(f"stream_gds: {len(top.top_cells())} top cells, one expected")
        return 1

    top.write(args.out)
    print(f"stream_gds: wrote {args.out}, top cell {top.top_cell().name}, {top.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
