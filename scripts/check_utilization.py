#!/usr/bin/env python3
# ============================================================================
# check_utilization.py
# Utilization and outline of the final layout
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (LAYOUT_ERRORS, SPARE_NAME, ParseError, Report, area, check_outline,  # noqa: E402
                             read_def, read_lefs, standard_cells)


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise ParseError("no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


# The plan's utilization is fixed on the floorplan, from the synthesized
# netlist with scan flip-flops, and the outline is frozen from it. The final
# layout must keep that outline. Its own figure counts standard cells, taps
# and macros over the core, as sign-off does, with the cells that the clock
# tree, repair and spare islands added.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lefs(args.lef)
        plan = read_def(args.floorplan_def)
        final = read_def(args.layout)

        check_outline(report, plan, final, masters)

        dbu = final["dbu"]
        plan_core = core_box(plan)
        final_core = core_box(final)
        report.item("outline unchanged", plan["die"] == final["die"] and plan_core == final_core,
                    f"die {[v / dbu for v in final['die']]} um, core {[v / dbu for v in final_core]} um"
                    f" against the floorplan's die {[v / plan['dbu'] for v in plan['die']]} um")

        core_area = (final_core[2] - final_core[0]) * (final_core[3] - final_core[1]) / dbu ** 2
        plan_cells = sum(area(masters, master) for master in standard_cells(plan, masters).values())
        final_cells = sum(area(masters, master) for master in standard_cells(final, masters).values())
        macro_area = sum(area(masters, component["master"]) for component in final["components"].values()
                         if (masters[component["master"]]["class"] or "").startswith("BLOCK"))
        tap_area = sum(area(masters, component["master"]) for component in final["components"].values()
                       if (masters[component["master"]]["class"] or "").startswith("CORE WELLTAP"))
        spare_area = sum(area(masters, master) for name, master in standard_cells(final, masters).items()
                         if SPARE_NAME.match(name))
        utilization = 100.0 * (final_cells + tap_area + macro_area) / core_area
        print(f"INFO final utilization: {utilization:.2f} % (standard cells {final_cells:.0f} um2 with"
              f" {spare_area:.0f} um2 of spare and tie cells, taps {tap_area:.0f} um2, macros {macro_area:.0f} um2,"
              f" core {core_area:.0f} um2; fill and decap not counted)")
        print(f"INFO standard-cell area {100.0 * (final_cells / plan_cells - 1):+.1f} % from the floorplan's")
    except LAYOUT_ERRORS as error:
        report.read_failure(error)

    return report.finish("check_utilization")


if __name__ == "__main__":
    sys.exit(main())
