Runs a13 and b10: the release run of release 1.1
================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
04ff5b9, which carries the README of release 1.1, checked out beside the
project's locked files and with an empty build folder, at 8 threads, in
78.8 minutes. It rebuilt both revisions of release 1.0 from synthesis, the
patched RTL's synthesis and the ECO stage on both routed layouts, built and
checked the views of both releases, ran the four sign-off configurations
with ``--release`` and every own check, the benches on the patched RTL and
the idle power runs. ``signoff/pending`` is empty.

Verdicts::

    SIGNOFF PASS denc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS denc_revb: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS denc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS A: idle power 62.747 mW against 66.914 mW
    PASS B: idle power 62.808 mW against 67.047 mW
    eco-signoff: 0 failed
    signoff: 0 failed

``lock`` was judged and passed on all four (0 of 4 locked files missing or
changed, no pending row off the locked list). ``record`` passed on all four,
every figure within its bound of ``runs/signoff.csv`` and equal to runs a09,
b06, a12 and b09 to the digits recorded: setup +96.3 / +81.4 ps (release
1.0) and +96.4 / +81.4 ps (release 1.1) at SS, hold +16.4 and +17.9 ps at
FF in both, power 72.998, 72.983, 72.953 and 72.936 mW. The flow repeats
exactly at a fixed thread count.

The notes of runs a09, b06, a12 and b09 stay open: ``rtl`` rests 2 of
27,507 compare points on random cycles, the DRC deck samples 105 of 522 and
94 of 468 windows, mutant survivor 11 is seen by no port, and the fakeram
figures are estimates.
