Hand-off views read for integration
===================================

We built the hand-off views of the routed database of commit be201fd with ``make handoff`` in a separate build folder, into which ``final.odb``, the DEF, SPEF, netlist and GDS, the clock reports, the hold-cell lists and the stage signatures had been copied. The final database was marked old on the make command line, and make ran only the view writers, the copies and the summary of the hold report, no layout stage. Each view was then read once, as the engineer who places the block in the cluster would read it.

The views were found correct. Two statements of the integration notes were wrong and are corrected there. The shift views do time the registers behind clock gates, and the shift SDC counts its budgets from a macro clock pin, not a register's. The four faults found when the views of the 64-bin database were first read, and their fixes, are at the end.

LEF
---

The macro is 240.84 x 120.42 um, the size of the die, with 1,893 signal pins and the two supply pins. Every signal pin lies on the edge and the layers that the plan gives:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - M4
     - M5
     - M6
     - M7
   * - north
     - 1,156 (``mon_code``, vector port, ``clk_core``, ``core_rst_n``)
     -
     - 667
     -
     - 489
   * - east
     - 610 (AXI, ``clk_mem``, ``mem_rst_n``)
     - 346
     -
     - 264
     -
   * - south
     - 92 (AHB with ``ahb_hresetn``, ``hclk``)
     -
     - 54
     -
     - 38
   * - west
     - 35 (scan ports and ``test_mode``)
     - 20
     -
     - 15
     -

The monitor pins take the west end of the north edge (x from 32.5 to 41.8 um), each lane's 256 operand pins follow in lane order to the east, and ``clk_core``, ``core_rst_n``, ``vec_valid`` and ``vec_ready`` sit within 5 um of the middle. VDD and VSS each have six upright M9 straps and three M8 straps across the block, 1.6 um wide at a 40 um pitch, at the centres given in the integration notes. The obstruction covers the whole block on M1 to M7 and the four threshold-voltage layers, and M8 and M9 hold only the supply pins:

::

    LAYER M7 ;
     RECT  0 0 240.84 120.42 ;
  END

Read back with the technology LEF in a fresh session, the file gave one macro of 240.84 x 120.42 um with 1,895 pins and obstructions on M1 to M7 and the implant layers.

Liberty
-------

The six views load together in a fresh session as ``nowra_dss_func_slow`` to ``nowra_dss_shift_fast``. Each was written in a session of its own with one corner, reading the SPEF before the constraints, as the view script now does. The fast view holds fast-corner figures (0.77 V, 0 C), every view scales with its corner, and the cell area of every view is 29,001.953 um2, the die. ``clk_core``, ``clk_mem`` and ``hclk`` carry ``clock : true`` in the functional views and ``scan_clk`` in the shift views.

The late clock-to-output of ``vec_valid`` (20 ps clock slew, 4 fF) reads 572.7, 432.5 and 357.4 ps at SS, TT and FF. The first rows of that arc in the slow and the fast view:

::

        cell_rise(template_52) {
 values("557.7,565.57,618.62,678.36,798.1",\

        cell_rise(template_46) {
 values("348.81,356.34,405.32,460.97",\

The minimum period of ``clk_core`` at SS is 964.1 ps. A flat session at SS on the hand-off netlist, SPEF and SDC gives the worst clk_core setup slack as +35.9 ps, from ``u_phd.u_bins.bin[46].count[2]`` to ``u_phd.u_deepest.level[2].node[11].value[2]``, so the two agree.

We read every port arc against its budget. Each budget counts from the domain's mean insertion (the clock report of the same database), so the margin of an input is the period less the setup uncertainty, the budget, the insertion and the setup arc, and so on for the other checks. All margins are positive at every corner:

.. list-table:: Margin of the worst pin against its budget (ps), clock and data slew 20 ps, load 4 fF
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - ``mon_code``
     - setup / hold
     - 130.2 / 103.2
     - 219.1 / 73.5
     - 267.9 / 56.9
   * - ``vec_ready``
     - setup / hold
     - 169.7 / 96.8
     - 266.0 / 62.0
     - 314.8 / 40.6
   * - ``vec_valid``, operands
     - late / early output
     - 294.2 / 70.6
     - 362.4 / 46.0
     - 402.9 / 29.6
   * - AXI inputs
     - setup / hold
     - 632.8 / 90.9
     - 763.3 / 58.7
     - 831.2 / 36.9
   * - AXI outputs
     - late / early output
     - 902.0 / 123.0
     - 981.9 / 85.0
     - 1,027.8 / 59.6
   * - AHB inputs
     - setup / hold
     - 2,677.0 / 77.0
     - 2,766.0 / 49.8
     - 2,815.3 / 29.6
   * - AHB outputs
     - late / early output
     - 2,591.3 / 263.9
     - 2,707.6 / 182.1
     - 2,772.5 / 134.9

As a cross-check the same netlist, SPEF and hand-off SDC were timed flat at FF. Hold from ``ahb_hsel`` has 23.6 ps and from ``axi_rvalid`` 24.9 ps, where the view's arcs of these two pins give 45.5 and 50.5 ps against the mean. The flat session launches at the reference register's early arrival, which lies 18.8 ps (hclk) and 21.8 ps (clk_mem) below the mean at FF, and it keeps the port drivers of the constraints, which account for the last 3 to 4 ps.

``ahb_htrans[0]`` and the address bits ``axi_awaddr[4:0]`` and ``axi_araddr[4:0]`` have no arc. The first is never read and the others are tied low, as the sign-off configuration allows with its reasons. ``core_rst_n`` and ``mem_rst_n`` have their setup arcs.

In the shift views every ``scan_in`` pin has setup and hold arcs and every ``scan_out`` pin a clock-to-output arc, and every functional port has arcs on ``scan_clk`` except the clocks, ``ahb_htrans[0]`` and the ten tied address bits. The worst ``scan_in`` hold arc reads 282.0, 211.5 and 178.5 ps at SS, TT and FF. Against the mean rising arrival in shift (327.5, 245.8 and 204.0 ps over the 8,726 clock pins of flops and gates) that leaves 35.5, 24.3 and 15.5 ps after the hold uncertainty. A flat shift session had timed out after 15 minutes on the previous database. Run in the router's timer, such sessions now finish in seconds, and they give ``scan_in[1]`` into ``u_bsc.current_stride[5]``, the head of chain 1, +9.1 ps at SS and +0.6 ps at FF, which is the view's margin less the reference pin's early arrival (27.1 and 17.7 ps below the mean) to within 3 ps.

The integration notes said that the shift views leave out the registers behind clock gates. That came from a flat shift session in OpenSTA alone, which passes no rising edge through a gate whose enable is held by case analysis. In such a session the registers behind gates, 13 of the 16 chain heads among them (``u_bsc.current_stride[5]`` for one), see only the falling edge:

::

    PIN u_bsc.u_bursts.value[0]$_SDFF_PP0_/CLK
    (scan_clk v) r ---:--- f 5202.28:5247.64

The router's timer, which writes the views, passes the edge through the open gate. In its flat shift session all 8,556 flops see a rising edge, and the shift views carry arcs on all 16 ``scan_in`` pins. The views are right, and the notes now say that the shift views time every register.

SDC
---

Each mode's SDC was read alone in a fresh timing session with the slow cell Liberty and the hand-off netlist, with no project file sourced. Both loaded with no error or warning, giving clocks ``clk_core``, ``clk_mem`` and ``hclk`` in ``func`` and ``scan_clk`` in ``shift``. They name ports, clocks, the two fakeram library cells of the derates, and one clock pin per clock as the ``-reference_pin`` of the port delays, each a leaf pin of the netlist:

::

    set_input_delay 2000.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ctl_ahb.word[10]$_DFF_P_/CLK}] [get_ports {ahb_haddr[0]}]

Since the SPEF is now read first, the reference pins are those nearest the mean arrival with the routed parasitics. We checked their arrival, midway between early and late, against the mean of the clock report, and for scan_clk against the mean in shift given above:

.. list-table:: Reference pins of the hand-off SDCs, arrival against the mean (ps)
   :header-rows: 1

   * - Clock
     - Reference pin
     - SS
     - TT
     - FF
   * - clk_core
     - ``u_phd.u_deepest.level[2].node[18].value[2]$_DFF_P_/CLK``
     - 381.2 / 381.2
     - 299.1 / 297.6
     - 257.5 / 255.1
   * - clk_mem
     - ``u_mtg.u_write_data.slot[2].slot_seed[6]$_DFF_P_/CLK``
     - 390.4 / 390.4
     - 304.5 / 305.0
     - 260.6 / 261.4
   * - hclk
     - ``u_ctl_ahb.word[10]$_DFF_P_/CLK``
     - 392.7 / 392.8
     - 304.8 / 304.5
     - 259.9 / 259.4
   * - scan_clk
     - ``u_oex.u_lane1.g_macro.u_pat1.u_ram/clk``
     - 326.7 / 327.5
     - 244.4 / 245.8
     - 202.5 / 204.0

The constraints choose the pins at SS, and one file serves every corner, so the pins drift by up to 2.4 ps at FF. The shift reference is the clock pin of a pattern macro, not of a register. The macros are clocked a tree level above their registers, and in shift this one lies nearest the mean. A budget counted from it differs by under 2 ps from one counted from the mean, so it stays. Neither file sources a file or names a hierarchical pin. The shift file also puts input delays on the three functional clock ports, which are held at 0 and so have no effect.

Flat sessions of the same kind at SS, TT and FF gave the slack of the paths between clk_core and clk_mem that the integration notes quote (Nowra-DSS integration notes, section Clocks). The clock report of the same database gave the insertion figures there.

GDS, netlist and SPEF
---------------------

These are byte copies of the routed database's own files. The GDS has one top cell, ``nowra_dss``, with the die's outline (0, 0 to 240.84, 120.42 um), and its four ``fakeram_256x128`` and three ``fakeram_256x64`` instances point to empty cells, since the kit has no layout for them. The netlist and SPEF loaded without error in the timing sessions above.

Faults found on the 64-bin database
-----------------------------------

The first reading, of the views of commit 98396a2, found four faults, each fixed in the view script and the hand-off targets:

- The obstruction covered M8 and M9 too, though the block has no shape there but the supply straps, so the chip's grid could neither land on the supply pins nor cross the block. The view script now removes the obstruction on every layer that holds supply pins, and stops if such a layer could carry signals.
- Only the functional mode had views, so the shift budgets and the hold of the scan ports could not be timed at the chip. The views are now written per mode and corner.
- The cell area was the sum of the block's instances, not its footprint. It is now the die area.
- The three corner jobs wrote one constraint copy in the hand-off folder, which one job could read while another rewrote it. Each view now gets its own copy in the build folder.

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - LEF obstruction
     - M1 to M9 and the implant layers, whole block
     - M1 to M7 and the implant layers, with M8 and M9 free apart from the supply pins
   * - Liberty views
     - ``func`` at SS, TT and FF
     - ``func`` and ``shift`` at SS, TT and FF
   * - ``scan_clk``
     - plain input, no arc on any scan port
     - clock in the shift views, with arcs on all 32 scan data ports
   * - Liberty area
     - 13,804.890 um2
     - 27,970.855 um2, the die of that database
   * - Constraint copy for the views
     - one ``views.sdc`` for all corners, in the hand-off folder
     - one per view, in the build folder

Each guard of the view script was seen to fail once then, with the writers replaced by ones that leave out the obstructions or the cell area.

Not read or not checked
-----------------------

- The GDS was read only for its cells and outline. DRC and LVS are the sign-off's.
- The flat figures rest on the hand-off SPEF, the flow's own extraction. The sign-off extracts its own parasitics, and its figures for the same paths were not compared here.
- The SDCs were loaded alone with the slow libraries only.
- The functional ports' arcs in the shift views were read for presence, not against their 4 ns budgets.
- The view script's guards have not changed and were not made to fail again.
- No chip-level session placed the LEF or timed the Liberty views as a cell of a top.
- The views carry no power figures.
- The hold report in the hand-off folder was summarized again from the hold-cell lists of the database's own build. Hold was not timed again for it.
