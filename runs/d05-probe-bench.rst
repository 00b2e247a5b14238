Run d05: release 4.0's probe bench
=================================

Release 3.1's probe bench named its 14 macros. Release 4.0's copy
(``make probe-40``) takes release 3.1's patched probe bench and one more
patch, ``eco/release40/probe/denc_probe_tb.patch``, which adds the eight
bank parity macros to the macro clock check (each macro's clock pin against
its wrapper's ``ce`` on every edge) and to the four-state stale read check
(each macro's read data made unknown after every edge without an access).
The target was added after the release run of commit 1d653da (runs a22,
b19, c14 and d04), so that run did not include it; it was run by its target
in the working tree of the commit that adds it.
The release run of commit c982c04 (runs a23, b20, c15 and d06) then ran both
targets among the own checks, and both passed.

On release 4.0's RTL both probe runs passed in Verilator and in four states
(``probe-40: 4 passed, 0 failed``), with all 22 macros counted. Excerpt of
the Verilator ``gating`` run and of the four-state one::

    macro clock: u_lane2/u_parity_even ce high on   3777 edges, clock rose on   3797, 0 wrong
    macro clock: u_lane2/u_parity_odd  ce high on   3777 edges, clock rose on   3797, 0 wrong
    stale read: u_lane2/u_parity_even read data unknown on   3897 edges
    stale read: u_lane2/u_parity_odd  read data unknown on   3897 edges

The parity macros' access counts equal their banks' (3,777 edges a run), as
the loader and the lanes access a bank and its parity macro together.

``make probe-40-fault`` builds the probe bench on a copy of release 4.0's
RTL whose parity wrapper has its gate enable tied high
(``tests/cases/release40_parity_gate_open.sed``). Both runs in Verilator
failed, each naming exactly the eight parity macros and none of the other
14::

    gating: [9] ERROR macro clock: u_lane0/u_parity_even clock rose at edge 9 with ce low
    ...
    wrap: [9] ERROR macro clock: u_lane3/u_parity_odd clock rose at edge 9 with ce low

The count in ``probe-40`` was seen to fail once on a bad input: the same
commands, run by hand on logs of the probe bench with release 3.1's patch
alone on release 4.0's RTL, gave ``counts 14 macros, expected 22`` and ``has
no count of u_lane0/u_parity_even``.

``make probe-40-fault`` also builds the probe bench on a copy of release
4.0's lane that reads the banks but neither parity macro on a second beat,
so that the parity checks take the words held from the first beat
(``tests/cases/release40_parity_stale_read.sed``). The probe bench's bases
are all zero, so the held words equal those a read would return: both runs
passed in Verilator, and both failed in four states, where the held parity
words are made unknown and the unknown check results reach the trace
macros' enables::

    two_state gating: BENCH PASS
    four_state gating: BENCH FAIL 2 errors, first: macro clock: u_trace/u_trace0 ce unknown at edge 1634
    two_state wrap: BENCH PASS
    four_state wrap: BENCH FAIL 2 errors, first: macro clock: u_trace/u_trace0 ce unknown at edge 1466

The same lane with release 3.1's probe bench (14 macros, run by hand in
four states) passed the ``gating`` run, so it is release 4.0's patch that
shows this fault.
