Hand-off views read for integration
===================================

We built the hand-off views of the routed database of commit 98396a2 with ``make handoff`` in a separate build folder, into which ``final.odb``, the SPEF, the netlist, the GDS and the stage signatures had been copied. The final database was marked old on the make command line, so no stage ran again. Each view was then read once, as the engineer who places the block in the cluster would read it. Four faults were found and fixed in the view script and the hand-off targets, and the views were written again from the same database.

LEF
---

The macro is 236.52 x 118.26 um, the size of the die, with 1,893 signal pins and the two supply pins. Every signal pin lies on the edge and the layers that the plan gives:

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
     - 669
     -
     - 487
   * - east
     - 610 (AXI, ``clk_mem``, ``mem_rst_n``)
     - 340
     -
     - 270
     -
   * - south
     - 92 (AHB with ``ahb_hresetn``, ``hclk``)
     -
     - 45
     -
     - 47
   * - west
     - 35 (scan ports and ``test_mode``)
     - 22
     -
     - 13
     -

The monitor pins take the west end of the north edge, each lane's 256 operand pins follow in lane order to the east, and ``clk_core``, ``core_rst_n``, ``vec_valid`` and ``vec_ready`` sit within 5 um of the middle. VDD and VSS each have six upright M9 straps, 1.6 um wide at a 40 um pitch, and three M8 straps across the block.

The obstruction covered the whole block on M1 to M9 and on the four threshold-voltage layers. The block has no shape on M8 and M9 except the supply straps, yet the obstruction lay over them, so the chip's grid could neither land on the supply pins nor cross the block on those layers:

::

    LAYER M7 ;
     RECT  0 0 236.52 118.26 ;
    LAYER M8 ;
     RECT  0 0 236.52 118.26 ;
    LAYER M9 ;
     RECT  0 0 236.52 118.26 ;
  END

The view script now removes the obstruction on every layer that holds supply pins, and stops if such a layer could carry signals (M7 and below). M1 to M7 stay blocked over the whole block. The rewritten LEF was read back with the technology LEF in a fresh session: one macro of 236.52 x 118.26 um with 1,895 pins and obstructions on M1 to M7 and the implant layers.

Liberty
-------

The views were written in one session per corner from the functional constraints without their port drivers. The fast view holds fast-corner figures, every view scales with its corner, and ``clk_core``, ``clk_mem`` and ``hclk`` carry ``clock : true``. The clock-to-output of ``vec_valid`` (late, at 20 ps clock slew and 4 fF) reads 680.7, 497.2 and 395.1 ps at SS, TT and FF, and the minimum period of ``clk_core`` at SS is 960.9 ps, which matches the setup slack of +39.1 ps in the last whole sign-off. Lines of the late arc of ``vec_valid`` in the slow and the fast view:

::

        cell_rise(template_50) {
 values("673.94,788.62,912.33",\

        cell_rise(template_46) {
 values("387.97,413.41,442.74,501.25",\

We read every port arc against its budget. Each budget counts from the domain's mean insertion (the clock report of the same database), so the margin of an input is the period less the uncertainty, the budget, the insertion and the setup arc, and so on for the other checks. All margins are positive at every corner:

.. list-table:: Margin of the worst pin against its budget (ps), clock and data slew 20 ps, load 4 fF
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - ``mon_code``
     - setup / hold
     - 131.0 / 130.5
     - 221.5 / 95.9
     - 269.4 / 76.2
   * - ``vec_ready``
     - setup / hold
     - 78.0 / 135.8
     - 195.9 / 89.6
     - 260.8 / 61.3
   * - ``vec_valid``, operands
     - late / early output
     - 246.3 / 92.0
     - 327.0 / 63.5
     - 371.7 / 45.9
   * - AXI inputs
     - setup / hold
     - 585.5 / 85.6
     - 736.7 / 57.8
     - 817.7 / 38.8
   * - AXI outputs
     - late / early output
     - 919.9 / 114.1
     - 995.5 / 77.6
     - 1,040.7 / 54.3
   * - AHB inputs
     - setup / hold
     - 2,734.5 / 59.1
     - 2,806.9 / 40.7
     - 2,845.8 / 29.2
   * - AHB outputs
     - late / early output
     - 2,563.6 / 272.3
     - 2,691.9 / 189.6
     - 2,762.8 / 142.9

As a cross-check the same netlist, SPEF and hand-off SDC were timed flat at FF. Hold from ``ahb_hsel`` has 15.4 ps and from ``axi_rvalid`` 26.0 ps, against 29.2 and 38.8 ps above. The flat figure takes the launching edge at the reference register's early arrival, 5% below the mean (about 13 ps at FF), which the margin above leaves out, so the two agree.

``ahb_htrans[0]`` and the address bits ``axi_awaddr[4:0]`` and ``axi_araddr[4:0]`` have no arc. The first is never read and the others are tied low, as the sign-off configuration allows with its reasons.

Three faults were found:

- Only the functional mode had views. ``scan_clk`` was a plain input and ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode`` had no arcs, so the shift budgets and the hold of the scan ports at FF could not be timed at the chip. The views are now written per mode and corner, ``nowra_dss_MODE_CORNER.lib``, six files.
- The cell area was the sum of the block's instances, not its footprint. It is now set to the die area.
- The three corner jobs wrote one constraint copy, ``views.sdc``, in the hand-off folder. Under ``make -j`` one job could read it while another rewrote it, and the copy, which has no port drivers, lay among the views. Each view now gets its own copy in the build folder.

::

    pin("scan_clk") {                       pin("scan_clk") {
      direction : input;                      direction : input;
      capacitance : 25.3048;                  clock : true;

        area : 13804.890;                       area : 27970.855;

In the shift views ``scan_clk`` is a clock, every ``scan_in`` pin has setup and hold arcs and every ``scan_out`` pin a clock-to-output arc. The worst ``scan_in`` hold arc reads 248.0, 185.8 and 153.4 ps at SS, TT and FF. With ``scan_en`` held at 1 the timing engine passes no rising edge through a clock gate, so the shift views leave out the registers behind the gates, and their clock-tree arcs start at the gates' own clock pins (177.1 ps at SS). A flat shift session at SS without parasitics showed the rising edge at a gate's clock pin and only the falling edge at its output. The sign-off times these registers in shift mode.

SDC
---

Each mode's SDC was read alone in a fresh OpenSTA session with the slow cell Liberty and the hand-off netlist, with no project file sourced. Both loaded with no error or warning, giving clocks ``clk_core``, ``clk_mem`` and ``hclk`` in ``func`` and ``scan_clk`` in ``shift``. They name ports, clocks, the two fakeram library cells of the derates, and one register clock pin per clock as the ``-reference_pin`` of the port delays, each a leaf pin of the netlist:

::

    set_input_delay 2000.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ctl_ahb.u_core_bridge.rdata[18]$_DFF_P_/CLK}] [get_ports {ahb_haddr[0]}]

The functional file also names ``u_swl.zero_entry[2].count[38]$_SDFF_PP0_/CLK`` for clk_core and ``u_ctl_mem.u_wbase.q[0]$_SDFF_PP0_/CLK`` for clk_mem, and the shift file ``u_ctl_mem.high_half[2].u_capture.q[10]$_SDFF_PP0_/CLK``. Neither sources a file or names a hierarchical pin. The shift file also puts input delays on the three functional clock ports, which are held at 0 and so have no effect. No fault was found.

Flat sessions of the same kind at SS and FF gave the slack of the paths between clk_core and clk_mem that the integration notes quote (Nowra-DSS integration notes, section Clocks), and the clock report ran once per corner on the same database for the insertion figures there.

GDS, netlist and SPEF
---------------------

These are copies of the routed database's own files. The GDS has one top cell, ``nowra_dss``, with the die's outline, and its four ``fakeram_256x128`` and three ``fakeram_256x64`` instances point to empty cells, since the kit has no layout for them. The netlist and SPEF loaded without error in the timing sessions above.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - LEF obstruction
     - M1 to M9 and the implant layers, whole block
     - M1 to M7 and the implant layers; M8 and M9 free apart from the supply pins
   * - Liberty views
     - ``func`` at SS, TT and FF
     - ``func`` and ``shift`` at SS, TT and FF
   * - ``scan_clk``
     - plain input, no arc on any scan port
     - clock in the shift views, with arcs on all 32 scan data ports
   * - Liberty area
     - 13,804.890 um2
     - 27,970.855 um2, the die
   * - Constraint copy for the views
     - one ``views.sdc`` for all corners, in the hand-off folder
     - one per view, in the build folder

Each new guard of the view script was seen to fail once: with the writers replaced by ones that leave out the obstructions or the cell area, the script stopped on the missing obstruction and on the missing area. The functional views and the SDCs came out unchanged by the fix apart from the library name and the area.

Not read or not checked
-----------------------

- The GDS was read only for its cells and outline. DRC and LVS are the sign-off's.
- The shift views were not compared with flat timing. A flat shift session at FF with the SPEF, reporting from the ``scan_in`` ports, had not finished when its 15-minute time-out stopped it.
- The SDCs were loaded with the slow libraries only, and the SPEF was read only as an input of the timing sessions.
- No chip-level session placed the LEF or timed the Liberty views as a cell of a top.
- The views carry no power figures.
- The hold report that ``make handoff`` also copies was not built in this folder.
