Derivative nowra_dss_w256 and the mainline with ECO 2
=====================================================

Release 1.7 lays out two levels with one flow: the mainline ``nowra_dss`` with ECO 2 merged, and the
derivative ``nowra_dss_w256``, whose pattern store is two ``fakeram7_256x256`` macros (Nowra-DSS plan,
section Release 1.7). Both are built at 1.1 GHz with eight threads. Each trial below is a whole ``make gds``
of one level on a clean build folder at the commit named, judged by ``make checks``, ``make hold-report``,
``make macro-paths`` and the flow's timing report (setup at SS, 1.1 GHz). Utilization counts standard cells,
taps, spares and macros over the 28,482 um2 core.

Trials
------

.. list-table:: Derivative
   :header-rows: 1

   * - Trial
     - Commit
     - Utilization
     - Hold cells
     - SLVT
     - Setup
     - What it showed
   * - w1
     - 29f216b
     - 53.0%
     - 2,475, 2.81%
     - 4.03%
     - -
     - The store merged write data from either macro's read data, so 256 paths crossed the die between the macros. The guarded setup repair found 532 failing ends at the write data, added 824 buffers and kept 1,241 SLVT cells on macro paths. The tree stage's shift hold repair padded every vector output (733 cells). 27 spare clusters.
   * - w2
     - 9309f87
     - 52.547%
     - 1,997, 2.30%
     - 1.41%
     - +40.9
     - Each macro writes back its own read data; the shift constraints are read again once the scan legs stand. 25 clusters.
   * - w3
     - 469327a
     - 52.781%
     - 2,728, 3.10%
     - 1.46%
     - +41.0
     - No setup guard into the pattern macros. With the legs in place the tree stage still took a clk_mem register as the shift output reference, with no clock path in common with the vector's registers, and padded 468 outputs (761 cells) that the routed layout's reference left 28 ps in hand.
   * - w4
     - ab18a3f
     - 52.560%
     - 2,036, 2.28%
     - 1.50%
     - +40.8
     - Output hold in shift is left to the routed hold stage: the tree stage found 1 failing end instead of 718.
   * - w5
     - 9276774
     - 52.534%
     - 1,909, 2.18%
     - 1.50%
     - see sign-off
     - No hold guard out of the pattern macros, which had taken 139 cells on the lane hold registers. Hold out of the macros still reads 154.6 and 153.5 ps at FF. A sixth layout with every macro guard off gave 52.529%, so the guards are not the cause of the excess.
   * - w7
     - 92f695c
     - 52.525%
     - 1,860, 2.10%
     - 1.40%
     - +41.3
     - Release 1.5's pins from the table (see Pins). The layout of the sign-off runs below.
   * - w8
     - 41963ab
     - 52.464%
     - 1,701, 1.86%
     - 1.39%
     - +40.4
     - Hold repair takes the RVT delay cells (plan, section Delay cells). The hold area falls from 150.5 to 132.6 um2. Every macro aim met. The release layout.

.. list-table:: Mainline
   :header-rows: 1

   * - Trial
     - Commit
     - Utilization
     - Hold cells
     - SLVT
     - Setup
     - What it showed
   * - m1
     - 29f216b
     - 52.617%
     - 2,124, 2.39%
     - 1.53%
     - +43.0
     - 24 spare clusters. Setup into and out of pattern macros 2 and 3 and into the even histogram bank (55.9 ps against 81.0) under release 1.3.1's aims.
   * - m2
     - 9309f87
     - 52.6%
     - 2,209, 2.47%
     - 1.47%
     - +40.6
     - The guarded setup repair stalled 70 ps short on the paths from the pattern macros to ``pat_rdata``.
   * - m3
     - 469327a
     - 52.429%
     - 1,634, 1.96%
     - 1.55%
     - +42.4
     - The readback selects the lane's word and then the 32-bit word again. Every macro aim met but setup into the odd histogram bank, 67.3 ps against 85.8, where the functional routed hold stage put a delay cell on ``wd_in[62]``.
   * - m4
     - ab18a3f
     - 52.408%
     - 1,634, 1.90%
     - 1.59%
     - +43.3
     - The same odd-bank path at 78.9 ps. clk_core skew at SS 31.4 ps and its port registers within 17.4 ps of the mean, against release 1.5's 22.2 and 7.4 ps. Sign-off of ``nowra_dss_1100``: SIGNOFF PASS, setup +52.0 ps, drop 1.917% on VDD.
   * - m5
     - 92f695c
     - 52.467%
     - 2,205, 2.42%
     - 1.78%
     - +43.3
     - Release 1.5's pins from the table. Every macro aim met, the odd bank's loop at 111.6 ps. 2,205 hold cells, over the 2,047 aim. The layout of the sign-off runs below.
   * - m6
     - 41963ab
     - 52.403%
     - 2,030, 2.18%
     - 1.80%
     - +42.9
     - The RVT delay cells. The hold area falls from 171.5 to 154.0 um2. Setup into the descriptor macro reads 315.7 ps against its aim of 335.4, because the shift stage's RVT HB1xp67 on ``addr_in[6]`` drives the pin's long net in 116.8 ps at SS. The release layout.

Three diagnostic layouts separated the causes on the mainline. Release 1.5's commit 740b577, built again, gave
its released database byte for byte (final DEF 49062cbb, 52.395%). The same flow with the merged and
restructured RTL gave m1's figures exactly, and with ECO 2's RTL alone it gave 52.437% and 2,152 hold cells.
The merge itself moves the placement enough to move the hold count by a few hundred cells, and the store's
move had added a slower readback.

Pins
----

The derivative's first abstracts had 1,868 of their 1,893 pins away from the mainline's, because the pin
placer spreads each lane's vector bits over that lane's span, and the derivative's spans differ. The mainline
with ECO 2 merged, placed again by interface, had 1,852 pins away from release 1.5's, which the chip's
floorplan holds. Both levels now take every pin from ``flow/pin_positions.txt``, which
``scripts/pin_table.py`` wrote from release 1.5's floorplan (commit 740b577). The floorplan makes each
shape in the database, because a pin placed by its centre and size rounded the 69 nm height of the M7 pins
to 70 nm on 777 pins. ``make check-pins`` compares a DEF with the table, and ``make drop-in`` compares the
two levels' LEF views. On m5 and w7 both find 0 differences, and m5's LEF also matches release 1.5's with 0
differences.

Pattern macros' pin edges
-------------------------

Each 256x256 faces its own channel with 523 signal pins on 84 um of edge. On w5 the global route leaves 77
gcell edges over the capacity that the router is given (a quarter of each layer held back), by 79 tracks,
all within the layers' real capacity. They lie at the pattern macros' pin edges and at the north-east corner
of ``u_pat1``, where lane 3's operand wires run east over the macro to their pins (capacity 26, usage 30 at
the worst edge). The mainline's m4 has 1,563 such edges by 1,564 tracks. The detailed route of every trial
ended with 0 violations.

Sign-off of the last layouts
----------------------------

The whole sign-off ran on m5 and w7 at both grades, each configuration in a run of its own at four or six
threads, side by side. The derivative's two runs had ``--record`` and wrote its rows of ``runs/signoff.csv``.
The mainline's first runs on m5 failed ``electrical`` at both grades on three scan inputs (see the routed
slew repair in ``flow/eco_hold.tcl``). After that repair their only failure was ``record``: the wire length
read 421,740 um against run9's recorded 458,090 um, 8% shorter with release 1.5's pins. They were run again
with ``--record``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold
     - Drop VDD, VSS
     - Power (standard cells)
   * - ``nowra_dss``
     - SIGNOFF PASS, 28 passed, record written
     - +138.1 ps
     - +7.6 ps
     - 1.75, 1.44%
     - 42.6 mW (4.86)
   * - ``nowra_dss_1100``
     - SIGNOFF PASS, 28 passed, record written
     - +47.1 ps
     - +7.6 ps
     - 1.92, 1.58%
     - 46.8 mW (5.33)
   * - ``nowra_dss_w256``
     - SIGNOFF PASS, 28 passed, record written
     - +141.9 ps
     - +8.4 ps
     - 1.74, 1.43%
     - 36.8 mW (4.66)
   * - ``nowra_dss_w256_1100``
     - SIGNOFF PASS, 28 passed, record written
     - +50.9 ps
     - +8.4 ps
     - 1.91, 1.57%
     - 40.4 mW (5.11)

The own checks pass on both databases (cell mix, clock, floorplan, pins, hold report, four-state reset check,
scan shift through every chain, scan-enable proof, chain rules, equivalence with the RTL) except the
floorplan check's utilization on the derivative, 52.52%. The drop-in check compares the two LEF views and
finds 0 differences in 1,895 pins, and m5's LEF matches release 1.5's the same way. The derivative's drop
holds the 2.0% aim at both grades (D1), at the descriptor macro and not at the pattern macros.

Delay cells and the release layouts
-----------------------------------

The derivative's excess over the 52.5% ceiling was about the area of the store's selects, and the mainline's hold count moved between 1,634 and 2,209. Most hold cells pad needs that the constraints fix (plan, section Delay cells), so w8 and m6 kept the flow and changed only the delay cells, from LVT to RVT. The first try stopped in the detailed route stage, because the placer had no filler for the RVT implant::

    [ERROR DPL-0050] No fillers found for RVTN.

With the RVT fillers added, both levels ran to the end. Every stage before the first hold repair was unchanged.

.. list-table:: Before and after the RVT delay cells
   :header-rows: 1

   * - Figure
     - w7
     - w8
     - m5
     - m6
   * - Utilization
     - 52.525%
     - 52.464%
     - 52.467%
     - 52.403%
   * - Hold cells, area
     - 1,860, 150.5 um2
     - 1,701, 132.6 um2
     - 2,205, 171.5 um2
     - 2,030, 154.0 um2
   * - Standard-cell power at 1.0 GHz
     - 4.66 mW
     - 4.67 mW
     - 4.86 mW
     - 4.85 mW

Since the RVT cells had not been in a layout before, sign-off's LVS, electrical and DRC checks ran on m6 alone at 1.1 GHz beside the release run, and passed. The release run at commit 41963ab built w8 and m6 again byte for byte (final DEF 25678ad0 and 75aa3574), and its figures are in ``runs/release-1.7.rst``.

What stays open
---------------

- On m6 setup into the descriptor macro reads 315.7 ps against release 1.3.1's 335.4 ps. The shift-mode routed hold stage, which times no functional path, put an RVT HB1xp67 on ``addr_in[6]`` to mend a hold miss of the shift constraints, and the cell drives the pin's long net in 116.8 ps at SS. Every other macro path of both levels holds its aim.
- The mainline's standard-cell power on the workload is 4.1% over release 1.5's (aim 1%). The RVT delay cells did not move it, and the clock network alone draws 2.68 mW of the 4.85.
- The mainline's clk_mem miss at FF is 5.9 ps larger than release 1.5's (aim 5 ps), and the clk_core to clk_mem match reads 3.6 ps at SS and 4.6 ps at FF. The trees come out of the route about 13 ps apart at TT, and the clock trim matches them there by taking eight clk_mem root buffers to LVT, so SS and FF follow the cells' ratios (``runs/handoff.rst``).
- The mainline's hclk port registers lie up to 6.3 ps from the mean at SS (release 1.5's 2.9 plus 1 ps), and its clock-pin slew at TT is 25.9 ps (24.3 plus 1 ps). No attempt aimed at either.
- The functional routed hold stage times FF alone (finding P1). On the derivative the worst hold is +3.8 ps at SS, on ``mon_code[89]``.

Each of these is listed in ``signoff/pending`` with its figure and cause. None is a failure of the sign-off command.
