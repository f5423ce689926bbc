ECO 1: monitor mask
===================

ECO 1 adds ``MON_MASK`` to release 1.1 (Nowra-DSS plan, section ECO 1). Release 1.1's RTL, bench,
constraints and flow are unchanged, and ``make gds`` still builds its routed database. The ECO starts from
that database: ``make eco-gds`` applies the RTL patch to a copy, synthesizes it with the released script,
finds the netlist patch (``scripts/eco_patch.py``), puts it into the database
(``eco/monitor_mask/patch.tcl``), and runs the release's repair stages on the result. Each stage takes well
under two minutes at eight threads. The figures below come from the ECO's own checks and from the whole
sign-off of ``nowra_dss_eco1`` on the final database, at the commit named in ``runs/runs.rst``.

The patch
---------

The patch finder compares the released routed netlist with the patched RTL's netlist at every register,
clock-gate enable, macro input and output port, with ``scan_en`` and ``test_mode`` held at 0. Random values
set apart 63 changed points. Of the points that agreed, 2,891 have a cone with a net that random values
seldom set, and Z3 found 17 of those changed, all in the register read path and the hclk decode of 0x00A0:

.. list-table::
   :header-rows: 1

   * - Points
     - Count
   * - changed, front end at edges 3 and 4 (``group_code``, ``group_index``, ``min_code``, ``min_index``)
     - 52
   * - changed, trip compare (``trip_hit``, ``trip_monitor``)
     - 5
   * - changed, register read data (``u_ctl_core.u_bridge.ack_rdata[15:0]``)
     - 16
   * - changed, hclk decode (``ahb_hresp``, ``ahb_hreadyout``, ``core_attached``, ``mem_attached``, the
       core bridge's request, and the enables of two clock gates)
     - 7
   * - new flops (``MON_MASK``, ``level_masked``, ``group_masked``, ``min_masked``) and the mask's clock gate
     - 38

It copied 483 cells of logic back from these points and reused 524 nets of the released design, sending 110
candidate matches in cones that random values seldom reach to Z3 first. 377 released cells then drove
nothing and were removed, one of them a hold cell.

Estimate against result
-----------------------

The estimate was written into the plan before the first ECO run, from the patch finder on the netlists.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's frozen check)
     - Estimate and goal
     - Result
   * - Cells added
     - at most 600
     - 534: the patch's 521 (483 logic cells, 37 flops, the gate), the gate's branch buffer, 12 hold cells
   * - Cells removed
     - at most 400
     - 377
   * - Cells moved
     - 0
     - 0
   * - Cells resized
     - at most 40
     - 0
   * - Nets rerouted
     - set from the trial route: at most 1,740
     - 1,580

The frozen check keeps ports, pins, pin order, outline, placement and clock tree. Placement reports the 377
removed cells and the clock tree the 39 additions (16 mask flops, their gate and branch buffer, and the 21
flops of the masked compare keys), and the except list holds exactly these.

Runs
----

Every trial built the ECO on the same released database. Those that decided something:

1. **No branch buffer.** The patch routed clean, but the new gate drove its 16 flops directly, and the tree
   check read 164.7 ps of slew at their clock pins (``CTS-0972`` in the setup stage). The tree stage had
   given every released gate a BUFx16f for its registers, so the layout script now does the same.
2. **Gate as synthesized.** With the buffer, clk_core skew was 82.0 ps at SS (limit 80) and 62.1 ps at TT,
   since the mask flops were clocked 36 to 41 ps late. The gate was an ICGx1 on a register leaf, while the
   released gates had been sized by the placement-stage repair and sit on leaves that drive gates alone.
   The partial sign-off of this database also failed ``electrical:port_buffers``: a copied cell read
   ``ahb_hresetn`` straight from the port, because the port's net carried the same values as its buffer's.
   The frozen check listed the removed cells and clock-tree additions that now stand in the except list.
3. **Gate sized like its neighbour.** The new gate takes the master of the nearest released gate
   (ICGx3 LVT, like ``u_ctl_core.u_trip_level``'s), and the patch finder ranks an input port's own net last.
   The mask flops were still 31 ps late at TT (346 ps against 315 ps), and the floorplan check failed the
   chains: all 16 mask flops had joined one chain, so the clk_core chains ran from 583 to 600 flops.
4. **Gate on a leaf of gates, chains balanced.** The gate now hangs on the nearest clk_core leaf that drives
   clock gates alone (``clknet_leaf_16``), and each new flop joins a shortest chain of its clock. The layout
   script stopped at a released scan link that passes a hold cell, which it now follows.
5. **Own checks pass.** clk_core skew 26.2 ps at SS, chains of 586 and 587 flops, 12 hold cells. The whole
   sign-off failed ``equiv``: ``u_ctl_core.u_bridge.ack_rdata[3]``'s next state differed from the patched
   RTL's netlist. The patch finder had read the macros' bus pins, which connect to concatenations, as no
   connection, so their read data looked undriven and constant, and a cut was matched to the wrong net
   (``_09958_`` in place of ``_08876_``). The finder now reads bus pins bit by bit and refuses a netlist in
   which a net with loads has no driver. The same finder, run between the ECO's netlist and the patched
   RTL's netlist, found that register changed and no other, and on the final netlist it finds none.
6. **Final.** 521 cells from the patch, the same 377 removed. ``make eco-equivalence`` proves the routed
   netlist equal to the patched RTL's netlist register by register (3 s) and to its reference (12 s). The
   whole sign-off passed every check but ``power`` and ``ir``, whose workload named the release's run, and
   ``record``, which had no row yet. With the workload named after the ECO's run, the whole sign-off with
   ``--record`` gave SIGNOFF PASS on 29 checks (record not compared, as it wrote ``runs/signoff.csv``), with
   IR drop 1.84% and power 43.4 mW, as in the release.

Timing before and after
-----------------------

The release's repair stages ran on the patched database as they do in the release. Setup at SS needed no
repair. Hold at FF in the functional mode found 12 endpoints under the 9 ps margin, and one delay cell each
brought every end to +9.2 ps in one round. The shift mode found none under its margin.

- ``u_ctl_ahb.ahb_hresp``, a changed register, at -16.5 ps: its copied cone is faster than the one it
  replaced.
- The scan inputs of five new flops (``u_ctl_core.u_mon_mask.q[2]`` and ``q[4]``, ``u_mfe.group_masked[3]``,
  ``u_mfe.level_masked[5]`` and ``[7]``) and of five released flops that now follow a new flop in their
  chain (``u_ctl_core.offsets[0].u_offset.q[16]``, ``offsets[1]...q[16]``, ``offsets[3]...q[20]``,
  ``u_ctl_core.u_steer.q[14]`` and ``u_mfe.level_code[11][3]``).
- One monitor port register, ``u_mfe.port_code[3][4]``, whose data input was not changed. Its hold fell under
  the margin with the rerouting around the new cells, and one delay cell mended it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 (commit 792d903)
     - ECO 1
   * - setup/func/SS (ps)
     - +70.0
     - +70.1
   * - hold at FF, func and shift (ps)
     - +8.5 and +8.5
     - +8.5 and +8.5
   * - hold at TT, func and shift (ps)
     - +16.1 and +16.1
     - +16.1 and +16.1
   * - hold at SS, func and shift (ps)
     - +15.7 and +28.5
     - +15.9 and +28.4
   * - clock-pin slew at TT (ps)
     - 24.2
     - 24.2
   * - hold cells
     - 1,976 (2.47%)
     - 1,987 (2.47%)
   * - SLVT share
     - 9.36%
     - 9.33%
   * - placed instances
     - 47,720
     - 47,877

The worst paths are those of the release, apart from hold at SS in the shift mode, now from ``scan_in[8]``
into ``u_oex.u_lane1.g_operand[1].bits[55]``. The worst functional hold at SS is still ``mon_code[107]``
into ``u_mfe.port_code[13][3]``: the new flops of the front end sit among the monitor port registers but
hang on leaves without port registers, and this path gained 0.2 ps. In trial 2, with the gate on a register
leaf, it had lost 1.2 ps (+14.5 ps).

Not done
--------

- The patch finder's proofs assume the Liberty functions it reads; the sign-off's ``equiv`` and ``rtl``
  checks and ``make eco-equivalence`` judge the result independently.
- The insertion window is missed at SS and FF as in the release (``signoff/pending``).
