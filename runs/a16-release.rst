Runs a16 and b13: the release run of releases 1.0, 1.1 and 2.0
===============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
868a58d, which carries the README of release 2.0, checked out beside the
project's locked files and with an empty build folder, at 8 threads, in
126.2 minutes (the landing check ran beside it for its first 16 minutes). It
rebuilt both revisions of release 1.0 from synthesis, release 1.1's ECO on
both, and both revisions of release 2.0 from the synthesis of the patched
RTL at 900 MHz; built and checked the views of all three releases; ran the
six sign-off configurations with ``--release`` and every own check, the
benches on the patched RTL and the idle power runs. ``signoff/pending`` is
empty.

Verdicts::

    SIGNOFF PASS denc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS denc_revb: 31 passed; not applicable: antenna, levels, faults
    revb-signoff: 0 failed
    SIGNOFF PASS denc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS A: idle power 62.747 mW against 66.914 mW
    PASS B: idle power 62.808 mW against 67.047 mW
    eco-signoff: 0 failed
    SIGNOFF PASS denc_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_900_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    RECORD A: idle power 70.385 mW beside 62.747 mW
    RECORD B: idle power 70.347 mW beside 62.808 mW
    signoff-900: 0 failed
    signoff: 0 failed

``lock`` was judged and passed on all six. ``record`` passed on all six,
every figure within its bound of ``runs/signoff.csv``: releases 1.0 and 1.1
gave the figures of runs a09, b06, a12 and b09 again, and release 2.0 those
of runs a15 and b12 (setup +129.4 / +85.9 ps at SS, hold +11.3 / +11.5 ps
at FF, power 82.048 / 81.712 mW). The flow repeats exactly at a fixed
thread count.

The notes of the earlier runs stay open: ``rtl`` rests 2 compare points on
random cycles, the DRC deck samples windows, mutant survivor 11 is seen by
no port, and the fakeram figures are estimates.
