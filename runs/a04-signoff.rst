a04: first whole sign-off run
=============================

``make signoff`` rebuilt commit 594c1fe from synthesis to GDS and ran the
whole sign-off and the project's own checks. Every timing, layout, function
and logic check passed on its figures. The verdict was FAIL only because
the pending list still held rows for checks that now pass, and because of
three open items.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  structure    4 of 6 items passed
   OPEN  drc          3 of 6 items passed
   OPEN  record       0 of 1 items passed
   fail rule/M6.W.2: 382 of 'Max. vertical width of M6 : 640nm' at (169.86, 68.96) ...
   fail rule/V7.M7.EN.1: 92 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (259.14, 39.52) ...

Worst paths (sign-off, extracted):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - worst setup path
   * - func, SS
     - +158.6
     - +23.8
     - bank macro of lane 2 to its length register (the compare cycle)
   * - func, TT
     - +296.1
     - +12.6
     - ``ops_tready`` to the emitter's output queue
   * - func, FF
     - +361.7
     - +7.2
     - ``ops_tready`` to the emitter's output queue
   * - shift, SS
     - +5,339.5
     - +23.8
     -

Other figures: clock latency 291 ps and skew 19.6 ps (sign-off), IR drop
1.96% (13.7 mV), power 73.1 mW on the workload (62.1 mW of it the macros'
stated powers), 50,617 placed cells, utilization 44.3%, coverage 100% of
lines and branches, mutants 29 of 30 and 20 of 20. The own checks passed:
floorplan and scan targets, scan shift through all 16 chains, the
four-state reset check, clock insertion (324 ps at SS) and skew, and the
SLVT share (2.8%). Timing and power rest on the typical-only fakeram views,
so they are estimates.

Diagnosis and fixes:

- ``structure``: 31 constant outputs (reserved operation bits, the low bit
  of the AXI4-Lite responses) and 31 unread inputs (the low address bits,
  write data and strobes above byte 0) are what the interface description
  defines. They are now listed under ``[[allow]]`` with that reason.
- ``drc``: the M6 and M7 markers sit on the 5.4 um grid of the M5 straps
  under the M8 straps. The grid joined M8 to M5 with via stacks, which leave
  M6 pads as tall as the 1.6 um M8 strap and M7 pads without enclosure. The
  grid is being changed to join M8 through M7 straps. The M4 markers lie at
  the pin edge of trace macro 0.
- ``record``: no ``runs/signoff.csv`` yet.
