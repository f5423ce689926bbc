Release 1.3
===========

Release 1.3 is commit 148978d: one layout built at 1.1 GHz and signed off at 1.0 and 1.1 GHz, with ECO 1 in
the mainline (``runs/speed-grade.rst``). ``make signoff`` ran on a clean clone of that commit, with an empty
``build/`` and an empty HOME, at eight threads, in 39 minutes. It built the layout once and ran the whole
sign-off of ``nowra_dss`` and ``nowra_dss_1100`` on it and then the own checks. The layout came out the same,
byte for byte, as the one of commit c659048 on which ``signoff run --record`` wrote both grades' rows of
``runs/signoff.csv`` (``final.def`` and ``synth.v`` compared).

The last lines of each part of ``make signoff``::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    all checks passed
    MISS fast: clk_core insertion 260.5 ps, window 280 to 350 ps, judged at typical only
    MISS fast: clk_mem insertion 253.1 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_core insertion 390.2 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_mem insertion 378.4 ps, window 280 to 350 ps, judged at typical only
    all clock checks passed
    There are 2047 hold cells of 170.3 um2, 2.48% of the 6879.2 um2 of 43165 standard cells (limit 8%).
    XCHECK PASS: 40 samples, no unknown control output
    SCAN SHIFT PASS: 16 chains, 9054 flops, 847 scan_clk cycles
    SCAN ENABLE PASS: build/nowra_dss/final.v
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...

Each bad case of the own checks was refused in the same run, the view derate check's included, as the log
shows. ``make signoff`` exited with 0. ``make handoff`` then ran in the same clone and exited with 0: one LEF
and one GDS, six Liberty views that each passed the derate check (2,788 late and 2,788 early delay tables in
func, 2,816 of each in shift), the SDC of each mode at each grade, the netlist, SPEF and hold report.

What passes
-----------

Both grades pass the same 29 checks. Their figures equal those of the ``--record`` runs (``runs/speed-grade.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nowra_dss`` (1.0 GHz)
     - ``nowra_dss_1100`` (1.1 GHz)
   * - Setup at SS, func
     - +150.9 ps
     - +59.9 ps
   * - Hold, worst corner and mode
     - +7.9 ps at FF
     - +7.9 ps at FF
   * - Power at TT, workload run
     - 43.4 mW
     - 47.6 mW
   * - Static IR drop on VDD
     - 1.84%
     - 2.01%

The own checks pass on the database: hold cells, Vt mix, outline and utilization, insertion, match and skew
at three corners, the hold report, the four-state reset check, scan shift through all 16 chains, the
scan-enable proof, the tool boundary and equivalence of the routed netlist with the RTL. Where a check
depends on the period it ran at 1.1 GHz.

CI (``.ci/run``) passed on a clean clone of the same commit in 15 minutes, run beside this ``make signoff``
at four threads.

Release 1.2's commit db2b61a was rebuilt on a clean clone during this release, byte for byte
(``runs/speed-grade.rst``).

Listed in signoff/pending
-------------------------

- The insertion window is missed at SS and FF for both grades, which judge the same trees: 390.2 and 378.4 ps
  at SS, 260.5 and 253.1 ps at FF, against 304.2 and 295.4 ps at TT.
- Placed setup before the placement-stage repair is -353.3 ps, against the plan's aim of about 5% of the
  period. The routed design has +56 ps at 1.1 GHz.

The design is therefore not signed off.
