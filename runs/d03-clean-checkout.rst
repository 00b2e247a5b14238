Run d03: revision D from a clean checkout
=========================================

Run d03 builds and signs off revision D alone from a clean checkout of
commit 204c189 beside the locked files, with an empty build folder: ``make
final-revd``, then ``make signoff-revd SIGNOFF_FLAGS=--release`` (sign-off
with ``--release`` and then the project's own checks of revision D, one by
one). It is not the release run of all eleven configurations, which was not
made for release 4.0.

The layout took 2 minutes from the empty folder (revision A's floorplan for
the pins, release 4.0's synthesis and revision D's seven stages), and its
final DEF and netlist are byte-identical to those of runs d01 and d02.
Sign-off gave SIGNOFF PASS with ``--release``, 29 checks passed, ``lock``
and ``record`` judged: all 17 figures equal ``runs/signoff.csv``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1757 s
           note: survivor 19 (all): ... u_lane2.mask_d[6] inverted ... in the logic of u_lane2.used_d
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS denc_900_revd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the bench of commit 204c189 the mutant draw caught 29 of 30 (the
unmapped-address survivor of run d02 is caught by the read of 0x3C) and 20
of 20. Survivor 19 stays, because only a bit flip reaches that halfword and
sign-off's bench makes no flips; the flip build of ``make bench-40`` catches
it on a hand-made copy.

Of the 20 own-check steps, 16 passed in the first pass and 4 failed, each for
a prerequisite that a clean checkout lacked and a working tree had:

- ``views-revd`` (and so ``east-pins-revd``) read revision A's final DEF for
  the east pin file without building it. Commit 6c50793 adds the
  prerequisite.
- ``idle-power-revd`` took release 3.1's power runs and release 2.1's bench
  copy as made. Commit 95d973d makes them when missing.
- ``idle-power-revd-fault`` took release 3.0's idle run as made. Commit
  ff2f026 makes it when missing.

The same checkout was then moved to commit ff2f026, which changes only
those targets, and the four steps were run again in it. The views,
``abstract-pins-revd`` and ``east-pins-revd`` passed. The idle check failed
once more, because the failed first pass had left release 3.1's idle run in
place with its power check in error; commit 9c18d8f makes such a run again
unless its power check passed, and in the checkout moved to that commit
``idle-power-revd`` and ``idle-power-revd-fault`` passed: release 3.1's
power runs came out at 60.555 and 36.351 mW as recorded, and revision D's
idle power at 40.039 mW under the 41.0 mW ceiling. So all 20 steps passed in
the clean checkout, 4 of them only after these fixes, which a release run
from one commit has still to confirm.
