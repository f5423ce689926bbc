#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

from scan_enable import Refused, clock_spare_flop, read_netlist, tie_nets

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
BENCH = "tb/scan_shift_tb.sv"
PASS_LINE = "SCAN SHIFT PASS"
FAIL_LINE = "SCAN SHIFT FAIL"


def fail(text):
    print("scan shift: FAIL: " + text)
    sys.exit(1)


# CHAIN ORDER
def read_order(path):
    """Flop names of each chain in shift order, as the scan stitch writes them: a chain index and a DEF name."""
    chains = [[] for _ in range(CHAINS)]
    with open(path) as order:
        for line in order:
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[0].isdigit() or not 0 <= int(words[0]) < CHAINS:
                fail("%s: line '%s' is not a chain index and a flop" % (path, line.strip()))
            chains[int(words[0])].append(words[1].replace("\\", ""))
    empty = [str(index) for index, members in enumerate(chains) if not members]
    if empty:
        fail("%s has no flops for chain %s" % (path, ", ".join(empty)))
    return chains


# NETLIST
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def clocked_flops(text, cells):
    """Names of the scan flops whose clock pin is on a clock net, and the count of those on a tie net."""
    instances, inputs, assigns = read_netlist(text)
    tied = tie_nets(instances, inputs, assigns, cells)
    flops = [(name.lstrip("\\"), pins.get("CLK")) for master, name, pins in instances if master.startswith("SDFH")]
    clocked = {name for name, clock in flops if not tied(clock)}
    return clocked, len(flops) - len(clocked)


def uncovered(clocked, ordered):
    """The chain coverage failure, if a clocked scan flop is on no chain or the order names another flop."""
    missing = sorted(clocked - set(ordered))
    foreign = sorted(set(ordered) - clocked)
    if not missing and not foreign:
        return None
    problems = ["%d clocked scan flops in the netlist, %d in the chain order" % (len(clocked), len(ordered))]
    if missing:
        problems.append("%d clocked flops on no chain (first %s)" % (len(missing), missing[0]))
    if foreign:
        problems.append("%d ordered flops that are no clocked scan flop (first %s)" % (len(foreign), foreign[0]))
    return "chain coverage: " + ", ".join(problems)


def instance_span(text, name):
    found = re.search(r"^\s*SDFH\w+\s+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not found:
        fail("flop %s is not in the netlist" % name)
    return found.span(1)


def bypass_flop(text, chain, position):
    """Moves the scan input of the flop at `position` to the flop after it, which then skips it."""
    if not 0 <= position < len(chain) - 1:
        fail("a bypassed flop needs a flop after it in its chain")
    start, end = instance_span(text, chain[position])
    source = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
    start, end = instance_span(text, chain[position + 1])
    pins = re.sub(r"\.SI\([^()]*\)", lambda match: ".SI(%s)" % source, text[start:end])
    if pins == text[start:end]:
        fail("the scan input of %s already comes from %s" % (chain[position + 1], source))
    return text[:start] + pins + text[end:]


def cut_scan_input(text, chain, position):
    """Leaves the scan input of the flop at `position` unconnected."""
    start, end = instance_span(text, chain[position])
    pins = re.sub(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    if pins == text[start:end]:
        fail("the scan input of %s is already open" % chain[position])
    return text[:start] + pins + text[end:]


# CELL MODELS
# The kit has Verilog models of its RVT cells only. Each LVT and SLVT cell that the netlist uses becomes a
# wrapper round its RVT twin, which has the same function, and the kit's files are read where they lie.
def cell_models(work, text):
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's cell models can't be found")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = []
    for group in CELL_GROUPS:
        found = sorted(folder.glob("asap7sc7p5t_%s_RVT_TT_*.v" % group))
        if not found:
            fail("no %s RVT cell models in %s" % (group, folder))
        files.append(found[-1])

    ports = {}
    constants = {}
    registers = {}
    for path in files:
        for found in re.finditer(r"^module (\w+)_ASAP7_75t_R \(([^)]*)\);(.*?)^endmodule", path.read_text(),
                                 re.M | re.S):
            declarations = re.findall(r"^\s*(input|output)\s+([^;]+);", found.group(3), re.M)
            ports[found.group(1)] = [(direction, pin.strip()) for direction, pins in declarations
                                     for pin in pins.split(",")]
            constants[found.group(1)] = dict(re.findall(r"^\s*buf\s*\(\s*(\w+)\s*,\s*1'b([01])\s*\)",
                                                        found.group(3), re.M))
            registers[found.group(1)] = re.search(r"^\s*altos_dff\s*\(", found.group(3), re.M) is not None

    # Tie nets are found from the models' pin directions and constant outputs, in the form of a Liberty view.
    cells = {}
    for cell, vt in set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s", text, re.M)):
        if cell in ports:
            cells["%s_ASAP7_75t_%s" % (cell, vt)] = {"pins": {pin: direction for direction, pin in ports[cell]},
                                                    "functions": constants[cell], "ff": registers[cell]}

    used = sorted(set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", text, re.M)))
    missing = sorted({cell for cell, _ in used if cell not in ports})
    if missing:
        fail("the kit has no model of %s" % ", ".join(missing))
    wrappers = []
    for cell, vt in used:
        pins = ports[cell]
        wrappers.append("module %s_ASAP7_75t_%s (%s);\n" % (cell, vt, ", ".join(pin for _, pin in pins)))
        wrappers += ["  %s %s;\n" % (direction, pin) for direction, pin in pins]
        connections = ", ".join(".%s(%s)" % (pin, pin) for _, pin in pins)
        wrappers.append("  %s_ASAP7_75t_R twin (%s);\nendmodule\n\n" % (cell, connections))
    wrapper_file = work / "vt_wrappers.v"
    wrapper_file.write_text("".join(wrappers))
    return [str(path) for path in [*files, wrapper_file]], cells


# SIMULATION
def simulate(simulator, sources, chains, folder, limit):
    lengths = ["+length%d=%d" % (index, len(members)) for index, members in enumerate(chains)]
    command = simulator + sources + lengths
    log = folder / "shift.log"
    (folder / "command.sh").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=limit)
        except subprocess.TimeoutExpired:
            fail("the simulator gave no verdict within %d s, see %s" % (limit, log))
        except OSError as error:
            fail("the simulator can't be started: %s" % error)
    seconds = time.monotonic() - start
    lines = [line.rstrip() for line in open(log, errors="replace")]
    verdicts = [line for line in lines if line.startswith((PASS_LINE, FAIL_LINE))]
    verdict = verdicts[-1] if len(verdicts) == 1 else "no single verdict (%d found), see %s" % (len(verdicts), log)
    return result.returncode, lines, verdict, seconds


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlist.")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the sources it is given")
    parser.add_argument("--netlist", default="build/nowra_dss/final.v")
    parser.add_argument("--order", default="build/nowra_dss/scan_order_cts.txt")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--macro-models", nargs="+", required=True, help="models of the level's macros")
    parser.add_argument("--bad", default="tests/cases/scan_shift_bad.toml", help="cases that must fail")
    parser.add_argument("--skip-bad", action="store_true", help="run the stitched netlist only")
    parser.add_argument("--time-limit", type=int, default=900, help="seconds allowed for each run")
    arguments = parser.parse_args()

    simulator = shlex.split(arguments.simulator)
    if not simulator:
        fail("no simulator command")
    netlist = ROOT / arguments.netlist
    order = ROOT / arguments.order
    work = ROOT / arguments.work
    for path in (netlist, order):
        if not path.exists():
            fail("%s is missing; it comes from the routed database" % path)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_order(order)
    text = netlist.read_text()

    # EVERY CLOCKED FLOP ON A CHAIN
    ordered = [name for members in chains for name in members]
    if len(set(ordered)) != len(ordered):
        fail("%s names a flop twice" % order)
    models, cells = cell_models(work, text)
    try:
        clocked, left_out = clocked_flops(text, cells)
    except Refused as refusal:
        fail("can't read %s: %s" % (netlist, refusal))
    print("scan shift: %d flops left out: clock pin on a tie net" % left_out)
    problem = uncovered(clocked, ordered)
    if problem:
        fail(problem)

    # STITCHED NETLIST
    print("scan shift: simulator: %s" % shlex.join(simulator))
    shared = [*models, *(str(ROOT / path) for path in arguments.macro_models)]
    folder = work / "stitched"
    folder.mkdir(exist_ok=True)
    code, lines, verdict, seconds = simulate(simulator, [*shared, str(netlist), BENCH], chains, folder,
                                             arguments.time_limit)
    print("\n".join(line for line in lines if line.startswith(("chain", PASS_LINE, FAIL_LINE))))
    passed = code == 0 and verdict.startswith(PASS_LINE)
    if not passed:
        print("\n".join(lines[-10:]))
        print("stitched netlist: simulator exit %d, %s" % (code, verdict))
    print("stitched netlist: %.0f s" % seconds)

    # BAD CASES
    if not arguments.skip_bad:
        with open(ROOT / arguments.bad, "rb") as handle:
            cases = tomllib.load(handle)["case"]
        for case in cases:
            # Chain coverage alone judges this case, because a clocked flop off every chain leaves the shift intact.
            if case["change"] == "spare_clocked":
                try:
                    spare_text, spare, clock = clock_spare_flop(text, cells)
                    problem = uncovered(clocked_flops(spare_text, cells)[0], ordered)
                except Refused as refusal:
                    print("bad case %s: FAIL: can't be applied, %s" % (case["name"], refusal))
                    passed = False
                    continue
                if problem:
                    print("bad case %s: refused (%s, after %s joined %s)" % (case["name"], problem, spare, clock))
                else:
                    print("bad case %s: NOT refused (%s joined %s)" % (case["name"], spare, clock))
                    passed = False
                continue

            folder = work / case["name"]
            folder.mkdir(exist_ok=True)
            chain = case["chain"]
            if not 0 <= case["position"] < len(chains[chain]):
                fail("case %s: chain %d has no flop %d" % (case["name"], chain, case["position"]))
            broken = chains
            edited = netlist
            if case["change"] == "order":
                broken = [list(members) for members in chains]
                del broken[chain][case["position"]]
            elif case["change"] in ("bypass", "cut"):
                change = bypass_flop if case["change"] == "bypass" else cut_scan_input
                edited = folder / "netlist.v"
                edited.write_text(change(text, chains[chain], case["position"]))
            else:
                fail("case %s: unknown change %s" % (case["name"], case["change"]))
            code, case_lines, case_verdict, seconds = simulate(simulator, [*shared, str(edited), BENCH], broken,
                                                               folder, arguments.time_limit)
            wrong = [line for line in case_lines if line.startswith("chain") and "WRONG" in line]
            if code != 0 and case_verdict.startswith(FAIL_LINE) and wrong:
                print("bad case %s: refused (%s) in %.0f s" % (case["name"], "; ".join(wrong), seconds))
            else:
                print("bad case %s: NOT refused (simulator exit %d, %s)" % (case["name"], code, case_verdict))
                passed = False

    print("scan shift: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
