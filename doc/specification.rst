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
while the lookup admits a position in that same cycle, and in either case
only while the prefetch has the lead that the latency bound needs (the lead
rule, see Latency). These conditions come from registers, so
``target_tready`` is a short path. After the 512th beat it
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

A beat taken while the window holds c bytes completes the positions up to
A + c + 8 - ML. The prefetch presents a position for admission seven edges
after it issues it, and the lookup admits one position an edge, so the last
of these positions is admitted within eight edges of the beat only if every
position before it has been issued by the edge that takes the beat. This is
the lead rule, and the window takes no beat that breaks it.

In a running job the window takes each beat at exactly ML bytes, at the
edge that admits A. The prefetch then holds A to A + 6 and issues A + 7 at
that edge, so the beat's eight positions follow it at edges 1 to 8 and the
last is folded at edge 11, a cycle inside the bound. Taking a beat at ML
bytes only with an admission also keeps the window from filling ahead of the
prefetch; without it, the last position of a job's fifth beat would be
folded 13 cycles after the beat.

The lead rule binds only at the start of a job, while the prefetch waits for
the bytes that it hashes. At ML = 16, if the source pauses for seven cycles
or more after the first beat, the prefetch has issued only positions 0 to 4
when the second beat brings the window to 16 bytes. Position 0 is admitted
at once, but the third beat, which completes positions 1 to 8, waits two
edges more, until position 7 is issued. At ML = 20 the third beat completes
positions 0 to 4, and at a back-to-back start it waits until position 3 is
issued. Such a wait comes before the beat is accepted, and only while a job
starts. From ML = 29 up, the window needs four beats before its first
admission, by which time the prefetch has issued the positions that they
complete, and the rule holds by itself. Those builds, ML = 32 among them,
take beats by the first rule alone, and the hold is built only below 29.

Only a second candidate or a trace hold after the beat is taken can push a
position later; both are excused. For the tail, virtual beats are taken at
the same pace and under the same rule, and each tail position is timed from
the virtual beat holding its byte i + ML - 1. Assertions in the RTL check the
bound for every position and the lead rule for every beat, in every run.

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
Release 3.1 gates each macro's clock by the macro's own chip enable, as
described under Power recovery (release 3.1).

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
reasons. Release 3.1 keeps these gates and adds one at each macro's clock,
opened by the macro's chip enable, as described under Power recovery
(release 3.1).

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


Revision C (release 3.0)
------------------------

Revision C puts release 2.1's function, at 900 MHz, into a new outline for
the next die, about a quarter smaller than revision A's. It is a new layout,
not an ECO. The RTL is release 2.1's patched copy (``CONFIG.REVISION`` still
reads 0x21), synthesized with the 900 MHz grade's constraints and margin, and
laid out by revision A's stage scripts with revision C's settings (the table
at the end of this section). Every target of the 900 MHz grade holds, and the
die is at most the specification's 36,500 um2. Its final netlist is proved
equal to revision A's release 2.1 netlist register by register in functional
mode.

The lane block and the index columns stand exactly where revision A has them.
The trace macros move into a stack in the north-east corner, the emitter's
operation pins go south of that stack, and the M5 straps are shifted so that
every narrow macro gets two straps of each net. The figures below come from
the outline's global route and from the first trial from placement to the
final layout (``make final-revc``), in the flow's own timing at SS. Figures
called sign-off's come from the first sign-off run of revision C on that
final layout, which passed every check but the run record. The figures of
paths that start or end at a macro, and the IR figures, rest on the macros'
typical-only views and are estimates.

Die and core
~~~~~~~~~~~~

Release 2.1's synthesis gives 39,075 cells, 38,981 of them logic cells and
8,340 flip-flops, of 5,102.8 um2 by their layout sizes. The 14 macros take
14,555.5 um2: eight banks of 33.25 x 46.8 um and six index and trace macros
of 8.36 x 42.0 um. The die is the largest 1.6:1 rectangle inside the
specification's 36,500 um2 limit, 241.65 x 151.02 um (4,475 sites across),
which is 36,494.0 um2 at an aspect of 1.600. The sign-off configuration holds
that area as an exact goal. With the usual 2.16 um margin the core is
237.33 x 146.70 um. It holds 543 rows of 0.27 um, so the top row ends at
y = 148.77 um. The starting utilization is 56.5%, where revision A started at
40.9%, and after placement the cells and taps fill 39.6% of the rows that
remain between the macros and their halos.

The die is sized from the area limit rather than from a utilization because
the width is what binds. The macro columns fix about 230.4 um of the core's
width whatever the area, so the die takes the whole allowance, and at 1.6:1
this leaves 6.9 um beside the trace column. An aspect of up to 1.7:1 is
allowed, which gives a die of about 249.1 x 146.5 um and about 14 um beside
the trace column, enough for rows there. It would also take
4.5 um from the north strip, where the window, the lookup, the parse, the
trace write buffer and most of the emitter are placed. A trace stack in the
corner needs no rows beside it, so we keep 1.6:1.

Width budget
~~~~~~~~~~~~

The floorplan script's settings are revision A's: a west gap of 5.4 um, lane
channels of 24.0 um, an index channel of 6.0 um, and a halo of 2.16 um around
every macro. Every macro's y lies on a 2.16 um grid from the die's corner.
The x coordinates lie on the 0.054 um site only. The lane and index columns
take theirs from the margin, the west gap, the bank and index widths and the
channel settings, each rounded to the site, and the trace column takes the
core's east edge less its width. Of the x coordinates in the macro table
below, only 64.800 and 231.120 um fall on the 2.16 um grid, and that by
chance. Going east from the die's west edge:

.. list-table::
   :header-rows: 1

   * - column
     - width, um
     - east end, x in um
   * - margin
     - 2.16
     - 2.16
   * - west gap
     - 5.40
     - 7.56
   * - lanes 0 and 2 (even bank, channel, odd bank)
     - 90.49
     - 98.05
   * - index zone (halos, index macro, channel, index macro, halos)
     - 31.39
     - 129.44
   * - lanes 1 and 3
     - 90.49
     - 219.93
   * - lane 3's halo
     - 2.16
     - 222.09
   * - strip without rows
     - 6.87
     - 228.96
   * - trace column's halo
     - 2.16
     - 231.12
   * - trace column
     - 8.36
     - 239.48
   * - margin
     - 2.17
     - 241.65

A lane cell is 33.25 + 24.0 + 33.25 = 90.5 um. The index zone is
4.32 + 8.36 + 6.0 + 8.36 + 4.32 = 31.36 um, plus 0.03 um where lane 1's x is
rounded to the site. The strip between lane 3's halo and the trace column's
halo is 6.87 um wide, under the floorplan's 10 um minimum row piece (shorter
pieces would get no tap and are dropped), so it holds no rows over the height
of lane 3, from y = 62.64 to 113.94 um. Rows do reach the trace column's halo
in the row gap (y = 51.30 to 62.64 um) and in the north strip (from
y = 113.94 um), and four rows lie in the gap between the two trace macros.
South of the stack, the east strip from x = 222.10 um to the core edge
(17.4 um) has full rows from y = 2.16 to 56.16 um. This is the emitter's
strip, and the operation pins stand beside it.

The outline route found the west gap nearly empty (2% of its M2 tracks and
12% of its M3 tracks used), and it may shrink to the halo. We keep it at
5.4 um. Trimming 3.24 um would widen the strip beside lane 3
to 10.11 um, just over the minimum row piece, and give a sliver of rows
there. It would also move the lane block and the index columns off revision
A's x. At revision A's x the 67 target pins
(x = 97.88 to 129.56 um) stand exactly over the index zone, whose channel
opens north to the window and the lookup, and the M5 offset below puts two
straps of each net on both index columns and on the trace column at once.
Moved 3.24 um west, index 0 and 2 would be left with one strap of each net,
and a new offset would have to suit both columns and the trace column again.

Height budget
~~~~~~~~~~~~~

Going north from the die's south edge, the rows of macros are:

.. list-table::
   :header-rows: 1

   * - row
     - height, um
     - north end, y in um
   * - margin
     - 2.16
     - 2.16
   * - south lane row (lanes 0 and 1, index 0 and 1 at y = 4.32 to 46.32)
     - 46.80
     - 48.96
   * - row gap (cell rows from y = 51.30 to 62.64)
     - 15.84
     - 64.80
   * - north lane row (lanes 2 and 3, index 2 and 3 at y = 66.96 to 108.96)
     - 46.80
     - 111.60
   * - north strip (cell rows from y = 113.94 to 148.77)
     - 37.26
     - 148.86
   * - margin
     - 2.16
     - 151.02

The row gap is set to 15.12 um and comes out at 15.84 um, because the north
row is rounded up to the 2.16 um grid. The trace stack stands east of all
this, from y = 58.32 to 147.84 um. The upper macro is flush with the core's
north edge on the 2.16 um grid, and the lower one stands at least two halos
(4.32 um) below it on the same grid, which makes the gap between them
5.52 um. The lower macro's halo ends at y = 56.16 um, and the emitter's strip
runs from y = 2.16 um up to it.

Macros
~~~~~~

Each lane sits in its channel between its even bank (MY, pins east) and its
odd bank (R0, pins west), so both pin edges face the lane. The index macros
stand back to back with the lane cells, index 0 and 2 mirrored and index 1
and 3 not, so their pins face each other across the index channel. The trace
macros are R0, with their pins west toward the parse. No macro is rotated by
90 degrees. Places are the lower left corners, from the floorplan log:

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x, um
     - y, um
   * - ``u_lane0/u_bank_even/u_ram``
     - MY
     - 7.560
     - 2.160
   * - ``u_lane0/u_bank_odd/u_ram``
     - R0
     - 64.800
     - 2.160
   * - ``u_lane1/u_bank_even/u_ram``
     - MY
     - 129.438
     - 2.160
   * - ``u_lane1/u_bank_odd/u_ram``
     - R0
     - 186.678
     - 2.160
   * - ``u_lane2/u_bank_even/u_ram``
     - MY
     - 7.560
     - 64.800
   * - ``u_lane2/u_bank_odd/u_ram``
     - R0
     - 64.800
     - 64.800
   * - ``u_lane3/u_bank_even/u_ram``
     - MY
     - 129.438
     - 64.800
   * - ``u_lane3/u_bank_odd/u_ram``
     - R0
     - 186.678
     - 64.800
   * - ``u_lookup/u_index0/u_ram``
     - MY
     - 102.384
     - 4.320
   * - ``u_lookup/u_index1/u_ram``
     - R0
     - 116.748
     - 4.320
   * - ``u_lookup/u_index2/u_ram``
     - MY
     - 102.384
     - 66.960
   * - ``u_lookup/u_index3/u_ram``
     - R0
     - 116.748
     - 66.960
   * - ``u_trace/u_trace0/u_ram``
     - R0
     - 231.120
     - 58.320
   * - ``u_trace/u_trace1/u_ram``
     - R0
     - 231.120
     - 105.840

The twelve lane and index macros have revision A's places to the nanometre.

Pins
~~~~

The west, north and south pins are placed from revision A's pin file
(``build/denc/pins.tsv``, which releases 2.0 and 2.1 also keep), on those
three edges only. All 461 of them fit revision C's die at their places, so
the top keeps its bus positions on those edges. Each pin keeps its layer and
its coordinate along its edge, and the north pins stand on the new north
edge. The 67 operation pins keep revision A's order and 0.48 um pitch on the
east edge, centred on the emitter's strip south of the trace stack.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - revision A
     - revision C
   * - west
     - ``base_*``
     - 259
     - M4
     - y = 2.36 to 111.42 um
     - the same
   * - north
     - ``target_*``
     - 67
     - M5
     - x = 97.88 to 129.56 um at y = 176.808 um
     - the same x at y = 150.978 um
   * - south
     - ``lite_*``, ``scan_*``, ``clk``, ``lite_clk``, ``rst_n``
     - 135
     - M5
     - x = 2.65 to 239.00 um
     - the same
   * - east
     - ``ops_*``
     - 67
     - M4
     - y = 40.81 to 72.49 um
     - y = 13.31 to 44.99 um, same order

``clk``, ``lite_clk`` and ``rst_n`` are the first three south pins, at
x = 2.65, 3.66 and 4.67 um, in the south-west corner. The new east
coordinates go to the top level with revision C's abstract.

Outline route
~~~~~~~~~~~~~

Before the first placement trial the outline was routed globally once, with
revision A's channel settings (``make outline-route-revc``). The scan
netlist is placed without timing at the placement stage's density of 0.55
and routed with the routing stage's reserve, a quarter of the tracks on M2 to
M7 held back for the detailed router. For each zone of the floorplan and each
layer, the report gives the length of the route guides as a share of the
zone's tracks less the reserve. It also counts the gcells whose use goes into
the reserve and gives the worst of them as a share of the capacity less the
reserve. A guide covers a whole gcell wherever a net enters one on that
layer, so the guide share runs well above the share that the wires take, and
it serves only to compare floorplans routed the same way. For comparison,
release 2.0's netlist, 14 cells smaller than release 2.1's, is placed and
routed the same way in revision A's floorplan of release 2.0 (``make
outline-route-a``).

.. list-table::
   :header-rows: 1

   * - figure
     - revision C
     - revision A, same route
   * - tracks over the capacity less the reserve (gcell edges)
     - 80 (75)
     - 246 (229)
   * - lane channels, M3 guides over the tracks less the reserve
     - 79 to 96%
     - 82 to 96%
   * - row gap, gcells into the reserve (worst use)
     - 65 (114%)
     - 196 (117%)
   * - index channel, gcells into the reserve (worst use)
     - 2 (100%)
     - 22 (112%)
   * - north strip, gcells into the reserve
     - 0
     - 0
   * - east column, with the passage beside lane 3, gcells into the reserve
     - 0
     - 0
   * - north strip, M3 guides over the tracks less the reserve
     - 48%
     - 21%
   * - west gap, M3 guides over the tracks less the reserve
     - 12%
     - 11%
   * - wire length
     - 466,299 um
     - 469,376 um

The first trial's own route is timed and comes after the clock tree and its
repair. Its global route put four gcell edges into the reserve, all in the
row gap between x = 65 and 98 um and each one track over (the worst 8
tracks on 7), and none in any other zone. The detailed route ended with no
violation, and sign-off's routing check passed. The routed wires of the
first trial's final layout, counted by zone in its DEF as a share of all the
zone's tracks (``make route-zones-revc``), are given below beside revision
A's final layout of release 2.1 in its own zones (``make outline-route-a``).
The passage beside lane 3 runs from lane 3's odd bank
to the trace column (x = 219.93 to 231.12 um, y = 64.80 to 111.60 um) and
carries the lower trace macro's pin wiring and the walk-back's two long nets.

.. list-table::
   :header-rows: 1

   * - zone, layer
     - revision C, first trial
     - revision A, release 2.1
   * - lane channels, M3
     - 21 to 30%
     - 25 to 36%
   * - lane channels, M4
     - 34 to 40%
     - 38 to 42%
   * - index channel, M3
     - 15%
     - 13%
   * - row gap, M2 / M3 / M4
     - 21% / 20% / 42%
     - 13% / 14% / 35%
   * - north strip, M3
     - 16%
     - 7%, in a strip 63.1 um high against 37.2 um
   * - passage beside lane 3, M3 / M5
     - 8% / 13%
     - no such zone
   * - emitter's strip south of the trace stack, M3
     - 4%
     - no such zone
   * - west gap, M3
     - 11%
     - 12%

The row gap goes into the reserve in both routes of revision C, so it is not
narrowed. The height that a narrower row gap would
free would go to the north strip, which has no gcell in the reserve in
either route and whose wires take 16% of its M3 tracks, so the strip does
not need it. The lane channels and the index channel keep revision A's
widths too, because the first trial routed them without a gcell in the
reserve at the area limit.

Clock tree
~~~~~~~~~~

The clock enters at the south-west corner. The tree is revision A's of
release 2.0, built by the same script with the same settings: trunks, one
tree under them with a 50 ps skew bound, a buffer at each macro clock pin,
and each macro clock pin hung again early from the ungated tree. The farthest
sink is the upper trace macro's clock pin at (231.1, 147.3) um, 375.7 um from
the ``clk`` pin along x and y, where revision A's farthest sink of release
2.0 is 362.7 um away. The farthest registers are the emitter's mark vector
in the north-east corner, 366.5 um away.

Insertion delay must be at most 350 ps and skew at most 80 ps at SS, over
every sink, macro clock pins included, as the project's clock check measures
them (``make clock-check-revc``). The check times the rising edge from the
clock port to every register and macro clock pin of the first trial's final
layout, with extracted parasitics and without OCV derates, and skew is taken
over both clocks together. Revision C is well inside both limits:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` (8,278 sinks, 14 of them macros)
     - ``lite_clk`` (76 sinks)
     - skew, both clocks
   * - SS
     - 257.2 to 295.5 ps
     - 259.9 to 271.8 ps
     - 38.3 ps
   * - TT
     - 194.2 to 231.2 ps
     - 199.0 to 209.7 ps
     - 36.9 ps
   * - FF
     - 161.7 to 198.1 ps
     - 166.1 to 178.1 ps
     - 36.4 ps
   * - SS, revision A of release 2.1
     - 262.8 to 304.1 ps
     - 290.5 to 302.6 ps
     - 41.3 ps

At every corner the earliest sink is ``u_lane1/target_q[111]`` and the latest
is the clock pin of lane 2's even bank (``u_lane2/u_bank_even/u_ram``), not
the farthest sink, since insertion follows the tree's depth more than its
length. The clock tree stage's own report at SS, with the OCV derates on
both ends, reads higher than the check does. On revision A of release 2.0 it
read 336.3 ps and 73.4 ps where the check on the final layout gave 304.1 ps
and 41.3 ps. The stage's report of the first trial, next to revision A's:

.. list-table::
   :header-rows: 1

   * - clock, edge
     - revision C, latency and skew
     - revision A of release 2.0, same report
   * - ``clk``, rising
     - 256.7 to 326.5 ps, 69.8 ps
     - 262.9 to 336.3 ps, 73.4 ps
   * - ``clk``, falling
     - 263.2 to 337.1 ps, 74.0 ps
     - 274.9 to 351.8 ps, 76.9 ps
   * - ``lite_clk``, rising
     - 266.5 to 307.7 ps, 41.2 ps
     - 292.0 to 336.3 ps, 44.3 ps
   * - ``lite_clk``, falling
     - 284.1 to 331.7 ps, 47.6 ps
     - 314.6 to 367.1 ps, 52.6 ps

These are the flow's own figures, not the check's.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is revision A's: M1 and M2 rails, M5 and M6 straps, and the M8 and
M9 mesh whose M9 straps are the block's supply pins. The macro powers are the
900 MHz grade's, 3.375 mW for each 64x256 macro and 1.125 mW for each 256x32
macro. Revision A's worst drop (VSS, 2.32%) sits on an index macro that one
VSS strap of M5 crosses, against two VDD straps. The M5 pairs (0.12 um
straps, 0.072 um apart, on a 5.4 um pitch) can put one or two straps of a net
on an 8.36 um macro, depending on where the pairs fall. In revision C they
are moved from an offset of 0.3 um to 3.74 um, so that two straps of each net
cross every narrow macro. The first VDD strap is then at x = 5.90 um, and the
pairs cross index 0 and 2 at x = 103.1 and 108.5 um, index 1 and 3 at 119.3
and 124.7 um, and the trace column at 232.7 and 238.1 um.

The straps connect to a macro through M4-to-M5 vias on its M4 supply pins,
so the table below counts both, read from the final DEFs. Each strap that
crosses a 256x32 macro lands 55 vias on the pins of its net. The second VSS
strap of index 1 and 3 (centre x = 124.89 um) ends 0.16 um inside their
east edge and still lands all 55.

.. list-table:: M5 straps and M4-to-M5 vias on each narrow macro (VDD / VSS)
   :header-rows: 1

   * - macro
     - revision A of release 2.1, straps
     - vias
     - revision C, straps
     - vias
   * - ``u_lookup/u_index0/u_ram``
     - 2 / 1
     - 110 / 55
     - 2 / 2
     - 110 / 110
   * - ``u_lookup/u_index1/u_ram``
     - 1 / 1
     - 55 / 55
     - 2 / 2
     - 110 / 110
   * - ``u_lookup/u_index2/u_ram``
     - 2 / 1
     - 110 / 55
     - 2 / 2
     - 110 / 110
   * - ``u_lookup/u_index3/u_ram``
     - 1 / 1
     - 55 / 55
     - 2 / 2
     - 110 / 110
   * - ``u_trace/u_trace0/u_ram``
     - 1 / 2
     - 55 / 110
     - 2 / 2
     - 110 / 110
   * - ``u_trace/u_trace1/u_ram``
     - 1 / 2
     - 55 / 110
     - 2 / 2
     - 110 / 110

No strap is made wider. The feed points follow revision A's rule. The top
level feeds the block from above at every M9 strap, every 43.2 um along it,
so each strap is cut into 43.2 um pieces from its south end and gets a point
at the centre of every piece that lies on it. On revision C's 22 M9 straps
(11 of each net, VDD from x = 6.16 um and VSS from x = 16.96 um on a 21.6 um
pitch) that gives three points a strap, at y = 23.76, 66.96 and 110.16 um,
66 in all and 33 a rail. ``scripts/power_sources.py`` writes them from
revision C's final DEF into the sign-off configuration. Revision A's list is
not reused, because its fourth row, at y = 153.36 um, lies off revision C's
die.

The drop is judged by sign-off's IR check, static, with those points as
ideal supplies, the cells' power from the workload run and the macros at the
powers above, 81.8 mW in all. In the first sign-off run of revision C:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - worst point
     - revision A of release 2.1
   * - VDD
     - 1.57% (11.0 mV)
     - upper trace macro, ``u_trace/u_trace1/u_ram``, at x = 235.30,
       y = 127.01 um
     - 1.29%, on ``u_lookup/u_index1/u_ram`` at x = 120.93, y = 25.49 um
   * - VSS
     - 2.12% (14.8 mV)
     - ``u_lookup/u_index1/u_ram`` at x = 120.93, y = 25.10 um
     - 2.32%, on ``u_lookup/u_index0/u_ram`` at x = 106.56, y = 25.10 um

The VSS drop falls by 0.2 points now that every index macro has two VSS
straps, and it stays on the index column. The VDD drop moves to the
north-east corner. No VDD M9 strap lies east of x = 222.16 um, so the upper
trace macro, whose top edge is 37.7 um above the last feed row, draws VDD
sideways through M8 from that strap, while a VSS strap (x = 232.96 um) runs
over the trace column. Both rails stay within the specification's 3%, with
0.88 points left on VSS, so the grid keeps its straps and no feed row is
added. The macros' power views are typical only, so both figures are
estimates. They hold for feed rows at y = 23.76, 66.96 and 110.16 um. The
check with the rows at another phase of the 43.2 um pitch has not been run,
and a top that feeds the block at another phase must check the drop with
its own points.

Spare cells
~~~~~~~~~~~

The layout carries the spare cells of release 2.0, added by the same
placement step, so that revision C can take a metal-only change as release
2.1 did. The 17 clusters stand at the middle of each unit and on the 3 x 2
grid over revision C's own core, each with release 2.0's 23 cells and five
ties. The final layout of the first trial has 476 instances named
``spare_*``, 391 spare cells (1.0% of the 38,981 logic cells) and 85 ties,
as in release 2.0.

Emitter walk-back
~~~~~~~~~~~~~~~~~

The walk-back step runs from a trace macro's read data through the emitter's
step logic (the entry decode and a six-stage ripple of full adders) and the
trace unit's address multiplexer to the address pins. The multiplexer gives
the emitter's address to whichever macro is full, so the path exists from
each macro's read data to both macros' addresses. In revisions A and B the
trace macros had at least 19 um of rows beside them. In revision C the
macros stand stacked at the east edge with their pins west, and the only
rows beside them are in the row gap, the north strip, the sliver between the
two macros and the emitter's strip south of the stack. In the first trial
the placer put the walk-back's registers and step logic in the north strip
at x = 220 to 229 um and y = 114 to 134 um, beside the upper macro's read
pins (y = 105.9 to 122.3 um), and one gate of the path in the row gap beside
the lower macro's read pins. The emitter's
mark vector also lies in the north-east corner (326 of its 440 flip-flops
are north of y = 113 um), and its operation queue lies south of the stack
by the operation pins.

The wire is the new part of the budget. The worst path, from the upper
macro's ``rd_out[31]`` to its own ``addr_in[7]``, runs through 182 um of
routed nets. Most of it is in two nets of 52.5 and 51.0 um, from the NAND2
beside the upper macro's read pins down to an AND2 in the row gap beside the
lower macro (x = 227.7, y = 62.4 um) and back up. The wires' own delay is
17.1 ps, but their load also slows the gates that drive them. Timed with pin
loads alone, the same path is 122.2 ps faster, and the two long nets account
for 28.4 ps of that, in their own delay and at their two drivers. The budget of that path at
1.111 ns, from the final layout of the first trial with its extracted
parasitics, in the final stage's timing setup at SS:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,111.0
   * - setup uncertainty
     - -40.0
   * - macro setup time
     - -50.0
   * - clock, one macro launching and capturing (reconvergence removes the
       derate)
     - -0.2
   * - macro clock to ``rd_out``
     - -239.8
   * - step logic, 16 gates at their pin loads
     - -455.8
   * - two HB1xp67 on the address pin, at their pin loads
     - -101.1
   * - wire, 182 um: its own delay (17.1 ps) and the load it adds to the
       gates
     - -122.2
   * - slack
     - +101.9

The first HB1xp67 (``rebuffer3314``) is a buffer that placement put on the
address. The second (``hold13015``) is a delay cell that the ECO stage added
for the short path from the write position into the macro's hold time (see
Hold margin below), and the walk-back passes through it. The walk-back's own
hold at FF is +258.6 ps.

Each stage times the four directions with its own setup. Setup uncertainty
is 40 ps at every stage and in sign-off. Placement uses ideal clocks and
wires estimated from the placement, and it has made no setup repair yet. The
clock tree stage uses propagated clocks and estimated wires, and the stages
from routing on use extracted parasitics. The stages' reports list only the
ten worst paths, so the figures below were read from each stage's database
with that stage's setup. Sign-off lists the worst path into each pin, and 14
of the 16 address pins take theirs from the upper macro, so it gives the
upper macro's two directions only.

.. list-table:: Walk-back slack at SS, from one trace macro's read data to
   an address (first trial)
   :header-rows: 1

   * - stage
     - upper to upper
     - upper to lower
     - lower to upper
     - lower to lower
   * - place
     - +22.6 ps
     - +71.7 ps
     - +98.6 ps
     - +147.7 ps
   * - clock tree
     - +85.2 ps
     - +77.8 ps
     - +101.4 ps
     - +108.2 ps
   * - route
     - +123.3 ps
     - +105.8 ps
     - +127.3 ps
     - +123.2 ps
   * - ECO and final
     - +101.9 ps
     - +105.9 ps
     - +122.2 ps
     - +123.1 ps
   * - sign-off, first run
     - +109.5 ps
     - +114.3 ps
     - not listed
     - not listed

The final figures compare with +101.8 and +110.2 ps in revision A's first
trial of release 2.0 and +85.9 ps for revision B in sign-off. The order of
the four directions changes from stage to stage with the gates that repair
moves, but from routing on every direction has 100 ps or more. The upper
macro's own direction gains 79.3 ps between placement and the final layout.
At placement the NAND2 that drives the 52.5 um net was an xp5 and one
inverter drove 25 loads, so the step logic took 689.7 ps. The clock tree
stage's setup repair upsized the NAND2, split the inverter's loads and
remapped two gates, and on the final layout the step logic takes 545.2 ps,
144.5 ps less. ``rebuffer3314`` was already on the address at placement
and took 68.9 ps with its wire there, against 133.9 ps for both cells on the
final layout. The ECO stage's delay cell took the direction from +123.3 ps
after routing to +101.9 ps. With the 0.2 ps of clock, the sum
+22.6 + 144.5 - 65.0 - 0.2 gives the final +101.9 ps.

At placement the paths from the upper macro's read data into the emitter's
registers followed the walk-back at +48.5 to +52.4 ps. The block's worst path
was in the loader at -17.9 ps, from ``u_loader/s2_sum[33]`` through the
anchor hash's adder to the index address register ``u_loader/idx_addr[15]``,
within the 56 ps that placement may leave before the clock tree. The first
trial's stages:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells
     - SLVT
   * - place (ideal clocks)
     - -17.9 ps
     - not timed
     - 46,704
     - not counted
   * - clock tree
     - +54.0 ps
     - +8.8 ps
     - 47,563
     - 2.9%
   * - route
     - +64.2 ps
     - -2.9 ps
     - 49,394
     - 2.8%
   * - ECO and final
     - +64.2 ps
     - +11.5 ps
     - 50,146
     - 2.8%
   * - sign-off, first run
     - +71.4 ps
     - +10.8 ps
     - 50,146
     - 2.8%

Port timing
~~~~~~~~~~~

Sign-off times each port against its budget from the mean clock arrival at
the registers (at SS the clock pin of ``u_lane3/target_q[194]``).
The worst path of each port group in the first sign-off run at SS, with the
distance from the pin to the register along x and y:

.. list-table::
   :header-rows: 1

   * - port group
     - worst path
     - slack
     - distance
   * - ``ops_tready``
     - to ``u_emitter/queue_count[0]``
     - +71.4 ps
     - 24 um
   * - ``ops_tdata``
     - from ``u_emitter/out_op[15]``
     - +214.1 ps
     - 29 um
   * - ``ops_tvalid``, ``ops_tlast``
     - from ``core_reset``
     - +195.5, +173.4 ps
     - 128, 127 um
   * - ``target_tdata``
     - to ``u_window/beat_q[50]``
     - +233.5 ps
     - 54 um
   * - ``target_tvalid``
     - to ``u_window/win_count[5]``
     - +135.9 ps
     - 110 um
   * - ``target_tlast``
     - to ``u_window/target_framing_error``
     - +180.5 ps
     - 40 um
   * - ``target_tready``
     - from ``core_reset``
     - +156.5 ps
     - 91 um
   * - ``base_tdata``
     - to ``u_loader/row_buffer[407]``
     - +153.2 ps
     - 183 um
   * - ``base_tvalid``
     - to the enable of the loader's clock gate
     - +123.9 ps
     - 171 um
   * - ``base_tlast``
     - to ``u_loader/base_framing_error``
     - +258.1 ps
     - 146 um
   * - ``base_tready``
     - from ``core_reset``
     - +153.7 ps
     - 134 um
   * - ``lite_*`` inputs (``lite_clk``)
     - ``lite_araddr[2]`` to ``u_regs/r_data[14]``
     - +391.9 ps
     - 113 um
   * - ``lite_*`` outputs (``lite_clk``)
     - from ``lite_reset`` to ``lite_wready``
     - +556.9 ps
     - 64 um
   * - ``rst_n``
     - to ``core_reset``
     - +335.5 ps
     - 187 um
   * - ``scan_in``, ``scan_out`` (``func``)
     - ``scan_in[13]`` in, ``scan_out[7]`` out
     - +255.7, +242.6 ps
     - 135, 106 um

``ops_tready`` is the block's worst path, +71.4 ps against +129.9 ps in
revision A's release 2.1 sign-off, although its loads are nearer its pin.
The 114 register inputs that it reaches lie 15 um from the pin on average
and at most 47 um, against 36 and 65 um in revision A. The loss is in the cells on
the input and in the register that the worst path ends at. The flow's final
timing of both layouts at SS (+64.2 and +118.8 ps) splits the 54.6 ps:

.. list-table::
   :header-rows: 1

   * - item
     - revision C
     - revision A of release 2.1
     - change
   * - delay cells on the input
     - 100.0 ps: an HB1xp67 as the input buffer and an HB2xp67 from the
       clock tree stage's hold repair
     - 68.7 ps: an HB2xp67 and a BUFx3 input buffer
     - -31.3 ps
   * - logic to the worst register
     - 194.2 ps, five gates of the queue count's increment
     - 169.0 ps, five gates into a queue data bit (``queue0[35]``)
     - -25.2 ps
   * - register setup time
     - 39.6 ps
     - 30.0 ps
     - -9.6 ps
   * - capturing clock against the mean arrival
     - 47.0 ps early
     - 58.0 ps early
     - +11.0 ps
   * - pin and its wire
     - 1.0 ps
     - 1.5 ps
     - +0.5 ps

The delay cells are there for hold at FF. The minimum input delay of 0 ps
counts from the mean arrival, and at FF the queue's clock arrives 21.8 ps
after it. Without the HB2xp67 (27.8 ps at FF) the input would have about
+3 ps of hold against the flow's +31.1 ps.

``base_tvalid`` into the enable of the loader's clock gate, release 2.0's
blocking case, has +123.9 ps in sign-off and +122.0 ps in the flow. The
enable is captured at the gate's clock pin, which the tree reaches at
96.0 ps at SS, 200.9 ps ahead of the mean arrival from which the budget
counts. Placement, on ideal clocks, reads this path too well by about that
much, and only the stages from the clock tree on time it as it is.

Hold margin
~~~~~~~~~~~

The macros' typical-only views give every input pin (address, write data,
chip enable and write enable) a hold time and a setup time of 50 ps. The one
view serves both corners, and the derate acts on the macros' delays (clock
to ``rd_out``, 0.90 early and 1.10 late), not on their checks. So the 50 ps
applies unchanged at SS, TT and FF. At FF a path into a macro must arrive at
least 60 ps after the macro's clock (the hold time and 10 ps of uncertainty),
and the ECO stage repairs it to 68 ps with its 8 ps margin. In the first
sign-off run the worst hold into a macro input is +21.2 ps at FF (a bank's
``wd_in``) and +112.2 ps at SS.

Meeting it takes delay cells at the macro inputs. The final layout of the
first trial has 5,530 delay cells in all, of which 1,956 stand directly
ahead of a macro input. The clock tree stage added 1,153 of these, the
routing stage 736 and the ECO stage 67 of its 752.

.. list-table::
   :header-rows: 1

   * - macros
     - input pins
     - pins with delay cells
     - delay cells
   * - eight 64x256 banks
     - 2,112
     - 1,255
     - 1,659
   * - four 256x32 index macros
     - 168
     - 152
     - 286
   * - two 256x32 trace macros
     - 84
     - 11
     - 11

The ECO stage keeps the 900 MHz grade's margin of 8 ps, which must cover the
offset between the flow's hold and sign-off's and the 4 to 6 ps by which a
top's flat timing reads hold inside the block worse. On revision C the
offset is small. The flow's worst hold at FF is +11.5 ps and sign-off's
+10.8 ps. Both read +11.5 ps on the worst register path
(``u_loader/s5_bucket[6]`` to ``u_loader/bucket_valid[681]``), and sign-off's
worst is a port path, ``scan_in[3]`` into lane 0's chain, which the flow
reads at +17.5 ps. Sign-off's +10.8 ps leaves room for the top's 4 to 6 ps,
so the margin stays at 8 ps.

Equivalence with revision A
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C's final netlist is proved equal to revision A's final netlist of
release 2.1 by the equivalence checker (``make equivalence-revc``), register
by register in functional mode. Each layout stitched its own chains by
placement, so ``scan_out[k]`` is driven by different flip-flops in the two.
The check therefore takes ``scan_out`` off copies of both netlists (the
port becomes a wire) and holds ``scan_en`` at 0. Both clocks are listed, and
glitches on clocks and resets are not looked for. The 14 macros are compared
at their pins. Registers are paired by name, 8,386 on each side, the 12
clock gates and the 34 spare flip-flops included, with none unpaired or
renamed. The spare flip-flops have their clocks and inputs tied low in both
netlists. The tap cells, which carry no logic, are left out (5,219 in
revision A's netlist and 3,065 in revision C's), and the unused spare gates
drive no compare point, so they enter no comparison. The eight cells of cluster 10 that release 2.1's
metal change wired are logic in revision A and tied spares in revision C,
and they are compared through the registers and outputs that they feed, not
by name. The check passes on the first trial. The scan chains are checked
apart from it, by the scan flush simulation through all 16 chains
(``make scan-flush-revc``) and by the floorplan check's chain rule.

Settings of the stage scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C uses revision A's scripts. Everything that differs is a make
variable read by one script, and each variable's default gives release 1.0's
revision A exactly.

.. list-table::
   :header-rows: 1

   * - setting
     - script
     - default
     - revision A, releases 2.0 and 2.1
     - revision C
   * - ``DIE_WIDTH``, ``DIE_HEIGHT``
     - ``flow/floorplan.tcl``
     - die sized from the synthesized area at 41% and 1.6:1
     - 282.96, 176.85 um
     - 241.65, 151.02 um
   * - ``PINS_FROM``
     - ``flow/pins.tcl``
     - none, every pin placed by formula
     - ``build/denc/pins.tsv``
     - ``build/denc/pins.tsv``
   * - ``PINS_FROM_EDGES``
     - ``flow/pins.tcl``
     - ``west north east south``
     - default
     - ``west north south``, north pins on the new north edge
   * - ``TRACE_COLUMN``
     - ``flow/floorplan.tcl``
     - ``middle``, a column ``EAST_GAP`` from the east edge, level with the
       lane block, pins east
     - default
     - ``north-east``, stacked in the corner, pins west, operation pins
       south of the stack
   * - ``PDN_M5_OFFSET``
     - ``flow/power_grid.tcl``
     - 0.3 um
     - default
     - 3.74 um
   * - ``SPARE_CELLS``
     - ``flow/place.tcl``
     - 0, no spares
     - 1
     - 1
   * - ``MACRO_CLOCK_EARLY``
     - ``flow/cts.tcl``
     - 0, macro clock pins left where the builder put them
     - 1
     - 1
   * - ``ECO_HOLD_MARGIN``
     - ``flow/eco.tcl``
     - 15 ps
     - 8 ps
     - 8 ps

The floorplan's channel settings (``WEST_GAP`` 5.4, ``LANE_CHANNEL`` 24.0,
``INDEX_CHANNEL`` 6.0 and ``LANE_ROW_GAP`` 15.12 um) stay at their defaults,
which are revision A's, and ``EAST_GAP`` is not used with the north-east
stack.


Power recovery (release 3.1)
----------------------------

Release 3.1 is revision C with its power recovered. It keeps release 2.1's
function (``CONFIG.REVISION`` still reads 0x21) and release 3.0's outline,
pins, pin order and abstract, so it drops into release 3.0's place at the top
level. The one change is a clock gate in front of every macro, opened by the
macro's own chip enable. The RTL is release 2.1's with a third patch
(``eco/release31/``) applied to the same copy, and the layout is new from
synthesis, built by revision C's stage scripts and settings with the two
additions at the end of this section.

Every target of release 3.0 holds: ``clk`` at 1.111 ns and ``lite_clk`` at
2.222 ns at SS with 5% OCV and 40 ps of setup and 10 ps of hold uncertainty,
scan shift at 10 ns, the port budgets, hold at SS and FF, IR drop of at most
3% per rail, routing on M1 to M7, at most 5,500 cycles a job, a die of at
most 36,500 um2, insertion delay of at most 350 ps and skew of at most 80 ps
at SS over every sink (the gated macro clock pins included), and SLVT on at
most 28% of the cells. Two targets are new. Sign-off's workload power must be
at most 65.0 mW, and the power in the idle window, by the project's idle power
check, at most 38.0 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 3.0 draws 81.805 mW on the workload and 70.364 mW in the idle window
(sign-off's power check at TT, run c02). Sign-off adds the specification's
macro power scaled to 900 MHz whatever the macros do (3.375 mW for each bank
and 1.125 mW for each index and trace macro, 33.75 mW in all). Most of the
rest is the macros' clock energy. The fakeram views charge 1.345 pJ on each
edge of a macro's clock, rising and falling, whether ``ce_in`` is high or
not. At 900 MHz that is 1.345 pJ x 2 x 0.9 GHz = 2.42 mW a macro and 33.9 mW
for the 14, accessed or not.

.. table:: Release 3.0 by group, in mW (sign-off's power check, TT, run c02)

   ==========================================  ==========  ===========
   Group                                       Workload    Idle window
   ==========================================  ==========  ===========
   Stated macro power                          33.750      33.750
   Macro views, internal (clock energy)        33.887      33.867
   Macro views, switching                      0.198       0.000
   Clock tree                                  2.989       0.592
   Sequential cells                            6.286       0.110
   Combinational cells                         2.868       0.207
   Leakage of every cell, macros included      1.829       1.838
   Total                                       81.805      70.364
   ==========================================  ==========  ===========

The macros' own leakage is 1.805 mW of the 1.829 mW. By unit, with their macros'
views, ``u_lookup`` takes 11.43 mW, each lane 5.64 to 5.66 mW, ``u_trace``
5.50, ``u_parse`` 1.09, ``u_loader`` 0.72, ``u_window`` 0.61, ``u_emitter``
0.17 and ``u_regs`` 0.09 mW. The rest is the top level's logic and the clock
tree. ``make power-breakdown-revc`` writes these tables.

Duty of each macro
~~~~~~~~~~~~~~~~~~

A lane reads its banks only for a candidate, which the workload has at about
650 of a job's 4,096 target positions, while the index macros are read at
nearly every position. The duty is the share of ``clk`` edges with ``ce_in``
high, from the workload run's activity on release 3.0's final netlist.

.. table:: Macro duty, share of ``clk`` edges

   ===================  =======  ===================================  ===========
   Macros               Planned  Release 3.0, workload run            Idle window
   ===================  =======  ===================================  ===========
   8 banks              4.6%     4.31 to 4.68% (lane 3 4.46%)         0
   4 index macros       99.6%    95.70 to 95.78%                      0
   2 trace macros       56%      54.86 and 55.45%                     0
   ===================  =======  ===================================  ===========

In the idle window every ``ce`` is 0 on every edge. The index macros' 4,976
to 4,980 accesses a job against the 5,117 planned were not traced to their
cause, and they cost nothing here.
Once a macro's clock is gated, its clock energy scales with its duty:

.. table:: Expected saving of macro clock energy, in mW

   ===================  ===========  ==============================  ===========
   Macros               Release 3.0  Workload saving                 Idle window
   ===================  ===========  ==============================  ===========
   8 banks              19.4         8 x 2.42 x (1 - 0.045) = 18.5   19.4
   2 trace macros       4.8          2 x 2.42 x 0.45 = 2.2           4.8
   4 index macros       9.7          4 x 2.42 x 0.043 = 0.4          9.7
   All 14               33.9         21.1                            33.9
   ===================  ===========  ==============================  ===========

The workload should thus go from 81.8 to about 61 mW and the idle window from
70.36 to about 36.5 mW. The first sign-off run of release 3.1 (run c11) read
60.555 mW on the workload and 36.351 mW in the idle window. The stated 33.75 mW stays, because sign-off adds it
whatever the activity. The gates' own clock power is small (the 12 gates of
release 3.0 draw 0.019 mW together on the workload), so the 65.0 mW target
leaves about 4 mW for the new gates and the estimate's error. A single gate
stuck open in the idle window would add 2.42 mW, about 38.8 mW in all, and
fail the idle check.

All these figures are estimates. The fakeram views are typical only and
charge their clock energy whatever ``ce_in`` is, and the gate saves exactly
the energy that a view charges on edges with ``ce_in`` low. A memory whose
own view charges less on such edges will save that much less, and the stated
macro power is a constant that the gate does not move.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro wrapper (``denc_ram_64x256`` and ``denc_ram_256x32``) clocks its
macro through its own ``denc_clock_gate``. The gate's enable is the wrapper's
``ce``, the net that also drives the macro's ``ce_in``, and its test enable
is ``scan_en``, which the wrappers now take from the lane, lookup and trace
units. Every edge with ``ce`` high reaches the macro as before. An edge with
``ce`` low, on which the macro neither reads nor writes, is held back.

Unlike the units' gates, a macro gate has no reset in its enable, since a
macro holds nothing that a reset clears. Every ``ce`` is decoded from
registers that reset, so the gate's latch is known one low phase of ``clk``
after the reset. In scan shift ``scan_en`` opens every gate and the macros
see every edge, as in release 3.0. In scan capture the gates follow ``ce`` as
in functional mode.

The macro does nothing on an edge with ``ce_in`` low, so a gated macro's
contents and outputs match release 3.0's on every edge whose result is used.
The project's simulation model drives ``rd_out`` to X after an edge with
``ce_in`` low, and once gated it sees no such edge and holds its last word.
Every reader of ``rd_out`` uses it only in the cycle after an access (the
lane's compare in the cycle after the beat, the lookup's ``s5_word`` after
its read, the emitter after ``em_rd``), so the ports and registers are the
same either way. Note the weakness that this
leaves. Simulation no longer turns stale read data into X, so a later change
that reads stale data would not show in the bench.

The final netlist is proved equal to release 3.0's register by register with
``scan_en`` at 0 and the macros compared at their pins (``make
equivalence-revc-lp``: 8,386 registers paired, 36,019 points). Only the 14
gates' gating is left out, and they are listed by name. In the checker's copy
of release 3.1's netlist each listed gate is replaced by a wire from its clock
input to its output, after checks that it drives exactly its own macro's
clock pin and takes its clock from the ``clk`` tree, so the macro clock pins
are compared as an open gate drives them. That proof cannot see the enable,
so a second proof on release 3.1's netlist (``make gate-proof-revc-lp``), with
``scan_en`` at 0, shows for each macro that its gate's enable equals its
``ce_in``, with every register output and input port free. It therefore holds
in every state, which covers every reachable one. The same proof checks that
each macro's clock pin has one driver, a gate found from the pin's net, whose
clock comes from the ``clk`` tree and whose test enable is ``scan_en``, each
through buffers and pairs of inverters. It is
seen to fail on a cut enable, an enable ORed with another term, two gates
that drive each other's macro, and a test enable tied high.

Logic beyond the macros
~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 changes no logic beyond the macros. The largest register groups
on the workload are ``u_lookup/fifo`` (0.48 mW, 560 flops),
``u_window/window_q`` (0.45 mW, 320 flops), the parse's cost registers
(0.45 mW, 512 flops), each lane's ``target_q`` (0.40 to 0.42 mW, 256 flops
each), ``u_trace/buffer_entry`` (0.33 mW), the parse's anchor registers
(0.25 mW), ``u_loader/row_buffer`` (0.23 mW) and ``bucket_valid`` (0.21 mW).
These flops already sit behind their units' gates, which are open on about
79% of the workload's edges. 3,506 of the 8,374 flops change on fewer than 1%
of their clocked edges and draw 2.07 mW between them, spread over many
groups. The largest such group is ``u_lookup/fifo``, whose flops change on
0.15% of their clocked edges, at 0.48 mW. The lanes' ``target_q`` loads new
bytes on about half of its clocked edges, but the lane compares at only about
4% of them, which is 1.63 mW over the four lanes at most. Loading it only
for a candidate would take the second candidate's lanes from the lookup to
every lane at the first beat and a gate of its own for the 256 target flops,
a change to two units with a proof and bench faults of its own, so it is
left for a later release.

Clock tree and placement
~~~~~~~~~~~~~~~~~~~~~~~~

With ``MACRO_CLOCK_GATES=1`` the clock tree stage swaps each macro's gate for
an ICGx4_ASAP7_75t_SL of the same function, places it in the row nearest the
macro's clock pin, and keeps its output net from the tree builder, so the
gate drives the pin alone with no buffer. The macro's clock buffer goes in at
the gate's clock input instead. We swap the gate because in the first trial
the netlist's ICGx1 took 190 ps into the macro's 25 fF clock pin at SS, and
the tree, balancing to it, pushed every register 65 ps later. Repair leaves
clock gates alone, so the stage swaps them itself. Release 2.0's early rule
then hangs each buffer from an earlier tree net, counting the buffer's and
the gate's delay, and also bounds the lead by the setup slack of the gate's
enable.

With ``PLACE_REPAIR_SETUP=1`` the placement stage runs a setup repair on the
final placement. The first trial read -74.7 ps at placement, on a chain of
ten buffers that the placer's timing-driven rebuffering left on
``u_lookup/head_second``, the select of the lanes' target registers (about
1,000 loads). With the repair, placement read +61.2 ps. The routed layout met setup by
+127.5 ps and hold by +40.4 ps at SS and +13.8 ps at FF in the flow's own
timing, and the clock check reads 259.3 to 298.7 ps at SS over every sink,
with 39.4 ps of skew. The gate takes about 48 ps from its clock pin to the
macro's at SS.

Budgets
~~~~~~~

Each macro's ``ce`` is now captured at its gate's clock pin with the gate's
setup, which is larger than the macro's own 50 ps. Because the gate's clock
is hung early, its lead over the launching register also comes out of the
path. What is left after the items below is for the launching register, the
few gates of the ``ce`` decode and the wire to the gate.

.. table:: Enable path to a macro's gate at SS and 1.111 ns, in ps

   ========================================================  ============================
   Item                                                      ps
   ========================================================  ============================
   Period                                                    1,111
   Setup uncertainty                                         -40
   OCV, 5% on the launching and capturing clocks             about -26
   Gate setup, ICGx4 (ICGx1: 55 to 66)                       -41.2
   Lead of the gate's clock over the launching register's    -82.6 on the worst path
   Worst slack of the 14 enable paths, final layout          +285.0
   ========================================================  ============================

The worst enable path runs from ``u_lookup/head_valid`` through ten cells of
the admission decode to lane 0's odd bank, whose gate's clock arrives at
217.3 ps against the launching register's 299.9 ps. ``make
gate-paths-revc-lp`` lists every gate's arrivals and slack.

Two other paths move with the macro clock. The lane compare (bank ``rd_out``
to ``res_len``) would lose the gate's delay if the bank were clocked late, and
the early hang gives it back. On the final layout its worst slack is
+150.7 ps, against +86.1 ps in release 3.0. Into the banks' 2,048 write data
pins at FF, an early macro clock helps hold and a late one costs it. The
worst hold into a macro at FF is +22.1 ps, against +22.5 ps in release 3.0
(``make gate-paths-revc``).

Settings of the stage scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two settings are new, and every other setting is revision C's.

.. table:: Settings new in release 3.1

   =====================  ======================  ==================================  ===========
   Stage                  Setting                 Default                             Release 3.1
   =====================  ======================  ==================================  ===========
   ``flow/place.tcl``     ``PLACE_REPAIR_SETUP``  0, no setup repair at placement     1
   ``flow/cts.tcl``       ``MACRO_CLOCK_GATES``   0, macro gates left as synthesized  1
   =====================  ======================  ==================================  ===========

Revision D, memory parity (release 4.0)
---------------------------------------

Release 4.0 is a derivative of release 3.1 with other memories. Every word
that DENC keeps in a macro carries parity, so that an upset in a memory can
no longer change the operation stream without a sign. A failing bank or index
word costs compression only, because the candidate that it would give is
dropped. A failing trace entry cannot be repaired, so the operations formed
after it are marked in the stream. The layout is new from synthesis, at the
900 MHz grade, with release 3.1's macro clock gates, revision C's floorplan
structure and a new outline. The RTL is release 3.1's patched copy with
release 4.0's two patches (``eco/release40/``), parity and the window's hold
on the prefetch's lead (Pipeline, Latency), so ``rtl/`` and releases 1.0 to
3.1 build as they are. The hold is not built at ML = 32. ``CONFIG.REVISION``
reads 0x40 and ``CONFIG.PARITY`` reads 1, because software sees new
registers. No port is added or removed.

Every target of release 3.1 holds: ``clk`` at 1.111 ns and ``lite_clk`` at
2.222 ns at SS with 5% OCV and 40 ps of setup and 10 ps of hold uncertainty,
scan shift at 10 ns, the port budgets, hold at SS and FF, IR drop of at most
3% per rail with the limits' macro powers, routing on M1 to M7, at most 5,500
cycles a job, insertion delay of at most 350 ps and skew of at most 80 ps at
SS over every sink (the 22 gated macro clock pins included), and SLVT on at
most 28% of the cells. The die may be at most 38,600 um2 at an aspect of
1.6:1 to 1.7:1, and sign-off's workload power at most 69.0 mW. The power in
the idle window, by the project's idle power check, must be at most 41.0 mW.

Memories and words
~~~~~~~~~~~~~~~~~~

A parity bit is the XOR of the bits that it covers, so a word and its parity
XOR to 0. None of the kit's views has a write mask, so every write is of a
whole word, as before.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - instances
     - word
   * - ``fakeram7_64x256``
     - 8
     - ``u_laneJ/u_bank_even``, ``u_laneJ/u_bank_odd``
     - 256 data bits, as in release 3.1
   * - ``fakeram7_64x21``
     - 8
     - ``u_laneJ/u_parity_even``, ``u_laneJ/u_parity_odd``
     - bit h (0 to 15) covers bits 16h + 15 to 16h of its bank's word at the
       same address. Bits 20 to 16 are written 0 and never read.
   * - ``fakeram7_256x34``
     - 4
     - ``u_lookup/u_index0`` to ``u_index3``
     - bits 31 to 0 as in release 3.1. Bit 32 covers slot 0 (bits 15 to 0),
       bit 33 covers slot 1 (bits 31 to 16).
   * - ``fakeram7_256x32``
     - 2
     - ``u_trace/u_trace0``, ``u_trace/u_trace1``
     - entry bits 31 and 21 to 0 as in release 3.1. Bit 30 covers them, and
       bits 29 to 22 stay 0.

Each macro stands behind a wrapper with its own clock gate, opened by the
macro's own ``ce`` with ``scan_en`` as test enable, as in release 3.1
(``denc_ram_64x256``, ``denc_ram_64x21``, ``denc_ram_256x34`` and
``denc_ram_256x32``). A lane's two parity macros take their bank's address,
``ce`` and ``we`` and are written in the same cycle as their banks, so every
bank access is also an access of its parity macro. The simulation models in
the patched ``rtl/sim/`` behave as release 3.1's: read data X after an edge
with ``ce_in`` low, and the old word on a write.

Checks
~~~~~~

A check compares a word's data with its stored parity. It fails when the XOR
of the covered bits and the parity bit is 1. Each check that fails adds one
to ``PARITY_ERRORS`` and sets its class's bit in ``PARITY_STATUS``. A check
counts once for each use of the data read, so the counts and the poison bits
depend only on the job's data and injection setting, never on
``ops_tready`` or on the timing of the next job.

.. list-table::
   :header-rows: 1

   * - class
     - where
     - what is checked
     - what a failure does
     - count
   * - index
     - loader, each beat's read-modify-write
     - both slots of the bucket word that the insert uses (read from the
       macro, or forwarded from the previous beat's write), when the
       bucket's flag is set
     - the failing slot counts as used, so it is never overwritten and the
       anchor goes to slot 1 or is dropped (``DROPPED`` counts it as
       before)
     - one per failing slot
   * - index
     - lookup, each position 0 to 4092
     - both slots of each base's bucket word, when the bucket's flag is set
     - the failing slot gives no candidate, whatever its tag
     - one per failing slot
   * - bank
     - lane, each read of a candidate
     - the 32 halfwords of the two rows read, of which only those holding a
       byte that the compare uses count
     - the candidate's length is 0, as for a count below 4
     - one per failing candidate
   * - trace
     - emitter, each walk-back step read and each forward read
     - the entry whose data the step or the operation uses
     - the operation formed by that read and every later operation of the
       job are poisoned
     - one per failing read

Index. In the loader's read-modify-write every slot that the write does not
change goes back with its data and its stored parity bit as read, never with
a recomputed bit, so no write turns a failing slot into a passing one. The
inserted slot gets the parity of its new data. The first insert into a
bucket in a job writes slot 1 as 0 with parity 0. Slot 0 of a bucket whose
flag is set is always used, so a failure in slot 0 changes no decision in the
loader and is only counted. A failure in slot 1 makes the bucket full, and
the anchor is dropped. The forward of beat k's new word to beat k + 1 (both
on the same bucket) carries the word with its parity bits as written, so the
forwarded word is checked exactly as a word read from the macro. Its two
checks are known when the write register loads (the kept slot's check as
read, the inserted slot's injection bit), so they are registered there
beside the word. A bucket
whose flag is clear is read as empty and not checked, in the loader and in
the lookup. Positions 4093 to 4095 read no bucket and check nothing.

Bank. Lane j reads rows r = p / 32 and r + 1 of base j and their parity words.
Target byte t (0 to ML - 1) meets byte q = (p mod 32) + t of the row pair,
which lies in halfword q / 2, rounded down, of the pair (halfwords 0 to 15
in row r, 16 to 31 in row r + 1). A halfword is used when one of its bytes
is compared, that is when t passes the limit min(ML, 4096 - p, e - i). The
used-halfword mask is formed from the anchor and the limit in the admission
cycle and registered with the limit mask, in physical order (the even bank's
16 halfwords and the odd bank's). In the compare cycle the 32 halfword checks
are ANDed with the mask and ORed, and the result is registered beside
``res_len``. A candidate at p with p mod 32 = 0 uses no byte of row r + 1, and
one at row 127 uses no byte of the even bank's wrapped word 0, so failures
there are not counted and drop nothing. A lane that does not read checks
nothing.

Trace. The emitter checks the entry of every read whose data it uses. These
are the walk-back steps after the first (the first step uses the segment's
last entry, held in a register by the trace unit) and the forward reads that
form operations. The walk-back's last read is also the first forward read
when the output has room, so that entry is counted twice, once as a step and
once as an operation. When the output has no room at the walk's last step,
the read issued with that step is not used, and the forward pass reads the
address again. Only the used read is checked and counted. The walk-back step check
is registered beside the walk-back's address, off the path from the read data
to the next address. The check of a forward read goes with its data into the
operation queue. A segment that begins with a copy and ends its walk with
room at the output reads that copy's entry as the last step and again as the
first operation. The step is checked in its data cycle and the operation in
the next, so the two failures count on consecutive edges, and the emitter
counts at most one failure a cycle.

Poison
~~~~~~

Bit 62 of ``ops_tdata`` marks a poisoned operation. An operation is poisoned
when a trace check of its own job failed on a used read at or before the read
that formed it. The emitter keeps one flag for the job. A failing walk-back
step sets it from the next cycle. An operation formed by a read takes the
flag, ORed with its own read's check, into bit 62 of its queue entry. The
flag is cleared when the job's last operation (the last of segment 15) is
formed. The emitter walks segment s + 1 only after its last forward read of
segment s, so a walk-back failure in segment s + 1 never marks an operation
of segment s, and the next job's walk-back, which can start while this job's
last operation waits for ``ops_tready``, never marks an operation of this
job. A job without a trace failure sends bit 62 at 0 on every operation, as
release 3.1 does. Index and bank failures never poison.

The walk-back and forward reads must end whatever a failing entry holds. A
walk-back step at boundary b (1 to 255) reads the entry at address b - 1,
whose length d is its copy length or literal run. In release 3.1 the walk
ends when d = b. It now ends when d = 0 or d >= b, which holds for every
entry, so the walk ends within 256 steps. Such a last step is handled as a
normal last step: a copy entry is sent from its own address as one
operation, whose position is (b - d) mod 256 in the segment, and a literal
entry makes the forward pass read every address from 0 to b - 1 and send each
as the operation that its entry holds. The marked operations of the earlier
steps follow in address order, and every one of them lies at b or above, so
the forward pass reads at most 256 addresses and ends with address 255. The
segment therefore ends, and segment 15's last operation carries
``ops_tlast``. The sequence of reads, and so every count and poison bit, is
the same whether the output has room or not.

Injection
~~~~~~~~~

``PARITY_INJECT`` has one enable bit for each class and a macro number and a
word address that the enabled classes share. Each class uses the low bits
that it needs.

.. list-table::
   :header-rows: 1

   * - class
     - macro
     - word
     - bit inverted on each write to that word
   * - index
     - number bits 1 to 0: index j of base j
     - address bits 7 to 0: bucket
     - the inserted slot's parity bit (32 or 33)
   * - bank
     - number bits 2 to 0: 2j for lane j's even bank, 2j + 1 for its odd bank
     - address bits 5 to 0: bank address (row 2a or 2a + 1)
     - parity bit 0, covering halfword 0
   * - trace
     - number bit 0: trace macro of even or odd segments
     - address bits 7 to 0: segment position
     - bit 30

While a class is enabled, every write to that word of that macro stores the
parity bit of the data that the write changes inverted, so the three classes
can be injected in one job. In an index only the inserted slot's bit is
inverted. A bucket's first insert in a job writes slot 1 as 0 with parity 0
whatever the setting, so its second anchor is still stored, in slot 1 with
that slot's parity inverted. The setting is copied into the core with the
weights when a job's first base beat is accepted, and holds for every write of
that job. The trace unit takes its own copy when the job's load is done, and
keeps it for the job's trace writes, those made after the next job's load has
started included. It marks each entry that it takes from the parse, and
inverts bit 30 when the entry is written. A job never stops for a parity
failure. Release 2.1's stop after a framing error is unchanged.

The checks read what the macros hold, so a bit flipped in a macro's array
(the bench does this in the simulation model) is caught exactly as an
injected one. The reference model takes each job's injection setting and a
list of flipped bits, and gives the operations, poison bits,
``PARITY_ERRORS`` and ``PARITY_STATUS``. A flip is applied at a point that
the model knows: a bank or index word after the job's load and before its
lookup, and a trace entry after its segment's write and before the
emitter's first read of it, with the segment named in the list. The bench
makes its flips with an agent of its own, a second top-level module in a
build of its own (``make bench-40``), because sign-off also runs the bench
on netlists, where the models' arrays do not exist.

What parity does not catch
~~~~~~~~~~~~~~~~~~~~~~~~~~

Parity catches an odd number of flipped bits in a checked word. An even
number in one bank halfword, index slot or trace entry passes unseen. It does
not catch a read of the wrong word, a write that did not happen (the old word
has good parity) or an upset in a flip-flop: the bucket flags, the candidate
queue, the window, the lanes' target registers, the arrival window, the trace
write buffer, the held last entry of a segment and the operation queue are
flip-flops. Bits 20 to 16 of the parity macros and 29 to 22 of the trace
macros are not read, so an upset there changes nothing. An upset that
parity does not see can still end a walk-back early by the new end test
(two flipped bits that turn a copy of 4 into 196, say), where release 3.1
would have stepped on from a wrapped boundary. Such a job is framed but
its operations are not marked. A failing halfword
that no compare uses is ignored by design.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - fields
   * - 0x24
     - ``CONFIG``
     - ``MATCH_LEN`` (5 to 0), ``REVISION`` 0x40 (15 to 8), ``PARITY`` 1 (16).
       Reads 0x00014020.
   * - 0x30
     - ``PARITY_STATUS``
     - index (0), bank (1), trace (2). Sticky, cleared by writing 1 (a new
       failure wins over the clear in the same cycle), reset by ``rst_n``.
   * - 0x34
     - ``PARITY_ERRORS``
     - failing checks of every class. Cleared by ``CTRL.clear`` with the other
       counters (the clear wins over a count in the same cycle), reset by
       ``rst_n``, wraps at 2^32.
   * - 0x38
     - ``PARITY_INJECT``
     - index enable (0), bank enable (1), trace enable (2), macro number
       (6 to 4), word address (15 to 8). Read-write, byte strobes honoured,
       reset by ``lite_rst_n``.

Every other address above 0x24, 0x28 and 0x2C among them, stays unmapped and
answers ``SLVERR`` with data 0. Counts reach the register block as a
registered increment (at most 8 index, 4 bank and 1 trace failure a cycle,
13 in all), as the dropped-anchor count does. Each unit registers its count
on the edge that ends the cycle of the check: the loader and the lookup on
the edge after the slot select (beat A's count at edge A + 5), a lane at
edge 9 of the latency table, and the emitter on the edge after the read's
data cycle. The register block sets ``PARITY_STATUS`` and registers the sum
on the edge after the unit's count (beat A's loader failure at A + 6), and
adds the sum to ``PARITY_ERRORS`` on the next (A + 7). A W1C that acts on the
first of these edges, or a ``CTRL.clear`` on the second, meets the failure.
The interface description gives the driver's view and the cases where
requests meet.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

No stage is added. In the lookup the two slot checks of each base are formed
from the macro's read data on the capture edge (edge s5) and registered
beside the word, so the slot select sees them from registers. In the loader
the read word's checks are formed the same way, and the forwarded word's from
the write register in the decision cycle. In a lane the used-halfword mask is
registered at admission (edge 8 in the latency table), the check result at
edge 9 beside ``res_len``, and the length is set to 0 as it enters the parse's
transport register at edge 10, so a candidate is still folded at edge 11,
inside the bound of 12.

Two paths grow. The lane compare path (bank and parity ``rd_out`` to the
lane's result registers) gains the halfword check, a tree of XORs over 17
bits, the mask and a 32-input OR, which runs beside the byte compare and the
leading-run encode and is shorter than them. The parity macros' read pins
may stand up to about 30 um from the checker. Release 3.1's lane compare
paths met at +150.7 ps, so the check is expected to stay off the critical
path. The walk-back path (trace ``rd_out`` through the step decode and the
address select to the other trace macro's address) had +101.9 ps at sign-off
in revision C. Its end test was an equality of the length and the boundary.
It becomes a magnitude compare (d >= b) ORed with a zero test, in series with
the address select, which we budget at about 40 ps, leaving about +60 ps. If
the first placement trial shows less than 30 ps on that path, the conditions
are registered instead and the read issued with them is discarded. The first
trial read +67.6 ps at placement and +88.7 ps on the final layout, and the
lane compare paths +100.5 and +97.7 ps (run d01), so the end test stays on
the path.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The floorplan keeps revision C's structure: four lane cells (even bank MY,
channel, odd bank R0), the index columns between them, the trace stack in
the north-east corner and the emitter strip south of it with the operation
pins. Each index macro is 0.57 um wider (8.93 um), and the parity macros
(5.51 x 11.2 um, 15.52 um tall with their halos) stand at the channel
mouths: a lane's two side by side, the south row's in the row gap and the
north row's at the foot of the north strip. In the row gap (15.84 um in
revision C) they leave only about 4.6 um of the gap's height free at two
channel mouths, and revision C's routes already used 42% of the gap's M4
tracks, so one global route of the outline with all 22 macros runs before
the first placement trial, and its congestion map decides whether the gap
grows or the macros move. Only 16 read bits, 6 address
bits, ``ce``, ``we`` and 16 write bits leave each parity macro. The macros
take 15,145 um2. With revision C's starting utilization (56.5%) and about
3,500 more cells, the core needs about 36,700 um2, a die of about 248.5 x
155.3 um at 1.6:1 under the 38,600 um2 limit. The exact die is set after
the first synthesis and then held by an exact goal. Every interface keeps its
edge and revision C's order along it, and the clocks and ``rst_n`` stay at
the south-west corner. The coordinates are replanned and committed with the
abstract for hand-off.

The first synthesis gave 43,189 cells, against release 3.1's 39,197. The die
is 248.616 x 155.25 um (4,604 sites across), 38,597.6 um2 at 1.601:1, with
559 rows in the core and a starting utilization of 56.4%. The lane cells and
the trace column stand where revision C has them; the east lanes move
1.14 um east for the wider index macros, and the strip beside lane 3 is
about 12.7 um wide, so it holds rows. The west and south pins keep revision
C's coordinates, the north pins keep their x on the new north edge, and the
67 operation pins keep revision C's order at y = 15.47 to 47.15 um on the
east edge, south of the trace stack.

.. table:: Parity macros, lower-left corner in um

   ======  ====================  ====================
   Lane    Even (R0, pins west)  Odd (MY, pins east)
   ======  ====================  ====================
   0       45.090, 51.120        54.972, 51.120
   1       168.102, 51.120       177.984, 51.120
   2       45.090, 113.760       54.972, 113.760
   3       168.102, 113.760      177.984, 113.760
   ======  ====================  ====================

Their y lies on the M4 track pitch alone, because the row gap is too low for
the 2.16 um grid of the other macros. The outline's global route with all 22
macros put 101 gcell edges over capacity, against 80 for revision C with the
same router, the worst at the two south mouths; moving the south pairs along
the row gap gave 262, so they stay at the mouths. The first trial's detailed
route finished without a violation (run d01).

Clock, grid and IR
~~~~~~~~~~~~~~~~~~

Each of the 22 macros has its own gate, placed at its clock pin and hung early
by release 3.1's rule, which finds the gated macros by query. Every macro of
8.36 um and wider keeps at least two M5 straps of each net. A parity macro's
supply bars span 5.41 um, and two straps of one net on the core grid's 5.4 um
pitch need 5.52 um, so the parity macros get a macro grid of their own,
found by master name, with an M5 pitch fine enough for two straps of each net
on each. The grid stage counts the straps on every macro. The IR check takes
the limits' macro powers: 3.375 mW for a bank, 1.125 mW for a trace macro,
1.2 mW for an index macro (34/32 of the 256x32's 1 mW, times 9/8) and
0.28 mW for a parity macro (21/256 of the 64x256's 3 mW, times 9/8).

Power
~~~~~

Sign-off's workload power must be at most 69.0 mW. Against release 3.1's
60.555 mW (runs c11 and c12), the stated power grows by 2.54 mW (eight
parity macros at 0.28 mW and four index macros 0.075 mW wider), the parity
macros' leakage by 1.03 mW (0.129 mW each in their views), their clock energy
by about 0.9 mW at the banks' duty of 4.3 to 4.7% (1.345 pJ an edge, two
edges a cycle), and the checks by about 0.5 mW: 60.555 + 2.54 + 1.03 + 0.9 +
0.5 = 65.5 mW. In the idle window every ``ce`` is low, so the new macros add
their stated power and leakage: 36.351 + 2.54 + 1.03 = 39.9 mW against the
project's 41.0 mW. Both rest on the fakeram views' clock energy and leakage
and are estimates.

Equivalence
~~~~~~~~~~~

Revision D cannot equal release 3.1 register by register, since words are
wider and registers are new. It is proved equal to release 3.1's final
netlist in functional mode with every check's failure output held at 0 and
injection disabled. The registers and macro pins that both designs have are
paired, and only the named points are left out. Every check result is a
register (the lookup's and loader's slot checks, the forwarded word's checks,
the lanes' results, the walk-back step check), as are the poison flag, the
queue's and output register's poison bits and the injection copies and
marks, so the proof holds them at 0 by tying their outputs in a copy of the
netlist, and ``ops_tdata[62]`` is still compared. Left out are the new
registers that stay free (the used-halfword masks, the parity count and
status, the injection register), the parity macros and their 8 gates, index
bits 33 and 32 and the write register's parity bits, the trace macros' write
bit 30, and the register block's read data and error flags, which differ at
``CONFIG`` and the new addresses. The 14 macro gates that both designs have
are replaced by wires in both copies, as in release 3.1's proof. The
walk-back's new end test is not a check, so with the trace macros' read data
free the two emitters part wherever a length is 0 or passes the boundary.
The emitter's walk and forward registers (the operation's landing flag and
address among them) and the trace macros' address pins are therefore left
out by name too. The emitter stays covered by sign-off's proof of revision
D's netlist against its own RTL and by the bench's tests with failing
entries. A few more points are left out because a net they depend on is new:
the trace unit's clock gate and the register block's two gates (their
enables now include ``load_done``, the parity count and the new W1C path; the
registers behind them are still compared on every edge), the parse's
position bits 8 to 0 that release 3.1's synthesis dropped because nothing
read them (revision D reads them only for the held injection mark), and the
loader's copy of index bit 32 as read. The units' count registers are held
at 0 with the checks. The exact lists, with a reason for each entry, are
committed with the proof, and the proof fails on any listed name that a
netlist lacks. The gate proof of release 3.1 covers all 22 gates.
