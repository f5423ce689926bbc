Nowra-DSS plan
==============

Nowra-DSS is a di/dt stress sequencer for one core cluster of a server processor, built flat as the level ``nowra_dss`` in ASAP7 at 1.0 GHz. It reads sixteen droop monitors, opens an issue gate that sends bursts of high-toggle operand pairs to the cluster's vector port, starts AXI4 write and read bursts with each burst, and logs the droop that follows so that software can steer the bursts onto the supply resonance. The ports, registers and behaviour seen from outside are specified in the interface note (``doc/interface.rst``). This note is the implementation plan: units, pipeline, memories, clocks, floorplan, power grid and scan, with the sizes and margins derived from the statement of work.

The time base follows the on-die noise measurement of "The Implementation of a 2-Core, Multi-Threaded Itanium Family Processor" (section III, the sampler timing): a counter and a set of comparators, clocked on rising edges only.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Contents
   * - Monitor front end
     - ``u_mfe``
     - clk_core
     - port registers for 16 x 8-bit codes with the bin tag, offset subtraction, minimum tree
   * - Phase detector
     - ``u_phd``
     - clk_core
     - bin counter, vote, 24-bit step and phase accumulator, per-bin droop accumulators, deepest-bin tree, trip compare
   * - Burst scheduler
     - ``u_bsc``
     - clk_core
     - descriptor table ``u_desc``, pattern address sequence, issue gate and ``vec_valid``, trip latch, AXI request counters
   * - Operand expander
     - ``u_oex``
     - clk_core
     - four lanes, each with its pattern table ``u_pat0`` to ``u_pat3``, a hold register and 256 operand registers
   * - Memory traffic generator
     - ``u_mtg``
     - clk_mem
     - AXI4 master, write data from the seed and address, four read signatures
   * - Sweep logger
     - ``u_swl``
     - clk_core
     - ladder compare, bin 0 row in registers, read-modify-write over ``u_hist_even`` and ``u_hist_odd``
   * - Control
     - ``u_ctl_ahb``, ``u_ctl_core``, ``u_ctl_mem``
     - hclk, clk_core, clk_mem
     - AHB-Lite slave, request and acknowledge bridges into the core and memory domains, register files

The droop loop
~~~~~~~~~~~~~~

The loop from a monitor code to the issue gate is 8 clk_core edges, as the statement of work demands, for the steering path. The trip path ends one edge earlier.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work
   * - 1
     - mfe
     - port register of ``mon_code`` and the bin tag
   * - 2
     - mfe
     - offset subtracted per monitor, saturating
   * - 3
     - mfe
     - minimum of 16 down to 4
   * - 4
     - mfe
     - minimum of 4, with the monitor index
   * - 5
     - phd, swl
     - vote, bin accumulate, trip compare, histogram bucket
   * - 6
     - phd, bsc
     - step word updated (one 24-bit add and clamp), trip latched
   * - 7
     - phd, bsc
     - phase accumulator (one 24-bit add, never pipelined) and carry; trip removes ``vec_valid``
   * - 8
     - bsc
     - issue gate: ``vec_valid`` rises with the first pair of a burst

The bin tag is attached to each code at its port register and travels down the pipeline, so the phase detector and the logger bin every sample alike. The vote window is symmetric about the target bin and excludes it, so a constant droop floor adds nothing to the step.

Histogram read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bin 0's row is kept in registers. Bins 1 and up go to the even or odd bank by parity, so while the count runs each bank sees a sample every other cycle at most. A bank reads at one edge, and the read data passes the increment straight into the write data of the next edge. A restart at bin 0 after any bin still leaves each bank alternating, because bin 0 touches no bank. An entry is therefore never read while its own update is pending, and the read path needs no forwarding mux. This read path is the tightest in the logger: the macro's clock-to-data (about 240 ps with the 10% derate), a 64-bit increment and the macro's write-data setup.

Memories
--------

All seven memories are ASAP7 fakeram macros on clk_core with a typical view only. Timing through them is derated 10%, and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_pat0`` to ``u_pat3``
     - fakeram_256x128
     - 16.72 x 84.0
     - pattern words, one table per lane
   * - ``u_desc``
     - fakeram_256x64
     - 16.72 x 42.0
     - descriptors
   * - ``u_hist_even``, ``u_hist_odd``
     - fakeram_256x64
     - 16.72 x 42.0
     - histogram banks

The macro model ORs a write into the old word and returns X while ``ce_in`` is low. The testbench uses the project's own models (``tb/models``), which replace the word on a write. The RTL captures read data in the cycle after each read and never uses it later.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 1.0 ns
     - monitors, vector port, scheduler, logger, memories
   * - ``clk_mem``
     - 2.0 ns
     - AXI4 port, synchronous 2:1 with clk_core, edges aligned
   * - ``hclk``
     - 5.0 ns
     - AHB-Lite, asynchronous to both
   * - ``scan_clk``
     - 10 ns
     - scan shift only

Each functional root passes a clock mux (``test_mode`` selects ``scan_clk``) before its tree. The modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift`` (both 1), each with its own constraint file, each timed at SS, TT and FF. Paths between clk_core and clk_mem are ordinary synchronous paths of one core period in both directions. The only hclk crossings are the two request and acknowledge bridges and the reset status synchronizers. They are bounded by ``set_max_delay -ignore_clock_latency`` of one destination period, with ``set_false_path -hold``.

Insertion delay
~~~~~~~~~~~~~~~

The statement of work asks for 280 to 350 ps of insertion on clk_core and clk_mem, within 40 ps of each other, and 80 ps of skew per domain. The window spans a ratio of only 1.25 from its low end to its high end, while a routed tree of LVT BUFx12 read 1.34 times its TT insertion at SS and 0.81 times at FF. Of the clock buffers in the Liberty, SLVT BUFx16f has nearly the smallest ratio of SS to FF delay (1.56 against 1.69 for LVT BUFx12, at 30 ps and 30 fF), and a routed tree of it reads 1.28 times TT at SS and 0.86 times at FF. That still spans 1.49, so no buffer tree holds the window at all three corners.

We judge the window at TT, where the cluster's trees are quoted, build both trees from SLVT BUFx16f to about 300 ps at TT, and match them within 28 ps at TT, so that the match stays within 40 ps at SS (28 x 1.28 = 36). The SS and FF window figures are reported and listed as misses with this cause. Three tree attempts, each routed and measured at the three corners, are in ``runs/clock-trees.rst``.

Each macro's clock pin gets a buffer of its own, driven one tree level above the nearest leaf of registers, so that the macro is clocked a little before the registers that drive its pins and their 50 ps hold needs few delay cells.

Port registers are kept within 20 ps of their domain's mean arrival at TT, which scales to 28 ps at SS against sign-off's 30 ps.

Resets
~~~~~~

``core_rst_n`` and ``mem_rst_n`` are asynchronous at the port and pass a two-flop synchronizer in their own domain. ``ahb_hresetn`` is synchronous to hclk and is timed as an AHB input. The AHB front end takes it directly and holds transfers with wait states until the registered copy that resets the rest of the hclk logic is released.

Floorplan
---------

The die is 2:1 with the long side north, at 52% utilization, where utilization is standard cells with taps plus macros over the core area. Signals route on M1 to M7.

- The four pattern macros stand along the north side, one above each lane, flipped so that their read data pins (at the low end of the pin edge) face the lane's logic. Each lane's 256 operand registers lie against the north edge over that lane, and its 256 port pins spread over that quarter of the edge.
- The monitor pins and the front end take the north-west corner, with the phase detector and scheduler below them and the descriptor macro facing the scheduler.
- The histogram banks stand as a facing pair near the south edge, pin edges towards each other, with the logger in the channel between them and the AHB pins below.
- The traffic generator lies against the east edge by its pins, next to lane 3, which gives it the seed.
- Macros keep a halo, sit on the placement grid, and no row narrower than 14 um is left beside a macro, since such rows get no taps.

Pins per edge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - north
     - 1,156 (``mon_code`` 128, vector port 1,026, ``clk_core``, ``core_rst_n``)
     - M5 and M7
   * - east
     - 610 (AXI 608, ``clk_mem``, ``mem_rst_n``)
     - M4 and M6
   * - south
     - 92 (AHB 90, ``hclk``, ``ahb_hresetn``)
     - M5 and M7
   * - west
     - 35 (scan and test)
     - M4 and M6

The north edge is the crowded one. M5 has a 48 nm pitch and M7 64 nm, so a 230 um edge holds about 4,800 and 3,600 tracks. Placing pins on every fourth track of both layers gives about 2,100 slots for 1,156 pins.

Power grid
----------

M1 and M2 carry the follow-pins. Straps run on M5 and M6 at a 5.4 um pitch, with extra M5 straps across each macro to reach its M4 supply pins, and on M8 and M9, which carry the block's supply pins at a 40 um pitch as the chip grid feeds them. M7 joins M6 to M8, which run the same way, with straps at a 10 um pitch. At the full 40 um pitch the descriptor macro at the west edge drew its current sideways through the thin M6 straps and dropped 3.2% of VDD. The static drop limit is 3% of the supply per rail, with 3 mW added for each 256x128 macro and 2 mW for each 256x64 macro.

Scan
----

Every flop is a scan flop (SDFH, QN only, so the chains invert). Chains stay inside one clock domain, so no chain crosses between trees and no lockup latch is needed. Sixteen chains are shared among the domains in proportion to their flop counts after synthesis and balanced within each domain. They are stitched by placement after global placement and never end on a synchronizer's first stage. Clock gates are ICG cells behind ``cell_clock_gate``, with the test enable tied to ``scan_en``.

Size and RTL freeze
-------------------

The phase-bin count sets the size. Trial layouts routed at 64 to 128 bins are in ``runs/sizing.rst``. At 72, 76 and 80 bins the equivalence check of the placed netlist with the RTL gave no answer until the logger's read of the bin-0 row was kept inside the row (commit 0617c4c). The hold work of ``runs/hold-closure.rst`` then took about 3,600 delay cells out, and the outline limit was set for the design at the bin count nearest the estimated 48,000 instances. Routed trials at 96 to 104 bins put 102 bins nearest, with 47,720 placed instances. ``PHASE_BINS`` is 102: ``BUCKETS`` is 5, the ladder has 4 levels, and each histogram bank holds 51 x 5 = 255 words of its 256. At 104 bins ``BUCKETS`` would fall to 4.

The RTL is frozen at commit 9ab427d. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message. Four changes followed, each on a report: commit 04463a9 set ``PHASE_BINS`` back to 64 on the equivalence report, commit 0617c4c tied the logger's bin-0 rows past ``BUCKETS`` to zero on the same report, and commits be201fd and 86e75d5 set ``PHASE_BINS`` to 80 and then 102 on the size reports. The figures of the frozen RTL, from the routed database of commit 792d903:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 37,231, of which 8,984 registers
   * - Placed instances (no fill or decap, macros and taps included)
     - 47,720, of which 4,661 taps and 1,976 hold cells
   * - Standard-cell area, routed (no taps)
     - 6,749.3 um2
   * - Macro area
     - 7,724.6 um2 (four 16.72 x 84.0 and three 16.72 x 42.0)
   * - Core
     - 239.76 x 117.72 um (28,225 um2)
   * - Die
     - 244.08 x 122.04 um (29,788 um2), 2:1 with the long side north
   * - Utilization (cells with taps and macros over the core)
     - 51.8%

The core is sized from synthesis so that the routed utilization lands at 52%. The floorplan takes the synthesized cell area, with flops counted at the size of their scan twins, multiplies it by 1.142 for taps, repair and hold buffers and the trees, adds the macros, and divides by 0.52. The factor is the routed over the synthesized cell area of a layout of the same flow at the same size (``runs/sizing.rst``). The die is then 2:1 with a 2.16 um margin round the core.

Budgets
-------

- Hold cells under 8% of standard-cell area. We expect them at the macro address and write-data pins (about 770 pins, with the macros' 50 ps hold at every corner), at inputs with a 0 ps minimum delay, at the clk_core and clk_mem crossings, and between scan neighbours. ``make hold-report`` classes each one by the path it fixes, and ``runs/hold-closure.rst`` gives the figures.
- SLVT under 35% of cells. Synthesis maps LVT first, and SLVT is used only on paths that need it.
- Placed instances count every instance in the routed database except fill and decap, macros included.

ECO 1: monitor mask
-------------------

The first change after release 1.1 adds ``MON_MASK`` (interface note, "Monitor mask"), so that software can leave a failed droop monitor out of the minimum. It is made as an ECO on release 1.1's routed database, which make still rebuilds byte for byte from the released RTL, bench, constraints and flow.

The change
~~~~~~~~~~

- ``MON_MASK`` is a core configuration register at word address 0x28, built like the others: 16 flops behind a clock gate of its own (``u_ctl_core.u_mon_mask``), loaded by a register write and read back through the core read mux. The hclk decode accepts the address as a core register.
- At edge 2 each monitor's mask bit is registered beside its offset-removed code (16 new flops). Edges 3 and 4 compare 9-bit keys, the mask bit on top, so a masked monitor loses to every unmasked one and ties still keep the lower monitor (4 new flops at edge 3, one at edge 4). With every monitor masked, edge 4 sends code 255 and a flag that all were masked.
- The trip compare at edge 5 ignores a sample whose monitors are all masked. No stage is added, so the droop loop stays at 8 cycles.

Method
~~~~~~

The RTL change was a patch, with the bench, model and case changes beside it, which make applied to a copy under ``build/`` (commit db2b61a, release 1.2). Release 1.3 merged it into the mainline. The copy is synthesized with the released script, and ``scripts/eco_patch.py`` finds the netlist patch against the released routed netlist:

- Both netlists are simulated with the same random values on every port, register and macro output. Each register, clock-gate enable, macro input and output port whose next value differs is a changed point. Points that agree on random values but whose cones hold a net that those values seldom set (an address decode, say) go to an SMT solver, which proves each equal or finds it changed.
- For each changed or new point, the cone of the new netlist is copied back until it meets a net of the released design that carries the same function, again proved by the solver where random values seldom reach. The released cells that then drive nothing are removed. Registers keep their names.

``flow/eco_patch.tcl`` puts the patch into the released database (it was ``eco/monitor_mask/patch.tcl`` in release 1.2, driven by the ``eco-*`` targets of that commit's Makefile). Every released cell is locked first. New cells start at the mean place of the cells they connect to and are legalized among the locked ones. New flops are SDFH scan flops. Each hangs on the nearest clk_core leaf that clocks no port register and joins the chain of the released flop beside it on that leaf, directly after it. The new clock gate hangs the same way, which keeps it off every leaf of the monitor port registers (finding E1 of the design review). The changed nets are routed incrementally. The released repair stages then run on the result as they do in the release, so that the whole design is repaired and not only the changed paths (E4): setup at SS, then hold at FF in the functional and then the shift mode, each in a session of its own with the release's margins.

Estimate
~~~~~~~~

The estimate was taken from the patch finder on the netlists of release 1.1 and of the patched RTL, before the database was first patched. It found 80 changed points (23 in the front end's edges 3 and 4, 5 at the trip compare, 16 register read bits, 2 clock-gate enables and 5 registers of the hclk decode) and 38 new ones (37 flops and the clock gate).

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Basis
   * - Cells added
     - 600 at most
     - 519 from the patch (481 logic cells, 37 flops, one clock gate), and up to 80 hold cells for the new flops' scan links and the changed paths
   * - Cells removed
     - 400 at most
     - 376 released cells that drive nothing once the patch is in
   * - Cells moved
     - 0
     - every released cell is locked
   * - Cells resized
     - 40 at most
     - setup and hold repair on the released cells near the changed paths
   * - Nets rerouted
     - set from the first routed trial
     - the router also moves neighbouring wires, which no netlist figure predicts

Release 1.3: 1.1 GHz speed grade
--------------------------------

The faster bin of the processor runs clk_core at 1.1 GHz. We build one layout at that grade and sign the same GDS off at both: ``nowra_dss`` (clk_core 1.0 ns, clk_mem 2.0 ns, hclk 5.0 ns) and ``nowra_dss_1100`` (clk_core 0.909 ns, clk_mem 1.818 ns, hclk 4.562 ns). The 1.1 GHz grade times hclk at 4.562 ns because the bench runs it at 5.0185 clk_core periods. That covers the fabric's 200 MHz, but the part's 5.5:1 ratio is not simulated. The hclk crossings are handshakes, so their behaviour does not rest on the ratio. Every other target holds at both grades as the statement of work gives it, including the port budgets in picoseconds.

ECO 1 is in the mainline first, exactly as released in 1.2, and the bench is locked from then on. Every RTL change below must pass it unchanged.

Constraints
~~~~~~~~~~~

``func.sdc`` reads the periods of clk_core, clk_mem and hclk in picoseconds from ``CLK_CORE_PERIOD``, ``CLK_MEM_PERIOD`` and ``HCLK_PERIOD``. The hclk crossing bounds and the bounds of ``core_rst_n`` and ``mem_rst_n`` follow the period of their destination domain, so at 1.1 GHz they read 909 and 1,818 ps. Each grade's sign-off configuration sets the variables in its own mode tables, and the flow takes the faster grade's from ``flow/settings.tcl``. The shared include keeps macros, scan, structure, crossings and clock relations.

RTL long paths
~~~~~~~~~~~~~~

The routed release, timed again at 0.909 ns, misses setup at SS by 36.7 ps on 125 endpoints (``runs/speed-grade.rst``). The worst are in the phase detector:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at 0.909 ns
     - Fix
   * - bin count to the deepest-bin tree's level 2 (two 16-bit compare-selects in one stage)
     - -36.7 ps, 240 ends
     - rebalance the tree's stages or add one, within DEEPEST's latency of 10 cycles, the lower-bin tie rule and the four-cycle reset flush
   * - one tree stage to the next
     - -18.5 ps
     - same change
   * - ``min_tag`` to ``u_bins.halve``
     - -13.7 ps (-375 ps at placement at 1.0 GHz)
     - take the decision from the selected bin's sum bit 15, since only that bin can cross
   * - vote weight to the phase step
     - -3.8 ps
     - next, if placement still shows it

Neither fix may add a cycle to the steering (8 cycles) or trip (7 cycles) path. Further register paths are fixed by the same rule until placed timing at SS, with scan flops, clock gates, OCV and uncertainty in, is within about 5% of the period before the placement-stage repair.

Port paths
~~~~~~~~~~

The ports keep their budgets in picoseconds, so their paths lose the whole 91 ps. In the routed release:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS, 1.0 GHz
     - Setup at SS, 0.909 ns
     - Hold at FF
   * - ``vec_ready`` to the lane 0 operand gate's enable
     - +74.7 ps
     - -16.3 ps
     - +7.2 ps (to ``ready_q``)
   * - ``mon_code`` to the port registers
     - +162.9 ps
     - +71.9 ps
     - +6.0 ps

``vec_ready`` is the one that binds. Its path passes two hold cells (121 ps at SS) on the port's own net, then the input buffer, one AO21 and a buffer with eight loads, and ends at the enables of the 16 operand clock gates. Those gates are clocked about 120 ps ahead of the mean register arrival that the budget counts from. The hold cells are there for ``ready_q`` and ``vec_valid``, whose clocks come late, while a gate's enable is checked against its early clock and needs none. The plan for the layout:

- Split ``vec_ready`` after its input buffer: one branch to the operand gates' enables, the other to the registers. Hold repair then pads only the register branch.
- Buffer the ready fan-out per lane, so that each lane's gates hang on a buffer placed among them.
- Keep ``vec_ready`` and ``vec_valid`` at the middle of the north edge, between lanes 1 and 2, where the farthest gate is nearest.
- The monitor inputs keep their hold cells, chosen among the delay cells with the lowest SS to FF delay ratio. They have 72 ps of setup to spare at 0.909 ns.

Estimate
~~~~~~~~

The estimate is for the layout at 1.1 GHz, before its first run, from the release's figures at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 1.0 GHz
     - Estimate at 1.1 GHz
   * - Setup at SS after placement repair
     - +70.1 ps
     - 0 to +20 ps
   * - Setup at SS, signed off
     - +70.0 ps
     - 0 to +20 ps at 1.1 GHz, about +90 ps more at 1.0 GHz
   * - SLVT share
     - 9.4%
     - 15 to 20%, under the 35% limit
   * - Hold cells
     - 2.47% (1,976)
     - 2.5 to 3%, under the 8% limit
   * - Placed instances
     - 47,720
     - about 48,500: the new tree registers and about 500 more repair cells
   * - Utilization
     - 51.8%
     - 52%, the outline set from synthesis as before and within the die goal

Release 1.4: hold, area and power recovery
------------------------------------------

Release 1.3.1 closed both grades on one layout, but its last timing fixes were paid for in cells and margin. Release 1.4 takes them back on the same function, floorplan and outline of 438 rows. The RTL stays frozen. A change needs a reason from a power or timing report, passes the locked bench unchanged and is one commit with its figures before and after.

Release 1.3.1 measured again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are from the routed database of commit 9fb63ca (run4, the layout of release 1.3.1): the hold report (``make hold-report``), the cell mix (``make checks``), the macro paths (``make macro-paths``) and the sign-off of both grades.

.. list-table:: Hold cells by class (fast corner, both modes)
   :header-rows: 1

   * - Class
     - Cells
     - Area um2
   * - input ports (clk_mem 659, hclk 104, clk_core 7)
     - 770
     - 67.4
   * - scan shift between neighbours (630 clk_core to clk_core)
     - 687
     - 42.1
   * - output ports in shift (axi_wdata 373, ahb_hrdata 96, axi_araddr 36)
     - 548
     - 48.0
   * - clk_core to clk_mem
     - 409
     - 34.7
   * - macro write data, address and control
     - 166
     - 13.5
   * - other inside one domain
     - 11
     - 0.6
   * - total
     - 2,591 (2.90% of 7,116.4 um2)
     - 206.3

.. list-table:: Sign-off power on the workload at TT, mW
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - ``power_mw``
     - 43.88
     - 48.13
   * - ``macro_power_mw``
     - 37.77
     - 41.43
   * - standard cells (``power_mw`` less ``macro_power_mw``)
     - 6.11
     - 6.70
   * - ``clock_power_mw``
     - 3.13
     - 3.44
   * - ``sequential_power_mw``
     - 2.40
     - 2.63
   * - ``combinational_power_mw``
     - 0.58
     - 0.63
   * - ``leakage_power_mw`` (macros 0.90)
     - 1.05
     - 1.05

.. list-table:: Area, Vt and static drop
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - SLVT share of cells (2,288 of 44,879)
     - 5.10%
     - 5.10%
   * - Routed utilization
     - 52.6%
     - 52.6%
   * - Static drop VDD, VSS (at ``u_bsc.u_desc.u_ram``)
     - 1.84%, 1.47%
     - 2.02%, 1.61%

.. list-table:: Worst paths from and to the macros (``func``, routed), ps
   :header-rows: 1

   * - Macro
     - Setup SS from
     - Setup SS to
     - Hold FF from
     - Hold FF to
   * - ``u_bsc.u_desc.u_ram``
     - +485.1
     - +335.4
     - +168.5
     - +15.5
   * - ``u_oex.u_lane0.g_macro.u_pat0.u_ram``
     - +337.4
     - +126.4
     - +145.6
     - +12.5
   * - ``u_oex.u_lane1.g_macro.u_pat1.u_ram``
     - +389.5
     - +131.2
     - +154.2
     - +11.3
   * - ``u_oex.u_lane2.g_macro.u_pat2.u_ram``
     - +424.4
     - +149.2
     - +160.6
     - +11.9
   * - ``u_oex.u_lane3.g_macro.u_pat3.u_ram``
     - +365.2
     - +147.1
     - +158.0
     - +9.3
   * - ``u_swl.u_hist_even.u_ram``
     - +81.0
     - +81.0
     - +155.4
     - +11.9
   * - ``u_swl.u_hist_odd.u_ram``
     - +85.8
     - +85.8
     - +155.4
     - +25.7

Setup is at 0.909 ns. The histogram read-modify-write path (+81.0 ps) is the worst macro path and lies within 3 ps of the block's worst.

Causes
~~~~~~

- Scan shift. On the routed database before hold repair, 478 scan links missed the routed hold margin of 9 ps at FF. 391 of them join two flops on the same clock leaf, where the tree adds no skew, and every one of those 391 is launched by an SLVT flop and captured by another: the 921 links from one SLVT ``SDFHx1`` to another on the same leaf have a median slack of 9.2 ps, the 7,460 between LVT flops 17.8 ps. 319 of the 390 deficits are under 1 ps. SLVT clock-to-output with a short link is the cause, not the leaf order. 1,024 of the 1,051 SLVT flops are the lanes' operand registers.
- SLVT share. Of the 2,288 SLVT cells, 474 are clock buffers and 167 are clock gates, which stay. The operand registers capture the pattern macros' read data, so they sit on macro paths and stay too (finding P5). The other 596 logic cells and 27 flops sit on paths with at least 84 ps of setup at SS at 1.1 GHz, so most can go back to LVT. The share cannot fall under about 3.7% of cells while the operand registers keep their Vt.
- Clock power. The deepest-bin tree (``u_phd.u_deepest``) holds 675 flops that are clocked every clk_core cycle while their outputs change about once in 7,000 cycles, because the bin counts behind them change only on a sample. They take 40% of all flop clock-pin toggles on the workload.
- Output ports in shift. The 548 cells sit on 311 functional outputs (AXI and AHB), none on the scan outputs, and the tree stage of shift mode put them all in. In shift every output budget counts from the mean scan_clk arrival over all registers (227.1 ps at FF). The functional insertion buffers stand ahead of the clock muxes, where scan_clk does not pass them, so in shift the registers of clk_core arrive at 235.4 ps on average, those of clk_mem at 215.0 ps and those of hclk at 161.4 ps. An hclk output register 68 to 75 ps ahead of the mean misses hold on its own. A clk_mem one 20 ps ahead misses with the derate on the unshared clock path (17.4 ps) and the uncertainty. A later scan_clk root moves every register and the mean together and changes no output slack.
- Static drop. The peak stays at the descriptor macro's pins, 14.1 mV at 1.1 GHz. Every other point of the die is under 9.3 mV, so only the grid that feeds that macro needs strengthening.
- Utilization follows the hold cells and the repairs. The outline stays at 438 rows.

Levers and estimate
~~~~~~~~~~~~~~~~~~~

- Vt recovery. After each setup repair (tree stage, global route, routed ECO) every SLVT cell on a data path becomes its LVT twin while the worst path through it keeps the setup floor of 30 ps at SS (40 ps on the routes). Clock buffers, clock gates and every cell on a path to or from a macro pin keep their Vt. On the routes only these same-footprint swaps are made, and hold is repaired after them. Every hold repair of a placed or globally routed stage keeps the 30 ps setup floor at SS.
- Scan clock legs. The leg buffers that scan_clk passes ahead of each mux are added until the three domains' mean register arrivals in shift are as close as the buffer step allows, in place of the mux outputs. A timing trial on the routed database of release 1.3.1 that delayed the hclk leg by 74 ps and the clk_mem leg by 20 ps left about 39 output ports short of the routed margin, against 179 with the legs as they are.
- Scan order. Chains are regrouped by clock leaf inside each chain after the tree, as before. Inside a leaf the next flop after an SLVT one is the nearest at least 4 um away, since on the routed database of release 1.3.1 such links missed the margin in about one case in a hundred, against half of those under 2 um. Each chain keeps its flops, its ends and its domain, so the chain rules hold by construction, and ``make scan-chains`` checks them on the routed netlist.
- Clock gating. The tree's registered levels are clocked only in the cycle after their inputs may have changed, with one clock gate per level.
- Grid. Straps or vias over the descriptor macro, within the routing capacity of the global route there.

.. list-table:: Estimate for release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Target
     - Estimate
   * - Hold cells
     - 2,591, 2.90%
     - at most 2,047 and 2.47%
     - 1,900 to 2,050, about 2.4%
   * - SLVT share
     - 5.10%
     - at most 3.1%
     - 3.7 to 3.9%, a miss while the operand registers keep their Vt
   * - Routed utilization
     - 52.6%
     - 51.5 to 52.5%
     - 52.3 to 52.5%
   * - Static drop VDD at 1.1 GHz
     - 2.02%
     - at most 2.0%
     - 1.8 to 1.9%
   * - Standard-cell power at 1.0 and 1.1 GHz
     - 6.11, 6.70 mW
     - at least 5% lower
     - 15 to 25% lower
   * - Setup at SS, 1.1 GHz
     - +84.1 ps
     - at least +30 ps
     - +40 to +60 ps
   * - Macro paths
     - as above
     - no worse
     - unchanged within 2 ps, no cell on them touched by recovery

Release 1.5: spare cells
------------------------

Once the base layers of release 1.4.1 are on masks, a change that needs new logic would cost a full mask set. Release 1.5 therefore puts an array of spare cells into release 1.4.1's layout. The RTL, bench, constraints, outline of 438 rows, macro and pin placement, both grades and the flow's stages stay as they are, and every target of release 1.4.1 holds. The spares are created after placement and legalized with the rest by every later stage (see below for where they go in).

Spare mix
~~~~~~~~~

The mix follows the netlist's own gates. Run9's synthesized netlist (38,767 cells) has, besides 9,243 flops and 196 clock gates, 9,002 inverters, about 5,300 two-input AND, OR, NAND, NOR, XOR and XNOR gates, 977 full adders, 758 wide AND and OR gates (AND4, AND5, OR4, OR5) and about 12,000 AND-OR and OR-AND gates (AO32 and OA332 lead). Any of these can be rebuilt from two-input gates, AOI21 and OAI21 in two levels, XOR and XNOR serve the adders and compares, and NAND4 and NOR4 the wide decodes. ECO 1's patch copied 483 logic cells back (their types were not recorded) and added 37 flops and a clock gate, so a register change needs a scan flop and, at a configuration register, a clock gate.

.. list-table:: One cluster, all LVT
   :header-rows: 1

   * - Cells
     - Area um2
   * - INVx1, BUFx2, NAND2xp33, NOR2xp33, AND2x2, OR2x2
     - 0.408
   * - XOR2xp5, XNOR2xp5, AOI21xp33, OAI21xp33, NAND4xp25, NOR4xp25
     - 0.583
   * - SDFHx1 (the netlist's scan flop), with CLK, D, SI and SE tied low
     - 0.365
   * - TIELOx1 and TIEHIx1, which tie every input of the cluster
     - 0.087
   * - cluster of 15 cells
     - 1.443
   * - ICGx1, in the clusters at the configuration and status registers
     - 0.262

Count, pitch and reach
~~~~~~~~~~~~~~~~~~~~~~

Run9 uses 14,889.1 um2 of the 28,481.7 um2 core (52.28%), which leaves 63.8 um2 to the 52.5% ceiling. We keep about 19 um2 of that for the repair to vary, so the spares get about 45 um2, that is 30 clusters.

- A grid of 7 columns and 3 rows (pitch 34.4 by 32.8 um) stands over the standard-cell rows below the north keep-out. A grid site in a keep-out moves to the nearest free point, and one that then lands within 15 um of another is dropped, which leaves 18.
- Three more clusters stand at each of the core domain's configuration and status registers (``u_ctl_core``), the memory domain's (``u_ctl_mem``), the scheduler (``u_bsc``) and the traffic generator's counters (``WRITES``, ``READS`` and ``ERRORS``). Each group is split in three along x and a cluster goes to the median point of each part.
- No cluster sits within 12 um of a macro's pin edge, where nine in ten of the hold buffers at each macro lie in run9, nor within 20 um of the north edge, over the vector port's operand registers.
- The six clusters at the configuration and status registers also get an ICGx1.

This gives 30 clusters, 456 instances and 44.9 um2, so routed utilization should rise from 52.28% to about 52.44%. On run9's placement, the registers in the area open to spares (4,632 of 9,439) lie within 15.1 um of a cluster at the 90th percentile and 22.0 um at most. Registers under the keep-outs are farther, up to 49 um. The 66 registers of ``DROPPED`` and ``ERRORS`` lie within 17.6 um of a cluster.

The first layouts with spares changed this (``runs/spares.rst``). Legalized with the rest after global placement, the spares moved the registers enough for the tree builder to make other trees, with up to 40 um2 more clock cells, and utilization came to 52.50 to 52.57%. The spares now go in at the end of the detailed placement stage, into free sites while every other cell is held, and the trees are then the same as run9's. The clusters at the named registers are placed first, and a grid site is dropped when any cluster stands within 15 um, which leaves 13 grid clusters. That gives 25 clusters, 381 instances and 37.7 um2, with the registers open to spares within 15.8 um of a cluster at the 90th percentile and 26.1 um at most, and routed utilization 52.40%.

Ties, dont_touch and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

- Every input of a cluster is tied by its own TIELO or TIEHI, and the outputs are left open.
- The gates, clock gate and tie cells are dont_touch, and so are the tie nets, so that no repair sizes, buffers or removes them. The flop is left free for the tree builder. With its clock pin on a tie net it is no clock sink and joins no chain.
- The floorplan check, the scan-shift simulation, the scan-enable proof and the chain rules leave out a flop only while its clock pin is on a tie net, never by name, because a spare keeps its name when an ECO puts it to use. Each check's bad case has a spare flop whose clock is joined to a clock net and which lies on no chain, and the check must refuse it.
- The routed hold repair is the last chance to add cells before the masks. It times setup at SS in the same session as hold at FF where the router allows, and the run record says which it did.

ECO 2: saturating error and drop counts
---------------------------------------

The four 16-bit fields of ``DROPPED`` and ``ERRORS`` wrap after 65,535 events. A slave that answers a region with SLVERR gives one R beat error per clk_mem cycle, so ``ERRORS[31:16]`` wraps every 131 us, and a reading taken once a millisecond can show a small count after millions of errors. After ECO 2 each field holds at 0xFFFF until a reset of its domain, and ``ERRORS`` also until ``SIG_CLEAR`` (interface note, sections "AXI4 master" and "Register map"). Every other counter wraps as before. The RTL, specification, model, bench and case changes are patches in ``eco/saturating_counts/``, which make applies to a copy under ``build/``.

The change is made on release 1.5's routed database by metal and vias alone, and released as 1.6.

- The patched RTL is synthesized with the released script, and the patch finder gives the smallest netlist difference per changed register in the spare mix's gate types.
- Each new gate takes the nearest free spare of its type, whose inputs leave their tie nets. No cell is added, removed, moved or resized, and the filler cells stay.
- Only the changed nets are routed, on M2 to M5, in a scratch session read from release 1.5's DEF with every other net held. Their wiring is spliced into a copy of the release DEF, from which the final database is read.
- A changed net that has wires on M6 or above keeps them and gains only M2 to M5 branches. These nets are listed before the route.
- Every path through a changed net is timed at SS and FF at both grades before the route, with the spares' pin loads. No hold cell can be added, so a miss is mended by the choice of spares, a spare buffer or a reroute.

Estimate
~~~~~~~~

Each field needs an all-ones detector of four NAND4 and a NOR4, and one or two gates that qualify the counter's clock-gate enable (``DROPPED``) or its increment (``ERRORS``), whose loads move to the new net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
   * - Spares used
     - 16 NAND4, 4 NOR4 and 4 to 8 two-input gates or inverters, in 16 to 20 clusters near the counters
   * - New nets
     - 24 to 28, one for each gate's output
   * - Existing nets whose pins change
     - 64 counter bits that gain a NAND4 input, and 4 to 8 enable or increment nets whose loads move
   * - Tie nets that a used spare leaves
     - 30 to 40, the TIELO and TIEHI nets of each cluster used
   * - Nets rerouted (sign-off's bound, set from the connection difference after mapping)
     - about 130
   * - Setup of the changed paths at SS, 1.1 GHz
     - over 400 ps on clk_core (flop to NAND4, NOR4 and the gate to the clock gate's enable, 20 to 30 um of wire) and over 1,200 ps on clk_mem
   * - Hold of the changed paths at FF
     - no new hold path shorter than the one it replaces, since each gate adds delay in front of the old enable or increment

Release 1.7: ECO 2 in the mainline, and the derivative nowra_dss_w256
---------------------------------------------------------------------

The next full mask set takes ECO 2 in the RTL, as release 1.3 took ECO 1. The patches of ``eco/saturating_counts/`` are applied to the mainline as they stand, the locked bench then equals the patched one, and ECO 2's configurations, make targets and patch folder leave the project. The patch finder, spare mapping, ECO route and splice scripts stay for the next ECO. The mainline is laid out again at both grades with its 25 spare clusters, against every figure of release 1.5.

The same release adds a derivative for a chip whose memory kit offers a 256-word by 256-bit macro. ``nowra_dss_w256`` has the function, ports, clocks, modes, constraints, outline (438 rows, 245.16 x 122.58 um) and pin positions of the mainline, and moves the pattern store into two ``fakeram7_256x256`` macros. The bench instantiates ``nowra_dss`` without parameters, so the derivative keeps that module name. It is chosen by its own design description (``designs/nowra_dss_w256.json``), which ``scripts/grade_design.py`` writes from ``design.json`` with two files replaced and the macro list changed. ``make LEVEL=nowra_dss_w256`` builds it in ``build/nowra_dss_w256``.

Pattern store
~~~~~~~~~~~~~

The four macros of the mainline move from the expander lanes into ``oex_pattern_store`` (``u_oex.u_store``), which answers a table access through ``table_done``. The derivative replaces that one file with its own (``rtl/w256/oex_pattern_store.sv``) and the macro wrapper with ``rtl/w256/sram_256x256.sv``. Every other file is shared.

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits 127:0
     - Bits 255:128
   * - ``u_oex.u_store.u_pat0``
     - lane 0
     - lane 1
   * - ``u_oex.u_store.u_pat1``
     - lane 2
     - lane 3

A walk read reads both macros at one address in every cycle of a burst, as the mainline reads four, so the store still delivers 512 bits a cycle and every figure of the bench stays.

The macro has no write mask, and the interface note writes a lane's pattern entry with the lane's last word. The store therefore reads and writes back:

- At the edge that takes the request (edge A), the lane pair's macro reads the 256-bit entry.
- At the next edge (B), it writes the entry back with the lane's half replaced by the staged words and the last word, which the core register block holds until the acknowledge.
- ``table_done`` rises at edge B for this write and at edge A for a read or a staged word, and the expander turns it into the acknowledge one edge later.

``table_done`` and the pending write-back share the synchronous core reset. A core reset that arrives before edge B therefore meets the write as any table write still in flight meets a reset in the mainline: the transfer ends with ERROR and its effect is undefined. A write answered OKAY is always in the macro (review finding D2).

Handshake spacing
~~~~~~~~~~~~~~~~~

The store has no wait logic for a request during a write-back, because none can arrive. A table request of the core domain follows a capture of the bridge's request, and the next capture needs the request to fall and rise again:

- the acknowledge reaches hclk through two synchronizer flops, and the AHB side drops its request only then;
- the drop reaches the core domain through two clk_core flops, which takes the target back to idle;
- the AHB side starts a new transfer only after it has seen the acknowledge low through two more hclk flops;
- the new request takes two clk_core flops, a capture cycle and the start cycle before ``pat_req`` rises.

With hclk no faster than clk_core, at least seven clk_core cycles lie between two table requests, while the write-back is pending for one. The interface note gives this spacing. Two assertions in the derivative's store fail if a request arrives while the write-back is pending or if the held request changes under it, and they run in every bench run on the derivative's RTL (finding D6).

Floorplan
~~~~~~~~~

The two macros are 33.25 x 84.0 um, as tall as the 256x128 and twice as wide, with 523 signal pins on M4 along one long edge at a 0.144 um pitch: read data in the low 37 um, write data above it, address and controls at the top. The floorplan places them by the same rules as the mainline's, found by master and name, never by coordinates:

- Each macro serves the half of the north edge where its two lanes' port bits lie. ``u_pat0`` stands in the west half turned R180, so its pin edge faces east, and ``u_pat1`` in the east half flipped MX, with its pin edge facing west. Both have their read data pins at the north end of the pin edge, next to the operand registers.
- Each macro faces its own channel, which holds the logic of its two lanes. Lane 2k's operand pins lie over the macro and the macro's half of the channel, and lane 2k+1's over the rest of its quarter.
- The channel width follows from the pin count. A mainline channel faces two 256x128 pin edges with 534 signal pins. A derivative channel faces one 256x256 edge with 523, so it keeps the mainline's width. The floorplan's rule gives 22.77 um against the mainline's 22.64 um, since two 256x256 macros are 0.38 um narrower than four 256x128.
- The descriptor macro, the histogram banks and every unit keep their mainline places. The west part, the middle part with the banks and the east part have the same widths, and the banks stand within 0.1 um of the mainline's x. Only the lane logic moves, from the mainline's two channels per pair to one.

.. list-table:: Pattern macros from west to east (lower-left x, um)
   :header-rows: 1

   * - Level
     - Macros
     - Channels
   * - ``nowra_dss``
     - 41.8, 81.2 (lanes 0, 1), 164.3, 203.6 (lanes 2, 3)
     - 58.5 to 81.2, 181.0 to 203.6
   * - ``nowra_dss_w256``
     - 41.8 (lanes 0, 1), 187.0 (lanes 2, 3)
     - 75.0 to 97.8, 164.2 to 187.0

An own check (``make drop-in``) compares the derivative's LEF view with the mainline's: the same size, and every pin with the same direction, use, layer and shapes. Its bad case moves one pin by an M7 track and makes the abstract two rows taller, and the check must refuse both.

Power
~~~~~

The statement of work gives 3 mW for a 256x128 macro and 2 mW for a 256x64. The kit's Liberty gives every fakeram the same clock and pin energy and leakage, so activity-based power would give a 256x256 the power of a 256x128 (finding D4). We take 6 mW for a 256x256 at 1.0 GHz and 6.6 mW at 1.1 GHz, the statement's 12 mW for the pattern store drawn by two macros. This is a pessimistic bound of our own, fed to the drop check by the derivative's limits, and every drop figure that rests on it is an estimate.

The grid keeps the mainline's pitches. The macro grid covers ``fakeram7_256x256``, with M5 straps at 2.16 um across each macro to its M4 supply pins, joined to the core's M6 straps. Each pattern macro now draws twice the mainline's current through the same straps, over twice the width. The limit stays 3% per rail, and the derivative aims at 2.0% per rail at both grades, the block's share in the integration notes, since the chip grid's 1.0% adds to it (finding D1). If a pattern macro drops more, its M7 straps are closed up as the descriptor macro's were.

Pins
~~~~

The first layouts placed the pins by interface as before, and the pin placer spread each lane's vector bits over its lane's span. The derivative's spans differ, and the mainline's new netlist moved the placer's choices, so 1,868 of the derivative's pins and 1,852 of the mainline's stood away from release 1.5's. Both levels now take every pin from a table written from release 1.5's floorplan (``flow/pin_positions.txt``), which keeps the slot that the chip's floorplan holds. The lane spans of the derivative's vector bits then come from the mainline's: lanes 0 and 1 over the west half, 2 and 3 over the east half, each pair in lane order.

Spares
~~~~~~

Both levels take release 1.5's 25 clusters and mix, put in by the same stage and rules. The first trial layouts placed 24 clusters on the mainline with ECO 2 merged and 27 on the derivative, because a grid site was dropped whenever a cluster stood within 15 um, and the named registers' clusters move with the placement. The grid sites now go in farthest first, each from every cluster placed so far, until there are 25. On the derivative's first placement this gives 25 clusters and 381 cells.

Estimates
~~~~~~~~~

The store adds a write-back flop and a 2:1 select of each write-data bit between the staged word and the macro's own read data, 512 selects in all. Synthesis gives 38,964 cells and 13,355.0 um2 for the derivative against 38,749 cells and 13,287.8 um2 for the mainline with ECO 2 merged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Mainline with ECO 2
     - Derivative
   * - Placed instances
     - about 49,200, as release 1.5's 49,189
     - about 49,400: the mainline's plus about 215 from synthesis, less two macros
   * - Routed utilization
     - about 52.4%, within 51.5 to 52.5%
     - about 52.55%: 67 um2 more of synthesized cells (77 um2 routed, 0.27 points) and 32 um2 less of macros (0.11 points). This is at the ceiling, and the first layout decides whether cells must come out of the repair.
   * - Hold cells
     - about 1,800, as release 1.5's 1,792
     - about 1,800. The write-data and address pins are 528 against the mainline's 544, at the same hold need each. The selects in front of the write data add a gate of delay to the paths from the staging register.
   * - Pattern macro power at 1.1 GHz
     - 4 x 3.3 mW
     - 2 x 6.6 mW, the bound

The mainline's own figures are taken against release 1.5 (``runs/release-1.5.rst``). Both levels share the constraints, flow and spare rules, so every target of the statement of work and of the locked limits holds for each, at both grades.

Delay cells
~~~~~~~~~~~

The first trial layouts left the derivative 7 to 17 um2 over the 52.5% ceiling, about the area of the store's selects, and the mainline between 1,634 and 2,209 hold cells against an aim of 2,047. Most hold cells pad paths whose need is fixed by the constraints and the trees: on the derivative's w7, 726 sit on the AXI read data inputs (a median of 62.6 ps added in chains of three) and 499 on the seed copy into clk_mem (43.7 ps in chains of two). Both needs come mostly from the 5% derates, which put the early and late clock latencies of about 250 ps at FF some 25 ps apart, and from the 10 ps hold uncertainty. On an AXI input of the mainline's m6, the reference register's early arrival is 227.2 ps and the capturing register's late arrival 269.7 ps, so the input needs 58 ps with the hold time.

Hold repair therefore takes the RVT delay cells instead of the LVT ones. They have the same footprints, and at FF they give 17 to 20% more delay for the same area:

.. list-table:: Delay at FF, 10 ps input slew, 0.72 fF load (Liberty)
   :header-rows: 1

   * - Cell
     - Area (um2)
     - LVT (ps)
     - RVT (ps)
   * - HB1xp67
     - 0.058
     - 12.5
     - 14.8
   * - HB2xp67
     - 0.073
     - 18.2
     - 21.7
   * - HB3xp67
     - 0.087
     - 24.5
     - 29.4
   * - HB4xp67
     - 0.102
     - 31.6
     - 37.8

An input's 62 ps then takes two HB4xp67 instead of three smaller cells. The RVT cells' SS to FF ratio is about 2.0 against 1.85, so a padded path gives up about 8% more setup at SS for the same hold delay, and every hold repair keeps its setup floor. We expect 15 to 20% less hold area on both levels, about 25 um2, which takes the derivative under the ceiling. The RVT fillers join the fill cells, since the placer fills each Vt's implant with its own.
