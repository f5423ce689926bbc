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

The whole sign-off passed at 76 bins (``runs/signoff-76.rst``), but the equivalence check of the placed netlist with the RTL, which CI runs, gave no answer within its 15-minute budget, three times: as configured, with the three resets named, and with registers that no reset sets chosen after the reset. The same job proves the 64-bin and 128-bin netlists in under 20 s. A CI that cannot prove the netlist lands nothing, so ``PHASE_BINS`` went back to 64, the planned value, in commit 04463a9, with 45,614 instances, 5% under the plan.

The cause
---------

The logger reads the bin-0 row as ``zero_counts[64*bucket +: 64]``, with the bucket from a 3-bit register that no reset sets. Where ``BUCKETS`` is not a power of two (7 at 72 bins, 6 at 76 and 80), the codes past ``BUCKETS - 1`` read past the end of the row. After reset the bucket never takes those codes, but the reference gives an unknown there while the netlist gives a value, and the equivalence check, which starts from free register values and lets an unknown of the reference take any value, can then pair neither ``hist_rdata`` nor the registers behind it. Synthesis warned of the read at 72, 76 and 80 bins and not at 64. The bank address ``(bin / 2) * 6 + bucket``, suspected before, is not the cause: it is still there when the check proves. The messages are in ``tools/README.rst``.

Commit 0617c4c ties the rows past ``BUCKETS`` to zero, with the equivalence report as its reason. It adds no register, and at 64 bins it changes nothing. Equivalence of the placed netlist (``make THREADS=4 equivalence``, the CI job unchanged, in copies of the working tree at commit 98396a2 with only ``PHASE_BINS`` and the logger changed):

.. list-table::
   :header-rows: 1

   * - PHASE_BINS
     - Logger
     - Placed instances
     - Equivalence
     - Time
   * - 64
     - as before
     - 39,269
     - proved
     - 15 s
   * - 72
     - as before
     - 41,393
     - no answer
     - 621 s
   * - 76
     - as before
     - 42,016
     - no answer
     - 568 s
   * - 80
     - as before
     - 41,951
     - no answer
     - 601 s
   * - 72
     - rows past BUCKETS tied to zero
     - 41,314
     - proved
     - 12 s
   * - 76
     - rows past BUCKETS tied to zero
     - 41,422
     - proved
     - 13 s
   * - 80
     - rows past BUCKETS tied to zero
     - 41,847
     - proved
     - 14 s

The logger alone, synthesized at 76 bins, gave no answer after 184 s before the change and proved in 3 s after it. No register was dropped, merged or inverted by synthesis in any of these runs.

80 bins
-------

The tree and hold work of ``runs/clock-trees.rst`` took about 3,500 hold cells and more than half of the clock buffers (829 to 364) out, so the counts above no longer apply. The routed 64-bin database of that flow (eight threads, growth factor 1.165) has 42,523 instances, 11% under the plan. Routed trials of the same flow with the logger change, at four threads:

.. list-table::
   :header-rows: 1

   * - PHASE_BINS
     - Synthesized cell area
     - Die
     - Placed instances
     - Hold cells
   * - 64
     - 5,301 um2
     - 238.68 x 119.34 um (28,484 um2)
     - 42,523
     - 3,368
   * - 96
     - 5,937 um2
     - 244.08 x 122.04 um (29,787 um2)
     - 48,987
     - 4,494
   * - 100
     - 6,027 um2
     - 245.16 x 122.58 um (30,052 um2)
     - 51,242
     - 5,976

96 bins lands nearest 48,000, but its die at 52% utilization is over the 29,200 um2 that the limits allow for the outline, which was set at 52% of the frozen design. The largest even size whose die stays inside that bound with some room is 80 bins: 5,614 um2 of synthesized cells give a die of about 29,000 um2. ``PHASE_BINS`` is therefore 80, with ``BUCKETS`` 6, a ladder of 5 levels and 40 x 6 = 240 words in each bank. Its routed count is given in the README and in ``signoff/pending``.

102 bins
--------

The limits now bound the die to 29,100 to 30,250 um2, the 2:1 outline at 52% of the design at the bin count nearest 48,000, so the outline follows the bin count. The 96-bin trial above came before the hold stages of ``runs/hold-closure.rst`` and no longer stands. We routed again with ``make gds`` at eight threads unless the table says otherwise, each run in a copy of the working tree with only ``PHASE_BINS`` changed, and counted ``final.def`` as above. The flows are:

- **released**: the flow of release 1.0 (commit 7ce5f4f, which changes only the locked limits), growth factor 1.165;
- **shift D**: the same with the shift constraints that no longer time the flops' data inputs (``runs/hold-closure.rst``);
- **growth 1.147** and **growth 1.142**: shift D with the growth factor measured on the 100-bin and the 102-bin layout.

.. list-table::
   :header-rows: 1

   * - Flow
     - PHASE_BINS
     - Synthesized cells
     - Die
     - Routed utilization
     - Placed instances
     - Hold cells
   * - released
     - 96
     - 5,937 um2
     - 244.08 x 122.04 um (29,788 um2)
     - 51.3%
     - 46,982
     - 2,364
   * - released
     - 100
     - 6,027 um2
     - 245.16 x 122.58 um (30,052 um2)
     - 51.5%
     - 48,476
     - 2,902
   * - shift D (four threads)
     - 98
     - 5,975 um2
     - 245.16 x 122.58 um
     - 51.2%
     - 47,373
     - 2,418
   * - shift D
     - 100
     - 6,027 um2
     - 245.16 x 122.58 um
     - 51.4%
     - 48,021
     - 2,453
   * - shift D
     - 102
     - 6,080 um2
     - 245.16 x 122.58 um
     - 51.5%
     - 48,375
     - 2,382
   * - growth 1.147
     - 100
     - 6,027 um2
     - 244.08 x 122.04 um
     - 51.7%
     - 47,436
     - 1,915
   * - growth 1.147 (four threads)
     - 104
     - 6,073 um2
     - 245.16 x 122.58 um
     - 51.3%
     - 48,110
     - 2,289
   * - growth 1.142
     - 102
     - 6,080 um2
     - 244.08 x 122.04 um
     - 51.8%
     - 47,713
     - 1,975

The 100-bin run of the released flow gave the same count at six threads as at eight. The die grows in steps of two rows, about half a point of utilization, so sizes near a step's edge land on one of two dies. The hold cells follow the die more than the size: at 100 bins they were 2,453 on the larger die and 1,915 on the smaller, more than the 300 to 650 instances that two bins add. We therefore chose by the routed count at the measured growth factor rather than by interpolation.

At 104 bins ``BUCKETS`` falls from 5 to 4, so every bin would lose a histogram bucket and the ladder a level. We did not take it, and its trial also missed the utilization window. Of the sizes that keep five buckets, 102 bins comes nearest: 47,713 placed instances, 0.6% under the estimate, against 47,436 at 100 bins on the same die. ``PHASE_BINS`` is therefore 102, with ``BUCKETS`` 5, a ladder of 4 levels and 51 x 5 = 255 words in each bank of 256. The growth factor measured on that layout is 1.142, which gives the 244.08 x 122.04 um die (29,788 um2) at 51.8% routed utilization. The equivalence check of the placed netlist proved in 12 s. The layout of release 1.1, whose routed hold repair also keeps a slew limit (commit a9a20eb), has 47,720 placed instances.
