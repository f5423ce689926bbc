Nowra-DSS integration notes
===========================

Nowra-DSS is handed over as one hard macro, ``nowra_dss``, of 245.16 x 122.58 um in ASAP7, one in each core cluster. It is placed unrotated, so that the long north edge, which carries the monitor codes and the vector port, faces the cluster's vector unit and monitors, the east edge faces the AXI4 interconnect and the south edge the AHB-Lite fabric. The west edge holds the scan ports. The pins lie on the edges and layers of the plan (Nowra-DSS plan, section Pins per edge), at the positions of the LEF view. The block routes its signals on M1 to M7, which are blocked over the whole macro. M8 and M9 are free apart from the block's supply straps, so the chip's grid and the chip's own wires can cross it there.

What the block does at its ports and registers is specified in the interface note (Nowra-DSS interface). These notes give what the cluster needs to clock, reset, test and power it. They describe release 1.5, whose layout is the routed database of commit 740b577, and its ECO 2 (release 1.6). Release 1.5 is release 1.4.1 with 25 clusters of spare cells put into free sites after placement. Its ports, pins, LEF view, budgets, constraints, clock trees, floorplan and outline are those of release 1.4.1: the LEF view is the same file byte for byte, and the trees are built from the same placement. The figures that the chip reads moved only by the routing round the spares, and each table below gives release 1.5's, taken from the database, report or session that it names (Hand-off views read for integration, section Release 1.5).

The sign-off gives ``SIGNOFF PASS`` on this database at both grades. Release 1.5 is still not signed off, because the insertion of clk_core and clk_mem at SS and FF stays outside the window of 280 to 350 ps that is met at TT (see Clocks) and is listed as pending. The hold cells (1,792, 2.06% of the standard-cell area) and the SLVT share (1.49%) meet the aims of at most 2,047 cells, 2.47% and 3.1%. Every path into or out of a macro holds at least release 1.3.1's slack.

ECO 2 (release 1.6) makes the four fields of ``DROPPED`` and ``ERRORS`` hold at 0xFFFF (Nowra-DSS interface, sections AXI4 master and Register map, as the ECO's patch changes them). It is made on release 1.5's routed database by metal and vias alone: 21 spare gates and 12 spare buffers and inverters are wired in on M2 to M5 and the vias up to V4.

- What the ECO changes for the chip: the netlist (the spares' connections), the SPEF, the Liberty views (the timing of the paths through the changed nets, none of them at a port), and the GDS on M2 to M5 and V1 to V4.
- What it leaves: the LEF view (the same pins and shapes, written with the supply pins first), the pins, the outline, every cell and its place, the base layers, M6 to M9 and the vias above M5, the clock trees, the budgets and the constraints.

The ECO's hand-off folder is ``build/nowra_dss_eco2/handoff``, written by ``make handoff`` beside release 1.5's. No changed net reaches a port, and the ECO's margins at the ports lie within 10.3 ps of release 1.5's at every corner. The smallest, the early output of the vector port at FF, is 14.6 ps against 15.1 ps. The ECO's SPEF is extracted by OpenROAD, whose resistances come 1 to 2% above those of the router's routed session, so part of each difference is the extraction's (Hand-off views read for integration, section ECO 2).

Two levels
----------

The block comes in two levels with the same module name, ``nowra_dss``, the same outline, and the same pin names, sides, layers and shapes: the mainline ``nowra_dss`` and the derivative ``nowra_dss_w256``, for a chip whose memory kit offers a 256-word by 256-bit macro. Both carry ECO 2 in the RTL from release 1.7 on. Their views have the same module name and pins, so a chip holds one or the other, never both. ``make drop-in`` compares their LEF views and refuses a pin that moved. The interface note holds for both, with the same outcomes at the ports. What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - ``nowra_dss``
     - ``nowra_dss_w256``
   * - Pattern macros
     - four ``fakeram_256x128`` (``u_oex.u_store.u_pat0`` to ``u_pat3``), one per lane
     - two ``fakeram7_256x256`` (``u_oex.u_store.u_pat0``, ``u_pat1``), each holding two lanes' words
   * - Obstructions
     - M1 to M7 over the whole block
     - the same
   * - Power
     - 3 mW per pattern macro (3.3 mW at 1.1 GHz), from the statement of work
     - 6 mW per pattern macro (6.6 mW at 1.1 GHz), a bound of our own. The kit's Liberty gives every fakeram the same energy, so the figure is an estimate.
   * - Timing
     - its own Liberty views, netlist and SPEF
     - its own, with the pattern table write answered one ``clk_core`` cycle later (after the write-back). The port budgets and constraints are the same.

The drop share of 2.0% (block) and 1.0% (chip grid) per rail holds for both levels. On the derivative's trial layout w7 (flow of commit 335e730, not a release) the block's drop at 1.1 GHz is 1.906% on VDD and 1.570% on VSS, and 1.738% and 1.432% at 1.0 GHz, at the descriptor macro as in the mainline, so the chip grid keeps its 1.0%. Both levels take their pins from release 1.5's floorplan (``flow/pin_positions.txt``), and on the trial layouts of both the LEF views match release 1.5's pin for pin. The rest of these notes gives the mainline's release 1.5 figures. The derivative has not yet been released, and its hand-off reading is still to be taken.

Speed grades
------------

One layout serves both grades, as for a part that is sorted by speed. The GDS, the LEF and the Liberty views are the same files at both. Only the clock periods and the bounds that follow them differ, so the constraints come per mode and grade (``nowra_dss_func_1000.sdc``, ``nowra_dss_func_1100.sdc``, ``nowra_dss_shift_1000.sdc``, ``nowra_dss_shift_1100.sdc`` for the mainline). The two shift files are the same apart from their name, since ``scan_clk`` does not change.

.. list-table:: Speed grades
   :header-rows: 1

   * - Grade
     - ``clk_core``
     - ``clk_mem``
     - ``hclk`` timed at
     - Sign-off configuration
   * - 1.0 GHz
     - 1.000 ns
     - 2.000 ns
     - 5.000 ns (200 MHz)
     - ``nowra_dss``
   * - 1.1 GHz
     - 0.909 ns
     - 1.818 ns
     - 4.562 ns (219 MHz)
     - ``nowra_dss_1100``

What changes for the chip with the grade:

- The port budgets are the same picoseconds at both grades, because they stand for the chip's own wires and flops. The margins of setup and late outputs shrink with the period, and the tables below give them at both grades. Hold margins do not depend on the grade.
- The bounds of the crossings to and from hclk and of the two asynchronous resets are one period of the receiving clock, so they follow the grade. Into clk_core, for example, the bound is 909 ps at 1.1 GHz and 1,000 ps at 1.0 GHz.
- The fabric still runs ``hclk`` at 200 MHz. The faster grade times it at 4.562 ns, which covers 200 MHz. The ratio of 5.5 core cycles per hclk cycle at 1.1 GHz was not simulated. Every hclk crossing is a handshake whose behaviour does not rest on that ratio.
- At 102 bins the observation window after a burst edge is 102 ns at 1.0 GHz and 92.7 ns at 1.1 GHz (Nowra-DSS interface, section Speed grades).

Every figure that depends on the grade is given for both, or names its grade.

Clocks
------

The block takes three functional clocks and a scan clock, each at its own port. ``clk_core`` (1.0 or 1.1 GHz) and ``clk_mem`` (half of it) come from the same PLL, and every rising edge of ``clk_mem`` must meet a rising edge of ``clk_core`` at the two ports. The block does not divide ``clk_core`` itself. The paths between the two domains are timed inside the block as ordinary synchronous paths of one core period, with the two ports aligned, so any offset between the ports is taken from the margins in the crossing rows of the table below. ``hclk`` is asynchronous to both, and every path between hclk and the other domains passes a handshake with a two-flop synchronizer. ``scan_clk`` (100 MHz) is used only in shift.

Each functional clock passes a clock mux (``test_mode`` selects ``scan_clk``) and then its own tree. The trees are built from SLVT BUFx16f to about 300 ps at TT, where the window of 280 to 350 ps is judged. After the detailed route the clock drivers of each domain's earliest registers (9 in clk_core, 20 in clk_mem) and two root buffers of clk_mem are swapped to their LVT twins. This narrows each domain and brings the two trees within 1.0 ps of each other at every corner. The measured insertion grows about 1.28 times from TT to SS and falls to about 0.86 times at FF, so it holds the window only at TT. The cluster's trees must be balanced to the block's mean insertion at every corner, not to 320 ps. The seven macros, all on clk_core, are clocked one tree level above their nearest register leaf and are not counted in the register rows. Insertion does not depend on the grade.

.. list-table:: Clock figures, release 1.5's routed database (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - clk_core mean insertion
     - 382.1
     - 298.2
     - 255.2
   * - clk_core earliest to latest register
     - 374.4 to 396.6
     - 292.1 to 310.3
     - 248.5 to 266.0
   * - clk_core port registers, furthest from the mean
     - 7.4
     - 5.9
     - 5.5
   * - clk_mem mean insertion
     - 381.1
     - 297.5
     - 254.6
   * - clk_mem earliest to latest register
     - 376.8 to 388.1
     - 294.4 to 303.9
     - 251.0 to 261.0
   * - clk_mem port registers, furthest from the mean
     - 4.2
     - 2.7
     - 2.9
   * - hclk mean insertion
     - 389.7
     - 302.0
     - 257.1
   * - hclk earliest to latest register
     - 387.0 to 392.6
     - 299.6 to 304.3
     - 254.9 to 259.2
   * - hclk port registers, furthest from the mean
     - 2.9
     - 2.3
     - 2.1
   * - clk_core to clk_mem paths, setup slack at 1.0 / 1.1 GHz
     - 293.5 / 202.5
     - 488.7 / 397.7
     - 593.5 / 502.5
   * - clk_core to clk_mem paths, hold slack (both grades)
     - 46.7
     - 23.3
     - 9.3
   * - clk_mem to clk_core paths, setup slack at 1.0 / 1.1 GHz
     - 198.5 / 107.5
     - 426.0 / 335.0
     - 552.5 / 461.5
   * - clk_mem to clk_core paths, hold slack (both grades)
     - 101.7
     - 64.4
     - 37.0

The insertion rows come from the clock report that ``make checks`` runs, one session per corner on the extracted parasitics, with the latency of each register taken midway between its early and late arrival. They include the delay of the clock port's driver in the block's constraints (a BUFx4), which the Liberty views leave out. Timed without it and with a 20 ps edge at the clock ports, the means are 4.7 (clk_core), 4.2 (clk_mem) and 5.4 ps (hclk) lower at SS and 0.7 to 1.2 ps lower at FF. A cluster register clocked at the mean of the table, behind a port with a sharp edge, therefore sees its edge that much after the block's registers (see Port budgets below for the effect on the margins).

The crossing rows come from flat timing of the routed database with the hand-off SPEF and the functional SDC of each grade, one corner per session. The hold slacks are the same at both grades, and each setup slack is 91 ps smaller at 1.1 GHz, which is exactly the shorter core period. A clk_mem edge that reaches its port later than the clk_core edge takes that offset from the clk_core to clk_mem hold slack, and an earlier one takes it from the clk_mem to clk_core hold slack. The two ports must therefore be aligned within 9.3 ps one way and 37.0 ps the other at FF.

Port budgets
~~~~~~~~~~~~

The block's constraints give every timed port a budget on its clock. Clock uncertainty is 30 ps for setup and 10 ps for hold on every clock. The budgets are the same at both grades.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``mon_code``
     - clk_core
     - 550 / 30
     -
   * - ``vec_ready``
     - clk_core
     - 450 / 0
     -
   * - ``vec_valid``, ``vec_op_a``, ``vec_op_b``
     - clk_core
     -
     - 450 / 0
   * - AXI4 (``axi_*``)
     - clk_mem
     - 900 / 0
     - 800 / 0
   * - AHB-Lite (``ahb_*``, ``ahb_hresetn`` included)
     - hclk
     - 2,000 / 0
     - 2,000 / 0
   * - every port, in shift
     - scan_clk
     - 4,000 / 0
     - 4,000 / 0

Each budget counts from the rising edge of the port's clock as it reaches the block's registers, at the mean insertion of that clock in the table above, not from the clock port. In the hand-off SDCs each input and output delay names a clock pin as its ``-reference_pin``. For the functional clocks it is the clock pin of a register whose arrival matches the mean at SS, where the pin is chosen, and lies within 1.0 ps of it at the other corners (the clk_mem reference at FF). The shift files also name a register's clock pin (``u_ctl_mem.u_region.q[30]$_SDFF_PP0_/CLK``), whose arrival, midway between early and late, lies 0.0 ps from the mean rising arrival of the flops in shift at SS, 0.1 ps after it at TT and 0.2 ps after it at FF. In release 1.4.1 the shift reference stood 4.7 ps ahead of the mean at FF, because that register's leaf driver is LVT. The constraints choose the register again on each layout, and this one's clock gate is LVT too, so the offsets are read again for each release (Hand-off views read for integration, section Release 1.5). In the Liberty views the arcs count from the clock port and the clock-tree arcs carry the insertion.

The budgets therefore hold at the chip when the cluster's registers at each port see their edge at the block's mean insertion. If a cluster register is clocked later than that mean, the difference is added to the setup margin of the block's outputs and taken from their hold margin, and for the block's inputs the other way round. The block's own port registers lie within the spreads given in the table above. The margins that are left are these:

.. list-table:: Margin of the worst pin against its budget (ps), Liberty views of release 1.5's routed database, clock and data slew 20 ps, load 4 fF
   :header-rows: 1

   * - Ports
     - Setup or late output at SS, 1.0 GHz
     - Setup or late output at SS, 1.1 GHz
     - Hold or early output at FF, both grades
   * - ``mon_code``
     - 197.5
     - 106.5
     - 32.4
   * - ``vec_ready``
     - 180.8
     - 89.8
     - 44.7
   * - ``vec_valid``, operands
     - 242.8
     - 151.8
     - 15.1
   * - AXI inputs
     - 637.6
     - 455.6
     - 36.0
   * - AXI outputs
     - 892.3
     - 710.3
     - 29.2
   * - AHB inputs
     - 2,711.3
     - 2,273.3
     - 33.4
   * - AHB outputs
     - 2,737.1
     - 2,299.1
     - 39.4

Every margin is counted from the mean of the clock report, through the arcs of the views, which hold the 5% OCV (see Hand-off views). SS is the worst corner for every setup and late margin, and FF for every hold and early margin. The margins at every corner are in the hand-off record (Hand-off views read for integration, section Release 1.5). Note that the early output of the vector port at FF has 15.1 ps (``vec_op_a[262]``), so a cluster register on ``vec_op_a`` or ``vec_op_b`` may see its edge at most that much after the block's mean insertion, less the 0.9 ps of the port driver above. Against release 1.4.1 the setup margin of ``mon_code`` grew by 11.3 ps and the early margin of the AXI outputs at FF by 2.4 ps, and no margin fell by more than 9.0 ps (the late AXI outputs, which stay above 700 ps).

Resets
------

The three resets are independent, and a reset of one domain leaves the other two running. Every functional clock must run while its reset is asserted, and a reset must be held for at least four cycles of its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - At the port
     - While one domain alone is in reset
   * - ``core_rst_n``
     - asynchronous, two-flop synchronizer on clk_core
     - ``vec_valid`` low and the core registers reset. Waiting AXI requests are dropped, and the traffic generator finishes the bursts it has started with its own copy of the seed. AHB accesses to core registers and tables end with ERROR. The memories keep their contents.
   * - ``mem_rst_n``
     - asynchronous, two-flop synchronizer on clk_mem
     - every AXI valid and ready low, the generator's counters and signatures reset, waiting requests dropped. AHB accesses to memory registers end with ERROR.
   * - ``ahb_hresetn``
     - synchronous to hclk, as AHB-Lite's HRESETn, timed as an AHB input
     - ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY. A crossing in progress is abandoned, and a write that it carried may or may not have taken effect.

``mem_rst_n`` is the reset of the whole AXI interface. The chip must reset the AXI slave side (the interconnect port the block talks to) with the same signal, or a burst left open on either side will be completed by the wrong transfer after release.

``core_rst_n`` and ``mem_rst_n`` are asynchronous at the port, but the Liberty views show a setup arc from each to its synchronizer's first stage. The chip should constrain them as the block does, with a maximum delay of one period of their own clock at the grade it runs (909 and 1,818 ps at 1.1 GHz, 1,000 and 2,000 ps at 1.0 GHz) and no hold check.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - First transfer
   * - ``mon_code``
     - Registered on every clk_core edge, in reset too. A code belongs to a bin only from the first burst edge after reset.
   * - vector issue port
     - ``vec_valid`` stays low in reset and in the first cycle after. Nothing issues until software sets ``CTRL.RUN``, and the first pair then follows at the earliest 8 cycles after the run starts. ``vec_ready`` may take any value meanwhile.
   * - AXI4 master
     - ``axi_bready`` and ``axi_rready`` are high from the first clk_mem cycle after the domain leaves reset. No transfer is open. The first AW or AR follows the first request after software has written ``TRAFFIC``, ``WBASE``, ``RBASE`` and ``REGION`` again, as quickly as in normal operation.
   * - AHB-Lite slave
     - A transfer in the first hclk cycle after ``ahb_hresetn`` rises is held with two wait states and then completes. Accesses to core or memory registers end with ERROR until ``DOMAINS`` shows that domain out of reset.

AXI4 and AHB-Lite
~~~~~~~~~~~~~~~~~

The AXI4 port leaves out the signals whose value never changes, and the chip must drive them at the interconnect as AXI4 requires:

- AWID and ARID at 0, so that the responses of each direction return in order (BID and RID are not read)
- AWSIZE and ARSIZE at 32 bytes and AWBURST and ARBURST at INCR
- all 32 bits of WSTRB set
- AxLOCK, AxCACHE, AxPROT and AxQOS at 0

Bursts have ``TRAFFIC.LEN + 1`` beats, a power of two of at most 128 that software must choose, and are aligned to their own size, so no burst crosses a 4 KB boundary and address bits 4:0 are always 0. Up to four bursts of each direction are outstanding. Every BRESP and RRESP is accepted, and a response other than OKAY is counted in ``ERRORS``. Reads and writes are not ordered against each other.

The AHB-Lite slave has a 16-bit address and no HBURST, HPROT or HMASTLOCK port. It serves 32-bit accesses to word addresses only. Any other size, an unmapped address, a write to a read-only register or a table access that is not allowed ends with the two-cycle ERROR response. IDLE and BUSY get a zero-wait OKAY, and only ``ahb_htrans[1]`` is read. Accesses to core and memory registers take wait states while they cross domains (Nowra-DSS interface, section AHB-Lite slave).

Scan
----

Every flop of the block is a scan flop, and the 16 chains stay inside one clock domain each. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` on the west edge. Every stage inverts, so a chain of odd length delivers the complement of what was shifted in.

.. list-table:: Scan chains, release 1.5's routed database, the same as release 1.4.1's
   :header-rows: 1

   * - Chains
     - Domain
     - Length (flops each)
   * - 0 to 8
     - clk_core
     - 609
   * - 9
     - clk_core
     - 610
   * - 10
     - clk_mem
     - 584
   * - 11 to 14
     - clk_mem
     - 585
   * - 15
     - hclk
     - 228

The lengths are those of the routed database, in the order that the clock tree stage left them, 9,243 flops in all. Inside each clock leaf the chain follows the clock arrival. The longest chain (610 flops) sets the shift time of one pattern at 100 MHz, 6.10 us.

In shift, ``test_mode`` is 1, so ``scan_clk`` reaches all three trees through the clock muxes, and ``scan_en`` is 1, so every flop takes its scan input and every clock gate is open. The tester must hold ``clk_core``, ``clk_mem`` and ``hclk`` low meanwhile. The scan ports are timed on scan_clk with the budgets of the shift row above, each input behind the BUFx2 driver that the block's constraints assume. Every scan input also holds without that driver and with a sharp edge at the pins and at ``scan_clk``. The worst is ``scan_in[5]`` into the head of chain 5, with +16.3 ps at SS and +15.0 ps at FF, against +13.0 and +11.7 ps behind the BUFx2, all timed from the reference pin of the shift files (Hand-off views read for integration, section Release 1.5). The chip may therefore drive the scan inputs with any cell. Release 1.4 needed the BUFx2 on ``scan_in[1]``, and releases 1.4.1 and 1.5 hold without it, as release 1.3.1 did. The workaround lines for OpenSTA below set case analysis on the SE pin of every flop, and the 25 spare flops, whose SE is tied low, draw one warning each (Warning 1521), which can be ignored. The chip times the scan inputs with the hold arcs of the shift views, like any other input. In functional mode the chip holds ``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` low. Each ``scan_out`` leaves through an AND gate with ``test_mode``, so it is low in functional mode.

``test_mode`` and ``scan_en`` are held constant by case analysis in both modes, so the block times no path from either of them. Note that the clock mux is a plain mux and that ``scan_en`` reaches every flop and clock gate through a buffer tree. Both may therefore change only while all four clocks are stopped low. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a timed mode of the block.

Power
-----

The supply pins are straps on the two top layers, 1.6 um wide, at the 40 um pitch of the chip grid. Each M9 strap runs the height of the core (y from 2.151 to 120.429 um) and each M8 strap its width (x from 2.16 to 243.0 um). The die grew by 1.08 um in x and 0.54 um in y from release 1.1, which lengthened the straps, and their centres did not move. Positions are strap centres in block coordinates:

.. list-table:: Supply pins, LEF view of release 1.5, the same file as release 1.4.1's
   :header-rows: 1

   * - Layer
     - Direction
     - VDD centres (um)
     - VSS centres (um)
   * - M9
     - upright
     - x = 26.16 + 40 k, k = 0 to 5
     - x = 22.16 + 40 k, k = 0 to 5
   * - M8
     - across
     - y = 26.16, 66.16, 106.16
     - y = 22.16, 62.16, 102.16

The block expects the chip's M9 and M8 straps to continue its own at these positions, so that every block strap is held along its whole length, and the chip's bumps to feed the M9 straps from above. Below M8 the block's grid is its own: M7 straps at 10 um, M7 straps of its own over the descriptor macro, M6 and M5 straps, M5 straps across each macro to reach its M4 pins, and the M1 and M2 follow-pins.

The static drop limit of 3% per rail covers the chip's grid from the bumps to the block's pins and the block's own grid below them, since the two drops add. We share it as 2.0% (14 mV) for the block and 1.0% (7 mV) for the chip's grid from the bumps to the block's pins, each per rail, at the typical corner (0.7 V), where the drop is analysed. The block's own drop was found with its supply held at the M9 pins.

.. list-table:: Power and static drop, routed database of commit e5ef048 (sign-off power and IR checks of each grade)
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - Block power on the workload, TT
     - 42.4 mW
     - 46.5 mW
   * - Block's own drop on VDD
     - 1.75% (12.2 mV)
     - 1.92% (13.4 mV)
   * - Block's own drop on VSS
     - 1.44% (10.1 mV)
     - 1.58% (11.1 mV)

The drop includes 3 mW for each 256x128 macro and 2 mW for each 256x64 macro, as the specification asks, and rests on the macros' typical-only views, so it is an estimate. The worst drop on both rails and at both grades lies at the descriptor macro (``u_bsc.u_desc.u_ram``), which has had M7 straps of its own since release 1.4. The block's own sign-off judges its drop against the whole 3%, so the 2.0% share is held by reading the drop figure against it whenever the views are refreshed.

The block holds its 2.0% share on both rails at both grades. Its largest drop is 1.92% (13.4 mV) on VDD at 1.1 GHz, 0.6 mV under the share and 0.003 points above release 1.4's. The chip's grid from the bumps to the block's pins therefore keeps its 1.0% share (7 mV) per rail at both grades, as in release 1.4. Release 1.3.1 had asked for 0.98% (6.88 mV) on VDD at 1.1 GHz, when the block's own drop there was 2.02%.

Hand-off views
--------------

``make handoff`` writes the views of the routed database into ``build/LEVEL/handoff``, each file named after
its level (``nowra_dss`` or ``nowra_dss_w256``). The table names the mainline's files.

.. list-table:: Hand-off views, release 1.5's routed database
   :header-rows: 1

   * - File
     - Contents
     - Mode, corner and grade
   * - ``nowra_dss.lef``
     - abstract with pins, supply pins on M8 and M9, obstructions on M1 to M7
     - both modes, both grades
   * - ``nowra_dss_func_slow.lib``, ``_typical``, ``_fast``
     - timing model of functional mode
     - ``func`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), both grades
   * - ``nowra_dss_shift_slow.lib``, ``_typical``, ``_fast``
     - timing model of scan shift, ``scan_clk`` the only clock
     - ``shift`` at SS, TT, FF
   * - ``nowra_dss_func_1000.sdc``, ``_func_1100``, ``_shift_1000``, ``_shift_1100``
     - the block's constraints, for timing the netlist alone
     - one per mode and grade, every corner
   * - ``nowra_dss.v``
     - routed netlist, flat, with the scan chains stitched
     - both modes
   * - ``nowra_dss.spef``
     - extracted parasitics of the routed netlist
     - every corner
   * - ``nowra_dss.gds``
     - layout, with the fakeram cells left empty
     - both modes
   * - ``nowra_dss_hold_report.txt``
     - hold cells classed by the path they fix, with the clock figures
     - both modes, FF

The folder also holds the log of each writer. A ``func.sdc`` or ``shift.sdc`` found beside older copies of these files is left from release 1.1, names the reference pins of release 1.1's netlist, and must not be used.

Each Liberty view is written in a session of its own with one corner loaded, from the mode's constraints without their port drivers, so the chip's own drivers and loads apply. Every view has the same 1,893 signal pins and two supply pins, and its cell area is the die area (30,051.713 um2). The views carry no power figures. The views are written with the periods of the 1.1 GHz grade. In release 1.3.1 the functional view at SS, written again with the periods of the 1.0 GHz grade, differed from the hand-off file only in the minimum periods of ``clk_mem`` and ``hclk``, by less than 0.001 ps. No arc of the views depends on the grade. The chip applies its own periods and the reset bounds of its grade (see Resets).

All the arcs of the views hold the block's 5% OCV, and the chip must not derate them again. The setup and hold arcs and the minimum periods hold it, and the 10% derate of the macros, as they did in release 1.1. The clock-to-output arcs and the clock-tree arcs are now scaled by 1.05 for their late tables and by 0.95 for their early ones, the derates of the constraints. A chip that derates every instance must set the derate of the block's instances to 1.0. This replaces the rule of release 1.1, whose views lacked the derate on their delay arcs and which the chip had to derate itself.

.. list-table:: Clock-to-output of ``vec_valid`` in ``func`` at SS (ps), 20 ps edge at ``clk_core``, 4 fF
   :header-rows: 1

   * - Source
     - Late
     - Early
   * - Release 1.1 view (commit 792d903), without the derate
     - 589.2
     - 549.0
   * - Release 1.4.1 view (commit e5ef048)
     - 605.0
     - 509.6
   * - Release 1.5 timing model before scaling
     - 556.5
     - 519.6
   * - Release 1.5 view
     - 584.3
     - 493.6
   * - Flat session on the release 1.5 database and SPEF, 5% derates
     - 585.2
     - 494.6
   * - Same session, derates removed
     - 557.3
     - 520.6

The view agrees with the derated flat timing to within 1.0 ps. The arcs are 16 to 21 ps shorter than release 1.4.1's, from the routes round the spares behind the port. Note that the scaling is exact only while every cell and net on those paths carries the same derate. The view script takes one ratio of derated to underated timing per pin and edge, so a path on which some cells or nets carry another derate would be scaled by a mixed ratio. A check compares each view with its unscaled model and refuses any delay table that is not exactly 1.05 or 0.95 of it. Every view of release 1.4.1 passed it, with 2,788 late and 2,788 early tables in each functional view and 2,816 of each in each shift view.

All seven memories are fakeram macros with a typical view only, which serves every corner with a 10% derate. Every figure that rests on them is an estimate. These are the minimum periods of the Liberty views wherever a path through a macro sets them (``clk_core`` at TT and FF, ``scan_clk`` at every corner), the block's power and its drop. The port arcs, the insertion and the crossing figures do not pass through a macro. The kit has no layout for the fakerams, so their cells in the GDS are empty, and the chip's GDS merge must accept them as the block's does.

The SDCs name the block's ports, its clocks, the fakeram library cells of the derates and, as reference pins, one clock pin per clock in the netlist. They serve for timing the block's netlist alone. With the Liberty views the chip writes its own constraints. The shift views time every register, those behind clock gates included, because ``scan_en`` held at 1 opens every gate.

Note that OpenSTA, and OpenROAD which carries it, passes no rising clock edge through a clock gate whose ``SE`` or ``ENA`` is held at 1 by case analysis. Every ASAP7 clock gate has one rising CLK to GCLK arc without a ``when`` condition and falling arcs with conditions, and OpenSTA disables the unconditional arc once a conditional one is true. Given the hand-off netlist and shift SDC of release 1.4.1, it passes only the falling edge of ``scan_clk`` to 8,138 of the 9,243 flops and to 15 of the 16 chain heads (all but that of chain 10), and none of their shift checks is timed there. The cause is the timer, not the constraints. The router's timer gives every flop the rising edge, and the block's sign-off times the paths between gated flops in shift on the rising edge. The smallest case that shows it (one clock gate, two flops and a buffer) is kept in ``runs/sta-gate-edge/``.

A chip team that times the block's shift netlist in OpenSTA can replace the case analysis on ``scan_en`` with these two lines:

::

    set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
    set_false_path -from [get_ports scan_en]

OpenSTA then gives all 9,243 flops on the chains and all 16 chain heads the rising edge; the 25 spare flops, whose clock is tied, have none. They are a workaround for that timer and not a change of the block's constraints. In the router's timer they change no timed path (the same 11,620 endpoints with the same slacks at SS and FF), and the hand-off SDC keeps its case analysis on the port.

In the shift views only the 16 ``scan_in`` pins and the functional inputs with real paths in shift carry setup and hold arcs, the latter all into clock-gate enables. The paths into the flops' data inputs, which the shift constraints set false, are left out of the views by disabling the flops' data-input checks when the views are written.

Monitor mask
------------

Release 1.2 added the register ``MON_MASK`` at 0x00A0 in the core domain (RW, reset 0), and releases 1.3 to 1.4.1 keep it in the mainline (Nowra-DSS interface, section Droop monitors). Setting bit ``m`` leaves monitor ``m`` out of the minimum. A core reset clears the mask, so software writes it again after each core reset, as it does the offsets. With the mask at 0 the block behaves as release 1.1, and release 1.1 answers an access to 0x00A0 with ERROR. Software that must run on both can tell them apart by that response.
