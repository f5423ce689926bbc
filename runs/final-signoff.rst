Whole sign-off
==============

102 bins (release 1.1)
----------------------

The layout of commit 792d903 (``PHASE_BINS`` 102 on the 244.08 x 122.04 um die, shift constraints that no
longer time the flops' data inputs, routed hold repair held to a 150 ps slew limit at FF) was built by
``make gds`` at eight threads, and the whole sign-off ran on it twice: once plain, which failed only the
record check against the 80-bin figures, and once as ``signoff run signoff/nowra_dss.toml --record -j 6``,
which wrote ``runs/signoff.csv``. The last lines of the recording run::

    PASS  mutants      2 of 2 items passed, 1371 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nowra_dss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first run of this database failed the electrical check at SS in both modes: the shift-mode hold stage
had made the port buffer of ``scan_in[6]`` an HB1xp67 driving 90 um of wire, 331.4 ps against the 320 ps
limit. The routed hold repair now keeps a 150 ps slew limit at FF (commit a9a20eb), and the layout above
is the one built after that fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 bins, commit ef6b69d (release 1.0)
     - 102 bins, commit 792d903
   * - setup/func/SS (ps)
     - +53.7
     - +70.0
   * - hold at FF, func and shift (ps)
     - +7.2 and +7.2
     - +8.5 and +8.5
   * - hold at TT, func and shift (ps)
     - +15.9 and +15.9
     - +16.1 and +16.1
   * - hold at SS, func and shift (ps)
     - +27.5 and +27.5
     - +15.7 and +28.5
   * - clock-pin slew at TT (ps)
     - 24.8
     - 24.2
   * - IR drop VDD / VSS
     - 1.84% / 1.46%
     - 1.84% / 1.46%
   * - synthesized cells (sign-off's count)
     - 33,608
     - 37,224
   * - placed instances
     - 44,580
     - 47,720
   * - hold cells
     - 2,630 (3.57%)
     - 1,976 (2.47%)
   * - SLVT share
     - 4.62%
     - 9.36%
   * - die
     - 240.84 x 120.42 um (29,002 um2)
     - 244.08 x 122.04 um (29,788 um2)
   * - utilization
     - 51.7%
     - 51.8%
   * - power on the workload (mW)
     - 42.8
     - 43.4

The record now counts 9,316 excepted endpoints against 334 at 80 bins. The difference is the shift
constraint on the flops' data inputs (``hold-closure.rst``), which the sign-off's exceptions check
passed with the note that a false path inside one clock needs the project's proof; ``make scan-enable`` is
that proof.

The worst setup at SS, +70.0 ps, runs from ``u_phd.u_bins.bin[90].count[2]`` into the deepest-bin tree of
the phase detector. The worst hold at FF, +8.5 ps in both modes, runs from
``u_mtg.u_read_data.beat_data[157]`` to ``u_mtg.u_write_data.slot[3].slot_len[1]``. The mutation check
caught 29 of 30 and 18 of 20 control mutants, with the three survivors of ``doc/design_review.rst``.

Four figures are worse than in release 1.0:

- **Hold at SS in functional mode**, +15.7 ps against +27.5, on ``mon_code[107]`` into
  ``u_mfe.port_code[13][3]``. The monitor codes have a minimum input delay of 30 ps from the reference
  register of clk_core, and the capturing register sits on a later leaf, 61 ps after the reference
  register at SS with the late derate, while the data passes only the input buffer. Hold is repaired at FF,
  where the same path has more margin, so the SS figure is what the placement leaves.
- **SLVT share**, 9.36% against 4.62%, still far under 35%. The placement-stage setup repair started at
  -375 ps on ``u_phd.u_bins.halve``, the halving decision that reads every bin's count, against -249 ps at
  80 bins. It swapped about 2,200 cells to SLVT, and its last recovery step, which at 80 bins took most of
  them back, was taken back at 102 bins (4,105 SLVT cells after placement against 1,913).
- **Power**, 43.4 mW against 42.8, from 428 more registers and the logic of 22 more bins.
- **Insertion misses**: clk_core at SS reads 390.3 ps against 381.2, and clk_mem at FF 257.6 ps against
  261.4. The trees are built to the same estimated target, and on the new placement they came out at
  304.6 and 299.8 ps at TT against 297.6 and 305.0. The SS and FF figures follow the TT figures at the same
  ratios of about 1.28 and 0.86, so each miss moved with its tree's TT insertion.

The own checks on the same database (``make checks``, ``make hold-report``, ``make scan-enable``,
``make scan-shift``) passed: hold cells 2.47%, SLVT 9.36%, die 244.08 x 122.04 um at 51.8% utilization,
insertion 304.6 and 299.8 ps at TT, matched within 8.0 ps at every corner, skew at most 26.2 ps. The
insertion at SS (390.3 and 382.3 ps) and FF (260.9 and 257.6 ps) is reported as MISS and stays listed in
``signoff/pending``. These runs were made in the working tree. ``make signoff`` on a clean clone is
recorded in ``release-1.1.rst``.

80 bins (release 1.0)
---------------------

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
