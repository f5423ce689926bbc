#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from scan_enable import Refused, read_liberty, read_netlist, single_input_polarity, tie_nets

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_CLOCK = "scan_clk"
TEST_MODE = "test_mode"
CLOCK_GATE_INPUT = "CLK"
CONE_DEPTH = 3                # logic gates behind D, as the stitch stage counts them
LISTED = 20                   # findings printed for each rule


class Netlist:
    def __init__(self, text, cells):
        instances, self.inputs, assigns = read_netlist(text, buses=True)
        self.outputs = output_ports(text)
        self.tied = tie_nets(instances, self.inputs, assigns, cells)
        self.cells = cells
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.kinds = {}

        # An assign only renames a net, so both names stand for the source.
        def alias(net):
            seen = set()
            while net in assigns and net not in seen:
                seen.add(net)
                net = assigns[net]
            return net

        self.alias = alias
        for master, name, pins in instances:
            cell = cells.get(master)
            if cell is None:
                raise Refused("%s (%s) has no Liberty view" % (name, master))
            self.masters[name] = master
            connected = {}
            for pin, nets in pins.items():
                if nets is None:
                    continue
                direction = cell["pins"].get(pin)
                if direction not in ("input", "output"):
                    raise Refused("%s (%s) has no pin %s" % (name, master, pin))
                nets = [alias(net) for net in (nets if isinstance(nets, list) else [nets])]
                for net in nets:
                    if direction == "input":
                        self.loads[net].append((name, pin))
                    elif net in self.driver:
                        raise Refused("net %s has two drivers, %s and %s" % (net, self.driver[net][0], name))
                    else:
                        self.driver[net] = (name, pin)
                connected[pin] = nets
            self.pins[name] = connected

    # CELL KINDS
    def kind(self, name):
        """'buffer', 'inverter', 'gate' (clock gate), 'register', 'scan flop' or 'logic'."""
        master = self.masters[name]
        if master not in self.kinds:
            cell = self.cells[master]
            outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
            if cell["ff"] and "SI" in cell["pins"]:
                kind = "scan flop"
            elif cell["gate"]:
                kind = "gate"
            elif cell["ff"] or cell["latch"] or any(pin not in cell["functions"] for pin in outputs):
                kind = "register"
            else:
                try:
                    kind = ("buffer", "inverter")[single_input_polarity(master, cell, outputs[0])[1]]
                except Refused:
                    kind = "logic"
            self.kinds[master] = kind
        return self.kinds[master]

    def net_of(self, name, pin):
        nets = self.pins[name].get(pin)
        return nets[0] if nets else None

    def input_nets(self, name):
        cell = self.cells[self.masters[name]]
        return [(pin, nets[0]) for pin, nets in self.pins[name].items()
                if cell["pins"][pin] == "input" and len(nets) == 1]

    def through_single(self, name):
        return self.input_nets(name)[0][1] if self.input_nets(name) else None

    def output_net(self, name):
        cell = self.cells[self.masters[name]]
        nets = [nets[0] for pin, nets in self.pins[name].items() if cell["pins"][pin] == "output" and nets]
        return nets[0] if nets else None

    def port_behind(self, net):
        """The input port that reaches the net through buffers and inverters only, or None."""
        seen = set()
        while net is not None and net not in seen:
            if net in self.inputs:
                return net
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or self.kind(driver[0]) not in ("buffer", "inverter"):
                return None
            net = self.through_single(driver[0])
        return None


def output_ports(text):
    ports = set()
    for match in re.finditer(r"\boutput\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", text):
        names = [name.strip() for name in match.group(3).split(",") if name.strip()]
        if match.group(1) is None:
            ports.update(names)
            continue
        high, low = int(match.group(1)), int(match.group(2))
        for name in names:
            ports.update("%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1))
    return ports


def plain(name):
    return name[1:] if name.startswith("\\") else name


# FUNCTIONAL DOMAINS
def find_domains(netlist, flops, domains):
    """Domain of each flop from the clock mux at the root of its tree; unknown flops map to a reason."""
    by_clock_net = {}
    found = {}
    unknown = {}
    for flop in flops:
        clock_net = netlist.net_of(flop, "CLK")
        if clock_net not in by_clock_net:
            by_clock_net[clock_net] = tree_root(netlist, clock_net, domains)
        domain, reason = by_clock_net[clock_net]
        if domain is None:
            unknown[flop] = reason
        else:
            found[flop] = domain
    return found, unknown


def tree_root(netlist, net, domains):
    """Walks from a clock pin back through buffers, inverters and clock gates to the cell that selects between
    scan_clk and one functional clock under test_mode."""
    seen = set()
    while True:
        if net is None:
            return None, "clock pin not connected"
        if net in seen:
            return None, "clock tree loops at %s" % net
        seen.add(net)
        if net in netlist.inputs:
            return None, "clock comes straight from port %s, with no clock mux" % net
        driver = netlist.driver.get(net)
        if driver is None:
            return None, "clock net %s has no driver" % net
        name = driver[0]
        kind = netlist.kind(name)
        if kind in ("buffer", "inverter"):
            net = netlist.through_single(name)
        elif kind == "gate":
            net = netlist.net_of(name, CLOCK_GATE_INPUT)
        elif kind == "logic":
            break
        else:
            return None, "clock net %s is driven by register %s" % (net, plain(name))

    ports = {netlist.port_behind(input_net) for pin, input_net in netlist.input_nets(name)}
    functional = sorted(ports & set(domains))
    if SCAN_CLOCK not in ports or TEST_MODE not in ports or len(functional) != 1:
        return None, "tree root %s is no clock mux (ports %s)" % (plain(name), ", ".join(sorted(p for p in ports if p)))
    return functional[0], None


# SYNCHRONIZER FIRST STAGES
def cone_sources(netlist, net, depth, memo):
    """Registers and input ports within `depth` logic gates behind a net. Buffers and hold delay cells added by
    the layout do not count, so that a cone means the same on the routed netlist as at the stitch."""
    key = (net, depth)
    if key in memo:
        return memo[key]
    memo[key] = frozenset()
    sources = set()
    if net in netlist.inputs:
        sources.add(("port", net))
    driver = netlist.driver.get(net)
    if driver is not None:
        name = driver[0]
        kind = netlist.kind(name)
        if kind in ("scan flop", "register", "gate"):
            sources.add(("register", name))
        elif kind == "buffer":
            sources |= cone_sources(netlist, netlist.through_single(name), depth, memo)
        elif depth > 0:
            for pin, input_net in netlist.input_nets(name):
                sources |= cone_sources(netlist, input_net, depth - 1, memo)
    memo[key] = frozenset(sources)
    return memo[key]


def first_stages(netlist, flops, domain_of, asynchronous):
    memo = {}
    stages = {}
    for flop in flops:
        data_net = netlist.net_of(flop, "D")
        if data_net is None or flop not in domain_of:
            continue
        for kind, name in sorted(cone_sources(netlist, data_net, CONE_DEPTH, memo)):
            if kind == "port" and name in asynchronous:
                stages[flop] = "asynchronous input %s" % name
            elif kind == "register" and domain_of.get(name, domain_of[flop]) != domain_of[flop]:
                stages[flop] = "%s register %s" % (domain_of[name], plain(name))
            else:
                continue
            break
    return stages


# CHAINS
def scan_out_ends(netlist, count, findings):
    """For each scan_out port, the (instance, pin) at which its chain ends: the data input of the AND with
    test_mode that drives the port, through a port buffer or not."""
    ends = {}
    for index in range(count):
        port = "%s[%d]" % (SCAN_OUT, index)
        if port not in netlist.outputs:
            findings.append("port %s is missing" % port)
            continue
        net = netlist.alias(port)
        driver = netlist.driver.get(net)
        while driver is not None and netlist.kind(driver[0]) in ("buffer", "inverter"):
            driver = netlist.driver.get(netlist.through_single(driver[0]))
        if driver is None or netlist.kind(driver[0]) != "logic":
            findings.append("%s is not driven by a scan output gate" % port)
            continue
        inputs = netlist.input_nets(driver[0])
        data = [(pin, net) for pin, net in inputs if netlist.port_behind(net) != TEST_MODE]
        if len(inputs) != 2 or len(data) != 1:
            findings.append("%s is not gated by %s (%s)" % (port, TEST_MODE, plain(driver[0])))
            continue
        ends[(driver[0], data[0][0])] = index
    return ends


def scan_successors(netlist, net, flops, ends):
    """Scan inputs and chain ends that a net reaches through buffers, delay cells and inverters. A flop's QN
    also feeds its functional logic, which is passed over."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, ()):
            if name in flops and pin == "SI":
                found.append(("flop", name))
            elif (name, pin) in ends:
                found.append(("end", ends[(name, pin)]))
            elif netlist.kind(name) in ("buffer", "inverter"):
                stack.append(netlist.output_net(name))
    return found


def trace_chains(netlist, count, flops, ends, findings):
    chains = {}
    chain_of = {}
    for index in range(count):
        port = "%s[%d]" % (SCAN_IN, index)
        if port not in netlist.inputs:
            findings.append("port %s is missing" % port)
            continue
        members = []
        net = port
        while True:
            after = plain(members[-1]) if members else port
            successors = scan_successors(netlist, net, flops, ends)
            if len(successors) != 1:
                findings.append("chain %d %s after %s" % (
                    index, "breaks" if not successors else "branches into %d" % len(successors), after))
                break
            kind, item = successors[0]
            if kind == "end":
                if item != index:
                    findings.append("chain %d from %s ends at %s[%d]" % (index, port, SCAN_OUT, item))
                chains[index] = members
                break
            if item in chain_of:
                findings.append("flop %s is on chain %d and chain %d" % (plain(item), chain_of[item], index))
                break
            chain_of[item] = index
            members.append(item)
            net = netlist.net_of(item, "QN")
    return chains, chain_of


# RULES
def report(rule, failures, passed_text):
    for line in failures[:LISTED]:
        print("FAIL %s: %s" % (rule, line))
    if len(failures) > LISTED:
        print("FAIL %s: %d more" % (rule, len(failures) - LISTED))
    if not failures:
        print("PASS %s: %s" % (rule, passed_text))
    return not failures


def check(netlist, arguments):
    scan_flops = sorted(name for name in netlist.masters if netlist.kind(name) == "scan flop")
    if not scan_flops:
        raise Refused("the netlist has no scan flops")
    flops = [flop for flop in scan_flops if not netlist.tied(netlist.net_of(flop, "CLK"))]
    flop_set = set(flops)
    print("%d flops left out: clock pin on a tie net" % (len(scan_flops) - len(flops)))
    domain_of, unknown = find_domains(netlist, flops, arguments.domains)
    stages = first_stages(netlist, flops, domain_of, set(arguments.asynchronous))

    structure = []
    ends = scan_out_ends(netlist, arguments.chains, structure)
    chains, chain_of = trace_chains(netlist, arguments.chains, flop_set, ends, structure)
    extra = sorted(port for port in netlist.inputs if re.fullmatch(r"%s\[(\d+)\]" % SCAN_IN, port)
                   and int(port.split("[")[1].rstrip("]")) >= arguments.chains)
    structure += ["port %s is beyond the %d chains" % (port, arguments.chains) for port in extra]
    structure += ["chain %d has no flops" % index for index in sorted(chains) if not chains[index]]

    # Table
    chain_domain = {}
    print("%5s  %-18s %6s  %-60s %s" % ("chain", "domain", "length", "first flop", "last flop"))
    for index in sorted(chains):
        members = chains[index]
        counted = Counter(domain_of.get(flop, "unknown") for flop in members)
        chain_domain[index] = counted.most_common(1)[0][0] if members else "empty"
        label = "+".join(counted) if len(counted) > 1 else chain_domain[index]
        first, last = (plain(members[0]), plain(members[-1])) if members else ("-", "-")
        print("%5d  %-18s %6d  %-60s %s" % (index, label, len(members), first, last))

    flop_counts = Counter(domain_of.values())
    stage_counts = Counter(domain_of[flop] for flop in stages)
    for domain in arguments.domains:
        print("domain %s: %d flops, %d chains, %d synchronizer first stages" % (
            domain, flop_counts[domain], sum(1 for value in chain_domain.values() if value == domain),
            stage_counts[domain]))
    print("synchronizer first stages: %d" % len(stages))

    # A rule that could not see a whole chain fails on it rather than passing on the rest.
    unjudged = ["chain %d was not traced to its end" % index for index in range(arguments.chains) if index not in chains]
    unjudged += ["chain %d has flops without a domain" % index for index in sorted(chains)
                 if any(flop in unknown for flop in chains[index])]

    passed = report("flop domain", ["%s: %s" % (plain(flop), reason) for flop, reason in sorted(unknown.items())],
                    "every scan flop has a functional clock at its tree root")

    # One domain a chain
    steps = []
    for index in sorted(chains):
        members = chains[index]
        for launch, capture in zip(members, members[1:]):
            if launch in domain_of and capture in domain_of and domain_of[launch] != domain_of[capture]:
                steps.append("chain %d steps from %s %s to %s %s" % (
                    index, domain_of[launch], plain(launch), domain_of[capture], plain(capture)))
    passed &= report("chain domain", steps + unjudged, "every chain stays in one functional domain")

    # Lengths inside a domain
    lengths = defaultdict(list)
    for index in sorted(chains):
        lengths[chain_domain[index]].append((len(chains[index]), index))
    uneven = []
    for domain, entries in sorted(lengths.items()):
        (shortest, short_index), (longest, long_index) = min(entries), max(entries)
        if longest - shortest > 1:
            uneven.append("%s chains run from %d flops (chain %d) to %d (chain %d)" % (
                domain, shortest, short_index, longest, long_index))
    passed &= report("chain length", uneven + unjudged, "chains of one domain are within one flop of each other")

    # Chain ends
    bad_ends = ["chain %d ends on synchronizer first stage %s, whose D comes from %s" % (
        index, plain(chains[index][-1]), stages[chains[index][-1]])
        for index in sorted(chains) if chains[index] and chains[index][-1] in stages]
    passed &= report("chain end", bad_ends + unjudged, "no chain ends on a synchronizer first stage")

    # Coverage and ports
    uncovered = ["clocked flop %s is on no chain" % plain(flop) for flop in flops if flop not in chain_of]
    passed &= report("chain coverage", uncovered, "every scan flop with its clock pin on a clock net is on a chain")
    if len(chains) != arguments.chains and not structure:
        structure.append("%d chains found, %d expected" % (len(chains), arguments.chains))
    passed &= report("chain structure", structure, "%d flops on %d chains from %s to %s" % (
        len(chain_of), len(chains), SCAN_IN, SCAN_OUT))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Checks the scan chain rules on a routed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--domains", nargs="+", required=True)
    parser.add_argument("--asynchronous", nargs="+", required=True)
    arguments = parser.parse_args()
    start = time.monotonic()

    missing = [path for path in [arguments.netlist] + arguments.liberty if not Path(path).exists()]
    try:
        if missing:
            raise Refused("%s is missing" % missing[0])
        cells = read_liberty(arguments.liberty)
        text = Path(arguments.netlist).read_text()
        try:
            netlist = Netlist(text, cells)
        except (IndexError, ValueError) as error:
            raise Refused("can't read the netlist (%s: %s)" % (type(error).__name__, error))
        passed = check(netlist, arguments)
    except Refused as refusal:
        print("FAIL netlist: %s" % refusal)
        passed = False
    print("SCAN CHAINS %s: %s (%.1f s)" % ("PASS" if passed else "FAIL", arguments.netlist, time.monotonic() - start))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
