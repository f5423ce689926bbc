Hand-off views read for integration
===================================

Release 1.3 is handed off from the routed database of commit c659048 (run2 of the speed-grade record), at ``PHASE_BINS`` 102 on a die of 245.16 x 122.58 um, and is signed off at 1.0 GHz (``nowra_dss``) and 1.1 GHz (``nowra_dss_1100``). Its database, its reports and its hand-off folder were kept apart from the working build, and we read them there without rebuilding anything. The views were read once more as the engineer who places the block in the cluster would read them, and the figures of the integration notes were taken again from this database, at both grades where the grade matters. Release 1.1's reading is kept below as history.

The main change from release 1.1 is the OCV derate on the Liberty delay arcs, which release 1.1 listed as a fault. The views of release 1.3 carry it, and the integration notes now tell the chip not to derate the block again.

Release 1.3 (commit c659048)
----------------------------

What was run
~~~~~~~~~~~~

No make target was run for this reading. The database files, the clock reports of ``make checks`` (``clocks_slow.txt``, ``clocks_typical.txt``, ``clocks_fast.txt``), ``cell_mix.json``, the hold report, the scan stitching report and the hand-off folder were read as the release build left them. The netlist, SPEF and GDS of the hand-off folder are byte copies of the database's own files (same checksums). We then ran, with scripts kept outside the repository:

- 14 flat sessions in the router's timer on the hand-off netlist and SPEF, one corner and one SDC per session, one thread each: ``func_1000.sdc`` and ``func_1100.sdc`` as written at SS, TT and FF, ``func_1100.sdc`` with its port drivers removed and a 20 ps edge at every input at SS, TT and FF (timed with the derates and again without), and ``shift_1100.sdc`` as written at SS, TT and FF and without its drivers at SS and FF
- one session that wrote the functional view at SS again, into a scratch folder, from the same database with the periods of the 1.0 GHz grade
- a read-back of the LEF with the technology LEF in a fresh session, and a read of the GDS with KLayout's Python module
- a Liberty reader that interpolates each arc at 20 ps of clock and data slew and 4 fF of load, and computes the margins against the budgets (the same method as for release 1.1; on the views of release 1.2 it gives release 1.1's margins to within 0.1 ps for ``vec_ready`` and the AXI ports, which ECO 1 did not touch)
- a LEF reader that counts pins by edge and layer and lists the supply shapes

The IR and power figures are those of the two whole sign-offs of the same database.

LEF
~~~

The macro is 245.16 x 122.58 um, the size of the die, with 1,893 signal pins and the two supply pins. Every signal pin lies on the edge and layers that the plan gives:

.. list-table:: Pins of the LEF view, routed database of commit c659048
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
     - 677
     -
     - 479
   * - east
     - 610 (AXI, ``clk_mem``, ``mem_rst_n``)
     - 357
     -
     - 253
     -
   * - south
     - 92 (AHB with ``ahb_hresetn``, ``hclk``)
     -
     - 55
     -
     - 37
   * - west
     - 35 (scan ports and ``test_mode``)
     - 21
     -
     - 14
     -

The pins per edge are those of release 1.1, and their split between the two layers of each edge moved by up to 17. The monitor pins take the west end of the north edge (x from 34.3 to 41.8 um), and the operand pins follow to the east up to x = 220.3 um. ``clk_core`` and ``core_rst_n`` are at x = 127.50 um, and ``vec_valid`` and ``vec_ready`` at x = 117.6 um, each within 5 um of the middle of the edge. ``clk_mem`` is on the east edge at y = 45.33 um and ``hclk`` on the south edge at x = 131.44 um. ``ahb_htrans[0]``, which is never read, stands apart at x = 61.33 um, as before.

VDD and VSS each have six upright M9 straps and three M8 straps across the block, 1.6 um wide at a 40 um pitch. The centres are those of release 1.1 (x = 26.16 + 40 k for VDD and 22.16 + 40 k for VSS on M9, y = 26.16, 66.16 and 106.16 for VDD and 22.16, 62.16 and 102.16 for VSS on M8). The larger die only lengthened them: the M9 straps run from y = 2.151 to 120.429 um and the M8 straps from x = 2.16 to 243.0 um. The obstruction covers the whole block on M1 to M7 and the four threshold-voltage layers, and M8 and M9 hold only the supply pins. Read back with the technology LEF in a fresh session, the file gave one block of 245.16 x 122.58 um with 1,895 pins, the same obstruction layers, and nine supply shapes per net.

Liberty
~~~~~~~

Each of the six views has 1,893 signal pins and two supply pins, and a cell area of 30,051.713 um2, the die. Every view was written in a session of its own, and its log shows the delay tables scaled by exactly 1.0500 (late) and 0.9500 (early), 2,788 of each in the functional views and 2,816 in the shift views. The derate check passed every view against its unscaled model, and its bad case was refused in the release build (``view_derate_bad.log``).

The views are written with the periods of the 1.1 GHz grade. We wrote the functional view at SS again with the periods of the 1.0 GHz grade, and it was the same file byte for byte, so the views serve both grades.

The clock-to-output of ``vec_valid`` at SS, read from the view at 20 ps and 4 fF and timed flat with the port drivers removed and a 20 ps edge at ``clk_core``:

.. list-table:: Clock-to-output of ``vec_valid``, ``func`` (ps)
   :header-rows: 1

   * - Source
     - SS late / early
     - TT late / early
     - FF late / early
   * - View
     - 613.4 / 513.0
     - 461.8 / 391.0
     - 382.1 / 323.4
   * - Flat, 5% derates
     - 614.0 / 514.0
     - 462.3 / 391.6
     - 382.2 / 324.0
   * - Flat, derates removed
     - 584.8 / 541.1
     - 440.3 / 412.3
     - 364.0 / 341.0
   * - Timing model before scaling
     - 584.1 / 540.0
     -
     -

The view follows the derated flat timing to within 1.0 ps at every corner. In release 1.1 the view read 589.2 / 549.0 ps at SS and followed the underated timing instead (see the history below). The first rows of the late rise table in the slow and fast views:

::

        cell_rise(template_57) {
 values("597.20,605.81,661.53,724.30,850.10",\

        cell_rise(template_47) {
 values("371.71,379.77,431.26,489.76",\

The minimum period of ``clk_core`` at SS is 853.0 ps. Flat sessions at SS give the worst clk_core setup slack as +56.0 ps at 1.1 GHz and +147.0 ps at 1.0 GHz, from ``u_swl.u_hist_odd.u_ram/rd_out[3]`` to ``u_swl.u_hist_odd.u_ram/wd_in[63]``, so the two agree (909 - 853.0 = 56.0). This path runs through a fakeram's typical-only view and its figure is an estimate. The minimum periods of ``clk_mem`` and ``hclk`` at SS are 1,222.5 and 761.4 ps.

We read every port arc against its budget, counted from the mean insertion of the clock report. The margin of an input is the period less the setup uncertainty, the budget, the insertion and the setup arc, and so on for the other checks. Each cell gives the setup or late margin at 1.0 GHz, the same at 1.1 GHz, and the hold or early margin, which is the same at both:

.. list-table:: Margin of the worst pin against its budget (ps), clock and data slew 20 ps, load 4 fF, routed database of commit c659048
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - ``mon_code``
     - setup 1.0 / 1.1 GHz, hold
     - 188.2 / 97.2 / 43.2
     - 263.1 / 172.2 / 38.4
     - 305.3 / 214.3 / 31.4
   * - ``vec_ready``
     - setup 1.0 / 1.1 GHz, hold
     - 200.1 / 109.1 / 98.0
     - 289.5 / 198.5 / 61.0
     - 334.4 / 243.4 / 37.8
   * - ``vec_valid``, operands
     - late 1.0 / 1.1 GHz, early
     - 245.4 / 154.4 / 41.3
     - 332.3 / 241.3 / 25.0
     - 378.8 / 287.8 / 13.4
   * - AXI inputs
     - setup 1.0 / 1.1 GHz, hold
     - 710.8 / 528.8 / 86.7
     - 815.6 / 633.6 / 57.2
     - 869.0 / 687.0 / 35.7
   * - AXI outputs
     - late 1.0 / 1.1 GHz, early
     - 892.5 / 710.5 / 89.5
     - 975.0 / 793.0 / 60.8
     - 1,022.0 / 840.0 / 41.3
   * - AHB inputs
     - setup 1.0 / 1.1 GHz, hold
     - 2,707.3 / 2,269.3 / 79.6
     - 2,785.4 / 2,347.4 / 52.7
     - 2,828.5 / 2,390.5 / 32.4
   * - AHB outputs
     - late 1.0 / 1.1 GHz, early
     - 2,570.5 / 2,132.5 / 207.0
     - 2,689.7 / 2,251.7 / 142.6
     - 2,756.8 / 2,318.8 / 105.1

All margins are positive at both grades. The output rows now include the derate, so they compare with release 1.1's derated rows, not with its rows as written:

.. list-table:: Worst output margins with the 5% derates, release 1.1 at 1.0 GHz against release 1.3 (ps)
   :header-rows: 1

   * - Ports
     - Check
     - Release 1.1, SS / FF
     - Release 1.3 at 1.0 GHz, SS / FF
     - Release 1.3 at 1.1 GHz, SS / FF
   * - ``vec_valid``, operands
     - late / early
     - 261.3 / 14.5
     - 245.4 / 13.4
     - 154.4 / 13.4
   * - AXI outputs
     - late / early
     - 891.8 / 36.8
     - 892.5 / 41.3
     - 710.5 / 41.3
   * - AHB outputs
     - late / early
     - 2,550.7 / 115.9
     - 2,570.5 / 105.1
     - 2,132.5 / 105.1

The early output of the vector port at FF stays the smallest margin, 13.4 ps. The mean insertion of the clock report includes the BUFx4 driver of the clock port. Timed without it, the means are lower by 4.6 ps (clk_core and hclk) and 5.1 ps (clk_mem) at SS, 1.8 to 2.1 ps at TT and 0.9 to 1.1 ps at FF, which a cluster balanced to those means at a port with a sharp edge takes from the hold margins of the outputs and the setup margins of the inputs.

As a cross-check, with the port drivers removed and a 20 ps edge at every input, the flat hold slack of ``ahb_hsel``, ``axi_rvalid``, ``vec_ready`` and ``mon_code[0]`` equals the view's arc counted from the reference pin's early arrival to within 0.05 ps at SS and at FF, and that of all 16 ``scan_in`` pins to within 0.15 ps. With the SDC as written, the flat hold of ``ahb_hsel`` and ``axi_rvalid`` at FF is 22.5 and 22.1 ps, where the view gives 45.5 and 47.3 ps against the mean. The flat session launches at the reference register's early arrival, 19.7 ps (hclk) and 21.2 ps (clk_mem) below the mean at FF, and the port drivers of the constraints account for the rest.

``ahb_htrans[0]`` and the address bits ``axi_awaddr[4:0]`` and ``axi_araddr[4:0]`` have no arc, and neither have the scan ports in the functional views, 46 pins in all. ``core_rst_n`` and ``mem_rst_n`` have their setup arcs in the functional views and none in the shift views.

In the shift views the 16 ``scan_in`` pins and the same eight functional inputs as in release 1.1 (``ahb_hready``, ``ahb_hsel``, ``ahb_htrans[1]``, ``axi_arready``, ``axi_awready``, ``axi_rvalid``, ``axi_wready`` and ``vec_ready``) have hold arcs, and every ``scan_out`` pin has a clock-to-output arc. The worst ``scan_in`` hold arc is now that of ``scan_in[1]`` and reads 259.2, 196.9 and 168.2 ps at SS, TT and FF. Against the mean rising arrival in shift (329.5, 247.5 and 205.9 ps over the 9,054 flops, from our own sessions) that leaves 60.3, 40.6 and 27.7 ps after the hold uncertainty. With a sharp edge at the scan clock port that mean is 38.5 ps lower at SS and 12.7 ps lower at FF, and the margins against it are 21.8 and 15.0 ps. The flat shift sessions give these hold slacks into the chain heads:

.. list-table:: Flat hold of the worst scan inputs in shift (ps), routed database of commit c659048
   :header-rows: 1

   * - Input, chain head
     - SS, SDC as written
     - FF, SDC as written
     - SS, no drivers, 20 ps edges
     - FF, no drivers, 20 ps edges
   * - ``scan_in[1]``, ``u_phd.u_bins.bin[95].count[13]``
     - +30.4
     - +12.7
     - -5.0
     - -1.1
   * - ``scan_in[9]``, ``u_oex.u_lane3.g_hold[1].bits[4]``
     - +20.4
     - +16.8
     - +4.0
     - +10.5
   * - ``scan_in[5]``, ``u_phd.step[3]``
     - +30.2
     - +15.3
     - +16.3
     - +10.5

Without drivers ``scan_in[1]`` misses hold by 5.0 ps at SS and 1.1 ps at FF, where release 1.1's worst, ``scan_in[5]``, had +9.1 and -0.5 ps. The cause is the same. Without the BUFx2 of the constraints in front of it, the path into the chain head is shorter, and for this input the two sessions differ by 35.4 ps at SS and 13.8 ps at FF. Sign-off times the block with the drivers, so this does not fail there, and the integration notes keep the rule that the chip must drive each scan input through at least the delay of a BUFx2.

The minimum period of ``scan_clk`` in the shift views is 853.0, 695.2 and 606.3 ps, the same as that of ``clk_core`` in the functional views at each corner. We did not trace its path.

SDC
~~~

Each of ``func_1000.sdc``, ``func_1100.sdc`` and ``shift_1100.sdc`` was read alone in a fresh session with the netlist and the cell Liberty of each corner, with no project file sourced, and loaded with no error or warning. ``shift_1000.sdc`` is the same file as ``shift_1100.sdc`` byte for byte, and the two functional files differ only in the three periods and in the six bounds of the hclk crossings and the resets. Both grades name the same reference pins:

.. list-table:: Reference pins of the hand-off SDCs, arrival (midway between early and late) against the mean (ps), routed database of commit c659048
   :header-rows: 1

   * - Clock
     - Reference pin
     - SS
     - TT
     - FF
   * - clk_core
     - ``u_phd.u_bins.bin[31].count[11]$_SDFF_PP0_/CLK``
     - 390.2 / 390.2
     - 303.8 / 304.2
     - 259.7 / 260.5
   * - clk_mem
     - ``u_mtg.u_write_data.seed_copy[46]$_DFF_P_/CLK``
     - 378.4 / 378.4
     - 295.0 / 295.4
     - 252.5 / 253.1
   * - hclk
     - ``u_ctl_ahb.u_core_bridge.req_wdata[22]$_DFF_P_/CLK``
     - 391.6 / 391.6
     - 303.0 / 303.5
     - 257.7 / 258.3
   * - scan_clk
     - ``u_swl.u_hist_odd.u_ram/clk``
     - 327.4 / 329.5
     - 246.6 / 247.5
     - 205.8 / 205.9

The functional pins lie within 0.8 ps of the mean at every corner. The shift files name a macro clock pin again (release 1.0 had named a pattern macro, release 1.1 a register), 2.1 ps below the mean at SS. The means of the functional clocks in our sessions equal those of the clock report to within 0.05 ps, so the sessions and the report read the same trees.

The flat sessions of both grades gave the crossing rows of the integration notes (Nowra-DSS integration notes, section Clocks). The setup slack of each crossing is exactly 91.0 ps smaller at 1.1 GHz, and the hold slack is the same:

.. list-table:: Crossings between clk_core and clk_mem, flat timing of the hand-off netlist and SPEF (ps)
   :header-rows: 1

   * - Paths
     - Check
     - SS
     - TT
     - FF
   * - clk_core to clk_mem
     - setup 1.0 / 1.1 GHz
     - 315.7 / 224.7
     - 496.4 / 405.4
     - 590.7 / 499.7
   * - clk_core to clk_mem
     - hold
     - 58.3
     - 30.5
     - 11.7
   * - clk_mem to clk_core
     - setup 1.0 / 1.1 GHz
     - 177.2 / 86.2
     - 411.4 / 320.4
     - 541.2 / 450.2
   * - clk_mem to clk_core
     - hold
     - 82.7
     - 48.5
     - 26.5

The worst clk_core to clk_mem setup path starts at the core reset synchronizer (``u_core_reset_sync.second_stage``) and ends at ``u_mtg.u_write_issue.outstanding[3]``, and the worst hold path runs from ``u_oex.g_seed[0].bits[45]`` to ``u_mtg.u_write_data.seed_copy[45]``. From clk_mem to clk_core the worst setup path ends at ``u_bsc.w_requests[7]`` and the worst hold path at ``u_bsc.r_requests[0]``. Release 1.1 had 9.7 ps of hold from clk_core to clk_mem at FF, so the allowance for a late clk_mem port grew to 11.7 ps.

GDS, netlist and SPEF
~~~~~~~~~~~~~~~~~~~~~

These are byte copies of the routed database's own files. The GDS has one top cell, ``nowra_dss``, with the die's outline (0, 0 to 245.16, 122.58 um) and 448,195 cell instances, as many as the DEF has components, beside 523,416 via instances. Its four ``fakeram_256x128`` and three ``fakeram_256x64`` instances point to empty cells. The netlist and SPEF loaded without error in every session above.

The database has 2,047 hold cells (2.47% of the standard-cell area, from ``cell_mix.json`` and the hold report), against 1,976 in release 1.1, and 9,054 scan flops in the chains given in the integration notes, the same count as the clock report's registers (5,902, 2,924 and 228).

Power and drop
~~~~~~~~~~~~~~

We ran no power or drop analysis of our own. Both whole sign-offs of this database passed (``SIGNOFF PASS nowra_dss`` and ``SIGNOFF PASS nowra_dss_1100``), and we read their power and IR checks:

.. list-table:: Power and static drop from the sign-off of each grade, routed database of commit c659048
   :header-rows: 1

   * - Figure
     - ``nowra_dss`` (1.0 GHz)
     - ``nowra_dss_1100`` (1.1 GHz)
   * - Power on the workload, TT
     - 43.42 mW
     - 47.63 mW
   * - of which the macros
     - 37.77 mW
     - 41.43 mW
   * - Worst drop on VDD
     - 1.84% (12.85 mV)
     - 2.01% (14.09 mV)
   * - Worst drop on VSS
     - 1.46% (10.2 mV)
     - 1.61% (11.2 mV)

The worst node of each rail is at the descriptor macro (``u_bsc.u_desc.u_ram``) at both grades, with the supply held at the six M9 pin shapes of each net. Both figures rest on the macros' typical-only views and are estimates. The VDD drop at 1.1 GHz passes the sign-off's 3% but is 0.09 mV over the block's 2.0% share of the integration notes. We did not change the grid for it, and the integration notes leave the chip 0.99% on VDD at the faster grade. At 1.0 GHz they match release 1.1's figures (43.4 mW, 1.84% and 1.46%) at the precision given there.

The same reports give setup at SS of +59.9 ps at 1.1 GHz and +150.9 ps at 1.0 GHz, and hold at FF of +7.9 ps in both modes. Our flat sessions on the flow's SPEF give +56.0 and +147.0 ps of setup and +8.6 ps of functional hold, so the two extractions differ by about 4 ps on setup and 0.7 ps on hold.

Faults and doubts
~~~~~~~~~~~~~~~~~

No fault was found in the views themselves. Three things in the kept folders looked wrong:

- The hand-off folder holds ``func.sdc`` and ``shift.sdc`` beside the four files of the grades. ``make handoff`` no longer writes them. They are the files of release 1.1's build (dated before the merge, with the periods of 1.0 GHz and release 1.1's reference pins, ``u_phd.u_bins.bin[52].count[9]`` and the others of the history below). The three pins also exist in this netlist, so a timer would load the files without complaint, but they were chosen on release 1.1's trees and we did not time them on this one. The integration notes warn against them. The folder should be cleaned before the views are handed over.
- The release build's ``handoff.txt`` (the summary that ``make checks`` writes) gives 1,976 hold cells and release 1.1's insertion figures, while the working build's copy of the same database gives 2,047 cells and the figures of the clock report. The kept copy was taken from another build, and none of our figures come from it.
- The shift SDCs name a macro clock pin as the reference of every shift budget. Its arrival lies within 2.1 ps of the mean, so the budgets hold, but the release 1.1 record took the change to a register pin as a fix. The choice is the constraint helper's, and we did not change it.

Not read or not checked
~~~~~~~~~~~~~~~~~~~~~~~

- ``make checks``, ``make hold-report`` and ``make handoff`` were not run again. Their outputs were read as the release build left them.
- The GDS was read only for its cells, instances and outline. DRC and LVS are the sign-off's.
- The flat figures rest on the hand-off SPEF, the flow's own extraction. Only the worst setup and hold figures were compared with the sign-off's, not the crossing and port paths one by one.
- The shift views were not timed against the functional ports' 4 ns budgets, and no OpenSTA session was run for the clock edges at the chain heads, so the count of chain heads that such a timer leaves untimed is release 1.1's.
- The view script's guards were not made to fail again, apart from the derate check's bad case in the release build.
- No chip-level session placed the LEF or timed the Liberty views as a cell of a top.
- Only the functional view at SS was written again at the other grade.

Release 1.1 (commit 792d903)
----------------------------

This is the reading of release 1.1 as it was written then. Its first fault, the delay arcs without the OCV derate, is fixed in the views of release 1.3, and the rule that the chip derates them itself no longer holds.

Release 1.1 is handed off from the routed database of commit 792d903, at ``PHASE_BINS`` 102 on a die of 244.08 x 122.04 um. Its working tree and its routed build were copied to a separate folder. The stage signatures of the copy, computed again from the tree, equal those of the build, so the database is the one of this commit. ``make checks``, ``make hold-report`` and ``make handoff`` were run there with four threads and with the five database files (``final.odb``, DEF, SPEF, netlist and GDS) marked old on the make command line. ``make -n`` was read first each time, and no layout or synthesis stage ran. All three targets passed. ``make checks`` reported the insertion of clk_core and clk_mem at SS and FF outside the window of 280 to 350 ps, which is judged at TT only, as before (390.3 and 260.9 ps for clk_core). Each view was then read once, as the engineer who places the block in the cluster would read it.

The copied build also held hold-cell lists, clock reports and a hold report of another build, written before this database and naming another database folder (1,915 hold cells against 1,976 here). With the database marked old, make would only have summarized those lists again, and the hand-off would have carried the hold report of another database. They were moved aside before the run, so the clock reports, the hold-cell lists and the hold report in the hand-off folder are all of this database.

The LEF, the SDCs, the GDS, the netlist and the SPEF were found correct. Two faults were found in the Liberty views, both in the view writer's output and not in the layout. They are described under "Faults found on the database of commit 792d903". The second is fixed in the view script and the shift views were written again; the first is not fixed. The integration notes are corrected where they said that the arcs hold the block's OCV, that the shift file counts from a pattern macro, and that some timers leave 13 chain heads untimed. They now also say how the chip must treat the first fault, and that their insertion figures include the driver of the clock port in the block's constraints. The four faults found when the views of the 64-bin database were first read, and their fixes, are at the end.

What was run
~~~~~~~~~~~~

Apart from the three make targets and the sign-off run of the power and drop checks, the views were read with small scripts kept outside the repository, since none of them is needed again at every release:

- a LEF reader that counts pins by edge and layer and lists pin ranges and supply shapes, and a read-back of the LEF with the technology LEF in a fresh layout session
- a Liberty reader that interpolates each arc at 20 ps of clock and data slew and 4 fF of load, and computes the margins below
- flat timing sessions of the hand-off netlist, SPEF and SDC in the router's timer, one corner and one mode per session, with the SDC as written and again with its port drivers removed and a 20 ps edge at every input
- one flat shift session in OpenSTA without parasitics, for the clock edges at the chain heads

LEF
~~~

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
~~~~~~~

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
~~~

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
~~~~~~~~~~~~~~~~~~~~~

These are byte copies of the routed database's own files. The GDS has one top cell, ``nowra_dss``, with the die's outline (0, 0 to 244.08, 122.04 um) and 445,067 cell instances, as many as the DEF has components. Its four ``fakeram_256x128`` and three ``fakeram_256x64`` instances point to empty cells, since the kit has no layout for them. The netlist and SPEF loaded without error in the timing sessions above.

Power and drop
~~~~~~~~~~~~~~

``signoff run --only power,ir`` on the same database passed both checks. The block draws 43.37 mW on the workload at TT, of which 37.77 mW is the macros' share. The static drop is 1.84% (12.9 mV) on VDD and 1.46% (10.2 mV) on VSS, both at the descriptor macro, with the supply held at the six M9 pin shapes of each net. Both rest on the macros' typical-only views and are estimates.

Faults found on the database of commit 792d903
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~

- The GDS was read only for its cells, instances and outline. DRC and LVS are the sign-off's.
- The flat figures rest on the hand-off SPEF, the flow's own extraction. The sign-off extracts its own parasitics, and its figures for the same paths were not compared here.
- The SDCs were loaded alone with the slow libraries only.
- The functional ports' arcs in the shift views were read for presence and for the fault above, not against their 4 ns budgets.
- The view script's guards have not changed and were not made to fail again.
- No chip-level session placed the LEF or timed the Liberty views as a cell of a top.
- The views carry no power figures.
- The whole sign-off was not run on this copy. Only its power and drop checks ran.
- The OpenSTA shift session read no parasitics. It was used only for which clock edges reach the chain heads.

64-bin database
---------------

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
