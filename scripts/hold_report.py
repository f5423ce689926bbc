#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import defaultdict

from clock_check import read_figures
from floorplan_check import read_settings

SETTING_NAMES = ["report_clocks", "hold_area_limit"]
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SHIFT_CLOCK = "scan_clk"
MATCHED = ("clk_core", "clk_mem")

# Fakeram input pins by the class of hold fix at them
MACRO_PINS = {"addr_in": "macro address", "wd_in": "macro write data", "ce_in": "macro control",
              "we_in": "macro control"}

CLASS_ORDER = ["clk_core to clk_mem", "clk_mem to clk_core", "macro address", "macro write data", "macro control",
               "scan shift", "input ports", "output ports", "other inside one domain"]


class FiguresError(Exception):
    pass


# FIGURES OF THE TIMER
def read_sections(paths):
    """Sections of the hold figures, one per mode, as the router's hold script writes them."""
    sections = {}
    for path in paths:
        section = None
        with open(path) as figures:
            for number, line in enumerate(figures, 1):
                words = line.split()
                where = "%s:%d" % (path, number)
                if not words:
                    continue
                try:
                    section = read_line(sections, section, words, where)
                except (IndexError, ValueError):
                    raise FiguresError("%s: cannot read '%s'" % (where, line.strip()))
        if section is not None:
            raise FiguresError("%s: the section of mode %s has no end line" % (path, section["mode"]))
    return sections


def read_line(sections, section, words, where):
    kind = words[0]
    if kind == "mode":
        if section is not None:
            raise FiguresError("%s: a new section starts before mode %s ends" % (where, section["mode"]))
        if words[2] != "corner" or len(words) != 4:
            raise ValueError
        if words[1] in sections:
            raise FiguresError("%s: mode %s is given twice" % (where, words[1]))
        section = {"mode": words[1], "corner": words[3], "cells": {}, "paths": defaultdict(list),
                   "registers": {}, "standard_cells": None, "database": None}
        sections[words[1]] = section
        return section
    if section is None:
        raise FiguresError("%s: '%s' stands outside a mode section" % (where, " ".join(words)))
    if kind == "database" and len(words) == 4 and words[2] == "parasitics":
        section["database"] = (words[1], words[3])
    elif kind == "standard_cells" and len(words) == 4 and words[2] == "area":
        section["standard_cells"] = (int(words[1]), float(words[3]))
    elif kind == "cell" and len(words) == 4:
        section["cells"][words[1]] = (words[2], float(words[3]))
    elif kind == "clocked" and len(words) == 3:
        section["registers"][words[1]] = words[2]
    elif kind == "path" and len(words) == 18 and words[2:9:2] == ["slack", "chain", "added", "start"] \
            and words[13] == "end":
        if words[1] not in section["cells"]:
            raise FiguresError("%s: path through %s, which is not listed as a hold cell" % (where, words[1]))
        section["paths"][words[1]].append({
            "mode": section["mode"], "slack": float(words[3]), "chain": int(words[5]), "added": float(words[7]),
            "start": words[9], "start_pin": words[10], "start_cell": words[11], "start_clock": words[12],
            "end": words[14], "end_pin": words[15], "end_cell": words[16], "end_clock": words[17]})
    elif kind == "end" and len(words) == 5 and words[2] == "cells" and words[4] == "paths":
        paths = sum(len(paths) for paths in section["paths"].values())
        if int(words[1]) != len(section["cells"]) or int(words[3]) != paths:
            raise FiguresError("%s: mode %s ends with %s cells and %s paths, but %d and %d were read" % (
                where, section["mode"], words[1], words[3], len(section["cells"]), paths))
        for item, text in (("standard_cells", "standard-cell area"), ("database", "database")):
            if section[item] is None:
                raise FiguresError("%s: mode %s gives no %s" % (where, section["mode"], text))
        return None
    else:
        raise ValueError
    return section


# CLASSES
def register_of(pin):
    return pin.rsplit("/", 1)[0]


def path_class(path, registers):
    """Class of one path and the clock whose table it goes in, or None and the reason."""
    if path["end_pin"] == "SI" or (path["end_cell"] == "-" and path["end"].startswith("scan_out")):
        return "scan shift", SHIFT_CLOCK
    clock = path["end_clock"] if path["mode"] == "func" else SHIFT_CLOCK
    if clock == "-":
        return None, "its worst path to %s has no capture clock" % path["end"]
    if path["end_cell"].startswith("fakeram"):
        pin = path["end_pin"].split("[")[0]
        if pin not in MACRO_PINS:
            return None, "it feeds the macro pin %s, which has no class" % path["end"]
        return MACRO_PINS[pin], clock
    if path["start_cell"] == "-":
        return "input ports", clock
    if path["end_cell"] == "-":
        return "output ports", clock

    # Shift mode times every register on scan_clk, so its paths are placed by the trees of their registers.
    if path["mode"] == "func":
        launch, capture = path["start_clock"], path["end_clock"]
    else:
        launch = registers.get(register_of(path["start"]), "-")
        capture = registers.get(register_of(path["end"]), "-")
        if "-" in (launch, capture) or "," in launch + capture:
            return None, "its worst path from %s to %s joins a register of no single functional clock" % (
                path["start"], path["end"])
    if launch == "-":
        return None, "its worst path from %s has no launch clock" % path["start"]
    if launch != capture:
        return "%s to %s" % (launch, capture), clock
    return "other inside one domain", clock


def classify(sections):
    """Class of every hold cell by its worst-slack path over both modes, functional mode first on a tie."""
    registers = sections["func"]["registers"]
    cells = sections["func"]["cells"]
    classed = {}
    unclassed = {}
    mixed = 0
    several = 0
    for name in cells:
        paths = sorted(sections["func"]["paths"].get(name, []) + sections["shift"]["paths"].get(name, []),
                       key=lambda path: (path["slack"], MODES.index(path["mode"])))
        if not paths:
            unclassed[name] = "no timed path passes through it in either mode"
            continue
        deciding = paths[0]
        kind, clock = path_class(deciding, registers)
        if kind is None:
            unclassed[name] = clock
            continue
        classed[name] = dict(deciding, name=name, kind=kind, clock=clock, master=cells[name][0], area=cells[name][1])
        endpoints = {path["end"] for path in paths}
        if len(endpoints) > 1:
            several += 1
            if len({path_class(path, registers)[0] for path in paths} - {None}) > 1:
                mixed += 1
    return classed, unclassed, several, mixed


# TABLES
def endpoint_group(endpoint):
    """Endpoint with its bit index and register suffix taken off, such as u_pat3.u_ram/wd_in[*]."""
    group = re.sub(r"\$_[A-Za-z0-9_]+", "", endpoint)
    return re.sub(r"\[\d+\](?=(/[^/]*)?$)", "[*]", re.sub(r"\[\d+\]$", "[*]", group))


def summarize(cells):
    """Cells, area, endpoints, median chain and added delay and least slack of a group of classed cells."""
    per_endpoint = {}
    for cell in cells:
        known = per_endpoint.get(cell["end"])
        if known is None or cell["chain"] > known["chain"]:
            per_endpoint[cell["end"]] = cell
    return {
        "cells": len(cells),
        "area": sum(cell["area"] for cell in cells),
        "endpoints": len(per_endpoint),
        "chain": statistics.median(cell["chain"] for cell in per_endpoint.values()),
        "added": statistics.median(cell["added"] for cell in per_endpoint.values()),
        "slack": min(cell["slack"] for cell in cells),
    }


# Crossings other than those of the related clocks follow them.
def class_rank(kind):
    return (CLASS_ORDER.index(kind), "") if kind in CLASS_ORDER else (CLASS_ORDER.index("clk_mem to clk_core"), kind)


def write_report(path, classed, sections, corners, clock_files, clocks, several, mixed, hold_limit):
    count, standard_area = sections["func"]["standard_cells"]
    registers = sections["func"]["registers"]
    total_area = sum(cell["area"] for cell in classed.values())
    inserted = [cell for cell in classed.values() if re.match(r"^hold\d+$", cell["name"])]
    database, parasitics = sections["func"]["database"]
    inserted_area = sum(cell["area"] for cell in inserted)
    lines = ["Hold cells by clock and path", ""]
    lines.append("Timed at the %s corner on %s with the parasitics of %s, one session per mode." % (
        sections["func"]["corner"], database, parasitics))
    lines.append("The clock figures are those of the clock report in %s." % ", ".join(clock_files))
    lines.append("")
    lines.append("There are %d hold cells of %.1f um2, %.2f%% of the %.1f um2 of %d standard cells (limit %g%%)." % (
        len(classed), total_area, 100 * total_area / standard_area, standard_area, count, hold_limit))
    lines.append("Repair inserted %d of them (%.1f um2, %.2f%%). The other %d are port buffers that repair "
                 "swapped to delay cells (%.1f um2). The cell mix check counts both." % (
                     len(inserted), inserted_area, 100 * inserted_area / standard_area, len(classed) - len(inserted),
                     total_area - inserted_area))
    lines.append("")
    lines.append("Each cell is classed by the worst-slack path through it over both modes, and functional mode "
                 "wins a tie.")
    lines.append("%d cells feed more than one endpoint, and %d of these feed endpoints of different classes." % (
        several, mixed))
    lines.append("A path of shift mode between two registers is named by their functional clocks. Paths to scan "
                 "inputs and scan outputs stand under %s in either mode." % SHIFT_CLOCK)
    lines.append("Chain counts the hold cells on the worst path to an endpoint and added is the delay that they "
                 "give it, both as medians over the endpoints. Slack is the least in the group.")
    lines.append("")

    header = "%-9s %-26s %6s %9s %7s %9s %6s %10s %10s" % (
        "clock", "path class", "cells", "area um2", "share", "endpoints", "chain", "added ps", "slack ps")
    lines += [header, "-" * len(header)]
    by_clock = defaultdict(lambda: defaultdict(list))
    for cell in classed.values():
        by_clock[cell["clock"]][cell["kind"]].append(cell)
    for clock in clocks + [SHIFT_CLOCK] + sorted(set(by_clock) - set(clocks) - {SHIFT_CLOCK}):
        for kind in sorted(by_clock[clock], key=class_rank):
            figures = summarize(by_clock[clock][kind])
            lines.append("%-9s %-26s %6d %9.1f %6.2f%% %9d %6.1f %10.1f %10.1f" % (
                clock, kind, figures["cells"], figures["area"], 100 * figures["area"] / standard_area,
                figures["endpoints"], figures["chain"], figures["added"], figures["slack"]))
        if not by_clock[clock]:
            lines.append("%-9s %-26s %6d" % (clock, "none", 0))
    lines.append("")

    lines.append("Totals by class")
    header = "%-26s %6s %9s %7s %13s" % ("path class", "cells", "area um2", "share", "port buffers")
    lines += [header, "-" * len(header)]
    by_kind = defaultdict(list)
    for cell in classed.values():
        by_kind[cell["kind"]].append(cell)
    for kind in sorted(set(CLASS_ORDER) | set(by_kind), key=class_rank):
        area = sum(cell["area"] for cell in by_kind[kind])
        swapped = sum(not re.match(r"^hold\d+$", cell["name"]) for cell in by_kind[kind])
        lines.append("%-26s %6d %9.1f %6.2f%% %13d" % (
            kind, len(by_kind[kind]), area, 100 * area / standard_area, swapped))
    lines.append("")

    lines.append("Scan shift by the functional trees of the scan neighbours")
    header = "%-22s %6s %9s %9s %6s %10s %10s" % (
        "trees", "cells", "area um2", "endpoints", "chain", "added ps", "slack ps")
    lines += [header, "-" * len(header)]
    links = defaultdict(list)
    for cell in by_kind["scan shift"]:
        ends = [registers.get(register_of(cell[pin]), "-") if cell[owner] != "-" else "port"
                for pin, owner in (("start", "start_cell"), ("end", "end_cell"))]
        links["%s to %s" % tuple(ends)].append(cell)
    for trees, cells in sorted(links.items(), key=lambda item: -len(item[1])):
        figures = summarize(cells)
        lines.append("%-22s %6d %9.1f %9d %6.1f %10.1f %10.1f" % (
            trees, figures["cells"], figures["area"], figures["endpoints"], figures["chain"], figures["added"],
            figures["slack"]))
    lines.append("")

    lines.append("Largest endpoint groups")
    header = "%-52s %-22s %-9s %6s %9s %9s %6s %10s" % (
        "endpoints", "path class", "clock", "cells", "area um2", "endpoints", "chain", "added ps")
    lines += [header, "-" * len(header)]
    groups = defaultdict(list)
    for cell in classed.values():
        groups[(endpoint_group(cell["end"]), cell["kind"], cell["clock"])].append(cell)
    ranked = sorted(groups.items(), key=lambda item: -sum(cell["area"] for cell in item[1]))
    for (group, kind, clock), cells in ranked[:15]:
        figures = summarize(cells)
        lines.append("%-52s %-22s %-9s %6d %9.1f %9d %6.1f %10.1f" % (
            group, kind, clock, figures["cells"], figures["area"], figures["endpoints"], figures["chain"],
            figures["added"]))
    lines.append("")

    lines.append("Clock trees, mean insertion delay in ps with the skew in parentheses")
    header = "%-22s" % "clock" + "".join("%18s" % corner for corner in CORNERS)
    lines += [header, "-" * len(header)]
    for clock in clocks:
        lines.append("%-22s" % clock + "".join("%18s" % ("%.1f (%.1f)" % (
            corners[corner][clock]["insertion"], corners[corner][clock]["skew"])) for corner in CORNERS))
    lines.append("%-22s" % ("%s to %s" % MATCHED) + "".join("%18.1f" % abs(
        corners[corner][MATCHED[0]]["insertion"] - corners[corner][MATCHED[1]]["insertion"]) for corner in CORNERS))
    lines.append("The clock report times functional mode only, so %s has no figures here." % SHIFT_CLOCK)

    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Classes the hold cells of the routed database by the path they fix.")
    parser.add_argument("figures", nargs="+", help="hold figures of the timer, a section per mode")
    parser.add_argument("--clocks", nargs="+", required=True, help="figures of the clock report, one file per corner")
    parser.add_argument("--settings", required=True, help="flow settings in Tcl")
    parser.add_argument("--report", required=True, help="report to write")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, SETTING_NAMES)
    clocks = settings["report_clocks"].split()
    try:
        sections = read_sections(arguments.figures)
    except (FiguresError, OSError) as error:
        print("FAIL %s" % error)
        return 1
    failures = []
    for mode in MODES:
        if mode not in sections:
            failures.append("no hold figures of mode %s" % mode)
        elif sections[mode]["corner"] != "fast":
            failures.append("mode %s was timed at the %s corner, not the fast one" % (mode, sections[mode]["corner"]))
    if not failures:
        if set(sections["func"]["cells"]) != set(sections["shift"]["cells"]) or \
                sections["func"]["database"] != sections["shift"]["database"]:
            failures.append("the two modes come from different databases or list different hold cells")
        if not sections["func"]["cells"]:
            failures.append("the figures list no hold cells")
        if not sections["func"]["registers"]:
            failures.append("the functional figures give no clock of any register")
    corners = {}
    for clock_path in arguments.clocks:
        try:
            corner, figures = read_figures(clock_path)
        except (SystemExit, OSError, ValueError) as error:
            failures.append("clock figures %s: %s" % (clock_path, error))
            continue
        corners[corner] = figures
    for corner in CORNERS:
        missing = [clock for clock in clocks if clock not in corners.get(corner, {})]
        if missing:
            failures.append("no %s figures at the %s corner" % (" ".join(missing), corner))
    if failures:
        for failure in failures:
            print("FAIL %s" % failure)
        return 1

    classed, unclassed, several, mixed = classify(sections)
    for name, reason in sorted(unclassed.items()):
        print("FAIL unclassed hold cell %s: %s" % (name, reason))
    if unclassed:
        print("%d of %d hold cells have no class, and no report is written" % (
            len(unclassed), len(sections["func"]["cells"])))
        return 1
    write_report(arguments.report, classed, sections, corners, arguments.clocks, clocks, several, mixed,
                 float(settings["hold_area_limit"]))
    print("all %d hold cells classed, report in %s" % (len(classed), arguments.report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
