"""Write the design description of an ECO's patched copy.

The copy under build/ holds the released rtl/, tb/, model/ and tests/ with the ECO's patches applied. The
description is the released design.json with every file of the RTL, the bench, its case data and the model
taken from the copy, and with each bench run told where the copy's case files lie. The specification and the
flow stay those of the project.
"""
import argparse
import json
import sys
from pathlib import Path


def in_copy(copy, path):
    target = Path(copy) / path
    if not target.exists():
        sys.exit(f"FAIL eco design: {path} is not in the copy {copy}")
    return str(target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the released design.json")
    parser.add_argument("--copy", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    design["files"] = [in_copy(args.copy, f) for f in design["files"]]
    design["inc"] = [in_copy(args.copy, f) for f in design["inc"]]
    bench = design["bench"]
    bench["files"] = [in_copy(args.copy, f) for f in bench["files"]]
    bench["inc"] = [in_copy(args.copy, f) for f in bench["inc"]]
    bench["data"] = [in_copy(args.copy, f) for f in bench["data"]]
    cases = in_copy(args.copy, "tests/cases") + "/"
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]
    design["model"] = in_copy(args.copy, design["model"])
    design["spec"] = in_copy(args.copy, design["spec"])
    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
