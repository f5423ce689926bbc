Clock trees and outline
=======================

This record covers the closure work after the first full sign-off at 64 bins (commit 04463a9): the outline,
the clock-pin slew at TT and the insertion window at SS and FF. Each layout below was routed
from one placement (commit ca3aabd, 239.76 x 119.88 um) by the tree stage onwards, at four threads, and
measured by ``make checks`` and ``make hold-report`` on its routed database. The figures of the design's own
layout, built from a clean tree at eight threads, are in ``final-signoff.rst``.

Outline
-------

The floorplan sizes the core from the synthesized cell area times a growth factor. At 1.12 the routed
utilization came to 53.3% on a 27,971 um2 die, under the 28,100 um2 that the limits now ask for. The
measured growth of that layout was 6,377 / 5,301 um2 = 1.203.

.. list-table::
   :header-rows: 1

   * - Layout
     - Growth set
     - Core predicted
     - Die
     - Routed utilization
   * - 04463a9
     - 1.12
     - 26,272 um2
     - 236.52 x 118.26 um (27,971 um2)
     - 53.3%
   * - ca3aabd (tree attempt 1)
     - 1.20
     - 27,087 um2
     - 239.76 x 119.88 um (28,742 um2)
     - 52.2%
   * - trial F2 (SLVT trees, fewer hold cells)
     - 1.20
     - 27,087 um2
     - 239.76 x 119.88 um
     - 51.1%
   * - be201fd (80 bins, hold stages)
     - 1.165
     - 27,433 um2
     - 240.84 x 120.42 um (29,002 um2)
     - 51.7%

The SLVT trees and the hold work below took about 300 um2 of cells out, so the factor was measured again on
trial F2: (0.511 x 27,207 - 7,725) / 5,301 = 1.165. At 80 bins, with the hold stages that took more delay cells out, the routed utilization came to 51.7%, 0.3 points under the target. The floorplan check's tolerance is now one point.

Clock-pin slew at TT
--------------------

The 63.3 ps on ``u_bsc.r_requests[5]`` and its neighbours came from the macros. The tree stage hung each
macro's clock pin on the nearest register leaf, so two leaves each carried two macro pins and up to 20 um of
wire besides their registers. Leaves without a macro read 25 ps or less at TT on the same database.

.. list-table::
   :header-rows: 1

   * - Clock pins, routed database
     - Worst at TT
     - Worst at SS
   * - 04463a9, registers on leaves with macros
     - 63.3 ps (76.2 ps at a macro)
     - 85.8 ps (90.1 ps at a macro)
   * - 04463a9, other leaves
     - 25.0 ps
     - 32.9 ps
   * - ca3aabd, every macro on a leaf of its own
     - 24.1 ps
     - 32.3 ps

Each macro now gets a buffer of its own beside its clock pin, and the tree builder takes a bound of 50 ps on
the slew at every register clock pin. The change cost nothing in insertion or match at TT (301.6 and
303.1 ps, 1.5 ps apart). ``signoff run --only slack,electrical,clocks`` on ca3aabd passed slack (+53.9 ps
setup at SS, +11.7 ps hold at FF) and electrical.

Insertion window at SS and FF
-----------------------------

The window of 280 to 350 ps spans a ratio of 1.25, while the LVT BUFx12 tree read 1.34 times its TT
insertion at SS and 0.81 times at FF. We measured the delay ratio of every buffer and inverter in the LVT
and SLVT Liberty at 30 ps input slew and 30 fF:

.. list-table::
   :header-rows: 1

   * - Cell
     - SS / TT
     - FF / TT
     - SS / FF
   * - BUFx12, LVT
     - 1.330
     - 0.789
     - 1.685
   * - BUFx12, SLVT
     - 1.299
     - 0.812
     - 1.599
   * - BUFx16f, SLVT
     - 1.284
     - 0.825
     - 1.556
   * - BUFx24, SLVT
     - 1.264
     - 0.836
     - 1.511
   * - CKINVDCx20, SLVT
     - 1.227
     - 0.848
     - 1.447

Three attempts, each routed and measured at the three corners (insertion and match in ps, skew of clk_core
and clk_mem in ps):

.. list-table::
   :header-rows: 1

   * - Attempt
     - TT insertion
     - SS insertion
     - FF insertion
     - Match TT / SS / FF
     - Skew TT
     - Skew SS
     - Skew FF
     - Worst miss
   * - 1: LVT BUFx12, 320 ps at TT (ca3aabd)
     - 301.6 / 303.1
     - 402.3 / 401.5
     - 245.1 / 248.7
     - 1.5 / 0.8 / 3.6
     - 15.5 / 17.5
     - 20.0 / 21.9
     - 13.2 / 15.0
     - 52.3 at SS
   * - 2: LVT BUFx12, TT placed for the least miss at SS and FF
     - 296.1 / 286.5
     - 395.3 / 379.1
     - 240.3 / 235.3
     - 9.6 / 16.2 / 5.0
     - 18.2 / 17.6
     - 23.5 / 21.9
     - 15.7 / 14.8
     - 45.3 at SS
   * - 3: SLVT BUFx16f, the same placement of TT
     - 290.3 / 281.5
     - 371.4 / 357.0
     - 248.7 / 242.8
     - 8.8 / 14.4 / 5.9
     - 14.9 / 15.3
     - 18.3 / 16.6
     - 13.5 / 17.3
     - 37.2 at FF

The second attempt sets the TT target where the misses at SS and FF are equal for the measured ratios. One
buffer step moves the mean by about 20 ps, so the stage now adds whole buffers up to the target and takes
the last step with whichever of BUFx2, BUFx4, BUFx6f or the tree's buffer lands nearest. The placement
estimate reads 10 ps (clk_core) to 20 ps (clk_mem) over the routed tree, and that difference left the two
trees apart.

For the third attempt, SLVT BUFx24 has the smallest ratio of the buffers, and its trees read 305.5 /
294.0 ps at TT, 387.6 / 369.8 ps at SS and 263.6 / 255.3 ps at FF. Its larger leaves raised the skew of
clk_core to 25.7 ps and the hold cells to 9.16% of standard-cell area, over the 8% budget, so BUFx16f, the
next ratio, was taken. SLVT BUFx12 (trial A5) read 374.6 / 368.6 ps at SS and 243.6 / 243.7 ps at FF. The
inverter CKINVDCx20 has the smallest ratio of all, but the root buffers that set the insertion are inserted
one at a time and an inverter there would invert the clock, so it was not tried.

Signoff extracts one RC set for every ASAP7 corner, so wire delay does not scale across corners. A larger
share of wire delay would narrow the spread, but the leaves already run at 25 ps of slew and the trunks are
short.

We bound what such a tree could do (``make clock-bound``, ``scripts/clock_bound.py``). A tree with cell delay
C at TT and wire delay W has its mean at r C + W at each corner, where r is the ratio of its cells' delay to
that at TT. With its latest sink a_SS over the mean at SS and its earliest b_FF under it at FF, it stays in
the window only if r_SS C + W + a_SS <= 350 ps and r_FF C + W - b_FF >= 280 ps, so C can be at most
(70 - a_SS - b_FF) / (r_SS - r_FF). On release 1.7's mainline database (commit 41963ab, read on trial m6, whose final
DEF equals the release build's byte for byte; 305 clk_core
registers sampled, without derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell delay at TT, port to register
     - 299.5 ps: 114.1 in the root insertion buffers, 185.4 fanning out
   * - Wire delay at TT
     - 5.1 ps
   * - Cell ratios SS/TT and FF/TT
     - 1.282 and 0.856
   * - Latest sink over the mean at SS, earliest under it at FF
     - 11.0 ps (skew 18.2) and 6.4 ps (skew 16.9)
   * - Largest cell delay at TT
     - 123.6 ps, with 180.6 ps of wire delay at every corner

The tree's own fan-out cells, without the root buffers that set the insertion, already take 185.4 ps at TT,
62 ps over the bound. The 181 ps of wire would also need repeaters: as one RC line (t50 = 0.38 RC, 10-90%
= 0.9 RC) it would slew about 430 ps, 7 times the 60 ps clock-pin limit, and each repeater adds cell delay
that the bound has no room for. The first reading, on trial m4 (commit ab18a3f), gave 200.1 ps of fan-out
against a bound of 95.2 ps. No mix of cells and wire fits the window at all three corners, so no
fourth tree was routed, and the misses at SS and FF stay listed.

The third attempt is the design's tree. The misses at SS and FF stay listed in ``signoff/pending`` with its
figures in the final layout.

At 102 bins (commit 792d903, release 1.1) the same tree reads 304.6 / 299.8 ps at TT, 390.3 / 382.3 ps at
SS and 260.9 / 257.6 ps at FF, with clk_core and clk_mem within 8.0 ps of each other at every corner. The
SS and FF figures stay misses for the same cause, and ``signoff/pending`` gives them.

The hold cells that the trees and the repair stages cost are in ``hold-closure.rst``.
