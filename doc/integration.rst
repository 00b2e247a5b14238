DENC integration notes
======================

These notes are for the top level that places eight DENC engines. The
figures come from the layout flow of this repository; where a run gave them,
the run is named in ``runs/``.

Outline and pins
----------------

Revision A's die is 282.10 x 176.31 um (1.6:1), with the core 2.16 um
inside it. Every pin is placed by script. ``make floorplan`` writes
``build/denc/pins.tsv``, which lists each pin with its edge, its order
along the edge, its layer and its centre.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``base_*``; each base's 64 data bits lie level with its lane row
     - M4
   * - north
     - ``target_*``, above the index channel
     - M5
   * - east
     - ``ops_*``, level with the trace macros
     - M4
   * - south
     - AXI4-Lite, ``lite_rst_n``, ``scan_*``
     - M5
   * - southwest corner
     - ``clk``, ``lite_clk``, ``rst_n``, the first three pins of the south
       edge, within 5 um of the corner
     - M5

North and south pins lie in the western 85% of their edges, so that the
narrower revision B keeps them where they are.

Revision B's die is 254.66 x 176.85 um. Its west, north and south pins are
revision A's, shape for shape; its east pins keep revision A's order and
heights on the new east edge, 28.30 um further west. ``make revb-final``
writes the new east pin order with coordinates to
``build/denc_revb/east_pins.tsv``, and ``make revb-pins`` checks both rules
against revision A's layout.

Clocks
------

``clk`` and ``lite_clk`` must come from one source, with the rising edges of
``lite_clk`` aligned with every other rising edge of ``clk``, because the
paths between the two domains are timed and have no synchronizers. Both
ports are at the southwest corner. The insertion delay of ``clk`` is at most
350 ps at SS, to match the other engines, and the block's own check
(``make clock-check``) measures it at SS, TT and FF over every sink,
macro clock pins included. ``lite_clk``'s tree is delayed at its trunk so
that its mean arrival matches ``clk``'s.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's registers:
500 ps outside the block on the base stream and ``rst_n``, 560 ps on the
target stream, 625 ps on the operation stream and 1.25 ns each way on
AXI4-Lite, ready signals included. In shift mode every scan port has 40% of
the 10 ns period outside. Every port has its own buffer at the pin.

Power
-----

The M9 straps are the block's supply pins: 1.6 um wide at a 21.6 um pitch,
VDD and VSS alternating, 4.0 um from the core's west edge for the first.
Sign-off feeds each strap at points 43.2 um apart along it; the top level
must feed the straps at least that densely. The block's IR-drop limit of 3%
per rail counts from its M9 pins and is the block's share only: the top's
own grid drop comes on top of it, so the die's budget must be split between
the two levels. Sign-off's drop figure takes 3 mW per bank macro and 1 mW per
index or trace macro, on top of the cells' power on the workload run.

Scan
----

There are 16 chains, stitched by placement: chains 0 to 14 on ``clk``, of
550 or 551 flops, and chain 15 on ``lite_clk``, of 76 flops. Every scan flop
drives its chain from QN, so a chain inverts once per flop; a chain of n
flops shifts a bit out inverted when n is odd. ``make final`` writes the
chains to ``build/denc/scan_chains.tsv``. In shift mode both clocks run at
100 MHz and ``scan_en`` is 1. ``scan_en`` has a buffer tree of its own.

Resets
------

Both resets are synchronous and active low, at least four cycles of their
own clock long (DENC interface description, Resets). ``rst_n`` has the
same 500 ps budget as the base stream.

Hand-off views
--------------

``make views`` writes the abstract LEF, Liberty at SS, TT and FF, the
netlist, SPEF for each corner, the constraints and the GDS under
``build/denc/views/``. The fakeram macros have typical-only Liberty views,
so every figure that depends on them, the block's Liberty included, is an
estimate. The fakeram macros have no GDS in the kit; the block's GDS holds
their outlines and pin names only, and the top must merge their layouts.
