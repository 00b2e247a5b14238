Runs a10 and b07: the release run of release 1.0
================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
72d64d1, which carries the README of release 1.0, with an empty build
folder, at 8 threads, in 40.9 minutes. The release bars allow nothing to
be open, and ``signoff/pending`` is empty. The run rebuilt both revisions
from synthesis, built and checked the views, ran both sign-offs with
``--release`` and every own check.

Verdicts::

    SIGNOFF PASS denc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS denc_revb: 30 passed; not applicable: lock, antenna, levels, faults
    revb-signoff: 0 failed
    signoff: 0 failed

``record`` passed on both (17 of 17 figures within 2% of
``runs/signoff.csv``, written by runs a09 and b06), and ``rebuilt`` held the
committed abstracts and revision B's east pin order to the ones just built.
Every figure equals that of a09 and b06 to the last digit: setup +96.3 ps
(A) and +81.4 ps (B) at SS, hold +16.4 and +17.9 ps at FF, 51,845 and 52,788
placed cells, 2.08% IR drop on VSS. The flow repeats exactly at a fixed
thread count.

``lock`` is not applicable in a clone outside the project's home, where the
sign-off command finds no locked copy; ``signoff lock`` passes in the
working tree.

Notes of the run that stay open
-------------------------------

- The sign-off command's check of the RTL against the final netlist is not
  a full proof: 2 of 27,507 compare points (``u_loader.s2_sum[63]``,
  ``u_lookup.s2_sum[31]``) rest on 20,000 random cycles. The project's own
  equivalence run proves the placed netlist against the RTL, and revision
  B's final netlist against revision A's.
- The DRC deck ran on 105 of revision A's 522 windows and 94 of revision
  B's 468.
- Mutant survivor 11, ``u_lane0.u_clock_gate.enable`` stuck at 1, is seen
  by no port; the probe bench's gating run catches it.
- The fakeram macros have typical-only views and no layout: timing, power
  and IR figures are estimates, and the GDS holds their outlines only.
