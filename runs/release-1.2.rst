Release 1.2
===========

Release 1.2 is commit db2b61a: release 1.1 with ECO 1, the monitor mask (``runs/eco1.rst``). ``make
signoff`` ran on a clean clone of that commit, with an empty ``build/`` and an empty HOME, at eight threads.
It rebuilt release 1.1's routed database and then the ECO's database from it, and ran the whole sign-off and
the own checks of each, in 42 minutes. Release 1.1's routed database came out the same, byte for byte, as
the one of commit 792d903 (``final.def`` and ``synth.v`` compared), as release 1.1's own run did. The ECO's
database came out the same, byte for byte, as the one on which ``signoff run --record`` wrote the ECO's rows
of ``runs/signoff.csv`` (``final.def``, ``synth.v`` and the patch compared).

The last lines of each part of ``make signoff``::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    all checks passed
    MISS fast: clk_core insertion 260.9 ps, window 280 to 350 ps, judged at typical only
    MISS fast: clk_mem insertion 257.6 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_core insertion 390.3 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_mem insertion 382.3 ps, window 280 to 350 ps, judged at typical only
    all clock checks passed
    There are 1976 hold cells of 166.7 um2, 2.47% of the 6749.3 um2 of 43052 standard cells (limit 8%).
    SCAN ENABLE PASS: build/nowra_dss/final.v

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nowra_dss_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    all checks passed
    MISS fast: clk_core insertion 261.0 ps, window 280 to 350 ps, judged at typical only
    MISS fast: clk_mem insertion 257.6 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_core insertion 390.4 ps, window 280 to 350 ps, judged at typical only
    MISS slow: clk_mem insertion 382.3 ps, window 280 to 350 ps, judged at typical only
    all clock checks passed
    There are 1987 hold cells of 167.3 um2, 2.47% of the 6773.6 um2 of 43209 standard cells (limit 8%).
    XCHECK PASS: 40 samples, no unknown control output
    SCAN SHIFT PASS: 16 chains, 9021 flops, 843 scan_clk cycles
    SCAN ENABLE PASS: build/nowra_dss_eco1/final.v
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...

Each bad case of the own checks was refused in the same run, as the log shows. The release's own checks
also printed ``XCHECK PASS: 40 samples, no unknown control output`` and ``SCAN SHIFT PASS: 16 chains, 8984
flops, 841 scan_clk cycles``. ``make signoff`` exited with 0.

What passes
-----------

The release's whole sign-off passes the same 29 checks as release 1.1. The ECO's passes 30: those 29 and
``frozen``, whose except list allowed 377 removed cells and 39 clock-tree additions, with the ECO's goals
met (534 cells added, 377 removed, 0 moved, 0 resized, 1,580 nets rerouted). Both record checks found every
figure within 2% of ``runs/signoff.csv``. The ECO's own checks pass: hold cells, Vt mix, outline and
utilization, insertion, match and skew at three corners, the hold report, the four-state reset check of the
patched RTL, scan shift through all 16 chains, the scan-enable proof, and equivalence of the routed netlist
with the patched RTL's reference and, register by register, with its synthesized netlist.

CI (``.ci/run``) passed on a clean clone of the same commit in 11 minutes, run beside this ``make signoff``
at four threads.

Listed in signoff/pending
-------------------------

The insertion window is missed at SS and FF in both databases, so the design is not signed off. The ECO
keeps release 1.1's trees. Its rows give its figures: 390.4 and 382.3 ps at SS, 261.0 and 257.6 ps at FF.
