Nowra-DSS integration notes
===========================

Nowra-DSS is handed over as one hard macro, ``nowra_dss``, of 245.16 x 122.58 um in ASAP7, one in each core cluster. It is placed unrotated, so that the long north edge, which carries the monitor codes and the vector port, faces the cluster's vector unit and monitors, the east edge faces the AXI4 interconnect and the south edge the AHB-Lite fabric. The west edge holds the scan ports. The pins lie on the edges and layers of the plan (Nowra-DSS plan, section Pins per edge), at the positions of the LEF view. The block routes its signals on M1 to M7, which are blocked over the whole macro. M8 and M9 are free apart from the block's supply straps, so the chip's grid and the chip's own wires can cross it there.

What the block does at its ports and registers is specified in the interface note (Nowra-DSS interface). These notes give what the cluster needs to clock, reset, test and power it. They describe release 1.7, commit 41963ab, in both of its levels (see Two levels). Release 1.7 merges ECO 2 into the mainline RTL, so the four fields of ``DROPPED`` and ``ERRORS`` hold at 0xFFFF (Nowra-DSS interface, sections AXI4 master and Register map), and a chip that takes it has ECO 2 in the netlist. It adds the derivative ``nowra_dss_w256``, and its hold repair takes the RVT delay cells HB1xp67 to HB4xp67 in place of the LVT ones (Nowra-DSS plan, section Delay cells). Release 1.6's notes on the metal ECO stand in this file as of commit 8a9184a.

Both levels keep the outline and every pin of release 1.5, with the same name, side, layer, shape and position (``flow/pin_positions.txt``). Their LEF views are the same text, and they differ from release 1.5's only by two obstructions over the whole block on the RVT implant layers (RVTN and RVTP), which come with the RVT cells. The figures below come from release 1.7's two routed databases, which ``make signoff`` built on a clean clone of commit 41963ab. The hand-off views and their reading were written from databases equal to these byte for byte (Hand-off views read for integration). Where the two levels differ in a way the chip sees, the tables give both.

The sign-off gives ``SIGNOFF PASS`` on both levels at both grades (see ``runs/release-1.7.rst``). Release 1.7 is still not signed off, because the insertion of clk_core and clk_mem at SS and FF stays outside the window of 280 to 350 ps that is met at TT (see Clocks) and is listed as pending. The hold cells (2,030 and 2.18% of the standard-cell area on the mainline, 1,701 and 1.86% on the derivative) and the SLVT shares (1.80% and 1.39%) meet the aims of at most 2,047 cells, 2.47% and 3.1%. The routed utilization is 52.40% and 52.46%. Every path into or out of a macro of the derivative holds its aim. On the mainline every such path holds release 1.3.1's slack except setup into the descriptor macro, 315.7 ps against 335.4 ps, because the shift-mode routed hold stage put an RVT HB1xp67 on ``u_bsc.u_desc.u_ram/addr_in[6]``, which drives the pin's long net in 116.8 ps at SS.

Two levels
----------

The block comes in two levels with the same module name, ``nowra_dss``, the same outline, and the same pin names, sides, layers and shapes: the mainline ``nowra_dss`` and the derivative ``nowra_dss_w256``, for a chip whose memory kit offers a 256-word by 256-bit macro. Both carry ECO 2 in the RTL. Their views have the same module name and pins, so a chip holds one or the other, never both. ``make drop-in`` compares their LEF views and refuses a pin that moved. The interface note holds for both, with the same outcomes at the ports. What differs:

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
   * - Scan
     - 9,243 flops on the chains
     - 9,244, chain 4 one flop longer (the store's write-back flag)
   * - Timing
     - its own Liberty views, netlist and SPEF
     - its own, with the pattern table write answered one ``clk_core`` cycle later (after the write-back). The port budgets and constraints are the same.

The block holds its 2.0% drop share at both levels and both grades (see Power). The derivative's clk_core tree is 7.9 ps later than the mainline's at SS, and its clk_core port registers lie up to 11.6 ps from the mean against 5.9 ps. Its smallest margin, the early output of the vector port at FF, is 10.6 ps against the mainline's 14.6 ps, and its early AXI outputs keep 19.6 ps at FF against 29.2 ps.

Speed grades
------------

One layout serves both grades, as for a part that is sorted by speed. The GDS, the LEF and the Liberty views are the same files at both. Only the clock periods and the bounds that follow them differ, so the constraints come per mode and grade (``nowra_dss_func_1000.sdc``, ``nowra_dss_func_1100.sdc``, ``nowra_dss_shift_1000.sdc``, ``nowra_dss_shift_1100.sdc`` for the mainline, and the same names with ``nowra_dss_w256`` for the derivative). The two shift files are the same apart from their name, since ``scan_clk`` does not change.

.. list-table:: Speed grades
   :header-rows: 1

   * - Grade
     - ``clk_core``
     - ``clk_mem``
     - ``hclk`` timed at
     - Sign-off configurations
   * - 1.0 GHz
     - 1.000 ns
     - 2.000 ns
     - 5.000 ns (200 MHz)
     - ``nowra_dss``, ``nowra_dss_w256``
   * - 1.1 GHz
     - 0.909 ns
     - 1.818 ns
     - 4.562 ns (219 MHz)
     - ``nowra_dss_1100``, ``nowra_dss_w256_1100``

What changes for the chip with the grade:

- The port budgets are the same picoseconds at both grades, because they stand for the chip's own wires and flops. The margins of setup and late outputs shrink with the period, and the tables below give them at both grades. Hold margins do not depend on the grade.
- The bounds of the crossings to and from hclk and of the two asynchronous resets are one period of the receiving clock, so they follow the grade. Into clk_core, for example, the bound is 909 ps at 1.1 GHz and 1,000 ps at 1.0 GHz.
- The fabric still runs ``hclk`` at 200 MHz. The faster grade times it at 4.562 ns, which covers 200 MHz. The ratio of 5.5 core cycles per hclk cycle at 1.1 GHz was not simulated. Every hclk crossing is a handshake whose behaviour does not rest on that ratio.
- At 102 bins the observation window after a burst edge is 102 ns at 1.0 GHz and 92.7 ns at 1.1 GHz (Nowra-DSS interface, section Speed grades).

Every figure that depends on the grade is given for both, or names its grade.

Clocks
------

The block takes three functional clocks and a scan clock, each at its own port. ``clk_core`` (1.0 or 1.1 GHz) and ``clk_mem`` (half of it) come from the same PLL, and every rising edge of ``clk_mem`` must meet a rising edge of ``clk_core`` at the two ports. The block does not divide ``clk_core`` itself. The paths between the two domains are timed inside the block as ordinary synchronous paths of one core period, with the two ports aligned, so any offset between the ports is taken from the margins in the crossing rows of the table below. ``hclk`` is asynchronous to both, and every path between hclk and the other domains passes a handshake with a two-flop synchronizer. ``scan_clk`` (100 MHz) is used only in shift.

Each functional clock passes a clock mux (``test_mode`` selects ``scan_clk``) and then its own tree. The trees are built from SLVT BUFx16f to about 300 ps at TT, where the window of 280 to 350 ps is judged. After the detailed route the clock drivers of each domain's earliest registers (7 in clk_core and 2 in clk_mem on the mainline, 17 and 10 on the derivative) and eight root buffers of clk_mem are swapped to their LVT twins. This narrows each domain and matches the two trees at TT within 0.4 ps (mainline) and 0.8 ps (derivative). At SS and FF they lie 3.6 and 4.6 ps apart on the mainline and 1.2 and 2.6 ps apart on the derivative. The measured insertion grows 1.28 to 1.30 times from TT to SS and falls to 0.84 to 0.86 times at FF, so it holds the window only at TT. The cluster's trees must be balanced to the block's mean insertion at every corner, not to 320 ps. The macros, all on clk_core, are clocked one tree level above their nearest register leaf and are not counted in the register rows. Insertion does not depend on the grade.

.. list-table:: Clock figures, release 1.7's routed databases, ``nowra_dss`` / ``nowra_dss_w256`` (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - clk_core mean insertion
     - 379.2 / 387.1
     - 295.8 / 299.8
     - 253.3 / 255.3
   * - clk_core earliest to latest register
     - 372.0 to 390.2 / 378.3 to 399.3
     - 289.9 to 306.5 / 293.4 to 312.9
     - 246.9 to 263.8 / 248.3 to 269.3
   * - clk_core port registers, furthest from the mean
     - 5.9 / 11.4
     - 4.9 / 11.2
     - 5.7 / 11.6
   * - clk_mem mean insertion
     - 382.8 / 385.9
     - 295.4 / 299.0
     - 248.7 / 252.7
   * - clk_mem earliest to latest register
     - 376.4 to 386.2 / 381.4 to 390.9
     - 289.8 to 298.5 / 295.8 to 303.4
     - 243.4 to 252.0 / 249.2 to 257.0
   * - clk_mem port registers, furthest from the mean
     - 3.5 / 4.3
     - 2.3 / 3.0
     - 2.2 / 3.1
   * - hclk mean insertion
     - 381.6 / 386.1
     - 296.6 / 299.4
     - 253.6 / 255.3
   * - hclk earliest to latest register
     - 374.9 to 384.6 / 382.5 to 391.2
     - 291.5 to 299.2 / 295.9 to 303.5
     - 249.4 to 256.2 / 251.9 to 259.1
   * - hclk port registers, furthest from the mean
     - 6.3 / 3.5
     - 4.9 / 2.7
     - 4.0 / 2.3
   * - clk_core to clk_mem paths, setup slack at 1.1 GHz
     - 241.6 / 230.0
     - 429.7 / 419.2
     - 524.7 / 515.5
   * - clk_core to clk_mem paths, hold slack (both grades)
     - 34.2 / 48.7
     - 20.6 / 28.2
     - 10.1 / 11.7
   * - clk_mem to clk_core paths, setup slack at 1.1 GHz
     - 71.6 / 69.1
     - 314.2 / 309.5
     - 448.1 / 443.4
   * - clk_mem to clk_core paths, hold slack (both grades)
     - 145.3 / 142.9
     - 90.9 / 91.7
     - 56.1 / 59.7

The insertion rows come from the clock report that ``make checks`` runs, one session per corner on the extracted parasitics, with the latency of each register taken midway between its early and late arrival. They include the delay of the clock port's driver in the block's constraints (a BUFx4), which the Liberty views leave out. Timed without it and with a 20 ps edge at the clock ports, the means of the mainline are 4.8 (clk_core), 4.7 (clk_mem) and 5.0 ps (hclk) lower at SS, and those of the derivative 4.7, 4.3 and 4.6 ps lower. At FF they are 0.7 to 1.1 ps lower at both levels (0.9 ps for clk_core). A cluster register clocked at the mean of the table, behind a port with a sharp edge, therefore sees its edge that much after the block's registers (see Port budgets below for the effect on the margins).

The crossing rows come from flat timing of each routed database with its hand-off SPEF and the functional SDC of each grade, one corner per session. The hold slacks are the same at both grades. Each setup slack is 91 ps larger at 1.0 GHz, which is exactly the longer core period. A clk_mem edge that reaches its port later than the clk_core edge takes that offset from the clk_core to clk_mem hold slack, and an earlier one takes it from the clk_mem to clk_core hold slack. The two ports must therefore be aligned at FF within 10.1 ps one way and 56.1 ps the other on the mainline, and within 11.7 and 59.7 ps on the derivative.

Port budgets
~~~~~~~~~~~~

The block's constraints give every timed port a budget on its clock. Clock uncertainty is 30 ps for setup and 10 ps for hold on every clock. The budgets are the same at both grades and both levels.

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

Each budget counts from the rising edge of the port's clock as it reaches the block's registers, at the mean insertion of that clock in the table above, not from the clock port. In the hand-off SDCs each input and output delay names a clock pin as its ``-reference_pin``. For the functional clocks it is the clock pin of a register whose arrival, midway between early and late, matches the mean at SS, where the pin is chosen. Every such pin lies within 0.7 ps of the mean at TT and FF, except the mainline's clk_core pin, which lies 2.7 ps before it at TT and 4.8 ps before it at FF because its leaf driver is one that the clock trim took to LVT. The shift files name a register's clock pin in the same way. It lies 2.0 and 3.1 ps before the mean rising arrival in shift at TT and FF on the mainline, and 2.7 and 4.1 ps after it on the derivative. The constraints choose these registers again on each layout, so the offsets are read again for each release (Hand-off views read for integration, sections Clocks and Scan inputs). In the Liberty views the arcs count from the clock port and the clock-tree arcs carry the insertion.

The budgets therefore hold at the chip when the cluster's registers at each port see their edge at the block's mean insertion. If a cluster register is clocked later than that mean, the difference is added to the setup margin of the block's outputs and taken from their hold margin, and for the block's inputs the other way round. The block's own port registers lie within the spreads given in the table above. The margins that are left are these:

.. list-table:: Margin of the worst pin against its budget (ps), ``nowra_dss`` / ``nowra_dss_w256``, Liberty views of release 1.7's routed databases, clock and data slew 20 ps, load 4 fF
   :header-rows: 1

   * - Ports
     - Setup or late output at SS, 1.0 GHz
     - Setup or late output at SS, 1.1 GHz
     - Hold or early output at FF, both grades
   * - ``mon_code``
     - 209.6 / 218.2
     - 118.6 / 127.2
     - 32.4 / 24.9
   * - ``vec_ready``
     - 194.7 / 219.4
     - 103.7 / 128.4
     - 36.2 / 35.1
   * - ``vec_valid``, operands
     - 267.8 / 240.8
     - 176.8 / 149.8
     - 14.6 / 10.6
   * - AXI inputs
     - 702.8 / 700.0
     - 520.8 / 518.0
     - 36.1 / 39.4
   * - AXI outputs
     - 939.5 / 914.5
     - 757.5 / 732.5
     - 29.2 / 19.6
   * - AHB inputs
     - 2,696.2 / 2,673.2
     - 2,258.2 / 2,235.2
     - 33.9 / 33.8
   * - AHB outputs
     - 2,765.4 / 2,774.6
     - 2,327.4 / 2,336.6
     - 29.1 / 25.1

Every margin is counted from the mean of the level's clock report, through the arcs of its views, which hold the 5% OCV (see Hand-off views). At both levels SS is the worst corner for every setup and late margin, and FF for every hold and early margin. The margins at every corner are in the hand-off record (Hand-off views read for integration, section Port margins). Note that the early output of the vector port at FF has 14.6 ps on the mainline (``vec_op_a[288]``) and 10.6 ps on the derivative (``vec_op_a[274]``), so a cluster register on ``vec_op_a`` or ``vec_op_b`` may see its edge at most that much after the block's mean insertion, less the 0.9 ps of the port driver above (13.7 and 9.7 ps). Against release 1.5 no margin fell by more than 15.1 ps on the mainline and 38.1 ps on the derivative (the setup of the AHB inputs, above 2,200 ps at both), and no hold or early margin by more than 10.3 and 14.3 ps (the early AHB outputs).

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
     - ``vec_valid`` stays low in reset and in the first cycle after. Nothing issues until software sets ``CTRL.RUN``, and the first pair then follows at the earliest 4 cycles after the run starts. ``vec_ready`` may take any value meanwhile.
   * - AXI4 master
     - ``axi_bready`` and ``axi_rready`` are high from the first clk_mem cycle after the domain leaves reset. No transfer is open. The first AW or AR follows the first request after software has written ``TRAFFIC``, ``WBASE``, ``RBASE`` and ``REGION`` again, as quickly as in normal operation.
   * - AHB-Lite slave
     - A transfer in the first hclk cycle after ``ahb_hresetn`` rises is held with two wait states and then completes. An access to core or memory registers that starts while ``DOMAINS`` shows its domain in reset ends with ERROR. After a short reset of that domain, one that starts in the first three hclk cycles after its reset pin rises can end either way, with OKAY only from a domain that has left reset (Nowra-DSS interface, section Reset of one domain).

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

.. list-table:: Scan chains, release 1.7's routed databases (flops each)
   :header-rows: 1

   * - Chains
     - Domain
     - ``nowra_dss``
     - ``nowra_dss_w256``
   * - 0 to 8
     - clk_core
     - 609
     - 609, but 610 in chain 4
   * - 9
     - clk_core
     - 610
     - 610
   * - 10
     - clk_mem
     - 584
     - 584
   * - 11 to 14
     - clk_mem
     - 585
     - 585
   * - 15
     - hclk
     - 228
     - 228

The lengths are those of the routed databases, in the order that the clock tree stage left them, 9,243 flops in all on the mainline and 9,244 on the derivative, whose store adds the write-back flag. Inside each clock leaf the chain follows the clock arrival. The longest chain (610 flops) sets the shift time of one pattern at 100 MHz, 6.10 us, at both levels.

In shift, ``test_mode`` is 1, so ``scan_clk`` reaches all three trees through the clock muxes, and ``scan_en`` is 1, so every flop takes its scan input and every clock gate is open. The tester must hold ``clk_core``, ``clk_mem`` and ``hclk`` low meanwhile. The scan ports are timed on scan_clk with the budgets of the shift row above, each input behind the BUFx2 driver that the block's constraints assume. Every scan input also holds without that driver and with a sharp edge at the pins and at ``scan_clk``, timed from the reference pin of the shift files (Hand-off views read for integration, section Scan inputs). On the mainline the worst is ``scan_in[2]`` into the head of chain 2, with +9.2 ps at FF behind the BUFx2 and +0.3 ps with sharp edges. On the derivative every input keeps at least +19.8 ps at FF behind the BUFx2 (``scan_in[7]``) and +20.8 ps with sharp edges (``scan_in[2]``). The chip may therefore drive the scan inputs with any cell, but note that the mainline's ``scan_in[2]`` has almost nothing left in that case. The workaround lines for OpenSTA below set case analysis on the SE pin of every flop, and the 25 spare flops, whose SE is tied low, draw one warning each (Warning 1521), which can be ignored. The chip times the scan inputs with the hold arcs of the shift views, like any other input. In functional mode the chip holds ``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` low. Each ``scan_out`` leaves through an AND gate with ``test_mode``, so it is low in functional mode.

Note that on the derivative the flat shift session at FF with the hand-off SDC and SPEF gives the output ``vec_op_a[274]`` -9.2 ps of hold against the shift reference pin (+4.8 ps at TT). The mainline's worst shift hold there is +9.1 ps. We have not traced the derivative's path.

``test_mode`` and ``scan_en`` are held constant by case analysis in both modes, so the block times no path from either of them. Note that the clock mux is a plain mux and that ``scan_en`` reaches every flop and clock gate through a buffer tree. Both may therefore change only while all four clocks are stopped low. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a timed mode of the block.

Power
-----

The supply pins are straps on the two top layers, 1.6 um wide, at the 40 um pitch of the chip grid. Each M9 strap runs the height of the core (y from 2.151 to 120.429 um) and each M8 strap its width (x from 2.16 to 243.0 um). The die grew by 1.08 um in x and 0.54 um in y from release 1.1, which lengthened the straps, and their centres did not move. Positions are strap centres in block coordinates:

.. list-table:: Supply pins, LEF views of both levels of release 1.7, the same as release 1.5's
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

.. list-table:: Power and static drop, release 1.7's routed databases (sign-off power and IR checks of each grade)
   :header-rows: 1

   * - Figure
     - ``nowra_dss`` 1.0 GHz
     - ``nowra_dss`` 1.1 GHz
     - ``nowra_dss_w256`` 1.0 GHz
     - ``nowra_dss_w256`` 1.1 GHz
   * - Block power on the workload, TT
     - 42.6 mW
     - 46.7 mW
     - 36.8 mW
     - 40.4 mW
   * - Standard cells alone
     - 4.85 mW
     - 5.32 mW
     - 4.67 mW
     - 5.11 mW
   * - Block's own drop on VDD
     - 1.75% (12.2 mV)
     - 1.92% (13.4 mV)
     - 1.74% (12.2 mV)
     - 1.91% (13.3 mV)
   * - Block's own drop on VSS
     - 1.44% (10.1 mV)
     - 1.58% (11.1 mV)
     - 1.43% (10.0 mV)
     - 1.57% (11.0 mV)

The drop includes 3 mW for each 256x128 macro and 2 mW for each 256x64 macro, as the specification asks, and 6 mW (6.6 mW at 1.1 GHz) for each 256x256 macro of the derivative, a bound of our own (see Two levels). It rests on the macros' typical-only views, so it is an estimate. The block power takes the macros' energy from the kit's Liberty, which gives every fakeram the same figures, so the derivative's total is lower only because it has two pattern macros where the mainline has four. The drop check uses the bound instead. The worst drop on both rails, at both levels and both grades, lies at the descriptor macro (``u_bsc.u_desc.u_ram``), which has had M7 straps of its own since release 1.4, and not at the pattern macros. The block's own sign-off judges its drop against the whole 3%, so the 2.0% share is held by reading the drop figure against it whenever the views are refreshed.

The block holds its 2.0% share on both rails, at both levels and both grades. Its largest drop is 1.92% (13.4 mV), on the mainline, on VDD at 1.1 GHz, under the share by 0.6 mV. The chip's grid from the bumps to the block's pins therefore keeps its 1.0% share (7 mV) per rail, as in release 1.5.

Hand-off views
--------------

``make handoff`` writes the views of both levels, each into ``build/LEVEL/handoff`` with every file named after its level, where LEVEL is ``nowra_dss`` or ``nowra_dss_w256`` (for example ``nowra_dss_w256_func_slow.lib``). ``make handoff-level LEVEL=...`` writes those of one level.

.. list-table:: Hand-off views of each level
   :header-rows: 1

   * - File
     - Contents
     - Mode, corner and grade
   * - ``LEVEL.lef``
     - abstract with pins, supply pins on M8 and M9, obstructions on M1 to M7 and the implant layers
     - both modes, both grades
   * - ``LEVEL_func_slow.lib``, ``_typical``, ``_fast``
     - timing model of functional mode
     - ``func`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), both grades
   * - ``LEVEL_shift_slow.lib``, ``_typical``, ``_fast``
     - timing model of scan shift, ``scan_clk`` the only clock
     - ``shift`` at SS, TT, FF
   * - ``LEVEL_func_1000.sdc``, ``_func_1100``, ``_shift_1000``, ``_shift_1100``
     - the block's constraints, for timing the netlist alone
     - one per mode and grade, every corner
   * - ``LEVEL.v``
     - routed netlist, flat, with the scan chains stitched
     - both modes
   * - ``LEVEL.spef``
     - extracted parasitics of the routed netlist
     - every corner
   * - ``LEVEL.gds``
     - layout, with the fakeram cells left empty
     - both modes
   * - ``LEVEL_hold_report.txt``
     - hold cells classed by the path they fix, with the clock figures
     - both modes, FF

The folder also holds the log of each writer. A ``func.sdc`` or ``shift.sdc`` found beside older copies of these files is left from release 1.1, names the reference pins of release 1.1's netlist, and must not be used.

Each Liberty view is written in a session of its own with one corner loaded, from the mode's constraints without their port drivers, so the chip's own drivers and loads apply. Every view of both levels has the same 1,893 signal pins and two supply pins, and its cell area is the die area (30,051.713 um2). The views carry no power figures. They are written with the periods of the 1.1 GHz grade, and no arc of them depends on the grade. The chip applies its own periods and the reset bounds of its grade (see Resets).

All the arcs of the views hold the block's 5% OCV, and the chip must not derate them again. The setup and hold arcs and the minimum periods hold it, and the 10% derate of the macros. The clock-to-output arcs and the clock-tree arcs are scaled by 1.05 for their late tables and by 0.95 for their early ones, the derates of the constraints. A chip that derates every instance must set the derate of the block's instances to 1.0.

.. list-table:: Clock-to-output of ``vec_valid`` in ``func`` at SS (ps), 20 ps edge at ``clk_core``, 4 fF
   :header-rows: 1

   * - Source
     - ``nowra_dss`` late
     - ``nowra_dss`` early
     - ``nowra_dss_w256`` late
     - ``nowra_dss_w256`` early
   * - Release 1.5 view (commit 740b577)
     - 584.3
     - 493.6
     -
     -
   * - Release 1.7 view
     - 577.5
     - 486.7
     - 628.1
     - 527.8
   * - Flat session on the release 1.7 database and SPEF, 5% derates
     - 578.1
     - 487.6
     - 628.5
     - 529.1
   * - Same session, derates removed
     - 550.5
     - 513.3
     - 598.6
     - 556.9

The view agrees with the derated flat timing at every corner to within 0.9 ps on the mainline and 1.3 ps on the derivative. Against release 1.5's view the mainline's arcs are 6.8 ps (late) and 6.9 ps (early) shorter, and the derivative's are 43.8 and 34.2 ps longer, which we have not traced. Note that the scaling is exact only while every cell and net on those paths carries the same derate. The view script takes one ratio of derated to underated timing per pin and edge, so a path on which some cells or nets carry another derate would be scaled by a mixed ratio. A check compares each view with its unscaled model and refuses any delay table that is not exactly 1.05 or 0.95 of it. Every view of both levels passed it, with 2,788 late and 2,788 early tables in each functional view and 2,816 of each in each shift view.

All memories, seven on the mainline and five on the derivative, are fakeram macros with a typical view only, which serves every corner with a 10% derate. Every figure that rests on them is an estimate. These are the minimum periods of the Liberty views wherever a path through a macro sets them (``clk_core`` at TT and FF, ``scan_clk`` at every corner), the block's power and its drop. The port arcs, the insertion and the crossing figures do not pass through a macro. The kit has no layout for the fakerams, so their cells in the GDS are empty, and the chip's GDS merge must accept them as the block's does.

The SDCs name the block's ports, its clocks, the fakeram library cells of the derates and, as reference pins, one clock pin per clock in the netlist. They serve for timing the block's netlist alone. With the Liberty views the chip writes its own constraints. The shift views time every register, those behind clock gates included, because ``scan_en`` held at 1 opens every gate. Note that they count every port budget from the reference pin's derated arrival at each corner, where the block's own constraints take the mean. On the derivative at FF in shift this gives ``vec_op_a[274]`` -9.2 ps of hold, where the block's constraints give +15.3 ps on the same database and sign-off's worst hold in shift at FF is +7.7 ps. In the functional session at SS without port drivers it gives ``mon_code[89]`` -1.0 ps, where sign-off, behind the BUFx2 that the constraints assume, gives +3.8 ps, the derivative's worst hold. A chip that times either netlist alone with these files should allow for that difference or set its own reference (Hand-off views read for integration, section Not traced or not checked).

Note that OpenSTA, and OpenROAD which carries it, passes no rising clock edge through a clock gate whose ``SE`` or ``ENA`` is held at 1 by case analysis. Every ASAP7 clock gate has one rising CLK to GCLK arc without a ``when`` condition and falling arcs with conditions, and OpenSTA disables the unconditional arc once a conditional one is true. Given release 1.7's hand-off netlist and shift SDC, it passes only the falling edge of ``scan_clk`` to 8,138 flops at both levels and to 14 of the 16 chain heads (all but chains 7 and 8 on the mainline, 4 and 11 on the derivative), and none of their shift checks is timed there. The cause is the timer, not the constraints. The router's timer gives every flop the rising edge, and the block's sign-off times the paths between gated flops in shift on the rising edge. The smallest case that shows it (one clock gate, two flops and a buffer) is kept in ``runs/sta-gate-edge/``.

A chip team that times the block's shift netlist in OpenSTA can replace the case analysis on ``scan_en`` with these two lines:

::

    set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
    set_false_path -from [get_ports scan_en]

OpenSTA then gives every flop on the chains (9,243 on the mainline, 9,244 on the derivative) and all 16 chain heads the rising edge. The 25 spare flops, whose clock is tied, have none. The two lines are a workaround for that timer and not a change of the block's constraints. In the router's timer they change no timed path (the same 11,620 endpoints on the mainline and 11,601 on the derivative, with the same slacks at SS and FF), and the hand-off SDC keeps its case analysis on the port.

In the shift views only the 16 ``scan_in`` pins and the functional inputs with real paths in shift carry setup and hold arcs, the latter all into clock-gate enables. The paths into the flops' data inputs, which the shift constraints set false, are left out of the views by disabling the flops' data-input checks when the views are written.

Monitor mask
------------

Release 1.2 added the register ``MON_MASK`` at 0x00A0 in the core domain (RW, reset 0), and every later release keeps it, at both levels of release 1.7 (Nowra-DSS interface, section Droop monitors). Setting bit ``m`` leaves monitor ``m`` out of the minimum. A core reset clears the mask, so software writes it again after each core reset, as it does the offsets. With the mask at 0 the block behaves as release 1.1, and release 1.1 answers an access to 0x00A0 with ERROR. Software that must run on both can tell them apart by that response.
