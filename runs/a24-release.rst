Runs a24, b21, c16 and d08: release run of releases 1.0 to 4.0 with the lead patch
===================================================================================

Commit 0e3ba91 adds release 4.0's second patch, the window's hold on the
prefetch's lead (run d07), release 4.0's pause tests at ``MATCH_LEN`` 16
and 32 with their fault and sweep, and the proofs of the placed netlists of
revision C, release 3.1 and revision D and of revision D's final netlist
against their RTL. It was run as the release run of ``a23-release.rst`` was,
on a machine with an empty build cache: cloned into a clean folder beside
the locked files, the lock copied over it (no file changed), an empty build
folder, the eleven layouts (6 minutes) and release 1.0's views (1 minute),
the eleven sign-off runs with ``--release`` in four lanes at three threads,
and the own checks of ``make signoff`` one by one beside them, the
idle-power steps held back as before. ``make signoff``'s list now has
142 steps; ``bench-40`` with its MATCH_LEN 16 build, ``lead-40-fault``,
``lead-sweep-40``, ``equivalence-place-revd``, its fault and
``equivalence-final-revd-rtl`` are new.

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
17 figures of each configuration to ``runs/signoff.csv``. On revision D the
synthesized netlist of the patched RTL was the one laid out in run d02, so
every layout stage was rebuilt to the same database, and sign-off's ``rtl``
check, whose reference is now the patched RTL, passed with its 2 random
compare points as before. Revision D's mutant draw caught 29 of 30 and its
control draw 20 of 20; survivor 19 is the same as in runs d03, d04 and d06.
The sign-off runs took 35 to 57 minutes each, against 29 to 34 in run a23,
because the own checks beside them now compile three more benches; the run
took 180 minutes against 113.

Every own check passed. The new ones of release 4.0::

    step bench-40 passed 2092 s
    step lead-40-fault passed 671 s
    step lead-sweep-40 passed 169 s
    step equivalence-place-revd passed 17 s
    step equivalence-place-revd-fault passed 64 s
    step equivalence-final-revd-rtl passed 16 s

The idle figures are those of run d04 (estimates)::

    PASS D: idle power 40.039 mW, within the ceiling of 41.000 mW
    RECORD D: workload power 65.575 mW beside 60.555 mW

The whole run took 180 minutes::

    steps 142, failed 0
