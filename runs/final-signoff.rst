Whole sign-off at 80 bins
=========================

The layout of commit ef6b69d (``PHASE_BINS`` 80, SLVT BUFx16f trees, hold repaired on the routes one mode at
a time with a 9 ps margin) was built by ``make gds`` at eight threads, and the whole sign-off ran on it:
``signoff run signoff/nowra_dss.toml --record -j 8``, about 16 minutes. It wrote ``runs/signoff.csv`` and
gave SIGNOFF PASS. The last lines of its report::

    PASS  mutants      2 of 2 items passed, 912 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nowra_dss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same run on the layout of commit be201fd, which differs only in its routed hold margin of 2 ps, also
gave SIGNOFF PASS, with +1.2 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 bins, commit 04463a9 (``signoff-64.rst``)
     - 80 bins, commit be201fd
     - 80 bins, commit ef6b69d
   * - setup/func/SS (ps)
     - +39.1
     - +53.7
     - +53.7
   * - hold at FF, func and shift (ps)
     - +10.9
     - +1.2 and +1.2
     - +7.2 and +7.2
   * - clock-pin slew at TT (ps)
     - 63.3 (fail)
     - 24.8
     - 24.8
   * - IR drop VDD / VSS
     - 1.87% / 1.47%
     - 1.84% / 1.46%
     - 1.84% / 1.46%
   * - synthesized cells
     - 31,139
     - 33,608
     - 33,608
   * - placed instances
     - 45,614
     - 44,462
     - 44,580
   * - hold cells
     - 6,781 (7.79%)
     - 2,503 (3.45%)
     - 2,630 (3.57%)
   * - die
     - 236.52 x 118.26 um (27,971 um2)
     - 240.84 x 120.42 um (29,002 um2)
     - 240.84 x 120.42 um (29,002 um2)
   * - utilization
     - 53.3%
     - 51.7%
     - 51.7%
   * - power on the workload (mW)
     - 42.1
     - 42.8
     - 42.8

The worst hold at FF, +7.2 ps in both modes, is from register ``u_oex.g_stage[1].bits[15]`` to the write data
of pattern macro ``u_pat2``. The flow's own timing after the last hold stage read at least +9.1 ps, so
sign-off's extraction is about 2 ps tighter there. The worst setup at SS, +53.7 ps, is in the deepest-bin
tree of the phase detector. The mutation check caught 29 of 30 and 18 of 20 control mutants; its three
survivors are those of ``doc/design_review.rst``.

The own checks on the same database (``make checks``, ``make hold-report``) passed: hold cells 3.57%, SLVT
4.62%, die 240.84 x 120.42 um at 51.7% utilization, insertion 297.6 and 305.0 ps at TT, matched within
9.2 ps at every corner, skew at most 26.3 ps. The insertion at SS (381.2 and 390.4 ps) and FF (255.1 and
261.4 ps) is reported as MISS and stays listed in ``signoff/pending``.

These runs were made in the working tree. ``make signoff`` on a clean clone is recorded in
``release-1.0.rst``.
