Nowra-DSS integration notes
===========================

Nowra-DSS is handed over as one hard macro, ``nowra_dss``, of 244.08 x 122.04 um in ASAP7, one in each core cluster. It is placed unrotated, so that the long north edge, which carries the monitor codes and the vector port, faces the cluster's vector unit and monitors, the east edge faces the AXI4 interconnect and the south edge the AHB-Lite fabric. The west edge holds the scan ports. The pins lie on the edges and layers of the plan (Nowra-DSS plan, section Pins per edge), at the positions of the LEF view. The block routes its signals on M1 to M7, which are blocked over the whole macro. M8 and M9 are free apart from the block's supply straps, so the chip's grid and the chip's own wires can cross it there.

What the block does at its ports and registers is specified in the interface note (Nowra-DSS interface). These notes give what the cluster needs to clock, reset, test and power it. Every figure stands in one of the tables below, which names the database it was taken from.

Clocks
------

The block takes three functional clocks and a scan clock, each at its own port. ``clk_core`` (1.0 GHz) and ``clk_mem`` (500 MHz) come from the same PLL, and every rising edge of ``clk_mem`` must meet a rising edge of ``clk_core`` at the two ports. The block does not divide ``clk_core`` itself. The paths between the two domains are timed inside the block as ordinary synchronous paths of one core period, with the two ports aligned, so any offset between the ports is taken from the margins in the crossing rows of the table below. ``hclk`` (200 MHz) is asynchronous to both, and every path between hclk and the other domains passes a handshake with a two-flop synchronizer. ``scan_clk`` (100 MHz) is used only in shift.

Each functional clock passes a clock mux (``test_mode`` selects ``scan_clk``) and then its own tree. The trees are built from SLVT BUFx16f to about 300 ps at TT, where the window of 280 to 350 ps is judged. The measured insertion grows about 1.28 times from TT to SS and falls to about 0.86 times at FF, so it holds the window only at TT. The cluster's trees must be balanced to the block's mean insertion at every corner, not to 320 ps. The seven macros, all on clk_core, are clocked one tree level above their nearest register leaf and are not counted in the register rows.

.. list-table:: Clock figures, routed database of commit 792d903 (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - clk_core mean insertion
     - 390.3
     - 304.6
     - 260.9
   * - clk_core earliest to latest register
     - 377.1 to 403.3
     - 293.2 to 315.3
     - 250.4 to 270.6
   * - clk_core port registers, furthest from the mean
     - 7.0
     - 6.4
     - 6.9
   * - clk_mem mean insertion
     - 382.3
     - 299.8
     - 257.6
   * - clk_mem earliest to latest register
     - 377.4 to 387.3
     - 295.6 to 304.0
     - 253.1 to 261.9
   * - clk_mem port registers, furthest from the mean
     - 2.5
     - 2.9
     - 3.3
   * - hclk mean insertion
     - 397.3
     - 307.5
     - 261.5
   * - hclk earliest to latest register
     - 394.4 to 400.3
     - 305.0 to 310.1
     - 259.2 to 263.9
   * - hclk port registers, furthest from the mean
     - 3.0
     - 2.1
     - 2.3
   * - clk_core to clk_mem paths, setup / hold slack
     - 305.0 / 50.7
     - 498.0 / 26.7
     - 601.1 / 9.7
   * - clk_mem to clk_core paths, setup / hold slack
     - 144.8 / 104.3
     - 387.6 / 65.8
     - 514.9 / 39.9

The insertion rows come from the clock report that ``make checks`` runs, one session per corner on the extracted parasitics, with the latency of each register taken midway between its early and late arrival. They include the delay of the clock port's driver in the block's constraints (a BUFx4), which the Liberty views leave out. Without it the means are about 5 ps lower at SS and 1 ps lower at FF, so a cluster register clocked at the mean of the table, behind a port with a sharp edge, sees its edge that much after the block's registers (see Port budgets below for the effect on the margins). The crossing rows come from flat timing of the hand-off netlist, SPEF and functional SDC, one corner per session. A clk_mem edge that reaches its port later than the clk_core edge takes that offset from the clk_core to clk_mem hold slack, and an earlier one takes it from the clk_mem to clk_core hold slack.

Port budgets
~~~~~~~~~~~~

The block's constraints give every timed port a budget on its clock. Clock uncertainty is 30 ps for setup and 10 ps for hold on every clock.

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

Each budget counts from the rising edge of the port's clock as it reaches the block's registers, at the mean insertion of that clock in the table above, not from the clock port. In the hand-off SDC of either mode, each input and output delay names as its ``-reference_pin`` the clock pin of a register whose arrival lies within 1.5 ps of that mean at every corner. In the Liberty views the arcs count from the clock port and the clock-tree arcs carry the insertion.

The budgets therefore hold at the chip when the cluster's registers at each port see their edge at the block's mean insertion. If a cluster register is clocked later than that mean, the difference is added to the setup margin of the block's outputs and taken from their hold margin, and for the block's inputs the other way round. The block's own port registers lie within the spreads given in the table.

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

``core_rst_n`` and ``mem_rst_n`` are asynchronous at the port, but the Liberty views show a setup arc from each to its synchronizer's first stage. The chip should constrain them as the block does, with a maximum delay of one period of their own clock and no hold check.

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

.. list-table:: Scan chains, routed database of commit 792d903
   :header-rows: 1

   * - Chains
     - Domain
     - Length (flops each)
   * - 0 to 3, 5 to 8
     - clk_core
     - 583
   * - 4, 9
     - clk_core
     - 584
   * - 10
     - clk_mem
     - 584
   * - 11 to 14
     - clk_mem
     - 585
   * - 15
     - hclk
     - 228

The lengths are those of the scan stitching report, in the order that the clock tree stage left them. The longest chain sets the shift time of one pattern at 100 MHz.

In shift, ``test_mode`` is 1, so ``scan_clk`` reaches all three trees through the clock muxes, and ``scan_en`` is 1, so every flop takes its scan input and every clock gate is open. The tester must hold ``clk_core``, ``clk_mem`` and ``hclk`` low meanwhile. The scan ports are timed on scan_clk with the budgets of the shift row above, each input behind the BUFx2 driver that the block's constraints assume. The hold of the scan inputs at the chip rests on that driver: with a sharp edge at the pin, ``scan_in[5]`` into the head of chain 5 has -0.5 ps of hold at FF, against +12.3 ps behind the BUFx2 (Hand-off views read for integration, section Liberty). The chip must drive each scan input through at least the delay of a BUFx2. In functional mode the chip holds ``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` low. Each ``scan_out`` leaves through an AND gate with ``test_mode``, so it is low in functional mode.

``test_mode`` and ``scan_en`` are held constant by case analysis in both modes, so the block times no path from either of them. Note that the clock mux is a plain mux and that ``scan_en`` reaches every flop and clock gate through a buffer tree. Both may therefore change only while all four clocks are stopped low. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a timed mode of the block.

Power
-----

The supply pins are straps on the two top layers, 1.6 um wide, at the 40 um pitch of the chip grid. Each M9 strap runs the height of the core (y from 2.151 to 119.889 um) and each M8 strap its width (x from 2.16 to 241.92 um). Positions are strap centres in block coordinates:

.. list-table:: Supply pins, LEF view of the routed database of commit 792d903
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

The block expects the chip's M9 and M8 straps to continue its own at these positions, so that every block strap is held along its whole length, and the chip's bumps to feed the M9 straps from above. Below M8 the block's grid is its own: M7 straps at 10 um, M6 and M5 straps, M5 straps across each macro to reach its M4 pins, and the M1 and M2 follow-pins.

The static drop limit of 3% per rail covers the chip's grid from the bumps to the block's pins and the block's own grid below them, since the two drops add. We share it as 2.0% (14 mV) for the block and 1.0% (7 mV) for the chip's grid from the bumps to the block's pins, each per rail, at the typical corner (0.7 V), where the drop is analysed. The block's own drop was found with its supply held at the M9 pins.

.. list-table:: Power and static drop, routed database of commit 792d903 (sign-off power and IR checks, ``signoff run --only power,ir``)
   :header-rows: 1

   * - Figure
     - Value
   * - Block power on the workload, TT
     - 43.4 mW
   * - Block's own drop on VDD
     - 1.84% (12.9 mV)
   * - Block's own drop on VSS
     - 1.46% (10.2 mV)

The drop includes 3 mW for each 256x128 macro and 2 mW for each 256x64 macro, as the specification asks, and rests on the macros' typical-only views, so it is an estimate. The worst drop on both rails lies at the descriptor macro (``u_bsc.u_desc.u_ram``). The block's own sign-off still judges its drop against the whole 3%, so its 2.0% share is held by reading the drop figure against it whenever the views are refreshed.

Hand-off views
--------------

``make handoff`` writes the views of the routed database into ``build/nowra_dss/handoff``.

.. list-table:: Hand-off views, routed database of commit 792d903
   :header-rows: 1

   * - File
     - Contents
     - Mode and corner
   * - ``nowra_dss.lef``
     - abstract with pins, supply pins on M8 and M9, obstructions on M1 to M7
     - both modes
   * - ``nowra_dss_func_slow.lib``, ``_typical``, ``_fast``
     - timing model of functional mode
     - ``func`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - ``nowra_dss_shift_slow.lib``, ``_typical``, ``_fast``
     - timing model of scan shift, ``scan_clk`` the only clock
     - ``shift`` at SS, TT, FF
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints, for timing the netlist alone
     - one per mode, every corner
   * - ``nowra_dss.v``
     - routed netlist, flat, with the scan chains stitched
     - both modes
   * - ``nowra_dss.spef``
     - extracted parasitics of the routed netlist
     - every corner
   * - ``nowra_dss.gds``
     - layout, with the fakeram cells left empty
     - both modes
   * - ``hold_report.txt``
     - hold cells classed by the path they fix, with the clock figures
     - both modes, FF

Each Liberty view is written in a session of its own with one corner loaded, from the mode's constraints without their port drivers, so the chip's own drivers and loads apply. The setup and hold arcs and the minimum periods hold the block's 5% OCV and the 10% derate of the macros, so the chip must not derate them again. The clock-to-output arcs and the clock-tree arcs of this release do not hold the OCV (Hand-off views read for integration, section Faults found on the database of commit 792d903). Until the views are written again, the chip must derate the block's delay arcs by 5% early and late itself. A view's cell area is the die area. The views carry no power figures.

All seven memories are fakeram macros with a typical view only, which serves every corner with a 10% derate. Every figure that rests on them is an estimate. These are the minimum periods of the Liberty views, which include the paths through the macros, the block's power and its drop. The port arcs, the insertion and the crossing figures do not pass through a macro. The kit has no layout for the fakerams, so their cells in the GDS are empty, and the chip's GDS merge must accept them as the block's does.

The SDCs name the block's ports, its clocks, the fakeram library cells of the derates and, as reference pins, one clock pin per clock in the netlist. They serve for timing the block's netlist alone. With the Liberty views the chip writes its own constraints. The shift views time every register, those behind clock gates included, because ``scan_en`` held at 1 opens every gate. Note that some timers pass no rising clock edge through a gate whose enable is held by case analysis. Such a timer, given the netlist and the hand-off shift SDC, leaves 10 of the 16 chain heads untimed.

In the shift views only the 16 ``scan_in`` pins and the eight functional inputs with real paths in shift carry setup and hold arcs, the latter all into clock-gate enables: ``ahb_hready``, ``ahb_hsel``, ``ahb_htrans[1]``, ``axi_arready``, ``axi_awready``, ``axi_rvalid``, ``axi_wready`` and ``vec_ready``. The paths into the flops' data inputs, which the shift constraints set false, are left out of the views by disabling the flops' data-input checks when the views are written.

ECO 1: monitor mask (release 1.2)
---------------------------------

Release 1.2 adds the register ``MON_MASK`` at 0x00A0 in the core domain (RW, reset 0), by ECO 1 on the routed database of release 1.1 (Nowra-DSS interface, section Droop monitors). Setting bit ``m`` leaves monitor ``m`` out of the minimum, so a monitor that is stuck or noisy in the field no longer steers the phase or trips the gate. A write applies to every code presented after its OKAY. A core reset clears the mask, so software writes it again after each core reset, as it does the offsets. With the mask at 0 the block behaves as release 1.1, and release 1.1 answers an access to 0x00A0 with ERROR.

The ports, pins and outline are those of release 1.1, and the LEF view of the ECO's database is the same file, byte for byte, as release 1.1's. The cluster's floorplan and routing need no change. The Liberty views, netlist, SPEF, GDS and SDCs of the ECO's database replace those of release 1.1: ``make eco-handoff`` writes them and the ECO's hold report into ``build/nowra_dss_eco1/handoff``, in the same way and with the same fault as the release's (the clock-to-output and clock-tree arcs carry no OCV derate, so the chip derates them itself). The Liberty views of both releases have the same 1,895 pins in every mode and corner.

.. list-table:: clk_core figures, hold cells and chain lengths, routed databases of release 1.1 (commit 792d903) and of release 1.2 (commit db2b61a, ECO 1) (ps unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - clk_core insertion at SS, TT, FF
     - 390.3, 304.6, 260.9
     - 390.4, 304.7, 261.0
   * - clk_core skew at SS, TT, FF
     - 26.2, 22.1, 20.3
     - 26.2, 22.1, 20.3 (unchanged)
   * - clk_core port registers from the mean at SS, TT, FF
     - 7.0, 6.4, 6.9
     - 7.1, 6.4, 6.8
   * - Hold cells
     - 1,976
     - 1,987
   * - Scan chains 0 to 9 (clk_core)
     - 583 flops each, 584 for chains 4 and 9
     - 586 flops for chain 0, 587 for chains 1 to 9

The 37 new flops (the mask, and the mask bits of the compare keys at edges 2 to 4) are all on clk_core and joined the shortest clk_core chains, so the clk_core chains grew by three or four flops and the longest chain, which sets the shift time of a pattern, has 587 flops. The clk_mem and hclk chains and clock figures are unchanged, and so are the port budgets of the constraints.
