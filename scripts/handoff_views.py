#!/usr/bin/env python3
import argparse
import bisect
import collections
import re
import sys

from view_derate_check import LibertyError, numbers, pins_of, read_liberty

CLOCK_SLEW = 20.0                  # ps, at the clock port and at every input
LOAD = 4.0                         # fF on every output


class ViewError(Exception):
    pass


View = collections.namedtuple("View", "templates cell pins")


# TABLE LOOK-UP
def interpolate(index, value):
    upper = max(1, min(len(index) - 1, bisect.bisect_left(index, value)))
    return upper - 1, upper, (value - index[upper - 1]) / (index[upper] - index[upper - 1])


def look_up(view, table):
    """Value of a delay or constraint table at the slew and load of the reading, extrapolated past its ends."""
    rows = [numbers([row]) for row in table.complex["values"][0]]
    if table.args[0] == "scalar":
        return rows[0][0]
    template = view.templates[table.args[0]]
    axes = []
    for position in ("1", "2"):
        variable = template.get("variable_" + position)
        if variable is None:
            break
        index = table.complex.get("index_" + position) or template.complex["index_" + position]
        axes.append((numbers(index[0]), LOAD if "capacitance" in variable else CLOCK_SLEW))
    if len(axes) == 1:
        low, high, weight = interpolate(*axes[0])
        return rows[0][low] * (1 - weight) + rows[0][high] * weight
    row_low, row_high, row_weight = interpolate(*axes[0])
    column_low, column_high, column_weight = interpolate(*axes[1])
    return (rows[row_low][column_low] * (1 - row_weight) * (1 - column_weight)
            + rows[row_high][column_low] * row_weight * (1 - column_weight)
            + rows[row_low][column_high] * (1 - row_weight) * column_weight
            + rows[row_high][column_high] * row_weight * column_weight)


def arc_values(view, arc, tables):
    return [look_up(view, table) for name in tables for table in arc.find(name)]


# VIEW FIGURES
def read_view(path):
    library = read_liberty(path)
    _, pins = pins_of(library)
    templates = {template.args[0]: template for template in library.find("lu_table_template")}
    return View(templates, library.find("cell")[0], pins)


def cell_figures(view):
    return len(view.pins), len(view.cell.find("pg_pin")), float(view.cell.get("area"))


def clock_to_output(view, name):
    """Late and early clock-to-output of a pin. The early arcs stand in the groups with an sdf_cond."""
    late = []
    early = []
    for arc in view.pins[name].find("timing"):
        if arc.get("timing_type") != "rising_edge":
            continue
        values = arc_values(view, arc, ("cell_rise", "cell_fall"))
        if arc.get("sdf_cond"):
            early.append(min(values))
        else:
            late.append(max(values))
    if len(late) != 1 or len(early) != 1:
        raise ViewError("%s: %d late and %d early clock-to-output groups, expected one of each, so the view "
                        "carries no early derate" % (name, len(late), len(early)))
    return late[0], early[0]


def minimum_periods(view):
    periods = {}
    for name, pin in view.pins.items():
        for arc in pin.find("timing"):
            if arc.get("timing_type") == "minimum_period":
                periods[name] = max(arc_values(view, arc, ("rise_constraint", "fall_constraint")))
    return periods


def hold_arcs(view):
    """The largest hold constraint of every pin that has one."""
    holds = {}
    for name, pin in view.pins.items():
        for arc in pin.find("timing"):
            if arc.get("timing_type") == "hold_rising":
                holds[name] = max(holds.get(name, float("-inf")),
                                  max(arc_values(view, arc, ("rise_constraint", "fall_constraint"))))
    return holds


# BUDGETS OF THE HAND-OFF CONSTRAINTS
DELAY = re.compile(r"set_(input|output)_delay\s+(-?[\d.]+)\s+-clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]\s*$")


def read_budgets(path):
    periods = {}
    uncertainty = {}
    budgets = {}
    with open(path) as constraints:
        for line in constraints:
            clock = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
            if clock:
                periods[clock.group(1)] = float(clock.group(2))
            margin = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)\s*$", line)
            if margin:
                uncertainty[(margin.group(3), margin.group(1))] = float(margin.group(2))
            delay = DELAY.match(line)
            if delay:
                direction, value, clock, options, port = delay.groups()
                budget = budgets.setdefault(port, {"direction": direction, "clock": clock})
                for bound in ("max", "min"):
                    if "-" + bound in options.split():
                        budget[bound] = float(value)
    if not periods:
        raise ViewError("%s: no clock" % path)
    return periods, uncertainty, budgets


def read_insertion(path):
    with open(path) as report:
        return {words[1]: float(words[words.index("insertion") + 1])
                for words in (line.split() for line in report) if words and words[0] == "clock"}


def grade_name(periods):
    return "%.1f GHz" % (1000.0 / periods["clk_core"])


# MARGINS AGAINST THE BUDGETS
def interface(port, direction):
    if port.startswith("mon_code"):
        return "mon_code"
    if port == "vec_ready":
        return "vec_ready"
    if port.startswith("vec_"):
        return "vec_valid, operands"
    return "%s %ss" % (port[:3].upper(), direction)


def margins(view, insertion, grades):
    """Worst margin and pin of every interface and check. Each grade holds the periods, uncertainties and budgets
    of its constraints. Setup and late margins are given per grade, and hold and early ones once."""
    pins = view.pins
    worst = {}
    missing = []
    problems = []

    def keep(group, check, margin, port):
        if (group, check) not in worst or margin < worst[(group, check)][0]:
            worst[(group, check)] = (margin, port)

    first = grades[0]
    for port, budget in sorted(first[2].items()):
        clock = budget["clock"]
        if clock not in insertion:
            problems.append("%s: clock %s is not in the clock report" % (port, clock))
            continue
        group = interface(port, budget["direction"])
        mean = insertion[clock]
        if port not in pins:
            missing.append(port)
            continue
        arcs = [arc for arc in pins[port].find("timing") if arc.get("related_pin") == clock]
        if budget["direction"] == "input":
            setup = [max(arc_values(view, arc, ("rise_constraint", "fall_constraint")))
                     for arc in arcs if arc.get("timing_type") == "setup_rising"]
            hold = [max(arc_values(view, arc, ("rise_constraint", "fall_constraint")))
                    for arc in arcs if arc.get("timing_type") == "hold_rising"]
            if not setup or not hold:
                missing.append(port)
                continue
            for periods, uncertainty, budgets in grades:
                margin = (periods[clock] - uncertainty[(clock, "setup")] - budgets[port]["max"] - mean - max(setup))
                keep(group, "setup " + grade_name(periods), margin, port)
            keep(group, "hold", mean + budget["min"] - max(hold) - first[1][(clock, "hold")], port)
        else:
            if not any(arc.get("timing_type") == "rising_edge" for arc in arcs):
                missing.append(port)
                continue
            try:
                late, early = clock_to_output(view, port)
            except ViewError as error:
                problems.append(str(error))
                continue
            for periods, uncertainty, budgets in grades:
                margin = periods[clock] + mean - uncertainty[(clock, "setup")] - budgets[port]["max"] - late
                keep(group, "late " + grade_name(periods), margin, port)
            keep(group, "early", early - mean - first[1][(clock, "hold")] + budget["min"], port)

    groups = {interface(port, budget["direction"]) for port, budget in first[2].items()}
    for group in sorted(groups - {group for group, _ in worst}):
        problems.append("%s: no port of the interface has an arc in the view" % group)
    return worst, missing, problems


# LEF VIEW
def read_lef(path):
    with open(path) as lef:
        text = lef.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    if not size:
        raise ViewError("%s: no SIZE" % path)
    pins = {}
    for match in re.finditer(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1[ \t]*$", text, re.S | re.M):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT ([-\d. ]+);", body)
        if not shapes:
            raise ViewError("%s: pin %s has no shape" % (path, match.group(1)))
        layer, rectangle = shapes[0]
        left, bottom, right, top = (float(value) for value in rectangle.split())
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "layer": layer,
                                "x": (left + right) / 2, "y": (bottom + top) / 2}
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(pin, width, height):
    if pin["y"] > height - 1:
        return "north"
    if pin["y"] < 1:
        return "south"
    return "east" if pin["x"] > width - 1 else "west"


# MARGIN CHECK
def main():
    parser = argparse.ArgumentParser(description="Margins of the ports of a functional Liberty view against the "
                                     "budgets of the hand-off constraints, counted from the mean insertion.")
    parser.add_argument("view")
    parser.add_argument("--clocks", required=True, help="clock report of the view's corner")
    parser.add_argument("--constraints", nargs="+", required=True, help="hand-off functional constraints, one per grade")
    args = parser.parse_args()

    try:
        grades = [read_budgets(path) for path in args.constraints]
        worst, missing, problems = margins(read_view(args.view), read_insertion(args.clocks), grades)
    except (OSError, ValueError, KeyError, LibertyError, ViewError) as error:
        print("FAIL %s" % error)
        return 1
    for (group, check), (margin, port) in sorted(worst.items()):
        print("%-20s %-13s %9.1f  %s" % (group, check, margin, port))
    if missing:
        print("%d ports with a budget and no arc in the view (%s, ...)" % (len(missing), missing[0]))
    for problem in problems:
        print("FAIL " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
