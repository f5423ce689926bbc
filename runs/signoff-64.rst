Whole sign-off at 64 bins
=========================

With ``PHASE_BINS`` back at 64 (commit 04463a9, ``runs/sizing.rst``), the layout was built with ``make gds`` in a clean clone of that commit and the whole sign-off ran there: ``signoff run signoff/nowra_dss.toml --record -j 8``, about 26 minutes on a loaded machine. It wrote ``runs/signoff.csv`` and gave SIGNOFF FAIL with 27 checks passed and one failed:

::

    FAIL  clocks       14 of 16 items passed, 1282 s
            fail slew/func/TT: 63.288 ps (at most 60), u_bsc.r_requests[5]$_SDFFE_PP0P_/CLK; 5 of 8302 pins over
            fail slew/shift/TT: 63.288 ps (at most 60), u_bsc.r_requests[5]$_SDFFE_PP0P_/CLK; 5 of 8302 pins over
    SIGNOFF FAIL nowra_dss (not signed off): 27 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - 76 bins (``signoff-76.rst``)
     - 64 bins (this run)
   * - setup/func/SS (ps)
     - +50.0
     - +39.1 (``vec_ready`` to a lane 3 clock-gate enable)
   * - hold/func/FF (ps)
     - +11.9
     - +10.9
   * - IR drop VDD / VSS
     - 1.85% / 1.47%
     - 1.87% / 1.47%
   * - clock-pin slew at TT (ps)
     - 47.4
     - 63.3 (fail)
   * - synthesized cells
     - 33,678
     - 31,139
   * - placed instances
     - 47,593
     - 45,614
   * - utilization
     - 53.1%
     - 53.3%
   * - power on the workload (mW)
     - 42.5
     - 42.1

The slew miss sits on one leaf net of the clk_core tree: five flops of the scheduler's read-request counter at the end of a long branch. The same flow gave 45 to 47 ps at 76 and 128 bins, so the cause is where the tree builder left this leaf in this placement, not the tree's settings. The fix is an ECO on that net (a stronger driver or a split of the leaf), which has not been made yet. Both rows stand in ``signoff/pending``.

The own checks ran on the same database and passed: hold buffers 7.03% of standard-cell area, SLVT 2.38% of cells, die 236.52 x 118.26 um at 53.3% utilization, insertion 304.2 and 298.3 ps at TT for clk_core and clk_mem, matched within 5.9 ps and with skew of at most 40.3 ps at any corner. The insertion at SS (407.0 and 396.1 ps) and FF (246.8 and 243.7 ps) is reported as MISS and listed in ``signoff/pending``. The scan shift simulation passed all 16 chains, and the four-state reset check passed. ``make signoff`` was not run as one command; its parts were run as listed here.
