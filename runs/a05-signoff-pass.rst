a05, a06 and b03: both revisions signed off
===========================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt commit e4d1ae5 from an
empty build folder: synthesis, both layouts to GDS, both whole sign-off
runs and every own check. Revision B (b03) gave SIGNOFF PASS. Revision A
(a05) passed 28 checks and failed only on the pending row of ``record``,
which had nothing left under it once the run had written
``runs/signoff.csv``. With the row removed, ``signoff run
signoff/denc.toml`` on the same build (a06, commit f03bb86) gave:

.. code-block:: text

   SIGNOFF PASS denc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS denc_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against a04, the grid's M7 straps removed the 482 DRC markers and cost
62 ps of setup at SS, through a different placement; the worst path is
still the lane compare cycle.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - A setup / hold (ps)
     - B setup / hold (ps)
     - A worst setup path
   * - func, SS
     - +96.4 / +36.9
     - +105.5 / +34.5
     - lane 0 even bank to ``res_len``
   * - func, TT
     - +257.8 / +22.3
     - +293.4 / +19.9
     - ``ops_tready`` to the emitter queue
   * - func, FF
     - +331.2 / +11.5
     - +357.4 / +5.9
     - ``ops_tready`` to the emitter queue
   * - shift, SS
     - +5,461.6 / +36.9
     - +5,464.1 / +34.5
     - a lane register to ``scan_out[10]``

The own checks passed on both revisions: floorplan and scan targets
(revision A), scan shift through all 16 chains, the four-state reset check
(revision A), clock insertion and skew at SS, TT and FF, the SLVT share,
and for revision B the kept pins and the equivalence proof against
revision A's final netlist. Each check's bad input failed as it must. The
four-state reset check and the floorplan check were not run on revision B.
Timing and power rest on the typical-only fakeram views and are estimates.
