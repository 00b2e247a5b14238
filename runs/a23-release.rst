Runs a23, b20, c15 and d06: release run of releases 1.0 to 4.0 with release 4.0's probe bench
=============================================================================================

Commit c982c04, which adds release 4.0's probe bench and its two faults to
revision D's own checks (run d05) and changes no layout input, was run as
the release run of ``a22-release.rst`` was: cloned into a clean folder
beside the locked files, the lock copied over it (no file changed), an
empty build folder, the eleven layouts (4 minutes) and release 1.0's views
(1 minute), the eleven sign-off runs with ``--release`` in four lanes at
three threads, and the own checks of ``make signoff`` one by one beside
them, the idle-power steps held back as before. ``make signoff``'s list now
has 137 steps, ``probe-40`` and ``probe-40-fault`` included.

::

    SIGNOFF PASS denc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS denc_revb: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS denc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_900_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_900_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_900_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_900_revc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_900_revd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` was judged and passed in all eleven runs, and ``record`` held all
17 figures of each configuration to ``runs/signoff.csv``. The sign-off runs
took 29 to 34 minutes each. Revision D's mutant draw caught 29 of 30 and its
control draw 20 of 20; survivor 19 is the same as in runs d03 and d04.
``probe-40`` and ``probe-40-fault`` passed, as did every other step, and the
idle figures are those of run d04 (estimates)::

    PASS D: idle power 40.039 mW, within the ceiling of 41.000 mW
    RECORD D: workload power 65.575 mW beside 60.555 mW

The whole run took 113 minutes::

    steps 137, failed 0
