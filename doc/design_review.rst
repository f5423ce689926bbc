Nowra-DSS design review
=======================

The findings below come from two reviews of the plan made before the RTL was written, which worked concrete cases through the requirements and the plan. The first review (R1 to R10) covered ordinary operation, limits with errors and mode changes, and the budgets. The second (S1 to S6) followed single cases through the pipeline. Each finding below names the fix taken into the plan or the interface note and the testbench run or flow step that covers it. Testbench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 64 bins a ladder of 8 levels gives 9 buckets, so a bank needs 288 entries. A code below every level at bin 62 wraps onto bin 30.
     - high
     - ``BUCKETS = floor(512 / PHASE_BINS)`` with ``BUCKETS - 1`` levels, entry ``(bin / 2) * BUCKETS + bucket``
     - ``sweep`` (deepest and shallowest bucket at the last bins, against the model); model tests at 32, 64 and 128 bins
   * - R2
     - Burst edges every 21 or 33 cycles restart the count after an even bin. The even bank then needs three accesses in two cycles and loses an update.
     - high
     - bin 0's row in registers, so each bank strictly alternates read and write; readout and clear only while the logger is stopped; a low-half read captures the 64-bit entry
     - ``sweep`` (spacings from 1 to beyond ``PHASE_BINS``, totals against the model); ``ahb_rules`` (read and clear while logging end with ERROR)
   * - R3
     - Steering once per window after a search is about 28 cycles from code to step, far over 8.
     - high
     - every sample votes at edge 5, step at edge 6, the 24-bit add at edge 7, the gate at edge 8
     - ``workload`` (FIGURE ``droop_to_gate_cycles`` for the steering and trip paths)
   * - R4
     - A registered ``vec_ready`` loads a new pair over one that was not taken.
     - medium
     - ``vec_ready`` reaches ``vec_valid`` and the lane clock-gate enables through one gate level; a stall re-reads the pattern word
     - ``backpressure`` (random readies, single-cycle drops, long stalls, every pair in order)
   * - R5
     - A long ``wready`` stall or a core reset mid-burst leaves write beats without a source.
     - high
     - W beats made in clk_mem from a seed copy per burst and the beat address
     - ``axi`` (random stalls, data and signatures against the model); ``reset_core`` (core reset mid-write-burst)
   * - R6
     - A memory reset alone left AXI transactions open at the slave.
     - high
     - ``mem_rst_n`` resets the whole AXI interface, slave included; the integration notes say so
     - ``reset_mem`` (reset mid-traffic, a transaction right after release)
   * - R7
     - An AHB write in the first cycle after ``ahb_hresetn`` rises was completed OKAY and dropped.
     - medium
     - ``ahb_hresetn`` is synchronous to hclk; the front end takes it directly and inserts wait states
     - ``reset_ahb`` (write and read in the first cycle after release)
   * - R8
     - No buffer tree holds 280 to 350 ps at SS, TT and FF together.
     - high
     - both trees from SLVT BUFx16f to about 300 ps at TT, matched within 28 ps at TT; SS and FF window figures reported as misses (``runs/clock-trees.rst``)
     - clock report of the routed database at SS, TT and FF
   * - R9
     - A lane 35 ps after its domain's mean at TT reads about 50 ps at SS.
     - medium
     - port registers within 20 ps of the mean at TT; lane gates at equal depth; AXI registers on one subtree
     - sign-off clocks check; port-register spread in the clock report
   * - R10
     - Chains out of proportion to the domains' flops set shift time by the longest chain.
     - low
     - 16 chains shared by flop count after synthesis, balanced within each domain
     - floorplan and scan check (chain lengths); scan shift simulation
   * - S1
     - With the target at bin 5 of a 20-cycle period, 5 bins vote early and 14 late, so a droop that peaks on target still pushes the step late.
     - high
     - only bins within ``SPAN`` of the target vote, the target bin does not; software keeps ``SPAN`` within both sides of the period. The step still rises through the early bins and falls through the late ones, so the phase gains a little in each window and the loop settles with an offset that depends on the droop's shape and ``GAIN``; this is left as a property of the loop
     - ``steer`` (symmetric droop about the target gives no net step change over the window)
   * - S2
     - The write seed was taken from the lane at a time set by the slave's stalls, so read-back signatures could not be predicted.
     - high
     - one seed per run; beat data is a function of the seed and the beat address only
     - ``axi`` (the same table under two stall patterns gives the same memory contents and signatures)
   * - S3
     - A one-cycle ``vec_ready`` stall at full rate lost the word in flight, since holding the address repeats the next word.
     - high
     - a 128-bit hold register per lane catches the word in flight, and the macro re-reads while the hold register is full
     - ``backpressure`` (single-cycle drops at one pair per cycle)
   * - S4
     - A trip after the burst had ended suppressed nothing, and the next carry reopened the gate.
     - high
     - the trip is latched in ``STATUS.TRIPPED``, has priority over every carry and ends the running burst
     - ``trip``
   * - S5
     - The bin of a sample was undefined by four cycles between the phase detector and the logger.
     - medium
     - the bin is attached at the port register and travels with the code; bin 0 is the code of the burst edge's cycle
     - ``sweep`` (histogram entries and ``BIN[b]`` against the model)
   * - S6
     - The 16-bit bin accumulators overflow after about 258 windows, and the deepest bin is then wrong.
     - medium
     - all accumulators halve when any reaches 32768
     - ``halving``

ECO 1: monitor mask
-------------------

The plan of ECO 1 (Nowra-DSS plan, section ECO 1) was reviewed once before the ECO was made. Each finding below names the fix taken into the plan and the run that covers it. The ``mask`` run is the ECO's own testbench run, added by the ECO's bench patch and part of the mainline bench since release 1.3. Sign-off runs named ``nowra_dss_eco1`` use the ECO's configuration, which judges the patched copy of the RTL and bench that make writes under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Every core configuration register loads through its own clock gate. Hung on a plain leaf, the mask flops load write data every cycle. Hung on an ``OFFSET`` register's gate, a write to 0x00A0 does nothing and the next ``OFFSET`` write lands in the mask.
     - high
     - ``MON_MASK`` is built like the other configuration registers. Its gate and enable logic are copied from the patched RTL's netlist, and the gate hangs on the nearest clk_core leaf that drives clock gates alone and clocks no port register (``clknet_leaf_16``), with a branch buffer like the released gates. The frozen table lists the gate, the buffer and the flops as clock-tree additions.
     - equivalence of the ECO's routed netlist with the patched RTL's netlist and with the RTL (sign-off ``equiv`` and ``rtl`` of ``nowra_dss_eco1``, and ``make eco-equivalence``); ``mask`` (writes to ``OFFSET0`` to ``OFFSET3`` and ``MON_MASK`` in turn, all five read back after every write)
   * - E2
     - With only the netlist changed, the ECO's sign-off would compare the ECO netlist with the released RTL, which has no mask, and run the released bench, which expects ERROR at 0x00A0.
     - medium
     - make writes a design description of the patched copy, and ``signoff/nowra_dss_eco1.toml`` names it. The release's modes, macros, scan, structure and crossings stand in an include that both configurations share, and the ECO's configuration repeats the power settings.
     - whole sign-off of ``nowra_dss_eco1``: ``rtl``, ``bench``, ``coverage`` and ``mutants`` on the patched design
   * - E3
     - With the mask forced to 255 at edge 2, mask 0x0001, ``TRIP_LEVEL`` 0, offsets 0 and every code 0xFF, monitor 0 ties with the others, wins on the lower index, trips and is named in ``TRIP_MONITOR``. With every monitor masked a sample trips with no monitor.
     - medium
     - the mask bit is the top bit of the compare key through edges 3 and 4; a sample with every monitor masked has droop 0 and no monitor and never trips
     - ``mask``: the tie case above (the trip names monitor 1); every monitor masked at ``TRIP_LEVEL`` 0 (no trip, ``TRIP_MONITOR`` unchanged, bucket 0 only); the deepest monitor masked in mid-window with ``BIN[b]``, ``DEEPEST``, the histogram and ``TRIP_MONITOR`` against the model
   * - E4
     - Incremental routing also moves neighbouring wires and clock trunks, and the ECO's cells land beside the monitor port registers, where ``mon_code[107]`` into ``u_mfe.port_code[13][3]`` already has the worst functional hold at SS.
     - medium
     - after the patch is routed, the release's own repair stages run on the whole design: setup at SS, then hold at FF in each mode in a session of its own, with the release's margins. The trial route's count of rerouted nets bounds the ECO's goal.
     - whole sign-off of ``nowra_dss_eco1`` (setup and hold at every corner in both modes); ECO run record (``runs/eco1.rst``) with the paths that moved
   * - E5
     - A frozen table that kept only ports, pins, pin order and outline, which the ECO does not change, while its except list named removed cells and new sinks, would fail on names that match nothing.
     - low
     - the table keeps placement and clock tree too, and its except list holds exactly what those report: the 377 released cells that the patch removes, and the 39 clock-tree additions. The patch finder writes the list (``scripts/eco_patch.py --frozen``).
     - ``frozen`` in the whole sign-off of ``nowra_dss_eco1``

Release 1.3: 1.1 GHz speed grade
--------------------------------

The speed grade's plan (Nowra-DSS plan, section Release 1.3) was reviewed once before the first layout at 0.909 ns. Each finding names the fix and the run that covers it. ``nowra_dss`` and ``nowra_dss_1100`` are the two grades' sign-off configurations, which judge the same layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bench runs hclk at 5.0185 clk_core periods, so at 0.909 ns it runs at 4.562 ns. Stated as 5.0 ns the bench check fails (period not within 1%), and against an SDC of 5.0 ns the power check fails (a clock faster than the SDC's).
     - high
     - the 1.1 GHz grade's design description (``design_1100.json``, written by ``scripts/grade_design.py``) and its constraints both give hclk 4.562 ns, which covers the fabric's 200 MHz; the 5.5:1 ratio of the part is not simulated
     - whole sign-off of ``nowra_dss_1100``: ``bench``, ``power`` and ``sdc`` with hclk at 4.562 ns
   * - G2
     - The mode tables that carry the period variables sat in the include that both configurations share, and included files cannot override each other, so one grade would read the other's periods.
     - high
     - each configuration has its own mode tables with ``CLK_CORE_PERIOD``, ``CLK_MEM_PERIOD`` and ``HCLK_PERIOD``; the shared include keeps macros, scan, structure, crossings and clock relations
     - whole sign-off of both configurations from one ``make signoff``; the constraints as read at each grade (the sign-off's timing folder) show that grade's periods and bounds
   * - G3
     - ``phd_max_tree`` registers every second level and the root, so the worst path is one stage of two 16-bit compare-selects. An incremental maximum would fail in every halving and clear cycle.
     - medium
     - the tree's stages are rebalanced within DEEPEST's latency of at most 10 cycles, the lower-bin tie rule and the four-cycle reset flush
     - the locked bench's ``halving``, ``sweep`` and ``reset_core`` runs, unchanged; placed and signed-off setup at SS on the tree (``runs/speed-grade.rst``)
   * - G4
     - Once ECO 1 is merged, its bench patch no longer applies, so ``make test`` and ``make handoff`` would stop.
     - medium
     - the merge takes the ECO configuration, its patches and their make targets off the mainline; release 1.2 stays buildable from commit db2b61a; the patch finder and layout stage stay
     - ``.ci/run`` on a clean clone after the merge; ``make handoff`` and ``make signoff`` on release 1.3; release 1.2's commit rebuilt (``runs/release-1.3.rst``)
   * - G5
     - The port budgets stay in picoseconds, so ``vec_ready`` and the monitor inputs lose the whole 91 ps, and neither can be registered.
     - medium
     - a physical plan for both from their 1.0 GHz slack, written before the first layout (plan, section Port paths)
     - placed and signed-off setup at SS and hold at FF on ``vec_ready`` and ``mon_code`` at 1.1 GHz, with the 1.0 GHz figures (``runs/speed-grade.rst``)
   * - G6
     - With the reset bounds left at 1,000 and 2,000 ps they are 10% loose at the faster grade, and no limit catches it.
     - low
     - the bounds of ``core_rst_n`` and ``mem_rst_n`` follow the same period variables as the crossing bounds
     - the constraints as read at 1.1 GHz show 909 and 1,818 ps bounds (``runs/speed-grade.rst``)

Release 1.4: hold, area and power recovery
------------------------------------------

The recovery plan (Nowra-DSS plan, section Release 1.4) was reviewed once before the first recovery layout. Each finding names the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A hold stage after the recovery step can take a recovered path under the setup floor: a port path recovered to +40 ps at SS that is routed again and given a delay cell of about 25 ps at SS ends near +15 ps with no later setup step.
     - high
     - swaps that change a footprint come before the last hold stage and the detailed route; on the routes only same-footprint SLVT-to-LVT swaps on data paths, at a floor of 40 ps at SS; hold repair of the placed and globally routed stages keeps 30 ps of setup at SS; hold is repaired last
     - routed sign-off of both grades: setup at SS with no path at 1.1 GHz under +30 ps, hold at FF in both modes (``runs/recovery.rst``)
   * - P2
     - A rule of no worse insertion at any corner fails on any rebuilt tree, and the port-register skew, the clock figure nearest its allowance, was not on the list.
     - medium
     - insertion at TT inside the window and within 5 ps of release 1.3.1's, the SS and FF misses no more than 5 ps larger; port-register skew at SS on the no-worse list; the clock lever is gating at the enables, and the trees' buffer and method stay; from release 1.4.1 the match is trimmed on the routes, where root buffers of the earlier tree go from SLVT to their LVT twins (stage ``clock_trim``)
     - ``make checks`` (insertion, match, skew at three corners) and sign-off's ``clocks`` check, before and after (``runs/recovery.rst``)
   * - P3
     - The port budgets count from the mean scan_clk arrival, so a later scan_clk root moves the scan outputs' hold by nothing, and a chain ordered from its latest leaf to its earliest moves the deficit into the ports.
     - medium
     - the cause of the output hold cells is traced from the end flop's arrival against the mean before any fix; a reorder's cost counts the link, scan_in and scan_out deficits, each port taken as a flop at the mean
     - the hold report by class before and after, and hold at FF in shift on every scan input and output (``runs/recovery.rst``)
   * - P4
     - No check sees the chain rules after a reorder: CI's scan check runs before it, and in shift every flop sees scan_clk, so a chain stepping between domains passes the shift simulation, equivalence and the scan-enable proof.
     - medium
     - each flop's domain comes from its functional tree's root; ``make signoff`` checks one domain a chain, lengths within one flop inside a domain and no chain ending on a synchronizer's first stage, on the routed netlist
     - ``make scan-chains`` in ``make signoff``, and ``make scan-chains-bad``, which must see it refuse a chain that steps between domains
   * - P5
     - The macros have a typical view only, so a path through them reported at +30 ps can lose about 75 ps that is not modelled.
     - medium
     - recovery touches no cell on a path that starts or ends at a macro pin, and those paths keep at least release 1.3.1's slack; from release 1.4.1 the global route's setup repair and the functional mode's routed hold repair see each macro path with its release 1.3.1 figure taken off its slack (``flow/macro_guard.tcl``); figures through the macros stay estimates
     - ``make macro-paths`` on the routed database before and after (``runs/recovery.rst``, sections Macro paths and Second round)

Release 1.5 and ECO 2: spare cells and a metal-only ECO
-------------------------------------------------------

The plan of the spare-cell base and of ECO 2 (Nowra-DSS plan, sections Release 1.5 and ECO 2) was reviewed once before the first layout with spares. Each finding names the fix and the run that covers it. ``nowra_dss_eco2`` and ``nowra_dss_1100_eco2`` are the ECO's sign-off configurations at the two grades.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - One cluster of the mix is 15 cells and about 1.4 um2. A 15 um reach to every register needs 42 to 72 clusters, 58 to 95 um2, where run9 sits at 52.3% of a 52.5% ceiling.
     - medium
     - area and pitch derived together from the LEF and run9's 52.28%: 30 clusters, 44.9 um2, 456 instances, a 7 by 3 grid of 34.4 by 32.8 um and three clusters more at each of four named register groups; reach 15.1 um at the 90th percentile and 22.0 um at most for the registers open to spares, stated before the first layout; after the first layouts 25 clusters, 37.7 um2 and 381 instances, put in after placement, with a reach of 15.8 and 26.1 um (``runs/spares.rst``)
     - routed utilization of release 1.5 within 51.5 to 52.5% (``make checks``, sign-off) and the spare table by type and region (``runs/spares.rst``)
   * - M2
     - A non-scan spare flop cannot be stitched into a chain by metal, and the mix has no clock gate. A used spare keeps its name, so a name exclusion lets a clocked flop off every chain pass the scan checks while full scan is lost.
     - medium
     - the cluster flop is SDFHx1 with CLK, D, SI and SE tied low; an ICGx1 in the clusters at the configuration and status registers; the scan stitch and the scan checks leave a flop out only while its clock pin is on a tie net
     - the bad cases of ``make scan-shift``, ``make scan-enable``, ``make scan-chains-bad`` and ``make check-floorplan-bad``, each with a spare flop whose clock is joined to a clock net and which lies on no chain
   * - M3
     - Routing the ECO on release 1.5's database with the layers set to M2 to M5 stops on old guides on M6 and M7, holding the other nets as special wiring from the database crashes, and a restore that changes any held shape fails sign-off's held layers.
     - medium
     - route in a scratch session read from release 1.5's DEF, splice only the changed nets' wiring into a copy of the release DEF and read the final database from it; changed nets with wires on M6 or above keep them and gain only M2 to M5 branches, listed before the route
     - sign-off's frozen check with base_layers and the held layers, and nets_rerouted within its goal, for ``nowra_dss_eco2`` and ``nowra_dss_1100_eco2``
   * - M4
     - A bound on rerouted nets from the netlist difference misses the 16 to 32 tie nets that the mapped spares leave.
     - low
     - the bound comes from the database's connection difference after mapping: new nets, existing nets whose pins change, and every tie net that a mapped spare leaves
     - the nets_rerouted goal of both ECO configurations
   * - M5
     - A GDS layer comparison of the project's own, with a moved-cell test, would copy a sign-off check.
     - low
     - no comparison check of our own; sign-off's frozen base_layers and held layers, with drc and lvs, prove the reused masks, and the run record lists the layers that the ECO changed, from the changed nets' wiring
     - the ECO configurations' frozen check and the layer list in ``runs/eco2.rst``

Release 1.7: ECO 2 in the mainline, and the derivative nowra_dss_w256
---------------------------------------------------------------------

The plan of the merge and the derivative (Nowra-DSS plan, section Release 1.7) was reviewed once before the derivative's first layout. ``nowra_dss_w256`` and ``nowra_dss_w256_1100`` are the derivative's sign-off configurations at the two grades.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The integration notes give the block 2.0% of drop per rail and the chip grid 1.0%. A derivative at 2.6% on VDD at a pattern macro (6.6 mW at 1.1 GHz against 3.3 mW) passes the 3% limit, and with the chip's share the total is 3.6%.
     - high
     - the derivative aims at 2.0% per rail at both grades, like the mainline; the limit stays 3%, and the integration notes keep the chip grid's 1.0%
     - sign-off's static drop per rail at both grades of ``nowra_dss_w256``, against 2.0%, in the release record
   * - D2
     - The last word of lane 0 is taken and answered, the entry is read, and the synchronized core reset clears the pending write-back before it happens. The transfer ends OKAY, the entry keeps its old word through the reset, and the next run issues a stale pattern.
     - high
     - the store answers a table write only at the edge that writes the entry back, under the same synchronous reset as the write-back, so a reset before that edge meets the write as any table write in flight meets a reset in the mainline
     - ``tests/bench/pattern_rmw_tb.sv`` (run ``pattern_rmw``, an extra bench of the derivative's configurations), which writes both halves of one entry in each order and asserts ``core_rst_n`` in each cycle of the read-modify-write with the outcome at the ports checked against the interface note; ``make pattern-rmw-bad`` shows it failing on a store that answers at acceptance and writes back four edges later. A store that answers at acceptance and writes back at the next edge, or at the one after, loses no answered write: a reset early enough to stop the write-back also clears the acknowledge before hclk samples it, so the bench cannot tell it from the fixed store
   * - D3
     - At commit 740b577 ``tb/`` holds release 1.5's bench and ECO 2's bench change is a patch applied to a copy, so the lock check of release 1.6 compares its bench with the merged one and fails for all four of its configurations.
     - low
     - the release records say that a release before 1.7 rebuilds its databases from its own commit, and that its sign-off's lock check then fails
     - release 1.6's record and the README's list of releases
   * - D4
     - The two fakerams' Liberty files have the same clock energy, pin energy and leakage, so activity-based power gives a 256x256 the power of a 256x128. The same energy per bit read is not what the kit models.
     - low
     - 6 mW (6.6 mW at 1.1 GHz) per 256x256 is a pessimistic bound of our own, the statement's 12 mW for the pattern store in two macros, fed to the drop check by the derivative's limits
     - the plan's power section and the drop check's macro power in the release record
   * - D5
     - The mainline aims at most 2,047 hold cells and 2.47% of cell area. An aim of 2.47% alone passes 2,300 small delay cells at 2.4% of area.
     - low
     - both bounds for the derivative
     - ``make hold-report`` and ``make checks`` on the derivative's routed database
   * - D6
     - The bridge's handshake puts at least seven clk_core cycles between two table accesses, and the write-back ends one cycle after the access is taken. Wait logic for an access during a write-back stays uncovered, its mutants cannot be caught, and its cells serve no function.
     - low
     - no wait logic; the interface note gives the handshake spacing as the reason, and assertions in the store fail if a request meets a pending write-back or the held request changes under it
     - the assertions in every bench run on the derivative's RTL (sign-off's bench, coverage and mutant runs of ``nowra_dss_w256``), and the spacing in the interface note
   * - D7
     - A scan-shift or chain-rule failure on the derivative's database would not stop release 1.7 if only the four sign-off verdicts counted.
     - low
     - release 1.7 needs SIGNOFF PASS for all four configurations and the own checks passing on both databases
     - the own checks of both levels in ``make signoff`` and in the release record

The review also confirmed the macro sizes (33.25 x 84.0 and 16.72 x 84.0 um), the 256x256's pins on M4 along its x = 0 edge at a 0.144 um pitch (read data 0.05 to 36.8 um, write data 39.7 to 76.5 um, address and controls above), its timing arcs equal to the 256x128's (clock to read data 0.218 ns, setup and hold 0.050 ns), and the macro area of 5,586 against 5,618 um2.

Surviving mutants
-----------------

The mutation check of the sign-off command was run with its default draw at ``PHASE_BINS`` 64 and 80, and again at 102. At each size it catches 29 of 30 mutants over all modules and 18 of 20 in control logic, against bars of 26 and 14. At 102 bins two mutants of the draw were replaced by new ones. Mutant 6 (the ``answer`` condition of the memory bridge's target) was proved to change no output, and mutant 2 (``fetch_zero`` stuck at 0 in the logger) was set aside without proof, by the command's rule for a change that reaches only a RAM's pins or reads that no output uses. Both replacements (mutants 30 and 31) are caught. The survivors at 102 bins are the same three as at 80, and they have no test. On ECO 1's patched design (sign-off of ``nowra_dss_eco1``) the draw again catches 29 of 30 and 18 of 20, with the same three survivors, and the two mutants drawn in the changed front end are caught (first by the ``steer`` and ``trip`` runs). Two of them change no port at all, and the third changes ``READS`` only after 2^31 read bursts. The check simulates each mutant on a flattened netlist that keeps no internal signal names, and the testbench does not reach inside the design, so an internal assertion could not see them there either. Release 1.3's RTL changes moved the draw. Its mutant 0, one group's halving flag copy held low (``'!halve[g] && sample_near'`` stuck at 0), survived the locked bench, whose ``halving`` case puts droop into bins 0 to 31 only, so a stuck copy for any group from 4 to 12 went unseen. It is caught by a bench of its own beside the locked one, ``tb/extra/halving_groups_tb.sv`` (run ``halving_groups``), which puts droop into all 102 bins, drives bin 0 across 32768 once and reads back every ``BIN`` register and ``DEEPEST``. Copies with the flag held low in group 0, 6 or 12, or in all groups, each fail it. The survivors of release 1.3's draw (sign-off of ``nowra_dss_1100`` on commit c659048) are 26, 100 and 107, of the same kinds as the three below: the bin whose enable is held open is now bin 46, and mutant 107 is the old 106 on the same line. Release 1.3.1's RTL changes left the draw as it was: on commit 9fb63ca mutant 0 is caught by the ``halving_groups`` run, and 26, 100 and 107 survive (sign-off of ``nowra_dss_1100``). Release 1.4's clock gates in the deepest-bin tree moved the draw once more. Its mutant 9, bit 8 of a level-4 compare of the tree held at 0, passed the locked bench and the ``halving_groups`` bench, because neither loads the tree's groups in the orders that decide those compares. It is caught by a second bench of our own, ``tests/bench/deepest_pairs_tb.sv`` (run ``deepest_pairs``), which loads every node of the registered levels 2, 4 and 6 so that each of its four parallel compares decides ``DEEPEST``, won, lost and tied. On commit ffbcd18 the survivors are again 26, 100 and 107 (sign-off of both grades).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no test catches it
   * - 26
     - ``select`` stuck at 1 in the clock-gate enable ``rst | clear | halve | select`` of bin 14's accumulator (in release 1.3's draw, bin 46's ``load`` stuck at 1, the same change)
     - The gate then opens in every cycle. In a cycle with no sample in the bin, no halving, no clear and no reset, the accumulator loads ``count + 0``, which is its own value, so ``BIN[14]``, ``DEEPEST`` and the halving stay as they are and only clock power rises. The interface note does not say when an accumulator's clock may run, so an assertion on the enable would only repeat the RTL. A trial of the ``halving``, ``sweep`` and ``workload`` runs, not kept, logged the AHB and AXI outputs in every cycle and gave the same log for the RTL and for this mutant.
   * - 100
     - bit 31 of the ``READS`` increment (``reads + burst_done``) stuck at 0
     - ``READS`` first differs at the 2^31st read burst. A burst has at least one R beat and R beats come at most once per clk_mem cycle, so that takes at least 4.3 s of simulated time, which is 12 to 20 hours at the bench's 60 to 100 us of simulated time per second. The counter can't be preset, because ``READS`` is read-only and ``SIG_CLEAR`` and the memory reset only set it to 0.
   * - 106 (107 in release 1.3's draw)
     - the hclk reset of ``u_ctl_ahb.u_mem_bridge.req`` lost (its ``if (rst)`` stuck at 0)
     - An AHB reset that cuts a memory-register access before its acknowledge then withdraws the request in the second hclk cycle of the back-end reset instead of the first. The memory domain sees the request for at least one hclk period in both cases, so the access completes in both, and the interface note leaves the effect of a cut access open. Within the shortest reset of four cycles the crossing is idle again, so the transfer after release is the same. A trial bench, not kept, placed 480 AHB resets of 3 to 6 cycles at 0 to 4 wait states into memory-register reads and writes. The request stayed high one cycle longer in 286 of them, and the AHB and AXI outputs were the same, cycle by cycle, on the RTL and on the mutant.
