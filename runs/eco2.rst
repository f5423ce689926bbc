ECO 2: saturating error and drop counts
=======================================

ECO 2 makes the four 16-bit fields of ``DROPPED`` and ``ERRORS`` hold at 0xFFFF (Nowra-DSS plan, section ECO 2) on release 1.5's routed database, by metal and vias alone. Release 1.5's RTL, bench and scripts stay as they are. ``make eco-gds`` applies the patches of ``eco/saturating_counts/`` to a copy under ``build/nowra_dss_eco2``, synthesizes it with the released script, finds the netlist patch in the spare mix's gates, maps each gate onto a spare, times the changed paths, routes the changed nets in a scratch layout and splices their wiring into a copy of the release DEF. The figures below come from the ECO that the clean ``make signoff`` of commit 740b577 made on release 1.5's database (``final.def`` 2d11c2ef, the same as in the trials' last run) and from the whole sign-off of ``nowra_dss_eco2`` and ``nowra_dss_1100_eco2`` on it (``runs/release-1.6.rst``).

The patch
---------

The patch finder compares the released routed netlist with the patched RTL's netlist at every register, clock-gate enable, macro input and output port, with ``scan_en`` and ``test_mode`` at 0. Random values biased so that the counters reach all ones, and Z3 on the cones that those values seldom set, found 34 changed points: the clock-gate enables of the two ``DROPPED`` counters and the 32 registers of the two ``ERRORS`` counters. For each group it looks for the smallest cut, a net whose loads move to a new function of existing nets, built from the spare mix's gates. Among cuts of equal size it takes the one nearest the group's registers.

.. list-table::
   :header-rows: 1

   * - Field
     - Cut (loads moved)
     - New function
     - Gates
   * - ``DROPPED[31:16]``, enable of ``u_bsc.u_dropped_r``'s clock gate
     - ``_11417_`` (1)
     - ``_11417_`` and not all ones
     - 2 NOR4, NAND4, INV, AND2
   * - ``DROPPED[15:0]``, enable of ``u_bsc.u_dropped_w``'s clock gate
     - ``_11391_`` (1)
     - ``_11391_`` and not all ones
     - 2 NOR4, NAND4, AND2
   * - ``ERRORS[15:0]``, ``u_mtg.errors_b``
     - ``_15527_`` (2)
     - the increment and not all ones
     - 4 NOR4, NAND4, AND2
   * - ``ERRORS[31:16]``, ``u_mtg.u_read_data.errors``
     - ``_15594_`` (3)
     - the increment and not all ones
     - 3 NOR4, 2 NAND4, AND2

In all: 21 gates (11 NOR4, 5 NAND4, 4 AND2, 1 INV) and 7 reconnected pins, to which the mapping adds 11 spare buffers and one spare inverter (below). The released netlist with the patch applied is proved equal to the patched RTL's netlist register by register before any layout step (``build/nowra_dss_eco2/patch_proof``).

Spares used and nets changed
----------------------------

Each gate takes the free spare of its cell with the least distance to its nets. A pin that a net gains more than 25 um from the nearest pin that the net had in the release then reads a spare copy of the net's inverter beside it, where the net is an inverter's output and that inverter's input lies near, or else a spare buffer near the net drives it. The 21 gates and 12 buffers and inverters went to 13 clusters:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Gates of the patch
     - Buffers and inverter copies
   * - spare_01
     - NOR4, NAND4, AND2
     - INV (copy of ``rebuffer3059``), BUF
   * - spare_02
     - none
     - BUF
   * - spare_03
     - NOR4
     - none
   * - spare_04
     - NOR4, NAND4
     - BUF
   * - spare_05
     - NOR4, NAND4
     - BUF
   * - spare_07
     - NOR4
     - none
   * - spare_08
     - NOR4, INV, NAND4, AND2
     - BUF
   * - spare_09
     - NOR4, NAND4, AND2
     - BUF
   * - spare_10
     - NOR4, AND2
     - BUF
   * - spare_11
     - NOR4
     - BUF
   * - spare_19
     - NOR4
     - BUF
   * - spare_22
     - none
     - BUF
   * - spare_23
     - NOR4
     - BUF

``doc/eco2_spares.png`` (``make eco-picture``) rings the 33 spares on the layout.

.. image:: ../doc/eco2_spares.png
   :alt: the ECO's layout with the 33 spares that it used ringed in white

The connection difference of the database after mapping, taken before the route, has 106 nets, which bound sign-off's ``nets_rerouted``:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - new: the 21 gates' outputs and the 12 branches of the buffers and the inverter copy
     - 33
   * - existing nets whose pins change (counter bits and nets inside the incrementers that gain a spare's input, and the 4 cut nets, which lose their loads and gain an input)
     - 54
   * - tie nets that a used spare leaves
     - 19
   * - total
     - 106

Five changed nets have wires on M6 or above in release 1.5 (``_00503_``, ``_11391_``, ``_11417_``, ``_13515_``, ``net2115``). They keep them as released and gain only branches on M2 to M5.

Layers
------

The splice reports the new shapes by layer: M2 (101 nets), M3 (90), M4 (70), M5 (39), and the vias VIA12 (89), VIA23 (86), VIA34 (70) and VIA45 (39). It kept the release's text of 25 held nets on which the scratch route had written patch rectangles (trial e3). No shape on M1, M6, M7 or the vias above M5 changed, so the ECO changes the masks of M2 to M5 and V1 to V4 and reuses every other mask. Sign-off's frozen check holds the base layers, M6 to M9 and V5 to V8.

Trials
------

e1, the finder taking the first of the smallest cuts by name
    ``DROPPED[31:16]``'s cut was ``_11409_``, a net of the memory side's request logic at (195, 15) um, 110 um from its clock gate at (134, 66). The new AND2 went next to it, and the all-ones detector's output crossed the die to it and back, so the enable path read -5.1 ps at SS at 1.0 GHz before the route. The finder now ranks cuts of equal size by their logic depth behind the registers.

e2, the route with M2 to M5 asked for
    The router asked for M2 to M5 still tapped the held M6 wires of ``net2115`` and ``_00503_`` with new VIA56 and ran a new M6 branch for ``net3001``, and the splice refused them. The scratch session now blocks V5, M6, V6 and M7 over the die during the detailed route and lifts the blockages before its checks.

e3, with the upper layers blocked
    The route was clean, but 27 held nets far from the ECO came back with patch rectangles on M2, a few written twice. The release's shapes of those nets are clean and the splice keeps the release's text of every held net, so patch rectangles are left out, and any other change to a held net is still refused.

e4, the splice without patch rectangles
    Spliced with 0 router violations and 0 wiring faults, the frozen check of ``nowra_dss_1100_eco2`` passed with 0 cells added, removed, moved or resized and 92 nets rerouted, and ``equiv`` proved the routed netlist against the patched RTL's netlist. The electrical check failed on the slew at SS at two spare inputs: ``spare_05_nand4/D`` read 375 ps at the end of a 31 um branch from a NOR4xp25 spare, and ``spare_01_nor4/A`` read 325 ps at the end of a 68 um branch from ``rebuffer3059``, an INVx1 of the release, against the Liberty limit of 320 ps.

e5, spare buffers and inverter copies
    A pin more than 25 um from its net's released pins now reads a spare buffer near the net, weighed twice by its distance from the net and once by its distance to the far pin, and the new nets of the weak spare gates take their buffers first. Where the net is an inverter's output and the inverter's input lies near the far pin, a spare inverter beside the pin copies it (``spare_01_inv`` for ``rebuffer3059``). A first version measured the distance from the net's present pins only and buffered the two cut nets, whose released M6 and M7 wire then ended in dead ends at the loads that had moved away, 21 wiring faults, so the released pins that the patch moved away now count too. A buffer placed at the far end of a 53 um branch from a NOR4 read 402 ps at its input, before the new nets went first. With 11 buffers and the inverter copy the electrical, slack and frozen checks of ``nowra_dss_1100_eco2`` passed (setup +50.3 ps at SS, hold +7.6 ps at FF), with 106 nets rerouted.

e6, the ECO's parasitics
    The router, reading release 1.5's routed DEF and extracting it, gave its nets 30 to 45% less resistance than its own routed session had (``_00503_`` 338 against 592 ohm, ``clknet_leaf_0__10145_`` 776 against 1,134 ohm), which put the ECO's clock insertion 10 ps under the release's in the own checks (288.3 against 298.2 ps at TT). OpenROAD, reading the same DEF, came within 2% of the routed session (602 and 1,149 ohm), so it extracts the ECO's SPEF (``flow/eco2_extract.tcl``). Sign-off extracts on its own and was not affected.

Timing of the changed paths
---------------------------

Every path through a changed net (75 nets, the tie nets aside) is timed at SS for setup and at FF for hold at both grades, before the route on placement estimates with the spares' pin loads (``make eco-timing``) and after it on the extracted routes (``make eco-timing-routed``). The worst of each field:

.. list-table:: Worst slack through the changed nets, ps (before the route / on the routes)
   :header-rows: 1

   * - Field (endpoint)
     - Setup at SS, 1.0 GHz
     - Setup at SS, 1.1 GHz
     - Hold at FF, both grades
   * - ``DROPPED[15:0]`` (clock-gate enable)
     - +162.7 / +219.3
     - +71.7 / +128.3
     - +21.9 / +21.0
   * - ``DROPPED[31:16]`` (clock-gate enable)
     - +199.0 / +263.7
     - +108.0 / +172.7
     - +19.8 / +18.9
   * - ``ERRORS[15:0]`` (counter registers)
     - +1,127.1 / +1,133.4
     - +945.1 / +951.4
     - +20.6 / +19.9
   * - ``ERRORS[31:16]`` (counter registers)
     - +1,086.5 / +1,115.3
     - +904.5 / +933.3
     - +20.4 / +19.7
   * - other endpoints of paths through a changed net
     - +555.1 / +584.2
     - +464.1 / +493.2
     - +12.5 / +11.8

The clock-gate enables are the tightest, since the clock gates sit high in the tree and the all-ones detector of four NAND4 or NOR4 and one more gate comes in front of the old enable. The placement estimates read setup 56 to 65 ps lower than the routes at the enables. Hold through a changed net is set by the scan paths from the counter bits to the next flop's scan input, which the ECO can only lengthen by the load of a spare's input. The least is +11.8 ps, from ``ERRORS[15]`` to the scan input of ``u_mtg.u_read_data.beat_data[88]``. The routed figures come from the ECO's OpenROAD extraction.

What sign-off says
------------------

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
