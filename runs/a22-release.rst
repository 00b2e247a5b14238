Runs a22, b19, c14 and d04: release run of releases 1.0 to 4.0
==============================================================

Commit 1d653da was cloned into a clean folder beside the locked files, the
lock was copied over it (no file changed), and the build folder started
empty. ``make`` built every layout (releases 1.0 and 1.1 of both revisions,
release 2.0 of both, release 2.1's change on release 2.0's layouts,
revision C, release 3.1 and revision D) in 4 minutes, and release 1.0's
views in one more. The eleven sign-off runs then ran with ``--release``, in
four lanes at three threads each, while the own checks of ``make signoff``
(126 steps: views-fault and the lists of releases 1.0, B, 1.1, 2.0, 2.1,
3.0, 3.1 and 4.0, with the idle-power steps and the power breakdown's fault
held back) ran one by one beside them. The three idle-power steps of
releases 1.0 to 2.1 ran once the other steps had ended, and those of
releases 3.0, 3.1 and 4.0 with the faults of release 3.1's and 4.0's idle
ceilings and of the breakdown after the last sign-off run, since they read
its results.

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

``lock`` was judged and passed in every run, and ``record`` held all 17
figures of each configuration to ``runs/signoff.csv``, so every figure of
runs a09, b06, a12, b09, a15, b12, a18, b15, c02, c12 and d02 was rebuilt
to its digits. The sign-off runs took 31 to 41 minutes each under this
load. Revision D's mutant draw caught 29 of 30 and its control draw 20 of
20, as in run d03; survivor 19 is the same mutant (byte 6's bit of lane 2's
used-halfword mask), which only a bit flip in a bank's array reaches.

Release 4.0's own checks all passed: the floorplan checks with their fault,
the strap count (44 nets on 22 macros, two straps or more each) and its
fault, the equivalence with release 3.1 (7,994 registers and gates paired)
and its faults, the gate proof (22 of 22) and its faults, scan flush, reset
from X with 22 gated macros and its fault, the clock check, the SLVT share
(3.4%), the views with the abstract and east pins held to the committed
files, ``bench-40`` (its runs and the two flip runs), and the idle power
under its ceiling with the ceiling's fault. The idle figures equal those of
the earlier runs (estimates)::

    PASS C: idle power 36.351 mW, within the ceiling of 38.000 mW
    RECORD D: idle power 40.039 mW beside 36.351 mW
    PASS D: idle power 40.039 mW, within the ceiling of 41.000 mW
    RECORD D: workload power 65.575 mW beside 60.555 mW

A first start of this run on the same commit ended with the session that
started it, while the layouts were being built; nothing of it is used. The
second start, recorded here, began from a freshly cloned folder and an
empty build folder on a replaced machine, and took 130 minutes::

    steps 135, failed 0
