Release 1.3.1
=============

Release 1.3.1 is commit b0fcb36: release 1.3's grades and ports on a new layout that meets the speed grade
plan's aim for placed timing before repair (``runs/speed-grade.rst``, Placed timing before repair).
``make signoff`` ran on a clean clone of that commit, with an empty ``build/`` and an empty HOME, at eight
threads, in 39 minutes, while CI ran beside it at four. It built the layout once and ran the whole sign-off
of ``nowra_dss`` and ``nowra_dss_1100`` on it and then the own checks. The layout came out the same, byte for
byte, as the one of commit 9fb63ca (run4) on which ``signoff run --record`` wrote both grades' rows of
``runs/signoff.csv``: ``final.def`` b52e9857 and ``synth.v`` 100998a7 (first eight digits of the SHA-1). The
start of the placement-stage repair read -27.7 ps there too (``place_detail_start.rpt``).

The last lines of each part of ``make signoff``::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    all checks passed
    MISS fast: clk_core insertion 257.5 ps, window 280 to 350 ps, judged at typical only
    MISS fast: clk_mem insertion 256.3 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_core insertion 384.5 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_mem insertion 380.0 ps, window 280 to 350 ps, judged at typical only
    all clock checks passed
    There are 2591 hold cells of 206.3 um2, 2.90% of the 7116.4 um2 of 44879 standard cells (limit 8%).
    XCHECK PASS: 40 samples, no unknown control output
    SCAN SHIFT PASS: 16 chains, 9239 flops, 865 scan_clk cycles
    SCAN ENABLE PASS: build/nowra_dss/final.v
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...

Each bad case of the own checks was refused in the same run, as the log shows, and ``make signoff`` ended
without an error. ``make handoff`` then ran in the same clone and exited with 0: one LEF and one GDS, six
Liberty views that each passed the derate check (2,788 late and 2,788 early delay tables in func, 2,816 of
each in shift), the SDC of each mode at each grade, the netlist, SPEF and hold report. The LEF, the views and
SDCs compared, and the netlist are the same, byte for byte, as those of run4 from which the integration
notes were taken (``runs/handoff.rst``, Release 1.3.1).

What passes
-----------

Both grades pass the same 29 checks. Their figures equal those of the ``--record`` runs
(``runs/speed-grade.rst``, Sign-off of run4):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nowra_dss`` (1.0 GHz)
     - ``nowra_dss_1100`` (1.1 GHz)
   * - Setup at SS, func
     - +175.1 ps
     - +84.1 ps
   * - Hold, worst corner and mode
     - +8.1 ps at FF
     - +8.1 ps at FF
   * - Power at TT, workload run
     - 43.9 mW
     - 48.1 mW
   * - Static IR drop on VDD
     - 1.84%
     - 2.02%

The own checks pass on the database: hold cells, Vt mix, outline and utilization (52.6%, within the
specification's 51 to 53%), insertion, match and skew at three corners, the hold report, the four-state reset
check, scan shift through all 16 chains, the scan-enable proof, the tool boundary and equivalence of the
routed netlist with the RTL. Where a check depends on the period it ran at 1.1 GHz.

CI (``.ci/run``) passed on a clean clone of the same commit in 14 minutes, at four threads.

Listed in signoff/pending
-------------------------

The insertion window is missed at SS and FF for both grades, which judge the same trees: 384.5 and 380.0 ps
at SS, 257.5 and 256.3 ps at FF, against 300.3 and 298.1 ps at TT. The design is therefore not signed off.

Not run
-------

Releases 1.0 to 1.3 were not rebuilt for this release.
