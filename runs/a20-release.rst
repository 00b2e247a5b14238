Runs a20, b17 and c03: release run of releases 1.0 to 3.0
=========================================================

Commit 4bfa907 was cloned into a clean folder beside the locked files, the
lock was copied over it (no file changed), and the build folder started
empty. ``make`` built every layout (releases 1.0 and 1.1 of both revisions,
release 2.0 of both, release 2.1's change on release 2.0's layouts, and
revision C) in 4 minutes, and release 1.0's views in one more. The nine
sign-off runs then ran with ``--release``, in three lanes of three runs at
four threads each, while the own checks of ``make signoff`` (89 steps:
views-fault and the lists of releases 1.0, B, 1.1, 2.0, 2.1 and revision
C, the idle-power steps held back) ran one by one beside them. The four
idle-power steps ran after the last sign-off run, since they read its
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

``lock`` was judged and passed in every run, and ``record`` held all the
figures of each configuration to ``runs/signoff.csv``, so every figure of
runs a09, b06, a12, b09, a15, b12, a18, b15 and c02 was rebuilt to its
digits. The sign-off runs took 41 to 55 minutes each under this load.

The own checks included, for release 2.1, the GDS XOR against release
2.0's GDS on both revisions (``gds-xor-21``, 284 s) and its fault (230 s),
and the four register-block faults (``faults-21``, 700 s side by side);
for revision C, the floorplan and pin checks with their faults, the
equivalence with revision A's release 2.1 netlist and its fault, scan
flush, reset from X, the clock check, the SLVT share, the views and the
committed abstract and east pins.

The whole run took 202 minutes: 5 for the layouts and views, about 150 for
the three sign-off lanes, and 33 for the idle-power steps at the end, whose
figures equal those of the earlier runs (revision C idle 70.364 mW against
revision A 2.1's 70.385 mW, estimates)::

    steps 93, failed 0
