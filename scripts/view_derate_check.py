#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]

    def get(self, key, default=None):
        return self.attributes.get(key, default)


# LIBERTY READER
def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    with open(path) as file:
        stream = list(tokens(file.read()))
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(stream):
        token = stream[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise LibertyError("%s: unbalanced braces" % path)
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else None
        if following == ":":
            end = stream.index(";", position)
            stack[-1].attributes[token] = " ".join(stream[position + 2:end])
            position = end + 1
        elif following == "(":
            end = stream.index(")", position)
            args = [word for word in stream[position + 2:end] if word != ","]
            position = end + 1
            if position < len(stream) and stream[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(token, []).append(args)
        else:
            raise LibertyError("%s: cannot read near '%s %s'" % (path, token, following))
    if len(stack) != 1:
        raise LibertyError("%s: the file ends inside a group" % path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError("%s: expected one library, found %d" % (path, len(libraries)))
    return libraries[0]


# TABLES
def numbers(args):
    return [float(value) for arg in args for value in arg.split(",")]


def table_values(table):
    values = table.complex.get("values")
    if not values:
        raise LibertyError("table %s has no values" % table.kind)
    return numbers(values[0])


# DERATES OF THE CONSTRAINTS
def read_derates(path):
    """Design-wide derates by (early or late, cell or net); those on named objects are left out."""
    derates = {}
    with open(path) as constraints:
        for line in constraints:
            words = line.split("#", 1)[0].split()
            if not words or words[0] != "set_timing_derate" or any(word.startswith("[") for word in words):
                continue
            timing = [word[1:] for word in words if word in ("-early", "-late")]
            kinds = [word[1:-6] for word in words if word in ("-cell_delay", "-net_delay")] or ["cell", "net"]
            factors = [float(word) for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
            if len(timing) != 1 or len(factors) != 1:
                raise LibertyError("%s: cannot read '%s'" % (path, line.strip()))
            for kind in kinds:
                derates[(timing[0], kind)] = factors[0]
    return derates


# VIEW AGAINST MODEL
DELAY_ARCS = {"rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path"}
CHECK_ARCS = {"setup_rising", "hold_rising", "setup_falling", "hold_falling", "recovery_rising", "removal_rising",
              "recovery_falling", "removal_falling", "min_pulse_width", "minimum_period"}
DELAY_TABLES = ("cell_rise", "cell_fall")
OTHER_TABLES = ("rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
ROUNDING = 0.01                    # ps, the tables carry two decimals


def pins_of(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError("expected one cell, found %d" % len(cells))
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    return cells[0].args[0], {pin.args[0]: pin for pin in pins}


def arc_name(timing):
    name = "%s %s" % (timing.get("related_pin", "-"), timing.get("timing_type"))
    return name + " early" if timing.get("sdf_cond") else name


def compare(view, model, factors, tolerance):
    problems = []
    counts = {"late": 0, "early": 0}
    view_cell, view_pins = pins_of(view)
    model_cell, model_pins = pins_of(model)
    if view_cell != model_cell:
        problems.append("cell %s in the view, %s in the model" % (view_cell, model_cell))
    if sorted(view_pins) != sorted(model_pins):
        problems.append("the view and the model have different pins")
    for name in sorted(set(view_pins) & set(model_pins)):
        view_arcs = view_pins[name].find("timing")
        model_arcs = model_pins[name].find("timing")
        if [arc_name(arc) for arc in view_arcs] != [arc_name(arc) for arc in model_arcs]:
            problems.append("%s: the view and the model have different arcs" % name)
            continue
        edge_arcs = [arc for arc in view_arcs if arc.get("timing_type") in ("rising_edge", "falling_edge")]
        if edge_arcs and len({bool(arc.get("sdf_cond")) for arc in edge_arcs}) != 2:
            problems.append("%s: the clock-to-output arcs lack an early or a late group" % name)
        for view_arc, model_arc in zip(view_arcs, model_arcs):
            kind = view_arc.get("timing_type")
            if kind not in DELAY_ARCS and kind not in CHECK_ARCS:
                problems.append("%s: %s arcs are not judged" % (name, kind))
                continue
            timing = "early" if view_arc.get("sdf_cond") or kind == "min_clock_tree_path" else "late"
            for table in DELAY_TABLES + OTHER_TABLES:
                view_tables = view_arc.find(table)
                model_tables = model_arc.find(table)
                if len(view_tables) != len(model_tables):
                    problems.append("%s %s: %s in only one of view and model" % (name, arc_name(view_arc), table))
                    continue
                if not view_tables:
                    continue
                factor = factors[timing] if kind in DELAY_ARCS and table in DELAY_TABLES else 1.0
                view_values = table_values(view_tables[0])
                model_values = table_values(model_tables[0])
                if len(view_values) != len(model_values) or view_tables[0].args != model_tables[0].args:
                    problems.append("%s %s %s: tables of different shape" % (name, arc_name(view_arc), table))
                    continue
                worst = max(abs(value - reference * factor) - ROUNDING - tolerance * abs(reference * factor)
                            for value, reference in zip(view_values, model_values))
                if worst > 0:
                    ratios = [value / reference for value, reference in zip(view_values, model_values) if reference]
                    problems.append("%s %s %s: %.4f to %.4f of the model, expected %.4f" % (
                        name, arc_name(view_arc), table, min(ratios), max(ratios), factor))
                elif factor != 1.0:
                    counts[timing] += 1
    return problems, counts


def main():
    parser = argparse.ArgumentParser(description="Holds the delay arcs of a Liberty view to the OCV derates of "
                                     "its constraints, against the timing model it was scaled from.")
    parser.add_argument("view")
    parser.add_argument("--model", required=True, help="the model as the timer wrote it")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--tolerance", type=float, default=0.0002, help="relative, on top of the rounding of the tables")
    args = parser.parse_args()

    try:
        derates = read_derates(args.constraints)
        factors = {}
        for timing in ("late", "early"):
            cell = derates.get((timing, "cell"))
            net = derates.get((timing, "net"))
            if cell is None or net is None:
                print("FAIL constraints: no design-wide %s derate on cells and nets" % timing)
                return 1
            if cell != net:
                print("FAIL constraints: %s derate %g on cells and %g on nets, which one scale cannot hold"
                      % (timing, cell, net))
                return 1
            factors[timing] = cell
        if not factors["early"] <= 1.0 <= factors["late"]:
            print("FAIL constraints: early derate %g and late derate %g" % (factors["early"], factors["late"]))
            return 1
        problems, counts = compare(read_liberty(args.view), read_liberty(args.model), factors, args.tolerance)
    except (OSError, ValueError, LibertyError) as error:
        print("FAIL %s" % error)
        return 1

    for problem in problems[:40]:
        print("FAIL " + problem)
    if len(problems) > 40:
        print("FAIL and %d more" % (len(problems) - 40))
    if counts["late"] == 0 or counts["early"] == 0:
        print("FAIL %s: %d late and %d early delay tables carry their derate" % (args.view, counts["late"], counts["early"]))
        return 1
    print("%s %s: %d late delay tables at %.3f and %d early ones at %.3f of the model" % (
        "FAIL" if problems else "PASS", args.view, counts["late"], factors["late"], counts["early"], factors["early"]))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
