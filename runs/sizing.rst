Sizing by PHASE_BINS
====================

The statement of work plans 48,000 placed instances and lets the phase-bin count settle it between 32 and 128. Placed instances count every instance of the routed database except fill and decap, macros and taps included.

First estimate at placement
---------------------------

We first synthesized and placed the complete RTL (commit 42bc335) at 64 bins and with the default changed to 128, through ``make ci``. This gave 38,320 and 49,174 instances after placement, with ideal clocks and no routing. Counting a few hundred more for the clock trees, 128 looked nearest, and ``PHASE_BINS`` was set to 128 in commit 3e0eea4.

The estimate was wrong. The clock trees, the hold buffers of the tree stage and the ECO, and the port buffers add about 6,600 instances at 128 bins, of which about 5,400 are hold buffers. The first routed database at 128 bins had 55,819 instances (``runs/first-signoff.rst``), 16% over the plan.

Routed trials
-------------

We then ran the whole flow to GDS (``make gds``, 4 to 6 threads, each in a copy of the working tree with only the default of ``PHASE_BINS`` changed) and counted the components of ``final.def``.

.. list-table::
   :header-rows: 1

   * - PHASE_BINS
     - Max tree
     - Placed instances
     - Taps
     - Hold buffers (HB cells)
   * - 64
     - as committed
     - 44,061
     - 4,516
     - 4,647
   * - 72
     - as committed
     - 48,758
     - 4,577
     - 5,599
   * - 72
     - empty groups removed
     - 46,900
     - 4,562
     - 5,071
   * - 80
     - empty groups removed
     - 48,796
     - 4,562
     - 5,625
   * - 86
     - as committed
     - 49,897
     - 4,623
     - not counted
   * - 128
     - as committed
     - 55,819
     - 4,745
     - 5,445

The 72-bin run showed a fault in the deepest-bin tree. For a bin count that is not a power of two, the tree is built for the next power of two, and the registers of groups that lie wholly past ``PHASE_BINS`` held constant zeros, which synthesis keeps with the rest of the registers. About 330 such registers and their scan and hold cells served nothing. The tree now leaves such groups as constants with no register, and a node whose right group is empty passes its left group through without a compare. This took the 72-bin count from 48,758 to 46,900.

Between 72 and 80 bins the count rises by about 240 instances a bin, and the hold buffers alone vary by a few hundred between runs. 76 bins interpolates to about 47,850, the nearest even value to 48,000, so ``PHASE_BINS`` is 76. At 76 bins ``BUCKETS`` is 6, the ladder has 5 levels, and each bank holds 38 x 6 = 228 entries. The count of the final routed database is given in the README.

Back to 64 bins
---------------

The whole sign-off passed at 76 bins (``runs/signoff-76.rst``), but the equivalence check of the placed netlist with the RTL, which CI runs, did not conclude. It found no relation between the registers within its 15-minute budget, first as configured, then with the three resets named, then also with registers that no reset sets chosen after the reset:

::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 664 s;
    no-proof no relation between the registers was found
    diagnosis: points that differ ... (5211): u_swl.u_hist_even.u_ram.we_in, u_swl.u_hist_even.u_ram.ce_in, ...

The same job proves the 64-bin and 128-bin netlists in under 20 s. We did not find the cause in the time we had. It may lie in the bank address ``(bin / 2) * 6 + bucket`` of the logger, which is a plain shift at powers of two, since the points it reports are the even bank's pins. A CI that cannot prove the netlist lands nothing, so ``PHASE_BINS`` is back at 64, the planned value, from commit 04463a9. At 64 bins the routed database has 45,614 instances, 5% under the planned 48,000. This miss is listed in ``signoff/pending``.
