Runs a19 and b16: release run of releases 1.0 to 2.1
====================================================

Commit e84c48f was cloned into a clean folder beside the locked files, with
an empty build folder. ``make`` built every layout (releases 1.0 and 1.1 of
both revisions, release 2.0 of both, and release 2.1's change on release
2.0's layouts) and release 1.0's views in 13.6 minutes. The eight sign-off
runs then ran with ``--release``, in four lanes of two runs at four threads
each, while every own check of ``make signoff`` (75 steps: views-fault and
the lists of releases 1.0, B, 1.1, 2.0 and 2.1) ran one by one beside them.
The whole run took 152 minutes; a landing check run on the same machine was
stopped part way to free it.

::

    SIGNOFF PASS denc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS denc_revb: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS denc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_900_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS denc_900_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    steps failed 0

``lock`` was judged and passed in every run, and ``record`` held all 17
figures of each configuration to ``runs/signoff.csv``, so every figure of
runs a09, b06, a12, b09, a15, b12, a18 and b15 was rebuilt to its digits.
In both 2.1 runs the frozen check (11 items) and the goals (9 items,
cells added, removed, resized and moved 0, nets rerouted 24 and 27) passed
against release 2.0's layouts built in the same folder, whose cells and
wiring gave the committed digests.

The eight runs took 60 to 76 minutes each under this load, against about 13
alone.
