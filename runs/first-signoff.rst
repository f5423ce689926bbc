First whole sign-off
====================

The layout of commit 7581dc7 (RTL of commit 3e0eea4, ``PHASE_BINS`` 128) was built with ``make gds`` and copied to ``build/snap1``, and the whole sign-off ran on it with ``signoff run signoff/nowra_dss.toml -D layout=build/snap1 -j 6`` (about 37 minutes). It gave SIGNOFF FAIL with 26 checks passed and three failed:

::

    FAIL  crossings    1 of 2 items passed, 951 s
            fail unlisted/func: 167 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
            u_core_reset_sync.first_stage (clk_core), ...
    FAIL  ir           1 of 2 items passed, 1511 s
            fail drop/VDD: 3.2247 % (at most 3), 22.6 mV at u_bsc.u_desc.u_ram (10.52, 23.328)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nowra_dss: run once with --record, and commit it

Timing passed in both modes at all three corners. The worst items were:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack (ps)
     - Path
   * - setup/func/SS
     - +69.6
     - ``mon_code[10]`` to the front end's port register
   * - hold/func/FF
     - +11.7
     - hclk reset copy to the core bridge's address register
   * - output_setup/func/SS
     - +259.4
     - lane 3 operand register to ``vec_op_a[442]``
   * - setup/shift/SS
     - +5,483
     - ``axi_wready`` to a clock-gate enable

Clocks passed with clock-pin slew of 45 ps at TT (limit 60) and port-register skew of at most 11 ps on clk_core (limit 50). DRC, LVS, routing, equivalence, RTL match, gate simulation, coverage and mutants passed. Power on the workload was 43.3 mW, of which 37.8 mW is the macros' fixed charge from the specification.

Diagnosis and fixes:

- crossings: the configuration listed no crossing yet. The bridge request, acknowledge and ready levels are two-flop synchronizers, the held address, data and response are qualified by them, and the two resets enter reset synchronizers. Entries for these three schemes were added.
- ir: the drop on VDD peaks at the descriptor macro in the south-west corner, which draws its 2 mW fixed charge through the macro grid. The power grid is being reworked for it (see the IR record once it lands).
- record: a recorded run is needed once the design passes, so that later runs are held within 2% of it.

Not run in this sign-off: the own checks (they ran separately through ``make checks``), and nothing was recorded.
