Release 1.5: spare cells
========================

Release 1.5 is release 1.4.1's design, constraints, outline and flow with 25 clusters of spare cells in the layout (Nowra-DSS plan, section Release 1.5). The spares are put in at the end of the detailed placement stage, into free sites while every other cell is held, and every later stage legalizes them with the rest. Gates, clock gates and tie cells are dont_touch, the scan flops are not, and every input of a cluster sits on its TIELO or TIEHI. The trials below decided the count, the stage that puts the spares in and the corners of the routed hold repair. Every trial was built with ``make gds`` at eight threads from the commit of its row in ``runs/runs.rst``, unless it says otherwise.

Trials
------

t1, 30 clusters put in after global placement and legalized with the rest, both hold stages timing SS beside FF
    Routed utilization came to 52.57%, over the 52.5% ceiling. The functional mode's hold stage found 368 ends under its margin in the pass that guards the paths out of the macros, against 54 in run9, and added 370 delay cells. The guard takes each macro's release 1.3.1 hold slack at FF off its paths by a derate of the macro's clock-to-output, which the timer applies at every corner, and at SS those paths have less hold slack than at FF, so the guard padded them at SS. The router can't set a derate or an uncertainty for one corner, and a single scene with the fast libraries for hold and the slow ones for setup read every path wrongly (hold -134.7 ps and setup -56.9 ps on run9's database, where sessions of one corner read +9.1 and +42.1 ps). The functional mode's hold stage stays at FF alone, and the shift mode's, which has no guard, times SS beside FF.

t1b, the same with the functional hold stage at FF alone
    Utilization 52.502%, 0.6 um2 over the ceiling. The clock trees had changed: the tree builder made 428 buffers where it made 397 in run9, and the tree stage sized 53 clock gates to ICGx8DC SLVT where run9 had 24, 40 um2 of clock cells more. The spares, legalized with the rest, had moved registers by fractions of a micron, and the tree builder's clustering does not follow small moves smoothly. The plan's budget of 19 um2 for such changes was used up by these alone.

t2, 25 clusters
    The clusters at the named registers came first and a grid site was dropped within 15 um of any cluster, which keeps the reach (15.8 um at the 90th percentile of the registers open to spares, against 15.1 um with 30) with 7.2 um2 less. Utilization 52.54%: the trees changed again, by 38 um2 of cells more than run9's (delay cells, clock gates and buffers).

t3, 25 clusters put in after detailed placement, into free sites with every other cell held
    The tree stage's log is the same as run9's line by line, and routed utilization is 52.40%. Hold cells 1,792 (2.06%), SLVT 1.49%, every macro path at release 1.3.1's slack or more, and the clock figures within run9's plus 1 ps. This is release 1.5's flow. The whole sign-off of t3 was not used: a scan check run at four threads in the same folder rebuilt the layout under it.

.. list-table:: Routed figures of the trials against run9 (own checks)
   :header-rows: 1

   * - Figure
     - run9
     - t1
     - t1b
     - t2
     - t3
   * - Clusters, spare area um2
     - 0
     - 30, 44.9
     - 30, 44.9
     - 25, 37.7
     - 25, 37.7
   * - Routed utilization
     - 52.28%
     - 52.57%
     - 52.50%
     - 52.54%
     - 52.40%
   * - Buffers that the tree builder made in the three trees
     - 397
     - 428
     - 428
     - 406
     - 397
   * - Hold cells
     - 1,810
     - 2,108
     - 1,792
     - not taken
     - 1,792

Spares
------

.. list-table:: Spare cells by region (``make spare-table`` on release 1.5's database)
   :header-rows: 1

   * - Region
     - Clusters
     - Cells
     - Area um2
   * - grid, 7 by 3 over the standard-cell rows
     - 13
     - 195
     - 18.76
   * - core domain's configuration and status registers (``u_ctl_core``), with a clock gate
     - 3
     - 48
     - 5.12
   * - memory domain's configuration and status registers (``u_ctl_mem``), with a clock gate
     - 3
     - 48
     - 5.12
   * - scheduler (``u_bsc``)
     - 3
     - 45
     - 4.33
   * - traffic generator's counters
     - 3
     - 45
     - 4.33
   * - total
     - 25
     - 381
     - 37.66

Each cluster holds one INVx1, BUFx2, NAND2xp33, NOR2xp33, AND2x2, OR2x2, XOR2xp5, XNOR2xp5, AOI21xp33, OAI21xp33, NAND4xp25, NOR4xp25, SDFHx1, TIELOx1 and TIEHIx1, all LVT, and the six clusters at the configuration and status registers an ICGx1 as well: 25 of each type, 6 clock gates, 381 cells.

.. list-table:: Distance from a register to the nearest cluster, um (``make spare-table`` on release 1.5's database)
   :header-rows: 1

   * - Registers
     - Count
     - Median
     - 90th percentile
     - Largest
   * - open to spares (outside the keep-outs)
     - 4,633
     - 9.2
     - 15.8
     - 26.1
   * - all, including those under the north room and in the macros' pin rooms
     - 9,439
     - 13.9
     - 34.1
     - 49.1
   * - configuration, status, scheduler and traffic counters
     - 1,242
     - 8.3
     - 25.9
     - 36.7
   * - ``DROPPED`` and ``ERRORS``
     - 66
     - 5.7
     - 10.0
     - 14.8

Scan checks
-----------

The scan stitch never sees the spares, which come after it. The floorplan check, the scan-shift simulation, the scan-enable proof and the chain rules leave a flop out only while its clock pin is on a net that a tie cell drives, and each says how many it left out (25 on release 1.5). Each has a bad case with a spare flop whose clock is joined to a clock net and which lies on no chain, and each refuses it: the floorplan check and the chain rules as a flop on no chain, the shift simulation on the count of clocked flops against the chain order, and the scan-enable proof because the spare's SE is tied low. CI's first run of the scan-enable proof on the placed netlist passed two older bad cases, whose change went to the netlist's first flop, a spare left out of the proof. They now change the first clocked flop.

Routed hold repair
------------------

The shift mode's routed hold stage times setup at SS in the same session as hold at FF and keeps 30 ps of setup at SS. With both corners loaded the router read hold at FF 0.5 ps lower than in a session of FF alone on run9's database (8.58 against 9.11 ps), so it serves. The functional mode's stage stays at FF alone for the reason of t1, and the README keeps finding P1 open for it.
