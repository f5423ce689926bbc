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

Second round: release 1.4.1
---------------------------

Release 1.4 left four aims open: hold cells, SLVT share, the no-worse clock figures and the macro paths. A second round traced four causes behind them and changed the flow five times. Its layout is run9 (commit e5ef048). The RTL, constraints, floorplan and outline are those of release 1.4.

- **SLVT registers from synthesis.** Synthesis mapped the 1,024 operand registers and 32 other registers in SLVT (run6's ``synth.v``: 1,056 ``DFFHQNx*_ASAP7_75t_SL``). Its estimate of the layout took the vector port as the latest path (``the latest path runs from u_bsc.vec_valid$_SDFF_PP0_/QN to vec_valid``), while on run6 the operand registers' outputs to ``vec_op_a`` and ``vec_op_b`` had 283 ps of setup at SS at 1.1 GHz (sign-off's ``slack`` report). Those registers launched 528 of the 602 scan-shift hold cells and made up 1,024 of the 1,699 SLVT cells. Synthesis now maps every register in LVT (commits 57531e9 and 929815e), and the layout's repair may still give a register SLVT where its paths need it. No recovery step touches a macro path for this: the registers are LVT from synthesis on.
- **Macro paths left at the placement.** The setup repair stops at its margin, so a macro path far above it is left where the placement puts it. On t13 the paths into the pattern macros read 90.9 to 129.2 ps. ``flow/macro_guard.tcl`` takes each macro's release 1.3.1 figure off the slack that the repair sees, by a clock pin uncertainty for paths into the macro and a derate of its clock-to-output for paths out of it. It is on for the global route's setup repair (setup) and for the functional mode's routed hold repair (hold), commit fbd5b4c, where the guards of paths into and out of the macros take passes of their own (commit e5ef048).
- **Clock match on the routes.** The tree stage matches the trees on estimated wires, and the routed trees landed 3.6 to 3.8 ps apart at TT. The new stage ``clock_trim`` swaps root buffers of the earlier tree from SLVT to their LVT twins on the routes while the match at TT shrinks, commit fff453c. Each swap adds about 1.5 ps at TT and moves no wire. On run7 it swapped two clk_mem root buffers::

    Clock trim: clk_core to clk_mem 3.8 ps at TT on the routes, 0.3 ps after 2 root buffers of clk_mem went to LVT (clk_mem_insertion3022, clk_mem_insertion3031)

- **Domain skew on the routes.** Each domain's skew is set by its earliest and latest registers. On run7 at SS the earliest clk_core registers hung on one leaf buffer and three of the bins' clock gates, 1 to 2 ps ahead of the rest, and the earliest clk_mem registers on the clock gates of two configuration registers. Before the match trim, ``clock_trim`` now takes the clock driver of each domain's earliest register, a leaf buffer or a clock gate, to its LVT twin while the domain's skew at TT shrinks, at most 20 drivers a domain (commit 93bb473). On run8 and run9::

    Clock trim: clk_core skew 21.9 ps at TT on the routes, 19.3 ps after 9 leaf drivers went to LVT (clkbuf_leaf_0__09989_, ...)
    Clock trim: clk_mem skew 11.3 ps at TT on the routes, 9.0 ps after 20 leaf drivers went to LVT (clkbuf_leaf_4__10137_, ...)
    Clock trim: clk_core to clk_mem 3.4 ps at TT on the routes, -0.0 ps after 2 root buffers of clk_mem went to LVT (clk_mem_insertion3022, clk_mem_insertion3028)

.. list-table:: Trials of the second round, each a whole build to GDS at eight threads (figures of the flow and the own checks)
   :header-rows: 1

   * - Trial
     - What changed
     - Hold cells
     - Hold area
     - SLVT
     - Utilization
     - Setup (flow)
   * - t13
     - run6's flow, registers in LVT from synthesis
     - 1,727
     - 2.02%
     - 1.37%
     - 52.3%
     - +45.7
   * - t14
     - t13, macro guard in the setup repairs of placement, tree and global route
     - 1,948
     - 2.26%
     - 4.11%
     - 52.5%
     - +44.0
   * - t15
     - t13, macro guard in the global route's setup repair alone, clock trim
     - 1,728
     - 2.02%
     - 1.51%
     - 52.3%
     - +47.8
   * - t16
     - t15, macro guard for hold too, the histogram macros' paths out of them included
     - 1,894
     - 2.15%
     - 1.51%
     - 52.3%
     - +47.8
   * - t17 (run7)
     - t16 with the histogram macros' read-modify-write loops aimed at as paths into the macros only
     - 1,809
     - 2.08%
     - 1.51%
     - 52.3%
     - +47.8
   * - t18
     - t17, the tree builder's skew bound at 20 ps in place of 30
     - 1,961
     - 2.18%
     - 2.04%
     - 52.8%
     - +44.8
   * - t19 (run8)
     - t17, the earliest registers' clock drivers in LVT on the routes
     - 1,808
     - 2.08%
     - 1.44%
     - 52.3%
     - +44.0
   * - t20 (run9)
     - t19, the hold guards into and out of the macros in passes of their own, the histogram macros' loops guarded out of the macro too
     - 1,810
     - 2.08%
     - 1.44%
     - 52.3%
     - +44.0

What each decided:

- t13: registers in LVT took the hold cells to 1,727 (scan shift 602 to 219) and SLVT to 1.37%. A partial sign-off at 1.1 GHz (``slack``, ``electrical``, ``power``) passed with +57.7 ps of setup at SS and +7.8 ps of hold at FF, and standard-cell power of 5.12 mW. The placement-stage repair now starts at -38.0 ps (``place_detail_start.rpt``), against -27.4 ps on run6 and the speed grade's aim of about -45 ps, because the LVT registers' clock-to-output is slower. The macro paths and the match stayed missed.
- t14: with the guard on in all three setup repairs, the placement stage's repair found 88 failing ends and, as it does once any end fails before detailed routing, sized cells on every path (8,014 resized, 4,763 of them by Vt). The paths into the pattern macros came out at 195.4 to 229.1 ps, far over their aims, and SLVT at 4.11%. The guard was kept to the global route's repair, whose ``-few_cells`` sizes only cells of failing paths.
- t15: with the guard in the global route's repair every setup aim was met, into the pattern macros at 153.1 to 200.4 ps. The global routes read the paths slower than the detailed routes do, so the paths land over their aims. The clock trim took the match to 0.3 ps at TT. Sign-off's ``clocks`` check at 1.1 GHz passed, with port-register skew at SS of 7.3 ps (clk_core), 2.8 (clk_mem), 2.7 (hclk) and 13.1 (scan_clk), and clock-pin slew 24.3 ps at TT. Six hold figures at FF were 0.6 to 8.1 ps under release 1.3.1's: out of the descriptor macro, pattern macros 0 and 1 and the even histogram macro, and into pattern macro 2 and the odd histogram macro.
- t16: with the hold guard every hold figure met its aim, but the repair put delay cells on the histogram macros' read-modify-write loops, whose shortest path out of the macro runs back into it. A delay cell gives about 20 ps at FF and took the loops' setup at SS from 110.9 and 111.4 ps to 70.5 and 50.1 ps, under their aims of 81.0 and 85.8 ps.
- t17: the loops are aimed at as paths into the macros only. Every macro figure meets its aim but one: the even histogram macro's shortest path out of it, its own loop, holds 154.8 ps at FF against 155.4 ps at release 1.3.1. As run7 (commit fff453c) it had the whole sign-off of both grades with ``--record``, which gave SIGNOFF PASS for both: setup at SS +145.1 ps at 1.0 GHz and +54.1 ps at 1.1 GHz, hold +7.7 ps at FF, standard-cell power 4.67 and 5.11 mW. Its domain skew at SS, 25.8 ps (clk_core) and 12.6 ps (clk_mem), stayed over release 1.3.1's.
- t18: a skew bound of 20 ps took the domain skew at SS to 19.6 ps (clk_core) and 11.7 ps (clk_mem), but the trees grew. Insertion at SS rose to 388.8 and 390.6 ps, a clk_mem miss 10.6 ps over release 1.3.1's, utilization reached 52.8% and the flow's routed hold read -1.6 ps. It was not kept.
- t19: the leaf trim took the skew at SS to 23.6 ps (clk_core) and 10.7 ps (clk_mem), under release 1.3.1's, with insertion at SS 383.4 and 384.0 ps and the match at 0.6, 0.0 and 0.6 ps. As run8 (commit 93bb473) it had the whole sign-off of both grades with ``--record``, which gave SIGNOFF PASS for both, setup at SS +141.2 ps at 1.0 GHz and +50.2 ps at 1.1 GHz. The even histogram loop's hold out of the macro stayed at 154.8 ps.
- t20: in t16 both hold guards were on at once, so each loop, which runs out of its macro and back in, carried the aim out of the macro and the aim into it, and was padded far past either. With a pass for each guard, the repair put one delay cell on the even loop's ``wd_in[0]``, which took its hold out of the macro to 157.5 ps and its setup at SS from 110.9 to 85.1 ps, over its aim of 81.0 ps. Every macro figure then meets release 1.3.1's. It is run9, the layout of release 1.4.1.

Before and after, second round
------------------------------

Release 1.3.1 is run4, release 1.4 run6 and release 1.4.1 run9 (commit e5ef048), signed off with ``--record`` at both grades (``runs/signoff.csv``). The own checks ran on the same database, and ``make macro-paths`` and ``make hold-report`` give the tables below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - run4
     - run6
     - run9
   * - Hold cells
     - at most 2,047 and 2.47%
     - 2,591, 2.90%
     - 2,299, 2.53%
     - 1,810, 2.08% (146.4 um2)
   * - SLVT share
     - at most 3.1%
     - 5.10%
     - 3.80%
     - 1.44% (637 of 44,167)
   * - Routed utilization
     - 51.5 to 52.5%
     - 52.6%
     - 52.5%
     - 52.3%
   * - Placed instances
     - within a few hundred of 49,570
     - 49,570
     - 49,430
     - 48,858
   * - Placed setup before repair
     - within about 5% of 0.909 ns
     - -27.7 ps
     - -27.4 ps
     - -38.0 ps
   * - Standard-cell area
     -
     - 7,116.4 um2
     - 7,090.5 um2
     - 7,027.9 um2
   * - Standard-cell power at TT, 1.0 GHz
     - at least 5% under run4
     - 6.11 mW
     - 4.83 mW
     - 4.66 mW (-23.8%)
   * - Standard-cell power at TT, 1.1 GHz
     - at least 5% under run4
     - 6.70 mW
     - 5.30 mW
     - 5.10 mW (-23.8%)
   * - Static drop VDD, VSS, 1.0 GHz
     - at most 2.0%
     - 1.84%, 1.47%
     - 1.74%, 1.44%
     - 1.75%, 1.44%
   * - Static drop VDD, VSS, 1.1 GHz
     - at most 2.0%
     - 2.02%, 1.61%
     - 1.91%, 1.58%
     - 1.92%, 1.58%
   * - Setup at SS, 1.0 GHz and 1.1 GHz
     - no path under +30 ps at 1.1 GHz
     - +175.1, +84.1 ps
     - +139.5, +48.5 ps
     - +141.2, +50.2 ps
   * - Hold at FF, both modes
     - closed
     - +8.1 ps
     - +8.1 ps
     - +7.8 ps

The placed setup before repair fell by 10.6 ps, because the registers on the halving paths are LVT now. It stays within the speed grade's aim, and the routed setup at 1.1 GHz rose by 1.7 ps. The instance count is 712 under run4's, with 781 fewer hold cells. The pins were placed anew by the floorplan stage from the new netlist, on the same edges and layers, so the chip takes the new LEF (``runs/handoff.rst``).

.. list-table:: Hold cells by class, ``make hold-report`` at the fast corner, both modes
   :header-rows: 1

   * - Class
     - run6
     - run9
     - Cause in run9
   * - input ports
     - 943
     - 806
     - The AXI read data inputs have a minimum input delay of 0 ps, counted from the mean arrival with no common-path credit. ``beat_data`` takes 645 cells at its 256 registers.
   * - scan shift
     - 602
     - 228
     - Links between neighbours on one clock leaf (145 in clk_core, 71 in clk_mem) with LVT clock-to-output.
   * - clk_core to clk_mem
     - 433
     - 484
     - The trees share no clock path. With the match at 0.0 ps in place of 3.7 ps at TT, clk_mem captures later, and ``seed_copy`` takes 2 cells at 252 registers.
   * - output ports (shift)
     - 117
     - 67
     - ``axi_wdata``, whose registers sit in another tree than the reference pin
   * - macro address, write data and control
     - 181
     - 166
     - the macros' 50 ps of hold at every corner
   * - other inside one domain
     - 23
     - 57
     - 23 on lane 1's hold register, whose paths out of pattern macro 1 are held at release 1.3.1's 154.2 ps of hold
   * - total
     - 2,299 (179.6 um2)
     - 1,808 (146.3 um2)
     -

.. list-table:: Macro paths, ``make macro-paths`` (functional mode, 0.909 ns), run4 / run9; setup at SS, hold at FF (ps)
   :header-rows: 1

   * - Macro
     - Setup from
     - Setup to
     - Hold from
     - Hold to
   * - ``u_bsc.u_desc.u_ram``
     - 485.1 / 511.3
     - 335.4 / 377.4
     - 168.5 / 169.8
     - 15.5 / 24.5
   * - pattern macro 0
     - 337.4 / 369.8
     - 126.4 / 153.1
     - 145.6 / 147.1
     - 12.5 / 15.4
   * - pattern macro 1
     - 389.5 / 413.5
     - 131.2 / 169.9
     - 154.2 / 155.4
     - 11.3 / 12.6
   * - pattern macro 2
     - 424.4 / 440.9
     - 149.2 / 189.2
     - 160.6 / 162.4
     - 11.9 / 13.3
   * - pattern macro 3
     - 365.2 / 375.2
     - 147.1 / 200.4
     - 158.0 / 164.4
     - 9.3 / 11.0
   * - ``u_swl.u_hist_even.u_ram``
     - 81.0 / 85.1
     - 81.0 / 85.1
     - 155.4 / 157.5
     - 11.9 / 25.6
   * - ``u_swl.u_hist_odd.u_ram``
     - 85.8 / 111.4
     - 85.8 / 111.4
     - 156.1 / 157.6
     - 25.7 / 27.3

.. list-table:: Clock figures, ``make checks`` (three corners) and sign-off's ``clocks`` check at 1.1 GHz (ps)
   :header-rows: 1

   * - Figure
     - run4
     - run6
     - run9
   * - insertion at TT, clk_core and clk_mem
     - 300.3, 298.1
     - 297.0, 293.3
     - 299.3, 299.3
   * - insertion at SS
     - 384.5, 380.0
     - 380.8, 375.2
     - 383.4, 384.0
   * - insertion at FF
     - 257.5, 256.3
     - 254.4, 251.4
     - 256.2, 255.6
   * - match at TT, SS, FF
     - 2.2, 4.5, 1.2
     - 3.7, 5.6, 3.0
     - 0.0, 0.6, 0.6
   * - domain skew at SS, clk_core, clk_mem, hclk
     - 24.1, 11.0, 9.3
     - 26.4, 13.1, 7.7
     - 23.6, 10.7, 5.7
   * - port-register skew at SS, clk_core, clk_mem, hclk, scan_clk
     - 9.7, 4.5, 4.6, 100.3
     - 8.3, 7.5, 3.4, 8.8
     - 7.2, 3.4, 2.7, 12.8
   * - clock-pin slew at TT
     - 34.9
     - 25.9
     - 24.3

The clk_mem miss at SS is 4.0 ps larger than release 1.3.1's, within the 5 ps allowed, because the trims add delay to clk_mem's root and leaves.

Not done or unchecked
---------------------

- The routed hold stages time the fast corner alone, as sign-off does one corner a session, so they do not hold the 30 ps setup margin at SS inside the repair. Sign-off's setup at SS after them (+48.5 ps on run6 and +50.2 ps on run9 at 1.1 GHz) shows that no path went under the floor.
- Every aim of the recovery is met at run9. The insertion window at SS and FF, which no buffer tree holds at all three corners, stays listed in ``signoff/pending`` as before.
- The clock trims are judged at TT in one session. SS and FF follow them in ``make checks`` but are not aimed at. The hand-off shift SDCs take the register nearest the mean at SS as their reference, and on run8 and run9 its leaf buffer is one that the skew trim made LVT, so at FF it stands 4.7 ps ahead of the mean and the scan inputs read about 3.5 ps less hold against it (``runs/handoff.rst``). No guard keeps the trims off the reference's leaf.
- The shift constraints' reference register is the one nearest the mean arrival, and trial t11 showed that a small change can move it into another tree and cost 400 delay cells. No guard was built for it.
- The drops and power figures rest on the macros' typical-only power, and the macro paths on their typical-only timing.
