Release 1.4
===========

Release 1.4 is commit 1fd8932: release 1.3.1's function, grades, ports and outline on a layout that takes back hold cells, Vt share, area, power and static drop (``runs/recovery.rst``). ``make signoff`` ran on a clean clone of that commit, with an empty ``build/`` and an empty HOME, at eight threads, in 42 minutes, while CI ran beside it at four (18 minutes). It built the layout once and ran the whole sign-off of ``nowra_dss`` and ``nowra_dss_1100`` on it and then the own checks. The layout came out the same, byte for byte, as run6 (commit ffbcd18), on which ``signoff run --record`` wrote both grades' rows of ``runs/signoff.csv``: ``final.def`` f32edb42 and ``synth.v`` ea242ac3 (first eight digits of the SHA-1). The start of the placement-stage repair read -27.4 ps there too (``place_detail_start.rpt``).

The last lines of each part of ``make signoff``::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    all checks passed
    MISS fast: clk_core insertion 254.4 ps, window 280 to 350 ps, judged at typical only
    MISS fast: clk_mem insertion 251.4 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_core insertion 380.8 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_mem insertion 375.2 ps, window 280 to 350 ps, judged at typical only
    all clock checks passed
    There are 2299 hold cells of 179.6 um2, 2.53% of the 7090.5 um2 of 44739 standard cells (limit 8%).
    XCHECK PASS: 40 samples, no unknown control output
    SCAN SHIFT PASS: 16 chains, 9243 flops, 866 scan_clk cycles
    SCAN ENABLE PASS: build/nowra_dss/final.v
    SCAN CHAINS PASS: build/nowra_dss/final.v (10.2 s)
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...

Each bad case of the own checks was refused in the same run, the chain-rule check's among them, and ``make signoff`` ended without an error. ``make handoff`` then ran in the same clone and exited with 0. Its LEF, netlist, SDCs and the Liberty views compared are the same, byte for byte, as those of run6 from which the integration notes were taken (``runs/handoff.rst``, Release 1.4).

What passes
-----------

Both grades pass the same 29 checks. Their figures equal those of the ``--record`` runs on run6:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nowra_dss`` (1.0 GHz)
     - ``nowra_dss_1100`` (1.1 GHz)
   * - Setup at SS, func
     - +139.5 ps
     - +48.5 ps
   * - Hold, worst corner and mode
     - +8.1 ps at FF
     - +8.1 ps at FF
   * - Power at TT, workload run (standard cells)
     - 42.6 mW (4.83 mW)
     - 46.7 mW (5.30 mW)
   * - Static IR drop on VDD, VSS
     - 1.74%, 1.44%
     - 1.91%, 1.58%
   * - Standard-cell area
     - 7,090.5 um2
     - the same layout

What stays open
---------------

``signoff/pending`` lists, with their figures and causes, the insertion window at SS and FF for both grades, and four of the recovery's aims: hold cells (2,299 and 2.53% against 2,047 and 2.47%), the SLVT share (3.80% against 3.1%), the clock figures that were to be no worse than release 1.3.1's (match, domain skew and clk_mem's port-register skew), and the macro paths whose slack fell with the new placement. The design is therefore not signed off. Release 1.3.1 is left as it was released, at commit b0fcb36; it was not rebuilt again for this release.
