a03: clock tree, extraction and hold repair
===========================================

The stock tree from the port skewed ``clk`` by 161 ps, against 80. The
clock stage now builds a trunk of two BUFx16f buffers from the southwest
corner to the middle of each clock's sinks and grows the tree from its end
with a 50 ps skew bound. Every macro clock pin gets a buffer of its own,
balanced with the registers around it. Hanging the macros on the register
tree after it was built saved only about 150 delay cells, so it was dropped.
``lite_clk`` gets delay buffers at its trunk end until its mean arrival
matches ``clk``'s.

Three faults showed on the way:

- Clock delay read 110 ps too short, because the kit's LEF gives vias no
  resistance. The stages now extract with the platform's via resistances,
  as sign-off does.
- Hold repair left 777 delay cells with slews of up to 395 ps, which failed
  sign-off's electrical check. The stages set a 250 ps limit before repair.
- Eight ``scan_en`` pins had slow transitions after routing; ``scan_en`` is
  now freed for ``repair_design`` in the route and ECO stages too.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - trunk and balanced macros
   * - ``clk`` insertion at SS (own check)
     - 178 to 338 ps
     - 324 ps at most
   * - skew, both clocks, SS
     - 161 ps
     - 46.5 ps
   * - hold delay cells
     - -
     - about 5,800 (1,800 on SRAM write data, 1,400 on scan inputs)

The insertion margin is modest: over three routed netlists the worst SS
insertion was 303 to 324 ps against 350. A hold margin of 15 ps in place of
5 cost about 550 more cells and was not taken.
