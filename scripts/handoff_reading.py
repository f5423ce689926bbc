#!/usr/bin/env python3
import argparse
import filecmp
import glob
import os
import re
import sys

import handoff_views as views
from view_derate_check import LibertyError

CORNERS = ("slow", "typical", "fast")
LEVEL = "nowra_dss"
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
FUNCTIONAL_CLOCKS = ("clk_core", "clk_mem", "hclk")
NAMED_PINS = ("clk_core", "core_rst_n", "vec_valid", "vec_ready", "clk_mem", "mem_rst_n", "hclk", "ahb_hresetn",
              "ahb_htrans[0]")
GATE_EDGE_TIMERS = (("opensta", "OpenSTA"), ("openroad", "OpenROAD"), ("router", "the router's timer"))


class ReadingError(Exception):
    pass


# SESSION FIGURES
class Session:
    def __init__(self, path):
        self.path = path
        with open(path) as figures:
            self.lines = [line.split() for line in figures if line.strip()]

    def find(self, *words):
        return [line[len(words):] for line in self.lines if line[:len(words)] == list(words)]

    def one(self, *words):
        found = self.find(*words)
        if len(found) != 1:
            raise ReadingError("%s: %d lines of '%s', expected one" % (self.path, len(found), " ".join(words)))
        if found[0] == ["none"]:
            raise ReadingError("%s: no path for '%s'" % (self.path, " ".join(words)))
        return found[0]

    def slack(self, *words):
        return float(self.one(*words)[0])


def read_sessions(folder):
    sessions = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.txt"))):
        with open(path) as figures:
            header = figures.readline().split()
        if header[:1] != ["session"]:
            continue
        sessions[tuple(header[1:3])] = Session(path)
    return sessions


def session(sessions, *key):
    if key not in sessions:
        raise ReadingError("no session for %s" % " at ".join(key))
    return sessions[key]


def read_clock_report(path):
    clocks = {}
    with open(path) as report:
        for words in (line.split() for line in report):
            if words and words[0] == "clock":
                clocks[words[1]] = {key: float(value) for key, value in zip(words[2::2], words[3::2])}
    if not clocks:
        raise ReadingError("%s: no clock lines" % path)
    return clocks


# TEXT
def ps(value, signed=False):
    return ("%+.1f" if signed else "%.1f") % value


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def short(name):
    return re.sub(r"\$_\w+?_(/\w+)?$", "", name)


# WHAT WAS RUN
def run_section(out, sessions, clock_reports, folder):
    largest = max(abs(float(session(sessions, "func_1100", corner).one("arrival", clock)[1])
                      - clock_reports[corner][clock]["insertion"])
                  for corner in CORNERS for clock in FUNCTIONAL_CLOCKS)
    out.append("Mean register clock arrival with the port drivers against the clock report: within %.2f ps" % largest)
    noisy = []
    for path in sorted(glob.glob(os.path.join(folder, "*.log"))):
        with open(path) as log:
            for line in log:
                if re.search(r"\berror\b|\bwarning\b", line, re.I) and not re.search(r"\.lib(\.gz)?\b", line):
                    noisy.append("%s: %s" % (os.path.basename(path), line.strip()))
    out.append("Session log lines with an error or a warning, other than the cell libraries' own: %d" % len(noisy))
    out.extend("  " + line for line in noisy[:10])


# LEF
def lef_section(out, handoff):
    width, height, pins = views.read_lef(os.path.join(handoff, LEVEL + ".lef"))
    signal = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    out.append("Macro %.2f x %.2f um, %d signal pins, %d supply pins" % (width, height, len(signal), len(pins) - len(signal)))
    layers = sorted({pin["layer"] for pin in signal.values()})
    rows = [["edge", "pins"] + layers]
    for edge in ("north", "east", "south", "west"):
        on_edge = [pin for pin in signal.values() if views.edge_of(pin, width, height) == edge]
        counts = [sum(pin["layer"] == layer for pin in on_edge) for layer in layers]
        rows.append([edge, "%d" % len(on_edge)] + ["%d" % count if count else "-" for count in counts])
    out.extend(table(rows))
    for name in NAMED_PINS:
        pin = signal[name]
        edge = views.edge_of(pin, width, height)
        axis = "x" if edge in ("north", "south") else "y"
        out.append("%s: %s edge, %s, %s = %.2f um" % (name, edge, pin["layer"], axis, pin[axis]))
    for prefix in ("mon_code", "vec_op"):
        x = [pin["x"] for name, pin in signal.items() if name.startswith(prefix)]
        out.append("%s pins: x from %.2f to %.2f um" % (prefix, min(x), max(x)))


# LIBERTY
def liberty_section(out, sessions, folder, handoff, models, clock_reports, grades, shift_uncertainty):
    functional = {corner: views.read_view(os.path.join(handoff, "%s_func_%s.lib" % (LEVEL, corner))) for corner in CORNERS}
    shift = {corner: views.read_view(os.path.join(handoff, "%s_shift_%s.lib" % (LEVEL, corner))) for corner in CORNERS}
    for corner in CORNERS:
        for mode, view in (("func", functional[corner]), ("shift", shift[corner])):
            out.append("%s_%s_%s.lib: %d signal pins, %d supply pins, cell area %.3f um2"
                       % ((LEVEL, mode, corner) + views.cell_figures(view)))

    # clock to output
    rows = [["vec_valid clock to output (ps)"] + ["%s late / early" % CORNER_NAMES[corner] for corner in CORNERS]]
    view_arcs = {corner: views.clock_to_output(functional[corner], "vec_valid") for corner in CORNERS}
    flat = {}
    for derates in ("derated", "plain"):
        for corner in CORNERS:
            late_rise, late_fall, early_rise, early_fall = (
                float(value) for value in session(sessions, "func_1100_sharp", corner).one("vec_valid", derates))
            flat[(derates, corner)] = (max(late_rise, late_fall), min(early_rise, early_fall))
    model_arcs = {corner: views.clock_to_output(views.read_view(models[corner]), "vec_valid") for corner in CORNERS}
    for label, figures in (("view", view_arcs), ("flat, 5% derates", {c: flat[("derated", c)] for c in CORNERS}),
                           ("flat, derates removed", {c: flat[("plain", c)] for c in CORNERS}),
                           ("timing model before scaling", model_arcs)):
        rows.append([label] + ["%s / %s" % (ps(figures[corner][0]), ps(figures[corner][1])) for corner in CORNERS])
    out.extend(table(rows))
    out.append("View against the derated flat timing, as tabled: within %.1f ps" % max(
        abs(round(view_arcs[corner][edge], 1) - round(flat[("derated", corner)][edge], 1))
        for corner in CORNERS for edge in (0, 1)))

    # minimum periods
    periods = {(mode, corner): views.minimum_periods(view)
               for mode, group in (("func", functional), ("shift", shift)) for corner, view in group.items()}
    out.append("Minimum period of clk_core in the func views, SS / TT / FF: %s ps"
               % " / ".join(ps(periods[("func", corner)]["clk_core"]) for corner in CORNERS))
    out.append("Minimum period of clk_mem and hclk in the func view at SS: %s and %s ps"
               % (ps(periods[("func", "slow")]["clk_mem"]), ps(periods[("func", "slow")]["hclk"])))
    out.append("Minimum period of scan_clk in the shift views, SS / TT / FF: %s ps"
               % " / ".join(ps(periods[("shift", corner)]["scan_clk"]) for corner in CORNERS))
    for corner in CORNERS:
        paths = [session(sessions, constraints, corner).find("register", "clk_core")[0]
                 for constraints in ("func_1000", "func_1100")]
        out.append("Worst clk_core register path at %s, 1.0 / 1.1 GHz: %s / %s ps, %s to %s" % (
            CORNER_NAMES[corner], ps(float(paths[0][0]), True), ps(float(paths[1][0]), True),
            short(paths[1][1]), short(paths[1][2])))
    period_1100 = grades[1][0]["clk_core"]
    out.append("clk_core period at 1.1 GHz less the view's minimum period at SS: %s ps"
               % ps(period_1100 - periods[("func", "slow")]["clk_core"]))

    # margins
    worst = {}
    missing = set()
    for corner in CORNERS:
        worst[corner], absent, problems = views.margins(functional[corner], {
            clock: figures["insertion"] for clock, figures in clock_reports[corner].items()}, grades)
        if problems:
            raise ReadingError("; ".join(problems))
        missing.update(absent)
    out.append("")
    out.append("Margin of the worst pin against its budget (ps), clock and data slew 20 ps, load 4 fF:")
    rows = [["ports", "check"] + [CORNER_NAMES[corner] for corner in CORNERS]]
    for group in ("mon_code", "vec_ready", "vec_valid, operands", "AXI inputs", "AXI outputs", "AHB inputs", "AHB outputs"):
        checks = sorted({check for g, check in worst["slow"] if g == group})
        for check in checks:
            rows.append([group, check] + ["%s %s" % (ps(worst[corner][(group, check)][0]), worst[corner][(group, check)][1])
                                          for corner in CORNERS])
    out.extend(table(rows))
    out.append("Ports with a budget and no arc in the views: %s" % ", ".join(sorted(missing)))

    # port paths in the flat session
    out.append("")
    for path in read_path_report(os.path.join(folder, "func_1100_slow.rpt")):
        delay_cells = [cell for cell, master, _ in path["cells"] if master.startswith("HB")]
        line = "Flat SS 1.1 GHz, worst path from %s: %s ps to %s" % (path["start"], ps(path["slack"], True), short(path["end"]))
        if path["cells"]:
            cell, master, slew = path["cells"][0]
            line += ", first cell %s (%s, %.0f ps of slew)" % (cell, master, slew)
        out.append(line + ", %d delay cells" % len(delay_cells))

    # scan inputs in the shift views
    out.append("")
    holds = {corner: views.hold_arcs(shift[corner]) for corner in CORNERS}
    others = sorted(pin for pin in holds["slow"] if not pin.startswith("scan_in"))
    out.append("Shift view pins with hold arcs: %d scan_in and %d others (%s)"
               % (len(holds["slow"]) - len(others), len(others), ", ".join(others)))
    for corner in CORNERS:
        scan = {pin: value for pin, value in holds[corner].items() if pin.startswith("scan_in")}
        pin = max(scan, key=scan.get)
        mean = float(session(sessions, "shift_1100", corner).one("arrival", "scan_clk")[1])
        line = "%s: worst scan_in hold arc %s ps at %s, mean rising arrival in shift %.2f ps, margin %s ps" % (
            CORNER_NAMES[corner], ps(scan[pin]), pin, mean, ps(mean - scan[pin] - shift_uncertainty))
        if ("shift_1100_sharp", corner) in sessions:
            sharp = float(session(sessions, "shift_1100_sharp", corner).one("arrival", "scan_clk")[1])
            line += "; with sharp edges the mean is %s ps lower and the margin %s ps" % (
                ps(mean - sharp), ps(sharp - scan[pin] - shift_uncertainty))
        out.append(line)

    out.append("")
    out.append("Flat hold of each scan input into its chain head (ps):")
    columns = [("shift_1100", "slow"), ("shift_1100", "fast"), ("shift_1100_sharp", "slow"), ("shift_1100_sharp", "fast")]
    rows = [["input", "chain head", "SS", "FF", "SS sharp", "FF sharp", "SS sharp - SS"]]
    inputs = {}
    for constraints, corner in columns:
        for slack, port, head in session(sessions, constraints, corner).find("scan_in", "hold"):
            inputs.setdefault(port, {"head": short(head)})[(constraints, corner)] = float(slack)
    for port, figures in sorted(inputs.items(), key=lambda item: item[1][("shift_1100_sharp", "fast")]):
        rows.append([port, figures["head"]] + [ps(figures[column], True) for column in columns]
                    + [ps(figures[columns[2]] - figures[columns[0]], True)])
    out.extend(table(rows))
    reference = {corner: session(sessions, "shift_1100", corner).one("reference", "scan_clk") for corner in CORNERS}
    out.append("Shift reference pin %s on %s (%s), early arrival at FF %.1f ps" % (
        reference["fast"][0], reference["fast"][3], reference["fast"][4], float(reference["fast"][1])))


def read_path_report(path):
    with open(path) as report:
        text = report.read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"(-?[\d.]+)\s+slack", block).group(1))
        cells = [(match.group(3), match.group(4), float(match.group(1)))
                 for match in re.finditer(r"^\s*[\d.]+\s+([\d.]+)\s+([\d.]+)\s+[\d.]+ [\^v] (\S+)/\w+ \((\S+)\)", block, re.M)]
        paths.append({"start": start, "end": end, "slack": slack, "cells": cells})
    if len(paths) != 2:
        raise ReadingError("%s: %d paths, expected those from mon_code and vec_ready" % (path, len(paths)))
    return paths


# CLOCK EDGES IN OPENSTA
def edges_section(out, sessions, folder):
    for constraints in ("shift_1100", "shift_1100_workaround"):
        edges = session(sessions, "edges", constraints)
        rising, falling, none = (int(value) for value in edges.one("flops")[0::2])
        heads = edges.find("head")
        rising_heads = [head[0] for head in heads if head[2] == "rising"]
        out.append("OpenSTA, %s.sdc: %d flops, %d with a rising edge, %d with the falling edge only, %d with none; "
                   "%d of %d chain heads rising (%s)" % (constraints, rising + falling + none, rising, falling, none,
                                                         len(rising_heads), len(heads), ", ".join(rising_heads) or "none"))
        for example in edges.find("example"):
            out.append("  for example %s, fall %s" % (example[0], example[2]))

    for sdc in ("icg_rise", "icg_rise_flop_se"):
        for timer, name in GATE_EDGE_TIMERS:
            edges, endpoints = read_gate_edge_log(os.path.join(folder, "gate_edge_%s_%s.log" % (timer, sdc)))
            out.append("Smallest case, %s.sdc, %s: gated_flop/CLK %s, %d hold endpoints" % (sdc, name, "; ".join(edges), endpoints))

    for corner in ("slow", "fast"):
        written = session(sessions, "shift_1100", corner)
        workaround = session(sessions, "shift_1100_workaround", corner)
        figures = []
        for delay in ("max", "min"):
            for label, figures_of in (("as written", written), ("workaround", workaround)):
                count, total = figures_of.one("endpoints", delay)
                worst = figures_of.slack("worst", "setup" if delay == "max" else "hold")
                figures.append("%s %s %s endpoints, worst %s, sum %s" % (
                    "setup" if delay == "max" else "hold", label, count, ps(worst, True), total))
        out.append("Router's timer at %s: %s" % (CORNER_NAMES[corner], "; ".join(figures)))


def read_gate_edge_log(path):
    with open(path) as log:
        lines = [line.rstrip() for line in log]
    start = lines.index("gated_flop/CLK")
    edges = []
    for line in lines[start + 1:]:
        if not line.startswith("("):
            break
        edges.append(line)
    endpoints = sum(1 for line in lines if re.search(r"\((MET|VIOLATED)\)$", line))
    return edges, endpoints


# SDC
def sdc_section(out, sessions, handoff, clock_reports):
    same = filecmp.cmp(os.path.join(handoff, LEVEL + "_shift_1000.sdc"), os.path.join(handoff, LEVEL + "_shift_1100.sdc"), shallow=False)
    with open(os.path.join(handoff, LEVEL + "_func_1000.sdc")) as first, open(os.path.join(handoff, LEVEL + "_func_1100.sdc")) as second:
        differ = sum(a != b for a, b in zip(first, second))
    out.append("shift_1000.sdc %s shift_1100.sdc; func_1000.sdc and func_1100.sdc differ in %d lines"
               % ("is the same file as" if same else "differs from", differ))
    rows = [["clock", "reference pin"] + ["%s pin / mean" % CORNER_NAMES[corner] for corner in CORNERS]]
    offsets = {}
    for clock in FUNCTIONAL_CLOCKS + ("scan_clk",):
        constraints = "shift_1100" if clock == "scan_clk" else "func_1100"
        row = [clock, session(sessions, constraints, "slow").one("reference", clock)[0]]
        for corner in CORNERS:
            pin, early, late = session(sessions, constraints, corner).one("reference", clock)[:3]
            if pin != row[1]:
                raise ReadingError("%s names %s at %s and %s at SS" % (constraints, pin, corner, row[1]))
            if clock == "scan_clk":
                mean = float(session(sessions, constraints, corner).one("arrival", clock)[1])
            else:
                mean = clock_reports[corner][clock]["insertion"]
            middle = (float(early) + float(late)) / 2
            offsets[(clock, corner)] = middle - mean
            row.append("%s / %s" % (ps(middle), ps(mean)))
        rows.append(row)
    out.extend(table(rows))
    grade_pins = {constraints: {clock: session(sessions, constraints, "slow").one("reference", clock)[0]
                                for clock in FUNCTIONAL_CLOCKS} for constraints in ("func_1000", "func_1100")}
    out.append("Both grades name the same functional reference pins: %s"
               % ("yes" if grade_pins["func_1000"] == grade_pins["func_1100"] else "no"))
    out.append("Functional reference pins from the mean, largest, SS / TT / FF: %s ps" % " / ".join(
        ps(max(abs(offsets[(clock, corner)]) for clock in FUNCTIONAL_CLOCKS)) for corner in CORNERS))
    out.append("Shift reference pin before the mean, SS / TT / FF: %s ps"
               % " / ".join(ps(-offsets[("scan_clk", corner)]) for corner in CORNERS))

    out.append("")
    out.append("Crossings between clk_core and clk_mem (ps):")
    rows = [["paths", "check"] + [CORNER_NAMES[corner] for corner in CORNERS]]
    setup_steps = set()
    hold_steps = set()
    paths = []
    for source, target in (("clk_core", "clk_mem"), ("clk_mem", "clk_core")):
        setup = []
        hold = []
        for corner in CORNERS:
            slow_grade = session(sessions, "func_1000", corner).one("crossing", source, target, "setup")
            fast_grade = session(sessions, "func_1100", corner).one("crossing", source, target, "setup")
            setup.append("%s / %s" % (slow_grade[0], fast_grade[0]))
            setup_steps.add("%.1f" % (float(slow_grade[0]) - float(fast_grade[0])))
            hold_1000 = session(sessions, "func_1000", corner).one("crossing", source, target, "hold")
            hold_1100 = session(sessions, "func_1100", corner).one("crossing", source, target, "hold")
            hold.append(hold_1100[0])
            hold_steps.add("%.1f" % (float(hold_1000[0]) - float(hold_1100[0])))
            paths.append("%s to %s at %s: setup %s to %s, hold %s to %s" % (
                source, target, CORNER_NAMES[corner], short(fast_grade[1]), short(fast_grade[2]),
                short(hold_1100[1]), short(hold_1100[2])))
        rows.append(["%s to %s" % (source, target), "setup 1.0 / 1.1 GHz"] + setup)
        rows.append(["%s to %s" % (source, target), "hold"] + hold)
    out.extend(table(rows))
    out.append("Setup at 1.0 GHz less setup at 1.1 GHz: %s ps; hold at 1.0 GHz less hold at 1.1 GHz: %s ps"
               % (", ".join(sorted(setup_steps)), ", ".join(sorted(hold_steps))))
    out.extend(paths)

    for corner in ("slow", "fast"):
        lower = []
        for clock in FUNCTIONAL_CLOCKS:
            with_drivers = float(session(sessions, "func_1100", corner).one("arrival", clock)[1])
            sharp = float(session(sessions, "func_1100_sharp", corner).one("arrival", clock)[1])
            lower.append("%s %s" % (clock, ps(with_drivers - sharp)))
        out.append("Mean clock arrival without the port drivers, lower at %s by: %s ps" % (CORNER_NAMES[corner], ", ".join(lower)))


# CLOCK REPORT AND HOLD CELLS
def clock_section(out, clock_reports, handoff):
    rows = [["figure"] + [CORNER_NAMES[corner] for corner in CORNERS]]
    for clock in FUNCTIONAL_CLOCKS:
        rows.append(["%s mean insertion" % clock] + [ps(clock_reports[c][clock]["insertion"]) for c in CORNERS])
    for clock in ("clk_core", "clk_mem"):
        rows.append(["%s skew" % clock] + [ps(clock_reports[c][clock]["skew"]) for c in CORNERS])
    rows.append(["clk_core to clk_mem match"] + [ps(abs(clock_reports[c]["clk_core"]["insertion"]
                                                        - clock_reports[c]["clk_mem"]["insertion"])) for c in CORNERS])
    rows.append(["port registers furthest from the mean"] + [
        " / ".join(ps(clock_reports[c][clock]["port_spread"]) for clock in FUNCTIONAL_CLOCKS) for c in CORNERS])
    out.extend(table(rows))
    with open(os.path.join(handoff, LEVEL + "_hold_report.txt")) as report:
        total = [line.strip() for line in report if line.startswith("There are")]
    out.extend(total or ["hold report: no total line"])


# FLAT REGISTER PATHS
def register_section(out, sessions):
    for constraints in ("func_1000", "func_1100"):
        for slack, start, end in session(sessions, constraints, "slow").find("register", "clk_core"):
            out.append("%s at SS: %s ps, %s to %s" % (constraints, ps(float(slack), True), short(start), short(end)))


def main():
    parser = argparse.ArgumentParser(description="Summary of the hand-off reading, in the order of the reading.")
    parser.add_argument("--reading", required=True, help="folder of the session figures and logs")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--clocks", nargs=3, required=True, help="clock reports at SS, TT and FF")
    parser.add_argument("--models", nargs=3, required=True, help="unscaled functional timing models at SS, TT and FF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--level", default="nowra_dss", help="the level whose views the folder holds")
    args = parser.parse_args()
    global LEVEL
    LEVEL = args.level

    out = ["Hand-off reading of %s" % os.path.abspath(args.handoff)]
    try:
        sessions = read_sessions(args.reading)
        clock_reports = dict(zip(CORNERS, (read_clock_report(path) for path in args.clocks)))
        models = dict(zip(CORNERS, args.models))
        grades = [views.read_budgets(os.path.join(args.handoff, "%s_func_%s.sdc" % (LEVEL, grade))) for grade in ("1000", "1100")]
        shift_uncertainty = views.read_budgets(os.path.join(args.handoff, LEVEL + "_shift_1100.sdc"))[1][("scan_clk", "hold")]
        for title, section in (
                ("WHAT WAS RUN", lambda: run_section(out, sessions, clock_reports, args.reading)),
                ("LEF", lambda: lef_section(out, args.handoff)),
                ("LIBERTY", lambda: liberty_section(out, sessions, args.reading, args.handoff, models, clock_reports, grades,
                                                    shift_uncertainty)),
                ("CLOCK EDGES", lambda: edges_section(out, sessions, args.reading)),
                ("SDC", lambda: sdc_section(out, sessions, args.handoff, clock_reports)),
                ("CLOCKS AND HOLD CELLS", lambda: clock_section(out, clock_reports, args.handoff)),
                ("FLAT REGISTER PATHS OF CLK_CORE", lambda: register_section(out, sessions))):
            out.extend(["", title])
            section()
    except KeyError as error:
        print("FAIL no figure for %s" % error)
        return 1
    except (OSError, ValueError, IndexError, LibertyError, views.ViewError, ReadingError) as error:
        print("FAIL %s" % error)
        return 1
    with open(args.output, "w") as summary:
        summary.write("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
