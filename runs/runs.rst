Runs
====

One line for each run that reached a stage worth recording. WNS is setup at SS in functional mode (worst clock, ps), hold is the worst hold slack at FF (ps), area is the routed standard-cell area without taps (um2). A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - trial-64
     - 42bc335
     - placement, ideal clocks
     - +76
     - 0
     - +5
     - -
     - -
     - -
     - ``sizing.rst``
   * - trial-128
     - 42bc335, 128 bins
     - placement, ideal clocks
     - +60
     - 0
     - +5
     - -
     - -
     - -
     - ``sizing.rst``
   * - first-signoff
     - 7581dc7 (RTL 3e0eea4, 128 bins)
     - whole sign-off, FAIL on crossings, ir, record
     - +69.6
     - 0
     - +11.7
     - 0
     - 0
     - 7,497.8
     - ``first-signoff.rst``
   * - ir-grid
     - de4fa9a grid, 128 bins
     - grid, power, ir, routing, drc, slack: PASS
     - +81.7
     - 0
     - +11.4
     - 0
     - 0
     - -
     - ``ir-grid.rst``
   * - routed trials
     - 9ab427d with 64, 72, 80, 86 bins
     - GDS
     - -
     - -
     - -
     - -
     - -
     - -
     - ``sizing.rst``
   * - signoff-76
     - e85711a, 76 bins
     - whole sign-off, PASS
     - +50.0
     - 0
     - +11.9
     - 0
     - 0
     - 6,447.3
     - ``signoff-76.rst``
   * - signoff-64
     - 04463a9, 64 bins
     - whole sign-off, FAIL on clocks (slew at TT)
     - +39.1
     - 0
     - +10.9
     - 0
     - 0
     - 6,237.2
     - ``signoff-64.rst``
   * - tree attempts 1 to 3
     - ca3aabd, 64 bins, four threads
     - GDS and own checks
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``clock-trees.rst``
   * - hold trials F2, F5, F2L0
     - 666c475 settings, 64 bins
     - GDS and hold report
     - -
     - -
     - -
     - -
     - 0
     - 6,048.8 (F2)
     - ``hold-closure.rst``
   * - size trials
     - 0617c4c with 96 and 100 bins
     - GDS
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``sizing.rst``
   * - 80 bins, before the hold stages
     - 0617c4c with 80 bins
     - GDS, own checks, hold report
     - -
     - -
     - -
     - -
     - 0
     - 6,508.0
     - ``hold-closure.rst``
   * - be201fd
     - be201fd, 80 bins, eight threads
     - whole sign-off, PASS
     - +53.7
     - 0
     - +1.2
     - 0
     - 0
     - 6,324.8
     - ``final-signoff.rst``
   * - ef6b69d
     - ef6b69d, 80 bins, eight threads
     - whole sign-off, PASS
     - +53.7
     - 0
     - +7.2
     - 0
     - 0
     - 6,331.0
     - ``final-signoff.rst``
   * - size-96
     - 7ce5f4f, 96 bins
     - GDS, instance count
     - -
     - -
     - -
     - 0
     - 0
     - -
     - ``sizing.rst``
   * - size-100
     - 7ce5f4f, 100 bins
     - GDS, instance count, hold report
     - -
     - -
     - -
     - 0
     - 0
     - 6,812.1
     - ``sizing.rst``, ``hold-closure.rst``
   * - size-98, size-100, size-102 (shift D)
     - 837da6b, 98, 100 and 102 bins
     - GDS, instance count; hold report at 100 bins
     - -
     - -
     - -
     - 0
     - 0
     - 6,770.5 (100 bins)
     - ``sizing.rst``, ``hold-closure.rst``
   * - size-100, size-104 (growth 1.147)
     - 837da6b, 100 and 104 bins, growth 1.147
     - GDS, instance count; own checks at 100 bins
     - -
     - -
     - -
     - 0
     - 0
     - 6,719.4 (100 bins)
     - ``sizing.rst``
   * - size-102 (growth 1.142)
     - 86e75d5
     - whole sign-off, FAIL (slew at SS, bench cases still at 100 bins)
     - +70.0
     - 0
     - +8.5
     - 0
     - 0
     - -
     - ``final-signoff.rst``
   * - 792d903
     - 792d903, 102 bins, eight threads
     - whole sign-off, PASS apart from the record, then PASS with ``--record``
     - +70.0
     - 0
     - +8.5
     - 0
     - 0
     - 6,749.3
     - ``final-signoff.rst``
   * - release-1.1
     - 8a7cc97, clean clone, eight threads
     - ``make signoff``, SIGNOFF PASS, own checks pass
     - +70.0
     - 0
     - +8.5
     - 0
     - 0
     - 6,749.3
     - ``release-1.1.rst``
   * - eco1-trials
     - work from 1e22149 to 952f183 on release 1.1's database
     - ECO 1 patched, routed and repaired; own checks or partial sign-off
     - -
     - -
     - +9.2 (flow)
     - -
     - 0
     - -
     - ``eco1.rst`` (trials 1 to 5)
   * - eco1
     - 952f183
     - ECO 1, whole sign-off of ``nowra_dss_eco1`` with ``--record``: SIGNOFF PASS on 29 checks
     - +70.1
     - 0
     - +8.5
     - -
     - 0
     - 6,773.6
     - ``eco1.rst`` (trial 6)
   * - release-1.2
     - db2b61a, clean clone, eight threads
     - ``make signoff``: SIGNOFF PASS for ``nowra_dss`` and ``nowra_dss_eco1``, own checks pass
     - +70.1
     - 0
     - +8.5
     - 0
     - 0
     - 6,773.6
     - ``release-1.2.rst``
   * - grade-run1
     - 0290310, 0.909 ns, eight threads
     - routed; whole sign-off of both grades passed but ``record``
     - +35.2 (+40.5 at sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0
     - 6,871.4
     - ``speed-grade.rst``
   * - grade-p01
     - e49a13a, 0.909 ns
     - routed, halving decision
     - +29.9
     - 0
     - -
     - -
     - -
     - -
     - ``speed-grade.rst``
   * - grade-p02
     - 6c6ae4a, 0.909 ns
     - routed, tree level 2
     - +45.6
     - 0
     - -
     - -
     - -
     - -
     - ``speed-grade.rst``
   * - grade-p03
     - ec2a19e, 0.909 ns
     - routed, crossing from the low byte
     - +48.7
     - 0
     - -
     - -
     - -
     - -
     - ``speed-grade.rst``
   * - grade-run2
     - c659048, 0.909 ns, eight threads
     - routed, every tree stage; release 1.3's layout; whole sign-off of both grades with ``--record``: SIGNOFF PASS
     - +56.0 (+59.9 at sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 6,879.2
     - ``speed-grade.rst``
   * - release-1.3
     - 148978d, clean clone, eight threads
     - ``make signoff``: SIGNOFF PASS for ``nowra_dss`` and ``nowra_dss_1100``, own checks pass
     - +59.9 at 1.1 GHz, +150.9 at 1.0 GHz
     - 0
     - +7.9
     - 0
     - 0
     - 6,879.2
     - ``release-1.3.rst``
   * - grade-p05
     - 7399ff1, 0.909 ns
     - placement-stage start of repair, one select flag a bin
     - -252.3 (start of repair)
     - -36,370
     - -
     - -
     - -
     - 13,115.3 (synthesized)
     - ``speed-grade.rst``
   * - grade-p06
     - 3127f4f, 0.909 ns
     - placement-stage start of repair, BIN read flags
     - -230.9 (start of repair)
     - -21,275
     - -
     - -
     - -
     - 13,146.5 (synthesized)
     - ``speed-grade.rst``
   * - grade-p07
     - dropped, 0.909 ns
     - placement-stage start of repair, synthesis aim 90%
     - -159.6 (start of repair)
     - -2,815
     - -
     - -
     - -
     - 13,188.4 (synthesized)
     - ``speed-grade.rst``
   * - grade-p08
     - 237412c, 0.909 ns
     - routed, synthesis aim 85%
     - -64.9 (start of repair); +58.5 routed
     - -3,890 (start of repair); 0 routed
     - +9.1
     - 0
     - 0
     - 13,181.7 (synthesized)
     - ``speed-grade.rst``
   * - grade-p09
     - dropped, 0.909 ns
     - placement-stage start of repair, synthesis aim 80%
     - -87.5 (start of repair)
     - -1,748
     - -
     - -
     - -
     - 13,205.9 (synthesized)
     - ``speed-grade.rst``
   * - grade-p10
     - f04015e, 0.909 ns
     - placement-stage start of repair, walk flags
     - -100.8 (start of repair)
     - -1,835
     - -
     - -
     - -
     - 13,185.0 (synthesized)
     - ``speed-grade.rst``
   * - grade-p11
     - da9a5f7, 0.909 ns
     - routed, tree compares kept
     - -27.7 (start of repair); above +70 routed
     - -93.7 (start of repair); 0 routed
     - +9.1
     - 0
     - 0
     - 13,303.1 (synthesized)
     - ``speed-grade.rst``
   * - grade-run3
     - 3838f7a, 0.909 ns, eight threads
     - routed, same layout as p11; sign-off of nowra_dss_1100 with --record: FAIL on slew of a scan input (417 ps at SS)
     - +77.1 (own timing)
     - 0
     - +9.1
     - 0
     - 0
     - 7,116.4
     - ``speed-grade.rst``
   * - grade-run4
     - 9fb63ca, 0.909 ns, eight threads
     - routed, scan inputs' slew repaired in the ECO stage; whole sign-off of both grades with --record: SIGNOFF PASS
     - +84.1 at sign-off (1.1 GHz)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 7,116.4
     - ``speed-grade.rst``
   * - grade-p12
     - from p11, 0.909 ns
     - routed, tree compares kept above level 2 only
     - -79.2 (start of repair)
     - -1,845
     - -
     - -
     - -
     - 13,221.2 (synthesized), 52.4% utilization
     - ``speed-grade.rst``
   * - grade-p13
     - from p11, 0.909 ns
     - routed, BIN read port as in run2
     - -192.0 (start of repair)
     - -4,009
     - -
     - -
     - -
     - 13,272.7 (synthesized), 52.4% utilization
     - ``speed-grade.rst``
   * - grade-p14
     - from p11, 0.909 ns
     - placement-stage start of repair, BIN read flags by group and slot
     - -90.9 (start of repair)
     - -772
     - -
     - -
     - -
     - 13,280.0 (synthesized)
     - ``speed-grade.rst``
   * - grade-p15
     - from p11, 0.909 ns
     - placement-stage start of repair, p14 and the sample select by group and slot
     - -131.8 (start of repair)
     - -1,582
     - -
     - -
     - -
     - 13,263.7 (synthesized)
     - ``speed-grade.rst``
   * - release-1.3.1
     - b0fcb36, clean clone, eight threads
     - ``make signoff``: SIGNOFF PASS for ``nowra_dss`` and ``nowra_dss_1100``, own checks pass; ``make handoff``
     - +84.1 at 1.1 GHz, +175.1 at 1.0 GHz
     - 0
     - +8.1
     - 0
     - 0
     - 7,116.4
     - ``release-1.3.1.rst``
   * - recovery-t1
     - from b0fcb36, Vt recovery
     - routed
     - +40.1 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 7,112.0, 2,546 hold cells, SLVT 3.78%
     - ``recovery.rst``
   * - recovery-t3
     - t1, repair of failing paths alone before the detailed route
     - routed
     - +35.4 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 7,098.9, 2,545 hold cells, 52.5%
     - ``recovery.rst``
   * - recovery-t4
     - t3 without the tree stage's placed hold repair
     - routed
     - +34.8 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 7,106.5, 2,591 hold cells
     - ``recovery.rst``
   * - recovery-t5
     - t3, scan legs on the domains' means
     - routed
     - +34.8 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 7,068.9, 2,250 hold cells, 52.4%
     - ``recovery.rst``
   * - recovery-t6
     - t5, tree and sample-select clock gates
     - routed
     - -108.1 (start of repair), +33.3 (flow)
     - -3,219 (start)
     - +9.1 (flow)
     - 0
     - 0
     - 7,094.1, 2,293 hold cells
     - ``recovery.rst``
   * - recovery-t7
     - t5, finer leg trims, chain order by arrival
     - routed
     - +34.4 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 7,066.2, 2,103 hold cells
     - ``recovery.rst``
   * - recovery-t8
     - t5, tree clock gates
     - routed
     - -27.4 (start of repair), +27.3 (flow)
     - -
     - +9.1 (flow)
     - 0
     - 0
     - 7,081.7, 2,201 hold cells
     - ``recovery.rst``
   * - run5
     - 2e4e879 (t10)
     - whole sign-off at 1.1 GHz: FAIL on electrical (scan_en slew 327.6 ps)
     - +47.7
     - 0
     - +7.2
     - 0
     - 0
     - 7,084.5, 2,229 hold cells
     - ``recovery.rst``
   * - recovery-t11
     - t10, 4 um after an SLVT flop on a chain
     - routed
     - +40.1 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 7,071.9, 2,530 hold cells
     - ``recovery.rst``
   * - run6
     - ffbcd18 (t12)
     - whole sign-off with ``--record``, SIGNOFF PASS for ``nowra_dss`` and ``nowra_dss_1100``; own checks pass
     - +48.5 at 1.1 GHz, +139.5 at 1.0 GHz
     - 0
     - +8.1
     - 0
     - 0
     - 7,090.5, 2,299 hold cells
     - ``recovery.rst``
   * - release-1.4
     - 1fd8932, clean clone, eight threads
     - ``make signoff``: SIGNOFF PASS for ``nowra_dss`` and ``nowra_dss_1100``, own checks pass; ``make handoff``
     - +48.5 at 1.1 GHz, +139.5 at 1.0 GHz
     - 0
     - +8.1
     - 0
     - 0
     - 7,090.5
     - ``release-1.4.rst``
   * - recovery-t13
     - from b8ef655, registers in LVT from synthesis
     - routed; partial sign-off at 1.1 GHz (slack, electrical, power) passed
     - -38.0 (start of repair), +45.7 (flow), +57.7 (sign-off)
     - 0
     - +9.1 (flow), +7.8 (sign-off)
     - 0
     - 0
     - 7,021.2, 1,727 hold cells, SLVT 1.37%
     - ``recovery.rst``
   * - recovery-t14
     - t13, macro guard in three setup repairs
     - routed
     - +44.0 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 7,080.3, 1,948 hold cells, SLVT 4.11%
     - ``recovery.rst``
   * - recovery-t15
     - t13, macro guard on the global routes, clock trim
     - routed; sign-off's clocks check at 1.1 GHz passed
     - +47.8 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 7,023.0, 1,728 hold cells, SLVT 1.51%
     - ``recovery.rst``
   * - recovery-t16
     - t15, macro guard for hold
     - routed
     - +47.8 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 7,032.7, 1,894 hold cells, SLVT 1.51%
     - ``recovery.rst``
   * - recovery-t18
     - t17, tree skew bound 20 ps
     - routed; utilization 52.8% fails the floorplan check
     - +44.8 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 7,164.4, 1,961 hold cells, SLVT 2.04%
     - ``recovery.rst``
   * - run7
     - fff453c (t17)
     - whole sign-off with ``--record``, SIGNOFF PASS for ``nowra_dss`` and ``nowra_dss_1100``; own checks pass
     - +54.1 at 1.1 GHz, +145.1 at 1.0 GHz
     - 0
     - +7.7
     - 0
     - 0
     - 7,027.7, 1,809 hold cells, SLVT 1.51%
     - ``recovery.rst``
   * - run8
     - 93bb473 (t19), leaf drivers of the earliest registers in LVT
     - whole sign-off with ``--record``, SIGNOFF PASS for ``nowra_dss`` and ``nowra_dss_1100``; own checks pass
     - +50.2 at 1.1 GHz, +141.2 at 1.0 GHz
     - 0
     - +7.8
     - 0
     - 0
     - 7,027.8, 1,808 hold cells, SLVT 1.44%
     - ``recovery.rst``
   * - run9
     - e5ef048 (t20), hold guards into and out of the macros in passes of their own
     - whole sign-off with ``--record``, SIGNOFF PASS for ``nowra_dss`` and ``nowra_dss_1100``; own checks pass
     - +50.2 at 1.1 GHz, +141.2 at 1.0 GHz
     - 0
     - +7.8
     - 0
     - 0
     - 7,027.9, 1,810 hold cells, SLVT 1.44%
     - ``recovery.rst``
   * - release-1.4.1
     - a76baf9, clean clone, eight threads
     - ``make signoff``: SIGNOFF PASS for ``nowra_dss`` and ``nowra_dss_1100``, own checks pass; ``make handoff`` and ``make handoff-reading``
     - +50.2 at 1.1 GHz, +141.2 at 1.0 GHz
     - 0
     - +7.8
     - 0
     - 0
     - 7,027.9
     - ``release-1.4.1.rst``
   * - spares-t1
     - 1e4f0bf and uncommitted flow, 30 clusters after global placement, both hold stages at SS and FF
     - routed; own checks not run
     - -
     - -
     - -
     - 0
     - 0
     - 7,111.4, 2,108 hold cells, utilization 52.57%
     - ``spares.rst``
   * - spares-t1b
     - the same, functional hold stage at FF alone
     - routed; own checks; sign-off of ``nowra_dss_1100`` stopped after 17 checks passed
     - -
     - -
     - -
     - 0
     - 0
     - 7,092.3, 1,792 hold cells, utilization 52.50%
     - ``spares.rst``
   * - spares-t2
     - 25 clusters, those at the named registers first
     - routed
     - -
     - -
     - -
     - 0
     - 0
     - utilization 52.54%
     - ``spares.rst``
   * - spares-t3
     - e760037 (release 1.5's flow), 25 clusters put in after placement into free sites
     - routed; own checks, hold report, macro paths; sign-off lost to a rebuild under it
     - -
     - -
     - -
     - 0
     - 0
     - 7,061.9, 1,792 hold cells, SLVT 1.49%, utilization 52.40%
     - ``spares.rst``
   * - release-1.5-first
     - e760037, clean clone, eight threads
     - ``make signoff``: SIGNOFF PASS for ``nowra_dss``; stopped during ``nowra_dss_1100`` to build the ECO's sign-off rows
     - +141.6 at 1.0 GHz
     - 0
     - +7.6
     - 0
     - 0
     - 7,061.9
     - ``spares.rst``
   * - eco2-e1
     - 8c760c8 on release 1.5's database, cuts ranked by name
     - patch and timing before the route
     - -5.1 at 1.0 GHz before the route, enable of ``u_dropped_r``'s clock gate
     - -
     - -
     - -
     - -
     - 21 spare gates
     - ``eco2.rst``
   * - eco2-e2 to e4
     - 8c760c8 to 797377f, cuts nearest the registers; upper layers blocked; splice without patch rectangles
     - spliced, frozen and equiv of ``nowra_dss_1100_eco2`` pass; electrical failed on the slew at two spare inputs (375 and 325 ps at SS)
     - +129.1 at 1.1 GHz on the changed paths
     - 0
     - +19.3 on the changed paths
     - -
     - 0
     - 21 spare gates, 92 nets rerouted
     - ``eco2.rst``
   * - eco2-e5
     - 5dc4122, spare buffers and an inverter copy on far pins
     - spliced; frozen, electrical and slack of ``nowra_dss_1100_eco2`` pass
     - +50.3 at 1.1 GHz
     - 0
     - +7.6
     - -
     - 0
     - 21 spare gates, 12 spare buffers and inverters, 106 nets rerouted
     - ``eco2.rst``
   * - release-1.5
     - 740b577, clean clone, eight threads
     - ``make signoff ECO_RECORD=--record``: SIGNOFF PASS for ``nowra_dss`` and ``nowra_dss_1100``, own checks pass
     - +50.6 at 1.1 GHz, +141.6 at 1.0 GHz
     - 0
     - +7.6
     - 0
     - 0
     - 7,061.9, 1,792 hold cells, SLVT 1.49%, utilization 52.40%
     - ``release-1.5.rst``
   * - release-1.6
     - 740b577, the same clean run, ECO 2 on release 1.5's database
     - ``make signoff ECO_RECORD=--record``: SIGNOFF PASS for ``nowra_dss_eco2`` and ``nowra_dss_1100_eco2``, frozen with 0 cells added, removed, moved or resized and 106 nets rerouted
     - +50.3 at 1.1 GHz, +141.3 at 1.0 GHz
     - 0
     - +7.6
     - 0
     - 0
     - 7,061.9 and 33 spares wired in, 106 nets rerouted
     - ``release-1.6.rst``
   * - release-1.7-m1
     - 29f216b, mainline with ECO 2 merged, first layout
     - routed, own checks
     - +43.0 at 1.1 GHz
     - 0
     - +9.1
     - -
     - 0
     - 7,120.1, 2,124 hold cells, SLVT 1.53%, utilization 52.62%
     - ``derivative.rst``
   * - release-1.7-m2
     - 9309f87, store fixes and guarded repair price
     - routed, own checks
     - +40.6 at 1.1 GHz
     - 0
     - +9.1
     - -
     - 0
     - 7,125.1, 2,209 hold cells, SLVT 1.47%, utilization 52.6%
     - ``derivative.rst``
   * - release-1.7-m3
     - 469327a, readback select restored
     - routed, own checks
     - +42.4 at 1.1 GHz
     - 0
     - +1.3 (flow's timing)
     - -
     - 0
     - 7,071.6, 1,634 hold cells, SLVT 1.55%, utilization 52.43%
     - ``derivative.rst``
   * - release-1.7-m4
     - ab18a3f, shift output hold left to the routed stage
     - ``nowra_dss_1100``: SIGNOFF PASS
     - +52.0 at 1.1 GHz
     - 0
     - +8.0
     - -
     - 0
     - 7,065.6, 1,634 hold cells, SLVT 1.59%, utilization 52.41%
     - ``derivative.rst``
   * - release-1.7-m5
     - 92f695c, release 1.5's pins, and the slew repair of 335e730 in the last hold stage
     - SIGNOFF PASS for ``nowra_dss`` and ``nowra_dss_1100`` (with ``--record``), own checks pass
     - +47.1 at 1.1 GHz, +138.1 at 1.0 GHz
     - 0
     - +7.6
     - -
     - 0
     - 7,082.6, 2,205 hold cells, SLVT 1.79%, utilization 52.47%
     - ``derivative.rst``
   * - release-1.7-m6
     - 41963ab, RVT delay cells
     - routed, make checks, then the release layout (below)
     - +42.9 at 1.1 GHz (flow's timing)
     - 0
     - +6.1 (flow's timing)
     - -
     - 0
     - 7,064.0, 2,030 hold cells, SLVT 1.80%, utilization 52.40%
     - ``derivative.rst``
   * - release-1.7
     - 41963ab, ``make signoff RECORD=--record`` on a clean clone, both levels, m6 and w8 byte for byte
     - SIGNOFF PASS for all four configurations (with ``--record``), own checks pass on both databases, drop-in 0 differences
     - +46.5 at 1.1 GHz, +137.5 at 1.0 GHz (mainline); +50.8 and +141.8 (derivative)
     - 0
     - +7.8 (mainline), +3.8 (derivative)
     - -
     - 0
     - 7,064.0 and 7,137.4, 2,030 and 1,701 hold cells, utilization 52.40% and 52.46%
     - ``release-1.7.rst``
   * - w256-w1
     - 29f216b, derivative's first layout
     - routed, own checks
     - -
     - -
     - -
     - -
     - 0
     - 7,279.1, 2,475 hold cells, SLVT 4.03%, utilization 53.0%
     - ``derivative.rst``
   * - w256-w2
     - 9309f87, each macro writes back its own read data
     - routed, own checks
     - +40.9 at 1.1 GHz
     - 0
     - +9.1
     - -
     - 0
     - 7,160.9, 1,997 hold cells, SLVT 1.41%, utilization 52.55%
     - ``derivative.rst``
   * - w256-w3
     - 469327a, no setup guard into the pattern macros
     - routed, own checks
     - +41.0 at 1.1 GHz
     - 0
     - +9.0
     - -
     - 0
     - 7,227.6, 2,728 hold cells, SLVT 1.46%, utilization 52.78%
     - ``derivative.rst``
   * - w256-w4
     - ab18a3f, shift output hold left to the routed stage
     - routed, own checks
     - +40.8 at 1.1 GHz
     - 0
     - +9.1
     - -
     - 0
     - 7,164.7, 2,036 hold cells, SLVT 1.50%, utilization 52.56%
     - ``derivative.rst``
   * - w256-w5
     - 9276774, no hold guard out of the pattern macros
     - ``nowra_dss_w256_1100``: all checks pass but record, which had no row
     - +50.6 at 1.1 GHz
     - 0
     - +8.2
     - 77 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 7,157.3, 1,909 hold cells, SLVT 1.50%, utilization 52.53%
     - ``derivative.rst``
   * - w256-w7
     - 92f695c, release 1.5's pins (the slew repair of 335e730 changes nothing)
     - SIGNOFF PASS for ``nowra_dss_w256`` and ``nowra_dss_w256_1100`` (with ``--record``), own checks pass but utilization
     - +50.9 at 1.1 GHz, +141.9 at 1.0 GHz
     - 0
     - +8.4
     - -
     - 0
     - 7,154.5, 1,860 hold cells, SLVT 1.40%, utilization 52.53%
     - ``derivative.rst``
   * - w256-w8
     - 41963ab, RVT delay cells
     - routed, make checks, then the release layout (release-1.7)
     - +40.4 at 1.1 GHz (flow's timing)
     - 0
     - +3.2 (flow's timing)
     - -
     - 0
     - 7,137.4, 1,701 hold cells, SLVT 1.39%, utilization 52.46%
     - ``derivative.rst``
