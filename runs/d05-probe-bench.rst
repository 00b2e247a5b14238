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

Not made: a fault of a logic that takes a parity macro's held word, like
release 3.1's ``stale_read`` fault of the banks. The stale read check is
seen to act on the eight parity macros but not seen to fail on them.
