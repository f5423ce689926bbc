Release 1.4: hold, area and power recovery
==========================================

Release 1.3.1 (run4, commit 9fb63ca) closed both grades but left 2,591 hold cells, 5.10% SLVT, 52.6% routed utilization and a VDD drop of 2.02% at 1.1 GHz. Release 1.4 takes these back on the same function, floorplan and outline of 438 rows. The plan's section Release 1.4 gives release 1.3.1's figures measured again and the estimate of each target. This record holds the trials that decided something, the layout of commit ffbcd18 (run6) and its sign-off.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Commit
     - Change
     - Cause and gain
   * - 2ec81e8
     - The deepest-bin tree's registered levels each have a clock gate, opened one cycle after a bin count was loaded (RTL)
     - 675 flops were clocked every cycle while their outputs changed once in 7,000 cycles; standard-cell power -20.5% (t5 to t8)
   * - bfacee1
     - A bench of its own, ``deepest_pairs``, decides DEEPEST by every parallel compare of the tree
     - mutant 9 of the new draw survived the locked bench; it is caught
   * - 53d0773
     - SLVT cells on data paths go back to LVT while the worst path through them keeps 40 ps at SS; hold repairs keep 30 ps of setup at SS
     - SLVT 5.10% to 3.78% (t1); the operand registers, on macro paths, keep their Vt
   * - 26d878f
     - The global route's setup repair sizes only cells of failing paths
     - standard-cell area -12.7 um2 (t2 to t3)
   * - bb31095
     - The scan clock legs are balanced on each domain's mean register arrival in shift
     - output-port delay cells 412 to 141 (t3 to t5)
   * - 38264b8
     - Inside each clock leaf the chain runs from the latest clock arrival to the earliest
     - scan-shift cells 688 to 608 (t5 to t7)
   * - 2560b63
     - The descriptor macro has its own M7 straps at a 6 um pitch
     - VDD drop at 1.1 GHz 2.02% to 1.94% (grid rebuilt on run4), 1.91% on run5
   * - 47a6652
     - The routed ECO repairs the slew of the scan_en and test_mode nets
     - run5 failed sign-off's electrical check, 327.6 ps at 68 scan enables against 320 ps
   * - ffbcd18
     - The tree roots aim at 308 ps on estimated wires, and clk_mem and hclk at clk_core's landed arrival
     - clk_core at TT 307.3 to 297.0 ps, the match 11.7 to 3.7 ps (run5 to t12)

Trials
------

Every trial is a whole build to GDS at eight threads in a folder of its own. The figures are the flow's own: setup is the routed ECO's worst at SS after Vt recovery, and hold cells, SLVT and utilization come from the cell mix and floorplan checks on the routed DEF.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Hold cells
     - Hold area
     - SLVT
     - Utilization
     - Setup (flow)
   * - run4
     - release 1.3.1
     - 2,591
     - 2.90%
     - 5.10%
     - 52.6%
     - +84.1 (sign-off)
   * - t1
     - Vt recovery, clock cells found by name
     - 2,546
     - 2.83%
     - 3.78%
     - 52.6%
     - +40.1
   * - t2
     - t1 with an area recovery step before the detailed route, which changed no cell
     - 2,544
     - 2.82%
     - 3.77%
     - 52.6%
     - +40.2
   * - t3
     - t2, the global route's setup repair on failing paths alone
     - 2,545
     - 2.83%
     - 3.77%
     - 52.5%
     - +35.4
   * - t4
     - t3 without the tree stage's placed hold repair
     - 2,591
     - 2.93%
     - 3.78%
     - 52.6%
     - +34.8
   * - t5
     - t3 with the scan legs balanced on the domains' means, clock cells traced from the ports
     - 2,250
     - 2.46%
     - 3.83%
     - 52.4%
     - +34.8
   * - t6
     - t5 with the tree gating and a gate on the sample select flags
     - 2,293
     - 2.67%
     - 4.09%
     - 52.5%
     - +33.3
   * - t7
     - t5, finer leg trims, chain order by arrival inside each leaf
     - 2,103
     - 2.36%
     - 3.90%
     - 52.4%
     - +34.4
   * - t8
     - t5 with the tree gating alone
     - 2,201
     - 2.43%
     - 3.80%
     - 52.5%
     - +27.3
   * - t10 (run5)
     - t7 with the tree gating, the M7 straps, recovery and routed repair at 40 ps
     - 2,229
     - 2.47%
     - 3.81%
     - 52.5%
     - +40.3
   * - t11
     - t10, 4 um between an SLVT flop and the next on its chain
     - 2,530
     - 2.73%
     - 3.82%
     - 52.4%
     - +40.1
   * - t12 (run6)
     - t10, root aim at 308 ps and matched to clk_core, slew repair on scan_en and test_mode
     - 2,299
     - 2.53%
     - 3.80%
     - 52.5%
     - +40.1

What each decided:

- t4: the placed hold repair of the tree stage is cheaper than leaving its ends to the routed stages, so it stays.
- t6: the second clock gate, on the bins' sample select flags, moved the placement so that the core register read-back read -108.1 ps at the start of the placement repair, against the aim of about -45 ps. It was dropped. t8, with the tree gating alone, read -27.4 ps.
- t8: with the tree gating the routed setup at SS fell to +27.3 ps, under the floor, so the routed repair now aims at 40 ps, like the Vt recovery (t10).
- t11: the 4 um rule took the scan links under the margin at the ECO from 346 to 209, and the SLVT-to-SLVT ones under 2 um from half missing to a tenth. But in shift the constraints then took a clk_mem register (``u_mtg.u_read_data.sig[68]``) as the reference of every port budget, with 3.4 ps of common-path credit for the operand registers' outputs in place of 24.4, and the routed hold stage made 400 of the vector port's output buffers into delay cells. The reference is the register nearest the mean arrival, so this swings with small changes. The rule was not kept.
- run5 (t10): whole sign-off at 1.1 GHz failed the electrical check on the scan_en tree, which no repair had seen (commit 47a6652). Its clocks were also off: clk_core at TT 307.3 ps, 7 ps over release 1.3.1, its SS miss 9.8 ps larger and the match 11.7 ps. The gated trees route 7.5 ps under their estimate where the old ones routed 10.8 ps under, and the root loop had taken a trim from 304.6 to 314.8 ps. t12 keeps 304.6 ps and aims clk_mem and hclk at it.

Hold cells by class
-------------------

From ``make hold-report`` at the fast corner, both modes.

.. list-table::
   :header-rows: 1

   * - Class
     - run4 cells
     - run6 cells
     - Cause in run6
   * - input ports
     - 770
     - 943
     - The budgets count from the mean arrival with no common-path credit across the reference pin, and the AXI read data inputs have a minimum input delay of 0 ps. ``beat_data`` takes 3 cells (61.7 ps) at each of its 256 registers. The clk_core monitor inputs rose from 7 to 132 cells with the placement.
   * - scan shift
     - 687
     - 602
     - 528 of them launch from an SLVT operand register to the next on the same leaf (SLVT clock-to-output with a link under 2 um). The operand registers capture the pattern macros' read data and keep their Vt (P5).
   * - clk_core to clk_mem
     - 409
     - 433
     - The two trees share no clock path, so both carry the full derate, and the crossing's hold slack follows clk_core's lead over clk_mem (2.2 ps at TT in run4, 3.7 ps in run6). ``seed_copy`` takes 2 cells at each of 245 registers.
   * - output ports (shift)
     - 548
     - 117
     - With the legs balanced the domains' means stand within 5 ps in shift. What is left is ``axi_wdata`` (83) and ``ahb_hrdata`` (32), whose registers sit in another tree than the reference pin.
   * - macro write data, address and control
     - 166
     - 181
     - the macros' 50 ps of hold at every corner
   * - other inside one domain
     - 11
     - 23
     - short paths between registers on different leaves
   * - total
     - 2,591 (206.3 um2, 2.90%)
     - 2,299 (179.6 um2, 2.53%)
     -

The scan-output class of the plan (P3) was traced from the end register's arrival against the mean before any fix. On release 1.3.1's routed database at FF in shift, the mean scan_clk arrival was 227.1 ps, the domains' means 235.4 ps (clk_core), 215.0 ps (clk_mem) and 161.4 ps (hclk), because the functional insertion buffers stand ahead of the muxes. The hclk output registers stood 68 to 75 ps ahead of the mean and missed on their own, and the clk_mem ones 20 ps ahead missed with the derate on the unshared clock path (17.4 ps) and the uncertainty. Delaying the whole scan clock by 50 ps in a timing session moved no output slack, as P3 expects, and cost every scan input 5 ps. The 548 cells were all put in by the tree stage of shift mode, which read the port budgets before any wire and took a reference register 13 ps over the mean.

Before and after
----------------

Release 1.3.1 is run4 (commit 9fb63ca). Release 1.4's layout is run6 (commit ffbcd18), signed off with ``--record`` at both grades (``runs/signoff.csv``). The own checks ran on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - run4
     - run6
   * - Hold cells (``make hold-report``)
     - at most 2,047 and 2.47%
     - 2,591, 2.90% (206.3 um2)
     - 2,299, 2.53% (179.6 um2), missed
   * - SLVT share (``make checks``)
     - at most 3.1%
     - 5.10% (2,288 of 44,879)
     - 3.80% (1,699 of 44,739), missed
   * - Routed utilization
     - 51.5 to 52.5%
     - 52.6%
     - 52.5%
   * - Placed instances
     - within a few hundred of 49,570
     - 49,570
     - 49,430
   * - Placed setup before repair
     - within about 5% of 0.909 ns
     - -27.7 ps
     - -27.4 ps
   * - Standard-cell area
     -
     - 7,116.4 um2
     - 7,090.5 um2

.. list-table:: Sign-off figures (workload at TT for power, static drop, slack), run4 against run6
   :header-rows: 1

   * - Figure
     - 1.0 GHz run4
     - 1.0 GHz run6
     - 1.1 GHz run4
     - 1.1 GHz run6
   * - ``power_mw``
     - 43.88
     - 42.60
     - 48.13
     - 46.73
   * - ``macro_power_mw``
     - 37.77
     - 37.76
     - 41.43
     - 41.43
   * - standard cells (target at least 5% lower)
     - 6.11
     - 4.83 (-20.9%)
     - 6.70
     - 5.30 (-20.9%)
   * - ``clock_power_mw``
     - 3.13
     - 2.58
     - 3.44
     - 2.83
   * - ``sequential_power_mw``
     - 2.40
     - 1.70
     - 2.63
     - 1.86
   * - ``combinational_power_mw``
     - 0.58
     - 0.55
     - 0.63
     - 0.60
   * - ``leakage_power_mw``
     - 1.05
     - 1.04
     - 1.05
     - 1.04
   * - static drop VDD, VSS (target at most 2.0%)
     - 1.84%, 1.47%
     - 1.74%, 1.44%
     - 2.02%, 1.61%
     - 1.91%, 1.58%
   * - setup at SS (no path under +30 ps at 1.1 GHz)
     - +175.1 ps
     - +139.5 ps
     - +84.1 ps
     - +48.5 ps
   * - hold at FF, both modes
     - +8.1 ps
     - +8.1 ps
     - +8.1 ps
     - +8.1 ps

The drop peaks at the descriptor macro's pins at both grades, so the block keeps its own 2.0% share and the chip's grid its 1.0%. The power of the macros is what their Liberty views and the specification state, so every power and drop figure is an estimate.

Worst setup paths at SS at 1.1 GHz, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - run4
     - Slack
     - run6
     - Slack
   * - ``u_phd.u_bins.halve[4]`` to ``bin[34].count[15]``
     - +84.1 ps
     - ``vec_ready`` to the clock gate of lane 0's operand 1
     - +48.5 ps
   * - ``u_swl.u_hist_even.u_ram`` read-modify-write
     - +84.5 ps
     - ``u_phd.u_bins.halve[10]`` to ``bin[87].count[15]``
     - +49.3 ps
   * - ``halve[4]`` to ``bin[34].count[14]``
     - +87.5 ps
     - ``u_swl.look_entry[8]`` to ``u_swl.fetch_address[6]``
     - +50.6 ps
   * - ``u_swl.u_hist_odd.u_ram`` read-modify-write
     - +89.1 ps
     - ``u_phd.step[0]`` to ``u_phd.step[5]``
     - +53.4 ps

The Vt recovery and the routed repair both aim at 40 ps, so the paths above the floor gather at 48 to 55 ps in sign-off.

Macro paths (finding P5)
------------------------

From ``make macro-paths`` (the flow's extraction, functional mode, 0.909 ns). No cell on these paths was swapped by recovery: ``flow/vt_recovery.tcl`` holds every cell of their cones, launching and capturing registers included (1,032 SLVT cells in run6).

.. list-table::
   :header-rows: 1

   * - Macro
     - Setup SS from, run4 / run6
     - Setup SS to, run4 / run6
     - Hold FF from, run4 / run6
     - Hold FF to, run4 / run6
   * - ``u_bsc.u_desc.u_ram``
     - 485.1 / 463.2
     - 335.4 / 344.5
     - 168.5 / 164.4
     - 15.5 / 18.7
   * - pattern macro 0
     - 337.4 / 346.0
     - 126.4 / 96.4
     - 145.6 / 156.3
     - 12.5 / 13.0
   * - pattern macro 1
     - 389.5 / 430.2
     - 131.2 / 96.5
     - 154.2 / 158.7
     - 11.3 / 10.5
   * - pattern macro 2
     - 424.4 / 421.6
     - 149.2 / 103.6
     - 160.6 / 164.8
     - 11.9 / 10.1
   * - pattern macro 3
     - 365.2 / 344.1
     - 147.1 / 109.2
     - 158.0 / 166.2
     - 9.3 / 9.9
   * - ``u_swl.u_hist_even.u_ram``
     - 81.0 / 87.7
     - 81.0 / 87.7
     - 155.4 / 155.4
     - 11.9 / 22.1
   * - ``u_swl.u_hist_odd.u_ram``
     - 85.8 / 83.2
     - 85.8 / 83.2
     - 156.1 / 157.4
     - 25.7 / 20.2

The lowest macro path rose from 81.0 to 83.2 ps, but several fell, the setup into the pattern macros by 30 to 46 ps. Those paths now start at the walk address adder (``u_bsc.current_stride`` through a chain of full adders to ``addr_in``), behind a clock gate, where release 1.3.1's started at ``u_bsc.ready_q``. The change comes from the new placement, not from a swapped cell, and it stays listed in ``signoff/pending``.

Clock figures (finding P2)
--------------------------

From ``make checks`` (three corners) and sign-off's ``clocks`` check.

.. list-table::
   :header-rows: 1

   * - Figure
     - run4
     - run6
     - Rule
   * - insertion at TT, clk_core and clk_mem
     - 300.3, 298.1 ps
     - 297.0, 293.3 ps
     - in the window and within 5 ps: met
   * - insertion at SS (miss over 350 ps)
     - 384.5, 380.0 ps
     - 380.8, 375.2 ps
     - miss no more than 5 ps larger: met
   * - insertion at FF (miss under 280 ps)
     - 257.5, 256.3 ps
     - 254.4, 251.4 ps
     - miss no more than 5 ps larger: met (3.1 and 4.9 ps)
   * - match at TT, SS, FF
     - 2.2, 4.5, 1.2 ps
     - 3.7, 5.6, 3.0 ps
     - no worse: missed
   * - domain skew at SS, clk_core, clk_mem, hclk
     - 24.1, 11.0, 9.3 ps
     - 26.4, 13.1, 7.7 ps
     - no worse: missed for clk_core and clk_mem
   * - sign-off port-register skew at SS, clk_core, clk_mem, hclk, scan_clk
     - 9.7, 4.5, 4.6, 100.3 ps
     - 8.3, 7.5, 3.4, 8.8 ps
     - no worse: missed for clk_mem
   * - clock-pin slew at TT (sign-off)
     - 34.9 ps
     - 25.9 ps
     - no worse: met

The tree's four new clock gates add gated branches, which the tree builder balances against the free ones only coarsely, and the roots were rebuilt.

Scan chains (finding P4)
------------------------

``make scan-chains`` on run6's routed netlist: 16 chains, clk_core 10 x 608/609, clk_mem 5 x 584/585, hclk 1 x 228, one functional domain a chain, none ending on one of the 560 synchronizer first stages. ``make scan-chains-bad`` refuses the committed case that steps from clk_core to clk_mem, and ``make scan-shift``, ``make scan-enable`` and ``make equivalence-final`` pass on the same netlist.

Not done or unchecked
---------------------

- The routed hold stages time the fast corner alone, as sign-off does one corner a session, so they do not hold the 30 ps setup margin at SS inside the repair. Sign-off's setup at SS after them (+48.5 ps at 1.1 GHz) shows that no path went under the floor.
- The hold target was missed after the attempts above, and the SLVT target cannot be met while the operand registers keep their Vt.
- The shift constraints' reference register is the one nearest the mean arrival, and trial t11 showed that a small change can move it into another tree and cost 400 delay cells. No guard was built for it.
- The drops and power figures rest on the macros' typical-only power, and the macro paths on their typical-only timing.
