Run a17: release 2.1's metal-only change, from trial to the kept masks
======================================================================

Release 2.1 (the stop after a framing error and the revision field) is
made in metal alone on release 2.0's routed layouts. These trials ran on
revision A, and the last one on both revisions, with the scripts as they
stood between commits 9f73dc8 and b940422. The start was release 2.0's
``final.def`` built from an empty folder; it was identical, file for file,
to the build of release 2.0's release commit 868a58d, from which the
committed digests come.

Logic and equivalence
---------------------

Release 2.0's netlist gives the start condition in two gates, since the
enable and framing flops drive only QN, and the revision bits in six (the
specification's section on release 2.1 lists them). The first edit on each
revision passed the equivalence with the resynthesized RTL at once::

    Verdict: EQUIVALENT (exit 0): ... register by register, assuming inputs held at
    constants: scan_en=0 ... boxes, compared at their pins alone: 14

Revision B's gate list could not be revision A's: its address nets after the
buffers and its enable path carry other names (the enable reaches the loader
through two repair inverters, rebuffer5355 and rebuffer5356).

Routing
-------

.. list-table::
   :header-rows: 1

   * - trial
     - touched nets
     - router violations (final check)
     - setup / hold FF (flow)
     - layers that sign-off's frozen check found changed
   * - 1: every touched net routed anew, M2 to M7
     - 24
     - 0
     - +119.5 / +11.6 ps
     - M1 failed the check; M2 to M7 carried the rerouted nets (not
       checked); M8, M9 kept
   * - 2: touched nets keep their wires, all else the same
     - 24
     - could not route: the tie nets' old vias shut the spare pins in
       (DRT-0073)
     - -
     - -
   * - 3: wires cut back from the pins that left each net, a moved pin
       taking its own wire
     - 24
     - 0
     - +118.8 / +11.6 ps
     - M1 to M5, and M6 by one via where ``net3989`` was joined on M6
   * - 4: as 3, the decode on ``net4607`` (local, M2 and M3) in place of
       ``net3989``, blockages on M5 to M7 within 15 um of the spares
     - 24 (A), 27 (B)
     - 0 (A), 0 (B)
     - +118.8 / +11.6 ps (A), +80.1 / +12.1 ps (B)
     - M1 to M4; M5 to M9 kept

Trial 1 would have kept only M8 and M9: ``enable``'s branch to the loader
ran up to M7, and rerouting it whole changed every layer. In trial 3 the
branch, from the loader's pin back to its joint beside the registers, moved
onto ``start_enable`` with its M5 to M7 wire, and only a via at the joint
went. The router still climbed to M5 for short vertical jogs, so trial 4
adds blockages on M5 to M7 around the spares in the scratch copy; the router
reports each held wire under them as a violation that it can't mend (720 on
A), and the final check on the spliced layout, where the blockages are
gone, finds none. The router also moves existing vias of the touched nets,
so M1 changes by more than the eight new vias on the spares' outputs: 13 on
A and 22 on B in sign-off's count.

Revision B's first gate list moved the loader's pin, which would have left
the two repair inverters driving nothing; it now moves the first inverter's
input beside the registers, and the inverters carry ``start_enable`` on the
branch that release 2.0 routed.

.. image:: change_a.png
   :width: 560
   :alt: revision A's changed region, the touched nets highlighted

Revision A around cluster 10, the register block's spares, with the touched
nets highlighted (``make change-pictures``; revision B is
``change_b.png``).

Before and after
----------------

Flow timing of the final step (slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - figure
     - A, release 2.0
     - A, release 2.1
     - B, release 2.0
     - B, release 2.1
   * - setup WNS
     - +118.8 ps
     - +118.8 ps
     - +80.0 ps
     - +80.1 ps
   * - hold WNS slow / fast
     - +36.3 / +11.6 ps
     - +36.3 / +11.6 ps
     - +35.1 / +12.1 ps
     - +35.1 / +12.1 ps
   * - cells, cell area
     - 49,519, 6,645.7 um2
     - the same
     - 51,135, 6,643.5 um2
     - the same
   * - router violations, wiring faults
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Not checked here: the GDS of the change against a delivered GDS layer by
layer (the base digest covers the DEF's cells and wiring only), and the
change's behaviour in shift mode beyond sign-off's timing of it.
