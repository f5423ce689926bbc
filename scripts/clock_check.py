#!/usr/bin/env python3
import argparse
import json
import sys

from floorplan_check import read_settings

SETTING_NAMES = ["insertion_window", "insertion_corner", "insertion_match", "insertion_match_all", "skew_limit",
                 "port_spread_limit", "port_spread_limit_all", "report_clocks"]
MATCHED = ("clk_core", "clk_mem")


def read_figures(path):
    """Figures of one corner as the clock report writes them: a corner line, then one line per clock."""
    corner = None
    clocks = {}
    with open(path) as figures:
        for line in figures:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                corner = words[1]
            elif words[0] == "clock":
                pairs = dict(zip(words[2::2], words[3::2]))
                clocks[words[1]] = {key: float(value) for key, value in pairs.items()}
    if corner is None or not clocks:
        raise SystemExit("%s holds no clock figures" % path)
    return corner, clocks


def judge(corners, settings):
    low, high = (float(value) for value in settings["insertion_window"].split())
    window_corner = settings["insertion_corner"]
    clocks = settings["report_clocks"].split()
    results = []

    def verdict(passed, text):
        results.append(("PASS" if passed else "FAIL", text))

    if window_corner not in corners:
        verdict(False, "no figures at the %s corner, where insertion is judged" % window_corner)
    for corner, figures in sorted(corners.items()):
        missing = [clock for clock in clocks if clock not in figures]
        if missing:
            verdict(False, "%s: no figures for %s" % (corner, " ".join(missing)))
            continue
        for clock in MATCHED:
            insertion = figures[clock]["insertion"]
            text = "%s: %s insertion %.1f ps, window %g to %g ps" % (corner, clock, insertion, low, high)
            if corner == window_corner:
                verdict(low <= insertion <= high, text)
            elif not low <= insertion <= high:
                # The routed trees' insertion grows 1.28 to 1.30 times from TT to the slow corner and falls to
                # 0.84 to 0.86 times at the fast one, while the window spans only 1.25 times, so no tree holds
                # it at all three. These misses are listed, not judged.
                results.append(("MISS", text + ", judged at %s only" % window_corner))
        match = abs(figures[MATCHED[0]]["insertion"] - figures[MATCHED[1]]["insertion"])
        limit = float(settings["insertion_match" if corner == window_corner else "insertion_match_all"])
        verdict(match <= limit, "%s: clk_core to clk_mem %.1f ps apart, limit %g ps" % (corner, match, limit))
        for clock in clocks:
            skew = figures[clock]["skew"]
            verdict(skew < float(settings["skew_limit"]), "%s: %s skew %.1f ps, limit %s ps" % (
                corner, clock, skew, settings["skew_limit"]))
            spread = figures[clock]["port_spread"]
            limit = float(settings["port_spread_limit" if corner == window_corner else "port_spread_limit_all"])
            verdict(spread <= limit, "%s: %s port registers within %.1f ps of the mean, limit %g ps" % (
                corner, clock, spread, limit))
    return results


def write_handoff(path, corners, cell_figures, clocks):
    order = [corner for corner in ("slow", "typical", "fast") if corner in corners]
    lines = ["Nowra-DSS hand-off figures, from the routed database with extracted parasitics", ""]
    lines.append("Hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" % (
        cell_figures["hold_cells"], cell_figures["hold_area_um2"], cell_figures["hold_area_pct"],
        cell_figures["standard_cell_area_um2"]))
    lines.append("")
    lines.append("Insertion delay (ps), mean over the registers of each clock, with its skew")
    lines.append("%-10s" % "clock" + "".join("%22s" % corner for corner in order))
    for clock in clocks:
        cells = ["%13.1f (%5.1f)" % (corners[corner][clock]["insertion"], corners[corner][clock]["skew"])
                 for corner in order]
        lines.append("%-10s" % clock + "".join("%22s" % cell for cell in cells))
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Holds the clock trees to their insertion, match, skew and port limits.")
    parser.add_argument("figures", nargs="+", help="figures of the clock report, one file per corner")
    parser.add_argument("--settings", required=True, help="flow settings in Tcl")
    parser.add_argument("--cell-figures", help="JSON of the cell mix check, for the hand-off report")
    parser.add_argument("--handoff", help="hand-off report to write")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, SETTING_NAMES)
    corners = dict(read_figures(path) for path in arguments.figures)
    results = judge(corners, settings)
    for state, text in results:
        print("%s %s" % (state, text))
    failed = sum(state == "FAIL" for state, text in results)
    if arguments.handoff:
        with open(arguments.cell_figures) as cell_file:
            write_handoff(arguments.handoff, corners, json.load(cell_file), settings["report_clocks"].split())
    if failed:
        print("%d clock checks failed" % failed)
        return 1
    print("all clock checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
