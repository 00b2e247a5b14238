Runs c10 to c12: power recovery on revision C
=============================================

Release 3.1 clocks each of the 14 macros through a gate of its own, opened
by the macro's chip enable, in revision C's outline and with release 3.0's
pins (DENC specification, Power recovery (release 3.1)). Run c10 covers the
first trials, made with the files as they stood before commit 3cfdffe and
not committed at the time: synthesis of the patched RTL, two placements and
three clock tree trials. Run c11 is the final layout of the third tree trial,
built from the files of commit 3cfdffe (``make final-revc-lp``), with its
first sign-off run and the project's checks on it. Run c12 is the sign-off
run with ``--record`` on the same layout. Figures are the flow's own at SS
unless marked sign-off.

Synthesis
---------

Synthesis of release 3.1's RTL at the 900 MHz constraints (``make
synth-31``, run c10) gave 39,197 cells, of them 39,102 logic cells and 8,340
flops, against release 2.1's 39,075. The 14 macro gates take the number of
clock gates from 12 to 26. SLVT cells were 4.0% of the netlist at
synthesis, against 3.0% for release 2.1.

Placement
---------

The first placement, with revision C's settings alone, left -74.7 ps on
ideal clocks. The path starts at ``u_lookup/head_second``, an SDFHx1 whose
QN had a 211 ps slew, and runs through ten rebuffers to
``u_lane1/target_q[23]``. ``head_second`` selects the lanes' target
registers, about 1,000 loads. The placer rebuffers such nets during its
timing-driven iterations and keeps those buffers while the cells go on
moving, so at the end of placement the net carried a chain sized for an
earlier placement.

We added ``PLACE_REPAIR_SETUP=1``, which runs a setup repair on the final
placement, and the second placement read +61.2 ps, with hold at +32.0 ps,
46,496 cells and a utilization of 59.6%. Run c11's placement, from the
committed files, gave the same figures:

::

    cells                6089.0 um2  46496 instances
    utilization            59.6 %  cells, taps and macros over the core
    worst slack            61.2 ps
    worst hold slack       32.0 ps

    Startpoint: u_lookup/head_second$_SDFF_PP0_
    Endpoint: target_tready (output port clocked by clk)
                                  61.2   slack (MET)

Release 3.0's placement did not need this repair, so the earlier layouts
keep the default.

Clock tree
----------

The tree stage must keep release 2.0's early macro clock, because the lane
compare path (bank read data to ``res_len``) depends on that lead. With a
gate between each macro and the tree, the early rule had to be extended,
and it took three trials.

**Trial 1.** The gate was placed at the macro's clock pin and the macro's
clock buffer went in at the gate's clock input, but the gate's output net
was left to the tree builder. The builder put a buffer of its own between
each gate and its macro, so the early rule, which follows the gate's output
straight to a macro, found no macro behind the buffers and moved none. We
kept each gate's output net from the builder.

**Trial 2.** With the output net kept, the netlist's ICGx1 drove the
macro's 25 fF clock pin directly and took 189.3 ps at SS, with a 390 ps
slew. The builder balanced the tree to these late macros, so the latency
went to 352.8 to 374.7 ps and the depth to 6 to 12 levels, against 287.4 to
305.8 ps and 8 to 9 levels in release 3.0. The macros' clock pins were at
375.7 to 393.4 ps, past the 350 ps insertion limit, and the early rule found
no earlier tree net within reach for any of them. Repair does not resize
clock gates, so we made the stage swap each macro's gate for an
ICGx4_ASAP7_75t_SL of the same function (``MACRO_CLOCK_GATES=1``).

**Trial 3.** With the ICGx4 the latency was 287.2 to 303.6 ps, with 16.4 ps
of skew and 8 to 9 levels, as in release 3.0. The early rule moved lane 1's
two banks, kept eight macros that were already ahead of the registers that
capture their read data, and found no tree net within reach for the banks
of lanes 0 and 2. From the tree stage's log of run c11, which repeats the
trial's figures:

::

    cts: 14 macro clock pins behind their own buffers, 14 through their gates
    cts: u_lane0/u_bank_odd/u_ram clocked at 310.7 ps, target 305.5 ps, none of 5 tree nets within reach served
    cts: u_lane1/u_bank_even/u_ram clocked at 313.3 ps, now 292.7 ps from clknet_leaf_6_clk_trunk_26291, target 306.5 ps
    cts: u_lane1/u_bank_odd/u_ram clocked at 315.1 ps, now 294.9 ps from clknet_leaf_6_clk_trunk_26291, target 306.5 ps
    cts: u_lane2/u_bank_even/u_ram clocked at 317.0 ps, target 306.5 ps, none of 0 tree nets within reach served
    cts: u_trace/u_trace1/u_ram clocked at 297.2 ps, target 315.7 ps, lead limit 49.2 ps, kept

The four banks of lanes 0 and 2 stay 5 to 11 ps behind their targets.
Trial 3 went on to the final layout, where the lane compare path has
+150.7 ps at worst (lane 0's even bank), against +86.1 ps in release 3.0.

Final layout
------------

Run c11 built the final layout from commit 3cfdffe. Global route found no
gcell edge short of tracks, and 19 edges went into the reserve (release 3.0:
4). The detailed router finished with no violation, and the ECO stage took
hold at FF from +9.9 to +13.8 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold SS / FF
     - cells
     - cell area (um2)
   * - placement (ideal clocks)
     - +61.2
     - 0
     - +32.0 / -
     - 46,496 instances
     - 6,089.0
   * - clock tree, repaired
     - +53.1
     - 0
     - +20.5 / +7.4
     - 46,785
     - 6,394.8
   * - global route
     - +59.4
     - 0
     - -11.0 / -17.5
     - 46,785
     - 6,394.8
   * - global route, repaired
     - +118.1
     - 0
     - +39.7 / +10.4
     - 48,565
     - 6,504.1
   * - detailed route
     - +127.7
     - 0
     - +39.7 / +9.9
     - 48,565
     - 6,504.1
   * - ECO and final
     - +127.5
     - 0
     - +40.4 / +13.8
     - 48,983
     - 6,528.3

The final layout has 3.4% SLVT cells (release 3.0: 2.8%).

.. image:: final_revc_lp.png
   :width: 560
   :alt: release 3.1's final layout, with the placement density

Release 3.1's final layout, with the placement density on a 2 um grid in
place of the cells (``make picture-revc-lp``). The macros stand where
release 3.0 has them.

Macro gates
-----------

``make gate-paths-revc-lp`` and ``make gate-paths-revc`` time each macro's
clock, its enable and the paths through it on the final layouts of runs c11
and c01, from the flow's own parasitics. Each cell of the table gives
release 3.0 first and release 3.1 second, in ps at SS unless marked FF, and
the arrivals are the latest rising edges.
In release 3.0 the macro has no gate, so its first column is the input of
the BUFx8 clock buffer at the pin, and the enable slack is release 3.1's
alone.

.. list-table::
   :header-rows: 1

   * - macro
     - gate CLK
     - macro clock pin
     - enable slack
     - read path slack
     - hold into the macro
     - hold into the macro, FF
   * - ``u_lane0/u_bank_even``
     - 233.6 / 249.2
     - 280.2 / 297.5
     - +287.1
     - +93.0 / +150.7
     - +147.5 / +141.3
     - +30.0 / +28.3
   * - ``u_lane0/u_bank_odd``
     - 232.3 / 248.6
     - 279.5 / 296.5
     - +285.0
     - +90.2 / +157.2
     - +136.8 / +127.5
     - +32.1 / +24.9
   * - ``u_lane1/u_bank_even``
     - 258.7 / 233.1
     - 300.8 / 280.9
     - +383.0
     - +86.1 / +196.9
     - +129.5 / +111.8
     - +26.8 / +22.1
   * - ``u_lane1/u_bank_odd``
     - 229.6 / 234.2
     - 276.6 / 281.5
     - +390.6
     - +107.5 / +190.1
     - +126.4 / +118.4
     - +28.4 / +23.5
   * - ``u_lane2/u_bank_even``
     - 260.7 / 252.5
     - 300.4 / 301.0
     - +396.7
     - +101.0 / +190.0
     - +161.7 / +150.3
     - +31.6 / +31.0
   * - ``u_lane2/u_bank_odd``
     - 258.2 / 252.0
     - 299.5 / 300.0
     - +330.4
     - +103.8 / +200.4
     - +159.5 / +135.5
     - +30.9 / +25.6
   * - ``u_lane3/u_bank_even``
     - 227.5 / 231.6
     - 273.6 / 279.5
     - +409.1
     - +128.5 / +173.9
     - +117.0 / +137.5
     - +25.5 / +30.0
   * - ``u_lane3/u_bank_odd``
     - 227.1 / 230.9
     - 273.9 / 278.3
     - +372.0
     - +135.5 / +168.4
     - +117.9 / +135.0
     - +22.5 / +28.6
   * - ``u_lookup/u_index0``
     - 228.7 / 241.4
     - 275.3 / 290.2
     - +576.9
     - +696.0 / +665.4
     - +137.1 / +144.6
     - +30.9 / +31.6
   * - ``u_lookup/u_index1``
     - 228.8 / 241.4
     - 275.5 / 290.1
     - +593.3
     - +710.7 / +672.1
     - +146.1 / +138.5
     - +30.4 / +31.7
   * - ``u_lookup/u_index2``
     - 257.3 / 231.9
     - 298.4 / 280.4
     - +607.2
     - +679.4 / +715.3
     - +155.7 / +135.7
     - +33.1 / +30.3
   * - ``u_lookup/u_index3``
     - 257.5 / 231.9
     - 298.9 / 280.0
     - +611.8
     - +661.3 / +719.0
     - +153.3 / +121.8
     - +29.9 / +30.0
   * - ``u_trace/u_trace0``
     - 229.1 / 229.2
     - 276.3 / 277.6
     - +377.8
     - +122.2 / +134.8
     - +114.9 / +118.9
     - +22.9 / +23.1
   * - ``u_trace/u_trace1``
     - 255.6 / 229.1
     - 295.6 / 276.4
     - +322.4
     - +101.9 / +154.3
     - +136.1 / +113.0
     - +29.9 / +23.3

The ICGx4 takes 47 to 49 ps from its clock pin to the macro's, against 40
to 47 ps for release 3.0's BUFx8, and its setup is 41.2 ps. The worst
enable has +285.0 ps, on lane 0's odd bank, from ``u_lookup/head_valid``
through ten cells. In that path's report, with the capture clock's early
derate, the gate's clock arrives at 217.3 ps and the launching register's at 299.9 ps, so the early hang takes
82.6 ps from the path, as the specification's enable budget counts. Every
bank's read path gained at least 30 ps, and the
walk-back from the upper trace macro went from +101.9 to +154.3 ps. The
worst hold into a macro at FF is +22.1 ps, against +22.5 ps.

First sign-off run
------------------

``signoff run`` on run c11's layout passed 29 checks and failed ``record``
alone, because ``runs/signoff.csv`` has no row yet for the new
configuration. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - run c11 (sign-off)
   * - setup, SS / TT / FF
     - +134.2 / +229.6 / +276.1 ps
   * - hold, SS / TT / FF
     - +40.1 / +23.5 / +11.8 ps
   * - worst setup path
     - ``target_tvalid`` to ``u_window/win_count[6]``
   * - worst hold path at FF
     - ``lite_wdata[6]`` to ``u_regs/w_byte[6]``
   * - IR drop, VDD / VSS (estimate)
     - 1.14% at ``u_trace/u_trace1`` / 1.74% at ``u_lookup/u_index1``
   * - power on the workload run, TT (estimate)
     - 60.555 mW
   * - mutants caught
     - 30 of 30, 20 of 20
   * - line and branch coverage
     - 100%
   * - cycles a job
     - 5,136
   * - placed cells, die
     - 48,983, 36,494 um2
   * - wire, vias
     - 436,664 um, 535,035
   * - DRC
     - 0, the deck on 80 of 400 windows

Three of the 30 mutants landed in the new gating, an enable stuck at 0, an
enable inverted and a gate's clock inverted, and the bench caught all
three. The worst points of IR drop are those of release 3.0, and both rails
dropped by about 0.4 points.

Power
-----

``make power-breakdown-revc-lp`` splits sign-off's power runs of both
releases by group, unit and macro (``build/signoff/power_breakdown_revc_lp.rpt``).
The idle window is 35 edges of ``clk`` near the end of the workload run,
with every ``ce`` low. From the report:

::

    Power by group (mW), leakage in its own row
                              release 3.0 workload  release 3.0 idle window  release 3.1 workload  release 3.1 idle window
    group                                       mW                       mW                    mW                       mW
    macro Liberty, internal                 33.887                   33.867                12.824                    0.000
    clock tree                               2.989                    0.592                 2.837                    0.430
    total                                   81.805                   70.364                60.555                   36.351

    Macro duty (ce_in high in % of clk edges, accesses per job, clock pin toggles over clk's)
                                    release 3.0 workload   release 3.0 idle window       release 3.1 workload   release 3.1 idle window
    macro                       ce %  per job  clk ratio  ce %  per job  clk ratio   ce %  per job  clk ratio  ce %  per job  clk ratio
    u_lane0/u_bank_even/u_ram   4.68    243.3      1.000  0.00        -      1.000   4.68    243.3      0.047  0.00        -      0.000
    u_lookup/u_index0/u_ram    95.78   4980.0      1.000  0.00        -      1.000  95.78   4980.0      0.958  0.00        -      0.000

    PASS release 3.1 workload: every group matches sign-off's within 0.005 mW
    PASS release 3.1 idle window: every group matches sign-off's within 0.005 mW

.. list-table:: Power by group, in mW (sign-off's power check, TT)
   :header-rows: 1

   * - group
     - release 3.0, workload
     - release 3.0, idle window
     - release 3.1, workload
     - release 3.1, idle window
   * - stated macro power
     - 33.750
     - 33.750
     - 33.750
     - 33.750
   * - macro views, internal (clock energy)
     - 33.887
     - 33.867
     - 12.824
     - 0.000
   * - macro views, switching
     - 0.198
     - 0.000
     - 0.157
     - 0.000
   * - clock tree
     - 2.989
     - 0.592
     - 2.837
     - 0.430
   * - sequential cells
     - 6.286
     - 0.110
     - 6.274
     - 0.110
   * - combinational cells
     - 2.868
     - 0.207
     - 2.880
     - 0.219
   * - leakage of every cell, macros included
     - 1.829
     - 1.838
     - 1.832
     - 1.842
   * - total
     - 81.805
     - 70.364
     - 60.555
     - 36.351

The macros' clock energy fell by 21.06 mW on the workload, where the
specification planned 21.1, and in the idle window it fell to nothing. The
logic barely moved, and the clock tree lost 0.15 mW. The report keeps
leakage in a row of its own. Sign-off's own groups count it into each
group, and read 48.536 mW for the macros (33.750 of it stated), 2.850 for
the clock tree, 6.277 sequential and 2.892 combinational, with 1.832 mW of
leakage among them.

.. list-table:: Power by unit on the workload, in mW of the Liberty views, leakage included
   :header-rows: 1

   * - unit
     - logic, 3.0
     - logic, 3.1
     - macros, 3.0
     - macros, 3.1
     - macros in the idle window, 3.0 / 3.1
   * - ``u_lane0``
     - 0.528
     - 0.521
     - 5.127
     - 0.498
     - 5.096 / 0.258
   * - ``u_lane1``
     - 0.518
     - 0.522
     - 5.125
     - 0.491
     - 5.096 / 0.258
   * - ``u_lane2``
     - 0.521
     - 0.522
     - 5.127
     - 0.480
     - 5.096 / 0.258
   * - ``u_lane3``
     - 0.515
     - 0.520
     - 5.125
     - 0.488
     - 5.096 / 0.258
   * - ``u_lookup``
     - 1.149
     - 1.195
     - 10.284
     - 9.898
     - 10.192 / 0.516
   * - ``u_trace``
     - 0.395
     - 0.407
     - 5.101
     - 2.931
     - 5.096 / 0.258
   * - ``u_parse``
     - 1.086
     - 1.087
     - \-
     - \-
     - \-
   * - ``u_loader``
     - 0.723
     - 0.721
     - \-
     - \-
     - \-
   * - ``u_window``
     - 0.610
     - 0.611
     - \-
     - \-
     - \-
   * - ``u_emitter``
     - 0.171
     - 0.170
     - \-
     - \-
     - \-
   * - ``u_regs``
     - 0.089
     - 0.090
     - \-
     - \-
     - \-
   * - top-level logic and clock tree
     - 5.861
     - 5.652
     - \-
     - \-
     - \-
   * - all units
     - 12.167
     - 12.019
     - 35.889
     - 14.786
     - 35.671 / 1.805

In the idle window what is left of the macros is their leakage, 0.129 mW
each. On the workload the banks' share fell from 20.5 to 1.96 mW, the trace
macros' from 5.10 to 2.93 mW and the index macros' only from 10.28 to
9.90 mW, since they are read at nearly every position.

The duty is the share of ``clk`` edges with ``ce_in`` high, and the clock
ratio counts the macro's clock pin toggles over those of ``clk``. The duty
is the same in both releases, because the function is. The ratio shows the
gate at work.

.. list-table:: Macro duty on the workload, and clock ratio on the workload and in the idle window
   :header-rows: 1

   * - macro
     - ``ce_in`` high
     - accesses a job
     - clock ratio, workload, 3.0 / 3.1
     - clock ratio, idle window, 3.0 / 3.1
   * - ``u_lane0/u_bank_even``, ``u_lane0/u_bank_odd``
     - 4.68%
     - 243.3
     - 1.000 / 0.047
     - 1.000 / 0.000
   * - ``u_lane1/u_bank_even``, ``u_lane1/u_bank_odd``
     - 4.56%
     - 237.0
     - 1.000 / 0.046
     - 1.000 / 0.000
   * - ``u_lane2/u_bank_even``, ``u_lane2/u_bank_odd``
     - 4.31%
     - 224.0
     - 1.000 / 0.043
     - 1.000 / 0.000
   * - ``u_lane3/u_bank_even``, ``u_lane3/u_bank_odd``
     - 4.46%
     - 232.0
     - 1.000 / 0.045
     - 1.000 / 0.000
   * - ``u_lookup/u_index0``
     - 95.78%
     - 4,980.0
     - 1.000 / 0.958
     - 1.000 / 0.000
   * - ``u_lookup/u_index1``
     - 95.70%
     - 4,975.7
     - 1.000 / 0.957
     - 1.000 / 0.000
   * - ``u_lookup/u_index2``
     - 95.74%
     - 4,977.7
     - 1.000 / 0.957
     - 1.000 / 0.000
   * - ``u_lookup/u_index3``
     - 95.78%
     - 4,979.7
     - 1.000 / 0.958
     - 1.000 / 0.000
   * - ``u_trace/u_trace0``
     - 54.86%
     - 2,852.2
     - 1.000 / 0.549
     - 1.000 / 0.000
   * - ``u_trace/u_trace1``
     - 55.45%
     - 2,882.8
     - 1.000 / 0.554
     - 1.000 / 0.000

Each macro's clock now toggles on the share of edges that its ``ce_in``
asks for, to the third digit. The banks are within 0.3 points of the
planned 4.6%, and the trace macros within 1.2 points of 56%. The index
macros read 3.8 to 3.9 points under the planned 99.6%.

The idle power check (``make idle-power-revc-lp``) runs sign-off's power
check on the idle window of both releases:

::

    C         power_mw                   70.364   36.351  -34.013
    C         macro_power_mw             69.421   35.555  -33.867
    PASS C: idle power 36.351 mW, within the ceiling of 38.000 mW

Own checks
----------

These checks of the project ran on run c11's layout and passed:

- the floorplan check, and every pin exactly at release 3.0's place
  (``make check-floorplan-revc-lp``, ``make revc-lp-pins``)
- scan flush of all 16 chains (15 of 550 or 551 flops on ``clk``, one of 76
  on ``lite_clk``)
- reset from X with the macro gates, in which each of the 14 macros is
  behind an ICGx4 of its own and no macro clock pin or gate enable is
  unknown after reset (``make xcheck-revc-lp``)
- the clock check, 259.3 to 298.7 ps at SS with 39.4 ps of skew, 196.8 to
  226.7 ps with 29.9 ps at TT and 163.8 to 192.2 ps with 28.4 ps at FF
- the SLVT share, 3.4% against the limit of 28%
- idle power, 36.351 mW against the ceiling of 38.0 mW
- the views, read back with 8 checks passed, and the abstract's 530 pins
  and its size (241.65 by 151.02 um), equal to release 3.0's committed
  abstract

The equivalence with release 3.0 (``make equivalence-revc-lp``) and the
gate proof (``make gate-proof-revc-lp``) were also run on the same final
netlist and passed, and their reports were read. The specification gives
their figures (DENC specification, Macro clock gates).

From the clock check::

    corner  clock           sinks  macros  earliest   latest   skew  parasitics
    SS      clk+lite_clk     8354      14     259.3    298.7   39.4  extracted
    SS      clk            earliest u_lookup/fifo[6][23]$_DFFE_PP_/CLK, latest u_window/window_q[15]$_DFF_P_/CLK

At SS the latest sink is now a register, where in release 3.0 it was lane
2's even bank at every corner. At TT and FF it is still that bank.

Release 3.1 against release 3.0
-------------------------------

Release 3.0's figures are those of run c02, and release 3.1's those of run
c11. Insertion and skew come from the clock check on each final layout, and
idle power from the idle power check.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0, run c02
     - release 3.1, run c11
   * - setup, SS / TT / FF
     - +71.4 / +191.6 / +249.5 ps
     - +134.2 / +229.6 / +276.1 ps
   * - hold, SS / TT / FF
     - +36.0 / +21.7 / +10.8 ps
     - +40.1 / +23.5 / +11.8 ps
   * - insertion / skew at SS (clock check)
     - 257.2 to 295.5 / 38.3 ps
     - 259.3 to 298.7 / 39.4 ps
   * - insertion / skew at TT
     - 194.2 to 231.2 / 36.9 ps
     - 196.8 to 226.7 / 29.9 ps
   * - insertion / skew at FF
     - 161.7 to 198.1 / 36.4 ps
     - 163.8 to 192.2 / 28.4 ps
   * - IR drop VDD / VSS (estimate)
     - 1.57 / 2.12%
     - 1.14 / 1.74%
   * - power on the workload, TT (estimate)
     - 81.805 mW
     - 60.555 mW
   * - of it the macros, stated power included
     - 69.639 mW
     - 48.536 mW
   * - of it clock, sequential, combinational
     - 3.001, 6.289, 2.876 mW
     - 2.850, 6.277, 2.892 mW
   * - of it leakage
     - 1.829 mW
     - 1.832 mW
   * - power in the idle window, TT (estimate)
     - 70.364 mW
     - 36.351 mW
   * - cells placed
     - 50,146
     - 48,983
   * - cell area
     - 6,592.6 um2
     - 6,528.3 um2
   * - SLVT share
     - 2.8%
     - 3.4%
   * - wire length, vias
     - 430,321 um, 533,921
     - 436,664 um, 535,035
   * - cycles a job
     - 5,136
     - 5,136
   * - mutants caught
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

Power, IR drop and every figure on a macro path or a macro clock pin are
estimates, since the fakeram views are typical only and the macros' power
is the stated figure plus what those views charge.

Record run
----------

Run c12 recorded the figures of run c11 to runs/signoff.csv.

What failed or was not checked
------------------------------

- The first two tree trials failed, the first with no macro hung early and
  the second past the insertion limit. Neither was committed.
- The enable slack of the 14 gates was read on the final layout alone. No
  table of it was made at placement, the tree or global route.
- No power run was made on a netlist with one gate tied open. The idle
  ceiling is seen to fail only on release 3.0's idle run, and the 38.8 mW
  that the specification expects with one gate stuck open was not measured.
- The index macros are accessed 4,976 to 4,980 times a job, against the
  5,117 planned, and the difference was not traced.
- In release 3.1's model runs a gated macro holds its last read word where
  release 3.0's model gave X, so a reader of stale data would no longer show
  as X in the port bench. The release 3.1 probe bench (``make probe-31``)
  turns each macro's read data to X after every edge without an access in
  its four-state runs, and fails on a lane that skips its bank reads on a
  second beat. Its two-state runs in Verilator cannot hold X and keep the
  held word, and sign-off's bench and gate-level runs keep it too.
- Sign-off's DRC deck ran on 80 of the die's 400 windows.
