Runs a21, b18 and c13: release run of releases 1.0 to 3.1
=========================================================

Commit ce7cb21 was cloned into a clean folder beside the locked files, the
lock was copied over it (no file changed), and the build folder started
empty. ``make`` built every layout (releases 1.0 and 1.1 of both revisions,
release 2.0 of both, release 2.1's change on release 2.0's layouts,
revision C and release 3.1) in 5 minutes, and release 1.0's views in one
more. The ten sign-off runs then ran with ``--release``, in four lanes at
three threads each, while the own checks of ``make signoff`` (108 steps:
views-fault and the lists of releases 1.0, B, 1.1, 2.0, 2.1, 3.0 and 3.1,
with the idle-power steps and the power breakdown's fault held back) ran
one by one beside them. The three idle-power steps of releases 1.0 to 2.1
ran once the other steps had ended, and those of releases 3.0 and 3.1 with
the breakdown's fault after the last sign-off run, since they read its
results.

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

``lock`` was judged and passed in every run, and ``record`` held all the
figures of each configuration to ``runs/signoff.csv``, so every figure of
runs a09, b06, a12, b09, a15, b12, a18, b15, c02 and c12 was rebuilt to its
digits. The sign-off runs took 47 to 68 minutes each under this load.

Release 3.1's own checks all passed: the floorplan and exact pin checks with
their faults, the equivalence with release 3.0 (22 s) and its three faults
(72 s), the gate proof (67 s) and its four faults (203 s), scan flush, reset
from X with the macro gates and its fault, the clock check, the SLVT share,
the views with the abstract and east pins held to release 3.0's committed
files, the probe bench (49 s) and its three faults (202 s), the idle power
under its ceiling and the ceiling's fault, and the breakdown's fault. The
idle figures equal those of the earlier runs (estimates)::

    C         power_mw                   70.364   36.351  -34.013
    PASS C: idle power 36.351 mW, within the ceiling of 38.000 mW

The first start of this run stopped after 7 minutes when the disk filled
with the build folders of earlier release runs. Those folders were deleted
and the run was started again from an empty build folder; the figures above
are from the second start. The whole second start took 199 minutes::

    steps 115, failed 0
