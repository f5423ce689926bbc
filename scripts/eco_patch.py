#!/usr/bin/env python3
"""Finds the netlist patch that takes a routed design to a resynthesized one, register by register.

Both netlists are simulated with the same random values on every input port, register state and macro output,
with the scan enable and test mode held at 0. A register, clock-gate enable, macro input or output port whose
next value differs between them is a changed point, and one that only the new netlist has is a new point. For
each, the cone of the new netlist is copied back from the point until it meets a net whose values some net of
the routed design already carries, and the routed design's cells that then drive nothing are removed.

Random values can miss a difference that only a rare input shows, so the patched database is proved equal to
the new netlist afterwards, and a net is never matched to a constant.
"""
import argparse
import json
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_enable import Refused, parse_function, read_liberty, read_netlist  # noqa: E402

sys.setrecursionlimit(100000)
HELD_LOW = ("scan_en", "test_mode")
RARE = 1024               # a net that random values set, or clear, fewer times than this is rare
SKIPPED_OUTPUTS = re.compile(r"^scan_out\b")
PREFIX = "eco1_"


# LIBERTY FUNCTIONS
def python_text(tree):
    if tree == 0:
        return "0"
    if tree == 1:
        return "M"
    if isinstance(tree, str):
        return "v[%r]" % tree
    if tree[0] == "not":
        return "(~%s & M)" % python_text(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[tree[0]]
    return "(%s %s %s)" % (python_text(tree[1]), operator, python_text(tree[2]))


def smt_text(tree, pins):
    if tree == 0:
        return "false"
    if tree == 1:
        return "true"
    if isinstance(tree, str):
        return pins[tree]
    return "(%s %s)" % (tree[0], " ".join(smt_text(branch, pins) for branch in tree[1:]))


def compile_function(expression):
    """A Python function of a dict of pin words, bitwise on ints, for a Liberty Boolean expression."""
    return eval("lambda v, M: " + python_text(parse_function(expression)))


# NETLISTS
def direction(cell, pin):
    """A pin's direction, a bit of a bus pin taking that of its bus."""
    return cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])


def clean(name):
    """The database's name for a netlist name: an escaped identifier keeps its brackets escaped."""
    if name is None:
        return None
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        instances, inputs, assigns = read_netlist(text, buses=True)
        self.inputs = {clean(name) for name in inputs}
        self.outputs = set()
        for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
            names = [clean(name) for name in match.group(4).split(",")]
            for name in names:
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    self.outputs.update("%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1))
                else:
                    self.outputs.add(name)
        self.assigns = {clean(target): clean(source) for target, source in assigns.items()}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in instances:
            name = clean(name)
            if master not in cells:
                raise Refused("%s: cell %s of %s has no Liberty" % (path, master, name))
            cell = cells[master]
            connections = {}
            for pin, net in pins.items():
                if isinstance(net, list):
                    # A bus pin of a macro, joined to a concatenation: one connection a bit.
                    width = len(net)
                    for position, bit in enumerate(net):
                        connections["%s[%d]" % (pin, width - 1 - position)] = clean(bit)
                elif net is not None:
                    connections[pin] = clean(net)
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                way = direction(cell, pin)
                if way is None:
                    raise Refused("%s: %s has no pin %s" % (path, master, pin))
                if way == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.assigns.items():
            self.loads[source].append(("assign", target))

    def kind(self, name, cells):
        master = self.instances[name][0]
        cell = cells[master]
        if cell["gate"]:
            return "gate"
        if cell["ff"]:
            return "flop"
        if cell["latch"]:
            return "latch"
        if not cell["functions"]:
            return "macro"
        return "logic"


# SIMULATION
class Simulation:
    """Pattern words of every net, from named random sources."""

    def __init__(self, netlist, cells, width, seed):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.functions = {}
        self.clock_nets = set()
        self.run()

    def source(self, key):
        return random.Random("%d:%s" % (self.seed, key)).getrandbits(self.width)

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master]["functions"][pin])
        return self.functions[key]

    def run(self):
        netlist, cells = self.netlist, self.cells
        values = self.values
        for port in netlist.inputs:
            values[port] = 0 if port in HELD_LOW else self.source("port:" + port)
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for name, (master, connections) in netlist.instances.items():
            kind = netlist.kind(name, cells)
            outputs = [pin for pin in connections if direction(cells[master], pin) == "output"]
            if kind == "flop":
                state = self.source("state:" + name)
                for pin in outputs:
                    function = cells[master]["functions"].get(pin, "")
                    inverted = "N" in pin or "!" in function
                    values[connections[pin]] = (~state & self.mask) if inverted else state
            elif kind in ("macro", "latch"):
                for pin in outputs:
                    values[connections[pin]] = self.source("macro:%s/%s" % (name, pin))
            elif kind == "gate":
                for pin in outputs:
                    values[connections[pin]] = self.source("clock:" + name)
                    self.clock_nets.add(connections[pin])
            else:
                inputs = [connections[pin] for pin in connections if direction(cells[master], pin) != "output"]
                pending[name] = len(inputs)
                for net in inputs:
                    waiting[net].append(name)
                if not inputs:
                    ready.append(name)
        known = list(values)
        for net in known:
            for name in waiting.pop(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
        undriven = [net for net in list(waiting) if net not in netlist.driver and net not in values]
        if undriven:
            raise Refused("%d nets have loads and no driver that the netlist shows, such as %s"
                          % (len(undriven), sorted(undriven)[0]))
        while ready:
            name = ready.pop()
            master, connections = netlist.instances[name]
            inputs = {pin: values[net] for pin, net in connections.items()
                      if direction(cells[master], pin) != "output"}
            for pin, net in connections.items():
                if direction(cells[master], pin) != "output":
                    continue
                values[net] = self.compiled(master, pin)(inputs, self.mask)
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise Refused("%d cells were never evaluated (a loop or an unread net), first %s" % (len(stuck), stuck[0]))
        for target, source in netlist.assigns.items():
            values[target] = values[source]

    def value(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        return self.values[net]


# PROOF OF THE POINTS THAT RANDOM VALUES FIND EQUAL
class Cones:
    """Boolean definitions of a netlist's nets for the solver, and whether a cone holds a rarely set net."""

    def __init__(self, netlist, cells, values, tag):
        self.netlist, self.cells, self.values, self.tag = netlist, cells, values, tag
        self.symbols = {}
        self.lines = []
        self.rare = {}
        self.trees = {}

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.cells[master]["functions"][pin])
        return self.trees[key]

    def symbol(self, net, sources):
        if net in self.symbols:
            return self.symbols[net]
        netlist = self.netlist
        if net in ("1'b0", "1'h0") or net in HELD_LOW:
            text = "false"
        elif net in ("1'b1", "1'h1"):
            text = "true"
        elif net in netlist.assigns:
            text = self.symbol(netlist.assigns[net], sources)
        elif net in netlist.inputs:
            text = "|p:%s|" % net
            sources.add(text)
        elif net not in netlist.driver:
            text = "false"
        else:
            name, pin = netlist.driver[net]
            master, connections = netlist.instances[name]
            kind = netlist.kind(name, self.cells)
            if kind == "flop":
                state = "|s:%s|" % name
                sources.add(state)
                inverted = "N" in pin or "!" in self.cells[master]["functions"].get(pin, "")
                text = "(not %s)" % state if inverted else state
            elif kind in ("macro", "latch", "gate"):
                text = "|m:%s/%s|" % (name, pin)
                sources.add(text)
            else:
                pins = {other: self.symbol(other_net, sources) for other, other_net in connections.items()
                        if direction(self.cells[master], other) != "output"}
                text = "|%s:%s|" % (self.tag, net)
                self.lines.append("(define-fun %s () Bool %s)" % (text, smt_text(self.tree(master, pin), pins)))
        self.symbols[net] = text
        return text

    def holds_rare(self, net):
        """True if the cone of the net holds a net of logic that random values seldom set or seldom clear."""
        stack = [net]
        order = []
        while stack:
            current = stack.pop()
            if current in self.rare or current is None:
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or self.netlist.kind(driver[0], self.cells) != "logic":
                self.rare[current] = False
                continue
            master, connections = self.netlist.instances[driver[0]]
            inputs = [n for p, n in connections.items() if direction(self.cells[master], p) != "output"]
            waiting = [n for n in inputs if n not in self.rare]
            if waiting:
                stack.append(current)
                stack.extend(waiting)
                if current in order:
                    raise Refused("loop through net %s" % current)
                order.append(current)
                continue
            ones = self.values.value(current).bit_count()
            seldom = min(ones, self.values.width - ones) < RARE and bool(inputs)
            self.rare[current] = seldom or any(self.rare[n] for n in inputs)
        return self.rare[net]


def prove_equal(pairs, old_cones, new_cones, solver, timeout_ms):
    """Asks the solver whether each (point, old net, new net) can differ; returns the points that can, or that
    the solver did not decide."""
    if not pairs:
        return [], []
    for cones in (old_cones, new_cones):
        cones.symbols.clear()
        cones.lines.clear()
    sources = set()
    checks = []
    for point, old_net, new_net in pairs:
        checks.append((point, old_cones.symbol(old_net, sources), new_cones.symbol(new_net, sources)))
    lines = ["(set-option :timeout %d)" % timeout_ms, "(set-logic QF_UF)"]
    lines += ["(declare-const %s Bool)" % source for source in sorted(sources)]
    lines += old_cones.lines + new_cones.lines
    for point, old_symbol, new_symbol in checks:
        lines += ["(push 1)", "(assert (xor %s %s))" % (old_symbol, new_symbol), "(check-sat)", "(pop 1)"]
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(checks) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise Refused("the solver gave %d answers for %d checks: %s %s"
                      % (len(answers), len(checks), result.stdout[:200], result.stderr[:200]))
    differ = [point for (point, _, _), answer in zip(checks, answers) if answer == "sat"]
    undecided = [point for (point, _, _), answer in zip(checks, answers) if answer == "unknown"]
    return differ, undecided


# POINTS
def points(netlist, cells):
    """Each compared point: a register's D, a clock gate's enable, a macro input, an output port."""
    found = {}
    for name, (master, connections) in netlist.instances.items():
        kind = netlist.kind(name, cells)
        if kind == "flop":
            found["register " + name] = connections["D"]
        elif kind == "gate":
            found["gate " + name] = connections.get("ENA")
        elif kind == "macro":
            for pin, net in connections.items():
                if direction(cells[master], pin) == "input":
                    found["macro %s/%s" % (name, pin)] = net
    for port in netlist.outputs:
        if not SKIPPED_OUTPUTS.match(port):
            found["port " + port] = port
    return found


def compare(old, new, cells, old_values, new_values, old_points, new_points, solver, timeout_ms):
    """Changed and new points, the cones that the solver read, and its figures: points that agree on random
    values, those of them with rare nets, and how many of those the solver found changed or left undecided."""
    missing = sorted(set(old_points) - set(new_points))
    if missing:
        raise Refused("%d points of the routed design are gone from the new netlist, first %s"
                      % (len(missing), missing[0]))
    changed = sorted(point for point in old_points if old_points[point] is not None
                     and old_values.value(old_points[point]) != new_values.value(new_points[point]))
    added = sorted(set(new_points) - set(old_points))

    # Points that agree on random values but whose cones hold a net that those values seldom set are
    # proved by the solver; one that it can't decide is patched as changed.
    old_cones = Cones(old, cells, old_values, "o")
    new_cones = Cones(new, cells, new_values, "n")
    suspects = [(point, old_points[point], new_points[point]) for point in sorted(old_points)
                if point not in changed and old_points[point] is not None
                and (old_cones.holds_rare(old_points[point]) or new_cones.holds_rare(new_points[point]))]
    differ, undecided = prove_equal(suspects, old_cones, new_cones, solver, timeout_ms)
    figures = (len(old_points) - len(changed), len(suspects), len(differ), len(undecided))
    return sorted(set(changed) | set(differ) | set(undecided)), added, (old_cones, new_cones), figures


# PATCH
class Patch:
    def __init__(self, old, new, old_values, new_values, cells, scan_map, cones, solver):
        self.old, self.new = old, new
        self.cones = cones
        self.solver = solver
        self.proofs = 0
        self.old_values, self.new_values = old_values, new_values
        self.cells = cells
        self.scan_map = scan_map
        self.copied = {}          # new net -> net of the patched design
        self.created = []         # (instance, master, {pin: net}, role)
        self.reconnected = []     # (instance, pin, net)
        self.nets = []
        self.reused = {}
        mask = old_values.mask
        self.index = {}
        held = self.held_nets()
        for net, value in old_values.values.items():
            if net in old_values.clock_nets or net in held or value in (0, mask):
                continue
            self.index.setdefault(value, []).append(net)

    def held_nets(self):
        """Nets of the clock trees and of the held scan enable, which no copied cell may read."""
        held = set()
        for name, (master, connections) in self.old.instances.items():
            for pin, net in connections.items():
                if pin in ("CLK", "SE") and direction(self.cells[master], pin) == "input":
                    held.add(net)
        frontier = list(held)
        while frontier:
            net = frontier.pop()
            driver = self.old.driver.get(net)
            if driver is None:
                continue
            master, connections = self.old.instances[driver[0]]
            cell = self.cells[master]
            if cell["ff"] or cell["gate"] or not cell["functions"]:
                continue
            inputs = [connections[pin] for pin in connections if cell["pins"].get(pin) == "input"]
            if len(inputs) == 1 and inputs[0] not in held:
                held.add(inputs[0])
                frontier.append(inputs[0])
        return held

    def best_match(self, value):
        """The old net that carries these values, preferring a logic driver to a buffer or a delay cell."""
        candidates = self.index.get(value)
        if not candidates:
            return None

        # An input port's own net comes last: its port buffer carries the same values, and the ports meet
        # logic only through their buffers.
        def rank(net):
            driver = self.old.driver.get(net)
            master = self.old.instances[driver[0]][0] if driver else ""
            return (net in self.old.inputs, master.startswith("HB"), master.startswith("BUF"),
                    len(self.old.loads.get(net, [])), net)

        return min(candidates, key=rank)

    def new_name(self, name):
        return PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", name)

    def net_for(self, net):
        """The patched design's net that carries the new netlist's net, copying cells where none does."""
        if net in self.copied:
            return self.copied[net]
        value = self.new_values.value(net)
        if net in ("1'b0", "1'b1"):
            raise Refused("a constant reaches a changed point: %s" % net)
        match = self.best_match(value)
        if match is not None and (self.cones[0].holds_rare(match) or self.cones[1].holds_rare(net)):
            # Random values seldom reach into this cone, so the match stands only if the solver proves it.
            self.proofs += 1
            differ, undecided = prove_equal([(net, match, net)], *self.cones, *self.solver)
            if differ or undecided:
                match = None
        if match is not None:
            self.copied[net] = match
            self.reused[match] = self.reused.get(match, 0) + 1
            return match
        driver = self.new.driver.get(net)
        if driver is None:
            if net in self.new.inputs:
                self.copied[net] = net
                return net
            raise Refused("net %s of the new netlist has no driver" % net)
        name, pin = driver
        master, connections = self.new.instances[name]
        kind = self.new.kind(name, self.cells)
        if kind != "logic":
            raise Refused("%s %s of the new netlist drives %s but has no counterpart" % (kind, name, net))
        patched = self.new_name(net)
        self.copied[net] = patched
        self.nets.append(patched)
        pins = {}
        for other_pin, other_net in connections.items():
            if direction(self.cells[master], other_pin) == "output":
                pins[other_pin] = patched if other_pin == pin else None
            else:
                pins[other_pin] = self.net_for(other_net)
        self.created.append((self.new_name(name), master, {p: n for p, n in pins.items() if n}, "logic"))
        return patched

    def add_register(self, name):
        """A register of the new netlist only: its scan twin, with its clock and scan pins left to the layout."""
        master, connections = self.new.instances[name]
        flop, vt = re.match(r"(DFFHQNx\d)_ASAP7_75t_(\w+)$", master).groups()
        scan_master = "%s_ASAP7_75t_%s" % (self.scan_map[flop], vt)
        output = connections["QN"]
        self.copied[output] = self.new_name(output)
        self.nets.append(self.copied[output])
        return scan_master, output

    def add_gate(self, name):
        master, connections = self.new.instances[name]
        output = connections["GCLK"]
        self.copied[output] = self.new_name(output)
        self.nets.append(self.copied[output])
        return master, output


def sweep(old, cells, disconnected, kept):
    """Cells of the routed design that drive nothing once the patch is in, found from the cut nets backwards."""
    loads = {net: len(entries) for net, entries in old.loads.items()}
    for net in disconnected:
        loads[net] -= 1
    removed = []
    frontier = list(disconnected)
    while frontier:
        net = frontier.pop()
        if loads.get(net, 0) > 0 or net in old.outputs or net in kept:
            continue
        driver = old.driver.get(net)
        if driver is None:
            continue
        name = driver[0]
        master, connections = old.instances[name]
        if old.kind(name, cells) != "logic" or name in removed:
            continue
        outputs = [n for p, n in connections.items() if direction(cells[master], p) == "output"]
        if any(loads.get(n, 0) > 0 or n in old.outputs or n in kept for n in outputs):
            continue
        removed.append(name)
        for pin, input_net in connections.items():
            if direction(cells[master], pin) != "output":
                loads[input_net] -= 1
                frontier.append(input_net)
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-map", required=True, help="plain flop to scan flop, as pairs: DFFHQNx1 SDFHx1 ...")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3", help="an SMT-LIB solver that reads the script on its input")
    parser.add_argument("--timeout-ms", type=int, default=20000)
    parser.add_argument("--output", required=True, help="the patch, as JSON")
    parser.add_argument("--frozen", help="where to list what the frozen check will report")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        old = Netlist(args.old, cells)
        new = Netlist(args.new, cells)
        old_values = Simulation(old, cells, args.patterns, args.seed)
        new_values = Simulation(new, cells, args.patterns, args.seed)
        words = args.scan_map.split()

        old_points = points(old, cells)
        new_points = points(new, cells)
        changed, added, (old_cones, new_cones), figures = compare(old, new, cells, old_values, new_values,
                                                                  old_points, new_points, args.solver, args.timeout_ms)
        print("ECO PATCH: %d points agree on random values; %d of them hold rare nets, and the solver found %d "
              "of those changed and left %d undecided" % figures)
        patch = Patch(old, new, old_values, new_values, cells, dict(zip(words[::2], words[1::2])),
                      (old_cones, new_cones), (args.solver, args.timeout_ms))

        registers = []
        gates = []
        for point in added:
            kind, name = point.split(" ", 1)
            if kind == "register":
                master, output = patch.add_register(name)
                registers.append((name, master, new.instances[name][1]))
            elif kind == "gate":
                master, output = patch.add_gate(name)
                gates.append((name, master, new.instances[name][1]))
            else:
                raise Refused("new point %s has no counterpart to patch" % point)

        disconnected = []
        for point in changed:
            kind, name = point.split(" ", 1)
            if kind == "register":
                net = patch.net_for(new.instances[name][1]["D"])
                patch.reconnected.append((name, "D", net))
                disconnected.append(old.instances[name][1]["D"])
            elif kind == "gate":
                net = patch.net_for(new.instances[name][1]["ENA"])
                patch.reconnected.append((name, "ENA", net))
                disconnected.append(old.instances[name][1]["ENA"])
            elif kind == "macro":
                instance, pin = name.split("/")
                net = patch.net_for(new.instances[instance][1][pin])
                patch.reconnected.append((instance, pin, net))
                disconnected.append(old.instances[instance][1][pin])
            else:
                raise Refused("changed point %s can't be patched by a reconnection" % point)

        for name, master, connections in registers:
            flop_pins = {"D": patch.net_for(connections["D"]), "QN": patch.copied[connections["QN"]]}
            clock = connections["CLK"]
            if clock in patch.copied:
                flop_pins["CLK"] = patch.copied[clock]
            patch.created.append((name, master, flop_pins, "register"))
        for name, master, connections in gates:
            gate_pins = {"ENA": patch.net_for(connections["ENA"]), "GCLK": patch.copied[connections["GCLK"]]}
            patch.created.append((name, master, gate_pins, "gate"))

        kept = set(patch.reused)
        removed = sweep(old, cells, disconnected, kept)
    except Refused as error:
        print("FAIL eco patch: %s" % error)
        sys.exit(1)

    clock_domains = {}
    for name, master, connections in registers:
        if "CLK" not in patch.created[[c[0] for c in patch.created].index(name)][2]:
            siblings = [load for load, pin in new.loads[connections["CLK"]]
                        if pin == "CLK" and load in old.instances and old.kind(load, cells) == "flop"]
            clock_domains[name] = siblings
    for name, master, connections in gates:
        siblings = [load for load, pin in new.loads[connections["CLK"]]
                    if pin == "CLK" and load in old.instances and old.kind(load, cells) == "flop"]
        clock_domains[name] = siblings
    missing_clock = [name for name, siblings in clock_domains.items() if not siblings]
    if missing_clock:
        print("FAIL eco patch: no registers of the routed design share the clock of %s" % missing_clock[0])
        sys.exit(1)

    result = {
        "changed_points": changed,
        "new_points": added,
        "created": [{"name": name, "master": master, "pins": pins, "role": role}
                    for name, master, pins, role in patch.created],
        "nets": patch.nets,
        "reconnected": [{"instance": name, "pin": pin, "net": net} for name, pin, net in patch.reconnected],
        "removed": removed,
        "clock_siblings": clock_domains,
    }
    Path(args.output).write_text(json.dumps(result, indent=1) + "\n")

    # The layout reads the same patch as lines of names split at spaces, since a database name can hold
    # backslashes that a Tcl list would take as escapes.
    lines = ["removed " + name for name in removed]
    lines += ["net " + name for name in patch.nets]
    for name, master, pins, role in patch.created:
        lines.append(" ".join(["cell", name, master] + [item for pin in sorted(pins) for item in (pin, pins[pin])]))
    lines += ["reconnect %s %s %s" % change for change in patch.reconnected]
    lines += [" ".join(["siblings", name] + siblings) for name, siblings in sorted(clock_domains.items())]
    Path(args.output).with_suffix(".txt").write_text("\n".join(lines) + "\n")

    # The names that the frozen check of the sign-off reports, as it prints them: the released cells that the
    # patch removes, and the clock gate, its branch buffer and the flops that join the clock tree.
    if args.frozen:
        printed = lambda name: name.replace("\\[", "[").replace("\\]", "]")
        tree = [name for name, _, _, role in patch.created if role in ("register", "gate")]
        tree += ["clkbuf_0_" + patch.copied[connections["GCLK"]] for _, _, connections in gates]
        entries = ["removed"] + sorted(printed(name) for name in removed)
        entries += ["clock_tree"] + sorted(printed(name) for name in tree)
        Path(args.frozen).write_text("\n".join(entries) + "\n")
    roles = defaultdict(int)
    for _, _, _, role in patch.created:
        roles[role] += 1
    print("ECO PATCH: %d matches of rarely set nets went to the solver" % patch.proofs)
    print("ECO PATCH: %d changed and %d new points; %d cells added (%s), %d removed, %d pins reconnected, "
          "%d nets of the routed design reused"
          % (len(changed), len(added), len(patch.created), ", ".join("%d %s" % (n, r) for r, n in sorted(roles.items())),
             len(removed), len(patch.reconnected), len(patch.reused)))
    for point in changed:
        print("changed %s" % point)
    for point in added:
        print("new %s" % point)


if __name__ == "__main__":
    main()
