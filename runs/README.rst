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
     - uncommitted RTL, ahead of the units' first commit 64ce66e
     - route
     - +88.8
     - 0
     - +32.4 / +13.8
     - 0
     - 0
     - 47,434
     - 6,274
   * - a03
     - uncommitted RTL, between af67bc1 and fb2adef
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
   * - a07, b04
     - commit 481cbab (layout of e4d1ae5)
     - sign-off slack only, both revisions
     - +96.4 / +105.5 (sign-off)
     - 0
     - +36.9 / +9.4 (A), +34.5 / +5.9 (B)
     - 0
     - -
     - 49,967 / 50,443
     - -
   * - a08, b05
     - ECO hold margin 15 ps (commit 9dfa463)
     - sign-off slack only, both revisions
     - +96.3 / +81.4 (sign-off)
     - 0
     - +50.4 / +16.4 (A), +48.5 / +17.9 (B)
     - 0
     - -
     - 51,845 / 52,788
     - -
   * - a09
     - commit c1f0f95
     - whole sign-off, PASS, figures recorded
     - +96.3 (sign-off)
     - 0
     - +50.4 / +16.4
     - 0
     - 0
     - 51,845
     - 6,638
   * - b06
     - commit c1f0f95
     - whole sign-off, PASS, figures recorded
     - +81.4 (sign-off)
     - 0
     - +48.5 / +17.9
     - 0
     - 0
     - 52,788
     - 6,694
   * - a10, b07
     - commit 72d64d1
     - release run, PASS on both revisions
     - +96.3 / +81.4 (sign-off)
     - 0
     - as a09 and b06
     - 0
     - 0
     - 51,845 / 52,788
     - 6,638 / 6,694

   * - a11, b08
     - release 1.1 ECO, commit c0b4517 with uncommitted sign-off files
     - whole sign-off of both ECO layouts, PASS but ``record``
     - +96.4 / +81.4 (sign-off)
     - 0
     - +50.7 / +16.4 (A), +48.5 / +17.9 (B)
     - 0
     - 0
     - 51,849 / 52,791
     - 6,639 / 6,695
   * - a12, b09
     - release 1.1 ECO, commit ceaf836 (build of a11, b08)
     - whole sign-off with ``--record``, PASS on both revisions
     - +96.4 / +81.4 (sign-off)
     - 0
     - as a11 and b08
     - 0
     - 0
     - 51,849 / 52,791
     - 6,639 / 6,695
   * - a13, b10
     - commit 04ff5b9
     - release run of releases 1.0 and 1.1, PASS on all four
     - as a09, b06, a12 and b09
     - 0
     - as a09, b06, a12 and b09
     - 0
     - 0
     - as a09, b06, a12 and b09
     - as a09, b06, a12 and b09
   * - a14, b11
     - release 2.0, scripts of commit 99f8ead
     - first 900 MHz layouts, through sign-off; PASS but ``record``
     - +77.5 / +51.0 (sign-off)
     - 0
     - +36.2 / +11.2 (A), +36.5 / +11.6 (B)
     - 0
     - 0
     - 48,656 / 50,303
     - 6,496 / 6,558
   * - a15, b12
     - release 2.0, commit da921a4
     - whole sign-off with ``--record``, PASS on both revisions
     - +129.4 / +85.9 (sign-off)
     - 0
     - +35.0 / +11.3 (A), +33.6 / +11.5 (B)
     - 0
     - 0
     - 49,519 / 51,135
     - 6,646 / 6,644
   * - a16, b13
     - commit 868a58d
     - release run of releases 1.0, 1.1 and 2.0, PASS on all six
     - as a09, b06, a12, b09, a15 and b12
     - 0
     - as a09, b06, a12, b09, a15 and b12
     - 0
     - 0
     - as a09, b06, a12, b09, a15 and b12
     - as a09, b06, a12, b09, a15 and b12
   * - a17, b14
     - release 2.1, scripts between 9f73dc8 and b940422
     - the metal-only change's trials on release 2.0's layouts, the last on
       both revisions
     - +118.8 / +80.1
     - 0
     - +36.3 / +11.6 (A), +35.1 / +12.1 (B)
     - 0
     - 0
     - 49,519 / 51,135
     - 6,646 / 6,644
   * - a18, b15
     - release 2.1, files of commit 04237ee
     - whole sign-off with ``--record``, PASS on both revisions
     - +129.9 / +85.9 (sign-off)
     - 0
     - +35.0 / +11.3 (A), +33.6 / +11.5 (B)
     - 0
     - 0
     - 49,519 / 51,135
     - 6,646 / 6,644
   * - a19, b16
     - commit e84c48f
     - release run of releases 1.0 to 2.1, PASS on all eight
     - as a09, b06, a12, b09, a15, b12, a18 and b15
     - 0
     - as a09, b06, a12, b09, a15, b12, a18 and b15
     - 0
     - 0
     - as a09, b06, a12, b09, a15, b12, a18 and b15
     - as a09, b06, a12, b09, a15, b12, a18 and b15
   * - a20, b17, c03
     - commit 4bfa907
     - release run of releases 1.0 to 3.0, PASS on all nine
     - as a09, b06, a12, b09, a15, b12, a18, b15 and c02
     - 0
     - as a09, b06, a12, b09, a15, b12, a18, b15 and c02
     - 0
     - 0
     - as a09, b06, a12, b09, a15, b12, a18, b15 and c02
     - as a09, b06, a12, b09, a15, b12, a18, b15 and c02
   * - a21, b18, c13
     - commit ce7cb21
     - release run of releases 1.0 to 3.1, PASS on all ten
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02 and c12
     - 0
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02 and c12
     - 0
     - 0
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02 and c12
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02 and c12
   * - c01
     - revision C, release 2.1's synthesis, files of commit a39d924
     - outline route, first layout and its sign-off; PASS but ``record``
     - +71.4 (sign-off)
     - 0
     - +36.0 / +10.8
     - 0
     - 0
     - 50,146
     - 6,593
   * - c02
     - revision C, files of commit a39d924 (layout of c01)
     - whole sign-off with ``--record``, PASS
     - +71.4 (sign-off)
     - 0
     - +36.0 / +10.8
     - 0
     - 0
     - 50,146
     - 6,593
   * - c10
     - release 3.1's synthesis, 39,197 cells, uncommitted files ahead of
       commit 3cfdffe
     - two placements (ideal clocks) and three clock tree trials
     - +61.2
     - 0
     - +32.0 / -
     - -
     - -
     - 46,496
     - -
   * - c11
     - release 3.1, files of commit 3cfdffe
     - final layout of the third tree trial and its first sign-off; PASS but
       ``record``
     - +134.2 (sign-off)
     - 0
     - +40.1 / +11.8
     - 0
     - 0
     - 48,983
     - 6,528
   * - c12
     - release 3.1, files of commit 3cfdffe (layout of c11)
     - whole sign-off, ``--record``
     - +134.2 (sign-off)
     - 0
     - +40.1 / +11.8
     - 0
     - 0
     - 48,983
     - 6,528
   * - d01
     - revision D, release 4.0's synthesis (43,189 cells), files of commit
       32d6026
     - outline route, placement, final layout
     - +41.2
     - 0
     - +41.5 / +12.2
     - 0
     - 0
     - 54,205
     - 7,146
   * - d02
     - revision D, files of commit 90bb213 (layout of d01)
     - whole sign-off, ``--record``, PASS
     - +51.1 (sign-off)
     - 0
     - +39.6 / +10.6
     - 0
     - 0
     - 54,205
     - 7,146
   * - d03
     - revision D, clean checkout of commit 204c189, empty build folder
     - final layout (identical to d01), whole sign-off with ``--release``,
       PASS, own checks
     - +51.1 (sign-off)
     - 0
     - +39.6 / +10.6
     - 0
     - 0
     - 54,205
     - 7,146
   * - a22, b19, c14, d04
     - commit 1d653da
     - release run of releases 1.0 to 4.0, PASS on all eleven
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02, c12 and d02
     - 0
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02, c12 and d02
     - 0
     - 0
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02, c12 and d02
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02, c12 and d02
   * - a23, b20, c15, d06
     - commit c982c04
     - release run of releases 1.0 to 4.0 with release 4.0's probe bench,
       PASS on all eleven
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02, c12 and d02
     - 0
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02, c12 and d02
     - 0
     - 0
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02, c12 and d02
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02, c12 and d02
   * - d07
     - release 4.0's RTL with ``eco/release40/denc_prefetch_lead.patch``,
       commit 0651b3d
     - synthesis (netlist equal to d01's byte for byte), final netlist
       proved equal to the patched RTL, benches at MATCH_LEN 16 to 32
     - as d02
     - 0
     - as d02
     - 0
     - 0
     - 54,205
     - 7,146
   * - a24, b21, c16, d08
     - commit 0e3ba91
     - release run of releases 1.0 to 4.0 with release 4.0's lead patch,
       PASS on all eleven
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02, c12 and d02
     - 0
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02, c12 and d02
     - 0
     - 0
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02, c12 and d02
     - as a09, b06, a12, b09, a15, b12, a18, b15, c02, c12 and d02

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
- ``a07-worst-paths.rst``: what limits the worst setup and hold paths of
  both revisions, and the ECO stage's wider hold margin
- ``a09-signoff-record.rst``: both revisions signed off under the outline
  goal, with the views, the probe bench and the figures recorded
- ``a10-release.rst``: the release run of release 1.0
- ``a11-eco.rst``: release 1.1, the loader gate ECO on both revisions'
  routed layouts, with slack, power on the workload and while idle, before
  and after
- ``a13-release.rst``: the release run of releases 1.0 and 1.1 on all four
  configurations
- ``a14-900-trial.rst``: the first layouts of the 900 MHz grade, placement
  to sign-off, and the two faults found in them
- ``a15-900-signoff.rst``: release 2.0 signed off on both revisions, beside
  release 1.1
- ``a16-release.rst``: the release run of releases 1.0, 1.1 and 2.0 on all
  six configurations
- ``a17-metal-change.rst``: release 2.1's metal-only change, its trials,
  and how M5 to M9 came to be kept
- ``a18-21-signoff.rst``: release 2.1 signed off on both revisions, beside
  release 2.0
- ``a19-release.rst``: the release run of releases 1.0 to 2.1 on all eight
  configurations
- ``a20-release.rst``: the release run of releases 1.0 to 3.0 on all nine
  configurations, with every own check of ``make signoff``
- ``a21-release.rst``: the release run of releases 1.0 to 3.1 on all ten
  configurations, with every own check of ``make signoff``
- ``a22-release.rst``: the release run of releases 1.0 to 4.0 on all eleven
  configurations, with every own check of ``make signoff``
- ``a23-release.rst``: the same on the commit that adds release 4.0's probe
  bench to the own checks
- ``a24-release.rst``: the same on the commit that adds release 4.0's lead
  patch, its benches and the new proofs
- ``c01-revision-c.rst``: revision C's outline route, its first layout, and
  its sign-off (runs c01 and c02), beside revision A 2.1
- ``c10-power-recovery.rst``: release 3.1's macro clock gates, its placement
  and clock tree trials, its final layout and sign-off (runs c10 to c12),
  and its power by group, unit and macro duty, beside release 3.0
- ``d01-revision-d.rst``: revision D's cells against the plan, its outline
  route, placement trial, first final layout and strap count (run d01)
- ``d02-signoff.rst``: revision D's sign-off (run d02) beside release 3.1,
  its two mutant survivors, and its own checks
- ``d03-clean-checkout.rst``: revision D built and signed off with
  ``--release`` from a clean checkout, and the own checks' missing
  prerequisites that it found
- ``d05-probe-bench.rst``: release 4.0's probe bench with the eight parity
  macros, and its two faults
- ``d07-prefetch-lead.rst``: the window's hold on the prefetch's lead, which
  keeps the candidate bound below MATCH_LEN 29, its sweep of MATCH_LEN 16 to
  32, and the proof that revision D's netlist equals the patched RTL

The pictures are drawn by ``make pictures``. ``place.png`` is revision A of
release 2.0 after placement, with the macros, the cells and the clock nets.
``final.png`` and ``final_revb.png`` are release 2.0's routed layouts of
runs a15 and b12. ``final.png`` is drawn 560 pixels wide, too narrow for a cell row to
take a pixel, so it shows the placement density on a 2 um grid in place of
the cells. ``change_a.png`` and ``change_b.png`` are release 2.1's changed
regions, drawn by ``make change-pictures`` with the touched nets
highlighted; ``change_a.png`` is the README's picture. ``final_revc.png``
is revision C's routed layout of runs c01 and c02, drawn 560 pixels wide
with the placement density like ``final.png``. ``final_revc_lp.png`` is
release 3.1's routed layout of runs c11 and c12, drawn by ``make
picture-revc-lp`` 560 pixels wide with the placement density like
``final_revc.png``. ``final_revd.png`` is revision D's routed layout of runs d01
and d02, drawn by ``make picture-revd`` in the same way.
