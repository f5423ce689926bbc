Release 1.0
===========

Release 1.0 is commit 7a91df2. ``make signoff`` ran on a clean clone of that commit, with an empty
``build/`` and an empty HOME, at eight threads: synthesis to GDS in about 8 minutes, then the whole sign-off
and the own checks, about 19 minutes in all. Its routed database is the same, byte for byte, as the one of commit ef6b69d on which
``runs/final-signoff.rst`` was recorded (``final.def`` and ``synth.v`` compared).

The last lines of ``make signoff``::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    all checks passed
    MISS fast: clk_core insertion 255.1 ps, window 280 to 350 ps, judged at typical only
    MISS fast: clk_mem insertion 261.4 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_core insertion 381.2 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_mem insertion 390.4 ps, window 280 to 350 ps, judged at typical only
    all clock checks passed
    cell mix and clock checks refused their bad cases, as they should
    floorplan check refused the bad floorplan, as it should
    There are 2630 hold cells of 225.9 um2, 3.57% of the 6331.0 um2 of 39973 standard cells (limit 8%).
    hold report refused the cells that have no class, as it should
    reset check refused the design that was never reset, as it should
    bad case order_missing_flop: refused (chain  6: WRONG, expected 539 flops inverted, scan_out shows 540 flops not inverted) in 1 s
    bad case netlist_bypassed_flop: refused (chain 11: WRONG, expected 585 flops inverted, scan_out shows 584 flops not inverted) in 1 s
    bad case netlist_open_scan_input: refused (chain  3: WRONG, 540 flops, and scan_out is still unknown at cycle 840, 301 cycles after the flush) in 1 s

The own checks' log also holds ``XCHECK PASS: 40 samples, no unknown control output`` and ``SCAN SHIFT PASS:
16 chains, 8556 flops, 841 scan_clk cycles``. ``make signoff`` exited with 0. The sign-off's record check
compared this run's figures with ``runs/signoff.csv`` and found all 22 within 2%.

What passes
-----------

The whole sign-off passes all 29 checks that apply to the block: function (lock, design, bench, coverage,
mutants, gatesim), logic (size, equiv, rtl, structure, crossings), layout (placement, macros, grid, routing,
power, ir), decks (drc, lvs), timing (corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions), the goals, among them the die area, and the record of ``runs/signoff.csv``. The own checks pass: hold cells, Vt mix, outline and
utilization, insertion match and skew at three corners, the hold report and its bad case, the scan shift of
all 16 chains from unknown flops with its three bad cases, and the four-state reset check with its bad case.

Listed in signoff/pending
-------------------------

These targets are missed, so the design is not signed off. The release goes out from this routed database
with them listed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Rests on
   * - Insertion at SS
     - clk_core 381.2 ps, clk_mem 390.4 ps, against 280 to 350 ps
     - ``make checks`` in this run; three tree attempts in ``runs/clock-trees.rst``
   * - Insertion at FF
     - clk_core 255.1 ps, clk_mem 261.4 ps, against 280 to 350 ps
     - the same
   * - Placed instances
     - 44,580 against the estimated 48,000
     - this run; ``runs/sizing.rst``

Runs before the release
-----------------------

``make signoff`` first passed on clean clones of commits 0aee4c4 and 400152d, with the routed hold margin
at 2 ps and +1.2 ps of hold at FF. Between the two, a CI run failed: the floorplan check of CI, on the
placed database, read 50.4% utilization against the new one-point tolerance, before the trees and the hold
cells that bring it to 51.7%, and commit 400152d gave the placed check room for them. Commit ef6b69d then
raised the routed hold margin to 9 ps, which leaves 7.2 ps at FF, and ``make signoff`` ran again on commit
7a91df2, which records it. The commit that names this release adds only documents: this record and the
README's status.
