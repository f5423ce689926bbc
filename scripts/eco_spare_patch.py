#!/usr/bin/env python3
import argparse
import itertools
import json
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import (HELD_LOW, Cones, Netlist, Patch, Simulation, compare, compile_function,  # noqa: E402
                       direction, points, prove_equal)
from scan_enable import Refused, parse_function, read_liberty, single_input_polarity  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PREFIX = "eco2_"
SPARE_GATES = {
    "INV": "INVx1_ASAP7_75t_L",
    "BUF": "BUFx2_ASAP7_75t_L",
    "NAND2": "NAND2xp33_ASAP7_75t_L",
    "NOR2": "NOR2xp33_ASAP7_75t_L",
    "AND2": "AND2x2_ASAP7_75t_L",
    "OR2": "OR2x2_ASAP7_75t_L",
    "XOR2": "XOR2xp5_ASAP7_75t_L",
    "XNOR2": "XNOR2xp5_ASAP7_75t_L",
    "AOI21": "AOI21xp33_ASAP7_75t_L",
    "OAI21": "OAI21xp33_ASAP7_75t_L",
    "NAND4": "NAND4xp25_ASAP7_75t_L",
    "NOR4": "NOR4xp25_ASAP7_75t_L",
}
CONE_DEPTH = 32           # logic levels searched behind a changed point for the net to cut
NEW_CONE_DEPTH = 10       # and behind the new netlist's point for the function to feed it
REGION_LIMIT = 5000       # cells in front of a cut beyond which the cut is not tried
MAX_CUTS = 40


# PATTERNS
# Each eighth of the patterns draws every source with its own density of ones, so that a wide AND (a
# counter at all ones) is set in many patterns and just missed in many others.
DENSITIES = (("and", 1), ("and", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 6), ("or", 6))


class BiasedSimulation(Simulation):
    def source(self, key):
        draw = random.Random("%d:%s" % (self.seed, key))
        size = self.width // len(DENSITIES)
        word = 0
        for position, (join, count) in enumerate(DENSITIES):
            bits = draw.getrandbits(size)
            for _ in range(count - 1):
                bits = bits & draw.getrandbits(size) if join == "and" else bits | draw.getrandbits(size)
            word |= bits << (position * size)
        return word


# POINTS
def live_points(netlist, cells):
    """The compared points, without registers and clock gates whose outputs drive nothing (spare cells)."""
    found = points(netlist, cells)
    for point in list(found):
        kind, name = point.split(" ", 1)
        if kind not in ("register", "gate"):
            continue
        master, connections = netlist.instances[name]
        outputs = [net for pin, net in connections.items() if direction(cells[master], pin) == "output"]
        if not any(netlist.loads.get(net) or net in netlist.outputs for net in outputs):
            del found[point]
    return found


def point_pin(point):
    kind, name = point.split(" ", 1)
    if kind == "register":
        return name, "D"
    if kind == "gate":
        return name, "ENA"
    if kind == "macro":
        return tuple(name.split("/"))
    return None


def group_name(point):
    kind, name = point.split(" ", 1)
    if kind == "register":
        return re.sub(r"(\\\[\d+\\\])?(\$\w*)?$", "", name)
    return name


def cone(netlist, cells, nets, depth, levels=None):
    """Nets up to `depth` logic levels behind the given nets, with the level of each in `levels` if given."""
    found = set(nets)
    frontier = list(nets)
    if levels is not None:
        for net in nets:
            levels[net] = 0
    for level in range(1, depth + 1):
        following = []
        for net in frontier:
            driver = netlist.driver.get(net)
            if driver is None or netlist.kind(driver[0], cells) != "logic":
                continue
            master, connections = netlist.instances[driver[0]]
            for pin, other in connections.items():
                if direction(cells[master], pin) != "output" and other not in found:
                    found.add(other)
                    following.append(other)
                    if levels is not None:
                        levels[other] = level
        frontier = following
    return found


def forward(netlist, cells, pins):
    """Logic cells in front of the given input pins, in an order that evaluates drivers first, and their nets."""
    reached = set()
    stack = [name for name, _ in pins if netlist.kind(name, cells) == "logic"]
    nets = set()
    while stack:
        name = stack.pop()
        if name in reached:
            continue
        reached.add(name)
        if len(reached) > REGION_LIMIT:
            return None, None
        master, connections = netlist.instances[name]
        for pin, net in connections.items():
            if direction(cells[master], pin) == "output":
                nets.add(net)
                for load, _ in netlist.loads.get(net, []):
                    if load != "assign" and netlist.kind(load, cells) == "logic":
                        stack.append(load)
    waiting = {}
    following = defaultdict(list)
    for name in reached:
        master, connections = netlist.instances[name]
        drivers = {netlist.driver[net][0] for pin, net in connections.items()
                   if direction(cells[master], pin) != "output" and net in nets}
        waiting[name] = len(drivers)
        for driver in drivers:
            following[driver].append(name)
    ready = sorted(name for name, count in waiting.items() if count == 0)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for load in following[name]:
            waiting[load] -= 1
            if waiting[load] == 0:
                ready.append(load)
    if len(order) != len(reached):
        raise Refused("a loop of logic in front of %s" % pins[0][0])
    return order, nets


# GATES OF THE SPARE MIX
class Library:
    """The spare gates' Liberty pins and, for every function of up to four variables that one gate gives, the
    gate and its inputs as (variable, inverted)."""

    def __init__(self, cells):
        self.gates = {}
        self.matches = defaultdict(list)
        for function, name in SPARE_GATES.items():
            if name not in cells:
                raise Refused("the Liberty has no cell %s" % name)
            cell = cells[name]
            inputs = [pin for pin, way in cell["pins"].items() if way == "input"]
            outputs = [pin for pin, way in cell["pins"].items() if way == "output"]
            if len(outputs) != 1:
                raise Refused("%s has %d outputs" % (name, len(outputs)))
            self.gates[function] = (name, inputs, outputs[0])
            if function == "BUF":
                continue
            evaluate = compile_function(cell["functions"][outputs[0]])
            for count in range(1, 5):
                mask = (1 << (1 << count)) - 1
                variables = [sum(1 << row for row in range(1 << count) if row >> index & 1) for index in range(count)]
                for choice in itertools.product(range(2 * count), repeat=len(inputs)):
                    words = {pin: variables[item // 2] ^ (mask if item % 2 else 0) for pin, item in zip(inputs, choice)}
                    table = evaluate(words, mask)
                    self.matches[(count, table)].append((function, tuple((item // 2, item % 2) for item in choice)))


# AND-INVERTER GRAPH
class Graph:
    """Literals are 2 * node + inverted; node 0 is constant 0, and a leaf stands for a net of the routed design."""

    def __init__(self):
        self.nodes = [("zero",)]
        self.table = {}
        self.leaves = {}

    def leaf(self, net):
        if net not in self.leaves:
            self.leaves[net] = len(self.nodes)
            self.nodes.append(("leaf", net))
        return 2 * self.leaves[net]

    def conjoin(self, first, second):
        first, second = min(first, second), max(first, second)
        if first == 0 or first ^ 1 == second:
            return 0
        if first == 1 or first == second:
            return second
        key = (first, second)
        if key not in self.table:
            self.table[key] = len(self.nodes)
            self.nodes.append(("and", first, second))
        return 2 * self.table[key]

    def either(self, first, second):
        return self.conjoin(first ^ 1, second ^ 1) ^ 1

    def differ(self, first, second):
        return self.either(self.conjoin(first, second ^ 1), self.conjoin(first ^ 1, second))

    def function(self, tree, pins):
        if tree in (0, 1):
            return tree
        if isinstance(tree, str):
            return pins[tree]
        if tree[0] == "not":
            return self.function(tree[1], pins) ^ 1
        first, second = self.function(tree[1], pins), self.function(tree[2], pins)
        return {"and": self.conjoin, "or": self.either, "xor": self.differ}[tree[0]](first, second)


class Formula:
    """A graph flattened into AND nodes of many literals, for dropping literals that the care set allows."""

    def __init__(self, graph, root):
        self.graph = graph
        fanout = Counter()
        stack, seen = [root >> 1], set()
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if graph.nodes[node][0] == "and":
                for literal in graph.nodes[node][1:]:
                    fanout[literal >> 1] += 1
                    stack.append(literal >> 1)
        self.fanout = fanout
        self.terms = {}          # node -> list of literals of the flattened AND
        self.root = root
        self.flatten(root >> 1)

    def flatten(self, node):
        if node in self.terms or self.graph.nodes[node][0] != "and":
            return
        literals = []
        stack = list(self.graph.nodes[node][1:])
        while stack:
            literal = stack.pop()
            child = literal >> 1
            if not literal & 1 and self.graph.nodes[child][0] == "and" and self.fanout[child] == 1:
                stack.extend(self.graph.nodes[child][1:])
            else:
                literals.append(literal)
                self.flatten(child)
        self.terms[node] = sorted(literals)

    def value(self, leaf_value, mask):
        memo = {}

        def word(literal):
            node = literal >> 1
            if node not in memo:
                kind = self.graph.nodes[node]
                if kind[0] == "zero":
                    memo[node] = 0
                elif kind[0] == "leaf":
                    memo[node] = leaf_value(kind[1])
                else:
                    result = mask
                    for item in self.terms[node]:
                        result &= word(item)
                    memo[node] = result
            return memo[node] ^ (mask if literal & 1 else 0)

        return word(self.root)

    def size(self, node, seen):
        if node in seen or node not in self.terms:
            return 0
        seen.add(node)
        return 1 + sum(self.size(literal >> 1, seen) for literal in self.terms[node])

    def prune(self, consistent, leaf_value, mask, kept):
        """Drops every literal whose removal keeps the root consistent with the required values, the largest
        first. The cut net itself costs no gate and is kept, because the literals that it implies can only be
        dropped beside it."""
        order, seen = [], set()
        stack = [self.root >> 1]
        while stack:
            node = stack.pop(0)
            if node in seen or node not in self.terms:
                continue
            seen.add(node)
            order.append(node)
            stack.extend(literal >> 1 for literal in self.terms[node])
        for node in order:
            literals = self.terms[node]
            weights = {literal: self.size(literal >> 1, set()) for literal in literals}
            for literal in sorted(set(literals), key=lambda item: (-weights[item], item)):
                if self.graph.nodes[literal >> 1] == ("leaf", kept):
                    continue
                if len(literals) == 1:
                    break
                literals.remove(literal)
                if not consistent(self.value(leaf_value, mask)):
                    literals.append(literal)
            literals.sort()


# MAPPING ONTO THE SPARE GATES
class Mapper:
    def __init__(self, library, complements):
        self.library = library
        self.complements = complements      # net -> a net of the routed design that carries its complement
        self.graph = Graph()
        self.cut_memo = {}
        self.cost_memo = {}
        self.built = {}

    def cuts(self, node):
        if node not in self.cut_memo:
            kind = self.graph.nodes[node]
            found = {(node,)}
            if kind[0] == "and":
                for first in self.cuts(kind[1] >> 1):
                    for second in self.cuts(kind[2] >> 1):
                        union = tuple(sorted(set(first) | set(second)))
                        if len(union) <= 4:
                            found.add(union)
            self.cut_memo[node] = sorted(found, key=lambda cut: (len(cut), cut))[:MAX_CUTS]
        return self.cut_memo[node]

    def table(self, node, cut):
        mask = (1 << (1 << len(cut))) - 1
        memo = {leaf: sum(1 << row for row in range(1 << len(cut)) if row >> index & 1)
                for index, leaf in enumerate(cut)}

        def word(literal):
            current = literal >> 1
            if current not in memo:
                kind = self.graph.nodes[current]
                memo[current] = 0 if kind[0] == "zero" else word(kind[1]) & word(kind[2])
            return memo[current] ^ (mask if literal & 1 else 0)

        return word(2 * node), mask

    def cost(self, node, inverted):
        """The fewest spare gates for the node in this polarity, by covering the graph with cuts, and how."""
        key = (node, inverted)
        if key in self.cost_memo:
            return self.cost_memo[key]
        kind = self.graph.nodes[node]
        if kind[0] == "leaf":
            if not inverted:
                best = (0, ("net", kind[1]))
            elif kind[1] in self.complements:
                best = (0, ("net", self.complements[kind[1]]))
            else:
                best = (1, ("invert",))
            self.cost_memo[key] = best
            return best
        if kind[0] == "zero":
            raise Refused("a constant reaches a new gate")
        own = [self.gate_cost(node, polarity) for polarity in (0, 1)]
        for polarity in (0, 1):
            if own[1 - polarity][0] + 1 < own[polarity][0]:
                self.cost_memo[(node, polarity)] = (own[1 - polarity][0] + 1, ("invert",))
            else:
                self.cost_memo[(node, polarity)] = own[polarity]
        return self.cost_memo[key]

    def gate_cost(self, node, inverted):
        best = (float("inf"), None)
        for cut in self.cuts(node):
            if cut == (node,):
                continue
            table, mask = self.table(node, cut)
            if inverted:
                table ^= mask
            for function, pins in self.library.matches.get((len(cut), table), []):
                used = set(pins)
                total = 1 + sum(self.cost(cut[index], polarity)[0] for index, polarity in used)
                rank = (total, len(pins), function)
                if best[1] is None or rank < (best[0], len(best[1][2]), best[1][1]):
                    best = (total, ("gate", function, tuple((cut[index], polarity) for index, polarity in pins)))
        return best

    def literal_cost(self, literal):
        return self.cost(literal >> 1, literal & 1)[0]

    def shape(self, formula, node, memo):
        """The formula's node rebuilt in the mapper's graph, its wide ANDs split in groups of four by the
        polarity that is cheaper for each input."""
        if node in memo:
            return memo[node]
        kind = formula.graph.nodes[node]
        if kind[0] == "leaf":
            memo[node] = self.graph.leaf(kind[1])
            return memo[node]
        if kind[0] == "zero":
            raise Refused("a constant reaches a new gate")
        items = [self.shape(formula, literal >> 1, memo) ^ (literal & 1) for literal in formula.terms[node]]
        while len(items) > 1:
            positive, negative, either = [], [], []
            for item in items:
                plain, inverse = self.literal_cost(item), self.literal_cost(item ^ 1)
                (positive if plain < inverse else negative if inverse < plain else either).append(item)
            if len(negative) >= 2 or (negative and either):
                group = negative + either
            elif len(positive) >= 2 or (positive and either):
                group = positive + either
            else:
                group = items
            rest = [item for item in items if item not in group]
            group.sort(key=lambda item: (self.literal_cost(item), item))
            joined = []
            for start in range(0, len(group), 4):
                chunk = group[start:start + 4]
                while len(chunk) > 1:
                    chunk = [self.graph.conjoin(*chunk[index:index + 2]) if index + 1 < len(chunk) else chunk[index]
                             for index in range(0, len(chunk), 2)]
                joined.append(chunk[0])
            items = rest + joined
        memo[node] = items[0]
        return items[0]

    def build(self, node, inverted, gates):
        """The net that carries the node in this polarity, adding the gates that make it."""
        key = (node, inverted)
        if key in self.built:
            return self.built[key]
        _, recipe = self.cost(node, inverted)
        if recipe[0] == "net":
            net = recipe[1]
        elif recipe[0] == "invert":
            net = self.add(gates, "INV", [self.build(node, 1 - inverted, gates)])
        else:
            _, function, pins = recipe
            net = self.add(gates, function, [self.build(leaf, polarity, gates) for leaf, polarity in pins])
        self.built[key] = net
        return net

    def add(self, gates, function, nets):
        _, inputs, _ = self.library.gates[function]
        output = "%sn%d" % (PREFIX, len(gates) + 1)
        gates.append({"function": function, "inputs": dict(zip(inputs, nets)), "output": output})
        return output


# CUTS AND THEIR NEW FUNCTIONS
class SparePatch(Patch):
    """ECO 1's copier, kept from reusing the nets in front of the cut so that no loop is closed."""

    def begin(self, forbidden):
        self.forbidden = forbidden
        self.copied = {}
        self.created = []
        self.nets = []

    def best_match(self, value):
        candidates = self.index.get(value)
        if not candidates:
            return None
        kept = [net for net in candidates if net not in self.forbidden]
        self.index[value] = kept
        try:
            return super().best_match(value)
        finally:
            self.index[value] = candidates

    def new_name(self, name):
        return PREFIX + "copy_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


# The new function of a cut net n, from one net k of the new netlist: (name, inverts n, inverts k).
JOINS = ([("and", a, b) for a in (0, 1) for b in (0, 1)] + [("or", a, b) for a in (0, 1) for b in (0, 1)]
         + [("xor", 0, b) for b in (0, 1)] + [("new", 0, b) for b in (0, 1)])


def join_word(join, cut_word, new_word, mask):
    name, first, second = join
    cut_word ^= mask if first else 0
    new_word ^= mask if second else 0
    return {"and": cut_word & new_word, "or": cut_word | new_word, "xor": cut_word ^ new_word, "new": new_word}[name]


def join_literal(graph, join, cut_literal, new_literal):
    name, first, second = join
    cut_literal ^= first
    new_literal ^= second
    if name == "and":
        return graph.conjoin(cut_literal, new_literal)
    if name == "or":
        return graph.either(cut_literal, new_literal)
    if name == "xor":
        return graph.differ(cut_literal, new_literal)
    return new_literal


class Finder:
    def __init__(self, old, new, cells, old_values, new_values, old_points, new_points, patch, library):
        self.old, self.new, self.cells = old, new, cells
        self.old_values, self.new_values = old_values, new_values
        self.old_points, self.new_points = old_points, new_points
        self.patch = patch
        self.library = library
        self.mask = old_values.mask
        self.held = patch.held_nets()
        inverters = {}
        for master, cell in cells.items():
            inputs = [pin for pin, way in cell["pins"].items() if way == "input"]
            outputs = [pin for pin, way in cell["pins"].items() if way == "output"]
            if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell["functions"] and not cell["ff"]:
                try:
                    if single_input_polarity(master, cell, outputs[0])[1] == 1:
                        inverters[master] = (inputs[0], outputs[0])
                except Refused:
                    pass
        self.inverted_pairs = []
        for name, (master, connections) in sorted(old.instances.items()):
            if master in inverters:
                source, target = (connections.get(pin) for pin in inverters[master])
                if source and target and source not in self.held and target not in self.held:
                    self.inverted_pairs.append((source, target))

    def complement_nets(self, forbidden):
        """Each net with its complement from an inverter of the routed design, outside the forbidden nets."""
        found = {}
        for source, target in self.inverted_pairs:
            if target not in forbidden:
                found.setdefault(source, target)
            if source not in forbidden:
                found.setdefault(target, source)
        return found

    def forced(self, order, moved, value):
        """Values in front of the cut with its moved pins reading `value`."""
        overrides = {}
        for name in order:
            master, connections = self.old.instances[name]
            inputs = {}
            for pin, net in connections.items():
                if direction(self.cells[master], pin) == "output":
                    continue
                if (name, pin) in moved:
                    inputs[pin] = value
                else:
                    inputs[pin] = overrides[net] if net in overrides else self.old_values.value(net)
            for pin, net in connections.items():
                if direction(self.cells[master], pin) == "output":
                    overrides[net] = self.old_values.compiled(master, pin)(inputs, self.mask)
        for target, source in self.old.assigns.items():
            if source in overrides:
                overrides[target] = overrides[source]
        return overrides

    def requirement(self, moved, group):
        """The values that the moved pins must read for every checked point to agree with the new netlist, as
        (must be 1, must be 0, front nets), or None where no value serves in some pattern."""
        order, nets = forward(self.old, self.cells, moved)
        if order is None:
            return None
        checked = set(group)
        for point, point_net in self.old_points.items():
            if point_net in nets or point_pin(point) in moved:
                checked.add(point)
        agree = []
        for value in (0, self.mask):
            overrides = self.forced(order, moved, value)
            good = self.mask
            for point in checked:
                pin = point_pin(point)
                if pin in moved:
                    seen = value
                else:
                    seen = overrides.get(self.old_points[point], self.old_values.value(self.old_points[point]))
                good &= ~(seen ^ self.new_values.value(self.new_points[point])) & self.mask
            agree.append(good)
        if agree[0] | agree[1] != self.mask:
            return None
        return agree[1] & ~agree[0], agree[0] & ~agree[1], nets

    def rectify(self, group):
        """The cheapest cut of the group in spare gates, as a dict, or None."""
        point_nets = [self.old_points[point] for point in group]
        levels = {}
        cones = [cone(self.old, self.cells, [net], CONE_DEPTH, levels if index == 0 else None)
                 for index, net in enumerate(point_nets)]
        union = set().union(*cones)
        common = set.intersection(*cones)
        group_pins = {point_pin(point) for point in group}
        new_nets = cone(self.new, self.cells, [self.new_points[point] for point in group], NEW_CONE_DEPTH)
        new_nets = sorted(net for net in new_nets if net not in self.new_values.clock_nets and net not in HELD_LOW
                          and net in self.new_values.values
                          and self.new_values.value(net) not in (0, self.mask))
        best = None
        tried = 0
        for net in sorted(common):
            if net in self.held or net in HELD_LOW or net not in self.old_values.values:
                continue
            moved = set()
            for load, pin in self.old.loads.get(net, []):
                if load == "assign":
                    continue
                if (load, pin) in group_pins:
                    moved.add((load, pin))
                elif self.old.kind(load, self.cells) == "logic":
                    master, connections = self.old.instances[load]
                    if any(direction(self.cells[master], other) == "output" and other_net in union
                           for other, other_net in connections.items()):
                        moved.add((load, pin))
            if not moved:
                continue
            required = self.requirement(moved, group)
            if required is None:
                continue
            ones, zeros, front = required
            cut_word = self.old_values.value(net)
            consistent = lambda word: not (ones & ~word) and not (zeros & word)  # noqa: E731
            joins = [(join, other) for other in new_nets for join in JOINS
                     if consistent(join_word(join, cut_word, self.new_values.value(other), self.mask))]
            if not joins:
                continue
            self.patch.begin(front)
            complements = self.complement_nets(front)
            for join, other in joins:
                tried += 1
                try:
                    found = self.evaluate(net, join, other, consistent, complements)
                except Refused:
                    continue
                if found is None:
                    continue
                gates, output = found
                leaves = {leaf for gate in gates for leaf in gate["inputs"].values()}
                # Among cuts of equal size the one nearest the group's registers keeps the new gates at the end
                # of the path, beside the registers whose bits they read.
                rank = (len(gates), levels.get(net, CONE_DEPTH), len(moved), len(leaves), net, other, join)
                if best is None or rank < best["rank"]:
                    best = {"rank": rank, "net": net, "moved": sorted(moved), "join": join, "new_net": other,
                            "gates": gates, "output": output, "front": front}
        if best is not None:
            best["tried"] = tried
        return best

    def evaluate(self, net, join, other, consistent, complements):
        copied = self.patch.net_for(other)
        cells_of = {}
        for _, master, pins, _ in self.patch.created:
            for pin, pin_net in pins.items():
                if direction(self.cells[master], pin) == "output":
                    cells_of[pin_net] = (master, pins, pin)
        graph = Graph()
        memo = {}

        def literal(current):
            if current in memo:
                return memo[current]
            if current not in cells_of:
                memo[current] = graph.leaf(current)
                return memo[current]
            master, pins, output = cells_of[current]
            inputs = {pin: literal(pin_net) for pin, pin_net in pins.items() if pin != output}
            memo[current] = graph.function(parse_function(self.cells[master]["functions"][output]), inputs)
            return memo[current]

        root = join_literal(graph, join, graph.leaf(net), literal(copied))
        if root in (0, 1):
            return None
        formula = Formula(graph, root)
        formula.prune(consistent, self.old_values.value, self.mask, net)
        mapper = Mapper(self.library, complements)
        shaped = mapper.shape(formula, root >> 1, {}) ^ (root & 1)
        if mapper.graph.nodes[shaped >> 1][0] == "zero":
            return None
        gates = []
        output = mapper.build(shaped >> 1, shaped & 1, gates)
        if output == net:
            return None
        return gates, output


# PATCHED NETLIST
def written(name):
    """A database name as the netlist writes it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def apply_patch(text, gates, reconnect):
    starts = {}
    wanted = {written(change["instance"]).strip() for change in reconnect}
    for match in re.finditer(r"^\s*\S+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) in wanted:
            starts[match.group(1)] = match.start()
    pieces = []
    changes = defaultdict(list)
    for change in reconnect:
        changes[written(change["instance"]).strip()].append(change)
    position = 0
    for name, start in sorted(starts.items(), key=lambda item: item[1]):
        end = text.index(";", start)
        statement = text[start:end]
        for change in changes[name]:
            pattern = r"\.%s\(\s*%s\s*\)" % (re.escape(change["pin"]), re.escape(written(change["from"]).strip()))
            statement, count = re.subn(pattern, ".%s(%s)" % (change["pin"], written(change["to"])), statement)
            if count != 1:
                raise Refused("pin %s of %s is not on net %s" % (change["pin"], change["instance"], change["from"]))
        pieces += [text[position:start], statement]
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    missing = set(changes) - set(starts)
    if missing:
        raise Refused("no instance %s in the netlist" % sorted(missing)[0])
    declarations = "".join(" wire %s;\n" % gate["output"] for gate in gates)
    instances = "".join(" %s %s (%s);\n" % (gate["cell"], gate["name"], ",\n    ".join(
        ".%s(%s)" % (pin, written(net)) for pin, net in list(gate["inputs"].items()) + [(gate["output_pin"], gate["output"])]))
        for gate in gates)
    first_wire = re.search(r"^[ \t]*wire\b", text, re.M)
    if first_wire is None:
        raise Refused("the netlist declares no wires")
    text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    end = text.rindex("endmodule")
    return text[:end] + instances + text[end:]


# CHECKS OF THE PATCHED NETLIST
def check_patched(path, new, cells, new_values, new_points, changed, patch, args):
    """Failures of the patched netlist against the new one: every point by random values, and the points in
    front of the patch by the solver."""
    patched = Netlist(path, cells)
    values = BiasedSimulation(patched, cells, args.patterns, args.seed)
    patched_points = live_points(patched, cells)
    failures = ["point %s is missing" % point for point in new_points if point not in patched_points]
    for point, net in sorted(patched_points.items()):
        if point not in new_points:
            failures.append("point %s is not in the new netlist" % point)
        elif net is not None and values.value(net) != new_values.value(new_points[point]):
            failures.append("point %s differs on random values" % point)
    pins = [(change["instance"], change["pin"]) for change in patch["reconnect"]]
    pins += [(gate["name"], pin) for gate in patch["gates"] for pin in gate["inputs"]]
    order, nets = forward(patched, cells, pins)
    if order is None:
        failures.append("too many cells in front of the patch to prove")
        return failures
    targets = sorted(set(changed) | {point for point, net in patched_points.items()
                                     if point in new_points and (net in nets or point_pin(point) in pins)})
    pairs = [(point, patched_points[point], new_points[point]) for point in targets]
    differ, undecided = prove_equal(pairs, Cones(patched, cells, values, "p"), Cones(new, cells, new_values, "n"),
                                    args.solver, args.timeout_ms)
    failures += ["point %s differs by the solver" % point for point in differ]
    failures += ["point %s is undecided by the solver" % point for point in undecided]
    print("check: %d points by random values, %d points in front of the patch by the solver"
          % (len(patched_points), len(pairs)))
    return failures


def run_equivalence(args, patched):
    """The paired equivalence of the patched netlist with the new one; only exit 0 is a proof."""
    work = Path(args.proof_dir).resolve()
    work.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(args.new, work / "synth.v")
    command = shlex.split(args.equivalence) + [str(work), str(Path(patched).resolve())] + args.liberty
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        print("equivalence: " + line)
    print("equivalence: exit %d after %.0f s" % (result.returncode, time.time() - started))
    return result.returncode


def parse_limits(items):
    limits = {function: 30 for function in SPARE_GATES}
    for item in items:
        if "=" in item:
            function, count = item.split("=", 1)
            if function not in limits:
                raise Refused("no spare gate %s" % function)
            limits[function] = int(count)
        else:
            limits = {function: int(item) for function in limits}
    return limits


def main():
    parser = argparse.ArgumentParser(description="Finds a netlist patch in the gate types of the spare cells.")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--limit", nargs="+", default=[], help="spares of every type (30) or of one (NAND4=0)")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout-ms", type=int, default=20000)
    parser.add_argument("--output", required=True, help="the patch, as JSON")
    parser.add_argument("--patched", help="the routed netlist with the patch (default: patched.v beside the patch)")
    parser.add_argument("--patch", help="check this patch instead of finding one")
    parser.add_argument("--proof-dir", help="folder for the paired equivalence, which gets a copy of the new netlist")
    parser.add_argument("--equivalence", help="command of the paired equivalence: BUILD NETLIST LIBERTY...")
    args = parser.parse_args()
    started = time.time()
    patched_path = args.patched or str(Path(args.output).with_name("patched.v"))

    try:
        if args.patterns % len(DENSITIES):
            raise Refused("--patterns must be a multiple of %d" % len(DENSITIES))
        limits = parse_limits(args.limit)
        cells = read_liberty(args.liberty)
        library = Library(cells)
        old = Netlist(args.old, cells)
        new = Netlist(args.new, cells)
        old_values = BiasedSimulation(old, cells, args.patterns, args.seed)
        new_values = BiasedSimulation(new, cells, args.patterns, args.seed)
        old_points = live_points(old, cells)
        new_points = live_points(new, cells)
        changed, added, cones, figures = compare(old, new, cells, old_values, new_values, old_points, new_points,
                                                 args.solver, args.timeout_ms)
        print("points: %d agree on random values; %d of them hold rare nets, and the solver found %d of those "
              "changed and left %d undecided" % figures)
        if added:
            raise Refused("%d points are new, such as %s, and spare gates alone can't add them" % (len(added), added[0]))
        if not changed:
            raise Refused("no point changed")
        print("points: %d changed, found after %.0f s" % (len(changed), time.time() - started))

        if args.patch:
            patch = json.loads(Path(args.patch).read_text())
            for gate in patch["gates"]:
                if gate["function"] not in SPARE_GATES or gate["cell"] != SPARE_GATES[gate["function"]]:
                    raise Refused("gate %s is a %s, which is not a spare of the mix" % (gate["name"], gate["cell"]))
                gate.setdefault("output_pin", library.gates[gate["function"]][2])
        else:
            copier = SparePatch(old, new, old_values, new_values, cells, {}, cones, (args.solver, args.timeout_ms))
            finder = Finder(old, new, cells, old_values, new_values, old_points, new_points, copier, library)
            groups = defaultdict(list)
            for point in changed:
                groups[group_name(point)].append(point)
            work = []
            for name, members in sorted(groups.items()):
                found = finder.rectify(members)
                if found is None and len(members) > 1:
                    work += [(point, [point], finder.rectify([point])) for point in members]
                else:
                    work.append((name, members, found))
            patch = {"gates": [], "reconnect": [], "changed_points": changed, "groups": []}
            for name, members, found in work:
                if found is None:
                    raise Refused("no cut with a function in spare gates was found for %s" % name)
                renamed = {}
                for gate in found["gates"]:
                    number = len(patch["gates"]) + 1
                    renamed[gate["output"]] = "%sn%d" % (PREFIX, number)
                    cell, _, output_pin = library.gates[gate["function"]]
                    patch["gates"].append({
                        "name": "%sg%d" % (PREFIX, number), "function": gate["function"], "cell": cell,
                        "inputs": {pin: renamed.get(net, net) for pin, net in gate["inputs"].items()},
                        "output": renamed[gate["output"]], "output_pin": output_pin})
                target = renamed.get(found["output"], found["output"])
                for instance, pin in found["moved"]:
                    patch["reconnect"].append({"instance": instance, "pin": pin, "from": found["net"], "to": target})
                join = found["join"]
                patch["groups"].append({
                    "group": name, "points": len(members), "cut": found["net"], "pins_moved": len(found["moved"]),
                    "new_function": "%s(%s%s, %s%s)" % (join[0], "~" if join[1] else "", found["net"],
                                                      "~" if join[2] else "", found["new_net"]),
                    "gates": len(found["gates"]), "net": target, "candidates_tried": found["tried"]})
                print("group %s: %d points, cut %s (%d pins) to %s, %d gates, from %s, %d candidates tried"
                      % (name, len(members), found["net"], len(found["moved"]), target, len(found["gates"]),
                         patch["groups"][-1]["new_function"], found["tried"]))

        # GATE COUNTS AND LIMITS
        counts = Counter(gate["function"] for gate in patch["gates"])
        over = ["%d %s against %d spares" % (counts[function], function, limits[function])
                for function in sorted(counts) if counts[function] > limits[function]]
        losing = sorted({change["from"] for change in patch["reconnect"]})
        new_nets = {gate["output"] for gate in patch["gates"]}
        gaining = sorted({net for gate in patch["gates"] for net in gate["inputs"].values() if net not in new_nets}
                         | {change["to"] for change in patch["reconnect"] if change["to"] not in new_nets})
        patch["summary"] = {
            "gates": len(patch["gates"]), "gates_by_function": dict(sorted(counts.items())),
            "pins_reconnected": len(patch["reconnect"]), "nets_new": len(new_nets),
            "nets_losing_pins": len(losing), "nets_gaining_pins": len(gaining),
            "nets_changed": len(new_nets | set(losing) | set(gaining)), "limits": limits}
        # A refused patch is kept beside the output for reading, so that make never takes it as made.
        output = Path(args.output)
        output.unlink(missing_ok=True)
        rejected = output.with_name(output.stem + "_rejected.json")
        rejected.write_text(json.dumps(patch, indent=1) + "\n")
        if over:
            raise Refused("the patch needs more gates than the spares hold: " + ", ".join(over))

        # PATCHED NETLIST AND ITS PROOF
        Path(patched_path).write_text(apply_patch(Path(args.old).read_text(), patch["gates"], patch["reconnect"]))
        failures = check_patched(patched_path, new, cells, new_values, new_points, changed, patch, args)
        if args.equivalence:
            if not args.proof_dir:
                raise Refused("--equivalence needs --proof-dir")
            if run_equivalence(args, patched_path) != 0:
                failures.append("the paired equivalence gave no proof")
        else:
            failures.append("the paired equivalence was not run (no --equivalence)")
        if failures:
            raise Refused("%d failures, first: %s" % (len(failures), "; ".join(failures[:5])))
    except Refused as error:
        print("FAIL eco spare patch: %s" % error)
        sys.exit(1)
    rejected.replace(output)

    summary = patch["summary"]
    print("ECO PATCH: %d gates (%s), %d pins reconnected, %d nets changed (%d new, %d losing pins, %d gaining "
          "pins), proved equal, %.0f s" % (
              summary["gates"], ", ".join("%d %s" % (count, function) for function, count in
                                          summary["gates_by_function"].items()),
              summary["pins_reconnected"], summary["nets_changed"], summary["nets_new"],
              summary["nets_losing_pins"], summary["nets_gaining_pins"], time.time() - started))


if __name__ == "__main__":
    main()
