Whole sign-off at 76 bins
=========================

``PHASE_BINS`` 76 (commit 9ab427d), the M7 straps at 10 um (de4fa9a) and buffers on the scan inputs (e85711a) were built with ``make gds``, and the whole sign-off ran on a clean clone of commit e85711a with that layout: ``signoff run signoff/nowra_dss.toml -D layout=build/layout --record -j 10``, about 22 minutes. It gave SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable (the record was written by this run to ``runs/signoff.csv``).

::

    PASS  slack        36 of 36 items passed, 283 s
    PASS  ir           2 of 2 items passed, 1054 s
    PASS  crossings    6 of 6 items passed
    SIGNOFF PASS nowra_dss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off (128 bins)
     - This run (76 bins)
   * - setup/func/SS (ps)
     - +69.6
     - +50.0 (``u_bsc.u_bursts`` counter carry)
   * - hold/func/FF (ps)
     - +11.7
     - +11.9
   * - IR drop VDD / VSS
     - 3.22% (fail) / 2.61%
     - 1.85% / 1.47%
   * - crossings
     - 167 unlisted (fail)
     - pass
   * - port buffers
     - pass
     - pass (failed once at 76 bins on ``scan_in[15]`` before commit e85711a)
   * - synthesized cells
     - 41,234
     - 33,678
   * - placed instances
     - 55,819
     - 47,593
   * - utilization
     - 52.5%
     - 53.1%
   * - power on the workload (mW)
     - 43.3
     - 42.5

A first attempt on the layout of commit de4fa9a failed ``electrical`` with ``1 ports meet logic with no buffer or pad between: scan_in[15]``. The functional constraints hold ``scan_in`` under case analysis, and the port-buffering step passes over such inputs. At 128 bins every scan input had picked up a repair buffer by chance, but at 76 bins the hclk chain's first flop sat next to its pin. The flow now buffers the scan inputs explicitly, like the clock ports and scan outputs.

The own checks (``make checks``, ``make checks-bad``, ``make scan-shift``, ``make xcheck``, ``make xcheck-bad``) ran on the same database and passed, with the insertion window at SS and FF reported as MISS and listed in ``signoff/pending``: 428.9 and 404.6 ps at SS, 318.1 and 304.4 at TT, 256.2 and 248.8 at FF for clk_core and clk_mem. Hold buffers were 6.10% of standard-cell area and SLVT 4.33% of cells. ``make signoff`` was not run as one command from a clean checkout; its parts were run as listed here.
