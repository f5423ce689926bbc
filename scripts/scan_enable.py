#!/usr/bin/env python3
"""Proves that with scan_en at 1 every flop of a netlist loads its scan input, whatever its data input does.

Two facts make the proof, and the check fails unless it finds both for every flop whose clock pin is not on a
tie net:

1. The flop's SE pin is driven from the scan_en port through single-input cells only, each of which passes its
   input on or inverts it by its Liberty function, with an even number of inversions. SE is then 1 whenever
   scan_en is, whatever every other input and register of the design holds.
2. The flop's Liberty next_state, with SE at 1, does not depend on D and follows SI (or its inverse, for a flop
   whose state variable is inverted).

The shift-mode constraints rest on this when they stop timing the flops' D pins.
"""
import argparse
import gzip
import itertools
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCAN_ENABLE_PORT = "scan_en"


class Refused(Exception):
    pass


# LIBERTY
def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths):
    """For each cell: pin directions, output functions, the ff group's next_state and whether it is a clock gate."""
    cells = {}
    for path in paths:
        stack = []            # (kind, name) of each open group: library, cell, pin and so on
        cell = None
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["gate"] = True
                    elif len(stack) == 3 and kind in ("pin", "bus") and key == "direction":
                        cell["pins"][name] = value
                    elif len(stack) == 3 and kind == "pin" and key == "function":
                        cell["functions"][name] = value
                    elif len(stack) == 3 and kind == "ff" and key == "next_state":
                        cell["next_state"] = value
                opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
                for index in range(text.count("{")):
                    kind, name = (opened.group(1), opened.group(2).strip()) if opened and index == 0 else ("?", "")
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "functions": {}, "next_state": None, "ff": None, "gate": False,
                                "latch": False}
                        cells[name] = cell
                    elif cell is not None and len(stack) == 3 and kind in ("ff", "latch"):
                        cell[kind] = name or True
                for _ in range(text.count("}")):
                    if not stack:
                        raise Refused("%s: unbalanced braces" % path)
                    stack.pop()
                    if len(stack) < 2:
                        cell = None
        if stack:
            raise Refused("%s: %d groups left open" % (path, len(stack)))
    return cells


def parse_function(expression):
    """The tree of a Liberty Boolean expression: ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b), a pin
    name, or 0 and 1."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()]|[01]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise Refused("can't read the expression '%s'" % expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            tree = ("not", primary())
        elif token == "(":
            tree = either()
            if take() != ")":
                raise Refused("unbalanced '%s'" % expression)
        elif token in ("0", "1"):
            tree = int(token)
        else:
            tree = token
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = primary()
        while peek() == "^":
            take()
            tree = ("xor", tree, primary())
        return tree

    def both():
        tree = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def either():
        tree = both()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, both())
        return tree

    tree = either()
    if position != len(tokens):
        raise Refused("trailing tokens in '%s'" % expression)
    return tree


def evaluate(expression, values):
    """Value of a Liberty Boolean expression for known pins."""
    def value_of(tree):
        if tree in (0, 1):
            return bool(tree)
        if isinstance(tree, str):
            if tree not in values:
                raise Refused("the expression '%s' names %s, which has no value here" % (expression, tree))
            return values[tree]
        if tree[0] == "not":
            return not value_of(tree[1])
        left, right = value_of(tree[1]), value_of(tree[2])
        return {"and": left and right, "or": left or right, "xor": left != right}[tree[0]]

    return value_of(parse_function(expression))


def loads_scan_input(cell_name, cell):
    """Refuses a flop whose next state with SE at 1 is not SI, or not SI inverted, for every D."""
    state = cell["next_state"]
    if state is None:
        raise Refused("%s has no next_state" % cell_name)
    for pin in ("D", "SE", "SI"):
        if cell["pins"].get(pin) != "input":
            raise Refused("%s has no input pin %s" % (cell_name, pin))
    followed = set()
    for data, scan in itertools.product((False, True), repeat=2):
        value = evaluate(state, {"D": data, "SE": True, "SI": scan})
        followed.add("SI" if value == scan else "!SI")
    if len(followed) != 1:
        raise Refused("%s with SE at 1 has next_state '%s', which depends on D" % (cell_name, state))
    return followed.pop()


def single_input_polarity(cell_name, cell, output):
    """0 for a cell whose output passes its one input on, 1 for one that inverts it; refused otherwise."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    function = cell["functions"].get(output)
    if len(inputs) != 1 or function is None:
        raise Refused("%s is not a single-input cell with a function" % cell_name)
    low, high = (evaluate(function, {inputs[0]: value}) for value in (False, True))
    if (low, high) == (False, True):
        return inputs[0], 0
    if (low, high) == (True, False):
        return inputs[0], 1
    raise Refused("%s output %s is constant" % (cell_name, output))


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def concatenation(pieces):
    """The nets of a concatenation's inside, split at its commas; None if one of them is not a plain net."""
    nets = []
    current = []
    for piece in pieces + [","]:
        if piece != ",":
            current.append(piece)
            continue
        if len(current) == 1 or (len(current) == 4 and current[1] == "["):
            nets.append("".join(current).strip())
        else:
            return None
        current = []
    return nets


def read_netlist(text, buses=False):
    """Instances with their pin connections, input ports, and simple assigns, of one flat module. With buses, a
    pin joined to a concatenation of plain nets gets their list, most significant bit first."""
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    position = 0
    instances = []
    inputs = set()
    assigns = {}

    def net_at(start):
        """A net reference (name, name[bit], constant) from `start`; returns the text and the next position."""
        name = tokens[start]
        end = start + 1
        if end < len(tokens) and tokens[end] == "[" and not name.startswith("\\"):
            close = tokens.index("]", end)
            name += "".join(tokens[end:close + 1])
            end = close + 1
        return name.strip(), end

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "wire", "output", "inout", "input"):
            end = tokens.index(";", position)
            if token == "input":
                names = [item for item in tokens[position + 1:end] if item not in (",",)]
                if "[" in names:
                    close = names.index("]")
                    high, low = int(names[1]), int(names[3])
                    for name in names[close + 1:]:
                        inputs.update("%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1))
                else:
                    inputs.update(name.strip() for name in names)
            position = end + 1
        elif token in ("endmodule",):
            position += 1
        elif token == "assign":
            target, after = net_at(position + 1)
            if tokens[after] != "=":
                raise Refused("can't read the assign at token %d" % position)
            source, after = net_at(after + 1)
            if tokens[after] != ";":
                raise Refused("assign to %s is not a plain copy" % target)
            assigns[target] = source
            position = after + 1
        else:
            master, name = token, tokens[position + 1].strip()
            if tokens[position + 2] != "(":
                raise Refused("can't read the statement at '%s %s'" % (master, name))
            pins = {}
            position += 3
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise Refused("can't read the pins of %s" % name)
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                end = start
                while depth > 0 or tokens[end] != ")":
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    end += 1
                pieces = tokens[start:end]
                if len(pieces) == 1 or (len(pieces) == 4 and pieces[1] == "["):
                    pins[pin] = "".join(pieces).strip()
                elif buses and pieces and pieces[0] == "{" and pieces[-1] == "}":
                    pins[pin] = concatenation(pieces[1:-1])
                elif pieces:
                    pins[pin] = None          # a concatenation or expression: never followed
                position = end + 1
            if tokens[position + 1] != ";":
                raise Refused("no ';' after instance %s" % name)
            position += 2
            instances.append((master, name, pins))
    return instances, inputs, assigns


def check(netlist_text, cells):
    """Lines of findings; raises Refused on the first flop that the proof does not reach."""
    instances, inputs, assigns = read_netlist(netlist_text)
    if SCAN_ENABLE_PORT not in inputs:
        raise Refused("the netlist has no input port %s" % SCAN_ENABLE_PORT)
    drivers = {}
    for master, name, pins in instances:
        cell = cells.get(master)
        for pin, net in pins.items():
            if net is None or cell is None or cell["pins"].get(pin) == "output":
                if net is not None:
                    drivers.setdefault(net, []).append((master, name, pin))
    flops = [(master, name, pins) for master, name, pins in instances
             if master in cells and cells[master].get("ff")]
    unknown = sorted({master for master, _, _ in instances if master not in cells})
    latches = sorted({name for master, name, _ in instances
                      if master in cells and cells[master]["latch"] and not cells[master]["gate"]})
    if latches:
        raise Refused("latch %s is no flop and has no scan enable" % latches[0])
    if not flops:
        raise Refused("the netlist has no flops")
    tied = tie_nets(instances, inputs, assigns, cells)
    left_out = [name for _, name, pins in flops if tied(pins.get("CLK"))]
    flops = [flop for flop in flops if flop[1] not in left_out]
    if not flops:
        raise Refused("the netlist has no flop with its clock pin on a clock net")

    followed = {master: loads_scan_input(master, cells[master]) for master in {master for master, _, _ in flops}}
    # Polarity of each net against scan_en, found once per net.
    polarity = {}

    def trace(net, seen):
        if net in polarity:
            return polarity[net]
        if net in seen:
            raise Refused("the scan enable net %s lies on a loop" % net)
        seen.add(net)
        if net == SCAN_ENABLE_PORT:
            result = (0, 0)
        elif net in assigns:
            result = trace(assigns[net], seen)
        elif net in inputs:
            raise Refused("net %s comes from input port %s, not %s" % (net, net, SCAN_ENABLE_PORT))
        else:
            found = drivers.get(net, [])
            if len(found) != 1:
                raise Refused("net %s has %d drivers" % (net, len(found)))
            master, name, pin = found[0]
            if master not in cells:
                raise Refused("net %s is driven by %s of %s, which has no Liberty view" % (net, name, master))
            source, inverts = single_input_polarity(master, cells[master], pin)
            source_net = dict_pin(instances_by_name[name], source, name)
            upstream_inversions, depth = trace(source_net, seen)
            result = (upstream_inversions + inverts, depth + 1)
        polarity[net] = result
        return result

    instances_by_name = {name: pins for _, name, pins in instances}
    deepest = 0
    for master, name, pins in flops:
        net = dict_pin(pins, "SE", name)
        if tied(net):
            raise Refused("flop %s is clocked but its SE is on tie net %s, so it never loads its scan input"
                          % (name, net))
        try:
            inversions, depth = trace(net, set())
        except Refused as refusal:
            raise Refused("flop %s: %s" % (name, refusal))
        if inversions % 2:
            raise Refused("flop %s: SE is scan_en inverted (%d inversions)" % (name, inversions))
        deepest = max(deepest, depth)
    lines = ["%d flops left out: clock pin on a tie net" % len(left_out)]
    lines += ["%s with SE at 1: next state is %s whatever D holds" % (master, state)
              for master, state in sorted(followed.items())]
    lines.append("%d flops: SE comes from %s through at most %d single-input cells, none inverting in sum"
                 % (len(flops), SCAN_ENABLE_PORT, deepest))
    if unknown:
        lines.append("instances with no Liberty view (never followed): %s" % ", ".join(unknown))
    return len(flops), lines


def dict_pin(pins, pin, name):
    net = pins.get(pin)
    if not net:
        raise Refused("%s has no net on pin %s" % (name, pin))
    return net


# TIE NETS
CONSTANT = re.compile(r"\d+'[bB][01]")


def tie_cell(cell):
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    return bool(outputs) and all(pin in cell["functions"] and parse_function(cell["functions"][pin]) in (0, 1)
                                 for pin in outputs)


def tie_nets(instances, inputs, assigns, cells):
    """A test for a net that is a constant or whose only driver is a cell with constant outputs. A pin of a cell
    without a view counts as a driver."""
    drivers = {}
    for master, name, pins in instances:
        cell = cells.get(master)
        for pin, nets in pins.items():
            for net in nets if isinstance(nets, list) else [nets]:
                if net is not None and (cell is None or cell["pins"].get(pin) != "input"):
                    drivers.setdefault(net, []).append(master)

    def tied(net):
        seen = set()
        while net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        if net is None:
            return False
        found = drivers.get(net, [])
        return bool(CONSTANT.fullmatch(net)) or (net not in inputs and len(found) == 1 and found[0] in cells
                                                 and tie_cell(cells[found[0]]))
    return tied


def clock_spare_flop(text, cells):
    """Joins the clock pin of the first flop whose clock is on a tie net to the clock net of the nearest clocked
    flop, leaving its other pins as they are."""
    instances, inputs, assigns = read_netlist(text)
    tied = tie_nets(instances, inputs, assigns, cells)
    flops = [(name, pins) for master, name, pins in instances if master in cells and cells[master].get("ff")]
    spares = [index for index, (name, pins) in enumerate(flops) if tied(pins.get("CLK"))]
    clocked = [index for index, (name, pins) in enumerate(flops) if pins.get("CLK") and not tied(pins["CLK"])]
    if not spares:
        raise Refused("no flop has its clock pin on a tie net")
    if not clocked:
        raise Refused("no flop has its clock pin on a clock net")
    spare = flops[spares[0]][0]
    clock = flops[min(clocked, key=lambda index: abs(index - spares[0]))][1]["CLK"]
    found = re.search(r"^\s*\w+\s+" + re.escape(spare) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not found:
        raise Refused("flop %s is not found in the netlist text" % spare)
    pins = re.sub(r"\.CLK\([^()]*\)", lambda match: ".CLK(%s%s)" % (clock, " " if clock.startswith("\\") else ""),
                  found.group(1))
    return text[:found.start(1)] + pins + text[found.end(1):], spare, clock


# BAD CASES
def clocked_flops(text, cells):
    """The scan flops of the netlist text whose clock pin is not on a tie net, as matches of their statements."""
    instances, inputs, assigns = read_netlist(text)
    tied = tie_nets(instances, inputs, assigns, cells)
    spares = {name for master, name, pins in instances if master.startswith("SDFH") and tied(pins.get("CLK"))}
    found = [match for match in re.finditer(r"^\s*SDFH\w+\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.M | re.S)
             if match.group(1).strip() not in spares]
    if not found:
        raise SystemExit("no clocked scan flop in the netlist")
    return found


def change_netlist(text, case, cells):
    """Applies one bad case's change to the netlist text."""
    change = case["change"]
    if change == "spare_clocked":
        return clock_spare_flop(text, cells)[0]
    if change in ("se_from_data", "se_tied_low"):
        found = clocked_flops(text, cells)[case.get("skip", 0)]
        pins = found.group(2)
        if change == "se_from_data":
            data = re.search(r"\.D\(([^()]*)\)", pins).group(1)
            new = re.sub(r"\.SE\([^()]*\)", ".SE(%s)" % data, pins)
        else:
            new = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", pins)
        return text[:found.start(2)] + new + text[found.end(2):]
    if change == "se_buffer_inverted":
        # The buffer that drives the first clocked flop's SE becomes an INVx4 of the same threshold voltage.
        found = clocked_flops(text, cells)[0]
        net = re.search(r"\.SE\(([^()]*)\)", found.group(2)).group(1).strip()
        statement = re.search(r"^(\s*)BUF\w+?_ASAP7_75t_(\w+)(\s+[^;]*?\.Y\(" + re.escape(net) + r"\)\);)", text, re.M)
        if statement:
            inverter = "%sINVx4_ASAP7_75t_%s%s" % statement.groups()
            return text[:statement.start()] + inverter + text[statement.end():]
        raise SystemExit("bad case %s: no buffer drives %s" % (case["name"], net))
    return text


def change_cells(cells, case):
    if case["change"] == "next_state_swapped":
        for name, cell in cells.items():
            if name.startswith("SDFH"):
                cell["next_state"] = "(!SI * !SE) + (!SI * !D) + (SE * !D)"
    return cells


def run(netlist_text, cells):
    try:
        count, lines = check(netlist_text, cells)
        return True, lines
    except Refused as refusal:
        return False, [str(refusal)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--bad", help="cases that must be refused")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    if not netlist.exists():
        print("scan enable: FAIL: %s is missing" % netlist)
        return 1
    missing = [path for path in arguments.liberty if not Path(path).exists()]
    if missing:
        print("scan enable: FAIL: Liberty %s is missing" % missing[0])
        return 1
    text = netlist.read_text()
    cells = read_liberty(arguments.liberty)
    passed, lines = run(text, cells)
    for line in lines:
        print("scan enable: %s" % line)
    print("SCAN ENABLE %s: %s" % ("PASS" if passed else "FAIL", netlist))

    if arguments.bad:
        with open(arguments.bad, "rb") as handle:
            cases = tomllib.load(handle)["case"]
        for case in cases:
            case_cells = change_cells(read_liberty(arguments.liberty), case)
            try:
                changed = change_netlist(text, case, case_cells)
            except Refused as refusal:
                print("bad case %s: FAIL: can't be applied, %s" % (case["name"], refusal))
                passed = False
                continue
            refused, case_lines = run(changed, case_cells)
            refused = not refused
            if refused:
                print("bad case %s: refused (%s)" % (case["name"], case_lines[0]))
            else:
                print("bad case %s: NOT refused" % case["name"])
                passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
