Hold closure
============

The statement of work asks for hold closure across clock domains, SRAM macros and scan chains, with hold
cells under 8% of standard-cell area. ``make hold-report`` classes every hold cell by the path that it fixes,
at the fast corner with the routed parasitics, one session per mode. The figures below come from that report
on each layout named. Shares are of standard-cell area.

Where the cells went
--------------------

The first report, on the 64-bin layout of commit 98396a2 (the same layout as 04463a9), found 6,781 hold
cells, 7.79% of standard-cell area. The cell-mix check had reported 7.03%, since it counted only the cells
named by hold repair and missed 794 port buffers that repair had resized to delay cells. It now counts
every delay cell.

Four causes made most of the cells, and each was cut in the flow, without touching the RTL:

- **Padding by the router's hold repair.** Every ``repair_timing -hold`` with a margin of 0 or more also
  padded the ends that met hold by less than the router's own allowance for coupling and variation, up to
  0.6% of the area a call, and the flow calls it in six stages. Sign-off times no coupling. In a trial of
  the 80-bin layout, the first routed hold stage found no end under its margin and still inserted 1,452
  cells. Every hold repair now takes ``-hold_missed_only`` through the layout hooks.
- **Routed repair in one session of two corners and two modes.** The routed repair ran with the slow and
  fast corners loaded and read shift mode after functional mode. It then reacted to eight ends under the
  margin with 1,464 cells, most of them at scan inputs, where a repair with the fast corner alone added 3
  and resized 106. Hold is now repaired on the routes one mode at a time, with the fast corner alone,
  in rounds of repair and incremental routing until no end is under 2 ps.
- **Macro clock pins behind their registers.** A macro on a leaf of its own arrived up to 25 ps after the
  registers that drive its write data, whose hold at the macro is 50 ps at every corner. Each macro is now
  clocked one tree level above its nearest register leaf.
- **The routed margin.** The routed repair aimed at the 5 ps of the placement stages. It aimed at 2 ps
  while the fixes above were made, which left +1.2 ps at sign-off, where sign-off's extraction read 1.4 to
  3.4 ps tighter than the flow's. It now aims at 9 ps, which cost 121 cells and leaves sign-off about 7 ps
  at FF as margin for timing at the chip level.

The order in which the constraints are read matters too. ``at_mean_arrival`` takes as the reference of each
port budget the register nearest the mean clock arrival that it sees when the constraints are read. Read
before the routed parasitics, it chose another register, and a scan input's hold read +2.4 ps in the flow
where sign-off read -4.4 ps. The routed stages, the views and the hold report now read the constraints after
the parasitics.

.. list-table:: Hold cells by class
   :header-rows: 1

   * - Class
     - 98396a2, 64 bins
     - Trial F2, 64 bins
     - 80 bins, before
     - be201fd, 80 bins
     - ef6b69d, 80 bins
     - 792d903, 102 bins
   * - clk_core to clk_mem
     - 438
     - 542
     - 508
     - 461
     - 466
     - 505
   * - hclk to clk_core and clk_mem (shift mode)
     - 404
     - 361
     - 346
     - 341
     - 341
     - 0
   * - Macro address, write data and control
     - 792
     - 227
     - 345
     - 147
     - 173
     - 122
   * - Scan shift
     - 2,340
     - 631
     - 3,000
     - 90
     - 181
     - 223
   * - Input ports
     - 982
     - 1,084
     - 1,377
     - 1,050
     - 1,053
     - 791
   * - Output ports
     - 1,611
     - 363
     - 486
     - 411
     - 411
     - 319
   * - Other inside one domain
     - 214
     - 99
     - 64
     - 3
     - 3
     - 16
   * - Total
     - 6,781 (7.79%)
     - 3,307 (4.47%)
     - 6,126 (6.65%)
     - 2,503 (3.45%)
     - 2,630 (3.57%)
     - 1,976 (2.47%)

Trial F2 is the SLVT tree with the macros a level up and the 2 ps routed margin (``clock-trees.rst``).
"80 bins, before" is the 80-bin layout with the routed repair still in two corners and with padding. The
column be201fd has both fixed, with the routed margin at 2 ps, and ef6b69d is the same with it at 9 ps,
each built at eight threads. 792d903 is the layout of release 1.1 at 102 bins, with the shift constraint of
the section below and the routed hold repair held to a slew limit; its whole sign-off is in
``final-signoff.rst``.

What each source costs now
--------------------------

On the layout of commit 792d903 (release 1.1, 102 bins), of the three sources that the statement of work
names:

- **Clock domains**: 505 cells, 0.63%, all between clk_core and clk_mem. The largest group is
  ``u_mtg.u_write_data.seed_copy``, 502 cells on 256 ends, two cells adding about 46 ps each. These
  registers on clk_mem take the seed from clk_core registers through short paths. clk_core and clk_mem come
  in on ports of their own, so no part of their trees is common, and the 5% early and late derates act on
  both whole trees, about 26 ps at FF, with the 10 ps hold uncertainty on top. The bridge data between hclk
  and the other trees no longer has hold cells, since shift mode stops timing the flops' data inputs (below).
- **SRAM macros**: 122 cells, 0.15%, mostly on the write data of the descriptor macro and the pattern
  macros, two cells adding about 29 ps.
- **Scan chains**: 223 cells, 0.21%, one a link.

The largest class is none of these but the input ports: 791 cells, 1.04%, of which 561 sit on the AXI read
data into ``u_mtg.u_read_data.beat_data``, two cells adding 63 ps each. The port budget lets read data
change right at the mean clock arrival, and the capturing registers' clock is derated late against the
reference register's early, with the hold uncertainty and the flop's hold time on top. The budget is the
interface specification's, so these cells stay. The 319 cells of the output ports are shift-mode paths to
``axi_wdata``, ``ahb_hrdata`` and ``axi_araddr``, whose minimum output delay is 0 on scan_clk.

Hold at sign-off
----------------

Hold stays met at every corner in both modes and the hold cells are well under 8%. On the layout of commit
ef6b69d the whole sign-off reads +7.2 ps at FF, +15.9 ps at TT and +27.5 ps at SS, the same in both modes,
with the worst at FF on a pattern macro's write data (``final-signoff.rst``). At a routed margin of 2 ps
(commit be201fd) it read +1.2 ps at FF.

Shift-mode data paths
---------------------

Release 1.0 kept 341 cells on the bridge data between hclk and the other two trees, which only shift mode
timed. In shift, ``scan_en`` is 1 by case analysis, so every flop loads its scan input and none captures
its data input. The timer still timed D because of the way the scan flops' Liberty describes it. Each
``SDFHx*`` cell gives D its setup and its hold check three times: twice with a ``when`` condition
(``!SE * SI`` and ``!SE * !SI``), and once with none. The case value of SE removes the two conditional
arcs but leaves the third, so D stays an endpoint of scan_clk. On the routed 80-bin database at FF the
timer reported SE of ``u_ctl_core.u_bridge.wdata[3]`` at a constant 1 and still timed its D:

::

    Startpoint: u_ctl_ahb.u_core_bridge.req_wdata[3]$_DFF_P_ (clocked by scan_clk)
    Endpoint: u_ctl_core.u_bridge.wdata[3]$_DFF_P_ (clocked by scan_clk)
      29.72  195.32 ^ hold6073/Y (HB4xp67_ASAP7_75t_L)
      ...
      -4.98  229.67   library hold time
              43.18   slack (MET)

``constraints/shift.sdc`` now sets a false path to the D pin of every ``SDFH*`` cell, found by query
(8,556 pins in the 80-bin netlist). The path lies inside one clock, so it rests on a proof: ``make
scan-enable`` shows on the netlist that the SE pin of every flop is driven from the ``scan_en`` port through
single-input cells whose Liberty functions pass the value on, with no inversion in sum, and that the next
state of every flop cell in the netlist, with SE at 1, is its scan input for either value of D. It refused
four bad cases: SE driven from the flop's own data net, SE tied low, an inverter in the SE tree and a
Liberty next state that selects D. It runs in ``make signoff`` on the routed netlist and in ``make test``
on the placed one.

The constraint removes the bridge classes and part of the port classes, since paths from input ports to
data pins are no longer timed in shift. Both 100-bin layouts below were routed on the same die from the same
synthesis, so the difference is the constraint and the placement noise that follows it.

.. list-table:: Hold cells by class at 100 bins, before and after the shift constraint
   :header-rows: 1

   * - Class
     - Before
     - After
   * - clk_core to clk_mem
     - 495
     - 406
   * - hclk to clk_core and clk_mem (shift mode)
     - 401
     - 0
   * - Macro address, write data and control
     - 125
     - 139
   * - Scan shift
     - 257
     - 283
   * - Input ports
     - 1,151
     - 1,044
   * - Output ports
     - 467
     - 572
   * - Other inside one domain
     - 6
     - 9
   * - Total
     - 2,902 (3.64%)
     - 2,453 (3.02%)
   * - Placed instances
     - 48,476
     - 48,021

The classes other than the bridge move by about a hundred cells either way from one placement to the next.
SRAM inputs stay timed in shift, since the macros are clocked by scan_clk there and have no scan mux.

Not done
--------

The placement stages still repair hold on estimated wires with 5 ps of margin, and we did not measure how
many of their cells a later stage would not have needed.
