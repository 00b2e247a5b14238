# DENC

DENC is the multi-base delta encoder of a deduplication accelerator: it
loads four 4 KB bases, streams a 4 KB target past them, finds a copy at
every target byte, picks the cheapest mix of copies and literals by an
optimal parse and sends the operations to the entropy coder. It is one flat
ASAP7 block of about 50,000 cells and 14 fakeram macros.

<img src="runs/final_revc.png" width="560" alt="revision C, release 3.0, routed">

Revision C of release 3.0, routed: the four lane cells with their banks, the
index columns between them, and the trace macros stacked in the north-east
corner. The other layouts are in [runs/](runs/README.rst).

## Status

**Release 3.0 is revision C**: release 2.1's function at 900 MHz, laid out
anew from release 2.1's synthesis in a die of 241.65 x 151.02 um
(36,494 um2, 1.6:1), 27% smaller than revision A's. The lane block and the
index columns keep revision A's places; the trace macros are stacked in the
north-east corner with the emitter and the operation pins south of them; the
west, north and south pins keep revision A's places along their edges, and
the operation pins keep revision A's order. The M5 straps are moved so that
two of each net cross every narrow macro. The RTL is release 2.1's, unchanged.

`signoff` gave SIGNOFF PASS for `signoff/denc_900_revc.toml` (run c02, 29
passed, with `--record`, on the build of the files committed as a39d924,
whose layout later commits leave unchanged), and every own check of
revision C in `make signoff-revc`'s list passed, each run by its target.
The release run (commit 4bfa907 in a clean checkout beside the locked
files, empty build folder, runs a20, b17 and c03) gave SIGNOFF PASS with
`--release` for all nine configurations of releases 1.0 to 3.0, with `lock`
judged and `record` holding every figure to `runs/signoff.csv`, and all 93
own-check steps of `make signoff` passed
([runs/a20-release.rst](runs/a20-release.rst)). **Release 3.0 is declared
on commit 4bfa907**; the commits after it add only this record.

Open, and not checked by any run:

- The fakeram macros have timing views for the typical corner only, and no
  layout; the GDS holds their outlines and pin names. Timing, power, IR drop
  and the clock figures are estimates.
- The kit's DRC deck samples the die: 80 of revision C's 400 windows.
- Sign-off's mutant run keeps one survivor, a lane clock-gate enable stuck
  at 1, which no port shows; the probe bench (`make probe`) catches it.
- Sign-off's check of the RTL against the final netlist rests 2 compare
  points on random cycles rather than a proof.
- Revision C's feed points follow revision A's rule from the die's south
  edge (rows at y = 23.76, 66.96 and 110.16 um); IR drop with the top's
  feed rows at another phase was not run.
- The comparison route of revision A's floorplan uses release 2.0's
  netlist, 14 cells smaller than release 2.1's.
- The first outline route and a first trial to the final layout ran before
  the specification's section on revision C was written down, and the
  second reading of the plan, from the specification alone, came after that
  trial ([doc/design_review.rst](doc/design_review.rst), "Release 3.0").

## Release 3.0 targets and results

Revision C, measured by `signoff` on run c02 unless an own check is named;
the before-and-after against revision A 2.1 is in
[runs/c01-revision-c.rst](runs/c01-revision-c.rst).

| target | limit | revision C | revision A 2.1 |
| --- | --- | --- | --- |
| die area | 36,500 um2 | 36,494.0 um2, 241.65 x 151.02 um | 50,041.5 um2 |
| aspect ratio (own check) | 1.6 to 1.7:1 | 1.600 | 1.600 |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup +71.4 ps (estimate) | +129.9 ps |
| hold at SS and FF | 0 ps | +36.0 and +10.8 ps | +35.0 and +11.3 ps |
| AXI4-Lite clock, scan shift | 2.222 ns, 10 ns | met | met |
| `clk` insertion delay at SS (own check) | 350 ps | 295.5 ps | 304.1 ps |
| skew, both clocks, SS (own check) | 80 ps | 38.3 ps | 41.3 ps |
| SLVT share of cells (own check) | 28% | 2.8% | 3.5% |
| static IR drop per rail | 3% | VDD 1.57%, VSS 2.12% (estimate) | VDD 1.29%, VSS 2.32% |
| signal routing | M1 to M7 | 0 nets above M7, 0 violations, 0 opens | same |
| DRC | no rule beyond a stock block's | none judged, 80 of 400 windows | none judged |
| job interval (`job_cycles`) | 5,500 cycles | 5,136 | 5,136 |
| placed cells | about 50,000 | 50,146, with 476 spares and ties | 49,519 |
| pins (own check) | revision A's along the west, north and south edges; east order | 259, 67 and 135 kept; 67 in order | |
| equivalence with revision A 2.1 (own check) | register by register | equivalent, 36,019 points | |
| coverage, mutants | 90%; 85% and 70% | 100% of lines and branches; 29 of 30 and 20 of 20 | same |
| utilization at the start (own check) | about 57% | 56.5% | 41% |
| power on the workload | recorded, no limit | 81.805 mW (estimate) | 82.048 mW |
| power while idle (`make idle-power-revc`) | recorded, no limit | 70.364 mW (estimate) | 70.385 mW |

## Earlier releases

All stay delivered, and `make signoff` still gives their figures to the
digits of `runs/signoff.csv`.

- **Release 2.1** (runs a18, b15; files of 04237ee): the stop after a
  framing error and `CONFIG.REVISION`, in metal alone on release 2.0's
  layouts of revisions A and B. Its GDS differs from release 2.0's only on
  M2 to M4 and V1 to V3 inside the touched nets' region (`make gds-xor-21`).
- **Release 2.0** (runs a15, b12; commit da921a4): release 1.1's function
  at 900 MHz in release 1.0's outlines.
- **Release 1.1** (runs a12, b09; commit ceaf836): the loader's clock gate
  closed while it waits, an ECO on release 1.0.
- **Release 1.0** (runs a09, b06; commit c1f0f95): 800 MHz, revision A and
  revision B, one tenth narrower.

## Building

The flow needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and Python 3. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

`make ci` is the landing check (`.ci/run` calls it): sign-off's lock,
design, bench, mutant and coverage groups, the probe bench and its faults,
the flow through placement of releases 1.0, 2.0 and revision C with their
early sign-off runs and floorplan checks, and the benches of releases 1.1
and 2.1. It makes the shared files first and then runs seven lanes side by
side, logged in `build/ci/`. From a clean clone of a39d924 with the CI
changes of 664a40c it took 13.0 minutes on the 15-core, 48 GB machine while
other runs used about four cores, and 23.2 minutes under a load average of
33 to 43.
`make signoff` builds and signs off every configuration, with every own
check (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). The full list of
make targets is in [flow/README.rst](flow/README.rst), "Make targets".
`build/` may be a link to a scratch folder; every result is rebuilt from the
committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its
  pipeline, memories, clocks, scan and floorplan, and each release's plan
- [doc/interface.rst](doc/interface.rst): ports, operation format,
  registers and resets
- [doc/integration.rst](doc/integration.rst): notes and figures for the top
  level, for every release and revision
- [doc/design_review.rst](doc/design_review.rst): the reviews' cases and
  what covers them
- [eco/](eco/): the RTL and bench patches of releases 1.1 and 2.1
- [runs/](runs/README.rst): the table of layout and sign-off runs, with a
  record of each run that decided something
