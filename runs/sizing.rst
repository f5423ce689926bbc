Sizing by PHASE_BINS
====================

The statement of work plans 48,000 placed instances and lets the phase-bin count settle it between 32 and 128. We synthesized and placed the first complete RTL (commit 42bc335) at 64 bins and again with the default changed to 128, through ``make ci`` (synthesis at SS, floorplan, scan swap, power grid, placement, chain stitching, repair), with 4 to 8 threads.

.. list-table::
   :header-rows: 1

   * - PHASE_BINS
     - Synthesized cells
     - Registers
     - Placed instances
     - Taps
     - clk_core WNS (ps)
   * - 64
     - 30,506
     - 8,116
     - 38,320
     - 4,442
     - +76
   * - 128
     - 40,270
     - 9,265
     - 49,174
     - 4,730
     - +60

Placed instances count every component of the placed DEF, macros and taps included, with no fill or decap present. The phase detector grows from about 11,000 to 21,000 cells between 64 and 128 bins, while the logger shrinks (four buckets in place of eight), so the other sizes lie on a straight line between these two points. 96 bins would place about 43,700 and 128 about 49,200, before the clock tree and hold buffers add a few hundred more. 128 is the nearer, so ``PHASE_BINS`` is 128 from commit 3e0eea4 on.

The worst clk_core path at both sizes is the bin accumulators' halving flag at edge 5 (``u_phd.u_bins.halve``), which runs through the bin decode, the 16-bit add and the OR of all top bits in one cycle. It met timing with ideal clocks at both sizes. Clock tree and routing were not run in these trials.
