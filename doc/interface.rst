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
framing bit in ``STATUS``. The job goes on as if ``tlast`` were right.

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
     - a new job's load starts only while set; a job under way completes
   * - 
     - 
     - 1 ``clear``
     - W
     - 0
     - writing 1 clears the four counters once; reads 0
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
     - a job is loading, being looked up or being sent
   * - 
     - 
     - 1 ``base_framing``
     - W1C
     - 0
     - ``base_tlast`` was wrong on some job
   * - 
     - 
     - 2 ``target_framing``
     - W1C
     - 0
     - ``target_tlast`` was wrong on some job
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
     - 5 to 0
     - R
     - ``MATCH_LEN``
     - bytes compared per candidate

Unused bits read 0. Counters wrap at 2^32. A read or write at any other
address gets ``SLVERR`` (response 2'b10) and read data 0, and changes
nothing. A write to a read-only register is ignored with ``OKAY``.

The weights are copied into the core when a job's first base beat is
accepted, so a write to them, or a register reset, never changes a job under
way.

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
     - the bit stays set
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
``LITERALS``). A framing bit is set on the ``clk`` edge after the one that
accepts the beat with the wrong ``tlast``. A ``clear`` or a W1C acts on the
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

A counter read while ``rst_n`` is low returns 0. Operations of a job
dropped by ``rst_n`` are not sent; the next job starts clean with its first
base beat. A register reset during a job does not disturb it.

Scan
----

``scan_en`` is 0 in functional mode. In shift mode both clocks run at
100 MHz with ``scan_en`` at 1, and each chain shifts from ``scan_in[n]`` to
``scan_out[n]``, one bit a ``clk`` or ``lite_clk`` cycle of its own domain.
Chains never mix the two clocks. Their lengths are in the integration notes.
