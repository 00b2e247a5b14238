a01: floorplan gaps and placement density
=========================================

The first full-size netlist (38,907 cells, 8,028 flops, MATCH_LEN 32) was
placed on the planned floorplan: lane cells in a 2 x 2 block in the south
and middle, the index macros in two columns between them, the trace macros
by the east edge. Placement met 1.25 ns at SS with ideal clocks, +15.5 ps,
and hold +8.3 ps. The question was where global route would overflow.

Four placements with different seeds were routed globally for each change.
The tightest spot was the gap between the north and south lane rows, where
the window and loader traffic crosses. A 16.2 um strip on the west stayed
empty, since the base pins climb straight over the west banks.

.. list-table::
   :header-rows: 1

   * - setting
     - before
     - after
     - gcell edges over capacity (four seeds)
   * - gap between the lane rows
     - 10.8 um
     - 15.12 um
     - 5 to 14, then 0 to 7
   * - west gap
     - 16.2 um
     - 5.4 um
     - no change; the strip held no cells
   * - placement target density
     - 0.7
     - 0.55
     - 9 to 59, then 0 to 5

The spread of worst slack over the four seeds was +15.5, -207.8, +5.8 and
-19.5 ps. The -208 ps placement had one loader adder path with an undersized
cell; placement runs no timing repair, so this is left to the later stages.
The parse settled north of lane 3 rather than east of the lane block; no
fence was added, because its paths met timing there.
