Run d01: revision D, first trial to the final layout
=====================================================

Revision D is release 3.1 with parity on every macro word, in 22 macros and
a new outline (DENC specification, Revision D, memory parity (release 4.0)).
Run d01 is its first trial: the outline's global route before placement,
then placement, clock tree, routing, the ECO stage and the final stage, all
by the stage scripts and settings (``make outline-route-revd``, ``make
final-revd``). Its inputs (RTL patch, synthesis, constraints, stage scripts
and settings) are those of commit 32d6026; they were run from the working
tree just before they were committed and did not change afterwards. Figures
are the flow's own at SS unless
marked sign-off. Paths through the macros rest on their typical-only views
and are estimates.

Synthesis and cells
-------------------

.. table:: Cells against the plan

   ==========================  ============  ============
   Figure                      Release 3.1   Revision D
   ==========================  ============  ============
   Synthesized cells           39,197        43,189
   Logic cells                 39,102        43,087
   Flip-flops                  8,340         8,661
   Cells in the final layout   48,983        54,205
   Plan                        \-            about 54,000
   ==========================  ============  ============

The first synthesis, with the 900 MHz constraints as they stood, gave
43,214 cells. The two new masters then took only the 5% derate of the
standard cells, because the constraints named the derated macros one by one.
The constraints now derate every fakeram master, and synthesis again gave
43,189 cells. ``MATCH_LEN`` stays at 32; the cell count lands on the plan.

Outline route
-------------

One global route of the outline with the 22 macros in place and the cells
spread by a first global placement ran before the first placement trial
(``make outline-route-revd``, on the first synthesis, before the derate was
widened). The picture of its congestion shows the lane
channels' pin bands, the row gap between lane 2's odd bank and lane 3's
even bank, and the two south channel mouths that hold parity macros. The
north pairs sit in cool area.

.. table:: Outline route, gcell edges over capacity (same router and probe)

   ==========================================  ==========  ================  =====
   Layout                                      Over        Row gap reserve   Worst
   ==========================================  ==========  ================  =====
   Revision C, rerun                           80          65                114%
   Revision D, all pairs at the mouths         101         88                133%
   Revision D, south pairs moved along the
   row gap                                     262         188               127%
   ==========================================  ==========  ================  =====

Moving the south pairs outward made the row gap worse, so all four pairs
stay at the mouths, and the routed layout decided. The outline route moves
a lot with small changes: a stand-in netlist with the pairs one site away
gave 11 and 78 edges, so each line above is one sample.

Placement
---------

Placement with release 3.1's settings (``PLACE_REPAIR_SETUP=1``, spares)
met setup by +56.0 ps and hold by +33.3 ps on ideal clocks. A placement made
before the derate was widened read +91.0 ps. The global route of the placed
layout (``make place-route-revd``) left 23 gcell edges over capacity, the
tightest area at 102% of what detailed routing can fill, at x = 54.7 um,
y = 88.9 um, the north foot of lane 0's channel, with 0.0% of the die above
100%. That was close enough to start the tree and the routing.

.. table:: Paths at placement and on the final layout, worst slack in ps

   ==================================================  ==========  ======
   Path                                                Placement   Final
   ==================================================  ==========  ======
   Lane compare, bank ``rd_out`` to ``res_len``         +100.5      +97.7
   Bank check, parity ``rd_out`` to ``res_fail``        +198.3      +177.5
   Walk-back, trace ``rd_out`` to trace ``addr_in``     +67.6       +88.7
   Index read, ``rd_out`` to the slot checks            +324.5      +316.1
   Gate enable, worst of 22                             +169.1      +205.9
   Hold into a macro at FF, worst                       -2.7        +24.9
   ==================================================  ==========  ======

The walk-back with its new end test read +67.6 ps at placement, above the
30 ps at which the specification would have registered the end conditions,
so they stay on the path. Placement's hold at FF is before the tree and the
hold repair.

Final layout
------------

The clock tree took all 22 macro gates: each was swapped for an ICGx4,
placed at its macro's clock pin and hung early. Detailed routing finished
with 0 violations, and the ECO stage added 538 hold buffers.

.. table:: Final layout of run d01

   ============================  ==============================
   Figure                        Value
   ============================  ==============================
   Setup, SS                     +41.2 ps, TNS 0
   Hold, SS / FF                 +41.5 / +12.2 ps
   Router violations             0
   Cells                         54,205 (7,146.4 um2)
   SLVT                          3.4%
   Clock at SS, every sink       253.4 to 295.2 ps, skew 41.8 ps
   Die                           248.616 x 155.25 um, 38,597.6 um2
   ============================  ==============================

The worst setup path is the port path from ``ops_tready`` (625 ps of input
delay) into the emitter's operation queue, through the hold buffer that the
ECO stage put on that input for FF. The clock check's latest sink is lane
1's odd parity macro's clock pin.

Straps
------

The grid stage's count (``make check-straps-revd``) gives every macro at
least two M5 straps of each net. The parity macros' own grid has a 2.16 um
pitch.

.. table:: M5 straps on the macros

   ==============================  ===================  =================
   Macros                          Straps, VDD / VSS    Vias, VDD / VSS
   ==============================  ===================  =================
   4 index (256x34) and 2 trace    2 / 2                110 / 110
   8 parity (64x21)                3 / 3                42 / 45
   8 banks                         6 / 6, 7 VSS on      366, 427 on those
                                   lanes 1 and 3 even   two
   ==============================  ===================  =================

Not checked in this run
-----------------------

The IR drop, power and everything that needs the port bench waited for
release 4.0's bench, so they belong to the sign-off runs. The top feed row
lies at y = 110.16 um, 42 um below the upper trace macro's top against
37.7 um in revision C, so the north-east corner's drop was expected to rise.
