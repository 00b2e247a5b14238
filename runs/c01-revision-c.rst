Runs c01 and c02: revision C laid out and signed off
====================================================

Revision C (release 3.0) puts release 2.1's synthesis, 39,075 cells, into a
241.65 x 151.02 um die, about three quarters of revision A's, by revision
A's stage scripts with revision C's settings (DENC specification, Revision C
(release 3.0)). Run c01 is the outline route, the first placement trial
through the final layout (``make final-revc``) and the first sign-off run of
that layout. Run c02 is the sign-off run with ``--record`` on the same
layout. Both are of the files committed as a39d924. Figures are the flow's
own at SS unless marked sign-off.

Outline route
-------------

Before the first placement trial we routed the outline globally once with
revision A's channel settings (``make outline-route-revc``). The scan netlist
is placed without timing at the placement stage's density of 0.55 and routed
with a quarter of the tracks on M2 to M7 held back for the detailed router,
as in the routing stage. For comparison the same script runs on revision
A's scan database of release 2.0, whose netlist is 14 cells smaller than
release 2.1's (``make outline-route-a``, which also counts revision A's
release 2.1 routed wires by zone). The report gives each zone's share of its tracks on every layer
and the gcells that dip into the reserve. The row gap is the tightest zone in
both floorplans. From revision C's report:

::

    zone             layer  guide_um  track_um    use  reserve  worst
    row gap          M2        38498     71863    54%       65   114%
    row gap          M3        45867     71863    64%
    index channel    M2         1551     13089    12%        2   100%
    lane 1 channel   M3        22407     23390    96%

.. list-table::
   :header-rows: 1

   * - zone
     - M3 used, C
     - M3 used, A
     - gcells into the reserve (worst use), C
     - gcells into the reserve (worst use), A
   * - lane 0 channel
     - 91%
     - 91%
     - 0
     - 0
   * - lane 1 channel
     - 96%
     - 96%
     - 0
     - 0
   * - lane 2 channel
     - 92%
     - 83%
     - 0
     - 0
   * - lane 3 channel
     - 79%
     - 82%
     - 0
     - 0
   * - index channel
     - 37%
     - 37%
     - 2 (100%)
     - 22 (112%)
   * - row gap
     - 64%
     - 63%
     - 65 (114%)
     - 196 (117%)
   * - north strip
     - 48%
     - 21%
     - 0
     - 0
   * - east column
     - 15%
     - 12%
     - 0
     - 0
   * - west gap
     - 12%
     - 11%
     - 0
     - 0

Over the whole die the route ended with 80 tracks over the capacity less the
reserve on 75 gcell edges, against 246 on 229 in revision A, and no edge
short of tracks in either. The most congested area needed 104% of the tracks
that the detailed router can use, at (59.3, 53.6) um, against 107% at (82.1,
55.9) um in revision A, both in the row gap. The wire length was 466,299 um
against 469,376 um. Each floorplan has its own zones. Revision C's north
strip has about half of revision A's tracks and its east column about a
quarter, so the same wires fill more of them.

The lane channels use as much of M3 as in revision A, where they were
already near capacity, and the row gap and the index channel dip into the
reserve less than in revision A, which routed with no violation. We kept
revision A's channel settings and tried no narrower ones.

First trial
-----------

Placement, on ideal clocks, left -17.9 ps, within the 55.5 ps (5% of the
period) that placement may leave before the clock tree. The worst path is
the loader's index address, and the trace walk-back came next:

::

    Startpoint: u_loader/s2_sum[33]$_DFF_P_
    Endpoint: u_loader/idx_addr[15]$_DFFE_PP_
                                 -17.9   slack (VIOLATED)
    Startpoint: u_trace/u_trace1/u_ram
    Endpoint: u_trace/u_trace1/u_ram
                                  22.6   slack (MET)

The clock tree stage's repair cleared the loader path. Global route left 4
gcell edges in the reserve and no overflow, and the detailed router finished
with no violation. The ECO stage, with its 8 ps hold margin, added 752
cells and took hold at FF from -2.9 to +11.5 ps without moving setup. Every
stage ran in under 30 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold SS / FF
     - cells
     - cell area (um2)
   * - placement (ideal clocks)
     - -17.9
     - -17.9
     - +22.9 / -
     - 46,704 instances
     - 6,072.4
   * - clock tree, repaired
     - +54.0
     - 0
     - +25.9 / +8.8
     - 47,563
     - 6,435.7
   * - global route
     - +36.6
     - 0
     - +20.6 / -8.0
     - 47,563
     - 6,435.7
   * - global route, repaired
     - +36.6
     - 0
     - +24.5 / +5.9
     - 49,394
     - 6,549.4
   * - detailed route
     - +64.2
     - 0
     - +3.6 / -2.9
     - 49,394
     - 6,549.4
   * - ECO (hold margin 8 ps) and final
     - +64.2
     - 0
     - +36.0 / +11.5
     - 50,146
     - 6,592.6

The final layout's ten worst paths are all ``ops_tready`` into the emitter's
queue, from +64.2 ps. The walk-back from the upper trace macro's read data
to its own address has +101.9 ps, and its budget is in the specification's
section on the emitter walk-back.

.. image:: final_revc.png
   :width: 560
   :alt: revision C's final layout, with the placement density

Revision C's final layout, with the placement density on a 2 um grid in
place of the cells (``make pictures``). The trace macros are stacked in the
north-east corner, and the emitter's strip lies south of them beside the
operation pins.

First sign-off run
------------------

``signoff run`` on the trial's layout gave::

    SIGNOFF FAIL denc_900_revc (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for denc_900_revc: run once with --record, and commit it

Every other check passed. ``record`` fails on the first run of a new
configuration because ``runs/signoff.csv`` has no row for it yet, which run
c02 writes. The run's figures were setup +71.4 ps at SS, hold +36.0 ps at SS
and +10.8 ps at FF, 81.805 mW on the workload run, 6,592.6 um2 of cells,
430,321 um of wire and 5,136 cycles a job. The die is 36,494 um2, the
configuration's exact goal. The flow's hold at FF (+11.5 ps) read 0.7 ps
above sign-off's, well inside the ECO stage's 8 ps margin.

Worst paths (sign-off, SS for setup, FF for hold)::

    setup  ops_tready -> u_emitter/queue_count[0]                     +71.4 ps
    hold   scan_in[3] -> u_lane0/select_q[29] (scan input)            +10.8 ps

The same port path had +129.9 ps in revision A 2.1. Of the 58.5 ps lost,
55 ps lie inside the block, between the pin and the register's D pin
(292 ps against 237 ps). About half of that is in the two cells at the
pin, an HB1xp67 input buffer and an HB2xp67 hold cell, which take 98.5 ps
against 68.5 ps for revision A's HB2xp67 and BUFx3. ``ops_tready`` is also
the worst setup path at TT (+191.6 ps) and FF (+249.5 ps).

IR drop
-------

The M5 pairs were moved (``PDN_M5_OFFSET`` 3.74 um) so that two straps of
each net cross every narrow macro, where revision A's grid left some of them
one strap of a net:

.. list-table:: M5 straps crossing each narrow macro (VDD / VSS)
   :header-rows: 1

   * - macro
     - revision A
     - revision C
   * - ``u_lookup/u_index0/u_ram``
     - 2 / 1
     - 2 / 2
   * - ``u_lookup/u_index1/u_ram``
     - 1 / 1
     - 2 / 2
   * - ``u_lookup/u_index2/u_ram``
     - 2 / 1
     - 2 / 2
   * - ``u_lookup/u_index3/u_ram``
     - 1 / 1
     - 2 / 2
   * - ``u_trace/u_trace0/u_ram``
     - 1 / 2
     - 2 / 2
   * - ``u_trace/u_trace1/u_ram``
     - 1 / 2
     - 2 / 2

Sign-off's IR check fed revision C at its own 33 points a net (three rows at
y = 23.76, 66.96 and 110.16 um) and gave::

    drop/VDD  1.5734 % (at most 3), 11 mV at u_trace/u_trace1/u_ram (235.3, 127.008)
    drop/VSS  2.1151 % (at most 3), 14.8 mV at u_lookup/u_index1/u_ram (120.928, 25.104)

.. list-table::
   :header-rows: 1

   * - rail
     - revision A 2.1's grid (run a18)
     - revision C's grid (runs c01 and c02)
   * - VDD
     - 1.29% (9 mV) at ``u_lookup/u_index1/u_ram`` (120.93, 25.49)
     - 1.57% (11 mV) at ``u_trace/u_trace1/u_ram`` (235.30, 127.01)
   * - VSS
     - 2.32% (16.2 mV) at ``u_lookup/u_index0/u_ram`` (106.56, 25.10)
     - 2.12% (14.8 mV) at ``u_lookup/u_index1/u_ram`` (120.93, 25.10)

The VSS drop fell by 0.20 points with two VSS straps on every index macro.
The VDD drop rose by 0.29 points and moved to the upper trace macro in the
north-east corner, 16.8 um north of the top row of feed points. The trace
column lies under a VSS strap of M9 (x = 232.96 um) and 9 um east of the
last VDD strap (x = 222.16 um), and the VDD straps of M8 end at
x = 231.93 um, over its west edge. Both rails keep at least 0.88 points
below the 3% limit, so no strap was made wider.

Revision C against revision A 2.1
---------------------------------

Revision A 2.1's figures are those of run a18 (``runs/signoff.csv``, rows
``denc_900_eco``), and revision C's those of run c02 (rows
``denc_900_revc``), which equal run c01's. Insertion and skew come from the
project's clock check on each final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A 2.1, run a18
     - revision C, run c02
   * - die
     - 282.96 x 176.85 um, 50,041 um2
     - 241.65 x 151.02 um, 36,494 um2
   * - core
     - 278.64 x 172.53 um, 48,074 um2
     - 237.33 x 146.61 um, 34,795 um2
   * - utilization (cells and macros over the core)
     - 44.4%
     - 61.0%
   * - cells placed
     - 49,519
     - 50,146
   * - cell area
     - 6,645.7 um2
     - 6,592.6 um2
   * - setup at SS
     - +129.9 ps
     - +71.4 ps
   * - hold at SS / FF
     - +35.0 / +11.3 ps
     - +36.0 / +10.8 ps
   * - insertion / skew at SS (clock check)
     - 304.1 / 41.3 ps
     - 295.5 / 38.3 ps
   * - IR drop VDD / VSS (estimate)
     - 1.29 / 2.32%
     - 1.57 / 2.12%
   * - power on the workload run, TT (estimate)
     - 82.048 mW
     - 81.805 mW
   * - wire length
     - 438,389 um
     - 430,321 um
   * - cycles a job
     - 5,136
     - 5,136

Power, IR drop and every figure on a macro path are estimates, since the
fakeram views are typical only and the macros' power is the stated figure
(3.375 mW for each 64x256 macro and 1.125 mW for each 256x32 macro). The
clock check's figures include the macro clock pins, and so rest on those
views too.

Record run
----------

Run c02 ran ``signoff run`` with ``--record`` on the same layout, with
every input's digest equal to run c01's, and gave::

    SIGNOFF PASS denc_900_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared

It wrote revision C's figures to ``runs/signoff.csv`` (rows
``denc_900_revc``), and every figure of the run equals run c01's, the IR
drop's worst points included. Sign-off's command thus passes on revision
C, and the project's own checks of revision C are outside this record.

What was not checked
--------------------

Sign-off's own notes stand as in release 2.1: the DRC deck ran on 80 of the
die's 400 windows, ``rtl`` rests 2 of 27,507 compare points
(``u_loader.s2_sum[31]`` and ``u_loader.s2_sum[95]``) on random cycles, and
the mutant survivor 11 (a lane gate enable stuck at 1) is seen by no port.
Of the project's own checks this record takes only the clock check and the
equivalence of revision C's final netlist with revision A 2.1's
(``make equivalence-revc``, equivalent register by register with
``scan_en`` at 0), whose reports were read. The comparison route on revision
A's floorplan was run once and is not rebuilt by make.
