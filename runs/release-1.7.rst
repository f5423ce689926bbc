Release 1.7
===========

Release 1.7 is commit 41963ab: ECO 2 merged into the mainline RTL, the derivative ``nowra_dss_w256`` with its pattern store in two ``fakeram7_256x256`` macros, release 1.5's pins on both levels, and hold repair with the RVT delay cells (Nowra-DSS plan, section Release 1.7). ``make signoff RECORD=--record`` ran on a clean clone of that commit, with an empty ``build/`` and an empty HOME, at eight threads, from 23:07 to 01:12 (124 minutes). It built both levels side by side in 7 minutes and ran the whole sign-off of the four configurations one at a time, since each writes its rows of the record, in 25 to 32 minutes each. Each level's own checks followed its two sign-offs, and ``make drop-in`` ended the run with return code 0. The layouts came out byte for byte as the trial layouts m6 and w8 (``runs/derivative.rst``), built at the same commit's files: final DEF 75aa3574 (``nowra_dss``) and 25678ad0 (``nowra_dss_w256``), first eight digits of the SHA-1.

The last lines of each part of ``make signoff``::

    SIGNOFF PASS nowra_dss_w256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nowra_dss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nowra_dss_w256_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    nowra_dss_w256: all checks passed
    nowra_dss_w256: all clock checks passed
    nowra_dss_w256: There are 1701 hold cells of 132.6 um2, 1.86% of the 7137.4 um2 of 44985 standard cells (limit 8%).
    nowra_dss_w256: XCHECK PASS: 40 samples, no unknown control output
    nowra_dss_w256: SCAN SHIFT PASS: 16 chains, 9244 flops, 866 scan_clk cycles
    nowra_dss_w256: SCAN ENABLE PASS: build/nowra_dss_w256/final.v
    nowra_dss_w256: SCAN CHAINS PASS: build/nowra_dss_w256/final.v (13.4 s)
    nowra_dss_w256: ... Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 5
    SIGNOFF PASS nowra_dss_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    nowra_dss: all checks passed
    nowra_dss: all clock checks passed
    nowra_dss: There are 2030 hold cells of 154.0 um2, 2.18% of the 7064.0 um2 of 44583 standard cells (limit 8%).
    nowra_dss: XCHECK PASS: 40 samples, no unknown control output
    nowra_dss: SCAN SHIFT PASS: 16 chains, 9243 flops, 866 scan_clk cycles
    nowra_dss: SCAN ENABLE PASS: build/nowra_dss/final.v
    nowra_dss: SCAN CHAINS PASS: build/nowra_dss/final.v (15.3 s)
    nowra_dss: ... Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 7
    PASS drop-in: 245.16 x 122.58 um, 1895 pins (1893 signal) compared, 0 differences

Each level's checks also listed its four insertion misses at SS and FF (``MISS``), which ``signoff/pending`` holds, and each bad case of the own checks was refused. Both databases' pins match ``flow/pin_positions.txt`` with 0 differences.

What passes
-----------

.. list-table:: Release 1.7 against release 1.5, sign-off and own checks
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.5
     - ``nowra_dss``
     - ``nowra_dss_w256``
   * - Setup at SS, 1.1 GHz (1.0 GHz)
     - no path under +30 ps
     - +50.6 (+141.6) ps
     - +46.5 (+137.5) ps
     - +50.8 (+141.8) ps
   * - Hold, worst of SS, TT, FF, functional mode (shift)
     - closed
     - +7.6 ps (+7.6)
     - +7.8 ps at FF (+7.8 at FF)
     - +3.8 ps at SS (+7.7 at FF)
   * - Hold cells
     - at most 2,047 and 2.47%
     - 1,792, 2.06%
     - 2,030, 2.18%
     - 1,701, 1.86%
   * - SLVT share
     - at most 3.1%
     - 1.49%
     - 1.80%
     - 1.39%
   * - Routed utilization, spares included
     - 51.5 to 52.5%
     - 52.40%
     - 52.40%
     - 52.46%
   * - Static drop VDD, VSS at 1.0 GHz / 1.1 GHz
     - at most 2.0% per rail
     - 1.75, 1.44 / 1.92, 1.58%
     - 1.75, 1.44 / 1.92, 1.58%
     - 1.74, 1.43 / 1.91, 1.57%
   * - Standard-cell power on the workload, 1.0 / 1.1 GHz
     - mainline no more than 1% over release 1.5's
     - 4.66 / 5.11 mW
     - 4.85 / 5.32 mW (+4.1% at both), missed
     - 4.67 / 5.11 mW
   * - Insertion at TT, clk_core and clk_mem
     - mainline within 5 ps of release 1.5's, derivative 280 to 350 ps
     - 298.2, 297.5 ps
     - 295.8, 295.4 ps
     - 299.8, 299.0 ps
   * - Insertion misses at SS and FF
     - mainline no more than 5 ps larger
     - 382.1, 381.1 and 255.2, 254.6 ps
     - 379.2, 382.8 and 253.3, 248.7 ps (clk_mem at FF 5.9 ps larger, missed)
     - 387.1, 385.9 and 255.3, 252.7 ps, listed
   * - clk_core to clk_mem match at TT, SS, FF
     - mainline release 1.5's plus 1 ps, derivative within 40 ps
     - 0.7, 1.0, 0.6 ps
     - 0.4, 3.6, 4.6 ps (SS and FF missed)
     - 0.8, 1.2, 2.6 ps
   * - Domain skew at SS, clk_core and clk_mem
     - mainline release 1.5's plus 1 ps, derivative under 80 ps
     - 22.2, 11.3 ps
     - 18.2, 9.8 ps
     - 21.0, 9.5 ps
   * - Port registers from the mean at SS, clk_core, clk_mem, hclk (sign-off's port skew)
     - mainline release 1.5's plus 1 ps
     - 7.4, 4.2, 2.9 (12.8) ps
     - 5.9, 3.5, 6.3 (10.1) ps (hclk missed)
     - 11.4, 4.3, 3.5 (11.6) ps
   * - Clock-pin slew at TT
     - mainline release 1.5's plus 1 ps, under 60 ps
     - 24.3 ps
     - 25.9 ps (missed)
     - 23.6 ps
   * - Macro paths
     - at least release 1.3.1's slack
     - every figure met
     - every figure but setup into the descriptor macro (315.7 against 335.4 ps)
     - every aim met
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Placed instances (sign-off)
     - about 48,000
     - 44,498
     - 44,583
     - 44,985

The sign-off's ``record`` check was not applicable in these runs, since ``--record`` wrote the four configurations' rows of ``runs/signoff.csv`` in place of comparing them, and the file is committed with them. The next run's record check compares with release 1.7.

The own checks passed on both databases: cell mix, clock, floorplan (utilization 52.40% and 52.46%), pins, hold report, four-state reset check, scan shift through every chain, scan-enable proof, chain rules, tool boundary, spare table and equivalence of the routed netlist with the RTL. The derivative's utilization, which no earlier layout of it had held, is under the ceiling because hold repair takes the RVT delay cells (Nowra-DSS plan, section Delay cells).

What stays open
---------------

``signoff/pending`` lists the insertion window at SS and FF for both levels and grades, which no tree of cells and wire holds at all three corners (``runs/clock-trees.rst``), so the design is not signed off. It also lists the mainline's aims against release 1.5 that this release misses, each with its figure and cause (``runs/derivative.rst``, section What stays open).

CI (``make test THREADS=4``) ran on a clean clone of commit b0da750, which changes only how ``make test`` groups its steps, with an empty HOME and nothing else on the 15-core machine. It passed in 697 s (11.6 minutes), under the 20-minute aim. Its six slow groups run side by side after the quick checks, each tool with four threads: the two levels' bench, coverage and mutant runs take about 9 minutes each, and the four early sign-offs about 4 minutes each. On a machine of four cores the groups would share them. One after the other, at four threads beside the release run, the same steps had taken about 38 minutes.

Releases 1.0 to 1.6 are left as they were released, and none was rebuilt for this release.
