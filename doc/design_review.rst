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

Release 2.0: the 900 MHz grade
-------------------------------

The plan for the 900 MHz grade (the specification's section on it) was
worked through case by case before the first layout run, by a reader who had
only the requirements, the specification and the release's plan. The rows
below give each case as found, its severity, what the layout did about it,
and the run that covers it. Figures named "first trial" are from the first
routed layouts of the grade (run a14 for revision A, b11 for revision B);
sign-off figures are those of runs a15 and b12, at SS for setup and FF for
hold.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ``base_tvalid`` into the loader gate's enable is captured at the
       gate's own clock pin, about 90 ps ahead of the mean arrival from which
       the 500 ps budget counts, so release 1.1's layouts would miss by 79 ps
       (A) and 124 ps (B) at 1.111 ns. Placement on ideal clocks does not see
       the 90 ps.
     - blocking
     - The enable cone is synthesized with the rest at the synthesis margin
       and placed timing driven, next to the west pins, not patched into a
       placed layout. After the tree the path had +92.4 ps in the flow's
       report on A, and it is not among the worst paths of either
       revision's sign-off. No latency was set for placement.
     - sign-off's slack check on both revisions
   * - ``ops_tready`` to the emitter is at -17.4 ps by its own SS figure,
       and release 1.0's path carried two HB1xp67 hold cells (65 ps) on the
       port stem.
     - major
     - The ECO hold margin of 8 ps in place of 15 ps; the stem carries no
       hold cell in the first trial. It stays the worst path of revision A:
       +129.4 ps in sign-off, and +93.6 ps on revision B.
     - sign-off's slack check, both revisions
   * - Target inputs keep about +31 ps only while the window and lookup stay
       next to the target pins.
     - minor
     - The macros and pins keep release 1.0's places; the target paths are
       not among the worst ten in the first trial.
     - sign-off's slack check
   * - The reset-gated ready and valid outputs and ``scan_en`` have no
       figure in the plan.
     - minor
     - Sign-off holds ``scan_en`` at 0 in functional mode by case analysis.
       ``base_tready`` and ``target_tready`` from the registered reset were
       at +39.1 and +47.0 ps at placement on ideal clocks and are not among
       the worst paths after the tree.
     - sign-off's slack and constrained checks
   * - The AXI4-Lite ports lose 278 ps at 450 MHz, not 139 ps, so the
       plan's "above +170 ps" would end at -108 ps.
     - major
     - The specification's table now gives the sign-off figures: the worst
       ``lite_*`` input path was +589.5 ps at 2.5 ns (release 1.0, A), so
       about +311 ps at 2.222 ns. The worst ``lite_*`` path in sign-off is
       +303.4 ps on revision A.
     - sign-off's slack check
   * - Paths between ``lite_clk`` and ``clk`` lose 139 ps and have no figure
       in the plan, and the clock plan covers ``clk`` only.
     - major
     - Release 1.0's worst crossing path (``transport_valid`` to the read data
       register, +387.4 ps) gives about +248 ps. The ``lite_clk`` tree is
       delayed at its trunk end to the mean arrival of ``clk``, as in release
       1.0, and the clock check holds both clocks' skew.
     - sign-off's slack check; the clock check on both layouts
   * - Every endpoint below +139 ps at 1.25 ns fails on the same layout, not
       only the five named paths.
     - major
     - The grade is laid out anew from a netlist synthesized at 891 ps, so
       every path is rebuilt rather than carried over; the first trial's
       worst paths are the ones listed in its record.
     - the first trial's reports; sign-off's slack check
   * - The parse recurrence has no figure and cannot be retimed.
     - major
     - Synthesis met the 891 ps estimate; the recurrence is not among the
       worst paths at placement or after routing.
     - the synthesis report; sign-off's slack check
   * - The lane compare ends near +9.4 ps at best on the clock shift alone,
       inside the error of the macros' typical-only view.
     - major
     - The compare is rebuilt by the synthesis margin; the clock shift is
       margin. Its figures rest on the typical view and are marked as
       estimates.
     - sign-off's slack check on the ``res_len`` endpoints
   * - Moving a macro's clock earlier costs setup on every path into it,
       and "closest without passing" has no lower bound.
     - major
     - The lead is bounded by the setup slack of the paths into the macro
       less 30 ps, and a macro must land within 20 ps before its target.
       Without that window one bank went 110 ps ahead and the clock check
       failed (run a15's record); with it the skew is 41.3 and 43.5 ps.
     - the tree stage's log; sign-off's slack check
   * - The macro clock rule could hang a macro on a net under another gate,
       which would lose edges without any timing report showing it.
     - blocking
     - Candidate nets are only those that reach the ``clk`` port through
       buffers alone, and a macro whose buffer is on any other net is kept.
       All 14 macros hang on the ungated tree.
     - the tree stage's log; sign-off's bench and gate-level runs on the
       final netlist
   * - Hold out of the macros at FF loses the clock shift, on typical-only
       views.
     - major
     - The macros' read delay is about 240 ps at SS; no hold path out of a
       macro is among the worst in sign-off. The hold figures are
       estimates.
     - sign-off's hold check at FF and SS
   * - The emitter walk-back between the trace macros, where no clock shift
       helps, may have no window between hold at FF and setup at SS.
     - blocking
     - In the first trial the two directions had +101.8 and +110.2 ps of
       setup on A in the flow's report, with hold met, so the window exists.
       It is revision B's worst path in sign-off, at +85.9 ps. No exception
       is used.
     - sign-off's slack check, both revisions
   * - The 8 ps hold margin rests partly on a figure without a report, and
       was measured on release 1.0's tree.
     - minor
     - Measured again on the first trial: the flow's hold at FF was +11.4
       (A) and +11.7 ps (B) against sign-off's +11.2 and +11.6 ps; on runs
       a15 and b12 sign-off read +11.3 and +11.5 ps.
     - sign-off's hold check at FF
   * - IR drop at the scaled macro powers has no figure for revision B.
     - minor
     - Revision B's release 1.0 drop was 1.15% (VDD) and 2.08% (VSS), below
       the 2.67% at which 9/8 would pass 3%. Sign-off read 1.29% and 2.32% on
       both revisions of release 2.0.
     - sign-off's IR check on both revisions
   * - The spare flops' clock is not stated, and free cells may be removed
       or split by later stages.
     - major
     - The spare flops' clock, data, scan and enable pins are tied low,
       so they are unclocked and join no tree. Ties and tie nets are
       dont_touch after the first trial showed repair splitting the flops'
       ties, one per pin. The floorplan check counts the spare cells on both
       final layouts.
     - the floorplan check's spare count; sign-off's constrained check
   * - The spares meet equivalence, revision B's register matching and the
       reset check.
     - major
     - The equivalence check of the placed netlist passes with the spares
       (dropped as unobservable). Revision B removes revision A's spares and
       adds its own under the same names.
     - ``make equivalence-900`` and ``revb-equivalence-900``; the reset
       check on both final netlists
   * - Releases 1.0 and 1.1 may not rebuild to their figures if a shared
       script changes.
     - major
     - Every change is a setting whose default is release 1.0's; release
       1.0's layouts were rebuilt with the changed scripts and compared
       file for file.
     - ``make signoff`` on every configuration
   * - Revision B's placement trial on ideal clocks cannot see the gate and
       macro clock effects.
     - major
     - Revision B was taken through the tree and routing before revision
       A's netlist was accepted: +51.0 ps in sign-off in the first trial,
       +85.9 ps in run b12. Its start
       utilization from revision A's netlist of the grade is 48.1%.
     - revision B's sign-off run
   * - Pin comparison and documents: antenna figures could differ, and the
       interface description gives only the 800 MHz clocks.
     - minor
     - The kit has no antenna rules, so the abstracts carry none; the pins
       are compared by name, layer and shape. The interface description
       and the specification give both grades' clocks.
     - ``make abstract-pins-900``

Release 2.1: the stop after a framing error, in metal alone
-----------------------------------------------------------

Three faults were found in the plan of release 2.1 before it was written
down, and the plan folds them in; they are the first three rows. The plan
was then worked through case by case by a reader who had only the
requirements, the specification, the interface description, the plan and
the two gate lists, and who ran no tool. That reading started after the
first trial route of the change on revision A (which had shown timing,
equivalence and routing) and ended before the sign-off runs; its findings
changed the stage before those runs, as the rows say. Sign-off figures are
those of the release 2.1 runs in the run records.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ORing the bare 0x24 decode into ``r_data`` corrupts a pending read:
       a ``JOBS`` read accepted at edge L0, then 0x24 held with ``arready``
       low, returns ``JOBS | 0x2100`` at L1.
     - major
     - The term is ``ar_accept`` and the decode, as AO22 into the next
       value of ``r_data[8]`` and ``r_data[13]`` ahead of their hold
       cells. The reader checked that an accepted 0x24 reads 0x00002120
       and a held one leaves the response unchanged.
     - the patched bench's held-0x24 read; sign-off's ``equiv`` and ``rtl``
   * - A metal change checked only against a rebuild of release 2.0 does
       not show that it still fits the delivered base layers.
     - major
     - A committed digest of each revision's delivered cells (instance,
       master, origin, orientation, fill included) and of its wiring, from
       the build of release 2.0's release commit, is compared with the
       rebuilt start before the change, which stops on any difference. The
       reader noted that the digest holds no mask geometry beyond the DEF
       (a kit's cell layout changed under the same name would pass); that
       stays open.
     - the stage's base step; ``make metal-base-fault`` (one filler moved)
   * - A framing bit set on the edge at which the loader leaves its wait
       was asked for as a test case, but it cannot occur.
     - minor
     - The interface description shows why (at least 40 edges apart for
       a target error, over 4,000 for a base error); the bench asserts
       that the loader never leaves its wait while an error is on its way
       to ``STATUS``, and the W1C-meets-error case is tested inside one
       job. The reader noted that the margin rests on ``MATCH_LEN`` = 32.
     - the patched bench
   * - The plan keeps M1, but every new pin connection needs an M1-to-M2
       via, and the spares' outputs had none.
     - blocking
     - M1 cannot be kept: the eight outputs need new vias, and the router
       moved a few more on the touched nets' pins. The configurations
       freeze M5 to M9 with the base layers; the specification and the
       integration notes say which masks change (M1 to M4, with V1 to V3).
     - sign-off's frozen check on both layouts
   * - The digest holds cells, not mask geometry, and must come from the
       delivered layout rather than a later rebuild.
     - major
     - The digest now holds the wiring sections of the DEF as well, and
       both digests were taken from a clean build of release 2.0's release
       commit. No GDS XOR against a delivered GDS is made, since no
       delivered GDS is kept apart from the build; listed as open.
     - the stage's base step
   * - Touched nets routed whole change the timing of every existing load
       on them (``ar_accept``, the address bits, the flops' QN nets).
     - major
     - The stage keeps each touched net's wires, cuts them back only from
       the pins that left the net, and adds the new branches; a moved pin
       takes its own wire. Sign-off's worst setup and hold are those of
       release 2.0 to the picosecond on both revisions.
     - sign-off's slack check; the run record's before-and-after table
   * - The gate lists are applied without checking them against each
       revision's netlist: names, moved pins' sources and polarities.
     - major
     - The stage stops on any net or pin that the layout lacks, and the
       equivalence of the edited netlist with the resynthesized RTL decides
       function and polarity before any routing. Revision B's list was
       derived from its own netlist (its address nets and its enable path
       differ from A's); the reused names are nets that B kept from A's
       netlist. A per-net check of polarity by cone was not added.
     - the stage's equivalence step; ``make metal-mapping-fault``
   * - The equivalence reference is a fresh synthesis, and revision B's 2.1
       netlist is never compared with revision A's.
     - major
     - Sign-off's ``rtl`` check compares each final netlist with the
       patched RTL itself, and ``equiv`` with the resynthesized one.
       ``make revb-equivalence-21`` proves B's 2.1 netlist equal to A's,
       register by register.
     - sign-off's ``rtl`` and ``equiv``; ``make revb-equivalence-21``
   * - The slack table lists endpoint figures, not the paths through the
       new gates, and leaves out shift mode.
     - minor
     - The table gives the worst path through each new gate's output at
       both corners. Shift mode is timed by sign-off, which passes.
     - sign-off's slack check in both modes
   * - The interface does not say which wins when a framing error or a W1C
       meets the other domain's reset.
     - minor
     - The reset wins in both cases: ``core_reset`` clears the bits on the
       edge it is seen, and a W1C whose command would load on an edge at
       which ``lite_reset`` is high is lost. The interface description says
       so.
     - reading of the RTL; the patched bench's reset cases
   * - ``start_enable`` is a new long net driven by a NOR2x1.
     - minor
     - On A the NOR2 drives the kept branch of release 2.0's ``enable``
       (about 120 um); slew and load pass sign-off's electrical check. On B
       the NOR2 drives the first repair inverter beside the registers, and
       the long branch keeps its inverters.
     - sign-off's electrical check
   * - The spares taken are not recorded, and the specification's
       distances may not match what is built.
     - minor
     - The stage writes each spare taken with its place and distance, the
       specification's table is taken from that file, and the floorplan
       check lists used and free spares.
     - ``make check-floorplan-21-a``, ``-b``
   * - A rebuild that does not reproduce stops the change with no way on.
     - minor
     - The flow repeats exactly at a fixed thread count: two clean builds
       of release 2.0 on this machine gave identical final DEFs. A
       mismatch fails the run, and nothing is re-baselined.
     - the release run from an empty build folder
   * - The project's own checks are not planned for the 2.1 netlists.
     - minor
     - ``make signoff-21`` runs the floorplan check with used and free
       spares, scan shift, reset from X, clock tree, SLVT share, views,
       abstract pins and east pin order on both layouts.
     - ``make signoff-21``
   * - One reset case in the interface mixes ``lite_clk`` and ``clk``
       edges.
     - minor
     - The case now counts in ``clk`` edges, with E a ``clk`` edge at which
       ``lite_clk`` also rises.
     - the interface description

Release 3.0: revision C
-----------------------

The plan of revision C was reviewed before layout by a reader who had the
requirements, the plan, the locked limits and release 2.0's scripts and run
records, and who recomputed the outline's budgets from the kit's macro sizes
and the floorplan script's settings. The four rows below are the faults that
this review found, each folded into the plan before work started. The first
outline route and a first trial from placement to the final layout ran
before the specification's section on revision C was written down. Rows
from a later reading of that section are added after these four. Timing
figures are the flow's own at SS from that first trial unless they are
called sign-off's, which come from the first sign-off run of revision C on
the same final layout. Figures of paths through the macros and of IR drop
rest on the macros' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - The east column was budgeted at 20 um and is about 16 um. A lane cell
       is 90.5 um and the index zone 31.36 um, so lane 3's halo ends about
       222 um into a 237.3 um core, and with the trace macros at revision
       B's place the strip beside them is about 5.5 um, under the 10 um
       minimum row piece. The emitter, which revision B keeps beside the
       trace macros, has no rows there.
     - major
     - The specification derives the width by column from the script's
       settings: lane 3's halo ends at x = 222.09 um, the trace column
       stands at 231.12 to 239.48 um, and the 6.87 um strip between them
       holds no rows. The trace macros are stacked flush with the north-east
       corner, pins west, and the operation pins stand south of the stack
       beside the emitter's strip. The west gap is not trimmed, because that
       would give only a 10.11 um strip and would move the index zone from
       under the target pins and index 0 and 2 off their second M5 straps.
       The walk-back is budgeted with its wire, about 180 um of net on the
       worst path. It had +22.6 ps at placement and +101.9 ps on the final
       layout.
     - the place stage's ``place_timing.rpt`` of the first trial
       (+22.6 ps); sign-off's slack check on revision C, first sign-off run
       of revision C (walk-back +109.5 ps at SS, the block's worst path
       +71.4 ps)
   * - At 36,500 um2 the fixed width of about 230.4 um exceeds the core at
       1.5:1 by 0.8 um, and 1.7:1 frees only about 14 um while taking
       4.5 um from the north strip, so the fallback from 1.5 to 1.7:1
       cannot absorb wider channels. Revisions A and B already routed their
       channels at or near capacity.
     - major
     - The range is 1.6 to 1.7:1, and the die is 1.6:1 at the area limit,
       241.65 x 151.02 um. One global route of the outline with revision
       A's channel settings ran before the first placement trial, beside the
       same route of revision A's floorplan: 80 tracks over the capacity
       less the reserve against 246, the lane channels' M3 at 79 to 96%
       against 82 to 96%, the row gap 65 gcells into the reserve against
       196, the index channel 2 against 22. No channel or row gap is
       narrowed. A die that routing cannot fit is a miss to record after
       three attempts, never a moved limit.
     - ``make outline-route-revc``; the first trial's timed route (four gcell
       edges into the reserve, all in the row gap, and no detailed route
       violation); sign-off's routing check, first sign-off run of revision
       C
   * - The IR drop was estimated by scaling with core area, which gives
       about 3.2% on VSS, yet revision B's smaller core measured 2.32%. The
       worst point sits on an 8.36 um index macro crossed by one VSS strap
       against two VDD straps, and revision A's feed list puts its top row
       (y = 153.36 um) off revision C's die.
     - major
     - The M5 pairs move from an offset of 0.3 um to 3.74 um
       (``PDN_M5_OFFSET``), so that every index and trace macro is crossed
       by two straps of each net (revision A: 2/1, 1/1, 2/1, 1/1, 1/2 and
       1/2). No strap is widened unless revision C's own IR map shows drop.
       The feed list is written from revision C's own straps by revision
       A's rule, three points on each of the 22 M9 straps at y = 23.76,
       66.96 and 110.16 um.
     - sign-off's IR check on revision C, first sign-off run of revision C:
       VDD 1.57% at the upper trace macro (x = 235.30, y = 127.01 um), VSS
       2.12% at index 1 (x = 120.93, y = 25.10 um), against revision A
       2.1's 1.29% and 2.32%, estimates
   * - Spreading the pins over revision C's shorter edges would put base
       3's pins into the north strip and base 1's into the row gap, while
       all of revision A's 259 west, 67 north and 135 south pins fit the new
       die at their places. The east edge is the one that the trace stack
       covers.
     - minor
     - The west, north and south pins keep revision A's layers and
       coordinates along their edges (``PINS_FROM_EDGES``), the north pins
       on the new north edge. The 67 operation pins keep revision A's order
       at 0.48 um pitch south of the trace stack, from y = 13.31 to
       44.99 um.
     - the floorplan check's pin comparison with revision A
       (``make revc-pins``) on the first trial's final layout: 259 west, 67
       north and 135 south pins kept, the 67 operation pins in order
   * - The outline route shows what the channels use, not what they need, and
       its placement had no timing, clock tree, repair buffers or hold cells.
       The row gap's worst gcell is at 114% of the capacity less the reserve
       and the index channel's at 100%, so neither has headroom. At 1.6:1 and
       36,494 um2 the die is as tall as the limit allows, so any height the
       row gap needs comes out of the north strip. The basis of the lane
       channels' 79 to 96% of M3 is not stated (as a share of all tracks it
       would be 105 to 128% of the capacity less the reserve, above the row
       gap). The route gives no reserve figure for the north strip, whose M3
       use rose from 21% to 48%, or for the 11.19 um passage between lane 3's
       odd bank (east edge at x = 219.93 um) and the trace stack
       (x = 231.12 um), which carries the lower trace macro's pin wiring
       beside lane 3 and the walk-back's 52 and 51 um nets. Nothing supports
       the sentence that the height a narrower row gap would free is not
       needed, and the first trial's routed figures are not given.
     - minor
     - The specification now states the basis of each figure. The outline
       route's shares are the route guides' length over the zone's tracks
       less the reserve, and a guide covers a whole gcell wherever a net
       enters one, so the lane channels' 79 to 96% is a guide measure and
       not the wires' share. The first trial's figures by zone are added. Its
       timed global route put four gcell edges into the reserve, all in the
       row gap at x = 65 to 98 um, one track each (worst 8 on 7), and none
       in the north strip, the index channel or the passage beside the
       trace stack. The detailed route ended with no violation. Its wires
       take 21 to 30% of the lane channels' M3 tracks (revision A 2.1: 25
       to 36%), 16% of the north strip's and 8% of the passage's (13% of
       its M5). The sentence on the row gap now rests on these figures: the
       north strip, which would get the height, has no gcell in the reserve
       in either route, and the row gap, the one zone that reaches the
       reserve in the first trial's route, is not narrowed.
     - the route stage's ``route_congestion.rpt`` and ``route_drc.rpt`` of
       the first trial (``make final-revc``), with its final DEF's wires
       counted by zone (``make route-zones-revc``, and ``make
       outline-route-a`` for revision A's); ``make outline-route-revc`` for
       the untimed comparison; sign-off's routing check, first sign-off run of revision
       C
   * - The width budget cannot be recomputed from its stated settings. It puts
       the macros on a 2.16 um grid, but only their y coordinates and the
       trace column's x (231.12 um) lie on it. Lane 0's banks at x = 7.560 and
       64.800 um follow from the margin and the 5.4 um west gap, and 102.384,
       116.748, 129.438 and 186.678 um are multiples of the 0.054 um site
       only. Snapping x to the grid would move lane 0 to 6.48 or 8.64 um and
       shift each column after it.
     - minor
     - The specification now says that every macro's y lies on the 2.16 um
       grid from the die's corner and every x on the 0.054 um site only. The
       lane and index columns take x from the margin, the west gap, the
       macro widths and the channel settings, each rounded to the site, and
       the trace column takes the core's east edge less its width. Only
       64.800 and 231.120 um fall on the 2.16 um grid, by chance. The width
       table follows from these settings.
     - the specification's macro table against the first trial's floorplan
       log, whose 14 places it matches
   * - The walk-back's +101.9 ps is one placement's measurement, and no later
       run is held to it. Its worst pair is the upper macro to its own
       address, although the step logic stands beside that macro's read pins
       (cells at x = 220 to 229 um and y = 114 to 134 um, pins at y = 105.9 to
       122.3 um), because one gate sits in the row gap beside the lower macro
       and adds nets of 52 and 51 um. The lower macro's pairs (+122.2 and
       +123.1 ps) need 40 um or more of wire up to the step logic and back
       while it stays in the north strip, so the order of the four directions
       is set by where that one gate lands. The table folds the wire into
       545.2 ps for 16 gates and gives only its own 17 ps, not the delay its
       load adds. The stage figures do not reconcile. The path had +22.6 ps at
       placement, before the two HB1xp67 (133.9 ps) on the address pin
       existed, and +101.9 ps on the final layout with them, a gain of about
       213 ps on the rest of the path that the section does not explain.
       Placement timed with more than the 40 ps of setup uncertainty would
       explain it, but the section does not say so.
     - minor
     - Not done: the placement region, which is a change of the placement
       script. The measured slack does not call for it. Sign-off reads the
       worst direction at +109.5 ps at SS, and the block's worst path is
       ``ops_tready`` at +71.4 ps. From routing on every direction has
       100 ps or more. The specification now gives the wire its own line
       (182 um of net, 17.1 ps of its own delay and 122.2 ps with the load
       it adds, against the same path timed with pin loads alone), the four
       directions at placement, clock tree, route and final (+22.6, +71.7,
       +98.6 and +147.7 ps at placement, +101.9, +105.9, +122.2 and
       +123.1 ps final), and each stage's setup: 40 ps of setup uncertainty
       at every stage and in sign-off, and at placement ideal clocks,
       estimated wires and no setup repair yet. The stage figures reconcile.
       One of the two HB1xp67 was already on the address pin at placement,
       the clock tree stage's setup repair took 144.5 ps off the step logic
       (its NAND2 upsized, a 25-load inverter split), and the ECO stage's
       delay cell took 21.4 ps (+123.3 ps after routing). Not done either: a
       report of the four directions by the stages themselves, which is a
       script change. The figures were read from each stage's database with
       that stage's own setup.
     - the place, clock tree, route and final databases of the first trial,
       each timed with its stage's setup; sign-off's slack check on
       revision C, first sign-off run of revision C (+109.5 and +114.3 ps
       for the upper macro's two directions)
   * - ``ops_tready`` is the first trial's worst path (the ten worst, +64.2 to
       +78.5 ps, all end in the emitter's queue). That is 65 ps below revision
       A's +129.4 ps and 29 ps below revision B's +93.6 ps in release 2.0's
       sign-off, although the pins (x = 241.65 um, y = 13.31 to 44.99 um) now
       stand within 20 um of the queue's rows (x = 222.09 to 239.49 um). The
       section gives no cause. The other port groups have no figure at all:
       the target inputs, now 2.2 to 37 um from the north strip's rows, and
       ``base_tvalid`` into the loader gate's enable, release 2.0's blocking
       case, which placement on ideal clocks misses by about 90 ps. The place
       stage's worst path, in the loader at -17.9 ps, is not named.
     - minor
     - No layout change, because every port meets its budget. Sign-off reads
       ``ops_tready`` at +71.4 ps (revision A 2.1: +129.9 ps). The
       specification now names the cause from the path reports. Distance is
       not it: the 114 register inputs that ``ops_tready`` reaches lie 15 um
       from the pin on average and 47 um at most (revision A: 36 and 65 um).
       Of the 54.6 ps lost in the flow's timing, 31.3 ps are delay cells on the
       input (an HB1xp67 as input buffer and an HB2xp67 from hold repair,
       100.0 ps against 68.7 ps), 25.2 ps the worst register's logic (the
       queue count's increment) and 9.6 ps its setup time. The queue's clock,
       47.0 ps ahead of the mean arrival against 58.0 ps, gives back
       11.0 ps. The delay cells serve hold at FF, where the queue's clock
       arrives 21.8 ps after the mean arrival. Each port group's worst path
       at SS is given with its pin-to-register distance, among them
       ``base_tvalid`` to the loader gate's enable at +123.9 ps over 171 um,
       and the loader path at placement is named (``u_loader/s2_sum[33]``
       to ``u_loader/idx_addr[15]``, -17.9 ps, +54.0 ps after the clock tree
       stage).
     - sign-off's port timing on revision C, first sign-off run of revision
       C (``ops_tready`` +71.4 ps, the other groups +123.9 ps or more); the
       final stage's database for the breakdown
   * - The IR plan changes only the M5 straps over the narrow macros, while
       the feed and the load change much more than between revisions A and B.
       Revision C's 22 M9 straps with three rows give 66 feed points, against
       about 104 on revision A (26 straps at the same pitch, four rows), for
       the same netlist and macro power, so each point carries about 1.6 times
       the current. The last row (y = 110.16 um) leaves 38.7 um of core above
       it, where revision A's top stretch was 21.3 um and its fourth row
       (y = 153.36 um) ran through its north strip. That strip now holds the
       window, lookup, parse, trace write buffer and most of the emitter in
       7,899 um2 of rows (226.8 x 34.83 um), against about 16,900 um2 in
       revision A (278.64 x 60.75 um), and its M3 use rose from 21% to 48%. No
       VDD M9 strap lies east of x = 222.16 um, so the upper trace macro
       (x = 231.12 to 239.48 um, top 37.7 um above the last row) draws VDD
       sideways through M8 from the strap 9 to 17 um west of it. The worst
       point is therefore likely to move to the north-east corner on VDD,
       which the plan does not address, and no revision C figure is given
       although the first trial's final layout exists. The 2/2 count is also
       close. The only pair arrangement consistent with revision A's 2/1 on
       index 0 and 2 puts each VSS strap 0.192 um east of its VDD strap, and
       then the second VSS strap on index 1 and 3 ends only 0.1 to 0.16 um
       inside their east edge (x = 125.108 um), near the strap at index 0's
       edge that revision A's table did not count. The new top's feed phase is
       not fixed either. A first row more than 17.1 um above the core's south
       edge leaves three rows and up to 43.2 um unfed at one end.
     - major
     - Sign-off's IR check ran on the first trial's final layout with the
       66-point list, 33 points a rail. The worst VDD point did move to the
       north-east corner, onto the upper trace macro (x = 235.30,
       y = 127.01 um), at 1.57% (revision A 2.1: 1.29%, on index 1). The
       worst VSS point stays on the index column, on index 1 (x = 120.93,
       y = 25.10 um), at 2.12% (revision A 2.1: 2.32%, on index 0). Both are
       within the 3%, so none of the three remedies is taken, and the
       specification states both points as estimates. The strap table now
       counts the vias: each narrow macro has 110 M4-to-M5 vias on each
       net, 55 on each of its two straps, the VSS strap 0.16 um inside the
       east edge of index 1 and 3 included (revision A: 55 on a net with one
       strap). Not done: the check with the feed rows at the worst phase of
       the top's 43.2 um pitch, which needs a second feed list and another
       IR run. The specification states the phase that the figures hold for
       (rows at y = 23.76, 66.96 and 110.16 um) and that a top feeding at
       another phase must check the drop again.
     - sign-off's IR check on revision C, first sign-off run of revision C
       (VDD 1.57%, VSS 2.12%); the check at the worst phase is not run
   * - The hold need at the macro inputs is not planned. The specification
       gives the macro's 50 ps hold time only in the walk-back section, and
       does not say that the typical-only view applies it at SS and FF alike
       or how the derate acts on it. At FF a short path into a macro must then
       arrive at least 60 ps after the macro's clock (50 ps and 10 ps of
       uncertainty), less the macro clock's early lead, and the ECO stage
       repairs it to 68 ps. In the first trial two HB1xp67 on the upper trace
       macro's address pin meet this for the write position, and the walk-back
       passes through them: 133.9 ps at SS, more than its whole slack of
       +101.9 ps. The section gives no count of delay cells at macro pins (the
       ECO stage added 752 cells, from 49,394 to 50,146), and the 8 ps margin
       comes from revision A's and B's offsets, with none measured on revision
       C.
     - minor
     - The specification's revision C section now has a hold margin part
       that states the need once. The views put a 50 ps hold time on every
       macro input, and the derate acts on the macros' delays, not on their
       checks, so the 50 ps holds at SS, TT and FF alike, and a path into a
       macro must arrive 60 ps after its clock at FF (68 ps with the ECO
       stage's margin). Sign-off's worst macro input hold is +21.2 ps at FF
       and +112.2 ps at SS. The final layout has 1,956 delay cells directly
       ahead of macro inputs (1,659 at banks, 286 at index macros, 11 at
       trace macros), 67 of them from the ECO stage's 752. Not done: moving
       the trace address's delay onto the write position's branch, and a
       count by macro type in the ECO stage's report, both script changes.
       The ECO cell on the walk-back costs it 21.4 ps, and the walk-back
       keeps +109.5 ps in sign-off. Revision C's offset at FF was read from
       its first sign-off: sign-off's worst hold is +10.8 ps against the
       flow's +11.5 ps, and the worst register path reads +11.5 ps in both.
       Sign-off's +10.8 ps covers the top's 4 to 6 ps, so 8 ps is kept.
     - sign-off's hold check at SS and FF on revision C, first sign-off run
       of revision C (+10.8 ps at FF); the ECO stage's report (+11.5 ps at
       FF); the walk-back's figures by stage
   * - The proof against revision A's release 2.1 netlist compares the outputs
       as well as the registers. Revision C stitches its 16 chains by its
       placement, so ``scan_out[k]`` is driven by a different flop than in
       revision A, and with ``scan_en`` at 0 the two outputs carry different
       registers' values. The proof fails unless ``scan_out`` is taken off
       both netlists, which revision B never needed because it kept revision
       A's chain order. The plan also does not say how the spares are treated.
       Both netlists hold 34 spare flops of the same names, with clocks and
       inputs tied low and outputs open, and the eight cells of cluster 10
       that release 2.1's metal change wired (``spare_10_nand2x1_0`` and the
       rest) are logic in revision A but tied cells of the same names in
       revision C.
     - minor
     - The specification now states what ``make equivalence-revc`` does. It
       takes ``scan_out`` off copies of both netlists, holds ``scan_en`` at
       0, lists both clocks with glitches on clocks and resets not looked
       for, compares the 14 macros at their pins, and pairs registers by
       name: 8,386 on each side, the 12 clock gates and the 34 spare flops
       included, none unpaired or renamed. The spare flops have their clocks
       and inputs tied low in both netlists. The tap cells are left out,
       unused spare gates drive no compare point, and cluster 10's cells,
       logic in revision A and tied spares in revision C, are compared
       through the registers and outputs they feed. The check passes. A run
       of the same job on uncut copies of both netlists found 15 of the 16
       ``scan_out`` outputs different, all but the ``lite_clk`` chain's. Not
       done: a fault target that keeps ``scan_out``, which is a change to
       the Makefile. The chains are covered by the scan flush simulation and the floorplan
       check's chain rule.
     - ``make equivalence-revc`` (equivalent, 8,386 registers paired);
       ``make scan-flush-revc`` on revision C (16 chains pass)

Release 3.1: power recovery on revision C
-----------------------------------------

Five faults of the release 3.1 plan were known before work started, and
each was folded into the work from the first run. They are the first five
rows below. Release 3.0's power was broken down first (``make
power-breakdown-revc``). The RTL patch, its synthesis and a first trial from
placement to the final layout then ran before the specification's section
"Power recovery (release 3.1)" was written down. A reading of that section
with only the requirements, the plan and the locked limits came after the
first trial and while the first sign-off run of release 3.1 was running.
Its eleven findings are the rows after the first five, in the order in which
they were worked, with what was done about each. Timing figures are the
final layout's at SS and FF from ``make gate-paths-revc-lp`` and
``make gate-paths-revc`` (flow timing on the final parasitics, OCV and
uncertainty included) unless they are called sign-off's. Figures of paths
through the macros and all power figures rest on the macros' typical-only
views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - The tree stage hangs each macro clock buffer early from the ungated
       tree only where the buffer is reached through buffers, so a gate at
       the macro's pin would keep all 14 macros late. The lane compare path
       (bank read data to ``res_len``) goes back toward -43 ps at
       1.111 ns, the gate's delay pushes the latest sink (a bank pin,
       295.5 ps in release 3.0) toward the skew limit, and the bank inputs
       lose hold margin at FF.
     - major
     - With ``MACRO_CLOCK_GATES=1`` the tree stage swaps each macro's gate
       for an ICGx4, places it in the row nearest the macro's clock pin,
       keeps its output net from the tree builder, and puts the macro clock
       buffer at the gate's clock input. The early rule hangs that buffer
       with the buffer's and the gate's delay counted (about 48 ps from the
       gate's clock pin to the macro's at SS), and bounds the lead by the
       enable's slack too. The first trial kept the netlist's ICGx1, which
       took 190 ps into the pin and made the whole tree 65 ps later, and the
       swap followed from it. On the final layout the banks' read paths have
       +150.7 to +200.4 ps (release 3.0: +86.1 to +135.5), the worst hold
       into a macro at FF is +22.1 ps (release 3.0: +22.5), and the latest
       sink is at 298.7 ps with 39.4 ps of skew at SS (release 3.0: 295.5
       and 38.3).
     - ``make gate-paths-revc-lp`` and ``gate-paths-revc``;
       ``make clock-check-revc-lp``; sign-off's slack and hold checks on
       release 3.1 (run c11)
   * - The banks are read only with a candidate, at about 650 of 4,096
       positions a job, so a bank is accessed on 4.6% of the edges, a trace
       macro 56% and an index macro 99.6%. The saving is about 20.7 mW on
       the workload, not 6 to 7 mW.
     - major
     - The locked goal is 65.0 mW and the idle target 38.0 mW. Each macro's
       duty is counted from the workload run's activity on the final
       netlist and compared with the planned figures in the breakdown. On
       release 3.0 the banks read 4.31 to 4.68%, the index macros 95.70 to
       95.78% and the trace macros 54.86 and 55.45%. The saving expected
       from these duties is 21.1 mW on the workload and 33.9 mW in the idle
       window.
     - ``make power-breakdown-revc`` and ``power-breakdown-revc-lp``
   * - The equivalence job pairs every register by name and compares the
       macros at their pins, so 14 new gates and 14 changed macro clock
       pins fail it.
     - major
     - The 14 gates are listed by name (``eco/release31/left_out.txt``),
       and they are the only points left out, since no logic change touches
       a register. In the checker's copy of release 3.1's netlist each
       listed gate is replaced by a wire from its clock input to its output,
       after checks that it drives only its own macro's clock pin and takes
       its clock from the ``clk`` tree, so the macro clock pins are still
       compared, as an open gate drives them. The proof pairs 8,386
       registers and 36,019 points. The equality of each gate's enable with
       its macro's ``ce_in`` is proved apart, in the row on the enable
       proof below.
     - ``make equivalence-revc-lp``, failing on a moved ``ce_in``, a
       missing gate and an unlisted gate (``equivalence-revc-lp-fault``)
   * - Every macro's ``ce`` is decoded from registers within a few gates,
       and the walk-back, at +101.9 ps, ends at a trace macro's address pin.
       A gate whose enable is a registered copy of the next cycle's ``ce``
       would sit behind ``ops_tready``.
     - major
     - Each gate takes the macro's existing ``ce``, the same net as the
       macro's ``ce_in`` in the synthesized netlist. The 14 enable paths are
       timed at the gate's clock pin with the ICGx4's setup. On the final
       layout they have +285.0 to +611.8 ps at SS, the banks' +285.0 to
       +409.1 ps and the trace macros' +322.4 and +377.8 ps.
     - ``make gate-paths-revc-lp``; sign-off's slack check (run c11)
   * - A logic change that stops a register loading when nothing reads it
       makes that register differ from release 3.0.
     - minor
     - Release 3.1 changes no logic beyond the macros, so no register leaves
       the proof against release 3.0. The candidate that the breakdown
       shows is in the row on the lanes' target registers below.
     - ``make equivalence-revc-lp`` (no register left out)
   * - **1.** Every index macro is planned at 5,117 accesses in a 5,136-cycle
       job, but index 0 measures 95.78% over the whole run, about 4,980 a
       job, and the section does not explain the difference. The bank row
       leaves out lane 3, and the plan's 140 to 194 candidates per base give
       4.0 to 5.0%, not 4.3 to 4.7%.
     - minor
     - The breakdown lists all 14 macros, lane 3's banks at 4.46%, and the
       saving is stated from the measured duties. The index macros' 4,976
       to 4,980 accesses a job against 5,117 planned were not traced to
       their cause. They cost nothing here, because an index macro's clock
       runs on every access in both releases.
     - ``make power-breakdown-revc``
   * - **2.** The 65.0 mW goal rests on the bench workload, with a candidate
       at about 650 of 4,096 positions. With one candidate per position
       every bank is read on about 81% of the edges, the banks save about
       3.7 mW instead of 18.5 mW, and the block draws about 76 mW.
     - minor
     - The integration notes give the estimate at both densities and say
       that the 65.0 mW goal is the bench workload's.
     - doc/integration.rst, "Release 3.1"
   * - **3.** The enable budget cannot be worked from the section, whose
       ICGx4 setup, lead and slack were placeholders. Placement times the
       enables on ideal clocks, so it reads all 14 paths too well by the
       whole lead.
     - major
     - The section now gives each gate's clock arrival, the macro pin's
       arrival and the enable's slack on the final layout, and the worst
       enable path in full (``gate_paths_detail.rpt``). The lead of a gate's
       clock over the capturing registers' is 45 to 70 ps, and the worst
       enable has +285.0 ps. The per-stage slack table that was asked for
       (placement, tree, route, final, sign-off) is not given. Only the
       final layout's and sign-off's figures are.
     - ``make gate-paths-revc-lp``
   * - **4.** The lane compare's "about -43 ps" and the hold figures come
       from other layouts, and no FF arrival is given for a gated pin.
     - minor
     - Both layouts are now measured side by side: the banks' read paths
       +150.7 to +200.4 ps against +86.1 to +135.5 ps, the worst hold into
       a macro at FF +22.1 ps against +22.5 ps, with no new delay cells
       counted against release 3.0 (48,983 cells against 50,146 in all). The
       FF arrival of each pin is in the clock check's FF rows (163.8 to
       192.2 ps over every sink).
     - ``make gate-paths-revc-lp``, ``gate-paths-revc``,
       ``clock-check-revc-lp``
   * - **5.** With the gate's delay d and a macro that the early rule cannot
       move, the latest pin reads 295.5 + d and the skew 38.3 + d, so d
       above 41.7 ps breaks the skew limit.
     - major
     - The ICGx4 takes about 48 ps from its clock pin to the macro's at SS.
       The early rule moved the buffers of lane 1's two banks, kept eight
       macros whose pins already came before their capturing registers, and
       found no tree net within reach for lane 0's and lane 2's banks, which
       stayed 4 to 11 ps behind their targets at the tree stage. The
       latest sink at SS is a register at 298.7 ps, the latest macro pin
       301.0 ps with OCV, and the skew 39.4 ps. The stage does not stop
       with an error on a macro that it cannot move; the clock check fails
       the layout instead.
     - ``make clock-check-revc-lp`` (insertion 298.7 ps, skew 39.4 ps at SS)
   * - **6.** "``ce_in`` high implies the enable high" holds for an enable
       tied high, ORed with another term, or a test enable tied high, and
       two gates driving each other's macro would pass both proofs. A bank
       gate ORed with its lane's gate enable costs 1.8 mW and passes every
       check.
     - major
     - The gate proof now shows equality, each gate's enable equal to
       its macro's ``ce_in`` with every register output and input port free
       and ``scan_en`` at 0, with a check that ``ce_in`` takes both values.
       It finds each gate from the macro's clock net, never by name, and
       requires one driver there, an ICG whose output reaches that pin alone,
       whose clock comes from the ``clk`` port through buffers and an even
       number of inverters, and whose test enable comes from ``scan_en`` the
       same way. The buffers-only rule asked for would fail every gate,
       since the final netlist has inverter pairs on each test enable.
     - ``make gate-proof-revc-lp`` (14 of 14) and
       ``gate-proof-revc-lp-fault``: a cut enable, an enable ORed with
       another lane's ``ce``, two gates' outputs swapped and a test enable
       tied high each fail on their own macros
   * - **7.** The gate takes away the X on ``rd_out`` after an edge with
       ``ce_in`` low, on which the locked bench relied, so a read of stale
       data is silent in release 3.1's own runs. An enable that is too open
       restores release 3.0's edges, so no port-bench run can catch it.
     - major
     - The locked bench is unchanged. Release 3.1's probe bench patch
       checks on every edge that each macro's clock rises exactly when its
       ``ce`` was high, or in scan shift, and in its four-state runs forces
       each macro's ``rd_out`` to X after every edge without an access until
       the next access, as release 3.0's model did. It fails on a bank gate
       held open, on release 2.1's RTL, and on a lane that skips its bank
       reads on a second beat, which no port shows and only the X catches.
       The two-state runs and sign-off's own runs still see the held word.
       The list of ``rd_out``'s readers in the specification was not
       extended.
     - ``make probe-31`` (4 runs) and ``probe-31-fault`` (3 faults)
   * - **8.** The section does not say which run gives sign-off's power check
       its activity, nor show that the 14 gated clock nets carry the
       workload's toggles.
     - minor
     - Sign-off's power check takes its activity from the workload run on
       release 3.1's final netlist, gates included. The breakdown gives each
       macro's clock pin toggles beside its ``ce`` duty: every gated clock pin toggles at the rate of its ``ce``
       duty (lane 0's banks 0.047 of ``clk``'s rate at a duty of 4.68%, the
       index macros 0.957 to 0.958, the trace macros 0.549 and 0.554), and
       none toggles in the idle window.
     - ``make power-breakdown-revc-lp``
   * - **9.** The idle window is not defined, "every ``ce`` is 0" was a
       placeholder, and the idle check has no fault case.
     - major
     - The window is sign-off's power check on the workload run limited to
       edges 15531 to 15566, in the wait after the third job with
       ``CTRL.enable`` set and no base offered, at TT with the stated macro
       power added (the idle configuration of each release). Every ``ce`` is
       0 in it on both releases. ``make idle-power-revc-lp-fault`` runs the
       ceiling on release 3.0's idle run and fails at 70.364 mW. The
       breakdown fails on a macro without ``ce`` activity. A fault with one
       gate's enable tied high (about 38.9 mW) was not run, because it would
       need a layout and power run of its own.
     - ``make idle-power-revc-lp`` (36.351 mW) and
       ``idle-power-revc-lp-fault``
   * - **10.** The 0.5 mW rule is applied per instance, not per cause. Each
       lane's ``target_q`` loads at every admitted position although the lane
       compares at about 4% of them, about 1.6 mW over the four lanes.
     - minor
     - Left as it is in release 3.1, and listed as open. A position's
       target bytes are taken at its first beat and kept for a second beat,
       so loading them only for a candidate would take the second
       candidate's lanes from the lookup to every lane at the first beat,
       and saving the clock power, most of the 1.63 mW, would take a gate
       of its own for the 256 target flops while the lane's mask and result
       registers keep loading on every beat. That is a change to two units
       with its own proof, with the target registers left out by name, and
       its own bench faults, and it was not made in this release. The
       workload figure meets its goal without it.
     - open
   * - **11.** The section names no check that holds release 3.0's outline,
       pins, pin order and abstract.
     - minor
     - Sign-off's ``[frozen]`` table keeps the ports, pins, pin order and
       outline of release 3.0's final DEF. The project's pin check holds
       every pin to release 3.0's exactly (``--same``), the abstract is held
       to release 3.0's committed abstract, the M9 straps included as the
       supply pins, and the feed list generated from release 3.1's DEF
       equals release 3.0's.
     - sign-off's frozen check (run c11); ``make revc-lp-pins`` with
       ``revc-lp-pins-fault``; ``make abstract-pins-revc-lp``

Release 4.0: revision D, memory parity
--------------------------------------

Six faults of the release 4.0 plan were known before work started, and
each was folded into the specification's section "Revision D, memory parity
(release 4.0)" before its first version was written down. They are the first
six rows below. That section and the interface description's "Memory parity
(release 4.0)" were written and committed first. The RTL patch, the model and
the bench were then started from them, side by side with a reading of the
two sections by a reviewer who had only the requirements, the sections and
the locked limits. Its eleven findings are the rows after the first six. They
came back while the RTL patch was being written and before it was committed,
and the specification, the interface and the patch were changed for them
before the patch's first commit, so no layout ran before the findings were
applied. The bench's tests that flip bits in the memory models run in a
build of their own (``make bench-40``), because sign-off also runs its bench
on netlists, where the models' arrays do not exist, and its bench may not
reach inside the design. Figures of paths through the macros and all power figures rest on
the macros' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - **Plan 1.** Poison defined by send time depends on ``ops_tready`` and
       on the next job: a walk-back failure in segment s + 1 would mark
       segment s's last operation when it waits one stall cycle, and a
       waiting ``tlast`` operation of job N would be marked by job N + 1's
       walk-back.
     - major
     - An operation is poisoned when a check of its own job failed on a used
       read at or before the read that formed it. The flag is kept per job,
       stored with each queued operation and cleared when the job's last
       operation is formed, so every count and poison bit depends only on
       the job's data and injection.
     - bench tests ``parity_stall`` and ``parity_alternate`` against the
       model; the RTL's own smoke runs with random ``ops_tready``
   * - **Plan 2.** Registers at 0x28 and 0x2C would break release 2.1's
       bench, which expects ``SLVERR`` and data 0 there, and the equivalence
       proof.
     - major
     - The registers are at 0x30, 0x34 and 0x38. The register block's read
       data and error flags and the trace macros' write bit 30 are named
       points left out of the proof and covered by the bench.
     - release 2.1's bench on revision D with only ``CONFIG``'s expected
       value changed (``make bench-40``)
   * - **Plan 3.** A bank check over all 32 halfwords of the two rows read
       drops candidates for bytes that are never compared (anchor 508 reads
       the even bank's wrapped word 0 unused; every p mod 32 = 0 reads row
       r + 1 unused).
     - major
     - A mask of the used halfwords, registered at admission from the anchor
       and the limit, is ANDed with the failures.
     - bench test ``parity_wrap`` (the copy is kept, nothing counted);
       model unit test without the mask
   * - **Plan 4.** Two M5 straps of one net cannot land on a 64x21 macro: its
       supply bars are 5.41 um wide and two straps of one net on the 5.4 um
       pitch need 5.52 um.
     - major
     - The parity macros get a macro grid of their own, found by master
       name (``PDN_NARROW_MACROS``), with a 2.16 um pitch: three straps of
       each net land on each.
     - ``make check-straps-revd`` and its fault; sign-off's IR check
   * - **Plan 5.** The walk-back's new end conditions add a borrow chain in
       series with the address select on the path that had +101.9 ps in
       revision C.
     - major
     - Budgeted in the specification (about 40 ps). The first placement
       read the walk-back at +208.6 ps, so the conditions stay on the path
       and no read is discarded.
     - first placement trial; sign-off's setup check
   * - **Plan 6.** One class field would make injecting the three classes in
       one job impossible.
     - minor
     - One enable bit per class, sharing the macro number and word address.
     - bench test ``parity_all``
   * - **1.** With the trace macros' read data free, release 3.1's walk-back
       steps on from a wrapped boundary where revision D's ends (length 20
       at boundary 10), so the register-paired proof fails in the emitter.
     - major
     - The emitter's walk and forward registers and the trace macros'
       address pins are left out of the proof by name. The emitter stays
       covered by sign-off's proof of revision D's netlist against its own
       RTL and by the bench's tests with failing entries.
     - ``make equivalence-revd``; the flip build of ``make bench-40``
       (``parity_flip``)
   * - **2.** Bit 62 of ``ops_tdata`` is constant in release 3.1, and the
       poison flag and queue bits left out free would make it differ.
     - major
     - The poison flag, the queue's and the output register's poison bits
       are held at 0 with the checks, so ``ops_tdata[62]`` is compared.
     - ``make equivalence-revd``
   * - **3.** The forwarded word's check in the loader was formed without a
       register, so it could not be held at 0, and with the write register's
       parity bits free the proof would see an anchor dropped that release
       3.1 inserts. The list of left-out points was also short.
     - major
     - The forwarded word's two checks are registered when the write
       register loads (the kept slot's check as read, the inserted slot's
       injection bit), which also takes the XOR trees out of the decision
       cycle. The exact lists of held and left-out points are committed
       with the proof, and the 14 common macro gates are replaced by wires
       in both netlists.
     - ``make equivalence-revd``; bench test ``parity_index`` (a forwarded
       word with a failing slot)
   * - **4.** A copy at a segment's start is read as the walk's last step and
       again as its first operation, and the count could exceed one trace
       failure a cycle.
     - major
     - The emitter checks the step in its data cycle and the operation in
       the next, so the two failures count on consecutive edges and the
       emitter counts at most one a cycle. The specification says so.
     - model unit test on the double count; bench test ``parity_trace``;
       the flip build of ``make bench-40``
   * - **5.** The south row's parity macros leave about 4.6 um of the
       15.84 um row gap at two channel mouths, and revision C's routes
       already used 42% of the gap's M4 tracks.
     - major
     - One global route of the outline with the 22 macros ran before the
       first placement: 101 gcell edges over capacity against revision C's
       80 with the same router, the worst at the south mouths (133%). Moving
       the south pairs outward along the row gap made it worse (262 edges),
       so all four pairs stay at the mouths, and the routed layout decides.
     - ``make outline-route-revd``; global route and detailed route of the
       first trial
   * - **6.** The interface marked operations from the failing entry on,
       while the specification also marks the earlier operations of a
       segment whose walk-back read the entry.
     - minor
     - The interface now says that an entry the walk-back reads marks every
       operation of its segment and of later segments, and one that only
       the forward pass reads marks from its own operation on.
     - bench test ``parity_trace`` (job 0 is marked from mid-segment, a
       forward-only entry); the flip build of ``make bench-40``
   * - **7.** Flipped bits carried no time, so the segment that a trace flip
       hits was undefined.
     - minor
     - A flip names its segment and is applied after that segment's write
       and before the emitter's first read of it; bank and index flips after
       the job's load.
     - model; the flip build of ``make bench-40`` (``parity_flip``,
       ``parity_flip_data``)
   * - **8.** An upset that parity does not see (two bits) can end a walk
       early where release 3.1 would not, so "bit for bit without a failing
       check" was too strong.
     - minor
     - The interface now limits the statement to jobs whose memories return
       what was written, and "What parity misses" names the early end.
     - none beyond the text
   * - **9.** The interface gave no edge for a parity count, so a clear
       could not be aimed at one.
     - minor
     - The specification gives each unit's count edge and the two edges in
       the register block.
     - bench test ``parity_meet``
   * - **10.** Index injection on a bucket's first insert, which writes both
       slots, was ambiguous.
     - minor
     - Only the inserted slot's parity bit is inverted, and a first insert
       writes slot 1 as 0 with parity 0 whatever the setting.
     - bench test ``parity_index``; model unit tests
   * - **11.** Field widths, the counters cleared by ``CTRL.clear``, the power
       and idle estimates and a run name disagreed between documents.
     - minor
     - ``MATCH_LEN`` is bits 5 to 0 in both documents, ``CTRL.clear`` clears
       five counters in release 4.0, and one workload estimate (65.5 mW) and
       one idle estimate (39.9 mW) are derived with their sums, the parity
       macros' leakage included, from release 3.1's runs c11 and c12.
     - sign-off's power check; ``make idle-power-revd``
