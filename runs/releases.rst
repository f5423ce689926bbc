Releases
========

Each release of Nowra-DSS is listed here with its commit, what it changed, its main figures and the run records behind them.

A release before 1.7 still rebuilds its databases from its own commit (``git checkout COMMIT`` and ``make signoff``). Since the work on release 1.7, however, the locked bench is the merged one, with ECO 2 in it, so the lock check of such a release's sign-off compares its ``tb/`` with release 1.7's bench and fails. At commit 740b577 in particular ``tb/`` holds release 1.5's bench and ECO 2's bench change is a patch, so all four configurations of release 1.6 (``nowra_dss``, ``nowra_dss_1100``, ``nowra_dss_eco2`` and ``nowra_dss_1100_eco2``) fail the lock check when they are run again (review finding D3).

Release 1.0
-----------

Commit 7a91df2, the first release, at ``PHASE_BINS`` 80 on a die of 240.84 x 120.42 um. The whole sign-off of ``nowra_dss`` passed its 29 checks with +53.7 ps of setup at SS, +7.2 ps of hold at FF, 2,630 hold cells (3.57%) and 42.8 mW on the workload. The insertion window at SS and FF and the size (44,580 placed instances against about 48,000) were listed as misses.

Records: ``runs/release-1.0.rst``, ``runs/final-signoff.rst``, ``runs/clock-trees.rst``, ``runs/sizing.rst``.

Release 1.1
-----------

Commit 8a7cc97. ``PHASE_BINS`` went to 102, the routed size nearest 48,000 instances that keeps five histogram buckets, on a die of 244.08 x 122.04 um. The sign-off passed with +70.0 ps of setup at SS, +8.5 ps of hold at FF, 1,976 hold cells (2.47%), 9.36% SLVT, 43.4 mW and 47,720 placed instances. The size left the pending list, and the insertion window stayed on it.

Records: ``runs/release-1.1.rst``, ``runs/final-signoff.rst`` (section 102 bins), ``runs/sizing.rst``.

Release 1.2
-----------

Commit db2b61a, release 1.1 with ECO 1. The ECO adds ``MON_MASK``, so that software can leave a failed droop monitor out of the minimum. It was made on release 1.1's routed database, whose RTL, bench and flow stayed as released, with 534 cells added, 377 removed, none moved or resized and 1,580 nets rerouted. ``nowra_dss`` and ``nowra_dss_eco1`` both gave SIGNOFF PASS, the ECO with its frozen check (30 checks), and the ECO has 1,987 hold cells (2.47%). ``make signoff`` at this commit builds both databases (``make gds eco-gds`` builds them alone), and a clean clone rebuilt them byte for byte during release 1.3.

Records: ``runs/release-1.2.rst``, ``runs/eco1.rst``.

Release 1.3
-----------

Commit 148978d, the 1.1 GHz speed grade. ECO 1 was merged into the mainline RTL, bench, model and cases, and the bench was locked. The phase detector's long paths were then fixed in the RTL against the locked bench: the halving decision comes from the sample's bin alone, and each registered level of the deepest-bin tree compares beside the level below it. One layout is built at 1.1 GHz and signed off at both grades, each configuration reading its clock periods from its own mode tables.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nowra_dss`` (1.0 GHz)
     - ``nowra_dss_1100`` (1.1 GHz)
   * - Setup at SS
     - +150.9 ps
     - +59.9 ps
   * - Hold at FF
     - +7.9 ps
     - +7.9 ps
   * - Power on the workload
     - 43.4 mW
     - 47.6 mW
   * - Static drop on VDD
     - 1.84%
     - 2.01%

The layout has 2,047 hold cells (2.48%). Placed setup before the placement-stage repair, at -353.3 ps, was listed as missed beside the insertion window.

Records: ``runs/release-1.3.rst``, ``runs/speed-grade.rst``.

Release 1.3.1
-------------

Commit b0fcb36. Four RTL changes take the worst fan-outs and compares out of the phase detector's and the scheduler's paths (one registered select flag a bin, registered walk flags, and the tree's parallel compares kept apart), and synthesis aims at 85% of the period. Placed setup at the start of the repair went from -353.3 to -27.7 ps, which meets the speed grade plan's aim of about 5% of the period. Routed setup at SS went from +59.9 to +84.1 ps at 1.1 GHz (+175.1 ps at 1.0 GHz), with +8.1 ps of hold at FF, 2,591 hold cells (2.90%), 43.9 and 48.1 mW, 2.02% of static drop on VDD at 1.1 GHz and 52.6% utilization.

Records: ``runs/release-1.3.1.rst``, ``runs/speed-grade.rst`` (section Placed timing before repair), ``runs/handoff.rst`` at commit 8a9184a.

Release 1.4
-----------

Commit 1fd8932, the first round of the recovery, on the same function, floorplan and outline. It takes back what release 1.3.1's timing fixes cost:

- the deepest-bin tree's registered levels are clock-gated, because the workload clocked their 675 flops every cycle for an output that changes once in 7,000 cycles, and standard-cell power fell by 20.9% at both grades
- SLVT cells on data paths go back to LVT wherever every path through them keeps 40 ps of setup at SS
- the scan clock legs are balanced on the domains' mean arrivals in shift, and each clock leaf's flops are chained from the latest arrival to the earliest
- the descriptor macro gets M7 straps of its own

Setup at SS is +139.5 and +48.5 ps, hold +8.1 ps at FF, power 42.6 and 46.7 mW (standard cells 4.83 and 5.30 mW) and static drop on VDD 1.74 and 1.91%. Four aims of the recovery were missed and listed: hold cells (2,299 and 2.53% against 2,047 and 2.47%), SLVT (3.80% against 3.1%), the clock figures that were to be no worse than release 1.3.1's, and the macro paths whose slack fell with the new placement.

Records: ``runs/release-1.4.rst``, ``runs/recovery.rst``.

Release 1.4.1
-------------

Commit a76baf9, the second round of the recovery (run9), which meets every aim. Synthesis now maps every register in LVT, where it had mapped the 1,024 operand registers in SLVT. The global route's setup repair and the functional mode's routed hold repair hold each macro's paths at release 1.3.1's slack (``flow/macro_guard.tcl``). A stage after the detailed route trims the clk_core to clk_mem match from 3.4 to 0.0 ps at TT by the Vt of clk_mem's root buffers. The layout has 1,810 hold cells (2.08%), 1.44% SLVT and 52.3% utilization, with +141.2 and +50.2 ps of setup at SS, +7.8 ps of hold at FF, 42.4 and 46.5 mW (standard cells 4.66 and 5.10 mW) and static drop of 1.75 and 1.92% on VDD.

Records: ``runs/release-1.4.1.rst``, ``runs/recovery.rst`` (section Second round), ``runs/handoff.rst`` at commit 8a9184a (section Release 1.4.1).

Release 1.5
-----------

Commit 740b577, release 1.4.1 with 25 clusters of spare cells, so that a later fix that needs new logic can be made in metal. Each cluster holds one INV, BUF, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AOI21, OAI21, NAND4, NOR4, scan flop, TIELO and TIEHI, all LVT at their smallest sizes, and the six clusters at the configuration and status registers also a clock gate. That is 381 instances and 37.7 um2. Thirteen clusters stand on a grid and twelve at the configuration and status registers, the scheduler and the traffic generator's counters, and the registers open to spares lie within 15.8 um of one at the 90th percentile. The spares go into free sites after the detailed placement with every other cell held, because legalized with the rest they changed the clock trees and took utilization over 52.5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1
     - Release 1.5
   * - Setup at SS, 1.1 GHz (1.0 GHz)
     - +50.2 (+141.2) ps
     - +50.6 (+141.6) ps
   * - Hold at FF, both modes
     - +7.8 ps
     - +7.6 ps
   * - Hold cells
     - 1,810 (2.08%)
     - 1,792 (2.06%)
   * - SLVT share
     - 1.44%
     - 1.49%
   * - Routed utilization
     - 52.28%
     - 52.40%
   * - Standard-cell power, 1.0 and 1.1 GHz
     - 4.66 and 5.10 mW
     - 4.66 and 5.11 mW
   * - Instances
     - 48,858
     - 49,189

The hand-off shift SDCs now take a reference register within 0.2 ps of the mean arrival at SS, TT and FF, where release 1.4.1's stood 4.7 ps ahead at FF.

Records: ``runs/release-1.5.rst``, ``runs/spares.rst``, ``runs/handoff.rst`` at commit 8a9184a (section Release 1.5).

Release 1.6
-----------

Commit 740b577 as well, built by the same clean run as release 1.5. ECO 2 makes the four 16-bit fields of ``DROPPED`` and ``ERRORS`` hold at 0xFFFF instead of wrapping, until the reset of their domain or ``SIG_CLEAR``. It was made on release 1.5's routed database by metal and vias alone. The RTL, specification, model, bench and case changes were patches applied to a copy. The patch finder took the smallest patch per changed register in the spare mix's gates, each gate went onto the nearest free spare, and the changed nets were routed on M2 to M5 in a scratch layout and spliced into a copy of the release DEF. In all, 21 spare gates and 12 spare buffers and inverters are wired in, and the base layers, M6, M7 and the vias above M5 are release 1.5's. The spare buffers were added after a first trial read 375 ps of slew at SS at a spare input.

Sign-off's frozen check found 0 cells added, removed, moved or resized and 106 nets rerouted, against a bound of 106. ``nowra_dss_eco2`` and ``nowra_dss_1100_eco2`` gave SIGNOFF PASS with +141.3 and +50.3 ps of setup at SS and +7.6 ps of hold at FF. ECO 2 was merged into the mainline RTL after this release (commit f76de2b).

Records: ``runs/release-1.6.rst``, ``runs/eco2.rst``, and ``doc/eco2_spares.png`` for the spares that the ECO used.

Release 1.7
-----------

Commit 41963ab. ECO 2 is in the mainline's RTL, bench and model, and the mainline is laid out again with release 1.5's 25 spare clusters and pins. The derivative ``nowra_dss_w256`` holds the pattern store in two ``fakeram7_256x256`` macros, each writing back its own read data beside the new half of an entry, in the same outline and with the same pins, so a chip takes one level or the other in the same slot. Hold repair takes the RVT delay cells, which took the derivative under the utilization ceiling. All four configurations gave SIGNOFF PASS from one clean run, and the own checks passed on both databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - ``nowra_dss``
     - ``nowra_dss_w256``
   * - Setup at SS, 1.1 GHz (1.0 GHz)
     - +50.6 (+141.6) ps
     - +46.5 (+137.5) ps
     - +50.8 (+141.8) ps
   * - Hold, both modes
     - +7.6 ps
     - +7.8 ps
     - +3.8 ps
   * - Hold cells
     - 1,792 (2.06%)
     - 2,030 (2.18%)
     - 1,701 (1.86%)
   * - SLVT share
     - 1.49%
     - 1.80%
     - 1.39%
   * - Routed utilization
     - 52.40%
     - 52.40%
     - 52.46%
   * - Standard-cell power, 1.0 and 1.1 GHz
     - 4.66 and 5.11 mW
     - 4.85 and 5.32 mW
     - 4.67 and 5.11 mW

Records: ``runs/release-1.7.rst``, ``runs/derivative.rst``, ``runs/handoff.rst``, ``runs/clock-trees.rst`` (the bound on the insertion window).
