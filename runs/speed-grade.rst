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
synthesis chose, which met its own wire estimate with a few ps to spare. Release 1.3 did not reach the
plan's aim of being within about 5% of the period there (-45 ps). The section "Placed timing before repair"
below takes it up after the release, and run3 meets it.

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

Placed timing before repair
---------------------------

After release 1.3 the remaining aim of the plan was taken up: setup at SS, with scan flops, clock gates, OCV
and uncertainty in, within about 5% of 0.909 ns (-45 ps) at the start of the placement-stage repair. Since
commit 3838f7a the stage writes that point's worst ends to ``place_detail_start.rpt``. The trials below
each ran synthesis to ``place_detail`` at eight threads in under a minute, and the figures are the stage's
own (iteration 0 of its setup repair). A list of the worst ends, folded by start and end as above, came from
a session of our own that repeats the stage's steps up to that point on ``scan_stitch.odb``; it matched the
stage's worst end within 0.2 ps. p08 and p11 were also routed (``make gds``) and timed as above.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Change
     - Start of placement repair: worst, total, ends
     - Worst ends at that point
     - Synthesized area
   * - run2
     - c659048
     - release 1.3
     - -353.3 ps, -26,658 ps, 635
     - ``sample_slot`` to ``halve`` -353.3; BIN read port -273.6; tree inner stages -159.0; ``sample_slot``
       to bin counts -158.2
     - 13,100.8 um2
   * - p05
     - 7399ff1
     - one registered select flag a bin in place of a group and a slot (102 flops in place of 21)
     - -252.3 ps, -36,370 ps, 827
     - tree -252.3; ``ready_q`` to pattern macro address -206.5; BIN read port -78.4; ``sample_select`` to
       ``halve`` -127.7; to bin counts no longer below 0
     - 13,115.3 um2
   * - p06
     - 3127f4f
     - the BIN read port selects with flags registered as the bridge captures the access
     - -230.9 ps, -21,275 ps, 559
     - tree -231.1 (level 4 to level 6) and -216.3 (bin count to level 2); BIN read port no longer below 0
     - 13,146.5 um2
   * - p07
     - (dropped)
     - synthesis aims at 90% of the period
     - -159.6 ps, -2,815 ps, 33
     - tree -159.8, every other end above 0
     - 13,188.4 um2
   * - p08
     - 237412c
     - synthesis aims at 85% of the period
     - -64.9 ps, -3,890 ps, 198
     - walk position to pattern macro address -65.0; ``start_idle_q`` to the seed register -61.7; tree -3.6
     - 13,181.7 um2
   * - p09
     - (dropped)
     - synthesis aims at 80% of the period
     - -87.5 ps, -1,748 ps, 50
     - walk position to pattern macro address -87.5; bin count to tree level 2 -68.6
     - 13,205.9 um2
   * - p10
     - f04015e
     - the walk's first-pair and last-pair flags held in registers
     - -100.8 ps, -1,835 ps, 45
     - tree level 2 to level 4 -100.8, through two 16-bit compares in a row; walk and seed paths no longer
       below 0
     - 13,185.0 um2
   * - p11, run3
     - da9a5f7, 3838f7a
     - the tree's four parallel compare results kept as wires
     - -27.7 ps, -93.7 ps, 6
     - ``sample_select`` to ``halve`` -27.7; the tree no longer below 0
     - 13,303.1 um2

Why each change was made:

- **p05, halving flags and accumulators.** Each of the eight slot flops drove about 230 loads across the
  array through the group-and-slot decode, and its unsized buffer tree took some 300 ps before the 102-way
  sample mux. A flag per bin drives only its own bin (about 18 loads).
- **p06, BIN read port.** Each bit of the captured address fanned out to 102 compares ahead of the 102-way
  read select, all in the cycle after the capture. The bin is now decoded from the request in the cycle of
  the capture, into one flag a bin behind a clock gate on the bridge's capture strobe. The read still
  completes in the cycle after the capture, so the access is as long as before at the port. The flags load
  data of the hclk crossing, under the same capture enable as the address register, which the crossing's
  qualified scheme asks for.
- **p07 to p09, synthesis aim.** After p06 the worst ends ran through cells that synthesis had chosen to
  meet 0.909 ns with 3 ps to spare by its own estimate of the layout, which counts on the buffer trees and
  sizing that the layout's repair brings later. Synthesis now aims at 85% of each period. At 90% the tree
  stayed at -160 ps; at 80% the worst end was no better than at 85% (-87.5 against -65.0 ps on the same walk
  path) for more area. The aim is in the synthesis script (``tools/``).
- **p10, walk flags.** The walk position's compares (pair 0, and pair equal to the burst length) stood at
  the head of the step decision that selects the next position, which the pattern macros read as their
  address. The flags are now registers, set in each branch of the step from the next position and length.
- **p11, tree compares.** p10's worst tree path ran through two 16-bit compares in a row, the second after
  the lower level's select, although the RTL compares the four grandchild pairings beside the level below.
  Synthesis had shared the four compares into one compare of the selected values. The four results are now
  kept as wires; that added 118 um2 of synthesized cells, which is the area of the compares that synthesis
  had saved.

**run3 and run4.** run3 is ``make gds`` of commit 3838f7a, the same layout as p11 (``final.def`` 7e0d416a).
Its sign-off at 1.1 GHz failed only the electrical check: an inverter pair that the placement-stage repair
had put on ``scan_in[11]`` drove a long routed net, and read 417 ps of slew at SS against 320 (3 pins in each
mode at SS, 1 at TT). Functional mode holds the scan inputs low by case analysis, so the routed repairs,
which run in that mode, saw no slew there. The ECO stage now lifts that case analysis after its setup repair
and repairs the design rules on the routes (commit 9fb63ca): 2 slew misses, one cell resized and two buffers
added, 5 nets routed again. run4, ``make gds`` of 9fb63ca (``final.def`` b52e9857, ``synth.v`` 100998a7),
is the layout signed off below; commit 6c0591e changes only the floorplan check's tolerance, and a clean clone
of it rebuilt the same files.

Utilization. run4 routes at 52.6% of the core (own floorplan check on ``final.def``), against 51.8% for
run2: the four RTL changes and the synthesis aim add 202 um2 of synthesized cells (13,100.8 to 13,303.1 um2),
and scan shift took 483 more hold cells than run2 (687 against 204, 42.1 um2; ``make hold-report``). The
rows stay held at 438, since the next step passes the die goal, and the margins stay at 2.16 um, the
smallest step on the row, site and M4 track grids together. Trials that took area back:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from p11
     - Synthesized area
     - Start of placement repair
     - Routed utilization
   * - p12
     - tree compares kept above level 2 only
     - 13,221.2 um2
     - -79.2 ps (tree level 4)
     - 52.4%
   * - p13
     - BIN read port decoded from the captured address as in run2
     - 13,272.7 um2
     - -192.0 ps (BIN read port)
     - 52.4%
   * - p14
     - BIN read flags by group of eight and slot (21 flops in place of 102)
     - 13,280.0 um2
     - -90.9 ps (BIN read port)
     - not routed
   * - p15
     - p14, and the sample select by group and slot as in run2
     - 13,263.7 um2
     - -131.8 ps (halving flags)
     - not routed

None kept the placed-timing aim, so run4 stands, and the floorplan check now takes the specification's
bounds of 51 to 53% (the limits' outline section) in place of the plan's half point round 52% (commit
6c0591e). The plan's 52% is missed by 0.6 points; the statement of work's figure is met within its bounds.

The start-of-repair figures move by up to 100 ps between trials on paths whose RTL did not change (the tree
read -3.6 ps in p08 and -100.8 ps in p10), since every change places the design anew. Each change above was
made for a path that stayed among the worst over several trials, and the figures name the run.

All four RTL changes pass the locked bench unchanged (18 of 18 runs at both grades). Stages, latencies and
the droop loop of 8 cycles are unchanged. The mutants check at both grades left the same three survivors as
release 1.3 (26, 100 and 107) in CI on a clean clone of 3838f7a.

Sign-off of run4
----------------

The whole sign-off of both grades on run4 (commit 9fb63ca), with ``--record``, at eight threads, gave SIGNOFF
PASS for each, in 17 and 16 minutes::

    SIGNOFF PASS nowra_dss_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nowra_dss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nowra_dss_1100``
     - ``nowra_dss``
     - run2 at 1.1 / 1.0 GHz
   * - Setup at SS, func
     - +84.1 ps
     - +175.1 ps
     - +59.9 / +150.9 ps
   * - Hold, worst of every corner and mode
     - +8.1 ps at FF
     - +8.1 ps at FF
     - +7.9 ps
   * - Power at TT, workload run
     - 48.1 mW
     - 43.9 mW
     - 47.6 / 43.4 mW
   * - Static IR drop, VDD and VSS
     - 2.02% and 1.61%
     - 1.84% and 1.47%
     - 2.01% and 1.61% / 1.84% and 1.46%
   * - Clock-pin slew at TT
     - 34.9 ps
     - 34.9 ps
     - 25.7 ps
   * - Utilization (sign-off's figure)
     - 52.6%
     - 52.6%
     - 51.8%
   * - Synthesized cells, placed cells (no taps, fill or macros)
     - 38,645, 44,879
     - the same
     - 37,503, 43,165

The own checks on the rebuilt database (``make checks``, ``checks-bad``, ``xcheck``, ``xcheck-bad``,
``scan-shift``, ``scan-enable``, ``boundary`` and ``equivalence-final``, each by hand after the rebuild of
commit 6c0591e, which gave the same ``final.def``) all passed: hold cells 2.90% (2,591, 206.3 um2), SLVT
5.10%, utilization 52.6%, 16 chains (clk_core 608 and 609 flops, clk_mem 584 and 585, hclk 228), scan shift,
scan-enable proof, four-state check, tool boundary and equivalence of the routed netlist with the RTL.
Insertion reads 300.3 and 298.1 ps at TT, and 384.5 and 380.0 ps at SS and 257.5 and 256.3 ps at FF are the
misses that stay listed for both grades. The layout has 49,570 instances without fill (macros and taps
included), against 47,856 in run2.

The SLVT share doubled from run2 (3.09% to 5.10%) and the hold cells grew by 544, most of them on scan shift
paths between neighbouring flops (687 against 204) and on scan outputs (548 against 381). The VDD drop at
1.1 GHz is 2.02%, 0.02 points over the block's 2.0% share in the integration notes.

Not done
--------

- The next worst register path of the plan, ``vote_weight`` to ``step``, was left as it is. It was at
  +68 ps routed in run2, and in run4, with the same RTL, it is above +100 ps (our own timing at SS, in which
  the worst end is the halving flags to the bin counts at +77.1 ps).
- run4's higher SLVT share and hold-cell count were not traced further than the hold report's classes.
