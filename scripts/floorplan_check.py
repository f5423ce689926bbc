#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

SETTING_NAMES = [
    "tech_lef", "cell_lefs", "macro_lefs", "aspect_ratio", "target_utilization", "utilization_tolerance", "utilization_to_come",
    "core_margin", "macro_halo", "min_row_length", "north_south_pin_layers", "east_west_pin_layers",
    "scan_chain_count", "scan_domains", "asynchronous_inputs", "signal_layers", "clock_layers",
]

# Expected edge of each interface, by port name
PIN_SIDES = [
    (r"^(mon_|vec_|clk_core$|core_rst_n$)", "north"),
    (r"^(axi_|clk_mem$|mem_rst_n$)", "east"),
    (r"^(ahb_|hclk$)", "south"),
    (r"^(scan_|test_mode$)", "west"),
]

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


def read_settings(path, names=SETTING_NAMES + ["hold_area_limit", "slvt_limit", "hold_cells"]):
    script = "source %s\n" % path + "".join(
        'puts "%s\\t[set %s]"\n' % (name, name) for name in names)
    environment = dict(os.environ, THREADS=os.environ.get("THREADS", "1"))
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True,
                          env=environment).stdout
    return dict(line.split("\t", 1) for line in text.splitlines())


def read_lefs(paths):
    cells = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "edges": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "RECT" and pin is not None and cells[name]["class"] == "BLOCK":
                    if float(words[1]) == 0.0:
                        cells[name]["edges"].add("west")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": []}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        status = next((word for word in words if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
        place = words.index(status) if status else None
        design["components"][words[1]] = {
            "master": words[2], "status": status,
            "x": int(words[place + 2]) if status else None, "y": int(words[place + 3]) if status else None,
            "orient": words[place + 5] if status else None}
    elif section == "PINS":
        pin = {"net": words[words.index("NET") + 1] if "NET" in words else None,
               "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None,
               "layer": words[words.index("LAYER") + 1] if "LAYER" in words else None, "special": "SPECIAL" in words}
        for keyword in ("PLACED", "FIXED"):
            if keyword in words and "LAYER" in words:
                at = words.index(keyword)
                pin["x"], pin["y"] = int(words[at + 2]), int(words[at + 3])
                layer = words.index("LAYER")
                low_x, low_y, high_x, high_y = (int(words[layer + offset]) for offset in (3, 4, 7, 8))
                pin["box"] = (pin["x"] + low_x, pin["y"] + low_y, pin["x"] + high_x, pin["y"] + high_y)
        design["pins"][words[1]] = pin
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections
    elif section == "BLOCKAGES" and "PLACEMENT" in words:
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        design["blockages"].append(tuple(numbers[:4]))


class Report:
    def __init__(self):
        self.failed = 0

    def verdict(self, name, problems):
        if problems:
            self.failed += 1
            print("FAIL %s: %d problems, such as %s" % (name, len(problems), "; ".join(problems[:5])))
        else:
            print("PASS %s" % name)


def layer_range(text):
    low, high = text.split("-")
    return int(low[1:]), int(high[1:])


def unescape(name):
    return name.replace("\\", "")


class Netlist:
    """Drivers and readers of every net, by instance pin and port."""

    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.net_of = {}
        self.driver = {}
        self.readers = defaultdict(list)
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.readers[net].append(("PIN", pin))
                    continue
                master = design["components"].get(instance, {}).get("master")
                direction = self.cells.get(master, {}).get("pins", {}).get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.readers[net].append((instance, pin))

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def inputs(self, instance):
        pins = self.cells[self.master(instance)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT" and (instance, pin) in self.net_of]

    def output_net(self, instance):
        pins = self.cells[self.master(instance)]["pins"]
        for pin, direction in pins.items():
            if direction == "OUTPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None


def is_buffer(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


def is_flop(master):
    return master.startswith("SDFH") or master.startswith("DFF")


def clock_on_tie(netlist, flop):
    """A spare flop, whose clock pin is on a net that a tie cell drives, is no clock sink."""
    driver = netlist.driver.get(netlist.net_of.get((flop, "CLK")))
    return driver is not None and driver[0] != "PIN" and re.match(r"TIE(LO|HI)", netlist.master(driver[0])) is not None


def clock_domain(netlist, flop, functional_clocks, memo):
    """The functional clock port behind a flop's clock pin, through buffers, gates and the clock mux."""
    start = netlist.net_of.get((flop, "CLK"))
    found = set()
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, depth = stack.pop()
        if net is None or net in seen or depth > 40:
            continue
        seen.add(net)
        if net in memo:
            found |= memo[net]
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        instance, pin = driver
        if instance == "PIN":
            if pin in functional_clocks:
                found.add(pin)
            continue
        master = netlist.master(instance)
        if is_flop(master):
            continue
        pins = ["CLK"] if master.startswith("ICG") else netlist.inputs(instance)
        stack.extend((netlist.net_of[(instance, name)], depth + 1) for name in pins)
    memo[start] = set(found)
    return set(found)


def cone_sources(netlist, net, depth):
    """Flops and ports that reach a net within a few gates."""
    driver = netlist.driver.get(net)
    if driver is None:
        return []
    instance, pin = driver
    if instance == "PIN":
        return [("port", pin)]
    master = netlist.master(instance)
    if is_flop(master) or master.startswith("ICG") or netlist.cells[master]["class"] == "BLOCK":
        return [("register", instance)]
    if depth == 0:
        return []
    sources = []
    for name in netlist.inputs(instance):
        sources.extend(cone_sources(netlist, netlist.net_of[(instance, name)], depth - 1))
    return sources


def follow_to_scan_inputs(netlist, net):
    """Scan inputs and scan output ports reached from a net through buffers, inverters and the output gate."""
    reached = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.readers[current]:
            if instance == "PIN":
                reached.append(("PIN", pin))
                continue
            master = netlist.master(instance)
            if is_flop(master) and pin == "SI":
                reached.append((instance, pin))
            elif is_buffer(master) or instance.startswith("scan_out_gate"):
                output = netlist.output_net(instance)
                if output:
                    stack.append(output)
    return reached


def check_die_and_utilization(report, design, cells, settings, placed):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    ratio = float(settings["aspect_ratio"])
    problems = []
    if abs(width / height - ratio) > 0.005 * ratio:
        problems.append("die is %.2f x %.2f um, not %g:1" % (width, height, ratio))
    if width <= height:
        problems.append("long side is not north")
    report.verdict("die %.2f x %.2f um, long side north" % (width, height), problems)

    margin = float(settings["core_margin"])
    core_area = (width - 2 * margin) * (height - 2 * margin)
    used = 0.0
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell is None or re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        used += cell["size"][0] * cell["size"][1]
    utilization = used / core_area
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    # Before the trees and the hold repair a placed design may lie under the target by what they will add.
    low = target - tolerance - (float(settings["utilization_to_come"]) if placed else 0.0)
    problems = []
    if not low <= utilization <= target + tolerance:
        problems.append("utilization %.1f%% is not within %.1f to %.1f%%" % (
            100 * utilization, 100 * low, 100 * (target + tolerance)))
    report.verdict("utilization %.1f%% of a %.0f um2 core" % (100 * utilization, core_area), problems)
    return margin


def macro_box(component, cells, dbu):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return x, y, x + width, y + height


def pin_edge(component, cells):
    edges = cells[component["master"]]["edges"]
    orient = ORIENTATIONS.get(component["orient"], component["orient"])
    west = "west" in edges
    if orient in ("R0", "MX"):
        return "west" if west else "east"
    return "east" if west else "west"


def channel_room(name, macros, boxes, cells, core):
    """Free width in front of a macro's pin edge, up to the next macro beside it or the core edge."""
    box = boxes[name]
    beside = [other for other in macros if other != name and boxes[other][1] < box[3] and boxes[other][3] > box[1]]
    if pin_edge(macros[name], cells) == "west":
        return box[0] - max([boxes[other][2] for other in beside if boxes[other][2] <= box[0]] + [core[0]])
    return min([boxes[other][0] for other in beside if boxes[other][0] >= box[2]] + [core[2]]) - box[2]


def check_macros(report, design, cells, settings, margin):
    dbu = design["dbu"]
    x0, y0, x1, y1 = [value / dbu for value in design["die"]]
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    halo = float(settings["macro_halo"])
    macros = {name: component for name, component in design["components"].items()
              if cells.get(component["master"], {}).get("class") == "BLOCK"}
    boxes = {name: macro_box(component, cells, dbu) for name, component in macros.items()}
    problems = []

    def named(pattern):
        found = [name for name in macros if re.search(pattern, unescape(name))]
        if len(found) != 1:
            problems.append("%d macros match %s" % (len(found), pattern))
            return None
        return found[0]

    # Pattern macros in a row along the north side, lane 0 westmost, read data at the north end: one per lane in
    # the mainline, one per pair of lanes in the derivative
    count = len([name for name in macros if re.search(r"u_pat\d\b", unescape(name))])
    if count not in (2, 4):
        problems.append("%d pattern macros, not 4 or 2" % count)
        count = 4
    lanes = [named(r"u_pat%d\b" % lane) for lane in range(count)]
    if None not in lanes:
        for lane, name in enumerate(lanes):
            box = boxes[name]
            orient = ORIENTATIONS.get(macros[name]["orient"], macros[name]["orient"])
            if orient not in ("MX", "R180"):
                problems.append("%s is %s, so its read data pins are not at its north end" % (name, orient))
            if core[3] - box[3] > halo:
                problems.append("%s stands %.2f um below the north edge" % (name, core[3] - box[3]))
            if lane > 0 and box[0] <= boxes[lanes[lane - 1]][0]:
                problems.append("%s is not east of u_pat%d" % (name, lane - 1))
            room = channel_room(name, macros, boxes, cells, core)
            if room < float(settings["min_row_length"]) + 2 * halo:
                problems.append("the channel facing the pins of %s is %.1f um wide" % (name, room))

    # Descriptor macro facing east, in the south-west under the front end
    desc = named(r"u_desc\b")
    if desc:
        box = boxes[desc]
        if box[0] > (core[0] + core[2]) / 2 or box[1] > (core[1] + core[3]) / 2:
            problems.append("%s is not in the south-west" % desc)
        if pin_edge(macros[desc], cells) != "east":
            problems.append("%s does not face east to the scheduler" % desc)

    # Histogram banks as a facing pair near the south edge
    even = named(r"u_hist_even\b")
    odd = named(r"u_hist_odd\b")
    if even and odd:
        west, east = sorted([even, odd], key=lambda name: boxes[name][0])
        if pin_edge(macros[west], cells) != "east" or pin_edge(macros[east], cells) != "west":
            problems.append("the histogram banks do not face each other")
        if boxes[east][0] - boxes[west][2] < float(settings["min_row_length"]) + 2 * halo:
            problems.append("the logger channel between the banks is too narrow")
        for name in (even, odd):
            if boxes[name][1] - core[1] > halo:
                problems.append("%s is not at the south edge" % name)

    # Every macro fixed, inside the core, on the placement grid, apart from the others
    site_width = 0.054
    row_height = 0.27
    for name, box in boxes.items():
        if macros[name]["status"] not in ("FIXED", "FIRM"):
            problems.append("%s is not fixed" % name)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append("%s lies outside the core" % name)
        column = (box[0] - core[0]) / site_width
        row = (box[1] - core[1]) / row_height
        if abs(column - round(column)) > 1e-3 or abs(row - round(row)) > 1e-3:
            problems.append("%s is off the placement grid" % name)
        for other, other_box in boxes.items():
            if other < name and box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                problems.append("%s overlaps %s" % (name, other))
    report.verdict("%d macros placed by the data flow" % len(macros), problems)

    # Keep-outs: no standard cell within a macro halo, and no short row beside a macro
    problems = []
    halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None or cell["class"] == "BLOCK" or component["x"] is None:
            continue
        x = component["x"] / dbu
        y = component["y"] / dbu
        for box in halos:
            if x < box[2] - 1e-6 and x + cell["size"][0] > box[0] + 1e-6 and y < box[3] - 1e-6 and y + cell["size"][1] > box[1] + 1e-6:
                problems.append("%s lies in a macro halo" % name)
                break
    for x, y, length in design["rows"]:
        if length / dbu < float(settings["min_row_length"]):
            problems.append("a row of %.2f um at (%.2f, %.2f)" % (length / dbu, x / dbu, y / dbu))
    report.verdict("macro keep-outs and rows", problems)
    return lanes, boxes, core


def check_pins(report, design, netlist, settings, lanes, boxes, core):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    vertical = settings["north_south_pin_layers"].split()
    horizontal = settings["east_west_pin_layers"].split()
    # Each lane's operand pins lie over its own quarter. In the mainline the quarters split at the middles of the
    # gaps between the lane macros. In the derivative each macro's half of the die holds its two lanes, lane 2k
    # west of lane 2k+1.
    spans = []
    lane_x = {lane: [] for lane in range(4)}
    if None not in lanes and len(lanes) == 4:
        edges = [boxes[lanes[0]][0]]
        edges += [(boxes[lanes[lane]][2] + boxes[lanes[lane + 1]][0]) / 2 for lane in range(3)]
        edges += [boxes[lanes[3]][2]]
        spans = list(zip(edges[:-1], edges[1:]))
    elif None not in lanes:
        middle = (boxes[lanes[0]][2] + boxes[lanes[1]][0]) / 2
        halves = [(boxes[lanes[0]][0], middle), (middle, boxes[lanes[1]][2])]
        spans = [halves[lane // 2] for lane in range(4)]
    problems = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        plain = unescape(name)
        if "x" not in pin:
            problems.append("%s is not placed" % plain)
            continue
        box = pin["box"]
        edge = "west" if box[0] <= x0 else "east" if box[2] >= x1 else "south" if box[1] <= y0 else "north" if box[3] >= y1 else None
        expected = next((side for pattern, side in PIN_SIDES if re.match(pattern, plain)), None)
        if expected is None:
            problems.append("%s belongs to no interface" % plain)
        elif edge != expected:
            problems.append("%s is on the %s edge, not the %s" % (plain, edge, expected))
        elif pin["layer"] not in (vertical if edge in ("north", "south") else horizontal):
            problems.append("%s is on %s" % (plain, pin["layer"]))
        if plain.startswith("mon_") and pin["x"] > (x0 + x1) / 2:
            problems.append("%s is not in the west part of the north edge" % plain)
        if plain.startswith("vec_op_") and None not in lanes:
            lane = driving_lane(netlist, pin["net"])
            x = pin["x"] / dbu
            if lane is None:
                problems.append("no expander lane drives %s" % plain)
            elif not spans[lane][0] - 0.1 <= x <= spans[lane][1] + 0.1:
                problems.append("%s of lane %d is at x %.2f, outside %.2f to %.2f" % (plain, lane, x, *spans[lane]))
            else:
                lane_x[lane].append(x)
    if None not in lanes and len(lanes) == 2:
        for lane in (0, 2):
            if lane_x[lane] and lane_x[lane + 1] and max(lane_x[lane]) > min(lane_x[lane + 1]) + 0.1:
                problems.append("lane %d's operand pins reach %.2f, east of lane %d's first at %.2f"
                                % (lane, max(lane_x[lane]), lane + 1, min(lane_x[lane + 1])))
    report.verdict("pins by interface, edge and layer", problems)


def driving_lane(netlist, net):
    for depth in range(8):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return None
        instance = driver[0]
        match = re.search(r"lane\D{0,3}(\d)", unescape(instance))
        if match:
            return int(match.group(1))
        inputs = netlist.inputs(instance)
        if len(inputs) != 1:
            return None
        net = netlist.net_of[(instance, inputs[0])]
    return None


def check_chains(report, design, netlist, settings):
    domains = settings["scan_domains"].split()
    asynchronous = set(settings["asynchronous_inputs"].split())
    count = int(settings["scan_chain_count"])
    flops = [name for name, component in design["components"].items() if component["master"].startswith("SDFH")]
    spares = [flop for flop in flops if clock_on_tie(netlist, flop)]
    flops = [flop for flop in flops if flop not in spares]
    memo = {}
    domain_of = {}
    problems = []
    for flop in flops:
        found = clock_domain(netlist, flop, domains, memo)
        if len(found) != 1:
            problems.append("%s is clocked by %s" % (flop, sorted(found) or "no functional clock"))
        else:
            domain_of[flop] = found.pop()

    chains = []
    on_chain = set()
    for index in range(count):
        net = design["pins"].get("scan_in[%d]" % index, {}).get("net")
        members = []
        end = None
        while net is not None and len(members) <= len(flops):
            reached = follow_to_scan_inputs(netlist, net)
            scan_inputs = [instance for instance, pin in reached if instance != "PIN"]
            outputs = [pin for instance, pin in reached if instance == "PIN" and pin.startswith("scan_out")]
            if len(scan_inputs) == 1 and not outputs:
                members.append(scan_inputs[0])
                net = netlist.net_of.get((scan_inputs[0], "QN"))
            else:
                end = outputs[0] if len(outputs) == 1 and not scan_inputs else None
                net = None
        if end != "scan_out[%d]" % index:
            problems.append("scan_in[%d] does not lead through one chain to scan_out[%d]" % (index, index))
        chains.append(members)
        on_chain.update(members)
    missing = [flop for flop in flops if flop not in on_chain]
    if missing:
        problems.insert(0, "%d scan flops are on no chain, such as %s" % (len(missing), missing[0]))

    lengths = defaultdict(list)
    for index, members in enumerate(chains):
        kinds = {domain_of.get(flop) for flop in members}
        if len(kinds) != 1:
            problems.append("chain %d spans %s" % (index, sorted(str(kind) for kind in kinds)))
            continue
        domain = kinds.pop()
        lengths[domain].append(len(members))
        last = members[-1]
        data = netlist.net_of.get((last, "D"))
        for kind, source in cone_sources(netlist, data, 3) if data else []:
            if (kind == "port" and source in asynchronous) or (kind == "register" and source in domain_of
                                                               and domain_of[source] != domain):
                problems.append("chain %d ends on the synchronizer first stage %s" % (index, last))
                break

    flop_counts = {domain: sum(1 for flop in flops if domain_of.get(flop) == domain) for domain in domains}
    if not flops:
        problems.append("the design holds no scan flops")
        flop_counts = {domain: 1 for domain in domains}
    expected = share_chains(flop_counts, count)
    for domain in domains:
        found = lengths.get(domain, [])
        if len(found) != expected[domain]:
            problems.append("%s has %d chains for %d flops, not %d" % (domain, len(found), flop_counts[domain], expected[domain]))
        if found and max(found) - min(found) > 1:
            problems.append("%s chains run from %d to %d flops" % (domain, min(found), max(found)))
    summary = ", ".join("%s %d x %s" % (domain, len(lengths.get(domain, [])), sorted(set(lengths.get(domain, []))))
                        for domain in domains)
    if spares:
        summary += "; %d spare flops left out, clock pin on a tie net" % len(spares)
    report.verdict("%d scan chains inside their domains (%s)" % (count, summary), problems)


def share_chains(flop_counts, count):
    total = sum(flop_counts.values())
    quotas = {domain: count * flops / total for domain, flops in flop_counts.items()}
    shares = {domain: max(1, int(quota)) for domain, quota in quotas.items()}
    for domain in sorted(quotas, key=lambda domain: quotas[domain] - int(quotas[domain]), reverse=True):
        if sum(shares.values()) >= count:
            break
        shares[domain] += 1
    return shares


def check_layers(report, design, settings):
    problems = []
    for name in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[name])
        if low < 1 or high > 7:
            problems.append("%s %s reaches beyond M1 to M7" % (name, settings[name]))
    for name, pin in design["pins"].items():
        if not pin["special"] and pin["layer"] and int(pin["layer"][1:]) > 7:
            problems.append("%s is on %s" % (unescape(name), pin["layer"]))
    report.verdict("signal routing on M1 to M7", problems)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings in Tcl")
    parser.add_argument("--placed", action="store_true", help="judge a placed design, before the clock trees")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    cells = read_lefs(lefs)
    design = read_def(arguments.def_file)
    netlist = Netlist(design, cells)
    report = Report()

    margin = check_die_and_utilization(report, design, cells, settings, arguments.placed)
    lanes, boxes, core = check_macros(report, design, cells, settings, margin)
    check_pins(report, design, netlist, settings, lanes, boxes, core)
    check_chains(report, design, netlist, settings)
    check_layers(report, design, settings)
    if report.failed:
        print("%d checks failed" % report.failed)
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
