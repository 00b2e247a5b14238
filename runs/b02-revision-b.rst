b01 and b02: revision B from revision A's netlist
=================================================

Revision B puts revision A's netlist into a die 28.3 um narrower (254.66 x
176.85 um, 1.44:1), with the east edge moved west and the other pins at
revision A's coordinates.

Run b01 started from revision A's placed, stitched netlist. Every check
that was run passed except the frozen logic against revision A's final
netlist, with 1,592 changes: revision A's clock stage had rebuilt 482 logic
cones during its timing repair, so only revision A's final netlist carries
its final logic.

Run b02 starts from revision A's final netlist with the taps, the 668 clock
buffers and the 4,822 hold buffers removed by query, and sets the layout
to keep logic, so that no later stage rebuilds a cone or swaps pins. The
chains stay as revision A stitched them.

The trace macros no longer fit in revision A's column between lane 3 and
the operation pins (2.6 um would be left against 4.32 um of halos), so they
stand stacked in the north-east corner with their pins west, where the
parse writes them. Global route placed its tightest spots in the lane-row
gap and lane 2's channel, as in revision A; the east zone had none.

.. list-table::
   :header-rows: 1

   * - figure
     - b01
     - b02
   * - gcell edges short of tracks / into the reserve
     - 0 / 10
     - 0 / 5
   * - setup WNS at SS (flow)
     - +118.9 ps
     - +90.6 ps
   * - hold at SS / FF (flow)
     - +37.5 / +9.4 ps
     - +34.7 / +10.0 ps
   * - router violations
     - 0
     - 0
   * - cells, SLVT share
     - 48,445, 2.7%
     - 50,443, 2.4%
   * - frozen logic against revision A
     - 1,592 changes
     - 0

On b02, sign-off's slack, electrical, clocks, placement, routing, grid,
IR, frozen and equivalence checks passed: setup +105.5 ps at SS, hold
+34.5 ps at SS and +5.9 ps at FF, clock latency 274 ps and skew 17.6 ps,
IR drop 2.08%. The project's checks: ``clk`` insertion 294.6 ps and skew
36.1 ps at SS, all 16 chains shift, the final netlist is proved equal to
revision A's register by register, and the 461 kept pins equal revision
A's. DRC and LVS were not run on b01 or b02. The timing figures rest on the
typical-only fakeram views and are estimates.
