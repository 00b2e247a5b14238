Run d07: the window's hold on the prefetch's lead
=================================================

Release 4.0's RTL missed the 12-cycle candidate bound in builds with
``MATCH_LEN`` below 29. With ``MATCH_LEN`` at 16 and a target source that
paused for seven cycles or more after a job's first beat, the RTL's own
assertion fired (Verilator, ``first_pause`` of release 4.0's bench without
the patch below)::

    [1179000] %Error: denc.v:464: Assertion failed in denc_tb.dut: candidate latency over 12 cycles at position 8

Cause
-----

The prefetch issues position P only once the window holds bytes P to P + 3,
and needs seven edges from issue to admission. During the pause it issued
positions 0 to 4 and waited. The second beat brought the window to 16
bytes, so position 0 was admitted on the next edge, and since the window
then held exactly ``MATCH_LEN`` bytes with an admission, it took the third
beat on that same edge. That beat completes positions 1 to 8, but position 5
entered the prefetch only then, so admission idled for two edges and
position 8 was folded 13 edges after the beat instead of 11. The window's
rule looked only at the queue head and the trace count, and assumed that
the prefetch had queued the beat's positions, which holds in a running job
but not while the prefetch fills. Where ``MATCH_LEN`` is not a multiple of
8 (17 to 20, 25 to 27 here), the beat that first brings the window to
``MATCH_LEN`` bytes completes several positions at once, and the bound was
missed even at a back-to-back start.

Fix
---

``eco/release40/denc_prefetch_lead.patch`` adds the lead rule
(specification, Pipeline, Latency): a beat taken while the window holds c
bytes completes the positions up to c + 8 - ``MATCH_LEN`` past the next
admission, and the window takes it only when every one of them but the last
has been issued by that edge, this edge's issue counted, or when every
position is issued. The lookup forms the rule from its issue count, the
window count and its issue decision, all from registers. Below 29 the window
waits on it; from 29 up it holds by itself, since the window needs four
beats before the first admission, so the hold is not built there and an
assertion in ``denc`` checks the rule on every beat of every build.

Results
-------

``make lead-sweep-40`` runs every ``MATCH_LEN`` from 16 to 32 in four states,
with and without the patch, on the workload back to back, ``first_pause``
and ``target_pauses`` with three seeds (``build/release40/lead_sweep/sweep.txt``):

.. list-table::
   :header-rows: 1

   * - ``MATCH_LEN``
     - without the patch
     - with it
   * - 16
     - 1 of 5 pass (first_pause and the three target_pauses runs fail)
     - 5 of 5
   * - 17 to 20
     - 1 of 5 pass (the workload fails with no pause at all)
     - 5 of 5
   * - 21 to 24
     - 5 of 5
     - 5 of 5
   * - 25 to 27
     - 1 or 2 of 5 pass (the workload fails)
     - 5 of 5
   * - 28 to 32
     - 5 of 5
     - 5 of 5

Every failure is the latency assertion, at positions 4 to 8; the bench's own
checks of operations, counters and status passed in every run. The workload
gave ``job_cycles`` 5,136 at every length, with the patch and without it, and
``first_pause`` at 16 ended 2 cycles later with it (47,345 against 47,343
cycles for its eight jobs). ``make bench-40`` passed its new MATCH_LEN 16
build (28 runs in Verilator and four states) and the two pause tests at 32
(4 runs), beside sign-off's list (24) and the flip build (2).
``make lead-40-fault`` builds the MATCH_LEN 16 bench without the patch and
passes only while ``first_pause`` fails there in both simulators on the
latency assertion alone; it did, six times a run, at position 8.

At ``MATCH_LEN`` 32 the patch builds no logic. Synthesis of the patched RTL
gave a netlist equal byte for byte to the one that revision D was laid out
from (43,189 cells), so every layout key and figure of run d02 stands, and
``make equivalence-final-revd-rtl`` proved revision D's final netlist equal
to the patched RTL::

    Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 22;
    instances dropped: 0 in the golden, 3712 in the candidate

Not covered
-----------

- The sweep runs in four states only, on the workload, collide and shapes
  cases. The MATCH_LEN 16 build leaves out ``parity_bank`` and the flip
  tests, whose cases the model cannot build at 16.
- The two collide jobs of ``first_pause`` do not trip the assertion without
  the patch (six of eight jobs do): they have second candidates at the
  first positions, and the assertion excuses a position while admission is
  held.
- ``target_pauses`` found no miss after the first positions of a job. The
  argument that the rule binds only at a job's start rests on the
  specification's reasoning and these runs, not on a proof.
- Releases 1.0 to 3.1 keep their RTL without the hold. They are built at
  ``MATCH_LEN`` 32, where the rule holds by itself. Built below 29 they
  would take beats by the same window rule as release 4.0 without the patch;
  no such build was run.
