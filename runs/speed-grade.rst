1.1 GHz speed grade
===================

Release 1.3 builds one layout at 0.909 ns and signs it off at both grades (Nowra-DSS plan, section Release
1.3). The flow runs every stage against the 1.1 GHz constraints. Each trial below is a whole ``make gds`` at
eight threads, under three minutes, followed by timing of our own on the routed database (one session at SS
on the flow's SPEF, func mode) that lists the worst ends by start and end. The sign-off figures come from the
whole runs of ``nowra_dss_1100`` and ``nowra_dss`` named in each row.

Before the first layout
-----------------------

Release 1.1's routed database, timed again at 0.909 ns with the constraints of the faster grade, missed
setup at SS by 36.7 ps on 125 ends. Almost all were in the phase detector::

    -36.7   18 u_phd.u_bins.bin[].count[] -> u_phd.u_deepest.level[].node[].offset[]
    -32.5  222 u_phd.u_bins.bin[].count[] -> u_phd.u_deepest.level[].node[].value[]
    -18.5   91 u_phd.u_deepest.level[].node[].value[] -> u_phd.u_deepest.level[].node[].value[]
    -16.3    4 vec_ready -> u_oex.u_lane0.g_operand[].u_gate.u_icg/ENA
    -13.7    1 u_mfe.min_tag[] -> u_phd.u_bins.halve
     -3.8   24 u_phd.vote_weight[] -> u_phd.step[]

(slack in ps, ends, start and end with bit indices folded). The ``vec_ready`` path passed two hold cells
(121 ps at SS) on the port's own net, ahead of the branch to the operand gates. That layout had been repaired
at 1.0 GHz, so these figures only showed where to look.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Change
     - Routed worst
     - Ends under +70 ps
     - Start of placement repair
     - SLVT
     - Hold cells
   * - run1
     - 0290310
     - ECO 1 merged, RTL as released
     - +35.2 (``vec_ready`` to ``tag_count``)
     - 184
     - -199.1 (into ``halve``)
     - 7.46%
     - 2.80% (2,284)
   * - p01
     - e49a13a
     - halving decision from the sample's bin
     - +29.9 (a scheduler counter)
     - 330
     - -223.8 (BIN read port)
     - 7.28%
     - 2.56% (2,069)
   * - p02
     - 6c6ae4a
     - level 2 of the tree compared beside level 1
     - +45.6 (``vec_ready`` to lane 2's gates)
     - 8
     - -286.6 (into ``halve``)
     - -
     - -
   * - p03
     - ec2a19e
     - crossing from bits 14:8 and the low byte's carry
     - +48.7 (a scheduler counter)
     - 227
     - -296.6 (tree level 6)
     - -
     - -
   * - run2
     - c659048
     - every registered tree level compared beside the level below
     - +56.0 (a histogram macro's read to its write data)
     - 53
     - -353.3 (into ``halve``)
     - 3.09%
     - 2.47% (2,047)

run1 already met 0.909 ns after routing. Its whole sign-off at 1.1 GHz (``nowra_dss_1100``) passed every
check but ``record``, which had no row yet, with setup +40.5 ps and hold +6.8 ps, and so did the sign-off at
1.0 GHz (setup +131.5 ps). The outline grew one step of two rows from release 1.1's (245.16 x 122.58 um,
30,052 um2), because the merged monitor mask added cell area. The next step would pass the die goal of
30,250 um2, so the rows are now held at 438 (``flow/settings.tcl``) and the RTL fixes move utilization
instead.

The RTL fixes follow the plan. Routed slack moved by up to 15 ps between trials on paths whose RTL did not
change (the scheduler's counters, the histogram macros), so we judged each fix by the paths it touched:

- **Halving decision** (p01, by the engineer who took the RTL, and p03). The flag is set from the sample's bin
  alone, its select is decoded one edge early, and each group of eight bins has its own copy of the flag.
  p03 then takes the crossing from bits 14:8 all set and the carry out of the low byte, which is the same
  function outside a halving cycle. ``min_tag`` to ``halve`` went from +50.5 ps to above +70 ps routed.
- **Deepest-bin tree** (p02, run2). Each registered level compares the four pairings of its grandchildren
  beside the level below, and that level's picks select the result. A stage then holds one compare and a
  select in place of two compare-selects. Stages, latency (DEEPEST four cycles after an accumulator update,
  nine after the code at the port), the lower-bin tie rule and the four-cycle reset flush are unchanged.
  Bin count to level 2 went from +38.5 ps to +63.6 ps routed, and the inner stages from +51.6 to +67.7 ps.
  The two tree changes added 8 and 16 um2 of synthesized cells, and all four fixes together 28 um2 (6,165 to 6,193 um2).

Two tree trials were measured and dropped before the rows were held, both on area: comparing in 4-bit
groups (+108 um2 of cells, the die over its goal), and registering levels 1, 3 and 5 and the root in place of
2, 4 and 6 (+546 flops, a 30,584 um2 die, and the inner stages worse at the start of repair).

The start of the placement-stage repair (``place_detail.log``, iteration 0 of the setup repair, after
``repair_design``) got worse with each fix, from -199.1 to -353.3 ps, always on the halving flags or the
tree, while every routed figure got better. At that point the new logic is still in the small cells that
synthesis chose, which met its own wire estimate with a few ps to spare. We did not reach the plan's aim of
being within about 5% of the period there (-45 ps), and we list that as a miss. The routed design has 56 ps,
about 6% of the period, to spare at SS.

Sign-off of the release candidate
---------------------------------

run2 (commit c659048) is the layout of release 1.3. The whole sign-off of both grades on it, with
``--record``, gave SIGNOFF PASS for each (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record not applicable)::

    SIGNOFF PASS nowra_dss_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nowra_dss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nowra_dss_1100``
     - ``nowra_dss``
   * - Setup at SS, func
     - +59.9 ps (a histogram macro's read data to its write data)
     - +150.9 ps (same path)
   * - Hold, worst of every corner and mode
     - +7.9 ps at FF
     - +7.9 ps at FF
   * - Power at TT, workload run
     - 47.6 mW
     - 43.4 mW
   * - Static IR drop, VDD and VSS
     - 2.01% and 1.61%
     - 1.84% and 1.46%
   * - Clock-pin slew at TT
     - 25.7 ps
     - 25.7 ps

The own checks on the same database all passed: hold cells 2.47% (2,047), SLVT 3.09%, utilization 51.8%,
16 chains (clk_core 590 and 591 flops, clk_mem 584 and 585, hclk 228), scan shift, scan-enable proof,
four-state check, hold report, tool boundary and equivalence of the routed netlist with the RTL. Insertion
reads 304.2 and 295.4 ps at TT, and 390.2 and 378.4 ps at SS and 260.5 and 253.1 ps at FF are the misses
that stay listed for both grades.

Port paths
----------

The port budgets stay in picoseconds, so the port paths lose the whole 91 ps. Setup at SS and hold at FF in
func mode, from each sign-off's own timing (the worst end of each port group):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1 at 1.0 GHz
     - Release 1.3 layout at 1.0 GHz
     - Release 1.3 layout at 1.1 GHz
   * - ``vec_ready``, setup at SS
     - +77.6 ps (lane 0's operand gate)
     - +177.1 ps (lane 3's operand gate)
     - +86.1 ps (lane 3's operand gate)
   * - ``vec_ready``, hold at FF
     - +14.1 ps (``ready_q``)
     - +17.8 ps (``tag_count``)
     - +17.8 ps (``tag_count``)
   * - ``mon_code``, setup at SS
     - +165.2 ps
     - +161.4 ps
     - +70.4 ps
   * - ``mon_code``, hold at FF
     - +12.2 ps
     - +12.6 ps
     - +12.6 ps

Placed, with ideal clocks and estimated wires (our own timing of ``place_shift.odb``), the 1.1 GHz layout
had +191.7 ps (``vec_ready``) and +194.4 ps (``mon_code``) of setup at SS and +22.3 and +59.2 ps of hold at
FF. Ideal clocks leave out the tree, so these figures are far from the routed ones.

``vec_ready`` gained most. The plan was to split its net after the input buffer so that hold repair pads
only the branch to the registers. The first layout at 0.909 ns already had it so: hold repair put its two
delay cells after the input buffer, on the branch to ``tag_count`` and ``ready_q``, and none on the branch to
the operand gates, because at 0.909 ns that branch had too little setup slack to pay for them. We made no
flow change for it. The pins stay at the middle of the north edge. The monitor inputs keep their hold cells
and lose 91 ps of setup with the period, and stay 70 ps clear.

Release 1.2 from its own commit
-------------------------------

The merge took the ECO's targets off the mainline, so release 1.2 is built from its own commit. A clean clone
of db2b61a with an empty ``build/`` ran ``make gds eco-gds`` at eight threads in 4 minutes 48 seconds. Both
databases came out the same, byte for byte, as at release 1.2 (``runs/release-1.2.rst``): release 1.1's
``final.def`` 27d0e784 and ``synth.v`` ea5f88cc, and the ECO's ``final.def`` 045dc136, ``synth.v`` 98d2ae5a
and ``patch.txt`` 4abeb190 (first eight digits of the SHA-1). Its sign-off was not run again.

Estimate and result
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (plan)
     - Result (run2)
   * - Setup at SS, signed off at 1.1 GHz
     - 0 to +20 ps
     - +59.9 ps (+150.9 ps at 1.0 GHz)
   * - SLVT share
     - 15 to 20%
     - 3.09%
   * - Hold cells
     - 2.5 to 3%
     - 2.47% (2,047)
   * - Placed instances
     - about 48,500
     - 47,856
   * - Utilization
     - 52%
     - 51.8%

The SLVT share came out far under the estimate. With the tree and halving paths shorter, setup repair
needed few SLVT swaps, and the release's doubling of SLVT at 1.0 GHz had been spent on exactly those paths.
Power at TT is 47.6 mW at 1.1 GHz against 43.4 mW at 1.0 GHz, about the ratio of the clocks.

Not done
--------

- The plan's aim for placed timing before repair (within about 5% of the period) was not met, as above.
- The next worst register path of the plan, ``vote_weight`` to ``step``, was left as it is. It is at
  +68 ps routed.
