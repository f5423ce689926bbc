Hand-off views read for integration
===================================

Release 1.1 is handed off from the routed database of commit 792d903, at ``PHASE_BINS`` 102 on a die of 244.08 x 122.04 um. Its working tree and its routed build were copied to a separate folder. The stage signatures of the copy, computed again from the tree, equal those of the build, so the database is the one of this commit. ``make checks``, ``make hold-report`` and ``make handoff`` were run there with four threads and with the five database files (``final.odb``, DEF, SPEF, netlist and GDS) marked old on the make command line. ``make -n`` was read first each time, and no layout or synthesis stage ran. All three targets passed. ``make checks`` reported the insertion of clk_core and clk_mem at SS and FF outside the window of 280 to 350 ps, which is judged at TT only, as before (390.3 and 260.9 ps for clk_core). Each view was then read once, as the engineer who places the block in the cluster would read it.

The copied build also held hold-cell lists, clock reports and a hold report of another build, written before this database and naming another database folder (1,915 hold cells against 1,976 here). With the database marked old, make would only have summarized those lists again, and the hand-off would have carried the hold report of another database. They were moved aside before the run, so the clock reports, the hold-cell lists and the hold report in the hand-off folder are all of this database.

The LEF, the SDCs, the GDS, the netlist and the SPEF were found correct. Two faults were found in the Liberty views, both in the view writer's output and not in the layout. They are described under "Faults found on the database of commit 792d903". The second is fixed in the view script and the shift views were written again; the first is not fixed. The integration notes are corrected where they said that the arcs hold the block's OCV, that the shift file counts from a pattern macro, and that some timers leave 13 chain heads untimed. They now also say how the chip must treat the first fault, and that their insertion figures include the driver of the clock port in the block's constraints. The four faults found when the views of the 64-bin database were first read, and their fixes, are at the end.

What was run
------------

Apart from the three make targets and the sign-off run of the power and drop checks, the views were read with small scripts kept outside the repository, since none of them is needed again at every release:

- a LEF reader that counts pins by edge and layer and lists pin ranges and supply shapes, and a read-back of the LEF with the technology LEF in a fresh layout session
- a Liberty reader that interpolates each arc at 20 ps of clock and data slew and 4 fF of load, and computes the margins below
- flat timing sessions of the hand-off netlist, SPEF and SDC in the router's timer, one corner and one mode per session, with the SDC as written and again with its port drivers removed and a 20 ps edge at every input
- one flat shift session in OpenSTA without parasitics, for the clock edges at the chain heads

LEF
---

The macro is 244.08 x 122.04 um, the size of the die, with 1,893 signal pins and the two supply pins. Every signal pin lies on the edge and the layers that the plan gives:

.. list-table:: Pins of the LEF view, routed database of commit 792d903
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
     - 660
     -
     - 496
   * - east
     - 610 (AXI, ``clk_mem``, ``mem_rst_n``)
     - 371
     -
     - 239
     -
   * - south
     - 92 (AHB with ``ahb_hresetn``, ``hclk``)
     -
     - 55
     -
     - 37
   * - west
     - 35 (scan ports and ``test_mode``)
     - 18
     -
     - 17
     -

The monitor pins take the west end of the north edge (x from 34.0 to 41.8 um). Each lane's 256 operand pins follow in lane order to the east, lane 0 from 41.9 to 69.6 um and lane 3 from 191.8 to 219.6 um. ``clk_core`` (x = 127.02 um), ``core_rst_n``, ``vec_valid`` and ``vec_ready`` sit within 5 um of the middle of the edge. ``clk_mem`` is on the east edge at y = 46.09 um and ``hclk`` on the south edge at x = 128.91 um. ``ahb_htrans[0]``, which is never read, stands apart from the other AHB pins at x = 61.07 um, as it did in the last release.

VDD and VSS each have six upright M9 straps and three M8 straps across the block, 1.6 um wide at a 40 um pitch, at the centres given in the integration notes. The M9 straps run from y = 2.151 to 119.889 um and the M8 straps from x = 2.16 to 241.92 um. The obstruction covers the whole block on M1 to M7 and the four threshold-voltage layers, and M8 and M9 hold only the supply pins:

::

    LAYER M7 ;
     RECT  0 0 244.08 122.04 ;
  END

Read back with the technology LEF in a fresh session, the file gave one block of 244.08 x 122.04 um with 1,895 pins, obstructions on M1 to M7 and the four threshold-voltage layers, and nine supply shapes per net on M8 and M9.

Liberty
-------

The six views load together in a fresh session as ``nowra_dss_func_slow`` to ``nowra_dss_shift_fast``. The timer warns only that the cell is in several libraries and that the ten tied address outputs (and, in the functional views, the 16 ``scan_out`` pins) have no timing group. Each view was written in a session of its own with one corner, reading the SPEF before the constraints. The fast view holds fast-corner figures (0.77 V, 0 C), every view scales with its corner, and the cell area of every view is 29,787.523 um2, the die. ``clk_core``, ``clk_mem`` and ``hclk`` carry ``clock : true`` in the functional views and ``scan_clk`` in the shift views.

The late clock-to-output of ``vec_valid`` (20 ps clock slew, 4 fF) reads 589.2, 446.6 and 371.6 ps at SS, TT and FF. The first rows of that arc in the slow and the fast view:

::

        cell_rise(template_59) {
 values("574.24,590.14,694.75,814.38",\

        cell_rise(template_43) {
 values("361.98,369.52,418.4,473.94",\

The minimum period of ``clk_core`` at SS is 945.7 ps. A flat session at SS on the hand-off netlist, SPEF and SDC gives the worst clk_core setup slack as +54.3 ps, from ``u_phd.u_bins.bin[90].count[2]`` to ``u_phd.u_deepest.level[2].node[22].offset[0]``, so the two agree.

We read every port arc against its budget. Each budget counts from the domain's mean insertion (the clock report of the same database), so the margin of an input is the period less the setup uncertainty, the budget, the insertion and the setup arc, and so on for the other checks. All margins are positive at every corner. The output rows are those of the views as written, which lack the OCV derate (see the faults below):

.. list-table:: Margin of the worst pin against its budget (ps), clock and data slew 20 ps, load 4 fF, routed database of commit 792d903
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - ``mon_code``
     - setup / hold
     - 196.3 / 49.2
     - 259.2 / 40.9
     - 292.2 / 33.1
   * - ``vec_ready``
     - setup / hold
     - 103.6 / 90.1
     - 209.2 / 57.0
     - 266.8 / 34.6
   * - ``vec_valid``, operands
     - late / early output
     - 292.6 / 67.9
     - 361.8 / 45.0
     - 399.9 / 29.6
   * - AXI inputs
     - setup / hold
     - 566.0 / 93.0
     - 717.2 / 59.0
     - 799.0 / 37.6
   * - AXI outputs
     - late / early output
     - 923.8 / 111.6
     - 997.3 / 76.2
     - 1,037.6 / 52.9
   * - AHB inputs
     - setup / hold
     - 2,708.6 / 82.7
     - 2,790.8 / 52.8
     - 2,834.9 / 32.5
   * - AHB outputs
     - late / early output
     - 2,590.0 / 274.6
     - 2,708.6 / 187.4
     - 2,775.3 / 136.4

Note that the mean insertion of the clock report includes the delay of the clock port's driver in the constraints (a BUFx4), which the views leave out. Timed without it, the mean of clk_core is 4.9 ps lower at SS and 1.0 ps lower at FF. A cluster balanced to the figures of the integration notes, at a port with a sharp edge, therefore clocks its registers that much after the block's, which takes that much from the hold margins of the outputs and the setup margins of the inputs.

As a cross-check the same netlist, SPEF and hand-off SDC were timed flat at FF. Hold from ``ahb_hsel`` has 24.5 ps and from ``axi_rvalid`` 24.2 ps, where the view's arcs of these two pins give 49.3 and 48.4 ps against the mean. The flat session launches at the reference register's early arrival, which lies 20.9 ps (hclk) and 20.4 ps (clk_mem) below the mean at FF, and it keeps the port drivers of the constraints, which account for the last 4 ps. With the port drivers removed and a 20 ps edge at every input, the flat hold slack of ten functional inputs and all 16 ``scan_in`` pins equals the view's arc, counted from the reference pin's early arrival, to within 0.1 ps at SS and at FF.

``ahb_htrans[0]`` and the address bits ``axi_awaddr[4:0]`` and ``axi_araddr[4:0]`` have no arc. The first is never read and the others are tied low, as the sign-off configuration allows with its reasons. ``core_rst_n`` and ``mem_rst_n`` have their setup arcs.

In the shift views every ``scan_in`` pin has setup and hold arcs and every ``scan_out`` pin a clock-to-output arc. The worst ``scan_in`` hold arc is that of ``scan_in[5]`` and reads 259.0, 204.1 and 178.8 ps at SS, TT and FF. Against the mean rising arrival in shift (328.3, 252.8 and 214.2 ps over the 8,984 flops) that leaves 59.3, 38.7 and 25.4 ps after the hold uncertainty. Timed with a sharp edge at the scan clock port, which drives a larger load than the functional ones, that mean is 22.7 ps lower at SS and 7.2 ps lower at FF, and the margins against it are 36.6 and 18.2 ps. A flat shift session gives ``scan_in[5]`` into ``u_phd.vote_weight[3]``, the head of chain 5, +44.4 ps at SS and +12.3 ps at FF. With the port drivers removed and a 20 ps edge at every input, the same path has +9.1 ps at SS and -0.5 ps at FF, because the constraints' driver into the hold cell at that port adds 26 ps at SS and 11 ps at FF. Sign-off times the block with those drivers, so this does not fail there, but the hold of this port at the chip rests on its own driver.

In the router's timer all 8,984 flops see a rising edge of ``scan_clk`` in shift. The integration notes warn that some timers pass no rising edge through a gate whose enable is held by case analysis. OpenSTA given the hand-off netlist and shift SDC (without parasitics, at SS) is such a timer, and in it 10 of the 16 chain heads see only the falling edge:

::

    u_phd.u_bins.bin[77].count[13]$_SDFF_PP0_/CLK
    (scan_clk v) r ---:--- f 5197.89:5241.80

SDC
---

Each mode's SDC was read alone in a fresh timing session with the slow cell Liberty and the hand-off netlist, with no project file sourced. Both loaded with no error or warning, giving clocks ``clk_core``, ``clk_mem`` and ``hclk`` in ``func`` and ``scan_clk`` in ``shift``. They name ports, clocks, the two fakeram library cells of the derates, and one clock pin per clock as the ``-reference_pin`` of the port delays, each a leaf pin of the netlist. The shift file also names the data pins of the 8,984 flops in its false path.

::

    set_input_delay 2000.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ctl_ahb.ahb_hrdata[5]$_DFF_P_/CLK}] [get_ports {ahb_haddr[0]}]

The reference pins are chosen among the registers' clock pins, and the shift file now names a register too, where the last release named a pattern macro. We checked their arrival, midway between early and late, against the mean of the clock report, and for scan_clk against the mean in shift given above:

.. list-table:: Reference pins of the hand-off SDCs, arrival against the mean (ps), routed database of commit 792d903
   :header-rows: 1

   * - Clock
     - Reference pin
     - SS
     - TT
     - FF
   * - clk_core
     - ``u_phd.u_bins.bin[52].count[9]$_SDFF_PP0_/CLK``
     - 390.3 / 390.3
     - 303.9 / 304.6
     - 259.8 / 260.9
   * - clk_mem
     - ``u_mtg.u_write_issue.pending[5]$_SDFF_PP0_/CLK``
     - 382.3 / 382.3
     - 300.5 / 299.8
     - 258.9 / 257.6
   * - hclk
     - ``u_ctl_ahb.ahb_hrdata[5]$_DFF_P_/CLK``
     - 397.3 / 397.3
     - 306.7 / 307.5
     - 260.2 / 261.5
   * - scan_clk
     - ``u_phd.u_bins.bin[47].count[9]$_SDFF_PP0_/CLK``
     - 328.3 / 328.3
     - 252.6 / 252.8
     - 214.0 / 214.2

The constraints choose the pins at SS, and one file serves every corner, so the pins drift by up to 1.3 ps at FF. Neither file sources a file or names a hierarchical pin. The shift file also puts input delays on the three functional clock ports, ``scan_en`` and ``test_mode``, which are held constant and so have no effect.

Flat sessions of the same kind at SS, TT and FF, one corner per session, gave the slack of the paths between clk_core and clk_mem that the integration notes quote (Nowra-DSS integration notes, section Clocks). The clock report of the same database gave the insertion figures there.

GDS, netlist and SPEF
---------------------

These are byte copies of the routed database's own files. The GDS has one top cell, ``nowra_dss``, with the die's outline (0, 0 to 244.08, 122.04 um) and 445,067 cell instances, as many as the DEF has components. Its four ``fakeram_256x128`` and three ``fakeram_256x64`` instances point to empty cells, since the kit has no layout for them. The netlist and SPEF loaded without error in the timing sessions above.

Power and drop
--------------

``signoff run --only power,ir`` on the same database passed both checks. The block draws 43.37 mW on the workload at TT, of which 37.77 mW is the macros' share. The static drop is 1.84% (12.9 mV) on VDD and 1.46% (10.2 mV) on VSS, both at the descriptor macro, with the supply held at the six M9 pin shapes of each net. Both rest on the macros' typical-only views and are estimates.

Faults found on the database of commit 792d903
----------------------------------------------

Both lie in what the view writer puts into the Liberty views, not in the layout. The second is fixed in the view script; the first is not, and the integration notes say how the chip must allow for it.

**The clock-to-output and clock-tree arcs carry no OCV derate.** The setup and hold arcs of the inputs and the minimum periods agree with flat timing under the constraints' 5% early and late derates. The clock-to-output arcs and the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs agree instead with flat timing with the derates removed. For ``vec_valid``, with the port drivers removed and a 20 ps edge at ``clk_core``:

.. list-table:: Clock-to-output of ``vec_valid`` (ps), 4 fF, routed database of commit 792d903
   :header-rows: 1

   * - Corner
     - View, late / early
     - Flat without derates
     - Flat with the 5% derates
   * - SS
     - 589.2 / 549.0
     - 590.0 / 550.1
     - 619.5 / 522.6
   * - FF
     - 371.6 / 347.8
     - 371.8 / 348.5
     - 390.4 / 331.1

Over all 1,391 timed outputs of the functional views at SS, timed the same way, the view's late arc lies 0.3 to 20.8 ps below the underated flat arrival (under 6 ps for most) and 25.7 to 47.7 ps below the derated one. The ``scan_out`` arcs of the shift views that were compared behave alike. The integration notes said that the arcs already hold the block's OCV and that the chip should not derate them again. For the outputs that is wrong: a chip that follows it times them about 5% late on setup and about 5% early on hold. Shifting each output arc by the difference that the flat session shows for the same pin between derated and underated timing, the margins of the output rows become:

.. list-table:: Margin of the worst output pin with the 5% derates (ps), routed database of commit 792d903
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - ``vec_valid``, operands
     - late / early output
     - 261.3 / 44.3
     - 338.5 / 26.9
     - 380.7 / 14.5
   * - AXI outputs
     - late / early output
     - 891.8 / 86.1
     - 973.5 / 56.8
     - 1,018.0 / 36.8
   * - AHB outputs
     - late / early output
     - 2,550.7 / 240.0
     - 2,679.9 / 161.9
     - 2,752.4 / 115.9

All stay positive, but the early output of the vector port at FF has 14.5 ps rather than 29.6. The integration notes now tell the chip to derate the block's delay arcs, not its setup and hold arcs, until the views are written with the derates.

**The shift views timed the flops' data inputs.** The shift constraints set every path into a flop's data input false, since each flop loads its scan input while ``scan_en`` is 1. That false path is given with ``-to``, and the view writer warns in every view's log that it leaves out exceptions given with ``-through`` or ``-to``. The first shift views therefore gave 453 functional inputs setup and hold arcs on ``scan_clk``, where the flat shift session on the hand-off SDC times paths from only eight of them, all into clock-gate enables. For ``core_rst_n`` the flat session finds no timed path, but the fast shift view gave a hold arc of 219.6 ps, which against the mean of 214.2 ps and the 10 ps hold uncertainty leaves -15.4 ps (-5.9 ps at TT). A chip timed in shift with these views would have reported that hold miss, and smaller margins on the other functional inputs, none of which exist in the block. The false path came into the shift constraints after the last release, so the views of that release did not have this fault.

This fault is fixed in the view script. For the shift views it disables the check arcs from CLK to D of every ``SDFH*`` cell before the model is written, which says the same as the false path in a form that the writer keeps. The three shift views were written again from the same database: each now has hold arcs on 24 inputs only, the 16 ``scan_in`` pins and ``ahb_hready``, ``ahb_hsel``, ``ahb_htrans[1]``, ``axi_arready``, ``axi_awready``, ``axi_rvalid``, ``axi_wready`` and ``vec_ready``, and ``core_rst_n`` has none. The minimum period of ``scan_clk`` in the shift views did not change (876.2, 719.1 and 633.0 ps at SS, TT and FF), so it comes from paths that shift still times. We did not trace which.

Not read or not checked
-----------------------

- The GDS was read only for its cells, instances and outline. DRC and LVS are the sign-off's.
- The flat figures rest on the hand-off SPEF, the flow's own extraction. The sign-off extracts its own parasitics, and its figures for the same paths were not compared here.
- The SDCs were loaded alone with the slow libraries only.
- The functional ports' arcs in the shift views were read for presence and for the fault above, not against their 4 ns budgets.
- The view script's guards have not changed and were not made to fail again.
- No chip-level session placed the LEF or timed the Liberty views as a cell of a top.
- The views carry no power figures.
- The whole sign-off was not run on this copy. Only its power and drop checks ran.
- The OpenSTA shift session read no parasitics. It was used only for which clock edges reach the chain heads.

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
