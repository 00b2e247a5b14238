Runs a09 and b06: both revisions signed off under the outline goal
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
c1f0f95 with an empty build folder, at 8 threads, in 38.6 minutes. It built
both revisions from synthesis to GDS, wrote and checked the hand-off views
of both, ran the whole sign-off of each against the limits that now bound
the die area (50,300 um2 for both, and nine tenths of revision A's die
within one placement site for revision B), and ran every own check of both
revisions. It is the first whole run with the ECO stage's 15 ps hold margin
(runs a07 to b05 in ``a07-worst-paths.rst``), the probe bench, the meeting
cases of the regs run and the views of both revisions.

Verdicts::

    SIGNOFF PASS denc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS denc_revb: 29 passed; not applicable: lock, antenna, levels, faults, record
    revb-signoff: 0 failed
    signoff: 0 failed

``lock`` is not applicable in a clone outside the project's home, since the
sign-off command finds no locked copy there to compare; ``signoff lock``
passes in the working tree. ``record`` wrote the figures of
``runs/signoff.csv`` and compared none; the next run compares them.

Sign-off figures
----------------

Slack in ps. Hold does not depend on the period, and the two modes give the
same worst hold figures.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (a09)
     - revision B (b06)
   * - func setup at SS / TT / FF
     - +96.3 / +257.6 / +330.9
     - +81.4 / +233.8 / +311.5
   * - func hold at SS / TT / FF
     - +50.4 / +32.2 / +16.4
     - +48.5 / +30.2 / +17.9
   * - shift setup at SS / TT / FF
     - +5,308.6 / +5,517.4 / +5,635.8
     - +5,257.4 / +5,491.8 / +5,620.5
   * - shift hold at SS / TT / FF
     - +50.4 / +32.2 / +16.4
     - +48.5 / +30.2 / +17.9
   * - IR drop VDD / VSS
     - 1.16% / 2.08%
     - 1.15% / 2.08%
   * - power on the workload (estimate)
     - 73.0 mW, 62.1 mW of it the macros
     - 73.0 mW, 62.1 mW of it the macros
   * - placed cells, cell area
     - 51,845, 6,638 um2
     - 52,788, 6,694 um2
   * - die
     - 282.96 x 176.85 um, 50,041 um2
     - 254.664 x 176.85 um, 45,037 um2
   * - DRC, router violations
     - 0, 0 (deck on 105 of 522 windows)
     - 0, 0 (deck on 94 of 468 windows)
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

From the IR report of revision A::

    drop/VDD  1.1646 % (at most 3), 8.15 mV at clkbuf_leaf_4_clk_trunk_25685 (101.412, 64.53)
    drop/VSS  2.0831 % (at most 3), 14.6 mV at u_lookup/u_index0/u_ram (106.564, 25.104)

Own checks
----------

Every own check passed on both revisions: the floorplan and scan targets,
the scan shift through all 16 chains, the four-state reset check, the clock
tree at SS, TT and FF, the SLVT share, the probe bench and its faults, and
revision B's pins and equivalence with revision A. Each fault target failed
its check as it must. From the clock tree reports at SS::

    revision A  clk        8278 sinks  14 macros  259.2 to 294.8 ps  skew 35.7
    revision A  both clocks                      259.2 to 301.7 ps  skew 42.5
    revision B  clk        8278 sinks  14 macros  257.8 to 292.7 ps  skew 34.9
    revision B  both clocks                      257.8 to 292.7 ps  skew 34.9

The SLVT share is 2.3% (A) and 2.4% (B) against 28%.

What was not checked
--------------------

- The DRC deck samples windows: 105 of revision A's 522 and 94 of revision
  B's 468 in this run.
- The fakeram macros have no layout; the GDS holds their outlines and pin
  names, and timing, power and IR figures that rest on their typical-only
  views are estimates.
- The mutant survivor, a lane clock-gate enable stuck at 1, is not seen by
  the port-level bench that sign-off runs; the probe bench catches it.
