"""Bound the insertion window of a tree that mixes cell delay with wire delay that no corner changes.

The tree's cells scale with the corner (ratios r_SS and r_FF of their delay to that at TT) while, with the
sign-off command's single RC set, a wire's delay is the same at every corner. A tree of cell delay C at TT and
wire delay W puts its mean at r C + W at each corner. Its latest sink at SS lies a_SS over the mean and its
earliest at FF b_FF under it, as measured. The window asks for

    r_SS C + W + a_SS <= high    and    r_FF C + W - b_FF >= low,

so C can be at most (high - low - a_SS - b_FF) / (r_SS - r_FF), with W = low + b_FF - r_FF C. A single RC
line of delay W has a 10-90% slew of about 2.4 W (t50 = 0.38 RC, t10-90 = 0.9 RC for a distributed line).
"""
import argparse
import re
import statistics
import sys
from pathlib import Path

RC_SLEW_PER_DELAY = 0.9 / 0.38


def read_split(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            sys.exit(f"FAIL clock bound: {path}: unreadable line {line!r}")
        rows.append([float(word) for word in words[1:]])
    if not rows:
        sys.exit(f"FAIL clock bound: {path} has no registers")
    return [statistics.mean(column) for column in zip(*rows)], len(rows)


def read_clock(path, clock):
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"clock {clock} registers \d+ insertion ([\d.]+) earliest ([\d.]+) latest ([\d.]+) skew ([\d.]+)", line)
        if match:
            return [float(value) for value in match.groups()]
    sys.exit(f"FAIL clock bound: no {clock} line in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--split", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--clocks", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--window", nargs=2, type=float, default=[280.0, 350.0])
    parser.add_argument("--slew-limit", type=float, default=60.0, help="clock pin slew limit at TT, ps")
    args = parser.parse_args()

    (cell_ss, root_ss, wire_ss), count = read_split(args.split[0])
    (cell_tt, root_tt, wire_tt), _ = read_split(args.split[1])
    (cell_ff, root_ff, wire_ff), _ = read_split(args.split[2])
    mean_ss, _, latest_ss, skew_ss = read_clock(args.clocks[0], "clk_core")
    mean_tt, _, _, _ = read_clock(args.clocks[1], "clk_core")
    mean_ff, earliest_ff, _, skew_ff = read_clock(args.clocks[2], "clk_core")
    low, high = args.window

    ratio_ss = cell_ss / cell_tt
    ratio_ff = cell_ff / cell_tt
    above = latest_ss - mean_ss
    below = mean_ff - earliest_ff
    cell_max = (high - low - above - below) / (ratio_ss - ratio_ff)
    wire_needed = low + below - ratio_ff * cell_max
    spread_cells = cell_tt - root_tt

    print(f"clock bound: {count} clk_core registers sampled, cell and wire delay without derates")
    print(f"clock bound: cell delay TT {cell_tt:.1f} ps (root insertion buffers {root_tt:.1f}, fan-out {spread_cells:.1f}),"
          f" wire {wire_tt:.1f} ps")
    print(f"clock bound: cell ratios SS/TT {ratio_ss:.3f}, FF/TT {ratio_ff:.3f}; wire SS {wire_ss:.1f}, FF {wire_ff:.1f} ps")
    print(f"clock bound: latest sink {above:.1f} ps over the mean at SS (skew {skew_ss:.1f}), earliest {below:.1f} ps under"
          f" it at FF (skew {skew_ff:.1f})")
    print(f"clock bound: largest cell delay at TT {cell_max:.1f} ps, with {wire_needed:.1f} ps of wire delay at every"
          f" corner, {cell_max + wire_needed:.1f} ps at TT")
    print(f"clock bound: the tree's own fan-out cells take {spread_cells:.1f} ps at TT, "
          f"{spread_cells - cell_max:+.1f} ps against the bound")
    single = RC_SLEW_PER_DELAY * wire_needed
    print(f"clock bound: {wire_needed:.1f} ps of wire in one RC line gives about {single:.0f} ps of slew, "
          f"{single / args.slew_limit:.1f} times the {args.slew_limit:.0f} ps clock pin limit")
    room = cell_max - spread_cells
    print(f"clock bound: {'room' if room > 0 else 'no room'} for wire delay inside the slew limit "
          f"({room:+.1f} ps of cell delay left for the repeaters that the wire would need)")


if __name__ == "__main__":
    main()
