DENC design review
==================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and later read again case by case. Each row
gives the failing case that was shown, its severity, what changed, and the
bench run or flow run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A second matching slot for a base is seen only after later
       positions have issued, so a bank is read twice in one cycle or
       positions are lost.
     - serious
     - The prefetch (hash, index read, slot select) runs ahead into a
       queue and is the only part that holds. A second candidate takes one
       more lane beat behind admission; nothing behind admission stalls.
     - ``second``: two matching anchors for one base and for all four at
       consecutive positions, one cycle each, ops equal to the model
   * - The next job's target runs ahead of its base load and reads the
       previous job's anchors; lookup reads meet loader writes on the
       single-port index.
     - serious
     - The loader and the lookup own the macros in turn. The window takes
       no target beat and the prefetch starts no position before
       ``load_done``; the next load waits for the lookup's ``release``.
     - ``workload`` (back-to-back jobs with different bases), ``order``
       (target offered before its bases)
   * - With seven stages after issue the last position of a beat reached
       the parse 15 to 19 cycles after its beat.
     - serious
     - Latency counted from the beat holding byte i + ML - 1; four stages
       behind admission; the window takes a beat exactly when the position
       before its first completed one is admitted.
     - assertion in ``denc`` on every position of every run
   * - A closed clock gate hides the synchronous reset, so ``ops_tvalid``
       stays high through reset and the aborted segment is sent later.
     - serious
     - Every gate's enable is ORed with the registered reset; stream ready
       and valid outputs are gated by it.
     - ``reset_core`` with the sink stalled and the base source stalled
       mid-load; gate-level runs from random and all-ones starts
   * - A one-``clk`` pulse is missed by ``lite_clk`` and a one-``lite_clk``
       strobe acts twice in the core.
     - serious
     - Counters and sticky bits live in the ``clk`` domain and are read
       over the timed path; a command is a one-``lite_clk`` level turned
       into one ``clk`` pulse.
     - ``order`` (a job repeated with the base source one ``clk`` later,
       equal counts); ``regs`` (``clear`` acts once)
   * - Releasing a trace macro only when the emitter finishes stalls the
       parse at every second segment.
     - serious
     - A 16-entry write buffer; admission is limited by the count of
       admitted positions not yet in a macro, not by the emitter's finish.
     - ``shapes`` (job cycles of all-literal and copy-rich targets)
   * - A walk-back step through a capture flop takes two cycles and pushes
       a job of one-literal, 4-byte-copy segments past 5,500 cycles.
     - serious
     - The step forms the next trace address from the macro's read data
       combinationally, the one such path.
     - ``shapes`` (one-literal, 4-byte-copy target); the path's slack in
       the timing reports
   * - Rows come in bank order, so for p = 40 the odd row 1 and even row 2
       are compared in the wrong order.
     - serious
     - The lane orders the pair by the parity of r before aligning.
     - ``rows`` (odd and even rows at every p mod 32)
   * - One column of four index macros needs 198 um against a core of
       about 181 um.
     - serious
     - Two columns of two between the lane pairs.
     - the floorplan run and the floorplan check
   * - Revision B's outline is 1.44:1, not 1.6:1.
     - none
     - Not taken. Revision B is revision A made one tenth narrower with
       the other pins fixed, so its ratio follows from revision A's.
     - the README's outline figures
   * - Positions 4093 to 4095 have no full anchor.
     - minor
     - No index read is made there; they take literals only.
     - every run, ops equal to the model
   * - A bucket's stale or power-up contents are read as an anchor.
     - minor
     - Per-bucket flags cleared at each load; the first insert writes
       slot 1 as empty.
     - ``workload``, ``collide``; gate-level runs from random starts
   * - Anchors 509 to 511 address even row 64, which wraps.
     - minor
     - The count is limited by 4096 - p.
     - ``rows``
   * - ``target_tlast`` on the wrong beat ends a target early.
     - minor
     - The target is counted in beats; ``tlast`` sets a sticky bit.
     - ``regs``
   * - A sink stall within the last reads of a segment lets admission run
       on until the write buffer overflows and entries are lost.
     - serious
     - Admission counts every admitted position not yet written into a
       macro and stops at the buffer's depth, whatever the emitter does;
       the emitter starts a segment only when all its entries are written.
     - ``segment_stall`` (100-cycle sink stalls after each of the last 16
       operations of a segment); assertion on the buffer
   * - Two anchors of one bucket in consecutive beats both read the
       bucket before either writes it, so the second overwrites the first.
     - serious
     - Each insert takes the previous beat's new word and flag when both
       use the same bucket.
     - ``rows`` (a base of zeros keeps anchors 0 and 1), ``collide``
   * - The latency bound fails at the tail, where the last beat completes
       39 positions, and at the start, where the target enters during the
       load.
     - serious
     - ``target_tready`` stays low until the load ends; after the last
       beat the window takes virtual beats at the normal pace, and each
       tail position is timed from the beat holding its byte i + ML - 1.
     - assertion in ``denc``; ``order``

Release 1.1: the loader's clock gate
------------------------------------

The change to the loader's gate enable was worked through case by case by a
reader who had only the specification, the interface description and the
change's plan. The review ran while the patch was being written, and none
of its findings changed the patch. It found no case in which a port or a
register differs from release 1.0. Bench runs are those of the port-level
bench on the patched RTL (``make eco-bench``, and sign-off's bench and
gate-level runs on both ECO netlists); ``gating`` is the patched probe
bench's run (``make eco-probe``).

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - The late ``base_tvalid`` now reaches the gate's enable, which is
       timed against the gate's own clock pin, earlier than the loader's
       flops; the check is new, for hold too.
     - minor
     - The ECO stage reports the enable's slack. At SS setup it is
       +198.6 ps on revision A and +153.6 ps on revision B, at FF hold
       +176.7 and +195.0 ps, so the fallback of an enable without the
       input was not needed.
     - the ECO stage's gate report; sign-off's slack check on both ECO
       layouts
   * - A base beat in the first cycle after an idle stretch, with the
       gate closed.
     - none
     - ``ready`` keeps toggling on the free clock, so ``base_tready`` keeps
       its phase; ``accept`` opens the edge that takes the beat and the
       pipeline flags open the six after it.
     - ``gating``: the first beat is taken at the first edge that samples
       it with ready high, at the same edge as on release 1.0's RTL
       (``make eco-probe-fault``); ``workload``
   * - A beat in the cycle at which ``CTRL.enable`` is set or cleared.
     - none
     - The state machine, ``ready`` and the flag clear stay on the free
       clock; the first load cycle is opened by the flag clear.
     - ``regs``, ``order``
   * - A reset of either domain while the loader waits, and in mid-load.
     - none
     - The registered core reset stays in the enable, so flags and strobes
       clear at the same edge as before; ``lite_rst_n`` does not reach the
       loader.
     - ``reset_core``, ``reset_lite``, ``reset_both``; ``gating`` checks the
       gate open through the registered reset (fault
       ``eco_gate_no_reset``)
   * - Back-to-back jobs with no idle cycle.
     - none
     - With the source never stalling, the loader makes the same edges as
       in release 1.0.
     - ``workload``
   * - ``base_tvalid`` dropping between beats, for one ready cycle or many.
     - none
     - The row quarter and anchor bytes hold on a closed edge and are read
       only after the next beat taken overwrites them; the gate closes
       seven edges after the last beat.
     - ``gating``: closed through two mid-load waits, open on every edge
       that takes a beat and the six after it (fault
       ``eco_gate_no_pipeline``); ``collide``, ``weights``
   * - A strobe set from the last pipeline stage would stay high once the
       gate closes.
     - none
     - No strobe is set from the sixth stage: the index and row strobes
       and the drop increment are set from the first to fifth stages and
       cleared on edges that the next stage's flag opens.
     - ``gating``; ``collide`` (``DROPPED`` against the model)
   * - Index forwarding across a gap, and job n + 1's first beat in the
       bucket of job n's last.
     - none
     - A stale forward after a gap supplies the word already in the
       macro; across jobs the forward register is only loaded by inserts.
     - ``collide``, ``rows``
   * - Job weights written during a wait, at beat 0's acceptance and
       after it.
     - none
     - The copy loads only on open ready edges with beat index 0, and the
       last such edge is beat 0's accepting edge, as before.
     - ``weights``
   * - The bucket flag clear at the start of a load with no beat offered.
     - none
     - The flag clear is a term of the enable.
     - ``workload``, ``collide``
   * - The end of the load and the handover.
     - none
     - The gate is open in the finish state and on the last index write;
       ``load_done`` and the state are on the free clock.
     - ``workload``
   * - A wrong ``base_tlast`` on a beat taken after a wait.
     - none
     - The check needs only the accepting edge, which is open, and the
       framing bit is on the free clock.
     - ``regs``
   * - Scan shift and capture with the new enable.
     - none
     - The gate's test enable is ``scan_en``; no flop is added, so the
       chains are unchanged.
     - ``gating``'s scan stretch (fault ``eco_gate_no_scan``); the scan
       flush on both ECO netlists
   * - An unknown ``base_tvalid`` in the four-state runs reaches the
       gated clock.
     - none
     - In release 1.0 it already reached the state through ``accept``;
       the benches drive it from reset.
     - four-state bench and probe runs; the reset check from an all-X
       start on both ECO netlists
   * - The ECO netlists are not equivalent to release 1.0's.
     - minor
     - Each ECO netlist is proved against the patched RTL, and revision
       B's against revision A's.
     - sign-off's equivalence checks of both ECO configurations;
       ``make revb-eco-equivalence``
   * - The workload never waits, so it does not show the saving.
     - minor
     - Power is also measured over the workload run's idle stretch with
       ``CTRL.enable`` set, on both releases' layouts.
     - ``make idle-power``
   * - The clock gating section of the specification says that the
       loader's gate stays open while it waits.
     - minor
     - The section describes both releases' loader gates.
     - ``gating``
