Runs a18 and b15: release 2.1 signed off
========================================

The 2.1 layouts of runs a18 and b15 are those of the last trial in run a17,
rebuilt by ``make metal-21-a metal-21-b`` from release 2.0's layouts, whose
cells and wiring gave the committed digests. ``signoff run`` with
``--record``, on the files committed as 04237ee (the patched bench and the
release's design description), gave::

    SIGNOFF PASS denc_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS denc_900_revb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote their figures to ``runs/signoff.csv``. The frozen check held both
layouts to release 2.0's (base layers, ports, pins, pin order, outline,
clock tree, and M5 to M9), with::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 24 (A), 27 (B)

The first whole runs, before the bench was patched, failed only where the
locked bench expected ``CONFIG`` to read 0x00000020::

    fail run/test=regs: BENCH FAIL 3 errors, first: CONFIG: register 0x24 reads 0x00002120, expected 0x00000020

Every other check passed on those runs, the frozen check with M8 and M9
only, before the change kept M5 to M7.

Between the first runs and these, a run of the layout steps with a
different thread count (4 in place of 8) rebuilt release 2.0's layouts and
both 2.1 layouts under the sign-off runs. The rebuilt release 2.0 layouts
gave the committed digests, and both 2.1 ``final.def`` files were identical
to the ones built at 8 threads, so the runs read the same layouts.

Worst paths (sign-off, SS for setup, FF for hold)::

    A  setup  ops_tready -> u_emitter/queue0[35]                          +129.9 ps
    A  hold   u_lane1/select_q[23] -> u_lane1/select_q[2] (scan input)     +11.3 ps
    B  setup  u_trace/u_trace1/u_ram -> u_trace/u_trace0/u_ram             +85.9 ps
    B  hold   u_lane1/select_q[23] -> u_lane1/select_q[2] (scan input)     +11.5 ps

None of them runs through the change. Revision A's worst setup path moved
from +129.4 to +129.9 ps; every other recorded figure is release 2.0's,
except the wire length (+72 and +74 um) and the synthesized cell count of
the resynthesized RTL (39,075 against 39,061).

.. list-table::
   :header-rows: 1

   * - figure
     - A, release 2.0
     - A, release 2.1
     - B, release 2.0
     - B, release 2.1
   * - setup at SS
     - +129.4 ps
     - +129.9 ps
     - +85.9 ps
     - +85.9 ps
   * - hold at SS / FF
     - +35.0 / +11.3 ps
     - +35.0 / +11.3 ps
     - +33.6 / +11.5 ps
     - +33.6 / +11.5 ps
   * - insertion / skew at SS (clock check)
     - 304.1 / 41.3 ps
     - 304.1 / 41.3 ps
     - 300.0 / 43.5 ps
     - 300.0 / 43.5 ps
   * - IR drop VDD / VSS
     - 1.29 / 2.32%
     - 1.29 / 2.32%
     - 1.29 / 2.32%
     - 1.29 / 2.32%
   * - power on the workload (estimate)
     - 82.048 mW
     - 82.048 mW
     - 81.712 mW
     - 81.712 mW
   * - power while idle (estimate)
     - 70.385 mW
     - 70.385 mW
     - 70.347 mW
     - 70.347 mW
   * - wire length
     - 438,317 um
     - 438,389 um
     - 453,306 um
     - 453,380 um
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Own checks of ``make signoff-21`` on both layouts, run one by one: the
floorplan check (11 passed each, 8 spares used and 383 free), scan flush of
all 16 chains, reset from X, the clock check, the SLVT share (3.5% and
3.2%), revision B's pins, revision B's 2.1 netlist against revision A's
(equivalent), the views with their read-back, both abstracts' 530 pins equal
to the committed ones, revision B's east pin order, and both faults of the
change (``metal-base-fault``, ``metal-mapping-fault``).

Sign-off's mutant draws put none of the 50 mutants into the new logic. The
probe bench passes unchanged on the 2.1 RTL (``make probe-21``).
