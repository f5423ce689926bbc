#!/usr/bin/env python3
import argparse
import json
import re
import sys

from floorplan_check import read_def, read_lefs, read_settings

# Taps, fill and decap carry no logic and are left out of both shares.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Hold repair names the cells it inserts after itself, and it also resizes port buffers to the delay cells,
# which no other repair may use. Both count as hold cells.
HOLD_CELL = re.compile(r"^hold\d+$")


def cell_mix(design, cells, delay_cells):
    logic_area = 0.0
    hold_area = 0.0
    logic_cells = 0
    hold_cells = 0
    slvt_cells = 0
    for name, component in design["components"].items():
        master = component["master"]
        cell = cells.get(master)
        if cell is None:
            raise SystemExit("no LEF for %s (%s)" % (master, name))
        if cell["class"].startswith("BLOCK") or PHYSICAL.match(master):
            continue
        area = cell["size"][0] * cell["size"][1]
        logic_area += area
        logic_cells += 1
        if HOLD_CELL.match(name.replace("\\", "")) or master in delay_cells:
            hold_area += area
            hold_cells += 1
        if master.endswith("_SL"):
            slvt_cells += 1
    if logic_cells == 0:
        raise SystemExit("the design holds no standard cells")
    return {
        "standard_cells": logic_cells,
        "standard_cell_area_um2": round(logic_area, 2),
        "hold_cells": hold_cells,
        "hold_area_um2": round(hold_area, 2),
        "hold_area_pct": round(100 * hold_area / logic_area, 2),
        "slvt_cells": slvt_cells,
        "slvt_pct": round(100 * slvt_cells / logic_cells, 2),
    }


def main():
    parser = argparse.ArgumentParser(description="Holds a layout to the hold-buffer area and SLVT limits.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--settings", required=True, help="flow settings in Tcl")
    parser.add_argument("--figures", help="JSON file for the figures")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    cells = read_lefs([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split())
    delay_cells = set(settings["hold_cells"].split())
    if not delay_cells:
        raise SystemExit("the settings name no hold cells")
    figures = cell_mix(read_def(arguments.def_file), cells, delay_cells)
    hold_limit = float(settings["hold_area_limit"])
    slvt_limit = float(settings["slvt_limit"])

    failed = 0
    verdict = "PASS" if figures["hold_area_pct"] < hold_limit else "FAIL"
    failed += verdict == "FAIL"
    print("%s hold buffers %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells (limit %g%%)" % (
        verdict, figures["hold_cells"], figures["hold_area_um2"], figures["hold_area_pct"],
        figures["standard_cell_area_um2"], hold_limit))
    verdict = "PASS" if figures["slvt_pct"] < slvt_limit else "FAIL"
    failed += verdict == "FAIL"
    print("%s SLVT %d of %d cells, %.2f%% (limit %g%%)" % (
        verdict, figures["slvt_cells"], figures["standard_cells"], figures["slvt_pct"], slvt_limit))
    if arguments.figures:
        with open(arguments.figures, "w") as output:
            json.dump(figures, output, indent=2)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
