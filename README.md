# DENC

DENC is the multi-base delta encoder of a deduplication accelerator: it
loads four 4 KB bases, streams a 4 KB target past them, finds a copy at
every target byte, picks the cheapest mix of copies and literals by an
optimal parse and sends the operations to the entropy coder. It is one flat
ASAP7 block of about 50,000 cells and 14 fakeram macros, delivered in two
revisions: A, and B, the same netlist in an outline one tenth narrower.

<img src="runs/change_a.png" width="560" alt="revision A, release 2.1, the changed region">

Revision A of release 2.1 around the register block, with the nets that the
metal-only change touched highlighted. Release 2.0's whole layout, the
placement and revision B are in [runs/](runs/README.rst).

## Status

**Release 2.1** is release 2.0 with two changes of function, made in metal
alone on both revisions' routed release 2.0 layouts:

- A framing error stops the block after the job that had it. A job's load
  starts only while `CTRL.enable` is set and both framing bits of `STATUS`
  are clear, so the next job waits, with `base_tready` low, until software
  clears both bits by W1C.
- `CONFIG` bits 15 to 8 (`REVISION`) read 0x21, where releases 1.0 to 2.0
  read 0x00.

The RTL change is a second patch, [eco/release21/](eco/release21/),
applied after release 1.1's. The layouts take eight of the spare cells that
release 2.0 placed, three NAND2, three NOR2 and two AO22 from the register
block's cluster (revision B takes four from the grid cluster beside it); no
cell is added, removed, resized or moved, fill included. Every untouched net
keeps its wires, and the 24 (A) and 27 (B) touched nets keep theirs outside
the cut-back branches. The masks that change are M1 to M4 with their vias;
M5 to M9 are release 2.0's. M1 changes because release 2.0 left the spares'
outputs without a via, and every ASAP7 pin is on M1.

`signoff` gave SIGNOFF PASS for `signoff/denc_900_eco.toml` and
`signoff/denc_900_revb_eco.toml` (runs a18 and b15, 29 passed each, with
`--record`, made on the build of the files committed as 04237ee), and every
own check of both 2.1 layouts passed: the floorplan check with release 1.0's
die and pins kept and the spares listed as used or free, scan flush through
all 16 chains, reset from X, clock insertion and skew, SLVT share, views
with their read-back, both abstracts' pins equal to [handoff/](handoff/),
revision B's east pin order, revision B's 2.1 netlist proved equal to
revision A's, and the change's two faults (a start whose base differs from
the committed digest by one filler, and a gate list with one wrong net,
which writes no result). The release run (commit e84c48f in a clean checkout beside the locked
files, empty build folder, runs a19 and b16) gave SIGNOFF PASS with
`--release` for all eight configurations of releases 1.0, 1.1, 2.0 and 2.1,
with `lock` judged and `record` holding every figure to `runs/signoff.csv`,
and all 75 own-check steps of `make signoff` passed
([runs/a19-release.rst](runs/a19-release.rst)). The figures below are those
of runs a18 and b15 on the build of the files committed as 04237ee, which
the release run rebuilt to their digits.

**Release 2.0**, the 900 MHz grade of both revisions, stays delivered and
keeps its figures from runs a15 and b12 (commit da921a4; release run on
868a58d). **Release 1.1** (the loader's clock gate closed while it waits,
an ECO on release 1.0) keeps those of runs a12 and b09 (commit ceaf836), and
**release 1.0** those of commit c1f0f95 (runs a09 and b06). `make signoff`
still gives all their figures to the digits of `runs/signoff.csv`.

Open, and not checked by any run:

- The change's masks are compared with release 2.0's in the DEF (cells,
  fill and wiring by digest, layers by sign-off's frozen check), not by an
  XOR of the GDS against a delivered GDS.
- The kit's DRC deck samples the die: 105 of revision A's 522 windows and
  94 of revision B's 468 in release 2.0's runs.
- The fakeram macros have no layout in the kit; the GDS holds their
  outlines and pin names only, so the top must merge their layouts.
- Figures that depend on the fakeram timing views, which exist only for the
  typical corner, are estimates: timing, power, IR drop and the clock
  figures.
- Sign-off's mutant run keeps one survivor, a lane clock-gate enable stuck
  at 1, which no port shows; the probe bench (`make probe`) catches it.
  Its draws for release 2.1 (30 and 20 mutants) put none into the new
  logic. The patched bench's new tests were seen to fail on release 1.1's
  RTL and on hand-made faults of the start condition, the W1C and the
  revision bits in scratch copies, but those faults are not make targets.
- Sign-off's check of the RTL against the final netlist rests 2 compare
  points on random cycles rather than a proof.
- The 40-edge margin between a target framing error and the next start
  check rests on the window's depth at `MATCH_LEN` 32, not on an interlock.
- No landing check runs revision B or the routed layouts; `make signoff`
  does.

## Targets and results

Release 2.1, measured by `signoff` on runs a18 (revision A) and b15
(revision B) unless an own check is named; release 2.0's figures are in
[runs/a15-900-signoff.rst](runs/a15-900-signoff.rst) and the change's
before-and-after in [runs/a17-metal-change.rst](runs/a17-metal-change.rst).

| target | limit | revision A | revision B |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup +129.9 ps (estimate) | +85.9 ps (estimate) |
| hold at SS and FF | 0 ps | +35.0 and +11.3 ps | +33.6 and +11.5 ps |
| AXI4-Lite clock, scan shift | 2.222 ns, 10 ns | met | met |
| `clk` insertion delay at SS (own check) | 350 ps | 304.1 ps | 300.0 ps |
| skew, both clocks, SS (own check) | 80 ps | 41.3 ps | 43.5 ps |
| SLVT share of cells (own check) | 28% | 3.5% | 3.2% |
| cells added, removed, resized, moved | 0 | 0 | 0 |
| nets rerouted | the plan's count, 24 and 27 | 24 | 27 |
| masks kept (frozen check) | base layers, M1 where possible | base layers, M5 to M9 | base layers, M5 to M9 |
| outline and pins | release 1.0's | 282.96 x 176.85 um, 528 pins kept | 254.664 x 176.85 um, 528 pins kept |
| signal routing | M1 to M7 | M2 to M7, 0 violations | M2 to M7, 0 violations |
| static IR drop per rail | 3% | VDD 1.29%, VSS 2.32% (estimate) | VDD 1.29%, VSS 2.32% (estimate) |
| DRC | no rule beyond a stock block's | 0 markers | 0 markers |
| job interval (`job_cycles`) | 5,500 cycles | 5,136 | 5,136 |
| placed cells | about 50,000 | 49,519, of them 8 spares now used | 51,135 |
| spares used (own check) | | 8 used, 383 free, 85 ties | 8 used, 383 free, 85 ties |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches; 29 of 30 and 20 of 20 | same |
| power on the workload | recorded, no limit | 82.048 mW (estimate) | 81.712 mW (estimate) |
| power while idle, `CTRL.enable` set (`make idle-power-21`) | recorded, no limit | 70.385 mW, as release 2.0 (estimate) | 70.347 mW, as release 2.0 (estimate) |

## Hand-off

`make views-21` writes each revision's GDS, LEF, Liberty at SS, TT and FF,
final netlist, SPEF and mode constraints of release 2.1 into
`build/views/denc_900_eco/` and `build/views/denc_900_revb_eco/`, and reads
them back; `make abstract-pins-21` holds both abstracts' pins to the
committed ones in [handoff/](handoff/), so a top floorplanned for any
earlier release takes them unchanged. `make views`, `make views-eco` and
`make views-900` write the views of releases 1.0, 1.1 and 2.0. What each
release means for the top level is in
[doc/integration.rst](doc/integration.rst).

## Building

The flow needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and Python 3. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

| command | does |
| --- | --- |
| `make ci` | the landing test: sign-off's lock, design, bench, mutant and coverage checks, the probe bench and its faults, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan check, the port bench and patched probe bench on release 1.1's patched RTL with sign-off's design and bench checks of it, release 2.0 through placement with the equivalence of its placed netlist, its early sign-off run and its floorplan check with a fault, and release 2.1's patched benches in Verilator with sign-off's design, bench and mutant checks of its RTL |
| `make bench` | every bench run in both simulators |
| `make probe`, `make probe-faults` | the probe bench (clock gating, counter wrap) and the faults that each new check must catch |
| `make final`, `make revb-final` | synthesis to GDS of revision A in `build/denc/`, and revision B in `build/denc_revb/` |
| `make eco-rtl`, `make eco-synth` | the RTL with the patches of `eco/` applied, in `build/eco/rtl/`, and its synthesis |
| `make eco-final` | release 1.1: the ECO stage on both revisions' routed release 1.0 layouts, into `build/denc_eco/` and `build/denc_revb_eco/` |
| `make eco-bench`, `make eco-probe`, `make eco-probe-fault`, `make eco-probe-faults` | the port bench and the patched probe bench on the patched RTL, the patched probe failing on release 1.0's RTL, and the faults it must catch |
| `make eco-signoff`, `make idle-power` | both ECO layouts' whole sign-off runs and own checks, and the idle power of both releases |
| `make final-900`, `make revb-final-900` | release 2.0: synthesis at 900 MHz to GDS of revision A in `build/denc_900/`, and revision B in `build/denc_900_revb/` |
| `make signoff-900` | release 2.0's whole sign-off runs and own checks, views and idle power |
| `make rtl-21`, `make synth-21`, `make tb-21`, `make bench-21` | release 2.1's RTL and bench copies with the patches of `eco/release21/`, its synthesis, and the patched bench in both simulators |
| `make metal-21-a`, `make metal-21-b` | release 2.1's metal-only change on each revision's release 2.0 layout, into `build/denc_900_eco/` and `build/denc_900_revb_eco/` |
| `make signoff-21` | release 2.1's whole sign-off runs, own checks, the change's faults, views and idle power |
| `make signoff` | the views of both revisions, the whole sign-off runs and own checks of both revisions of releases 1.0, 1.1, 2.0 and 2.1 (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views`, `make views-eco`, `make handoff` | the hand-off views of both revisions of release 1.0 and of release 1.1, and the committed copies in `handoff/` |
| `make pictures`, `make change-pictures` | the layout pictures of `runs/` |

`build/` may be a link to a scratch folder; every result is rebuilt from
the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its encoding
  rules, pipeline, memories, clocks, clock gating of both releases,
  resets, scan and floorplan, revision B, the 900 MHz grade's budgets
  and plan, and release 2.1's metal-only change
- [doc/interface.rst](doc/interface.rst): ports, operation format, registers,
  resets and the stop after a framing error
- [doc/integration.rst](doc/integration.rst): notes and figures for the top
  level, for both revisions
- [doc/design_review.rst](doc/design_review.rst): the review's cases and
  what covers them, release 1.1's change, release 2.0's plan and release
  2.1's change included
- [eco/](eco/): release 1.1's change, as patches to the RTL and to a copy
  of the probe bench, and in `eco/release21/` release 2.1's RTL and bench
  patches, gate lists and the digests of release 2.0's delivered layouts
- [runs/](runs/): the table of layout and sign-off runs, with a record of
  each run that decided something
