Runs a11, b08, a12 and b09: the loader gate ECO of release 1.1
==============================================================

Release 1.1 closes the loader's clock gate while the loader only waits for
bases. The change is ``eco/denc_loader.patch``, applied to a copy of the RTL
and synthesized whole (``make eco-synth``: 39,124 cells). The ECO stage
(``flow/eco_change.tcl``) then takes the gate enable's cone from that
netlist, seven gates with twelve leaves (ten loader and reset registers,
``base_tvalid`` and the logic in front of ``base_tready``'s port buffer),
and copies it into each revision's routed release 1.0 database. The old
enable's gate and the buffers that repair had put behind it drive nothing
afterwards and are removed. Every other cell stays locked while the new
ones are placed, the fill goes back with the routing stage's masters, and
the 22 nets with a new cell or a pin more or less are routed again.

Runs a11 (revision A) and b08 (revision B) are the first sign-off runs of
both ECO layouts, on commit c0b4517 with the sign-off configurations not
yet committed. Every check passed but ``record``, which had no rows for the
new configurations. Runs a12 and b09 repeated them with ``--record`` on the
same build, at commit ceaf836, and gave SIGNOFF PASS (29 passed each); the
rows are committed in ``runs/signoff.csv``.

What the ECO stage did
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - logic cells added
     - 7
     - 7
   * - logic cells removed
     - 3 (``_44362_``, ``rebuffer6847``, ``rebuffer6848``)
     - 4 (the same, and ``rebuffer4345``)
   * - cells resized
     - 0
     - 0
   * - fill cells added, removed, changed in master
     - 9, 10, 5
     - 18, 14, 8
   * - nets whose wires the stage removed
     - 22
     - 22
   * - nets rerouted, as sign-off's frozen check counts them
     - 30
     - 27
   * - router violations after the incremental route
     - 0
     - 0

The root gate (``eco_loader_gate_6``) found no free site next to the
loader's clock gate and went 12.9 um (A) and 18.3 um (B) away, which the
legalizer reports::

    [WARNING DPL-9537] On the routed layout 1 cell(s) moved over 12 rows, eco_loader_gate_6 by 12.9 um, since no place was free nearer.

The slowest path to the gate's enable now starts at ``base_tvalid``. From
the ECO stage's own report on extracted parasitics (``eco_gate.rpt``)::

    revision A   setup, slow corner   arrival 1034.2  required 1232.8  slack 198.6 ps
                 hold, fast corner    arrival  251.2  required   74.4  slack 176.7 ps
    revision B   setup, slow corner   arrival 1069.8  required 1223.4  slack 153.6 ps
                 hold, fast corner    arrival  259.6  required   64.5  slack 195.0 ps

Before the change the enable's setup slack was 533.5 ps (A) and 526.8 ps
(B). Nothing else moved: the stage's worst setup and hold slack, on its own
extraction, are the same before and after to 0.2 ps. The stage stops where
the change breaks a check, so no repair ran; ``make eco-stage-fault`` shows
it stopping when the core clock is cut to 1.1 ns in a copy of the
constraints.

Before and after
----------------

Release 1.0's figures are runs a09 and b06; release 1.1's are a12 and b09.
Slack is sign-off's, in ps, functional mode. Idle power comes from
``make idle-power``, sign-off's power check alone over the workload run's
idle stretch with ``CTRL.enable`` set (clk edges 15531 to 15566). Power
figures are estimates, since the fakeram macros have typical-only views,
and the macros' stated power (61.9 mW when idle, 62.1 mW on the workload)
is the same in both releases.

.. list-table::
   :header-rows: 1

   * - figure
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - setup SS / TT / FF
     - +96.3 / +257.6 / +330.9
     - +96.4 / +257.0 / +331.2
     - +81.4 / +233.8 / +311.5
     - +81.4 / +233.4 / +311.0
   * - hold SS / TT / FF
     - +50.4 / +32.2 / +16.4
     - +50.7 / +32.2 / +16.4
     - +48.5 / +30.2 / +17.9
     - +48.5 / +30.2 / +17.9
   * - power on the workload
     - 72.998 mW
     - 72.953 mW
     - 72.983 mW
     - 72.936 mW
   * - power while idle
     - 66.914 mW
     - 62.747 mW
     - 67.047 mW
     - 62.808 mW
   * - of it, cells (clock, sequential, combinational, leakage)
     - 4.98 mW
     - 0.81 mW
     - 5.11 mW
     - 0.88 mW
   * - IR drop VDD / VSS
     - 1.16% / 2.08%
     - 1.17% / 2.08%
     - 1.15% / 2.08%
     - 1.15% / 2.08%
   * - placed cells
     - 51,845
     - 51,849
     - 52,788
     - 52,791

While idle, the loader's gated clock no longer runs: clock power falls from
1.815 to 0.499 mW and sequential power from 2.950 to 0.100 mW on revision A
(1.955 to 0.568 and 2.952 to 0.099 on revision B). On the workload, where
the base source never stalls, power falls by 0.045 mW (A) and 0.047 mW (B),
from the cycles in which the loader waits, the run's idle tail among them.

Checks
------

On both ECO layouts: sign-off's frozen check held ports, pin shapes, pin
order, outline, placement and clock tree to release 1.0's final DEF, with
only the removed gates excepted; ``equiv`` and ``rtl`` compared the final
netlist with the patched RTL's netlist and the patched RTL. Revision B's
ECO netlist was proved equal to revision A's register by register
(``make revb-eco-equivalence``), and its west, north and south pins equal
revision A's (``make revb-eco-pins``). The floorplan, scan flush, reset
from X, clock tree and SLVT share checks passed on both, and the abstracts
written by ``make views-eco`` have every pin equal to the committed
release 1.0 abstracts (``make eco-abstract-pins``, 530 pins each).

Left open: the notes of release 1.0 stand. ``rtl`` rests 2 of 27,507
compare points on random cycles (``u_loader.s2_sum[127]``,
``u_loader.s2_sum[31]``), the DRC deck sampled 105 of 522 windows (A) and
94 of 468 (B), and mutant survivor 11 (a lane gate enable stuck at 1) is
seen by no port.
