DENC interface
==============

DENC takes one job at a time: four 4 KB bases on the base stream, then a 4 KB
target on the target stream, and it sends the target back as copy and literal
operations on the operation stream. This page gives everything that is seen at
the ports and registers. The internal design is in the DENC specification.

Ports
-----

All ports are synchronous to ``clk`` except the AXI4-Lite group, which is
synchronous to ``lite_clk``. ``lite_clk`` comes from the same source as
``clk`` at half its rate, with its rising edges aligned to every other rising
edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - southwest
     - core clock, 800 MHz (900 MHz in release 2.0)
   * - ``lite_clk``
     - in
     - 1
     - southwest
     - register clock, 400 MHz (450 MHz in release 2.0)
   * - ``rst_n``
     - in
     - 1
     - southwest
     - core reset, active low, synchronous to ``clk``
   * - ``lite_rst_n``
     - in
     - 1
     - south
     - register reset, active low, synchronous to ``lite_clk``
   * - ``base_tdata``
     - in
     - 256
     - west
     - bytes 8k to 8k+7 of base j in bits 64j+63 to 64j, lowest address in
       the lowest byte
   * - ``base_tvalid``, ``base_tlast``
     - in
     - 1, 1
     - west
     - AXI4-Stream valid and last
   * - ``base_tready``
     - out
     - 1
     - west
     - AXI4-Stream ready
   * - ``target_tdata``
     - in
     - 64
     - north
     - target bytes 8k to 8k+7, lowest address in bits 7 to 0
   * - ``target_tvalid``, ``target_tlast``
     - in
     - 1, 1
     - north
     - AXI4-Stream valid and last
   * - ``target_tready``
     - out
     - 1
     - north
     - AXI4-Stream ready
   * - ``ops_tdata``
     - out
     - 64
     - east
     - one operation a beat
   * - ``ops_tvalid``, ``ops_tlast``
     - out
     - 1, 1
     - east
     - AXI4-Stream valid, and last operation of the target
   * - ``ops_tready``
     - in
     - 1
     - east
     - AXI4-Stream ready
   * - ``lite_aw*``, ``lite_w*``, ``lite_b*``, ``lite_ar*``, ``lite_r*``
     - 
     - 
     - south
     - AXI4-Lite slave, 8-bit address, 32-bit data (listed below)
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - scan chains; ``scan_out`` reads 0 in the RTL, before the chains are
       stitched

The AXI4-Lite group is ``lite_awaddr[7:0]``, ``lite_awvalid``,
``lite_awready``, ``lite_wdata[31:0]``, ``lite_wstrb[3:0]``, ``lite_wvalid``,
``lite_wready``, ``lite_bresp[1:0]``, ``lite_bvalid``, ``lite_bready``,
``lite_araddr[7:0]``, ``lite_arvalid``, ``lite_arready``,
``lite_rdata[31:0]``, ``lite_rresp[1:0]``, ``lite_rvalid`` and
``lite_rready``. There are no protection signals.

A transfer on a stream completes on a rising edge of ``clk`` at which both
valid and ready are high. Every output is driven from a register, or from a
register gated by the registered reset.

Jobs
----

A job is 512 beats of the base stream followed by 512 beats of the target
stream. Beat k of the base stream carries bytes 8k to 8k+7 of all four bases.
Beat k of the target stream carries target bytes 8k to 8k+7. The block counts
beats: the 512th beat of each stream ends it, whatever ``tlast`` says.

``base_tready`` is high on every other cycle while a job's bases are loading,
so the load takes at least 1,024 cycles. It also toggles so while the block
waits for a job's first base beat. Its phase against ``lite_clk`` is free. ``target_tready`` stays low until
the job's bases are loaded, so a target offered early waits. Once the last
target position of a job has been looked up, the next job's bases may start,
while the operations of the previous job are still being sent.

``tlast`` on the wrong beat, or missing on the 512th beat, sets a sticky
framing bit in ``STATUS``. The job goes on as if ``tlast`` were right. In
release 2.1 the block then stops after that job: the next job's load does
not start, and ``base_tready`` stays low, until software has cleared both
framing bits (see Stop after a framing error).

Throughput
~~~~~~~~~~

With both sources always valid, the sink always ready and no bucket giving a
second matching anchor for the same base, a new job starts at most 5,500
cycles after the previous one (the interval between the first accepted base
beats of consecutive jobs). Each target position that has a second matching
anchor in one or more bases adds one cycle.

Operations
----------

An operation stream carries, for each target, the copies and literals that
rebuild it, in target order and without gaps or overlaps. ``ops_tlast``
marks the last operation of a target and is low whenever ``ops_tvalid`` is
low. ``ops_tdata`` is undefined while ``ops_tvalid`` is low.

.. list-table::
   :header-rows: 1

   * - bits
     - literal (bit 63 = 0)
     - copy (bit 63 = 1)
   * - 7 to 0
     - the byte
     - length in bytes, 4 to ``MATCH_LEN``
   * - 19 to 8
     - 0
     - byte offset of the copy's source in its base
   * - 21 to 20
     - 0
     - base number, 0 to 3
   * - 31 to 22
     - 0
     - 0
   * - 43 to 32
     - target position of the byte
     - target position of the copy's first byte
   * - 62 to 44
     - 0
     - 0

For example, ``0x8000_0F20_0011_2308`` is a copy of 8 bytes into target
positions 3872 to 3879 from base 1, offsets 0x123 to 0x12A.

Which operations are chosen is defined exactly by the encoding rules in the
DENC specification, so a reference model gives the stream bit for bit.
``MATCH_LEN`` is a build parameter (16 to 32); it is read back in ``CONFIG``.

Registers
---------

Word addresses; the two low address bits are ignored. Writes honour
``lite_wstrb`` byte by byte. Reset values are those after ``lite_rst_n`` for
the register-domain fields, and after ``rst_n`` for counters and status.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - field
     - access
     - reset
     - meaning
   * - 0x00
     - ``CTRL``
     - 0 ``enable``
     - RW
     - 1
     - a new job's load starts only while set, and in release 2.1 only
       while both framing bits are clear as well; a job under way
       completes; reads back the value written
   * - 
     - 
     - 1 ``clear``
     - W
     - 0
     - writing 1 clears the four counters once (five, with
       ``PARITY_ERRORS``, in release 4.0); reads 0
   * - 0x04
     - ``LIT_WEIGHT``
     - 7 to 0
     - RW
     - 9
     - cost of one literal
   * - 0x08
     - ``COPY_WEIGHT``
     - 7 to 0
     - RW
     - 24
     - cost of one copy, whatever its length
   * - 0x0C
     - ``STATUS``
     - 0 ``busy``
     - R
     - 0
     - a job is loading, being looked up or being sent; reads 0 while the
       block waits for a job's first base beat
   * - 
     - 
     - 1 ``base_framing``
     - W1C
     - 0
     - ``base_tlast`` was wrong on some job; in release 2.1 no new job
       starts while set
   * - 
     - 
     - 2 ``target_framing``
     - W1C
     - 0
     - ``target_tlast`` was wrong on some job; in release 2.1 no new job
       starts while set
   * - 0x10
     - ``JOBS``
     - 31 to 0
     - R
     - 0
     - jobs completed (transfers with ``ops_tlast``)
   * - 0x14
     - ``DROPPED``
     - 31 to 0
     - R
     - 0
     - anchors not inserted because their bucket was full
   * - 0x18
     - ``COPIES``
     - 31 to 0
     - R
     - 0
     - copy operations sent
   * - 0x1C
     - ``LITERALS``
     - 31 to 0
     - R
     - 0
     - literal operations sent
   * - 0x20
     - ``ID``
     - 31 to 0
     - R
     - 0x44454E43
     - the block's code, "DENC" in ASCII
   * - 0x24
     - ``CONFIG``
     - 5 to 0 ``MATCH_LEN``
     - R
     - ``MATCH_LEN``
     - bytes compared per candidate
   * - 
     - 
     - 15 to 8 ``REVISION``
     - R
     - 0x40
     - release of the function: 0x40 in release 4.0, 0x21 in releases 2.1
       to 3.1, 0x00 in releases 1.0 to 2.0
   * - 
     - 
     - 16 ``PARITY``
     - R
     - 1
     - every memory word carries parity: 1 in release 4.0, 0 before

With ``MATCH_LEN`` at 32, ``CONFIG`` reads 0x00014020 in release 4.0,
0x00002120 in releases 2.1 to 3.1 and 0x00000020 in releases 1.0 to 2.0. Unused bits read 0. Counters wrap at
2^32. A read or write at any other address gets ``SLVERR`` (response 2'b10)
and read data 0, and changes nothing. A write to a read-only register is ignored with ``OKAY``.

The weights are copied into the core when a job's first base beat is
accepted, so a write to them, or a register reset, never changes a job under
way. A write that takes effect on the ``clk`` edge that accepts that beat
gives the job the value from before the write, and the next job the new
one.

AXI4-Lite handshakes
~~~~~~~~~~~~~~~~~~~~

The slave has one write and one read in flight at a time. ``lite_awready``
is high while no write address is held, and ``lite_wready`` while no write
data is held, so address and data can come in either order or together. The
write takes effect on the ``lite_clk`` edge after both are held, and
``lite_bvalid`` rises with it. ``lite_arready`` is high while no read
response is waiting, and ``lite_rvalid`` rises on the edge after the address
is accepted. The response stays until its ready.

Where requests meet on one resource, the outcome is fixed:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one register accepted on the same edge
     - the read returns the value before the write
   * - ``clear`` written on the cycle a counter counts
     - the counter reads 0 afterwards; that event is lost
   * - W1C of a framing bit on the cycle that the bit is set again
     - the bit stays set (in release 2.1 the next job is then held)
   * - register write while a job runs
     - the job keeps the weights that it copied at its start; the next job
       takes the new ones
   * - ``enable`` cleared during a load
     - the job completes; the next one does not start until it is set

Counters and status live in the ``clk`` domain and are sampled for a read on
the ``lite_clk`` edge that accepts the address. ``clear`` acts once, on one
``clk`` edge, whatever the phase of the write.

The cases above are defined by edges. A counter counts on the ``clk`` edge
after the one at which its event is transferred (an operation with
``ops_tvalid`` and ``ops_tready`` both high, for ``JOBS``, ``COPIES`` and
``LITERALS``). ``DROPPED`` counts the anchors that the base beat accepted at
A drops at A + 7, after the loader's insert pipeline and a register, so a
``clear`` that acts at A + 7 loses them. A framing bit is set on the ``clk``
edge after the one that accepts the beat with the wrong ``tlast``. A ``clear`` or a W1C acts on the
``clk`` edge after the ``lite_clk`` edge at which the write takes effect. The
two requests meet when those edges coincide, that is, when the write takes
effect on the same edge at which the operation or the faulty beat is
transferred. For example, if the beat with a wrong ``base_tlast`` is
accepted on the edge at which a W1C of ``base_framing`` takes effect,
``STATUS`` reads the bit set afterwards. One ``clk`` edge later, the write
would have cleared it.

Resets
------

Each reset is synchronous to its own clock and active low. A reset is seen
on the first rising edge of its clock at which it is sampled low, and ends
at the first edge at which it is sampled high. The first cycle after a
reset is the cycle that follows that edge.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves
   * - ``rst_n``
     - 4 cycles of ``clk``
     - loader, window, lookup, lanes, parse, trace, emitter, counters and
       ``STATUS``; any job under way is dropped
     - ``CTRL``, weights, the AXI4-Lite slave
   * - ``lite_rst_n``
     - 4 cycles of ``lite_clk``
     - ``CTRL``, weights and the AXI4-Lite slave, with any response that was
       waiting
     - every job, counter and status bit

While ``rst_n`` is low, from the cycle after the edge where it is first
seen, ``base_tready``, ``target_tready`` and ``ops_tvalid`` are low. While
``lite_rst_n`` is low, from the cycle after its first edge,
``lite_awready``, ``lite_wready``, ``lite_arready``, ``lite_bvalid`` and
``lite_rvalid`` are low. A transfer whose handshake completes on the edge
where its reset is first seen counts as done for its source and is dropped
with the rest of the state. In the first cycle after a reset ends the
block's ready outputs may still be low, and every request made from that
cycle on is served.

A counter or ``STATUS`` read accepted at the edge at which ``rst_n`` is
first seen returns the value from before the reset, and one accepted later
while the reset lasts returns 0. Operations of a job
dropped by ``rst_n`` are not sent; the next job starts clean with its first
base beat. A register reset during a job does not disturb it.

Stop after a framing error
--------------------------

In release 2.1 a job's load starts only while ``CTRL.enable`` is set and
both framing bits of ``STATUS`` are clear. The job whose beat had the wrong
``tlast`` completes as before and sends all its operations. The next job
then waits, with ``base_tready`` low, until software has cleared both bits
by W1C. Releases 1.0 to 2.0 never stop, and software tells the releases
apart by ``CONFIG.REVISION``.

Start checks
~~~~~~~~~~~~

The block waits for each job in the loader's IDLE state. Let P be the
``clk`` edge that admits target position 4095 of a job. The lookup's
release register (``lookup_release``) loads at P, the loader leaves
HANDOVER for IDLE at P + 1, and from P + 2 on it samples the start
condition at every ``clk`` edge. We call such an edge a start check; after
a core reset the first one is the edge after the reset ends. At the first
start check at which the condition holds, the load starts: ``base_tready``
rises in the cycle after that edge and toggles from then on, as described
under Jobs, so the first base beat can be accepted one edge later. While
the loader waits, ``base_tready`` and ``target_tready`` are both low.

The cases below use three edges. T is the ``clk`` edge that accepts the
512th target beat, and A the one that accepts the 512th base beat. W is the
``lite_clk`` edge at which a register write takes effect. A W1C acts on the
``clk`` edge W + 1, as in every release. A write of ``CTRL.enable`` changes
the field at W itself, so the start check at W + 1 already sees it.

Why a framing bit is never late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A framing bit is set on the ``clk`` edge after the one that accepts the
faulty beat. The loader's ``base_framing_error`` register, or the window's
``target_framing_error`` register, loads at the accepting edge, and the
register block's sticky bit at the next one. A bit of job N holds job N + 1
only if it is set before job N + 1's first start check. It always is, by
at least 40 edges.

Base beats are accepted only during a load, so the latest base error comes
from the 512th beat, accepted at A, and its bit is set at A + 1. The loader
stays in FINISH until the last stage of its insert pipeline holds the last
beat (``s6_valid`` and ``s6_last``), which moves it to HANDOVER and
registers ``load_done`` at A + 6. The window opens ``target_tready`` after
A + 7, so the first target beat is accepted at A + 8 at the earliest. The
prefetch issues position 0 in the next cycle, and after its five stages and
the queue the position is at the head and admitted at A + 16 at the
earliest. The lookup admits at most one position an edge, so position 4095
is admitted at A + 4111 or later, the loader returns to IDLE at A + 4112
and makes its first start check at A + 4113 or later. That is at least
4112 edges after the bit is set.

``target_tlast`` is checked in the window, on every real beat, against the
beat count: ``target_framing_error`` loads at each accepting edge. No real
beat is taken after the 512th, so the latest target error is set at
T + 1. With ``MATCH_LEN`` at 32, the window takes a beat only while it
holds fewer than 32 bytes from the next position to admit, or exactly 32
while a position is admitted at the same edge. A position is admitted only
when 32 bytes are held, so from the fourth beat on the window never holds
fewer than 31. Right after T it
therefore holds exactly 39 bytes, 4057 to 4095, and the 39 positions 4057
to 4095 are still to be admitted. At one admission an edge, position 4095
is admitted at T + 39 or later, the loader returns to IDLE at T + 40 and
makes its first start check at T + 41 or later, 40 edges after the bit is
set. A second candidate, a trace hold or a stalled source only delays the
admissions further.

So a framing bit is never set on the edge of a start check. It can't
be set while the loader waits either, because both readies are low then.

Cases where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - edges
     - outcome
   * - framing bit set on the edge of a start check
     - the latest bit of a job is set at A + 1 or T + 1, and the next
       job's first start check is at A + 4113 or T + 41 at the earliest
     - can't occur (see above)
   * - W1C of the last set bit on the edge of a start check
     - the W1C acts at W + 1, which is a start check
     - the start check at W + 1 samples the bit's old value, so the load
       starts at W + 2 and ``base_tready`` rises in the cycle after it.
       While the block is stopped every edge is a start check, so with
       ``enable`` set a W1C that clears the last bit always starts the load
       at W + 2
   * - W1C of one bit while both are set
     - any
     - the other bit stays set and the block stays stopped
   * - new framing error on the edge of the W1C
     - the W1C acts at W + 1, the edge at which the error sets the bit
     - the bit stays set, as in release 2.0, and the next job is held
   * - ``CONFIG`` read while another read's response is pending
     - a counter read is accepted at a ``lite_clk`` edge, then 0x24 is
       presented with ``lite_arvalid`` while ``lite_arready`` is low
     - the response returns the counter's value unchanged, because the
       read data register loads only at an edge that accepts an address.
       0x24 is accepted at the first ``lite_clk`` edge after that response
       is taken, and its response reads ``CONFIG``'s value
   * - ``enable`` cleared while stopped
     - any
     - the block stays stopped after the W1C. It starts at the first start
       check at which ``enable`` is set and both bits are clear, whatever
       the order of the two writes. If the W1C comes last, the load starts
       at W + 2. If the write of ``enable`` comes last, it starts at W + 1
   * - ``lite_rst_n`` alone while stopped
     - any
     - ``enable`` is set and the weights return to their reset values, but
       the framing bits keep their values, so the block stays stopped until
       the W1C
   * - ``rst_n`` alone while stopped
     - the reset ends at edge E
     - both framing bits are cleared, and ``STATUS`` reads 0 from the
       cycle after the reset is first seen. ``CTRL`` keeps its value. With
       ``enable`` set, the first start check at E + 1 passes and
       ``base_tready`` rises in the cycle after it
   * - access in the first cycle after ``lite_rst_n`` ends
     - counted in ``clk`` edges: the reset ends at E, a ``clk`` edge at
       which ``lite_clk`` also rises, and a W1C of both bits is presented
       in the ``lite_clk`` cycle after E
     - the write is accepted at ``clk`` edge E + 2, takes effect at E + 4
       and acts at E + 5, and the load starts at E + 6. A ``STATUS`` read
       presented in that cycle returns the bits that the reset kept
   * - access in the first cycle after ``rst_n`` ends
     - the reset ends at ``clk`` edge E, and a base beat, or a read or W1C
       of ``STATUS``, is presented in the cycle after E
     - the beat waits, since ``base_tready`` is still low. It rises in the
       cycle after E + 1 and the beat is accepted at E + 2. The read
       returns both framing bits clear, and the W1C changes nothing
   * - framing error on the edge at which ``rst_n`` is first seen
     - the faulty beat is accepted at S, and the registered reset is high
       at S + 1, the edge that would set the bit
     - the reset wins: both bits are clear after S + 1, and the block
       starts once ``enable`` is set
   * - W1C or ``clear`` accepted on the edge at which ``lite_rst_n`` is
       first seen
     - the write's handshake completes at the ``lite_clk`` edge at which
       the reset is first seen
     - the reset wins: the write is dropped with its response, the bits
       stay set (the counters keep their counts) and the block stays
       stopped; software writes it again after the reset
   * - W1C or ``clear`` that takes effect on the edge at which
       ``lite_rst_n`` is first seen
     - the write is accepted at ``lite_clk`` edge H and takes effect at the
       next one, W, at which the reset is first seen
     - the write acts at ``clk`` edge W + 1, although its response is
       dropped: a W1C of both bits clears them and the held job's load
       starts at W + 2, and a ``clear`` empties the counters
   * - W1C made while the failing job still runs
     - the W1C acts after the edge at which the job's last faulty beat sets
       its bit, and no later than P + 1
     - both bits are clear at the start check at P + 2, and the next job
       is not held

For example, take a job with ``target_tlast`` on beat 100 and none on beat
511. The bit is set on the edge after beat 100 is accepted. Software then
writes 0x4 to ``STATUS``, and the write takes effect at W = T (T falls on a
``lite_clk`` edge in this example), so the W1C acts at T + 1, which is also the edge at which the missing ``tlast`` of
beat 511 sets the bit again. ``STATUS`` reads the bit set afterwards and
the next job is held. Had the write taken effect one ``lite_clk`` edge
later (W = T + 2), the W1C would have acted at T + 3, after the last
error, and the next job would have started at P + 2 without a hold.

Software after a framing error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A driver for release 2.1 reads ``STATUS`` after every job, and on a framing
bit does the following:

1. Wait until ``STATUS.busy`` reads 0. The failing job's operations have
   then all been sent, and that job is the last one counted in ``JOBS``.
   Its operations encode the beats that the block counted, which need not
   be the job that the sources meant, so the driver discards them and sends
   the job again.
2. Clear ``CTRL.enable`` if the sources need more than one step to get
   back to a job boundary, so that the block can't start early.
3. Bring the base and target sources back to a job boundary. The held
   job's bases have not been taken, since ``base_tready`` has been low.
4. Write 0x6 to ``STATUS``, which clears both bits, and set
   ``CTRL.enable`` again if it was cleared. The next load starts at W + 2
   of the W1C, or at W + 1 of the ``enable`` write if that one comes last.

A driver written for releases 1.0 to 2.0 that never writes ``STATUS``
stops for good at the first framing error in release 2.1, so it should check
``CONFIG.REVISION`` at start-up.

Memory parity (release 4.0)
---------------------------

In release 4.0 every word that DENC keeps in a memory carries parity, and
each use of a word is checked. ``CONFIG`` reads 0x00014020 with ``MATCH_LEN``
at 32: ``REVISION`` (15 to 8) is 0x40, and the new field ``PARITY`` (bit 16)
is 1. It is 0 in every earlier release, so a driver tells the releases
apart by ``CONFIG``. Nothing else in the registers, the ports or the
operation format changes, and a job whose memories return what was written
gives release 3.1's operations bit for bit.

What a failure does
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - memory
     - effect of a failing check
   * - index
     - a base's anchor index
     - the failing slot gives no candidate, and a new anchor is not stored
       over it. Only compression is lost.
   * - bank
     - a base's bytes
     - the candidate that read the failing bytes gives no copy. Only
       compression is lost.
   * - trace
     - the parse's choices
     - operations of the same job carry bit 62 set (poisoned). An entry that
       the walk-back reads marks every operation of its segment and of the
       later segments; an entry that only the forward pass reads (a literal
       inside a run, or position 255) marks its own operation and every
       later one

A job never stops for a parity failure. It sends all its operations, framed
as before, with ``ops_tlast`` on the last, even when a failing trace entry
holds a length that would have walked the segment out of range. The
operations of a poisoned job need not rebuild the target, and the ones
before the first poisoned operation do, when the memories return what was
written. The stream and every count depend
only on the job's data and injection setting, never on ``ops_tready``.

Operation bit 62
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - meaning
   * - 62
     - poisoned: a trace check of this job failed at or before the read that
       formed this operation. 0 in releases 1.0 to 3.1.
   * - 61 to 44
     - 0

Parity registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - field
     - access
     - reset
     - meaning
   * - 0x30
     - ``PARITY_STATUS``
     - 0 ``index``, 1 ``bank``, 2 ``trace``
     - W1C
     - 0 (``rst_n``)
     - a check of that class failed since the bit was last cleared
   * - 0x34
     - ``PARITY_ERRORS``
     - 31 to 0
     - R
     - 0 (``rst_n``)
     - failing checks of every class; cleared by ``CTRL.clear`` with the
       other counters, wraps at 2^32
   * - 0x38
     - ``PARITY_INJECT``
     - 0 ``index``, 1 ``bank``, 2 ``trace`` enables; 6 to 4 ``macro``;
       15 to 8 ``word``
     - RW
     - 0 (``lite_rst_n``)
     - inverts a parity bit on every write to one memory word (below)

The addresses 0x28 and 0x2C, and every address above 0x38, stay unmapped:
a read or write there gets ``SLVERR`` and read data 0 and changes nothing.
``PARITY_INJECT`` takes bytes 0 and 1 by their strobes and reads back what
was written, with its other bits 0.

A check counts once for each use of a word. The index is read once for each
target position and once for each base beat whose anchor hashes to it, so one
failing bucket can count many times in a job: up to two a position and two
a beat in each base. A bank failure counts once for each candidate that reads
it, and a trace failure once for each read of the entry (the last entry that
a segment's walk-back reads is counted twice, once as a step and once as the
operation). A failing bank halfword that a compare does not use, such as
the second row of a candidate at a 32-byte boundary, counts nothing.

Injection
~~~~~~~~~

While an enable bit of ``PARITY_INJECT`` is set, every write to the named
word of the named memory stores that word's parity with one bit inverted,
so the next check of the word fails. The three classes share ``macro`` and
``word``, and each uses the low bits that it needs:

.. list-table::
   :header-rows: 1

   * - class
     - ``macro``
     - ``word``
     - the failing part
   * - index
     - bits 1 to 0: base
     - 7 to 0: bucket
     - the slot inserted (only its parity bit; a bucket's first insert
       writes slot 1 with good parity)
   * - bank
     - bits 2 to 0: 2j for base j's even rows, 2j + 1 for its odd rows
     - 5 to 0: row pair, that is row 2 x word (even) or 2 x word + 1 (odd)
     - bytes 0 and 1 of the row
   * - trace
     - bit 0: even or odd segments
     - 7 to 0: position in the segment
     - the entry of that position in every even or odd segment

The setting is copied with the weights when a job's first base beat is
accepted and holds for every write of that job, so a write to
``PARITY_INJECT`` while a job runs acts from the next job on. A write that
takes effect on the ``clk`` edge that accepts that beat gives the job the
value from before the write. To test a
driver's handling of each class, write ``PARITY_INJECT``, run one job,
write 0 to it, run a clean job, and read ``PARITY_ERRORS`` and
``PARITY_STATUS`` after each.

What parity misses
~~~~~~~~~~~~~~~~~~

Parity catches an odd number of flipped bits in a checked word (a bank
halfword, an index slot or a trace entry). An even number in one word, a read
of the wrong word, a lost write and an upset in a flip-flop pass unseen. The
operations of such a job are not marked. Such an upset can also end a
segment's walk-back early, where release 3.1 would have run on, and the
segment then ends framed with wrong, unmarked operations.

Resets and requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears ``PARITY_STATUS``, ``PARITY_ERRORS``, the core's copy of the
setting and the poison flag, and drops the job under way as before;
``PARITY_INJECT`` keeps its value, and the next job copies it at its first
beat. ``lite_rst_n`` clears ``PARITY_INJECT``; a job under way keeps its
copy, and the next job runs without injection. The minimum lengths are those
of the table under Resets.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a failure and a W1C of its class's bit act on the same ``clk`` edge
     - the bit stays set (the failure wins, as a framing error does)
   * - a failure is counted on the edge at which ``CTRL.clear`` acts
     - the clear wins: ``PARITY_ERRORS`` reads 0 after that edge and the
       count is lost; counts on later edges are kept
   * - ``PARITY_INJECT`` written while a job runs
     - the running job keeps its copy, including its trace writes made after
       the next job's load has started; the new value acts from the next
       job's first beat
   * - ``rst_n`` in the middle of an injected job
     - the job is dropped, and status, counter and poison flag read 0; the
       next job injects again if ``PARITY_INJECT`` is still set
   * - ``lite_rst_n`` in the middle of an injected job
     - the job completes with its copy, poison and counts; ``PARITY_INJECT``
       reads 0 and the next job is clean
   * - both resets in the middle of an injected job
     - as ``rst_n``, and the next job is clean
   * - access in the first cycle after either reset
     - as under Resets: a read of the parity registers returns their reset
       values (``rst_n``) or the kept values (``lite_rst_n``), and a write
       to ``PARITY_INJECT`` is served

Scan
----

``scan_en`` is 0 in functional mode. In shift mode both clocks run at
100 MHz with ``scan_en`` at 1, and each chain shifts from ``scan_in[n]`` to
``scan_out[n]``, one bit a ``clk`` or ``lite_clk`` cycle of its own domain.
Chains never mix the two clocks. Their lengths are in the integration notes.
