Run d02: sign-off of revision D
===============================

Run d02 is the whole sign-off run of revision D with ``--record`` on the
final layout of run d01, whose inputs no later commit changed, with the
configuration and bench of commit 90bb213 (``signoff run
signoff/denc_900_revd.toml --record``). It gave SIGNOFF PASS, 28 checks
passed, with ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable. An earlier run on the same layout with the
layout checks alone (before the bench was committed) had read the same
slack, DRC and LVS. Figures that rest on the fakeram views are estimates.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1032 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  mutants      2 of 2 items passed, 1749 s
   figures: bench_job_cycles=5136 ... synth_cells=43189 die_area_um2=38598
     power_mw=65.575 period_ns=1.111 setup_slack_ns=0.051096 hold_slack_ns=0.010569
   SIGNOFF PASS denc_900_revd: 28 passed

.. table:: Sign-off figures against release 3.1

   ==============================  ==================  ==================
   Figure                          Release 4.0, d02    Release 3.1, c11
   ==============================  ==================  ==================
   Setup, SS                       +51.1 ps            +134.2 ps
   Hold, SS / FF                   +39.6 / +10.6 ps    +40.1 / +11.8 ps
   IR drop, VDD / VSS              1.01% / 1.80%       1.14% / 1.74%
   Workload power, TT              65.575 mW           60.555 mW
   Cells placed                    54,205              48,983
   Die                             38,598 um2          36,494 um2
   Job cycles                      5,136               5,136
   Mutants, all / control          28 of 30 / 20 of    30 of 30 / 20 of
                                   20                  20
   ==============================  ==================  ==================

The worst setup path is the port path from ``ops_tready`` into the emitter's
queue. The VSS drop peaks on index macro 1 (12.6 mV), the VDD drop at a
clock trunk buffer in the row gap (7.07 mV).

Two mutants survived sign-off's draw of 30:

- Survivor 7 inverts ``lite_araddr[5]`` in the register block's test for
  addresses above ``PARITY_INJECT``. The bench probed no unmapped address at
  which that bit decides, such as 0x3C.
- Survivor 19 inverts byte 6's limit bit in lane 2's used-halfword mask
  (pair halfword 4a + 3). Injection only reaches halfword 0 of a row, so only
  a bit flip in the bank's array can reach that halfword, and flips run only
  in the flip build of ``make bench-40``, which sign-off does not run.

Both got better tests after this run (commit 204c189): the parity register
test reads and writes 0x3C and expects ``SLVERR``, and a flip job in lane 2's
bank hits pair halfword 4a + 3 once inside and once beyond the compare's
limit. Each was seen to fail on a hand-made copy of its mutant, in Verilator
and in four states, and pass on the design. Survivor 19 stays out of reach of
the bench that sign-off runs, because only a flip reaches that halfword. The project's own checks on the same layout (``make
signoff-revd``'s list) passed: floorplan, straps, equivalence with release
3.1 (7,994 registers and gates paired, 34,454 points) and its three faults,
gate proof of the 22 gates and its four faults, scan flush, the reset check
with 22 gated macros and its fault, clock check, SLVT 3.4%, views with the
committed abstract and east pins, ``bench-40`` (24 runs and 2 flip runs) and
the idle power of 40.039 mW under the 41.0 mW ceiling (release 3.1:
36.351 mW), with its fault.
