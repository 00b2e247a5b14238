Runs a07, b04, a08 and b05: the worst paths of both revisions
=============================================================

After both revisions had signed off (a06, b03), we read the worst setup path
at SS and the worst hold paths at FF of each, to see what limits them and
whether a report gave a reason to change anything. Runs a07 and b04 are
``signoff run --only slack`` on a rebuild of the signed-off layouts (commit
481cbab, same layout as e4d1ae5, same figures). Runs a08 and b05 are the
same check after the one change that followed. Reports are in
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of each run.
Every path that starts or ends at a fakeram macro is an estimate, because
the macros have typical-only timing views.

Setup at SS
-----------

Revision A's worst path is the lane compare cycle, from a bank macro's
``rd_out`` to the match length register::

    0.3094 ^ u_lane0/u_bank_even/u_ram/clk (fakeram7_64x256)
    0.5492 v u_lane0/u_bank_even/u_ram/rd_out[1] (fakeram7_64x256)
    ...      20 gates of word select, byte compare and leading-run count
    1.3559 ^ u_lane0/res_len[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
    0.0964   slack (MET)

The macro's clock-to-output with the 10% derate takes 240 ps, and the macro
is clocked 52 ps after the capturing flop (309 against 257 ps), because its
clock pin hangs on its own buffer below the register tree. The count of
equal leading bytes is a chain of AND4 and OR4 stages in synthesis. Nothing
here is short of time. The next change, if the margin were needed, would be
to clock the bank macros from a leaf no later than the lane's flops. The
RTL is frozen, so the count's structure stays.

Revision B's worst path in b04 was the lookup's hash, a ripple of 13 full
adders from ``u_lookup/s2_carry[2]`` to ``u_lookup/s3_bucket[7]`` at
+105.5 ps, launched from a late leaf of the lookup's gated tree (295 ps).
The lane compare path came next at +114.2 ps. In b05, after the change
below, the worst path is the 32-bit ``DROPPED`` counter, a ripple of OR2
carry gates from ``u_regs/dropped[0]`` to ``u_regs/dropped[31]`` at
+81.4 ps, ahead of the emitter's walk-back step from ``u_trace1`` to
``u_trace0`` (+91.6 ps) and the lane compare (+93.5 ps). Revision B keeps
revision A's logic cell for cell, so it cannot restructure either adder.
The next change, if needed, would be in synthesis of revision A, whose
netlist both revisions share.

Hold at FF
----------

Every hold path near the worst was an input or a scan path with one or two
cells, whose end was clocked 20 to 27 ps after its start (a different leaf
of the same tree, or the mean arrival that the port budgets count from)::

    a07  scan_in[15] -> u_regs/b_error SI        +9.4 ps, one delay cell
    a07  u_loader/s4_bucket[10] QN -> [15] SI    +11.5 ps, no cell
    b04  base_tdata[189] -> u_loader/row_buffer  +5.9 ps, one input buffer

The flow repaired hold to 5 ps in every stage, and sign-off found what that
margin leaves. The report gives the cause, the repair margin, and
the closing notes of the sign-off command give the reason to change it: a
top's flat timing reads hold inside a block a few ps worse than the block
alone. The ECO stage now repairs hold to 15 ps (the clock tree and routing
stages keep 5 ps, so that the earlier stages don't add delay cells that
routing would change again).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - a07
     - a08
     - b04
     - b05
   * - setup at SS (ps)
     - +96.4
     - +96.3
     - +105.5
     - +81.4
   * - hold at SS (ps)
     - +36.9
     - +50.4
     - +34.5
     - +48.5
   * - hold at FF (ps)
     - +9.4
     - +16.4
     - +5.9
     - +17.9
   * - delay cells added by the ECO stage
     - -
     - 2,267
     - -
     - 2,154
   * - placed cells (stage report)
     - 49,967
     - 51,845
     - 50,443
     - 52,788

The new worst hold paths are register-field inputs of the AXI4-Lite slave
(``lite_wdata[2]`` to ``u_regs/w_byte[2]``, +16.4 ps on revision A) and
short shift paths in the emitter's output register (+17.9 ps on
revision B). Setup on revision A did not move. Revision B lost 24 ps, and
its worst path is now a different one, which carries no delay cell.
Revision B is placed and sized anew from revision A's final netlist, which
the change altered, so the loss comes from that new layout. It keeps 81 ps, 6.5% of
the period. Not checked here: the cost in power of the 2,267 delay cells,
which the next whole run measures.
