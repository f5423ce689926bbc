Hand-off views read for integration
===================================

Release 1.7 is commit 41963ab. ``make signoff`` on a clean clone of that commit, at eight threads, built the routed databases of the mainline ``nowra_dss`` (final DEF 75aa3574) and of the derivative ``nowra_dss_w256`` (final DEF 25678ad0). They are byte for byte those of the trial layouts m6 and w8 (``runs/derivative.rst``), which we read in scratch clones whose files are those of commit 41963ab. ``make handoff-level`` and ``make handoff-reading`` ran once per level, and each ended with return code 0. The derate check passed on all six views of each level, and the reading's clock sessions give the means of the clock report to within 0.04 ps. Each summary lists 25 warnings other than the cell libraries' own. All are Warning 1521 in the OpenSTA session with the workaround lines of the integration notes, one on the SE pin of each spare flop, whose SE is tied low while the workaround sets case analysis 1 on every flop's SE.

The release 1.5 columns come from that release's reading and the integration notes written from it (see Earlier readings).

The two levels' LEF views are the same text. Against release 1.5's LEF, written from its database as rebuilt byte for byte from commit 740b577, they differ only by two obstructions over the whole block on RVTN and RVTP, the implant layers of the RVT cells. Every Liberty view of both levels has 1,893 signal pins, two supply pins and the die area as its cell area (30,051.713 um2).

Clocks
------

.. list-table:: Clock figures, hold cells and cell mix (ps unless marked)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - ``nowra_dss``
     - ``nowra_dss_w256``
   * - clk_core mean insertion, SS / TT / FF
     - 382.1 / 298.2 / 255.2
     - 379.2 / 295.8 / 253.3
     - 387.1 / 299.8 / 255.3
   * - clk_mem mean insertion
     - 381.1 / 297.5 / 254.6
     - 382.8 / 295.4 / 248.7
     - 385.9 / 299.0 / 252.7
   * - hclk mean insertion
     - 389.7 / 302.0 / 257.1
     - 381.6 / 296.6 / 253.6
     - 386.1 / 299.4 / 255.3
   * - clk_core skew
     - 22.2 / 18.2 / 17.5
     - 18.2 / 16.6 / 16.9
     - 21.0 / 19.5 / 21.0
   * - clk_mem skew
     - 11.3 / 9.5 / 10.0
     - 9.8 / 8.7 / 8.5
     - 9.5 / 7.6 / 7.7
   * - hclk skew
     - 5.6 / 4.7 / 4.3
     - 9.7 / 7.7 / 6.8
     - 8.7 / 7.7 / 7.2
   * - clk_core to clk_mem match
     - 1.0 / 0.7 / 0.6
     - 3.6 / 0.4 / 4.6
     - 1.2 / 0.8 / 2.6
   * - port registers furthest from the mean at SS, clk_core / clk_mem / hclk
     - 7.4 / 4.2 / 2.9
     - 5.9 / 3.5 / 6.3
     - 11.4 / 4.3 / 3.5
   * - drivers taken to LVT by the trim (clk_core leaves, clk_mem leaves, clk_mem roots)
     - 9, 20, 2
     - 7, 2, 8
     - 17, 10, 8
   * - functional reference pins, largest offset from the mean at TT / FF
     - 1.0 (clk_mem at FF)
     - 2.7 / 4.8 (clk_core)
     - 0.3 / 0.2
   * - mean lower without the port drivers, SS (clk_core, clk_mem, hclk)
     - 4.7, 4.2, 5.4
     - 4.8, 4.7, 5.0
     - 4.7, 4.3, 4.6
   * - hold cells
     - 1,792, 145.3 um2, 2.06%
     - 2,030, 154.0 um2, 2.18%
     - 1,701, 132.6 um2, 1.86%
   * - standard cells, SLVT share
     - 44,498, 1.49%
     - 44,583, 1.80%
     - 44,985, 1.39%
   * - routed utilization
     - 52.40%
     - 52.40%
     - 52.46%

The trim stage now takes eight clk_mem root buffers to LVT where release 1.5 took two, because the trees of both levels come out of the route about 13 ps apart at TT (3.4 ps on release 1.4.1's trees, which release 1.5 kept):

::

    Clock trim: clk_core to clk_mem 13.2 ps at TT on the routes, 0.4 ps after 8 root buffers of clk_mem went to LVT (clk_mem_insertion3119, ...)

This is the mainline's line, and the derivative's reads 13.7 and 0.9 ps. The trim matches the trees at TT, where it measures. At FF the mainline's trees lie 4.6 ps apart, 4.0 ps more than in release 1.5, and its clk_mem miss of the window at FF grew by 5.9 ps. The mainline's clk_core reference pin hangs on ``clkbuf_leaf_0__10132_``, one of the leaf drivers that the trim took to LVT, so it lies 4.8 ps before the mean at FF, as release 1.4.1's shift reference did. No guard keeps the trims off the reference's leaf (``runs/recovery.rst``). We did not trace why the derivative's furthest clk_core port register lies 11.2 to 11.6 ps from the mean, about twice the mainline's spread.

The hold cells moved with the merged RTL and the new placement, which alone move the count by a few hundred cells (``runs/derivative.rst``), and fell with the RVT delay cells, on trial layouts from 2,205 to 2,030 on the mainline and from 1,860 to 1,701 on the derivative.

Port margins
------------

.. list-table:: Margin of the worst pin against its budget, setup and late at 1.1 GHz (ps), clock and data slew 20 ps, load 4 fF
   :header-rows: 1

   * - Ports and check
     - Release 1.5, SS / FF
     - ``nowra_dss``, SS / TT / FF
     - ``nowra_dss_w256``, SS / TT / FF
   * - ``mon_code`` hold
     - 46.1 / 32.4
     - 49.0 / 40.1 / 32.4
     - 33.8 / 29.5 / 24.9
   * - ``mon_code`` setup
     - 106.5 / 207.0
     - 118.6 / 184.0 / 217.8
     - 127.2 / 189.9 / 223.1
   * - ``vec_ready`` hold
     - not given / 44.7
     - 91.2 / 56.5 / 36.2
     - 92.2 / 56.0 / 35.1
   * - ``vec_ready`` setup
     - 89.8 / 233.5
     - 103.7 / 193.2 / 233.8
     - 128.4 / 213.2 / 253.2
   * - vector port early
     - 46.2 / 15.1
     - 43.3 / 26.4 / 14.6
     - 40.1 / 24.0 / 10.6
   * - vector port late
     - 151.8 / 283.8
     - 176.8 / 251.8 / 296.4
     - 149.8 / 233.0 / 281.4
   * - AXI inputs hold
     - 88.5 / 36.0
     - 93.4 / 56.9 / 36.1
     - 99.7 / 61.3 / 39.4
   * - AXI inputs setup
     - 455.6 / not given
     - 520.8 / 632.2 / 690.4
     - 518.0 / 627.3 / 686.2
   * - AXI outputs early
     - 70.3 / 29.2
     - 68.8 / 45.0 / 29.2
     - 50.4 / 32.3 / 19.6
   * - AXI outputs late
     - 710.3 / not given
     - 757.5 / 825.8 / 866.1
     - 732.5 / 808.1 / 853.7
   * - AHB inputs hold
     - not given / 33.4
     - 85.3 / 54.9 / 33.9
     - 81.4 / 52.9 / 33.8
   * - AHB inputs setup
     - 2,273.3 / 2,396.3
     - 2,258.2 / 2,344.9 / 2,391.4
     - 2,235.2 / 2,331.2 / 2,380.8
   * - AHB outputs early
     - 87.0 / 39.4
     - 68.6 / 44.6 / 29.1
     - 61.1 / 39.2 / 25.1
   * - AHB outputs late
     - 2,299.1 / not given
     - 2,327.4 / 2,392.3 / 2,429.2
     - 2,336.6 / 2,396.1 / 2,429.2

Every margin is positive. At 1.0 GHz each setup and late margin is larger by the longer period, 91.0 ps on clk_core, 182.0 ps on clk_mem and 438.0 ps on hclk. The smallest is still the early output of the vector port at FF, at ``vec_op_a[288]`` on the mainline and ``vec_op_a[274]`` on the derivative (``vec_op_a[262]`` in release 1.5). The margins moved with the merged RTL and the new placement, and we traced none of them. On the mainline the setup margins rose by up to 65.2 ps (the AXI inputs) and fell only at the AHB inputs, by 15.1 ps, while the early AHB outputs lost 10.3 ps and ``vec_ready`` 8.5 ps of hold at FF. The derivative's hold and early margins at FF lie 0.1 to 9.6 ps under the mainline's at every port group but the AXI inputs, the most at the early AXI outputs (``axi_wdata[130]``). Both levels' views have no arc for the eleven ports that the block ties or does not read (``ahb_htrans[0]``, ``axi_araddr[4:0]``, ``axi_awaddr[4:0]``).

Crossings
---------

.. list-table:: Crossings between clk_core and clk_mem, flat timing with the hand-off SPEF, SS / TT / FF (ps)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - ``nowra_dss``
     - ``nowra_dss_w256``
   * - clk_core to clk_mem setup, 1.1 GHz
     - 202.5 / 397.7 / 502.5
     - 241.6 / 429.7 / 524.7
     - 230.0 / 419.2 / 515.5
   * - clk_core to clk_mem hold
     - 46.7 / 23.3 / 9.3
     - 34.2 / 20.6 / 10.1
     - 48.7 / 28.2 / 11.7
   * - clk_mem to clk_core setup, 1.1 GHz
     - 107.5 / 335.0 / 461.5
     - 71.6 / 314.2 / 448.1
     - 69.1 / 309.5 / 443.4
   * - clk_mem to clk_core hold
     - 101.7 / 64.4 / 37.0
     - 145.3 / 90.9 / 56.1
     - 142.9 / 91.7 / 59.7

At both levels each setup slack is exactly 91.0 ps larger at 1.0 GHz and each hold slack the same at both grades. The clk_mem to clk_core setup slack at SS fell by 35.9 ps (mainline) and 38.4 ps (derivative), on paths into ``u_bsc.w_requests[7]`` and ``u_bsc.r_requests[7]``. The worst clk_core to clk_mem hold path at FF ends in the seed copy of the write data at both levels. We did not trace why the slacks moved.

Scan inputs
-----------

.. list-table:: Scan inputs in shift (ps)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - ``nowra_dss``
     - ``nowra_dss_w256``
   * - shift reference pin
     - ``u_ctl_mem.u_region.q[30]$_SDFF_PP0_/CLK``
     - ``u_swl.zero_entry[0].count[26]$_SDFF_PP0_/CLK``
     - ``u_mtg.u_write_data.axi_wdata[52]$_DFF_P_/CLK``
   * - its arrival against the mean in shift, SS / TT / FF
     - 0.0 / +0.1 / +0.2
     - 0.0 / -2.0 / -3.1
     - 0.0 / +2.7 / +4.1
   * - mean rising arrival in shift, SS / TT / FF
     - not given
     - 314.3 / 243.4 / 208.8
     - 296.0 / 226.8 / 193.3
   * - worst ``scan_in`` hold arc of the shift views, SS / TT / FF
     - not given
     - 207.8 / 174.0 / 160.1
     - 189.7 / 149.2 / 134.6
   * - its margin against the mean, SS / TT / FF
     - not given
     - 96.5 / 59.4 / 38.7
     - 96.2 / 67.6 / 48.6
   * - the same with sharp edges, SS / FF
     - not given
     - 48.0 / 21.2
     - 52.5 / 33.4
   * - worst flat hold into a chain head behind the BUFx2, SS / FF
     - +13.0 / +11.7 (``scan_in[5]``)
     - +37.4 (``[4]``) / +9.2 (``[2]``)
     - +22.1 / +19.8 (``[7]``)
   * - worst flat hold without drivers, 20 ps edges, SS / FF
     - +16.3 / +15.0 (``scan_in[5]``)
     - +22.3 / +0.3 (``[2]``)
     - +28.7 (``[7]``) / +20.8 (``[2]``)
   * - flops on the chains, longest chain
     - 9,243, 610
     - 9,243, 610
     - 9,244, 610

The view figures count from the mean rising arrival in shift. The flat figures launch at the early arrival of the shift reference pin (186.6 ps at FF on the mainline, 179.7 ps on the derivative, both on SLVT leaf buffers). Every scan input holds at both levels with and without its driver. The mainline's ``scan_in[2]`` keeps only +0.3 ps at FF without it:

::

    input        chain head                                  SS      FF     SS sharp  FF sharp  SS sharp - SS
    scan_in[2]   u_phd.u_deepest.level[4].node[3].offset[1]  +57.9   +9.2   +22.3     +0.3      -35.6
    scan_in[1]   u_phd.u_bins.bin[68].count[12]              +93.2   +30.6  +58.1     +19.7     -35.1

Without their drivers ``scan_in[1]``, ``[2]`` and ``[5]`` of the mainline lose 30.3 to 35.6 ps at SS, and ``scan_in[2]`` and ``[8]`` of the derivative 10.9 and 36.0 ps. Every other input gains 6.3 to 8.2 ps. The chains were stitched anew with the new netlist. We did not trace which inputs rest on their drivers, nor why the derivative's shift reference lies after the mean at TT and FF.

Views against flat timing
-------------------------

.. list-table:: Clock-to-output of ``vec_valid`` in ``func``, 20 ps edge at ``clk_core``, 4 fF (ps)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - ``nowra_dss``
     - ``nowra_dss_w256``
   * - view, SS late / early
     - 584.3 / 493.6
     - 577.5 / 486.7
     - 628.1 / 527.8
   * - flat, 5% derates, SS
     - 585.2 / 494.6
     - 578.1 / 487.6
     - 628.5 / 529.1
   * - flat, derates removed, SS
     - 557.3 / 520.6
     - 550.5 / 513.3
     - 598.6 / 556.9
   * - timing model before scaling, SS
     - 556.5 / 519.6
     - 550.0 / 512.3
     - 598.2 / 555.6
   * - view, TT and FF
     - not given
     - 438.6 / 374.4, 366.2 / 311.5
     - 467.9 / 398.4, 381.6 / 326.9
   * - view against derated flat, every corner
     - within 1.0
     - within 0.9
     - within 1.3
   * - minimum period of clk_core in the views, SS / TT / FF
     - not given
     - 866.1 / 670.5 / 594.7
     - 868.6 / 663.7 / 584.5
   * - worst flat clk_core register path at SS, 1.0 / 1.1 GHz
     - +133.4 / +42.4
     - +133.9 / +42.9
     - +131.4 / +40.4
   * - minimum periods of clk_mem and hclk at SS
     - not given
     - 1,325.7 and 732.3
     - 1,300.6 and 967.7
   * - minimum period of scan_clk, SS / TT / FF
     - not given
     - 807.7 / 670.5 / 594.7
     - 804.9 / 663.7 / 584.5

The derate check found every delay table at exactly 1.05 or 0.95 of its model, with 2,788 of each in each functional view and 2,816 in each shift view at both levels. The derivative's ``vec_valid`` arcs at SS are 50.6 ps (late) and 41.1 ps (early) longer than the mainline's, which we did not trace. The minimum period of clk_core at SS agrees with the flat timing (909.0 less 866.1 is 42.9 ps, and less 868.6 is 40.4 ps), on ``u_phd.step[0]`` into ``u_phd.step[2]`` and ``u_phd.step[23]``. At TT and FF, and for ``scan_clk`` at every corner, the even histogram macro's read-to-write path sets it, so those periods are estimates.

Clock edges in OpenSTA
----------------------

.. list-table:: Clock edges in shift, hand-off netlist and ``shift_1100.sdc`` at SS without parasitics
   :header-rows: 1

   * - Figure
     - Release 1.5
     - ``nowra_dss``
     - ``nowra_dss_w256``
   * - flops in the netlist
     - not given
     - 9,268
     - 9,269
   * - OpenSTA as written: rising, falling only, none
     - not given (8,138 falling only in release 1.4.1)
     - 1,105, 8,138, 25
     - 1,106, 8,138, 25
   * - OpenSTA as written: chain heads with a rising edge
     - not given (chain 10 alone in release 1.4.1)
     - 2 of 16 (chains 7, 8)
     - 2 of 16 (chains 4, 11)
   * - OpenSTA with the workaround: rising, chain heads
     - 9,243, 16 of 16
     - 9,243, 16 of 16
     - 9,244, 16 of 16
   * - Warning 1521 with the workaround
     - 25
     - 25
     - 25
   * - router's timer, endpoints with either file
     - 11,620
     - 11,620
     - 11,601
   * - router's timer, worst shift hold at SS / FF with either file
     - not given
     - +26.8 / +9.1
     - +21.9 / -9.2

In the router's timer the two shift files give the same endpoints, worst slacks and sums of slacks in setup and in hold, at SS and at FF on both levels. The smallest case of ``runs/sta-gate-edge/`` gave release 1.4.1's result in all three timers on both levels (``f 5033.08:5036.24`` at the gated flop with four hold endpoints in OpenSTA and OpenROAD, ``r 30.43:33.64`` with seven in the router's timer).

Not traced or not checked
-------------------------

- On the derivative the flat shift session at FF gives the output ``vec_op_a[274]`` -9.2 ps of hold, with either shift file (+4.8 ps at TT). Its functional session at SS without port drivers gives ``mon_code[89]`` -1.0 ps (+0.5 ps with the driver). Both time the ports from the hand-off SDC's reference pin at its derated arrival, not from the mean that the views and the block's own constraints use. We timed the first path again on the same database and SPEF at FF, once with the hand-off ``shift_1100.sdc`` and once with ``constraints/shift.sdc``. The launch is the same (the output at 216.0 ps). The hand-off file counts the output's budget from ``u_mtg.u_write_data.axi_wdata[52]`` at 215.2 ps, its late arrival, and gives -9.2 ps. The block's constraints, which take their reference in the session, count it from 190.6 ps (a register at 211.4 ps less 20.8 ps) and give +15.3 ps. Sign-off's worst hold in shift at FF on this database is +7.7 ps. A chip that times the derivative's netlist alone with the hand-off shift SDC at FF must therefore allow for about 25 ps of pessimism at the shift outputs, or set its own reference. The functional ``mon_code[89]`` path was not timed again.
- The sign-off, the power and the drop were not part of this reading. No chip-level session placed the LEF or timed the views in a top, and the GDS was not opened. The OpenSTA sessions read no parasitics.
- The summaries take offsets from unrounded arrivals, so the derivative's shift reference reads +2.7 ps at TT, although its rounded arrival and mean (229.4 and 226.8 ps) differ by 2.6 ps.

Earlier readings
----------------

Each earlier reading stays in the history of this file. At commit 8a9184a, and unchanged up to commit 41963ab, it holds the reading of release 1.5 (commit 740b577) with that of ECO 2 (release 1.6), followed by those of releases 1.4.1 (e5ef048), 1.4 (ffbcd18), 1.3.1 (9fb63ca), 1.3 (c659048) and 1.1 (792d903). The file at commit 740b577 itself begins with release 1.4.1's reading, since release 1.5's was written after it. Other records that cite a section of this file by release name it in that version.
