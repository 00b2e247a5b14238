DENC specification
==================

DENC is one delta-encoding engine of the deduplication accelerator. For each
job it loads four 4 KB bases, streams a 4 KB target past them, looks for a
copy at every target byte, picks the cheapest mix of copies and literals by
an optimal parse, and sends the operations to the entropy coder. It is one
flat ASAP7 block with 14 fakeram macros, timed at 800 MHz at SS. The ports,
operation format and registers are in the DENC interface description.

This page fixes the encoding rules bit for bit, the units and their
pipeline, the memories, clocks, resets, scan and the floorplan. The main
parameter is ``MATCH_LEN``, the number of bytes compared per candidate,
which is 32 in this build. We write ML for it below.

Job flow
--------

A job moves through three owners of the 12 data macros:

1. The loader takes the 512 base beats, one every two cycles. It writes
   each base into its even-row and odd-row bank and inserts an anchor for
   every beat into that base's index. It then hands the macros over.
2. The lookup and the four lanes own the banks and indices from then until
   the last bank read of the job. The window takes the target only in this
   span. Every target position is looked up, compared in the lanes and
   retired by the parse, one position a cycle.
3. The parse writes its choices into the trace, segment by segment, and the
   emitter sends each finished segment. The emitter is not an owner of the
   banks, so the emitter of the last segment overlaps the next job's load.

Encoding rules
--------------

These rules define the operation stream exactly. The reference model in
``model/`` implements them, and the bench compares the block's stream with
it bit for bit.

Hash
~~~~

Four bytes b0 to b3 (b0 at the lowest address) form w = b0 + 256 b1 +
65536 b2 + 16777216 b3. Then h = (w x 2654435761) mod 2^32, the bucket is
h bits 31 to 24 and the tag is h bits 23 to 18.

Index
~~~~~

Base j has one index of 256 buckets. A bucket is a 32-bit word of two
16-bit slots, slot 0 in bits 15 to 0. A slot holds a valid bit (15), an
anchor number k (14 to 6, 0 to 511) and a tag (5 to 0).

For every base beat k the loader hashes bytes 8k to 8k+3 of each base and
inserts anchor k into that base's bucket: into slot 0 if the bucket is
empty in this job, into slot 1 if only slot 0 is used, and nowhere if both
are used. A dropped anchor adds one to ``DROPPED``. So each bucket keeps its
first two anchors.

Each bucket has a valid flag, cleared when a job's load starts and set by
its first insert. The first insert writes slot 1 as empty. A bucket whose
flag is clear is read as empty, whatever the macro holds.

Candidates
~~~~~~~~~~

Positions i = 0 to 4092 are hashed from target bytes i to i+3; positions
4093 to 4095 have no candidates. In the bucket of base j, each used slot
whose tag equals the position's tag gives a candidate with anchor k and
source offset p = 8k, slot 0 first. A base can thus give a position two
candidates.

For each candidate the lane counts the equal leading bytes of base j from p
and the target from i, up to a limit of min(ML, 4096 - p, e - i), where e
is the end of i's segment (the next multiple of 256). A count of 4 or more
is a copy of that length; a smaller count gives nothing.

Parse
~~~~~

The target is parsed in 16 segments of 256 positions, each on its own. A
boundary b (0 to 256) lies before segment position b. The cost at boundary 0
is 0. An arrival at boundary b holds a cost and the copy that reaches it
(base, offset, length), or is empty.

For b = 0 to 255 in turn, with c(b) the cost at b, L the literal weight and
C the copy weight of the job:

1. The first candidates of position b are folded: for each length d from 4
   up to the largest count of a first candidate, if some first candidate's
   count is at least d and c(b) + C is below the cost of the arrival at
   b + d (or that arrival is empty), the arrival becomes that copy, from the
   lowest-numbered such base, with length d.
2. Second candidates, where any, are folded the same way afterwards.
3. The position retires: if the arrival at b + 1 is not empty and its cost
   is at most c(b) + L, then c(b+1) is that cost and b + 1 is reached by that
   copy. Otherwise c(b+1) = c(b) + L and b + 1 is reached by a literal of
   target byte b. A literal's run length is one more than that of b if b
   was also reached by a literal, else 1.

Costs fit 16 bits: a segment costs at most 256 x 255.

Operations
~~~~~~~~~~

Each segment's path is found by walking back from boundary 256: a boundary
reached by a copy of length d steps back by d, and one reached by a literal
run of n steps back by n, every boundary of the run being a literal of its
own. The segment's operations are then sent in target order, a copy at the
position of its first byte and a literal at its byte's position. Segments go
out in order, and the last operation of segment 15 carries ``ops_tlast``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - state and memories
   * - loader
     - ``denc_loader``
     - beat and row registers, index read-modify-write pipeline, 4 x 256
       bucket flags
   * - window
     - ``denc_window``
     - target bytes from the next position to admit, ML + 8 bytes
   * - lookup
     - ``denc_lookup``
     - prefetch pipeline and queue, admission, the four index macros
   * - lane 0 to 3
     - ``denc_lane``
     - its base's bank pair, target and anchor registers, count
   * - parse
     - ``denc_parse``
     - transport registers, cost, arrival window of ML entries
   * - trace
     - ``denc_trace``
     - write buffer, the two trace macros
   * - emitter
     - ``denc_emitter``
     - mark vector, walk-back and forward read, operation register
   * - regs
     - ``denc_regs``
     - AXI4-Lite slave and fields in the ``lite_clk`` domain; counters and
       status in the ``clk`` domain

Wrappers: ``denc_ram_64x256`` (banks), ``denc_ram_256x32`` (indices and
trace) and ``denc_clock_gate`` (the kit's ICG, test enable on ``scan_en``).
Instance names are ``u_loader``, ``u_window``, ``u_lookup``, ``u_lane0`` to
``u_lane3``, ``u_parse``, ``u_trace``, ``u_emitter`` and ``u_regs``; the
macros are ``u_laneJ/u_bank_even/u_ram``, ``u_laneJ/u_bank_odd/u_ram``,
``u_lookup/u_index0`` to ``u_index3`` ``/u_ram`` and ``u_trace/u_trace0``,
``u_trace/u_trace1`` ``/u_ram``.

Pipeline
--------

Cycle n below is the clock period that ends with rising edge n. A value
"registered in cycle n" is written at edge n and seen in cycle n + 1.

Loader
~~~~~~

``base_tready`` is high on alternate cycles while a load runs. Beat k,
accepted at edge A, is hashed in the next cycle and its four bucket words
are read at edge A + 3 (an odd load edge). The words are captured at
A + 4, the inserts are decided in the next cycle, and the writes happen at
edge A + 6 (an even load edge). Reads and writes of the single-port index
macros thus alternate. Beat k + 1 reads at A + 5, before beat k writes, so
when both use the same bucket of a base, the insert of beat k + 1 takes
beat k's new word and flag in place of the macro's stale one. Beat k + 2
reads after that write.

Rows are gathered in the row register: after beat 4r + 3 the loader writes
row r of every base at once, to the even bank at address r / 2 when r is
even and to the odd bank at address (r - 1) / 2 when r is odd. Bank word
bits 8m + 7 to 8m hold byte m of the row.

The load ends when the last row and the last index words are written; the
loader then pulses ``load_done``. It starts the next load only after the
lookup's ``release`` pulse, while ``enable`` is set. In release 2.1 the
loader's enable input is the register block's start condition, which also
holds it while a framing bit is set.

Window
~~~~~~

The window holds the target bytes from the next position to admit, A,
onwards, and shifts by one byte whenever a position is admitted. It takes a
beat in a cycle in which it holds fewer than ML bytes, or exactly ML bytes
while the lookup admits a position in that same cycle. Both conditions come
from registers, so ``target_tready`` is a short path. After the 512th beat it
goes on taking virtual beats by the same rule, without a handshake, until
position 4095 has its ML bytes; their contents never count, since every
limit stops at the segment end.

Lookup
~~~~~~

The prefetch hashes position P from window bytes P to P+3, reads the four
indices at the bucket, captures the words, checks the bucket flags and
selects matching slots into a queue of 8 entries. It issues a position only
while the queue has room for every position in its pipeline, and it is the
only part that holds. It starts a job on ``load_done``.

Position i is admitted when the queue holds it, the window holds ML bytes
from i (or all bytes to the end of the target, counting virtual ones), and
fewer than 16 admitted positions are still unwritten to the trace macros
(the trace condition below). In the admission cycle the lanes get the
anchors, present their bank addresses, and capture target bytes i to
i+ML-1 from the window. A position with a second candidate in any base takes
a second cycle, in which only the lanes with a second candidate read, and
the queue does not advance.

After the last position of a job is admitted the lookup pulses ``release``.

Lanes
~~~~~

Lane j reads rows r = p / 32 and r + 1 of base j: the even bank at
(r + 1) / 2 and the odd bank at r / 2, both rounded down. In the next cycle
it puts the two rows in order by the parity of r, aligns byte p mod 32 with
target byte i, counts equal leading bytes, applies the limit and registers
the length and offset. Row 128 does not exist; the even bank's address
wraps to 0 there, and the limit 4096 - p drops those bytes.

Parse
~~~~~

The lanes' results and the position's sideband (retire flag, position,
target byte) are registered again at the parse inputs, a pure transport
stage, and folded and retired in the next cycle. The recurrence
c(b+1) = min(arrival, c(b) + L) closes in that one cycle and is not
retimed. The fold of position b writes only arrivals b + 4 and beyond, so it
never meets the retire of b in the same cycle.

Latency
~~~~~~~

The requirements bound the time from a target byte entering the block to
its candidate reaching the parse at 12 cycles. We take "its byte" to be
byte i + ML - 1, the last one that position i needs, and count from the edge
that accepts the beat holding it to the edge at which i is folded:

.. list-table::
   :header-rows: 1

   * - edge after acceptance
     - position i, the last that the beat completes
   * - 0
     - beat accepted
   * - 1 to 7
     - the beat's earlier positions admitted
   * - 8
     - i admitted, bank addresses presented
   * - 9
     - rows read, counted, registered in the lane
   * - 10
     - transport register at the parse
   * - 11
     - folded

The window's rule takes a beat exactly when the position before the
beat's first completed one is admitted, so the beat's eight positions follow
it at edges 1 to 8 and the last is folded at edge 11, a cycle inside the
bound. Without the second part of the rule, the first beats of a job would
be taken while the prefetch is still filling, and the last position of the
fifth beat would be folded 13 cycles after it. Only a second candidate or a
trace hold after the beat is taken can push a position later; both are
excused. For the tail, virtual beats are taken at the same pace, and each
tail position is timed from the virtual beat holding its byte i + ML - 1. An
assertion in the RTL checks every position of every run.

Window depth
~~~~~~~~~~~~

A beat is taken while the window holds at most ML bytes, so it holds at
most ML + 8 = 40 bytes. A deeper window would let beats in before their
positions can be admitted and lengthen the latency.

Trace and emitter
~~~~~~~~~~~~~~~~~

The parse writes one trace entry per retired boundary into the write
buffer, and the buffer writes it into the trace macro of the segment's
parity as soon as the emitter no longer reads that macro. The lookup counts
admitted positions whose entries are not yet in a macro and admits only
while that count is below 16, the buffer's depth, so no entry is ever lost
however long the sink stalls. The pipeline from admission to the buffer
holds four positions, which leaves 12 entries for a stall.

The parse hands each segment's last entry to the emitter in a register.
The emitter starts a segment only when all its entries are in the macro. It
walks back one step a cycle, using the macro's read data combinationally to
form the next address (the one such path), and then reads forward only the
marked boundaries, one a cycle, and sends their operations. A segment of
literals takes 256 cycles; a segment with c copies takes at most 256 - c.

.. list-table::
   :header-rows: 1

   * - entry
     - bit 31
     - fields
   * - literal
     - 0
     - byte in bits 7 to 0, run length (1 to 256) in bits 16 to 8
   * - copy
     - 1
     - length in bits 7 to 0, offset in bits 19 to 8, base in bits 21 to 20

Job cycle budget
~~~~~~~~~~~~~~~~

The load takes 1,024 cycles (512 beats, one every two cycles) and about six
more to write its last words. The target then takes about six cycles to
fill the prefetch and 4,096 admission cycles, and the next load starts two
cycles after ``release``. The job interval is therefore about 5,135 cycles
against 5,500, a margin of 7%. Second candidates and trace holds add to it;
the workload run measures it as ``job_cycles``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - accesses
   * - ``fakeram7_64x256``
     - 8
     - bank pair of base j, even and odd rows
     - one write every 8 cycles while loading; up to one read a cycle
       while parsing
   * - ``fakeram7_256x32``
     - 4
     - index of base j
     - reads and writes on alternate cycles while loading; up to one read a
       cycle while parsing
   * - ``fakeram7_256x32``
     - 2
     - trace, segment parity 0 and 1
     - up to one write or one read a cycle

Each macro's read data is valid in the cycle after the read and is
registered there; the emitter's walk-back step is the one path that uses it
combinationally. The models in ``rtl/sim/`` drive X on ``rd_out`` after a
clock edge with ``ce_in`` low, as the kit's do, and return the old word on
a write. The macros have a typical Liberty view only, so their timing
carries a 10% derate and the figures that depend on it are estimates.

Clocks and resets
-----------------

``clk`` runs at 1.25 ns and ``lite_clk`` at 2.5 ns from the same source (1.111
and 2.222 ns in the 900 MHz grade of release 2.0),
rising together on every other ``clk`` edge. The paths between them are
timed and have no synchronizers. A register-domain command reaches the core
as a level one ``lite_clk`` cycle long, from which the core makes a single
``clk`` pulse on its rising edge. Counters and sticky bits live in the
``clk`` domain and are read over the timed path.

Both resets are synchronous, because the kit's scan flops have no reset
pin. Each reset input is registered once in its domain and the registered
copy resets every unit and is ORed into every clock gate's enable, so that a
closed gate cannot hide it. A reset therefore acts at the second edge at
which it is low. Every unit's reset clears all of its control state in that
one edge; data registers that control never reads before writing have no
reset. The minimum length is 4 cycles of each reset's clock: two for the
register and the gated clocks, and two of margin for the source's own
register. The ready and valid outputs of a domain are gated by the
registered reset, so they are low from the cycle after the edge at which
the reset is first seen.

Clock gating
------------

Every unit clocks its registers through its own gate, which is open only in
the cycles in which the unit has work, and in every cycle of its domain's
registered reset. Lane and parse registers have no enable of their own, so
their gates also decide when they load. Release 2.1 changes no gate, and
the table below holds for it as it stands. Its own section gives the
reasons.

The loader's gate differs between the releases. In release 1.0 the loader
counts waiting for bases as work: while ``CTRL.enable`` is set it waits in
its load state, gate open, from the end of a reset, or from the end of the
previous job's lookup, until the next job's last index write. So between
jobs, and from the end of a reset to the first base beat, its clock is the
only gated clock that toggles. Release 1.1 closes the gate while the loader
only waits. A beat taken at edge A opens edges A to A + 6 (the edge that
takes it and the six of the insert pipeline), the first cycle of a load
opens one edge for the bucket flag clear, and the gate stays open from the
last beat to the last index write and in reset. A wait of any length with
``CTRL.enable`` set therefore costs one loader edge, and a gap in
``base_tvalid`` closes the gate seven edges after the last beat taken. When
the base source never stalls, the loader makes the same edges in both
releases. Nothing at the ports or in the registers differs: ``ready`` keeps
its phase on the free clock, and the row quarter, anchor bytes and first
weights that release 1.0 loaded on every ready edge are read only after an
edge that takes a beat. Release 1.0's layout is still delivered, so both
gates are described here.

.. list-table::
   :header-rows: 1

   * - gate
     - open while
   * - loader, release 1.0
     - the loader waits for a job's bases or takes them, from the cycle
       after it finds ``CTRL.enable`` set to the job's last index write
   * - loader, release 1.1
     - a base beat is taken, and the six cycles after it; the first cycle
       of a load; from the last beat taken to the job's last index write
   * - window, lookup
     - the target of a loaded job is being taken and admitted, and in the
       cycle in which a load ends
   * - lane 0 to 3
     - a position is admitted, and the two cycles after it
   * - parse
     - candidates or retired positions are in flight between admission and
       the trace
   * - trace
     - an entry arrives or waits in the write buffer, or a trace macro holds
       a segment that the emitter has not read
   * - emitter
     - a segment is handed over, walked back or sent, and in the cycle after
       an operation is sent
   * - counters and status (``clk``)
     - an event is counted, a status bit is set, or a clear or W1C command
       is pending
   * - register fields (``lite_clk``)
     - a register write takes effect, or a command is held

Modes and scan
--------------

In ``func`` both clocks run at speed with ``scan_en`` at 0. In ``shift``
both run at 10 ns with ``scan_en`` at 1. Every flip-flop is a muxed scan
flop. The chains are stitched by placement, one set for each clock domain,
16 in all with none over 600 flops, and never mix ``clk`` and ``lite_clk``.

Floorplan and clocking
----------------------

The die is a rectangle of 1.6:1, wider than tall, sized from the
synthesized cell area and the macro area for a starting utilization of 41%.
With ``MATCH_LEN`` at 32, synthesis gives 39,467 cells, 39,392 of them
logic cells, of 5,129 um2 by their layout sizes, and the 14 macros take
14,555 um2, so the core needs 19,684 / 0.41 = 48,010 um2: 277 x 173 um at
1.6:1. The floorplan rounds it to the row and track
grid, 278.64 x 172.53 um (40.9%), inside a die of 282.96 x 176.85 um. Scan,
the clock tree and repair bring the block to 51,845 placed cells (run a09),
close to the planned 50,000, so ``MATCH_LEN`` stays at 32. Release 1.1's
patched RTL synthesizes to 39,124 cells, but only its seven enable gates
enter the layout, which then has 51,849 placed cells (run a12). Data flows from west to
east. Each lane sits in a channel between its two
banks, the even bank mirrored (MY, pins east) and the odd one unmirrored
(R0, pins west), so that both pin edges face the lane. The four lane cells
form a 2 x 2 block in the west and middle, with the index macros in two
columns of two between the left and right pairs. The window and lookup sit
north of the index macros, near the target pins, and the parse, trace and
emitter lie east of the lanes, toward the operation pins.

The clock enters at the southwest corner. A trunk on the upper layers takes
it to the middle of the registers and macros, and the tree is built from
there. Insertion delay is at most 350 ps and skew at most 80 ps at SS over
every sink, macro clock pins included.

Revision B keeps the netlist and moves the east edge 10% of the die width
west. The west, north and south pins keep their coordinates, and in
revision A every north and south pin lies in the western 85% of its edge.

Revision B
----------

Revision B's die is 254.66 x 176.85 um (1.44:1), 28.30 um narrower than
revision A's, so its area is nine tenths of revision A's to the placement
site. Its netlist is revision A's final netlist without the taps, clock
buffers and hold buffers, scan flops included: 6,131 um2 of cells and the
same 14,555 um2 of macros in a core of 250.34 x 172.53 um, a starting
utilization of 47.9% against the requirements' "about 48%". Revision A's
synthesized netlist, before scan, would start at 45.6% in the same core;
the scan flops and the repair of revision A's layout make up the
difference. The layout keeps the logic: no stage rebuilds a cone or swaps
pins, and the chains stay as revision A stitched them. The lane
and index macros keep revision A's places. The trace macros no longer fit
between lane 3 and the operation pins, so they stand stacked in the
north-east corner with their pins west, toward the parse. The clock tree
and the grid are built again by the same scripts. The final netlist is
proved equal to revision A's register by register.

RTL freeze
----------

The RTL is frozen at commit 0ae901d, the last one that changed ``rtl/``.
From then on an RTL change needs a reason from a report, a review or a
failing test, stated in its commit. The freeze also fixes revision A's
pins: the floorplan stage writes every pin's edge, order and coordinates to
``build/denc/pins.tsv``, from which revision B takes the west, north and
south pins unchanged and the east pins' order.


The 900 MHz grade (release 2.0)
-------------------------------

Release 2.0 runs the function of release 1.1 at 900 MHz in both revisions,
as a drop-in for release 1.1: the same outlines (A 282.96 x 176.85 um, B
254.664 x 176.85 um), every pin on release 1.0's layer, shape, coordinates
and edge order, and the same supply straps, since the M9 straps are the
abstract's supply pins. The RTL is release 1.1's; this grade changes no RTL.
Every other target of this specification holds. This section is the plan
that the grade's layouts follow; figures from release 1.0 and 1.1 are from
their sign-off runs, and the layouts' own results are in the runs' records.

Budgets at 1.111 ns
~~~~~~~~~~~~~~~~~~~

``clk`` runs at 1.111 ns and ``lite_clk`` at 2.222 ns from the same source,
with 40 ps of setup and 10 ps of hold uncertainty and 5% on-chip variation
at SS (0.63 V, 100 C); the macros' typical-only views carry twice the
derate. The port budgets are times set by the neighbours and keep their
values, so the time left inside the block shrinks by the whole 139 ps of
the period:

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - inside at 1.25 ns
     - inside at 1.111 ns
   * - ``base_*`` in and out
     - 500 ps
     - 750 ps
     - 611 ps
   * - ``target_*``
     - 560 ps
     - 690 ps
     - 551 ps
   * - ``ops_*``
     - 625 ps
     - 625 ps
     - 486 ps
   * - ``lite_*`` (``lite_clk``)
     - 1,250 ps
     - 1,250 ps
     - 972 ps
   * - ``rst_n``, ``scan_en``, scan ports (func)
     - 500 ps
     - 750 ps
     - 611 ps

Every register-to-register path loses the same 139 ps. Release 1.0's and
1.1's sign-off then leaves these paths short or close at 1.111 ns:

.. list-table::
   :header-rows: 1

   * - path
     - slack at 1.25 ns (SS)
     - at 1.111 ns, same layout
     - cause read in the report
     - plan
   * - lane compare, bank macro ``rd_out`` to ``res_len``
     - +96.4 ps (A)
     - about -43 ps
     - the bank's clock pin is 52 ps later than the capturing register's;
       0.80 ns of AND4/OR4 compare logic in small cells
     - macro clock pins no later than their registers (clock tree, below);
       synthesis margin
   * - ``DROPPED`` counter increment
     - +81.4 ps (B)
     - about -58 ps
     - a 32-bit increment built for 1.25 ns, placed apart in revision B
     - synthesis margin
   * - emitter walk-back, trace macro ``rd_out`` to the other trace macro's
       address
     - +91.6 ps (B)
     - about -47 ps
     - macro to macro, so no skew helps; a six-stage ripple of full adders,
       and 164 ps of hold delay cells (HB1xp67, HB3xp67) from the 15 ps
       hold margin on the critical pin itself
     - synthesis margin; the hold margin taken from the reports (below)
   * - lookup hash
     - +105.5 ps (B, run b04)
     - about -34 ps
     - hash and bucket compare
     - synthesis margin
   * - parse recurrence
     - above +100 ps
     - close
     - cost compare of the optimal parse
     - synthesis margin
   * - ``ops_tready`` to the emitter's queue
     - +121.6 ps (A); +257.6 and +330.9 ps at TT and FF
     - about -10 ps by the TT-to-SS ratio
     - two HB1xp67 hold cells (65 ps) on the input ahead of a fan-out of
       37; the budget counts from the mean arrival
     - hold margin from the reports; synthesis margin on the fan-out
   * - ``base_tvalid`` to the loader gate's enable
     - +59.6 ps (A), +14.6 ps (B), release 1.1
     - about -79 and -124 ps
     - the enable of a clock gate is captured at the gate's clock pin, about
       90 ps ahead of the registers' mean arrival from which the budget
       counts; the enable cone was patched into a placed layout
     - the enable cone synthesized and placed with the rest, timing driven,
       at the synthesis margin
   * - target inputs
     - above +170 ps
     - above +30 ps
     - short paths from the north pins
     - none beyond the synthesis margin
   * - AXI4-Lite inputs to the read data register (``lite_clk``)
     - +589.5 ps (A)
     - about +311 ps, since the 2.222 ns period loses 278 ps
     - address decode
     - none
   * - ``clk`` to ``lite_clk``, counters and status to the read data
     - +387.4 ps (A)
     - about +248 ps
     - the read multiplexer
     - the ``lite_clk`` tree delayed to the mean arrival of ``clk``, as in
       release 1.0

Synthesis
~~~~~~~~~

The grade's functional constraints are release 1.0's with the two periods
changed, arranged by mode, clock and interface as before; scan shift keeps
its 10 ns constraints. Synthesis reads them with a margin file of its own
that raises the setup uncertainty of both clocks from 40 to 220 ps, a
``clk`` period of 891 ps. Revision B keeps revision A's netlist and cannot
restructure it, and in release 1.0 it trailed revision A by 15 to 24 ps of
setup after placement, so revision A's netlist carries that margin and the
wires that synthesis only estimates. Trial syntheses of the patched RTL at
0, 60, 120, 180 and 240 ps more uncertainty all met their estimate, with
39,469, 39,274, 39,194, 39,061 and 39,258 cells within 0.2% of one area and
an SLVT share of 1.4 to 3.8%; 180 ps gave 39,061 cells, 38,982 of them logic
cells and 8,340 flip-flops, so ``MATCH_LEN`` stays at 32.

Floorplan, placement and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script takes the die as given (``DIE_WIDTH``,
``DIE_HEIGHT``) and places every pin from release 1.0's pin file
(``PINS_FROM``), the floorplan stage's ``pins.tsv`` of release 1.0, so that
the pins stay where they are whatever else moves. The macros start at
release 1.0's places, which a trial moves only for a cause read in its
reports. The power grid is release 1.0's. At the scaled macro powers
(3.375 mW for each 64x256 macro and 1.125 mW for each 256x32 macro, 9/8 of
the 800 MHz figures) and a cell power that grows with the clock, release
1.0's drop of 1.17% (VDD) and 2.08% (VSS) scales to about 1.3% and 2.4%,
within the 3%, so the straps keep their places and the abstract its supply
pins. Placement is release 1.0's timing-driven placement at a density of
0.55; the first trial runs with scan flops, clock gates, OCV and
uncertainty in, and must reach placed timing at SS within 5% of the period
(56 ps) before the clock tree.

Clock tree
~~~~~~~~~~

The tree is release 1.0's (trunks, one tree under them with a skew bound of
50 ps, a buffer at each macro clock pin), with one change: after the
builder, each macro clock pin's buffer is hung again from an ungated tree
net of ``clk`` whose arrival, with the buffer's own delay, lands between the
earliest clock arrival among the registers that capture the macro's worst
read paths and 20 ps before it. The bank macros, whose read data feed the
lane compare, are then clocked no later than those registers, without
leaving the skew bound. The lead is also bounded by the setup slack of the
paths into the macro less 30 ps. A macro is left where it is if no net
within 60 um of its pin serves, or if its buffer hangs under a clock gate.
A first version without the 20 ps window moved one bank 110 ps ahead of the
latest register and broke the 80 ps skew bound. Insertion delay stays within 350 ps and skew
within 80 ps at SS, macro clock pins included, by the project's clock
check.

Hold margin
~~~~~~~~~~~

Release 1.0's layout stages repaired hold to 5 ps and its ECO stage to
15 ps; the 15 ps added about 2,200 delay cells to each revision and put
delay cells on critical setup paths. The grade's ECO margin is taken from
two offsets instead: the flow's own hold at FF against sign-off's on the
same layout (release 1.0: +18.0 against +16.4 ps on A, +17.9 against +17.9
ps on B, so at most 2 ps), and the few ps by which a top's flat timing reads
hold inside a block worse than the block alone (4 to 6 ps). The ECO stage
of the 900 MHz grade therefore repairs hold to 8 ps, and the earlier stages
keep 5 ps.

Revision B
~~~~~~~~~~

Revision B of the grade is revision A's final netlist of the grade in
revision B's outline, built by revision B's scripts as in release 1.0 and
proved equal to revision A's final netlist register by register; its west,
north and south pins equal revision A's and its east pins keep their order.
Its start utilization was 47.9% at 800 MHz. It is tried at placement before
revision A's netlist is taken as final.

Spare cells
~~~~~~~~~~~

The grade's layouts carry spare cells for metal-only changes, added by the
placement stage after scan stitching (``flow/spares.tcl``), kept through
repair, the tree, routing, fill and the ECO stage. Seventeen clusters stand
at the middle of each of the loader, window, lookup, the four lanes, parse,
trace, emitter and registers, and at the six points of a 3 x 2 grid over
the core. Each cluster holds four INVx2, three BUFx2, three NAND2x1, three
NOR2x1, two each of AOI21x1, OAI21x1, XOR2x1 and AO22x1, and two SDFHx1
scan flops: 23 cells, 391 in all (1.0% of the 38,982 logic cells), with
their inputs tied low by five TIELOx1 cells a cluster (85 in all) and their
outputs open. The flops' clock pins are tied low too, so they stand outside
both clock trees until a fix connects them. The kit has no two-input
multiplexer, so an AO22 with a spare inverter stands in for one. Every spare
and tie is named ``spare_*`` after its cluster, kind and index (such as
``spare_03_nand2x1_1``); the gates, the ties and the tie nets are
dont_touch, and the flops are left free because the tree builder stops on a
dont_touch flop. The floorplan check counts the 476 cells on each final
layout. The spare flops are in no chain,
and the floorplan check's scan rule leaves them out by that prefix.
Revision B's floorplan removes revision A's spares and its placement adds
its own by the same script and names.


Release 2.1: stop after a framing error and the revision field
--------------------------------------------------------------

Release 2.1 is release 2.0 with two changes of function, made in metal
alone on both revisions. First, a framing error stops the block after the
job that had it. A job's load starts only while ``CTRL.enable`` is set and
both framing bits of ``STATUS`` are clear, so the failing job completes as
before and the next one waits, with ``base_tready`` low, until software has
cleared both bits by W1C. Second, ``CONFIG`` bits 15 to 8 (``REVISION``)
read 0x21, where releases 1.0 to 2.0 read 0x00, so that software can tell
the releases apart. The behaviour at the ports and registers, with every
case where requests meet, is in the interface description under Stop after
a framing error.

RTL change
~~~~~~~~~~

The change is a second patch in ``eco/``, applied to the copy of the RTL
after release 1.1's patch. ``rtl/`` and release 1.1's patch keep their
content. The change adds no flop, and it touches two modules:

- ``denc_regs`` keeps ``enable`` as an internal register and drives a new
  output, ``start_enable = enable & ~base_framing & ~target_framing``. The
  ``CTRL`` read still returns the raw ``enable``, so software reads back
  what it wrote, stopped or not.
- In ``denc``, the enable input of ``u_loader`` takes ``start_enable`` in
  place of ``enable``. The loader keeps release 1.1's RTL. It samples that
  input only in its IDLE state, so the framing bits hold a job exactly where
  ``CTRL.enable`` did.
- ``CONFIG``'s read value becomes ``{16'd0, REVISION, 8'd0} | MATCH_LEN``,
  with ``REVISION`` a constant of 8'h21, which gives 0x00002120 with ML at
  32. ``r_data`` loads the read value only at an edge with ``ar_accept``,
  so the two new ones (bits 8 and 13) enter only with an accepted address
  0x24, and an address that waits while a response is pending never
  changes that response.

The start condition joins ``CTRL.enable`` from the ``lite_clk`` domain and
the two sticky bits from the ``clk`` domain in about three gates beside the
registers, on the branch of the ``enable`` net that already runs to the
loader. The clocks are synchronous and the path is timed with the rest of
the crossing. A framing bit is set at least 40 ``clk`` edges before the
loader's first start check for the next job, as the interface description
derives, so the stop needs no extra register.

Clock gating
~~~~~~~~~~~~

The change touches none of the gates, and each stays as the clock gating
table gives it:

- The framing bits are set and cleared on the register block's
  ``core_gated_clk``. Its gate enable already contains
  ``base_framing_error`` and ``target_framing_error``, which are high in the
  cycle before the edge that sets a bit, ``w1c_command`` and ``w1c_seen``,
  of which ``w1c_command`` is high in the cycle before the edge at which
  ``w1c_pulse`` clears a bit, and ``core_reset``, which clears both. The
  gate is therefore open on every edge that changes a bit, as in release
  2.0.
- ``start_enable`` is combinational. The loader samples it in its state
  register, which runs on the free ``clk`` together with ``ready`` and
  ``clear_flags``. The loader's gate enable is ``accept``, the insert
  pipeline's valid flags, ``clear_flags``, the FINISH state and ``reset``,
  and none of these uses the start condition. While the block is stopped,
  the loader waits in IDLE with its gate closed, as in any wait of release
  1.1, and the load's first gated edge, opened by ``clear_flags``, follows
  the start check that passes, as before.
- ``enable`` stays on ``lite_gated_clk``, whose enable is unchanged, and
  ``r_data``, into which the revision constant loads, runs on the free
  ``lite_clk``.

Metal-only change
~~~~~~~~~~~~~~~~~

Release 2.1 keeps every cell of release 2.0's delivered layouts where it
stands, fill included, and changes only wiring. The logic is counted on
release 2.0's netlist of each revision. The enable flop and the two framing
flops drive only QN, so their nets carry ``~enable``, ``~base_framing`` and
``~target_framing``, and the loader's start gate (an AND3 of two state bits
and ``enable``) takes ``enable`` from an inverter beside the registers. The
start condition then takes two gates::

    framing_any  = NAND2(~base_framing, ~target_framing)
    start_enable = NOR2(~enable, framing_any)

On revision A ``start_enable`` takes the AND3's ``enable`` pin, and the
inverter keeps its other load, the ``CTRL`` read. On revision B the enable
reaches the AND3 through two inverters that repair added (one beside the
registers, one half way to the loader), so ``start_enable`` takes the first
inverter's input instead and the long branch stays as it is. The revision bits take six. The netlist
already holds ``~(araddr[7] | araddr[6])`` (after a buffer on A, a hold
cell on B) and buffered copies of the other address bits and of
``ar_accept`` beside the read multiplexer, so the
decode of 0x24 is four gates, and each of ``r_data[8]`` and ``r_data[13]``
takes an AO22 between its multiplexer (an AO32 that holds the flop when no
address is accepted) and its hold cell::

    low_zero     = NOR2(araddr[4], araddr[3])
    zero_n       = NAND2(~(araddr[7] | araddr[6]), low_zero)
    ones_n       = NAND2(araddr[5], araddr[2])
    config_read  = NOR2(zero_n, ones_n)
    r_data_next  = AO22(mux, mux, config_read, ar_accept)

The AND with ``ar_accept`` keeps a pending response unchanged; the bare
decode would return 0x00002100 for a counter read followed by an address
0x24 held while ``arready`` is low. Eight gates in all, three NAND2, three
NOR2 and two AO22, are exactly the NAND2s, NOR2s and AO22s of one cluster.
Net names differ between the revisions, since revision B's repair made its
own buffers, so each revision has its own gate list (``eco/release21/``),
naming the nets that the gates join. The change's stage takes, for each
group of gates joined by new nets, the median place of the cells that the
group joins, and gives each gate the nearest free spare of its kind to that
place.

.. table:: Spares taken by the change

   ============  =====================  =====================  ==============  ==============
   Gate          Revision A spare       Revision B spare       A, um from      B, um from
                                                               group's place   group's place
   ============  =====================  =====================  ==============  ==============
   framing_any   spare_10_nand2x1_0     spare_15_nand2x1_0     13.5            6.5
   start         spare_10_nor2x1_0      spare_15_nor2x1_2      10.9            6.5
   low_zero      spare_10_nor2x1_2      spare_10_nor2x1_1      1.7             1.3
   high_zero_n   spare_10_nand2x1_1     spare_15_nand2x1_2     3.3             1.5
   ones_n        spare_10_nand2x1_2     spare_10_nand2x1_0     4.9             2.3
   config_read   spare_10_nor2x1_1      spare_10_nor2x1_0      3.2             2.3
   revision_8    spare_10_ao22x1_1      spare_15_ao22x1_0      4.1             0.7
   revision_13   spare_10_ao22x1_0      spare_10_ao22x1_1      4.7             2.7
   ============  =====================  =====================  ==============  ==============

Cluster 10 is the register block's. On revision B the grid cluster 15 stands
a few microns from cluster 10 beside the narrower die's register block, so
its spares are as near. Each used spare's inputs leave their tie nets, and
its output, open until now, drives a new net. Unused pins stay tied, and the
spare flops stay unused. The floorplan check lists the used and the free
spares of each revision.

Revision A reroutes 24 nets and revision B 27: the eight new ones, the tie
nets whose loads are cut (four on A, seven on B, whose spares come from two
clusters), the two multiplexer outputs that now feed an AO22 in place of
their hold cells, the ``enable`` net that lost a pin, and the nine register
and address nets that gained a load. Every other net keeps its wires as
delivered: the change's route runs in a scratch copy of the layout in which
each of those nets stands as a special net, and only the touched nets'
entries are spliced back into the delivered DEF. The touched nets keep
their own wires too. Each is cut back from a pin that left it to the first
joint with the rest of the net; a moved pin takes the cut wire with it onto
its new net (on A the whole branch of ``enable`` to the loader, up to M7,
becomes ``start_enable``), and a spare's input keeps the tie's via on its
pin. The router then adds only the branches that join the new pins. Around
the spares, blockages in the scratch copy keep new wire on M2 to M4.

M5 to M9 keep release 2.0's masks, and sign-off's frozen check holds them,
with the base layers, the ports, pins, pin order, outline and clock tree.
M1 cannot be kept. Every pin of an ASAP7 cell is on M1 and is reached by a
via from M2, and release 2.0 left the spares' outputs without one, so each
of the eight outputs needs a new via on M1, and the router also moved or
added vias on other pins of the touched nets: sign-off's frozen check counts
13 changes on M1 on revision A and 22 on revision B. M2 to M4 carry the new
branches and the cut wires (23 to 27 changes a layer).

The new paths, from the change's own timing of the routed layout at 1.111 ns
(flow timing, setup at the slow corner, hold at the fast corner, the worst
path through each gate's output):

.. table:: Slack of the new paths

   ===================================================  ===========  ==========  ===========  ==========
   Path                                                 A setup, ps  A hold, ps  B setup, ps  B hold, ps
   ===================================================  ===========  ==========  ===========  ==========
   Framing bits to the loader's start (through NAND2)   +473.2       +134.2      +474.1       +138.6
   ``enable`` to the loader's start (through NOR2)      +385.4       +134.2      +474.1       +112.3
   ``lite_araddr`` to ``r_data[8]`` (through AO22)      +268.7       +53.0       +325.0       +57.4
   ``lite_araddr`` to ``r_data[13]`` (through AO22)     +286.6       +43.8       +302.8       +62.4
   ===================================================  ===========  ==========  ===========  ==========

The address paths keep their hold cells, which follow the AO22. The whole
layouts' worst slack stays where release 2.0 left it (setup +118.8 and
+80.1 ps, hold at the fast corner +11.6 and +12.1 ps in the flow), because
no new path is near the limit. Where a change broke timing, other spares
(buffers as delay) or the route would mend it; no new cell is allowed.
