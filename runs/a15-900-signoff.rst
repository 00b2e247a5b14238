Runs a15 and b12: release 2.0 signed off at 900 MHz
====================================================

The layouts of runs a15 and b12 are built by the scripts of commit da921a4
from an empty grade folder: synthesis at the 891 ps margin, release 1.0's
die and pins, 476 spare cells with dont_touch ties, the macro clock rule
with its 20 ps window, and the ECO stage's 8 ps hold margin.
``signoff run`` with ``--record`` gave::

    SIGNOFF PASS denc_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS denc_900_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote their figures to ``runs/signoff.csv``. Every own check of
``make signoff-900`` passed on both layouts.

Between run a14 and these, the spares' ties became dont_touch, which moved
the placement. The macro clock rule, still without a lower bound, then
hung lane 0's odd bank 110 ps ahead of the latest register, and the clock
check failed on revision A::

    SS      clk              8278      14     197.4    307.9  110.5  extracted
    FAIL SS: clk skew 110.5 ps over 80

The rule now accepts a tree net only if the macro lands within 20 ps before
the earliest register that captures its worst read paths. Nine macros of
revision A (the banks of lanes 1 to 3 and index macros 0, 1 and 3) and two
of revision B (index macro 3 and trace macro 0) moved; the clock check then read 41.3 and
43.5 ps of skew at SS.

Worst paths at SS (sign-off)::

    A  ops_tready -> u_emitter/queue0[35]                    0.1294 slack (MET)
    A  lite_araddr[6] -> u_regs/r_data (lite_clk)            0.3034 slack (MET)
    B  u_trace/u_trace1/u_ram -> u_trace/u_trace0/u_ram      0.0859 slack (MET)
    B  ops_tready -> u_emitter/queue0[35]                    0.0936 slack (MET)

``base_tvalid`` into the loader gate's enable is not among the five worst
``clk`` paths of either revision (above +136.6 and +98.2 ps). The worst hold
paths are register to register inside the window, lookup, loader and lanes.

.. list-table::
   :header-rows: 1

   * - figure
     - A, release 1.1 (800 MHz)
     - A, release 2.0 (900 MHz)
     - B, release 1.1
     - B, release 2.0
   * - setup at SS
     - +96.4 ps
     - +129.4 ps
     - +81.4 ps
     - +85.9 ps
   * - hold at SS / FF
     - +50.7 / +16.4 ps
     - +35.0 / +11.3 ps
     - +48.5 / +17.9 ps
     - +33.6 / +11.5 ps
   * - insertion / skew at SS (clock check)
     - 294.9 / 42.5 ps
     - 304.1 / 41.3 ps
     - 292.4 / 35.0 ps
     - 300.0 / 43.5 ps
   * - placed cells
     - 51,849
     - 49,519
     - 52,791
     - 51,135
   * - cells at synthesis
     - 39,124
     - 39,061
     - 39,124
     - 39,061
   * - SLVT share
     - 2.3%
     - 3.5%
     - 2.4%
     - 3.2%
   * - IR drop VDD / VSS
     - 1.17 / 2.08%
     - 1.29 / 2.32%
     - 1.15 / 2.08%
     - 1.29 / 2.32%
   * - power on the workload
     - 72.953 mW
     - 82.048 mW
     - 72.936 mW
     - 81.712 mW
   * - power while idle, ``CTRL.enable`` set
     - 62.747 mW
     - 70.385 mW
     - 62.808 mW
     - 70.347 mW
   * - of it, the cells'
     - 0.81 mW
     - 0.96 mW
     - 0.88 mW
     - 0.93 mW

Power, IR drop and every figure on a macro path are estimates, since the
fakeram views are typical only; the macros' stated powers are 9/8 of release
1.1's (69.4 mW while idle). The 8 ps hold margin left about 2,300 fewer
cells than release 1.1's 15 ps. The idle window is the workload run's wait
after its third job, edges 15531 to 15566; at 1.111 ns the bench's 1 ps
resolution rounds each half period to 0.556 ns, and a first window taken at
1.111 ns a period overlapped the end of the job (sequential power 0.421 mW
against 0.113 mW in the wait).

Still open, as in the earlier releases: the DRC deck sampled 105 of 522 and
94 of 468 windows, ``rtl`` rests 2 compare points on random cycles, and the
mutant survivor 11 (a lane gate enable stuck at 1) is seen by no port.
