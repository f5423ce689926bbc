"""Write the design description of the 1.1 GHz speed grade, design_1100.json, from design.json.

The grade's description is the statement of work's with the clock periods and targets of the faster grade:
clk_core 0.909 ns and clk_mem 1.818 ns, and hclk 4.562 ns, the period at which the bench runs it at that
clk_core period (5.0185 periods). Everything else is taken over unchanged. With --check the committed file
must equal what this script writes, and the script fails if it does not.
"""
import argparse
import json
import sys
from pathlib import Path

GRADE_CLOCKS_NS = {"clk_core": 0.909, "clk_mem": 1.818, "hclk": 4.562}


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
    return json.dumps(graded, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--output", default="design_1100.json")
    parser.add_argument("--check", action="store_true", help="compare with the committed file, write nothing")
    args = parser.parse_args()

    text = grade_design(json.loads(Path(args.design).read_text()))
    if args.check:
        output = Path(args.output)
        if not output.exists() or output.read_text() != text:
            sys.exit(f"FAIL grade design: {args.output} differs from what scripts/grade_design.py writes")
        print(f"grade design: {args.output} is what scripts/grade_design.py writes")
        return
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
