# DENC

DENC is the multi-base delta encoder of a deduplication accelerator: it
loads four 4 KB bases, streams a 4 KB target past them, finds a copy at
every target byte, picks the cheapest mix of copies and literals by an
optimal parse and sends the operations to the entropy coder. It is one flat
ASAP7 block of about 50,000 cells and 14 fakeram macros, delivered in two
revisions: A, and B, the same netlist in an outline one tenth narrower.

<img src="runs/final.png" width="560" alt="revision A, release 2.0, routed">

Revision A of release 2.0, routed: the macros, the clock nets and the
placement density. The placed layout and revision B are in [runs/](runs/README.rst).

## Status

**Release 2.0** is the 900 MHz grade of both revisions, a drop-in for
release 1.1: release 1.1's RTL, synthesized and laid out anew at 1.111 ns,
in release 1.0's outlines with every pin in release 1.0's place, and with
476 spare cells (391 gates and flops, 85 ties) for metal-only fixes.
`signoff` gave SIGNOFF PASS for `signoff/denc_900.toml` and
`signoff/denc_900_revb.toml` (runs a15 and b12, on the build of commit
da921a4, whose figures `runs/signoff.csv` records), and every own check
of both layouts passed: floorplan and scan targets with release 1.0's die
and pins kept and every spare in place, scan flush through all 16 chains,
reset from X, clock insertion and skew, SLVT share, the views with their
read-back, both abstracts' pins equal to the committed ones in
[handoff/](handoff/), revision B's east pin order equal to the committed
file, equivalence of the placed netlist with the RTL, and revision B's
final netlist proved equal to revision A's register by register.
[signoff/pending](signoff/pending) is empty. The release run
(`make signoff SIGNOFF_FLAGS=--release` on commit 868a58d, in a clean
checkout beside the locked files with an empty build folder, runs a16 and
b13) gave SIGNOFF PASS for all six configurations of releases 1.0, 1.1 and
2.0, with `lock` judged and `record` holding every figure to
`runs/signoff.csv`, and every own check passing
([runs/a16-release.rst](runs/a16-release.rst)).

**Release 1.1** (the loader's clock gate closed while it waits, as an ECO
on release 1.0's layouts) keeps its figures from runs a12 and b09 on the
build of commit ceaf836; its release run on commit 04ff5b9 passed.
**Release 1.0** keeps its figures from commit c1f0f95 (runs a09 and b06).
Both stay buildable and delivered; `make signoff` still gives their figures
to the digits of `runs/signoff.csv`, and the detail is in [runs/](runs/README.rst).

Open, and not checked by any run:

- The kit's DRC deck samples the die: 105 of revision A's 522 windows and
  94 of revision B's 468 in runs a15 and b12.
- The fakeram macros have no layout in the kit; the GDS holds their
  outlines and pin names only, so the top must merge their layouts.
- Figures that depend on the fakeram timing views, which exist only for the
  typical corner, are estimates: timing, power, IR drop and the clock
  figures. The macros' stated power (69.6 mW at 900 MHz) dominates.
- Sign-off's mutant run keeps one survivor, a lane clock-gate enable stuck
  at 1, which no port shows; the probe bench (`make probe`) catches it.
- Sign-off's check of the RTL against the final netlist rests 2 compare
  points on random cycles rather than a proof; the project's own
  equivalence runs prove the placed netlist against the RTL and revision
  B's final netlist against revision A's.
- The spare cells are placed and tied but no metal-only change has yet been
  made with them; their use is the next change.
- No landing check runs revision B or the routed layouts; `make signoff`
  does. The landing check runs release 2.0 through placement.

## Targets and results

Release 2.0, measured by `signoff` on runs a15 (revision A) and b12
(revision B) unless an own check is named. Release 1.1's figures, at
800 MHz, are beside them in [runs/a15-900-signoff.rst](runs/a15-900-signoff.rst).

| target | limit | revision A | revision B |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup +129.4 ps (estimate) | +85.9 ps (estimate) |
| hold at SS and FF | 0 ps | +35.0 and +11.3 ps | +33.6 and +11.5 ps |
| AXI4-Lite clock, scan shift | 2.222 ns, 10 ns | met | met |
| `clk` insertion delay at SS (own check) | 350 ps | 304.1 ps | 300.0 ps |
| skew, both clocks, SS (own check) | 80 ps | 41.3 ps | 43.5 ps |
| SLVT share of cells (own check) | 28% | 3.5% | 3.2% |
| outline and pins | release 1.0's | 282.96 x 176.85 um, 528 pins kept | 254.664 x 176.85 um, 528 pins kept |
| die area | release 1.0's, 50,041.5 and 45,037.3 um2 | 50,041 um2 | 45,037 um2 |
| signal routing | M1 to M7 | M2 to M7, 0 violations | M2 to M7, 0 violations |
| static IR drop per rail, macros at 3.375 and 1.125 mW | 3% | VDD 1.29%, VSS 2.32% (estimate) | VDD 1.29%, VSS 2.32% (estimate) |
| DRC | no rule beyond a stock block's | 0 markers | 0 markers |
| job interval (`job_cycles`) | 5,500 cycles | 5,136 | 5,136 |
| placed cells | about 50,000 | 49,519 (39,061 at synthesis, `MATCH_LEN` 32) | 51,135 |
| spare cells (own check) | about 1% of logic cells | 391 and 85 ties in 17 clusters | same, placed anew |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches; 29 of 30 and 20 of 20 | same |
| power on the workload | recorded, no limit |  82.048 mW, 69.6 mW of it the macros' stated powers (estimate) | 81.712 mW (estimate) |
| power while idle, `CTRL.enable` set (`make idle-power-900`) | recorded, no limit | 70.385 mW (estimate) | 70.347 mW (estimate) |

Revision B's start utilization, on revision A's final netlist of the grade
without taps, clock buffers and hold buffers, is 48.1%.

## Hand-off

`make views-900` writes each revision's GDS, LEF, Liberty at SS, TT and FF,
final netlist, SPEF and mode constraints of release 2.0 into
`build/views/denc_900/` and `build/views/denc_900_revb/`, and reads them
back; `make abstract-pins-900` holds both abstracts' pins to the committed
ones in [handoff/](handoff/), so a top floorplanned for release 1.0 or 1.1
takes them unchanged. `make views` and `make views-eco` write the views of
releases 1.0 and 1.1. What release 2.0 means for the top level is in
[doc/integration.rst](doc/integration.rst).

## Building

The flow needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and Python 3. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

| command | does |
| --- | --- |
| `make ci` | the landing test: sign-off's lock, design, bench, mutant and coverage checks, the probe bench and its faults, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan check, the port bench and patched probe bench on release 1.1's patched RTL with sign-off's design and bench checks of it, and release 2.0 through placement with the equivalence of its placed netlist, its early sign-off run and its floorplan check with a fault |
| `make bench` | every bench run in both simulators |
| `make probe`, `make probe-faults` | the probe bench (clock gating, counter wrap) and the faults that each new check must catch |
| `make final`, `make revb-final` | synthesis to GDS of revision A in `build/denc/`, and revision B in `build/denc_revb/` |
| `make eco-rtl`, `make eco-synth` | the RTL with the patches of `eco/` applied, in `build/eco/rtl/`, and its synthesis |
| `make eco-final` | release 1.1: the ECO stage on both revisions' routed release 1.0 layouts, into `build/denc_eco/` and `build/denc_revb_eco/` |
| `make eco-bench`, `make eco-probe`, `make eco-probe-fault`, `make eco-probe-faults` | the port bench and the patched probe bench on the patched RTL, the patched probe failing on release 1.0's RTL, and the faults it must catch |
| `make eco-signoff`, `make idle-power` | both ECO layouts' whole sign-off runs and own checks, and the idle power of both releases |
| `make final-900`, `make revb-final-900` | release 2.0: synthesis at 900 MHz to GDS of revision A in `build/denc_900/`, and revision B in `build/denc_900_revb/` |
| `make signoff-900` | release 2.0's whole sign-off runs and own checks, views and idle power |
| `make signoff` | the views of both revisions, the whole sign-off runs and own checks of both revisions of releases 1.0, 1.1 and 2.0 (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views`, `make views-eco`, `make handoff` | the hand-off views of both revisions of release 1.0 and of release 1.1, and the committed copies in `handoff/` |
| `make pictures` | the layout pictures of `runs/` |

`build/` may be a link to a scratch folder; every result is rebuilt from
the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its encoding
  rules, pipeline, memories, clocks, clock gating of both releases,
  resets, scan and floorplan, revision B, and the 900 MHz grade's budgets
  and plan
- [doc/interface.rst](doc/interface.rst): ports, operation format, registers
  and resets
- [doc/integration.rst](doc/integration.rst): notes and figures for the top
  level, for both revisions
- [doc/design_review.rst](doc/design_review.rst): the review's cases and
  what covers them, release 1.1's change and release 2.0's plan included
- [eco/](eco/): release 1.1's change, as patches to the RTL and to a copy
  of the probe bench
- [runs/](runs/): the table of layout and sign-off runs, with a record of
  each run that decided something
