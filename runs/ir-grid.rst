Static IR drop at the descriptor macro
======================================

The first whole sign-off (``runs/first-signoff.rst``) failed ``ir`` on VDD:

::

    FAIL  ir           1 of 2 items passed, 1511 s
            fail drop/VDD: 3.2247 % (at most 3), 22.6 mV at u_bsc.u_desc.u_ram (10.52, 23.328)

The sign-off charges the descriptor macro 4.82 mW (2.82 mW from its Liberty view and the specification's 2 mW), so it draws 6.9 mA. It stands in the 23 um strip west of the first M7 and M9 straps, and with M7 at the 40 um supply pitch nothing fed that strip but the thin M6 straps. Node voltages rebuilt from the sign-off's per-segment currents put 17.8 mV of the 20.9 mV drop from M9 to the macro's pins into the sideways M6 run, 10.1 mV of it in the 5.7 um span next to the M7 strap. The macro's own M5 straps and vias took under 0.5 mV.

We put the M7 straps at a quarter of the supply pitch (10 um), one under each M9 strap and three between, with the same width and vias. M8 and M9 keep the 40 um pitch and positions of the chip grid. M7 carries the least signal wire of M2 to M7 (32 mm against 58 to 101 mm), so it was cheaper to fill than widening M6. The options were compared by regenerating the grid on the failing database and running the sign-off's IR step on each:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M7 at 40 um (before)
     - 3.22%
     - 2.61%
   * - M7 at 20 um
     - 2.43%
     - 2.10%
   * - M6 at 0.576 um width
     - 2.28%
     - 1.96%
   * - M7 at 10 um (chosen)
     - 1.83%
     - 1.45%

A clean rebuild with the new grid (``make gds`` in a separate build folder, ``PHASE_BINS`` 128) and ``signoff run ... --only grid,power,ir,routing,drc,slack`` passed all six checks: VDD 1.83% (12.8 mV), VSS 1.45% (10.1 mV), setup +81.7 ps, hold +11.4 ps, 0 router violations. The unjudged DRC markers of the via-width rules that stock blocks also break rose from 27,498 to 33,538 with the extra via arrays; no new rule appeared. The drop rests on the macros' typical-only power and is an estimate.
