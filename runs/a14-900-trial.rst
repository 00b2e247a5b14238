Runs a14 and b11: the first layouts of the 900 MHz grade
=========================================================

We synthesized release 1.1's RTL at the 900 MHz constraints with the
synthesis margin of the specification's 900 MHz section (220 ps of setup
uncertainty, a 891 ps ``clk`` period), took it through placement with scan
flops, clock gates, OCV and uncertainty in, and went on to the tree and the
routes once placement was within 5% of the period. Revision B was built from
revision A's final netlist through routing before A's netlist was accepted.
The build is of commit 99f8ead's scripts, with the sign-off runs of the
same layouts; figures are the flow's own at SS unless marked sign-off.

Placement, on ideal clocks, left +19.0 ps on revision A, inside the 56 ps
allowed, on the lane compare that the plan expected first:

::

    Startpoint: u_lane3/u_bank_even/u_ram   Endpoint: u_lane3/res_len[1]   19.0 slack (MET)
    Startpoint: u_emitter/mark[15]          Endpoint: scan_out[13]         26.4 slack (MET)

After the tree the macro clock rule moved the buffers of eight macros up
the tree and kept six: the lane 0 banks and lookup index macros 0 and 1,
whose capturing registers were already no earlier, and both trace macros,
which had no ungated tree net within 60 um. The worst path after repair
became ``ops_tready`` to the emitter (+54.9 ps), and ``base_tvalid`` into
the loader gate's enable, timed at the gate's own clock pin, had +92.4 ps.
Global route left 6 gcell edges dipping into the quarter of tracks held
back, and no overflow. The detailed router finished with no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - A setup
     - A hold SS / FF
     - A cells
     - B setup
     - B hold SS / FF
     - B cells
   * - placement (ideal clocks)
     - +19.0
     - +21.2 / -
     - 49,198 instances
     - +49.6
     - +27.7 / -
     - 48,626 instances
   * - clock tree, repaired
     - +54.9
     - +28.2 / +7.9
     - 46,928
     - +19.3
     - +25.6 / +5.8
     - 47,461
   * - global route, repaired
     - +53.8
     - +30.9 / +7.9
     - 48,306
     - -
     - -
     - -
   * - detailed route
     - +66.9
     - +30.9 / +6.3
     - 48,306
     - +50.9
     - +26.6 / +8.6
     - 49,832
   * - ECO (hold margin 8 ps)
     - +74.4
     - +36.6 / +11.4
     - 48,656
     - +50.9
     - +36.7 / +11.7
     - 50,303
   * - sign-off
     - +77.5
     - +36.2 / +11.2
     - -
     - +51.0
     - +36.5 / +11.6
     - -

The sign-off runs of these layouts passed every check but ``record``, which
had no row yet for the two configurations. Revision B's worst path was the
trace macro's own walk-back, ``u_trace1`` read data to its own address
(+51.0 ps), and revision A's was ``ops_tready`` (+77.5 ps). The flow's hold
at FF read within 0.2 ps of sign-off's on both revisions, which confirms the
8 ps ECO margin of the plan.

Two faults were found and mended before the layouts were accepted:

- The first sign-off run stopped in its netlist reader: each spare tie cell
  and its net had the same name, which a Verilog netlist does not allow, and
  the extraction then lost the 85 tie nets. The nets are now named
  ``spare_NN_low_*``.
- Repair split the spare flops' ties, one per pin, since only the gates'
  ties were dont_touch, and left 595 spare cells where the plan has 476.
  Every tie and tie net is now dont_touch, and the floorplan check counts
  the spares (it failed on this layout with "595 spare cells, 476
  expected").

Both changes move cells, so the layouts of run a15 and b12 differ from these.
