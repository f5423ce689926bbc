Release 1.4.1
=============

Release 1.4.1 is commit a76baf9: release 1.4's function, grades, ports, macro placement and outline on the layout of the recovery's second round, which meets every aim of the recovery (``runs/recovery.rst``, section Second round). ``make signoff`` ran on a clean clone of that commit, with an empty ``build/`` and an empty HOME, at eight threads, in 44 minutes, while CI ran beside it at four (18 minutes). It built the layout once and ran the whole sign-off of ``nowra_dss`` and ``nowra_dss_1100`` on it and then the own checks. The layout came out the same, byte for byte, as run9 (commit e5ef048), on which ``signoff run --record`` wrote both grades' rows of ``runs/signoff.csv``: ``final.def`` 9cc90ecc and ``synth.v`` 244b82ab (first eight digits of the SHA-1).

The last lines of each part of ``make signoff``::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    all checks passed
    MISS fast: clk_core insertion 256.2 ps, window 280 to 350 ps, judged at typical only
    MISS fast: clk_mem insertion 255.6 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_core insertion 383.4 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_mem insertion 384.0 ps, window 280 to 350 ps, judged at typical only
    all clock checks passed
    There are 1810 hold cells of 146.4 um2, 2.08% of the 7027.9 um2 of 44167 standard cells (limit 8%).
    XCHECK PASS: 40 samples, no unknown control output
    SCAN SHIFT PASS: 16 chains, 9243 flops, 866 scan_clk cycles
    SCAN ENABLE PASS: build/nowra_dss/final.v
    SCAN CHAINS PASS: build/nowra_dss/final.v (10.6 s)
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...

Each bad case of the own checks was refused in the same run, and ``make signoff`` ended without an error. ``make handoff`` and ``make handoff-reading`` then ran in the same clone and exited with 0. The hand-off folder's LEF, netlist, four SDCs and the Liberty views compared are the same, byte for byte, as those of run9 from which the integration notes were taken, and the reading's summary differs from run9's only in the folder named in its first line (``runs/handoff.rst``, Release 1.4.1).

What passes
-----------

Both grades pass the same 29 checks. Their figures equal those of the ``--record`` runs on run9:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nowra_dss`` (1.0 GHz)
     - ``nowra_dss_1100`` (1.1 GHz)
   * - Setup at SS, func
     - +141.2 ps
     - +50.2 ps
   * - Hold, worst corner and mode
     - +7.8 ps at FF
     - +7.8 ps at FF
   * - Power at TT, workload run (standard cells)
     - 42.4 mW (4.66 mW)
     - 46.5 mW (5.10 mW)
   * - Static IR drop on VDD, VSS
     - 1.75%, 1.44%
     - 1.92%, 1.58%
   * - Standard-cell area
     - 7,027.9 um2
     - the same layout

The own checks give 1,810 hold cells (2.08% of the standard-cell area), 1.44% SLVT, 52.3% utilization, the clk_core to clk_mem match at 0.0 ps at TT and domain skew at SS of 23.6 ps (clk_core) and 10.7 ps (clk_mem).

What stays open
---------------

``signoff/pending`` lists the insertion window at SS and FF for both grades, which no buffer tree holds at all three corners, so the design is not signed off. Every aim of the recovery is met. Releases 1.3.1 and 1.4 are left as they were released, at commits b0fcb36 and 1fd8932; neither was rebuilt again for this release.
