# DENC

DENC is the multi-base delta encoder of a deduplication accelerator: it
loads four 4 KB bases, streams a 4 KB target past them, finds a copy at
every target byte, picks the cheapest mix of copies and literals by an
optimal parse and sends the operations to the entropy coder. It is one flat
ASAP7 block of about 50,000 cells and 14 fakeram macros, timed at 800 MHz
at SS, delivered in two revisions: A, and B, the same netlist in an outline
one tenth narrower.

<img src="runs/final.png" width="560" alt="revision A, release 1.1, routed">

Revision A of release 1.1, routed: the macros, the clock nets and the
placement density. The placed layout and revision B are in [runs/](runs/README.rst).

## Status

**Release 1.1** closes the loader's clock gate while the loader only waits
for bases, as an ECO on each revision's routed release 1.0 layout: seven
gates added and three (A) or four (B) removed, 22 nets routed again, with
the floorplan, placement, clock tree and pins of release 1.0. The change
stands as a patch in [eco/](eco/), which make applies to a copy of the RTL.
`signoff` gave SIGNOFF PASS for `signoff/denc_eco.toml` and
`signoff/denc_revb_eco.toml` (runs a12 and b09, on the build of commit
ceaf836, whose figures `runs/signoff.csv` records), and every own check of
both ECO layouts passed: floorplan, scan flush, reset from X, clock tree,
SLVT share, the views with their read-back, the abstracts' pins against the
committed release 1.0 abstracts, and revision B's ECO netlist proved equal
to revision A's with its west, north and south pins equal. While idle with
`CTRL.enable` set, the block's power falls from 66.9 to 62.7 mW on revision
A and from 67.0 to 62.8 mW on revision B, the cells' share from 5.0 to
0.8 mW (estimates; [runs/a11-eco.rst](runs/a11-eco.rst)).
[signoff/pending](signoff/pending) is empty. The release run
(`make signoff SIGNOFF_FLAGS=--release` on commit 04ff5b9, in a clean
checkout beside the locked files with an empty build folder, runs a13 and
b10) gave SIGNOFF PASS for all four configurations, with `lock` judged and
`record` holding every figure to `runs/signoff.csv`, and every own check
passing ([runs/a13-release.rst](runs/a13-release.rst)).

**Release 1.0** stays buildable and is still delivered: its figures come
from commit c1f0f95 (runs a09 and b06), and its release run on commit
72d64d1 (runs a10 and b07) gave SIGNOFF PASS for both revisions.
`make signoff` builds and signs off both releases of both revisions.

The RTL of release 1.0 is frozen at commit 0ae901d; release 1.1 changes
only the loader's gate enable. The design is flat, so sign-off's timing is
already flat timing.

Open, and not checked by any run:

- The kit's DRC deck samples the die: 105 of revision A's 522 windows and
  94 of revision B's 468 in runs a12 and b09.
- The fakeram macros have no layout in the kit; the GDS holds their
  outlines and pin names only, so the top must merge their layouts.
- Figures that depend on the fakeram timing views, which exist only for the
  typical corner, are estimates: timing, power, IR drop and the clock
  figures. The macros' stated power (61.9 mW idle) is fixed, so the idle
  saving shows in the cells' share only.
- Sign-off's mutant run keeps one survivor, a lane clock-gate enable stuck
  at 1, which no port shows; the probe bench (`make probe`) catches it.
- Release 1.0's layout, still delivered, keeps the loader's gate open while
  it waits for bases with `CTRL.enable` set.
- The change's review ran while the patch was being written, not before;
  none of its findings changed the patch.
- The ECO stage has no repair step: it stops where the change breaks a
  timing, slew or load check, and none broke.
- The patched probe bench loads bases of zeros, so data after a gap in
  `base_tvalid` rests on the port bench's random stalls.
- No landing check runs revision B or the ECO layouts; `make signoff` does.
- Sign-off's check of the RTL against the final netlist rests 2 of its
  27,507 compare points on 20,000 random cycles rather than a proof; the
  project's own equivalence runs prove the placed netlist against the RTL
  and revision B's final netlists against revision A's.

## Targets and results

Release 1.1, measured by `signoff` on runs a12 (revision A) and b09
(revision B) unless an own check is named. Release 1.0's figures are within
0.6 ps and 0.05 mW of these, and [runs/a11-eco.rst](runs/a11-eco.rst) sets
both side by side.

| target | limit | revision A | revision B |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | setup +96.4 ps (estimate) | +81.4 ps (estimate) |
| hold at SS and FF | 0 ps | +50.7 and +16.4 ps | +48.5 and +17.9 ps |
| AXI4-Lite clock, scan shift | 2.5 ns, 10 ns | met | met |
| `clk` insertion delay at SS (own check) | 350 ps | 294.9 ps | 292.4 ps |
| skew, both clocks, SS (own check) | 80 ps | 42.5 ps | 35.0 ps |
| SLVT share of cells (own check) | 28% | 2.3% | 2.4% |
| outline | 1.6:1, 41% start; B one tenth narrower, about 48% | 282.96 x 176.85 um, 1.600:1, 40.9% | 254.664 x 176.85 um, 1.440:1, 47.9% |
| die area | 50,300 um2; B 45,027.7 to 45,046.9 um2; release 1.0's | 50,041 um2 | 45,037 um2 |
| signal routing | M1 to M7 | M2 to M7, 0 violations | M2 to M7, 0 violations |
| static IR drop per rail | 3% | VDD 1.17%, VSS 2.08% (estimate) | VDD 1.15%, VSS 2.08% (estimate) |
| DRC | no rule beyond a stock block's | 0 markers | 0 markers |
| job interval (`job_cycles`) | 5,500 cycles | 5,136 | 5,136 |
| candidate latency | 12 cycles | RTL assertion on every position of every run | same netlist |
| placed cells | about 50,000 | 51,849 (39,124 at synthesis of the patched RTL, `MATCH_LEN` 32) | 52,791 |
| ECO size | 10 cells added, 40 nets rerouted | 7 added, 3 removed, 30 rerouted | 7 added, 4 removed, 27 rerouted |
| frozen against release 1.0 | ports, pins, pin order, outline, placement, clock tree | kept, 3 removed gates excepted | kept, 4 removed gates excepted |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches; 29 of 30 and 20 of 20 | same |
| power on the workload | release 1.0's, 72.998 and 72.983 mW | 72.953 mW, 62.1 mW of it the macros' stated powers (estimate) | 72.936 mW (estimate) |
| power while idle, `CTRL.enable` set (`make idle-power`) | below release 1.0's, 66.914 and 67.047 mW | 62.747 mW (estimate) | 62.808 mW (estimate) |

The own checks' figures are from the ECO layouts of the same build. Revision B's starting utilization is
measured on the netlist that its floorplan reads: revision A's final
netlist without taps, clock buffers and hold buffers, scan flops included.

## Hand-off

`make views` writes each revision's GDS, LEF, Liberty at SS, TT and FF,
final netlist, SPEF and mode constraints into `build/views/denc/` and
`build/views/denc_revb/`, and reads them back. Both abstracts and revision
B's east-edge pin order are committed in [handoff/](handoff/); each is
generated by make and held by sign-off's `rebuilt` check to the one just
built. Release 1.1's views come from `make views-eco`, into
`build/views/denc_eco/` and `build/views/denc_revb_eco/`; their abstracts'
pins equal the committed ones exactly. The figures for the top level, the
pin order and what release 1.1 changes are explained in
[doc/integration.rst](doc/integration.rst).

## Building

The flow needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and Python 3. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

| command | does |
| --- | --- |
| `make ci` | the landing test: sign-off's lock, design, bench, mutant and coverage checks, the probe bench and its faults, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan check, and the port bench and patched probe bench on release 1.1's patched RTL with sign-off's design and bench checks of it |
| `make bench` | every bench run in both simulators |
| `make probe`, `make probe-faults` | the probe bench (clock gating, counter wrap) and the faults that each new check must catch |
| `make final`, `make revb-final` | synthesis to GDS of revision A in `build/denc/`, and revision B in `build/denc_revb/` |
| `make eco-rtl`, `make eco-synth` | the RTL with the patches of `eco/` applied, in `build/eco/rtl/`, and its synthesis |
| `make eco-final` | release 1.1: the ECO stage on both revisions' routed release 1.0 layouts, into `build/denc_eco/` and `build/denc_revb_eco/` |
| `make eco-bench`, `make eco-probe`, `make eco-probe-fault`, `make eco-probe-faults` | the port bench and the patched probe bench on the patched RTL, the patched probe failing on release 1.0's RTL, and the faults it must catch |
| `make eco-signoff`, `make idle-power` | both ECO layouts' whole sign-off runs and own checks, and the idle power of both releases |
| `make signoff` | the views of both revisions, the whole sign-off runs and own checks of both revisions of both releases (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views`, `make views-eco`, `make handoff` | the hand-off views of both revisions of release 1.0 and of release 1.1, and the committed copies in `handoff/` |
| `make pictures` | the layout pictures of `runs/` |

`build/` may be a link to a scratch folder; every result is rebuilt from
the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its encoding
  rules, pipeline, memories, clocks, clock gating of both releases,
  resets, scan and floorplan, and revision B
- [doc/interface.rst](doc/interface.rst): ports, operation format, registers
  and resets
- [doc/integration.rst](doc/integration.rst): notes and figures for the top
  level, for both revisions
- [doc/design_review.rst](doc/design_review.rst): the review's cases and
  what covers them, release 1.1's change included
- [eco/](eco/): release 1.1's change, as patches to the RTL and to a copy
  of the probe bench
- [runs/](runs/): the table of layout and sign-off runs, with a record of
  each run that decided something
