DENC integration notes
======================

These notes are for the top level that places eight DENC engines. DENC is
delivered in two revisions with the same logic and the same ports:
revision A, and revision B, whose outline is one tenth narrower because the
entropy coder east of it has grown. Revision C, a smaller outline for a new
top level, and release 3.1, revision C with its power recovered, have their
sections at the end. The figures come from the layout flow of this
repository; where a run gave them, the run is named in ``runs/``.

Outline
-------

Both dies have their origin at the southwest corner, and the core lies
2.16 um inside the die on every side. Revision B keeps revision A's west,
south and north edges and moves the east edge 28.296 um west, a tenth of
revision A's width rounded to whole placement sites.

.. list-table::
   :header-rows: 1

   * - revision
     - die (um)
     - core (um)
     - aspect
   * - A
     - 282.96 x 176.85
     - 278.64 x 172.53
     - 1.6:1
   * - B
     - 254.664 x 176.85
     - 250.344 x 172.53
     - 1.44:1

Pins
----

Every pin is placed by script, as a rectangle 0.084 um deep from the die
edge and as wide as its layer's wires (0.024 um). ``make floorplan`` writes
``build/denc/pins.tsv``, which lists each of revision A's pins with its
edge, its order along the edge, its layer and its centre. Revision B's
floorplan reads the west, north and south pins back from that file and
places them at the same coordinates.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - centres, in both revisions
   * - west
     - ``base_*``; each base's 64 data bits lie level with its lane row
     - 259
     - M4
     - y from 2.364 to 111.420 um
   * - north
     - ``target_*``, above the index channel
     - 67
     - M5
     - x from 97.884 to 129.564 um
   * - east
     - ``ops_*``, level with revision A's trace macros
     - 67
     - M4
     - y from 40.812 to 72.492 um, 0.042 um inside each revision's east
       edge
   * - south
     - AXI4-Lite, ``lite_rst_n``, ``scan_*``
     - 132
     - M5
     - x from 15.852 to 239.004 um
   * - southwest corner
     - ``clk``, ``lite_clk``, ``rst_n``, the first three pins of the south
       edge, within 5 um of the corner
     - 3
     - M5
     - x 2.652, 3.660 and 4.668 um

North and south pins lie in the western 85% of their edges, so that the
narrower revision B keeps them where they are. Its east pins keep revision
A's order and heights and move west with the edge. ``make revb-pins``
checks both rules against revision A's layout.

East pin order of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top level takes revision B's east pins from
``handoff/denc_revb_east_pins.tsv``, which is committed. The first line is
a comment that names the make target writing the file, the second names
the columns, and each further line is one pin, from south to north, with
tab-separated columns:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``pin``
     - port name
   * - ``order``
     - position along the east edge, 0 at the south end
   * - ``layer``
     - layer of the pin
   * - ``x_um``, ``y_um``
     - centre of the pin in revision B's die, from its southwest corner
   * - ``revision_a_y_um``
     - height of the same pin's centre in revision A, which ``y_um`` equals

For example, the line ``ops_tdata[0]  0  M4  254.622  40.812  40.812``
(tabs shown as spaces) says
that ``ops_tdata[0]`` is the southernmost east pin, on M4, centred 0.042 um
inside the east edge and 40.812 um above the south edge, as high as in
revision A. The operation data bits follow upward at a 0.48 um pitch, from
bit 0 to bit 63, and then ``ops_tvalid``, ``ops_tlast`` and ``ops_tready``.

Clocks
------

``clk`` and ``lite_clk`` must come from one source, with the rising edges of
``lite_clk`` aligned with every other rising edge of ``clk``, because the
paths between the two domains are timed and have no synchronizers. Both
ports are at the southwest corner. The insertion delay of ``clk`` is at most
350 ps at SS, to match the other engines. ``lite_clk``'s tree is delayed at
its trunk so that its mean arrival matches ``clk``'s.

Revision B's trees are built again for its floorplan by the same script and
to the same limits. The block's own check measures each revision at SS, TT
and FF over every sink, macro clock pins included: ``make clock-check`` for
revision A and ``make revb-clock-check`` for revision B. The timing models
of each revision carry its own clock latency.

Timing budgets
--------------

Both revisions are timed with the same constraints, so their port budgets
are the same. The budgets count from the mean clock arrival at the block's
registers: 500 ps outside the block on the base stream and ``rst_n``,
560 ps on the target stream, 625 ps on the operation stream and 1.25 ns each
way on AXI4-Lite, ready signals included. In shift mode every scan port has
40% of the 10 ns period outside. Every port has its own buffer at the pin.

Power
-----

The M9 straps are the block's supply pins. They are 1.6 um wide at a
21.6 um pitch, VDD and VSS alternating, and the first is a VDD strap
centred 4.0 um from the core's west edge. Each runs from y 2.151 to
174.699 um. Revision B keeps revision A's straps up to its narrower east
edge.

.. list-table::
   :header-rows: 1

   * - revision
     - VDD straps, centres
     - VSS straps, centres
     - feed points (VDD, VSS)
   * - A
     - 13, x 6.16 to 265.36 um
     - 13, x 16.96 to 276.16 um
     - 52, 52
   * - B
     - 12, x 6.16 to 243.76 um
     - 11, x 16.96 to 232.96 um
     - 48, 44

Sign-off feeds each strap at y 23.76, 66.96, 110.16 and 153.36 um, points
43.2 um apart, as listed under ``[power] sources`` in each revision's
sign-off configuration (``signoff/denc.toml``, ``signoff/denc_revb.toml``).
The top level must feed the straps at least that densely. Revision B has 23
straps where revision A has 26.

The block's IR-drop limit of 3% per rail holds for both revisions. It counts
from the block's M9 pins and is the block's share only: the top's own grid
drop comes on top of it, so the die's budget must be split between the two
levels. Sign-off's drop figure takes 3 mW per bank macro and 1 mW per index
or trace macro, on top of the cells' power on the workload run.

Scan
----

There are 16 chains, stitched by placement: chains 0 to 14 on ``clk``, of
550 or 551 flops, and chain 15 on ``lite_clk``, of 76 flops. Every scan flop
drives its chain from QN, so a chain inverts once per flop; a chain of n
flops shifts a bit out inverted when n is odd. ``make final`` writes the
chains to ``build/denc/scan_chains.tsv``. Revision B keeps revision A's
chains, and its floorplan copies that file beside its layout. In shift mode
both clocks run at 100 MHz and ``scan_en`` is 1. ``scan_en`` has a buffer
tree of its own.

Resets
------

Both resets are synchronous and active low, at least four cycles of their
own clock long (DENC interface description, Resets). ``rst_n`` has the
same 500 ps budget as the base stream.

Hand-off figures
----------------

The figures below come from the whole sign-off runs a09 (revision A) and
b06 (revision B) of commit c1f0f95, and from the block's own clock tree
check in the same ``make signoff`` run. Slack is in ps, with 5% OCV and the
specification's uncertainty, on extracted parasitics. Every figure that
depends on the fakeram macros' typical-only views is an estimate: timing,
clock, power and IR drop.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, run a09
     - revision B, run b06
   * - setup, functional mode, SS / TT / FF
     - +96.3 / +257.6 / +330.9
     - +81.4 / +233.8 / +311.5
   * - hold, functional mode, SS / TT / FF
     - +50.4 / +32.2 / +16.4
     - +48.5 / +30.2 / +17.9
   * - setup, shift mode, SS / TT / FF
     - +5,308.6 / +5,517.4 / +5,635.8
     - +5,257.4 / +5,491.8 / +5,620.5
   * - hold, shift mode, SS / TT / FF
     - +50.4 / +32.2 / +16.4
     - +48.5 / +30.2 / +17.9
   * - ``clk`` insertion delay, SS / TT / FF (own check)
     - 294.8 / 226.9 / 191.5 ps
     - 292.7 / 226.8 / 193.0 ps
   * - skew over both clocks, SS / TT / FF (own check)
     - 42.5 / 33.8 / 31.0 ps
     - 34.9 / 29.7 / 28.8 ps
   * - static IR drop, VDD / VSS
     - 1.16% / 2.08% (8.2 / 14.6 mV)
     - 1.15% / 2.08% (8.1 / 14.6 mV)
   * - power on the workload run, TT
     - 73.0 mW, 62.1 mW of it the macros' stated power
     - 73.0 mW, 62.1 mW of it the macros' stated power
   * - die, core
     - 50,041 um2, 48,074 um2
     - 45,037 um2, 43,192 um2
   * - standard cells placed, their area
     - 51,845, 6,638 um2
     - 52,788, 6,694 um2

Hand-off views
--------------

``make views`` writes the views of each revision from its final layout into
a folder of its own, ``build/views/denc/`` for revision A and
``build/views/denc_revb/`` for revision B (``make views-a`` and
``make views-b`` write one each). A folder holds the abstract LEF, Liberty
at SS, TT and FF, the final netlist, SPEF for each corner, the constraints
of both modes and the GDS, with a ``README.txt`` that lists them. The files
take the folder's name, so revision B's slow model is
``denc_revb_SS.lib`` with the library ``denc_revb_SS``. The cell and the
module are named ``denc`` in both revisions, so the top level reads the
views of one revision only.

The abstract holds every signal pin as placed, the M9 straps as the ``VDD``
and ``VSS`` pins, and the drawn shapes of every layer as obstructions, so
that the top can reach the straps from above. The timing models are of
functional mode. These ports have no arcs in them:

.. list-table::
   :header-rows: 1

   * - ports
     - reason
   * - ``scan_en``
     - held at 0 in functional mode
   * - ``lite_araddr[1:0]``, ``lite_awaddr[1:0]``, ``lite_wdata[31:8]``,
       ``lite_wstrb[3:1]``
     - read by no cell
   * - ``lite_bresp[0]``, ``lite_rresp[0]``, ``ops_tdata[31:22]``,
       ``ops_tdata[62:44]``
     - driven by a tie cell

The fakeram macros have typical-only Liberty views, so every figure that
depends on them, the block's Liberty included, is an estimate. The fakeram
macros have no GDS in the kit; the block's GDS holds their outlines and pin
names only, and the top must merge their layouts.

Before ``make views`` ends, it reads the views back. A fresh session reads
the abstract and the three models and times a few arcs through them.
``scripts/check_views.py`` then checks that every signal pin of the
abstract equals the pin of the final DEF in name, layer and rectangle, that
the supply pins are the layout's M9 straps, and that every model gives each
input setup and hold arcs and each output a clock-to-output arc, except the
ports in the table above. ``make views-fault`` shows the check failing on a
copy of the abstract with a pin moved and on a copy of a model with an
output's arcs dropped.

Both abstracts and revision B's east pin order are committed in
``handoff/`` (``denc.lef``, ``denc_revb.lef`` and
``denc_revb_east_pins.tsv``), so that the top level can start without a
build. Each begins with a comment that names the make target writing it,
and none is edited by hand. ``make handoff`` copies the ones just built over
them, and sign-off's ``rebuilt`` check fails when a committed file differs
from the one built.

Release 1.1
-----------

Release 1.1 changes only the enable of the loader's clock gate, so that an
engine that waits for bases with ``CTRL.enable`` set no longer clocks the
loader. It is an ECO on each revision's routed release 1.0 layout: the
outline, the pins, the placement of every cell that stays, the clock tree
and the scan chains are release 1.0's, and sign-off's frozen check holds
them to release 1.0's final DEF. Nothing seen at the ports changes (DENC
specification, Clock gating).

For the top level this means:

- The pins do not move. The abstracts of release 1.1 have every pin equal
  to the committed ``handoff/denc.lef`` and ``handoff/denc_revb.lef``, and
  their size is the same, so a top floorplanned for release 1.0 takes them
  unchanged. The drawn shapes, and with them the obstructions, differ only
  along the nets that the ECO routed again.
- The GDS, netlist, SPEF and Liberty are new. ``make views-eco`` writes them
  into ``build/views/denc_eco/`` and ``build/views/denc_revb_eco/``, with
  files and libraries named ``denc_eco`` and ``denc_revb_eco``; the cell
  and module stay ``denc``.
- The timing budgets, the clock tree's insertion delay and skew, and the
  supply straps are those of release 1.0. The one new path is
  ``base_tvalid`` to the loader's gate, inside the block, with 153.6 ps or
  more of setup slack at SS.

Power, from sign-off's power check on runs a12 and b09 and on the idle
window of ``make idle-power`` (estimates, since the fakeram views are
typical only):

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, 1.0 / 1.1
     - revision B, 1.0 / 1.1
   * - power on the workload run, TT
     - 72.998 / 72.953 mW
     - 72.983 / 72.936 mW
   * - power while idle with ``CTRL.enable`` set, TT
     - 66.914 / 62.747 mW
     - 67.047 / 62.808 mW
   * - of it, the macros' stated power
     - 61.933 / 61.933 mW
     - 61.933 / 61.933 mW

An idle engine of release 1.1 thus saves about 4.2 mW, so eight engines
save about 34 mW. The macros' stated power is a fixed figure for each
instance; the top should replace it with its own memory model's.

Release 2.0
-----------

Release 2.0 is the 900 MHz grade of both revisions: release 1.1's function,
synthesized and laid out anew with ``clk`` at 1.111 ns and ``lite_clk`` at
2.222 ns, in release 1.0's outlines and with release 1.0's pins (DENC
specification, The 900 MHz grade). For the top level this means:

- The pins do not move. Both abstracts of release 2.0 have every pin equal
  to the committed ``handoff/denc.lef`` and ``handoff/denc_revb.lef``, and
  the same size; revision B's east pins keep the committed order, and the
  M9 supply straps, which are the abstracts' supply pins, are release
  1.0's. A top floorplanned for release 1.0 or 1.1 takes the views
  unchanged. The obstructions follow the new routing.
- The GDS, netlist, SPEF, Liberty at SS, TT and FF and both mode
  constraints are new. ``make views-900`` writes them into
  ``build/views/denc_900/`` and ``build/views/denc_900_revb/``, with files
  and libraries named ``denc_900`` and ``denc_900_revb``; the cell and
  module stay ``denc``. The functional constraints are
  ``denc_900_func.sdc``, at 1,111 and 2,222 ps; scan shift keeps its 10 ns.
- The port budgets keep their values in ns: 500 ps outside for the bases,
  560 ps for the target, 625 ps for the operations and 1,250 ps for the
  AXI4-Lite ports, each counted from the mean clock arrival at the
  registers. The block meets them with the slack of the table below; the
  worst port path is ``ops_tready`` into the emitter.
- The clock tree's insertion delay at SS is 304.1 ps (A) and 300.0 ps (B),
  against release 1.1's 294.9 and 292.4 ps, so a top balanced to release
  1.1 sees the block's registers about 9 ps later; skew stays within 44 ps.
- The macros' stated power is 9/8 of release 1.1's, and the block's power
  on the workload rises from about 73 to about 82 mW.
- Each layout carries 476 spare cells in 17 clusters (inverters, buffers,
  NAND2, NOR2, AOI21, OAI21, XOR2, AO22 and two scan flops each, with their
  tie cells), named ``spare_*``. Their inputs, the flops' clocks included,
  are tied low and their outputs are open, so the top's timing and
  equivalence see nothing of them. A fix that uses them changes metal only.

Figures from sign-off on runs a15 and b12 (timing at SS for setup, FF for
hold; every figure that rests on the fakeram views is an estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack at SS, worst path
     - +129.4 ps (``ops_tready``)
     - +85.9 ps (trace macro to trace macro)
   * - ``ops_tready`` to the emitter at SS
     - +129.4 ps
     - +93.6 ps
   * - worst ``lite_*`` path at SS
     - +303.4 ps
     - +370.9 ps
   * - hold slack at SS and FF
     - +35.0 and +11.3 ps
     - +33.6 and +11.5 ps
   * - power on the workload run, TT
     - 82.048 mW
     - 81.712 mW
   * - power while idle with ``CTRL.enable`` set, TT
     - 70.385 mW
     - 70.347 mW
   * - of it, the macros' stated power
     - 69.4 mW
     - 69.4 mW
   * - static IR drop, VDD and VSS
     - 1.29% and 2.32%
     - 1.29% and 2.32%

Release 2.1
-----------

Release 2.1 is release 2.0 with two changes of function, made in metal
alone on both revisions (DENC specification, Release 2.1; interface
description, Stop after a framing error). For the top level this means:

- The abstracts do not change. Every cell keeps its master and place, fill
  included, and the pins, outline and supply straps are release 2.0's, so
  both 2.1 abstracts have every pin equal to the committed
  ``handoff/denc.lef`` and ``handoff/denc_revb.lef`` and the same size, and
  revision B's east pins keep the committed order.
- Only wiring changes, on M1 to M4 with their vias (V1 to V3): new vias on
  eight spare cells' pins and short branches around the register block's
  spares, plus on revision A the wire of ``enable``'s branch to the loader,
  which now carries the start condition. The masks of M5 to M9 and every
  layer below M1 are release 2.0's. A chip that holds release 2.0 takes
  release 2.1 as a change of those metal masks.
- The GDS, netlist, SPEF, Liberty at SS, TT and FF and both mode
  constraints are new files. ``make views-21`` writes them into
  ``build/views/denc_900_eco/`` and ``build/views/denc_900_revb_eco/``; the
  cell and module stay ``denc``, and the constraints are release 2.0's.
- Software sees two changes. A framing error now holds the next job until
  both framing bits of ``STATUS`` are cleared by W1C, so a driver must
  clear them after a failing job; a driver for releases 1.0 to 2.0 that
  never writes ``STATUS`` stops at the first framing error. ``CONFIG``
  bits 15 to 8 read 0x21 (0x00 before), so a driver can tell the releases
  apart: ``CONFIG`` reads 0x00002120.

Figures from sign-off on runs a18 and b15 (timing at SS for setup, FF for
hold; figures that rest on the fakeram views are estimates). Every one
equals release 2.0's to the digits shown except the setup slack of
revision A, which the change's route moved by 0.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack at SS, worst path
     - +129.9 ps (``ops_tready``)
     - +85.9 ps (trace macro to trace macro)
   * - hold slack at SS and FF
     - +35.0 and +11.3 ps
     - +33.6 and +11.5 ps
   * - clock insertion and skew at SS (own check)
     - 304.1 and 41.3 ps
     - 300.0 and 43.5 ps
   * - power on the workload run, TT
     - 82.048 mW
     - 81.712 mW
   * - power while idle with ``CTRL.enable`` set, TT
     - 70.385 mW
     - 70.347 mW
   * - static IR drop, VDD and VSS
     - 1.29% and 2.32%
     - 1.29% and 2.32%
   * - cells, cell area
     - 49,519, 6,645.7 um2
     - 51,135, 6,643.5 um2

Revision C (release 3.0)
------------------------

Revision C is release 2.1's function at 900 MHz in a new outline, about a
quarter smaller than revision A's, for a new top level (DENC specification,
Revision C (release 3.0)). It is a new layout, not a change of revision
A's or B's masks, and the top takes it as a block of its own outline and
east pins. The ports, the registers, the timing budgets and the behaviour
are release 2.1's, and ``CONFIG`` reads 0x00002120 as in release 2.1, so
software sees no difference.

Outline
~~~~~~~

The die is 241.65 x 151.02 um (36,494 um2, 1.6:1), with its origin at the
southwest corner. The core lies 2.16 um inside the die on the west, south
and east edges and holds 543 rows of 0.27 um, which end at y = 148.77 um,
2.25 um below the north edge. The twelve lane and index macros stand where
revision A has them, and the two trace macros are stacked at the east edge
in the north-east corner, from y = 58.32 to 147.84 um.

.. list-table::
   :header-rows: 1

   * - revision
     - die (um)
     - core (um)
     - aspect
   * - A (releases 1.0 to 2.1)
     - 282.96 x 176.85
     - 278.64 x 172.53
     - 1.6:1
   * - C (release 3.0)
     - 241.65 x 151.02
     - 237.33 x 146.61
     - 1.6:1

Pins
~~~~

The west, north and south pins keep revision A's layers and their places
along their edges, so the top keeps its bus positions on those three edges.
The north pins stand on revision C's north edge. The operation pins keep
revision A's order and 0.48 um pitch and stand on the east edge south of the
trace stack, beside the emitter.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - centres in revision C
   * - west
     - ``base_*``
     - 259
     - M4
     - y from 2.364 to 111.420 um, as in revision A
   * - north
     - ``target_*``
     - 67
     - M5
     - x from 97.884 to 129.564 um, as in revision A, at y = 150.978 um
   * - east
     - ``ops_*``
     - 67
     - M4
     - y from 13.308 to 44.988 um at x = 241.608 um, in revision A's order
   * - south
     - AXI4-Lite, ``lite_rst_n``, ``scan_*``
     - 132
     - M5
     - x from 15.852 to 239.004 um, as in revision A
   * - southwest corner
     - ``clk``, ``lite_clk``, ``rst_n``
     - 3
     - M5
     - x 2.652, 3.660 and 4.668 um, as in revision A

The top takes the east pins from ``handoff/denc_900_revc_east_pins.tsv``,
which ``make views-revc`` writes, in the columns of revision B's file. Here
``y_um`` is revision C's own height and ``revision_a_y_um`` the same pin's
height in revision A. For example, the line
``ops_tdata[0]  0  M4  241.608  13.308  40.812`` (tabs shown as spaces) says
that ``ops_tdata[0]`` is the southernmost east pin, 13.308 um above the south
edge, where revision A has it at 40.812 um. ``ops_tready`` is the northernmost,
at y = 44.988 um. The committed abstract ``handoff/denc_900_revc.lef`` holds
every pin as placed.

Clocks
~~~~~~

``clk`` and ``lite_clk`` keep their rules and their corner. The tree is
revision A's, built again for revision C's floorplan by the same script and
to the same limits. The top balances its clock to the block's insertion
delay, which the block's own check measures over every sink, macro clock
pins included (``make clock-check-revc``):

.. list-table::
   :header-rows: 1

   * - corner
     - revision C, earliest to latest
     - skew
     - revision A 2.1, earliest to latest
     - skew
   * - SS
     - 257.2 to 295.5 ps
     - 38.3 ps
     - 262.8 to 304.1 ps
     - 41.3 ps
   * - TT
     - 194.2 to 231.2 ps
     - 36.9 ps
     - 204.1 to 237.2 ps
     - 33.2 ps
   * - FF
     - 161.7 to 198.1 ps
     - 36.4 ps
     - 170.2 to 202.8 ps
     - 32.7 ps

A top balanced to revision A 2.1 would thus see revision C's registers about
9 ps earlier at SS. The mean arrival at the port registers, from which the
port budgets count, is 275.0 ps for ``clk`` and 265.9 ps for ``lite_clk`` at
SS in sign-off (284.5 and 297.1 ps in revision A 2.1). The timing models
carry revision C's own latency.

Power
~~~~~

The M9 straps are the supply pins, as in revision A: 1.6 um wide at a
21.6 um pitch, VDD and VSS alternating, the first a VDD strap at x = 6.16 um,
each running from y = 2.151 to 148.779 um. Revision C has 11 VDD straps
(x = 6.16 to 222.16 um) and 11 VSS straps (x = 16.96 to 232.96 um).

The feed points follow revision A's rule. Each strap is cut into 43.2 um
pieces from its south end, and a point stands at the centre of every piece
that lies on the strap. That gives three points a strap, at y = 23.76, 66.96
and 110.16 um, 33 for each net, as listed under ``[power] sources`` in
``signoff/denc_900_revc.toml``. Revision A's fourth row, at y = 153.36 um,
lies off this die. The top must feed every strap at these points. Where it
can't, it must give the block its own feed points, because the IR figures
below hold only for the points that sign-off fed.

Sign-off's IR check on run c02 gave 1.57% (11 mV) on VDD, worst at the upper
trace macro (235.30, 127.01 um), and 2.12% (14.8 mV) on VSS, worst at index
macro 1 (120.93, 25.10 um). Revision A 2.1 gave 1.29% and 2.32%. These are
estimates, since the macros' power is a stated figure (3.375 mW for each
64x256 macro, 1.125 mW for each 256x32 macro). They count from the block's
M9 pins and are the block's share of the 3% limit per rail, as for revisions
A and B.

Views
~~~~~

``make views-revc`` writes revision C's views into
``build/views/denc_900_revc/``: the abstract LEF, Liberty at SS, TT and FF,
the final netlist, SPEF for each corner, the functional constraints
(``denc_900_revc_func.sdc``, at 1,111 and 2,222 ps) and the shift
constraints, the GDS and the east pin file, with a ``README.txt`` that lists
them. The files and libraries are named ``denc_900_revc``, and the cell and
the module stay ``denc``. The abstract's supply pins are revision C's M9
straps. The ports without timing arcs are those of the table under
Hand-off views, and the fakeram macros are outlines and pin names only in
the GDS, as in the other revisions. ``make views-revc`` reads the views back
as ``make views`` does.

Equivalence with release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C's final netlist is proved equivalent to revision A's final
netlist of release 2.1, register by register in functional mode, with
``scan_en`` at 0 and the 14 macros compared at their pins
(``make equivalence-revc``). Sign-off's own equivalence check proves it
equal to release 2.1's synthesis, and its frozen check holds the ports and
the order of the pins along each edge to revision A 2.1's layout. Revision C
stitched its own 16 scan chains by placement, with revision A's chain
lengths (15 chains on ``clk`` of 550 or 551 flops and one on ``lite_clk`` of
76), so the scan outputs were left out of the comparison and the order of
the flops in each chain differs from revision A's. ``make final-revc``
writes the chains to ``build/denc_900_revc/scan_chains.tsv``.

Hand-off figures of revision C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from sign-off on run c02 and from the block's clock check (timing
at SS for setup, FF for hold; figures that rest on the fakeram views are
estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - revision C
     - revision A 2.1
   * - setup slack, functional mode, SS / TT / FF
     - +71.4 / +191.6 / +249.5 ps
     - +129.9 / +218.2 / +261.4 ps
   * - hold slack, functional mode, SS / TT / FF
     - +36.0 / +21.7 / +10.8 ps
     - +35.0 / +21.8 / +11.3 ps
   * - worst setup path
     - ``ops_tready`` into the emitter
     - ``ops_tready`` into the emitter
   * - ``clk`` insertion delay and skew at SS (own check)
     - 295.5 and 38.3 ps
     - 304.1 and 41.3 ps
   * - static IR drop, VDD and VSS
     - 1.57% and 2.12%
     - 1.29% and 2.32%
   * - power on the workload run, TT
     - 81.805 mW
     - 82.048 mW
   * - cells, cell area
     - 50,146, 6,592.6 um2
     - 49,519, 6,645.7 um2

Release 3.1
-----------

Release 3.1 is revision C with a clock gate in front of every macro, opened
by that macro's chip enable, so that a macro's clock stops on the edges on
which it neither reads nor writes (DENC specification, Power recovery
(release 3.1)). It is a new layout from synthesis, made with revision C's
floorplan, grid and spares, and it drops into release 3.0's place at the
top level. For the top level this means:

- The outline, the pins, the order of the pins along every edge and the
  abstract's pins are release 3.0's. Sign-off's frozen check holds the
  layout to release 3.0's final DEF. The project's checks compare every pin
  with release 3.0's layout, and the built abstract and east pin file with
  the committed ``handoff/denc_900_revc.lef`` and
  ``handoff/denc_900_revc_east_pins.tsv``, supply pins and size included.
  A top floorplanned for release 3.0 takes release 3.1's abstract as it is,
  and only the obstructions follow the new routing.
- Software sees no difference. The registers and the behaviour are release
  2.1's, and ``CONFIG`` still reads 0x00002120.
- The GDS, netlist, SPEF, Liberty at SS, TT and FF and both mode
  constraints are new files. ``make views-revc-lp`` writes them into
  ``build/views/denc_900_revc_lp/``, with files and libraries named
  ``denc_900_revc_lp``, and reads them back as ``make views`` does. The cell
  and the module stay ``denc``.
- The timing budgets are release 3.0's, counted in the same way, and the
  timing models carry release 3.1's own clock latency.
- The 16 scan chains have release 3.0's lengths and were stitched by
  release 3.1's placement, so the order of the flops in a chain can differ
  from release 3.0's. ``make final-revc-lp`` writes them to
  ``build/denc_900_revc_lp/scan_chains.tsv``. In shift mode ``scan_en``
  opens every macro gate and the macros see every edge, as in release 3.0.
  In capture each gate follows its macro's ``ce``.

The final netlist is proved equal to release 3.0's register by register in
functional mode, with the 14 gates left out by name, and a second proof
shows that each gate is open whenever its macro is enabled (DENC
specification, Macro clock gates).

Hand-off figures of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from sign-off on run c11 and from the block's clock check and idle
power check on the same layout (timing at SS for setup, FF for hold;
figures that rest on the fakeram views are estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1, run c11
     - release 3.0, run c02
   * - setup slack, functional mode, SS / TT / FF
     - +134.2 / +229.6 / +276.1 ps
     - +71.4 / +191.6 / +249.5 ps
   * - hold slack, functional mode, SS / TT / FF
     - +40.1 / +23.5 / +11.8 ps
     - +36.0 / +21.7 / +10.8 ps
   * - worst setup path
     - ``target_tvalid`` into ``u_window/win_count[6]``
     - ``ops_tready`` into the emitter
   * - ``clk`` insertion delay and skew at SS (own check)
     - 259.3 to 298.7 ps, 39.4 ps
     - 257.2 to 295.5 ps, 38.3 ps
   * - the same at TT
     - 196.8 to 226.7 ps, 29.9 ps
     - 194.2 to 231.2 ps, 36.9 ps
   * - the same at FF
     - 163.8 to 192.2 ps, 28.4 ps
     - 161.7 to 198.1 ps, 36.4 ps
   * - static IR drop, VDD and VSS
     - 1.14% and 1.74%
     - 1.57% and 2.12%
   * - power on the workload run, TT
     - 60.555 mW
     - 81.805 mW
   * - power in the idle window, TT
     - 36.351 mW
     - 70.364 mW
   * - of it, the macros' stated power
     - 33.750 mW
     - 33.750 mW
   * - cells, cell area
     - 48,983, 6,528.3 um2
     - 50,146, 6,592.6 um2

A top balanced to release 3.0 would thus see release 3.1's registers 2 to
3 ps later at SS. Sign-off fed the straps at release 3.0's points, and the
worst IR points are release 3.0's, the upper trace macro on VDD and index
macro 1 on VSS.

Power
~~~~~

On the bench's workload an engine of release 3.1 draws 21.25 mW less than
one of release 3.0, and 34.01 mW less in the idle window. These figures are
estimates, and most of the saving rests on one property of the fakeram
views. They charge a macro's clock energy on every edge of its clock,
whether ``ce_in`` is high or not (DENC specification, Where the power
goes). The gate removes the edges with ``ce`` low, so it saves the clock
energy that the view charges on those edges. A memory whose own view
charges less on an edge with ``ce_in`` low saves less, only what its view
charges there. With a view that charges nothing on such edges, the gate
saves nothing of the macros' power beyond the wire of the clock pin. A top
that puts its own memories in should redo the estimate with their views,
and replace the stated macro power, which the gate does not move, with its
own memory model's figure.

The workload matters as much. The 65.0 mW goal is that of the bench's
workload, which has a candidate at about 650 of a job's 4,096 target
positions, so each bank is accessed on about 4.6% of the edges. With one
candidate at every position, every bank is read on about 81% of the edges,
and the estimate rises to about 76 mW.

Release 4.0 (revision D)
------------------------

Release 4.0 is release 3.1 with parity on every word that DENC keeps in a
memory, in 22 macros and a new outline (DENC specification, Revision D,
memory parity (release 4.0)). A failing bank or index word costs only
compression, because the candidate that it would give is dropped. A failing
trace entry marks the operations formed after it with bit 62 of
``ops_tdata``. No port is added or removed, and a job whose memories return
what was written gives release 3.1's operations bit for bit. It is a new
layout, so the top takes a new abstract, a larger outline and new east pin
places.

For software
~~~~~~~~~~~~

- ``CONFIG`` reads 0x00014020: ``REVISION`` 0x40 and the new ``PARITY`` bit
  (16). A driver that must also run on earlier releases tests that bit
  before it touches the new registers.
- ``PARITY_STATUS`` (0x30) says which class failed since the last W1C,
  ``PARITY_ERRORS`` (0x34) counts failing checks and is cleared by
  ``CTRL.clear`` with the other counters, and ``PARITY_INJECT`` (0x38)
  makes the next job store one wrong parity bit, to test the driver's
  handling (DENC interface description, Memory parity (release 4.0)).
- An operation with bit 62 set may be wrong. A consumer that rebuilds the
  target should treat the job as failed from the first such operation and
  send it again. Index and bank failures mark nothing and need no action;
  they show only in the counter and the status.
- Parity misses an even number of flipped bits in one word, a read of the
  wrong word, a lost write and any upset in a flip-flop, and such a job is
  not marked. A job never stops for a parity failure.
- The injection register is for testing: a job with injection gives a
  smaller compression (index, bank) or marked operations (trace) by design.

For the top level
~~~~~~~~~~~~~~~~~

The die is 248.616 x 155.25 um (38,597.6 um2, 1.601:1), with its origin at
the south-west corner and the core 2.16 um inside the die on the west, south
and east edges, 559 rows of 0.27 um. The 22 macros are the eight banks, eight
64x21 parity macros at the lane channels' mouths, four 256x34 index macros
and the two trace macros stacked in the north-east corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - centres in revision D
   * - west
     - ``base_*``
     - 259
     - M4
     - y from 2.364 to 111.420 um, as in revisions A and C
   * - north
     - ``target_*``
     - 67
     - M5
     - x from 97.884 to 129.564 um, as in revisions A and C, at
       y = 155.208 um
   * - east
     - ``ops_*``
     - 67
     - M4
     - y from 15.468 to 47.148 um at x = 248.574 um, in revision A's order
   * - south
     - AXI4-Lite, ``lite_rst_n``, ``scan_*``
     - 132
     - M5
     - x as in revisions A and C
   * - south-west corner
     - ``clk``, ``lite_clk``, ``rst_n``
     - 3
     - M5
     - x 2.652, 3.660 and 4.668 um

The east pins are in ``handoff/denc_900_revd_east_pins.tsv`` in the columns
of revision C's file, and every pin is in the committed abstract
``handoff/denc_900_revd.lef``. ``make views-revd`` writes the GDS, LEF,
netlist, SPEF, Liberty at SS, TT and FF and both mode constraints into
``build/views/denc_900_revd/`` and reads them back. The supply pins are
revision D's own M9 straps, and sign-off models the feed by revision A's
rule (points every 43.2 um along each strap) from revision D's straps. The
scan chains are 16, as before, stitched by revision D's placement.

Hand-off figures of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from sign-off on run d02 and from the block's clock check and idle
power check on the same layout (timing at SS for setup, FF for hold; figures
that rest on the fakeram views are estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0, run d02
     - release 3.1, run c11
   * - setup slack, functional mode, SS / TT / FF
     - +51.1 / +176.3 / +239.2 ps
     - +134.2 / +229.6 / +276.1 ps
   * - hold slack, functional mode, SS / TT / FF
     - +39.6 / +20.5 / +10.6 ps
     - +40.1 / +23.5 / +11.8 ps
   * - worst setup path
     - ``ops_tready`` into the emitter's operation queue
     - ``target_tvalid`` into ``u_window/win_count[6]``
   * - ``clk`` insertion delay and skew at SS (own check)
     - 253.4 to 295.2 ps, 41.8 ps
     - 259.3 to 298.7 ps, 39.4 ps
   * - the same at TT
     - 196.8 to 224.3 ps, 27.4 ps
     - 196.8 to 226.7 ps, 29.9 ps
   * - the same at FF
     - 164.2 to 188.8 ps, 24.7 ps
     - 163.8 to 192.2 ps, 28.4 ps
   * - static IR drop, VDD and VSS
     - 1.01% and 1.80%
     - 1.14% and 1.74%
   * - power on the workload run, TT
     - 65.575 mW
     - 60.555 mW
   * - power in the idle window, TT
     - 40.039 mW
     - 36.351 mW
   * - of it, the macros' stated power
     - 36.290 mW
     - 33.750 mW

The worst VSS drop sits on index macro 1, and the worst VDD drop at a clock
trunk buffer in the row gap. The ``ops_tready`` path is a port path: the
625 ps input delay leaves the emitter's queue select 51 ps at SS, through a
hold buffer that the ECO stage put on that input for FF.

Power
~~~~~

The power figures are estimates, for the same reason as release 3.1's: they
rest on the fakeram views' clock energy and leakage. Against release 3.1 the
parity adds the eight parity macros' stated power (0.28 mW each at 900 MHz),
the index macros' wider words, the parity macros' leakage (0.129 mW each in
their views) and their clock energy on the banks' duty, and the checks. A
top that puts its own memories in should redo the estimate with their views.
