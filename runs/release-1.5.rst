Release 1.5
===========

Release 1.5 is commit 740b577: release 1.4.1's design, grades, ports, macro placement and outline with 25 clusters of spare cells (``runs/spares.rst``). ``make signoff ECO_RECORD=--record`` ran on a clean clone of that commit, with an empty ``build/`` and an empty HOME, at eight threads, in 146 minutes, while CI ran on another clean clone of the same commit at four threads (31 minutes, passed). It built the layout once, ran the whole sign-off of ``nowra_dss`` and ``nowra_dss_1100`` on it and then the own checks, and went on to ECO 2 (``runs/release-1.6.rst``). The layout came out the same, byte for byte, as that of the first clean clone of commit e760037, whose flow it shares: ``final.def`` 49062cbb and ``synth.v`` 244b82ab (first eight digits of the SHA-1). Synthesis is release 1.4.1's netlist, since no RTL, constraint or synthesis setting changed.

The last lines of each part of ``make signoff``::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    all checks passed
    MISS fast: clk_core insertion 255.2 ps, window 280 to 350 ps, judged at typical only
    MISS fast: clk_mem insertion 254.6 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_core insertion 382.1 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_mem insertion 381.1 ps, window 280 to 350 ps, judged at typical only
    all clock checks passed
    There are 1792 hold cells of 145.3 um2, 2.06% of the 7061.9 um2 of 44498 standard cells (limit 8%).
    XCHECK PASS: 40 samples, no unknown control output
    SCAN SHIFT PASS: 16 chains, 9243 flops, 866 scan_clk cycles
    bad case spare_flop_clocked: refused (chain coverage: 9244 clocked scan flops in the netlist, 9243 in ...
    SCAN ENABLE PASS: build/nowra_dss/final.v
    bad case spare_flop_clocked: refused (flop spare_00_sdfh is clocked but its SE is on tie net spare_00_lo, ...
    SCAN CHAINS PASS: build/nowra_dss/final.v (13.6 s)
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...

What passes
-----------

.. list-table:: Release 1.5 against release 1.4.1 (run9), sign-off and own checks
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.4.1
     - Release 1.5
   * - Setup at SS, 1.1 GHz (1.0 GHz)
     - no path under +30 ps
     - +50.2 (+141.2) ps
     - +50.6 (+141.6) ps
   * - Hold at FF, TT, SS, functional mode (shift)
     - closed
     - +7.8, +15.7, +11.7 (+7.8, +16.8, +17.3) ps
     - +7.6, +16.4, +13.2 (+7.6, +15.0, +16.2) ps
   * - Hold cells
     - at most 2,047 and 2.47%
     - 1,810, 2.08%
     - 1,792, 2.06%
   * - SLVT share
     - at most 3.1%
     - 1.44%
     - 1.49%
   * - Routed utilization, spares included
     - 51.5 to 52.5%
     - 52.28%
     - 52.40%
   * - Static drop VDD, VSS at 1.0 GHz / 1.1 GHz
     - at most 2.0% per rail
     - 1.75, 1.44 / 1.92, 1.58%
     - 1.75, 1.44 / 1.92, 1.58%
   * - Standard-cell power on the workload, 1.0 / 1.1 GHz
     - no more than 1% over run9's
     - 4.66 / 5.10 mW
     - 4.66 / 5.11 mW (+0.0 and +0.2%)
   * - Insertion at TT, clk_core and clk_mem
     - within 5 ps of run9's
     - 299.3, 299.3 ps
     - 298.2, 297.5 ps
   * - Insertion misses at SS and FF
     - no more than 5 ps larger
     - 383.4, 384.0 and 256.2, 255.6 ps
     - 382.1, 381.1 and 255.2, 254.6 ps (the FF misses 1.0 ps larger)
   * - clk_core to clk_mem match at TT, SS, FF
     - run9's plus 1 ps
     - 0.0, 0.6, 0.6 ps
     - 0.7, 1.0, 0.6 ps
   * - Domain skew at SS, clk_core and clk_mem
     - run9's plus 1 ps
     - 23.6, 10.7 ps
     - 22.2, 11.3 ps
   * - Port-register skew at SS, clk_core, clk_mem, hclk (sign-off's port skew)
     - run9's plus 1 ps
     - 7.2, 3.4, 2.7 (12.8) ps
     - 7.4, 4.2, 2.9 (12.8) ps
   * - Clock-pin slew at TT
     - run9's plus 1 ps
     - 24.3 ps
     - 24.3 ps
   * - Macro paths
     - at least release 1.3.1's slack
     - every figure met
     - every figure met (``make macro-paths`` on t3, the same database)
   * - Router violations
     - 0
     - 0
     - 0
   * - Instances (no fill or decap)
     - about 48,000
     - 48,858
     - 49,189, 381 of them spares

The sign-off's ``record`` check compares both grades with the rows of ``runs/signoff.csv`` that run9 wrote, and every main figure lies within its 2%.

What stays open
---------------

``signoff/pending`` lists the insertion window at SS and FF for both grades, which no buffer tree holds at all three corners, so the design is not signed off. Releases 1.0 to 1.4.1 are left as they were released; none was rebuilt again for this release.
