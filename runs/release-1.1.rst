Release 1.1
===========

Release 1.1 is commit 8a7cc97, at ``PHASE_BINS`` 102. ``make signoff`` ran on a clean clone of that commit,
with an empty ``build/`` and an empty HOME, at eight threads: synthesis to GDS in about 3 minutes, then the
whole sign-off and the own checks, about 23 minutes in all. Its routed database is the same, byte for byte, as
the one of commit 792d903 on which ``runs/final-signoff.rst`` was recorded (``final.def`` and ``synth.v``
compared).

The last lines of ``make signoff``::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    all checks passed
    MISS fast: clk_core insertion 260.9 ps, window 280 to 350 ps, judged at typical only
    MISS fast: clk_mem insertion 257.6 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_core insertion 390.3 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_mem insertion 382.3 ps, window 280 to 350 ps, judged at typical only
    all clock checks passed
    cell mix and clock checks refused their bad cases, as they should
    floorplan check refused the bad floorplan, as it should
    There are 1976 hold cells of 166.7 um2, 2.47% of the 6749.3 um2 of 43052 standard cells (limit 8%).
    hold report refused the cells that have no class, as it should
    reset check refused the design that was never reset, as it should
    bad case order_missing_flop: refused (chain  6: WRONG, expected 582 flops not inverted, scan_out shows 583 flops inverted) in 1 s
    bad case netlist_bypassed_flop: refused (chain 11: WRONG, expected 585 flops inverted, scan_out shows 584 flops not inverted) in 1 s
    bad case netlist_open_scan_input: refused (chain  3: WRONG, 583 flops, and scan_out is still unknown at cycle 840, 258 cycles after the flush) in 1 s
    SCAN ENABLE PASS: build/nowra_dss/final.v
    bad case se_from_data: refused (flop \u_bsc.arrival$_SDFF_PP0_: NOR2x1_ASAP7_75t_L is not a single-input cell with a function)
    bad case se_tied_low: refused (flop \u_ctl_mem.high_half[2].u_capture.q[16]$_SDFF_PP0_ has SE tied to 1'b0)
    bad case se_buffer_inverted: refused (flop \u_bsc.arrival$_SDFF_PP0_: SE is scan_en inverted (1 inversions))
    bad case next_state_swapped: refused (SDFHx3_ASAP7_75t_L with SE at 1 has next_state '(!SI * !SE) + (!SI * !D) + (SE * !D)', which depends on D)

The own checks' log also holds ``XCHECK PASS: 40 samples, no unknown control output`` and ``SCAN SHIFT PASS: 16 chains, 8984 flops, 841 scan_clk cycles``. ``make signoff`` exited with 0. The sign-off's
record check compared this run's figures with ``runs/signoff.csv`` and found all 22 within 2%.

What passes
-----------

The whole sign-off passes all 29 checks that apply to the block: function (lock, design, bench, coverage,
mutants, gatesim), logic (size, equiv, rtl, structure, crossings), layout (placement, macros, grid, routing,
power, ir), decks (drc, lvs), timing (corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions), the goals, among them the die area of 29,100 to 30,250 um2, and the record of
``runs/signoff.csv``. The own checks pass: hold cells, Vt mix, outline and utilization, insertion match and
skew at three corners, the hold report and its bad case, the scan shift of all 16 chains from unknown flops
with its three bad cases, the scan-enable proof with its four bad cases, and the four-state reset check with
its bad case.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (80 bins)
     - Release 1.1 (102 bins)
   * - Placed instances
     - 44,580, 7% under 48,000
     - 47,720, 0.6% under
   * - Die
     - 240.84 x 120.42 um (29,002 um2)
     - 244.08 x 122.04 um (29,788 um2)
   * - Setup at SS
     - +53.7 ps
     - +70.0 ps
   * - Hold at FF, both modes
     - +7.2 ps
     - +8.5 ps
   * - Hold cells
     - 2,630 (3.57%)
     - 1,976 (2.47%)
   * - SLVT share
     - 4.62%
     - 9.36%
   * - Power on the workload
     - 42.8 mW
     - 43.4 mW

The causes of the figures that are worse are in ``runs/final-signoff.rst``.

Listed in signoff/pending
-------------------------

The insertion window is missed at SS and FF, so the design is not signed off. The release goes out from
this routed database with it listed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Rests on
   * - Insertion at SS
     - clk_core 390.3 ps, clk_mem 382.3 ps, against 280 to 350 ps
     - ``make checks`` in this run; three tree attempts in ``runs/clock-trees.rst``
   * - Insertion at FF
     - clk_core 260.9 ps, clk_mem 257.6 ps, against 280 to 350 ps
     - the same

The size row of release 1.0 has left ``signoff/pending``: 102 bins is the routed count nearest 48,000 of
the sizes that keep five histogram buckets (``runs/sizing.rst``).

Runs before the release
-----------------------

The first whole sign-off at 102 bins (commit 86e75d5) failed the electrical check at SS, where a port buffer
that the shift-mode hold stage had made a delay cell read 331 ps of slew against 320, and the bench, whose
cases were still at 100 bins. Commit a9a20eb held the routed hold repair to a slew limit and 792d903
regenerated the cases. The sign-off of 792d903 then failed only its record check against the 80-bin
figures, and the recording run passed. CI (``.ci/run``) passed on a clean clone of commit 72521a7 in 6 min
40 s. The commits after 792d903 up to this release change documents, the view script and ``tools/README.rst``
only, and those after the release, the one that names it among them, change documents only.
