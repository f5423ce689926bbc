"""Write the design descriptions of the speed grades and of the derivative from design.json.

design.json describes the mainline nowra_dss at the statement of work's grade. This script derives:

- design_1100.json, the mainline at the 1.1 GHz grade: clk_core 0.909 ns and clk_mem 1.818 ns, and hclk
  4.562 ns, the period at which the bench runs it at that clk_core period (5.0185 periods);
- designs/nowra_dss_w256.json and designs/nowra_dss_w256_1100.json, the derivative with the pattern store in two
  256x256 macros at both grades: the mainline's files with the pattern store and its macro wrapper replaced by
  the derivative's own (rtl/w256/), and its macro list.

Everything else is taken over unchanged. With --check every committed file must equal what this script
writes, and the script fails if one does not.
"""
import argparse
import json
import sys
from pathlib import Path

GRADE_CLOCKS_NS = {"clk_core": 0.909, "clk_mem": 1.818, "hclk": 4.562}

# The derivative's files in place of the mainline's, and its macros in place of the mainline's.
DERIVATIVE_FILES = {
    "rtl/oex_pattern_store.sv": "rtl/w256/oex_pattern_store.sv",
    "rtl/sram_256x128.sv": "rtl/w256/sram_256x256.sv",
}
DERIVATIVE_MACROS = {"fakeram_256x128": "fakeram7_256x256"}


def grade_design(design):
    graded = json.loads(json.dumps(design))
    seen = set()
    for clock in graded["clocks"]:
        period = GRADE_CLOCKS_NS.get(clock["port"])
        if period is None:
            continue
        if clock["period_ns"] is None:
            sys.exit(f"FAIL grade design: {clock['port']} has no period in the base description")
        clock["period_ns"] = period
        clock["target_ns"] = period
        seen.add(clock["port"])
    missing = set(GRADE_CLOCKS_NS) - seen
    if missing:
        sys.exit(f"FAIL grade design: no clock {', '.join(sorted(missing))} in the base description")
    return graded


def derive(design):
    derived = json.loads(json.dumps(design))
    for old, new in {**DERIVATIVE_FILES, **DERIVATIVE_MACROS}.items():
        where = derived["files"] if old in DERIVATIVE_FILES else derived["macros"]
        if where.count(old) != 1:
            sys.exit(f"FAIL grade design: {old} is not once in the base description")
        where[where.index(old)] = new
    for path in derived["files"]:
        if not Path(path).exists():
            sys.exit(f"FAIL grade design: {path} does not exist")
    return derived


def text(design):
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--check", action="store_true", help="compare with the committed files, write nothing")
    args = parser.parse_args()

    base = json.loads(Path(args.design).read_text())
    outputs = {
        "design_1100.json": grade_design(base),
        "designs/nowra_dss_w256.json": derive(base),
        "designs/nowra_dss_w256_1100.json": derive(grade_design(base)),
    }
    failed = False
    for name, design in outputs.items():
        if args.check:
            output = Path(name)
            if not output.exists() or output.read_text() != text(design):
                print(f"FAIL grade design: {name} differs from what scripts/grade_design.py writes")
                failed = True
            else:
                print(f"grade design: {name} is what scripts/grade_design.py writes")
        else:
            Path(name).parent.mkdir(exist_ok=True)
            Path(name).write_text(text(design))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
