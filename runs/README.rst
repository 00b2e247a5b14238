DENC runs
=========

One row per layout or sign-off run that reached a stage worth recording.
Slack is at SS for setup and at SS and FF for hold, in ps, from the stage's
own report unless the row says sign-off. Overflow counts gcell edges short of
tracks at global route. DRC counts the router's markers, and for a sign-off
run also the kit deck's markers in rules that stock blocks don't break. Area
is the standard-cell area without fill. Figures that rest on the fakeram
timing views, which are typical-only, are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS
     - TNS
     - hold SS / FF
     - overflow
     - DRC
     - cells
     - area (um2)
   * - a01
     - first full-size synthesis, 38,907 cells
     - placement, ideal clocks
     - +15.5
     - 0
     - +8.3 / -
     - 2 (trial route)
     - -
     - 47,635
     - 5,902
   * - a02
     - RTL of 23:40
     - route
     - +88.8
     - 0
     - +32.4 / +13.8
     - 0
     - 0
     - 47,434
     - 6,274
   * - a03
     - RTL of 00:15
     - final, after ECO
     - +89.7
     - 0
     - +36.1 / +9.9
     - 0
     - 0
     - 49,811
     - 6,539
   * - a04
     - commit 594c1fe
     - whole sign-off
     - +158.6 (sign-off)
     - 0
     - +23.8 / +7.2
     - 0
     - 0 router, 482 deck
     - 50,617
     - 6,612

   * - a05, a06
     - commit e4d1ae5
     - whole sign-off, PASS
     - +96.4 (sign-off)
     - 0
     - +36.9 / +9.4
     - 0
     - 0
     - 49,967
     - 6,529
   * - b01
     - revision A's placed netlist
     - final (revision B)
     - +118.9
     - 0
     - +37.5 / +9.4
     - 0
     - 0
     - 48,445
     - -
   * - b02
     - revision A's final netlist
     - final (revision B)
     - +90.6
     - 0
     - +34.7 / +10.0
     - 0
     - 0
     - 50,443
     - -

   * - b03
     - commit e4d1ae5
     - whole sign-off, PASS
     - +105.5 (sign-off)
     - 0
     - +34.5 / +5.9
     - 0
     - 0
     - 50,443
     - 6,552

Runs a01 to a03 were made with the layout scripts while they were being
written; a04 is the first whole run of ``make signoff`` from a commit.

Records
-------

- ``a01-floorplan.rst``: the floorplan's gaps and the placement density
- ``a03-clock-tree.rst``: the trunk, the macro clock pins, extraction and
  hold repair
- ``a04-signoff.rst``: the first whole sign-off run
- ``b02-revision-b.rst``: revision B's start netlist and macro plan
- ``a05-signoff-pass.rst``: both revisions signed off from an empty build

The pictures are ``place.png`` (revision A after placement),
``final.png`` and ``final_revb.png`` (both revisions after routing).
