Release 1.6
===========

Release 1.6 is commit 740b577: ECO 2 (``DROPPED`` and ``ERRORS`` hold at 0xFFFF) made on release 1.5's routed database by metal and vias alone (``runs/eco2.rst``). The same clean run of ``make signoff ECO_RECORD=--record`` that named release 1.5 (``runs/release-1.5.rst``) made the ECO on the release 1.5 database that it had just built, ran the whole sign-off of ``nowra_dss_eco2`` and ``nowra_dss_1100_eco2`` on it, with ``--record`` since the ECO's configurations had no rows in ``runs/signoff.csv`` yet, and then the ECO's own checks. The ECO's ``final.def`` is 2d11c2ef, the same as the ECO made on the first clean clone's release 1.5 database during the trials.

The last lines of the ECO's part of ``make signoff``::

    PASS  frozen       14 of 14 items passed, 417 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nowra_dss_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       14 of 14 items passed, 480 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nowra_dss_1100_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    all checks passed
    MISS fast: clk_core insertion 256.8 ps, window 280 to 350 ps, judged at typical only
    MISS fast: clk_mem insertion 257.4 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_core insertion 383.3 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_mem insertion 383.8 ps, window 280 to 350 ps, judged at typical only
    all clock checks passed
    There are 1792 hold cells of 145.3 um2, 2.06% of the 7061.9 um2 of 44498 standard cells (limit 8%).
    XCHECK PASS: 40 samples, no unknown control output
    reset check refused the design that was never reset, as it should
    SCAN SHIFT PASS: 16 chains, 9243 flops, 866 scan_clk cycles
    bad case order_missing_flop: refused (chain  6: WRONG, expected 608 flops not inverted, scan_out shows 609 ...
    bad case netlist_bypassed_flop: refused (chain 11: WRONG, expected 585 flops inverted, scan_out shows 584  ...
    bad case netlist_open_scan_input: refused (chain  3: WRONG, 609 flops, and scan_out is still unknown at cy ...
    bad case spare_flop_clocked: refused (chain coverage: 9244 clocked scan flops in the netlist, 9243 in the  ...
    SCAN ENABLE PASS: build/nowra_dss_eco2/final.v
    bad case se_from_data: refused (flop \u_bsc.arrival$_SDFF_PP0_: AND2x2_ASAP7_75t_L is not a single-input c ...
    bad case se_tied_low: refused (flop \u_ctl_core.u_step_max.q[16]$_SDFF_PP1_ is clocked but its SE is on ti ...
    bad case se_buffer_inverted: refused (flop \u_bsc.arrival$_SDFF_PP0_: SE is scan_en inverted (1 inversions))
    bad case next_state_swapped: refused (SDFHx3_ASAP7_75t_L with SE at 1 has next_state '(!SI * !SE) + (!SI * ...
    bad case spare_flop_clocked: refused (flop spare_00_sdfh is clocked but its SE is on tie net spare_00_lo,  ...
    SCAN CHAINS PASS: build/nowra_dss_eco2/final.v (18.1 s)
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the cer ...
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the cer ...

What passes
-----------

.. list-table:: Sign-off of release 1.5 and of ECO 2, both grades (clean make signoff of commit 740b577)
   :header-rows: 1

   * - Figure
     - ``nowra_dss``
     - ``nowra_dss_eco2``
     - ``nowra_dss_1100``
     - ``nowra_dss_1100_eco2``
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup at SS, functional mode (ps)
     - +141.6
     - +141.3
     - +50.6
     - +50.3
   * - Hold at FF, TT, SS, functional mode (ps)
     - +7.6, +16.4, +13.2
     - +7.6, +16.0, +13.3
     - +7.6, +16.4, +13.2
     - +7.6, +16.0, +13.3
   * - Hold at FF, TT, SS, shift (ps)
     - +7.6, +15.0, +16.2
     - +7.6, +14.7, +15.3
     - +7.6, +15.0, +16.2
     - +7.6, +14.7, +15.3
   * - Power on the workload, standard cells (mW)
     - 42.43 (4.66)
     - 42.43 (4.66)
     - 46.54 (5.11)
     - 46.54 (5.11)
   * - Static drop VDD, VSS
     - 1.75, 1.44%
     - 1.75, 1.44%
     - 1.92, 1.58%
     - 1.92, 1.58%
   * - Clock-pin slew at TT (ps)
     - 24.3
     - 24.3
     - 24.3
     - 24.3
   * - Utilization
     - 52.40%
     - 52.40%
     - 52.40%
     - 52.40%
   * - cells_added
     - -
     - 0
     - -
     - 0
   * - cells_removed
     - -
     - 0
     - -
     - 0
   * - cells_moved
     - -
     - 0
     - -
     - 0
   * - cells_resized
     - -
     - 0
     - -
     - 0
   * - nets_rerouted
     - -
     - 106
     - -
     - 106

The ECO's ``record`` check wrote the rows and compared nothing, as the sign-off does with ``--record``. A later clean run of ``make signoff`` without ``ECO_RECORD`` compares the ECO with them.

What stays open
---------------

The insertion window at SS and FF stays missed, with the trees of release 1.5, and is listed in ``signoff/pending`` for the ECO's configurations too.

Signing off again
-----------------

Releases 1.5 and 1.6 are still rebuilt from commit 740b577 with ``git checkout 740b577`` and ``make signoff``. Since the work on release 1.7 the locked bench is the one with ECO 2 merged, while at this commit ``tb/`` holds release 1.5's bench and ECO 2's bench change is a patch. The lock check therefore fails for all four configurations (``nowra_dss``, ``nowra_dss_1100``, ``nowra_dss_eco2`` and ``nowra_dss_1100_eco2``) when they are run again (review finding D3).
