#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
VT_GROUPS = [(vt, group) for vt in ("LVT", "SLVT", "RVT") for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")]
MACRO_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv"]
BENCH = "tb/scan_shift_tb.sv"
PASS_LINE = "SCAN SHIFT PASS"
FAIL_LINE = "SCAN SHIFT FAIL"


def fail(text):
    print("scan shift: FAIL: " + text)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        fail("%s exited with %d, see %s" % (command[0], result.returncode, log))


# CHAIN ORDER
def read_order(path):
    """Flop names of each chain in shift order, as the scan stitch writes them: a chain index and a DEF name."""
    chains = [[] for _ in range(CHAINS)]
    with open(path) as order:
        for line in order:
            words = line.split()
            if not words:
                continue
            index = int(words[0])
            if len(words) != 2 or not 0 <= index < CHAINS:
                fail("%s: line '%s' is not a chain index and a flop" % (path, line.strip()))
            chains[index].append(words[1].replace("\\", ""))
    empty = [str(index) for index, members in enumerate(chains) if not members]
    if empty:
        fail("%s has no flops for chain %s" % (path, ", ".join(empty)))
    return chains


# NETLIST
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def scan_flops(text):
    return {name.lstrip("\\") for name in re.findall(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}


def instance_span(text, name):
    found = re.search(r"^\s*SDFH\w+\s+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not found:
        fail("flop %s is not in the netlist" % name)
    return found.span(1)


def bypass_flop(text, chain, position):
    """Moves the scan input of the flop after `position` to the scan input of the flop at `position`."""
    if not 0 <= position < len(chain) - 1:
        fail("a bypassed flop needs a flop after it in its chain")
    start, end = instance_span(text, chain[position])
    source = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
    start, end = instance_span(text, chain[position + 1])
    pins = re.sub(r"\.SI\([^()]*\)", lambda match: ".SI(%s)" % source, text[start:end])
    if pins == text[start:end]:
        fail("the scan input of %s already comes from %s" % (chain[position + 1], source))
    return text[:start] + pins + text[end:]


# CELL MODELS
# The Liberty reader gives no model for a clock gate, whose latch is described by a state table, so each clock
# gate that the netlist uses gets this one.
CLOCK_GATE = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
"""


def clock_gate_models(work, text):
    names = sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", text, re.M)))
    models = work / "clock_gates.sv"
    models.write_text("\n".join(CLOCK_GATE.format(name=name) for name in names))
    return models


def cell_models(work):
    """Verilog models of the kit's cells, made from the typical Liberty files."""
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's Liberty files can't be found")
    library = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for vt, group in VT_GROUPS:
        found = sorted(library.glob("asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, vt)))
        if not found:
            fail("no %s %s typical Liberty file in %s" % (group, vt, library))
        files.append(found[0])
    models = work / "cells.v"
    if models.exists() and all(models.stat().st_mtime > path.stat().st_mtime for path in files):
        return models
    script = "".join("read_liberty -ignore_miss_func %s; " % path for path in files)
    run(["yosys", "-q", "-p", script + "write_verilog -noattr %s" % models], work / "cells.log")
    return models


# SIMULATION
def build(work, models, netlist, threads):
    objects = work / "obj"
    gates = clock_gate_models(work, netlist.read_text())
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--top-module", "scan_shift_tb",
               "--Mdir", str(objects), "-o", "scan_shift", str(models), str(gates), *MACRO_MODELS, str(netlist), BENCH]
    run(command, work / "build.log")
    return objects / "scan_shift"


def simulate(binary, chains, log):
    lengths = ["+length%d=%d" % (index, len(members)) for index, members in enumerate(chains)]
    with open(log, "w") as handle:
        subprocess.run([str(binary), "+verilator+rand+reset+2", "+verilator+seed+7", *lengths], stdout=handle,
                       stderr=subprocess.STDOUT, cwd=ROOT)
    lines = [line.rstrip() for line in open(log) if not line.startswith("- ")]
    verdicts = [line for line in lines if line.startswith((PASS_LINE, FAIL_LINE))]
    return lines, verdicts[-1] if verdicts else "no verdict, see %s" % log


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlist.")
    parser.add_argument("--netlist", default="build/nowra_dss/placed.v")
    parser.add_argument("--order", default="build/nowra_dss/scan_order.txt")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--bad", default="tests/cases/scan_shift_bad.toml", help="cases that must fail")
    parser.add_argument("--skip-bad", action="store_true", help="run the stitched netlist only")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    netlist = ROOT / arguments.netlist
    order = ROOT / arguments.order
    work = ROOT / arguments.work
    for path in (netlist, order):
        if not path.exists():
            fail("%s is missing; it comes from the flow through placement" % path)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_order(order)
    text = netlist.read_text()

    # EVERY FLOP ON A CHAIN
    ordered = [name for members in chains for name in members]
    flops = scan_flops(text)
    if len(set(ordered)) != len(ordered):
        fail("%s names a flop twice" % order)
    if set(ordered) != flops:
        fail("%d scan flops in the netlist, %d in the chain order, %d of them in only one" % (
            len(flops), len(ordered), len(flops ^ set(ordered))))

    # STITCHED NETLIST
    models = cell_models(work)
    (work / "stitched").mkdir(exist_ok=True)
    binary = build(work / "stitched", models, netlist, arguments.threads)
    lines, verdict = simulate(binary, chains, work / "stitched" / "shift.log")
    print("\n".join(lines))
    passed = verdict.startswith(PASS_LINE)

    # BAD CASES
    if not arguments.skip_bad:
        with open(ROOT / arguments.bad, "rb") as handle:
            cases = tomllib.load(handle)["case"]
        for case in cases:
            folder = work / case["name"]
            folder.mkdir(exist_ok=True)
            chain = case["chain"]
            if not 0 <= case["position"] < len(chains[chain]):
                fail("case %s: chain %d has no flop %d" % (case["name"], chain, case["position"]))
            if case["change"] == "order":
                broken = [list(members) for members in chains]
                del broken[chain][case["position"]]
                case_binary = binary
            elif case["change"] == "netlist":
                broken = chains
                edited = folder / "netlist.v"
                edited.write_text(bypass_flop(text, chains[chain], case["position"]))
                case_binary = build(folder, models, edited, arguments.threads)
            else:
                fail("case %s: unknown change %s" % (case["name"], case["change"]))
            case_lines, case_verdict = simulate(case_binary, broken, folder / "shift.log")
            wrong = [line for line in case_lines if "WRONG" in line]
            if case_verdict.startswith(FAIL_LINE):
                print("bad case %s: fails as it must (%s)" % (case["name"], "; ".join(wrong)))
            else:
                print("bad case %s: NOT caught (%s)" % (case["name"], case_verdict))
                passed = False

    print("scan shift: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
