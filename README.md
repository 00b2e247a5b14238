# DENC

DENC is the multi-base delta encoder of a deduplication accelerator: it
loads four 4 KB bases, streams a 4 KB target past them, finds a copy at
every target byte, picks the cheapest mix of copies and literals by an
optimal parse and sends the operations to the entropy coder. It is one flat
ASAP7 block of about 50,000 cells and 14 fakeram macros.

<img src="runs/final_revc_lp.png" width="560" alt="revision C, release 3.1, routed">

Release 3.1 of revision C, routed: the four lane cells with their banks, the
index columns between them, and the trace macros stacked in the north-east
corner, each macro now clocked through a gate of its own at its clock pin.
The other layouts are in [runs/](runs/README.rst).

## Status

**Release 3.1 is revision C with its power recovered**: release 2.1's
function, release 3.0's outline, pins, pin order and abstract, and the same
targets, with each macro's clock gated by the macro's own chip enable. The
RTL is release 2.1's with one more patch (`eco/release31/`), laid out anew
from its synthesis by revision C's stage scripts and settings plus two new
ones (the macro gates' place and early hang in the clock tree, and a setup
repair on the final placement).

`signoff` gave SIGNOFF PASS for `signoff/denc_900_revc_lp.toml` (run c12,
29 passed, with `--record`, on the build of the files committed as
3cfdffe, with the configuration of d5ea4e2, whose layout later commits
leave unchanged), and every own check of release 3.1 in `make
signoff-revc-lp`'s list passed, each run by its target. The release run (commit ce7cb21 in a clean checkout beside the locked
files, empty build folder, runs a21, b18 and c13) gave SIGNOFF PASS with
`--release` for all ten configurations of releases 1.0 to 3.1, with `lock`
judged and `record` holding every figure to `runs/signoff.csv`, and all 115
own-check steps of `make signoff` passed
([runs/a21-release.rst](runs/a21-release.rst)). **Release 3.1 is declared
on commit ce7cb21**; the commits after it add only this record.

Open, and not checked by any run:

- The power figures are estimates. They rest on the fakeram views, which are
  typical only and charge 1.345 pJ of clock energy on every edge whatever
  `ce_in` is, and on the specification's stated macro power. A memory whose
  view charges less on an edge without an access saves less from the gate.
- The 65.0 mW goal is the bench workload's (a candidate at about 650 of
  4,096 positions). With one candidate per position the estimate is about
  76 mW ([doc/integration.rst](doc/integration.rst), "Release 3.1").
- Each lane's target registers load at every admitted position though the
  lane compares at about 4% of them, about 1.6 mW over the four lanes; no
  logic beyond the macros was changed in release 3.1.
- Sign-off's and the port bench's runs see a gated macro hold its last read
  word where release 3.0's model gave X. Only the probe bench's four-state
  runs (`make probe-31`) turn stale read data into X again.
- No power run was made with one macro gate held open; the idle ceiling is
  seen to fail only on release 3.0's idle run.
- The index macros' 4,976 to 4,980 accesses a job, against the 5,117
  planned, were not traced to their cause.
- The RTL patch, its synthesis and the first trial to the final layout ran
  before the specification's section on release 3.1 was written, and the
  reading of that section came after the trial
  ([doc/design_review.rst](doc/design_review.rst), "Release 3.1").
- Still open from earlier releases: the fakeram macros have typical-only
  timing views and no layout; the DRC deck samples 80 of the die's 400
  windows; sign-off's check of the RTL against the final netlist rests 2
  compare points on random cycles; revision C's feed points follow revision
  A's rule, and IR drop with feed rows at another phase was not run.

## Release 3.1 targets and results

Release 3.1 measured by `signoff` on run c11 (the same layout as c12)
unless an own check is named, beside release 3.0's run c02; the
before-and-after with the power breakdown is in
[runs/c10-power-recovery.rst](runs/c10-power-recovery.rst).

| target | limit | release 3.1 | release 3.0 |
| --- | --- | --- | --- |
| power on the workload, TT | 65.0 mW | 60.555 mW (estimate) | 81.805 mW |
| power in the idle window (`make idle-power-revc-lp`) | 38.0 mW | 36.351 mW (estimate) | 70.364 mW |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup +134.2 ps (estimate) | +71.4 ps |
| hold at SS and FF | 0 ps | +40.1 and +11.8 ps | +36.0 and +10.8 ps |
| AXI4-Lite clock, scan shift | 2.222 ns, 10 ns | met | met |
| insertion delay at SS, every sink (own check) | 350 ps | 298.7 ps | 295.5 ps |
| skew, both clocks, SS (own check) | 80 ps | 39.4 ps | 38.3 ps |
| SLVT share of cells (own check) | 28% | 3.4% | 2.8% |
| static IR drop per rail | 3% | VDD 1.14%, VSS 1.74% (estimate) | VDD 1.57%, VSS 2.12% |
| signal routing | M1 to M7 | 0 nets above M7, 0 violations, 0 opens | same |
| DRC | no rule beyond a stock block's | none judged, 80 of 400 windows | same |
| job interval (`job_cycles`) | 5,500 cycles | 5,136 | 5,136 |
| die area | 36,500 um2 | 36,494.0 um2, as release 3.0 | 36,494.0 um2 |
| outline, pins, pin order, abstract pins (frozen and own checks) | release 3.0's exactly | equal | |
| equivalence with release 3.0 (own check) | register by register, the 14 gates left out | equivalent, 36,019 points | |
| gate proof (own check) | each gate's enable equals its macro's `ce_in` | 14 of 14 | |
| coverage, mutants | 90%; 85% and 70% | 100%; 30 of 30 and 20 of 20 | 100%; 29 of 30 and 20 of 20 |
| placed cells | about 50,000 | 48,983, with 476 spares and ties | 50,146 |

## Earlier releases

All stay delivered, and `make signoff` still gives their figures to the
digits of `runs/signoff.csv`.

- **Release 3.0** (runs c02, c03; commit 4bfa907): revision C, release
  2.1's function at 900 MHz in a die of 241.65 x 151.02 um, 27% smaller
  than revision A's.
- **Release 2.1** (runs a18, b15; files of 04237ee): the stop after a
  framing error and `CONFIG.REVISION`, in metal alone on release 2.0's
  layouts of revisions A and B (`make gds-xor-21` compares the GDS).
- **Release 2.0** (runs a15, b12; commit da921a4): release 1.1's function
  at 900 MHz in release 1.0's outlines.
- **Release 1.1** (runs a12, b09; commit ceaf836): the loader's clock gate
  closed while it waits, an ECO on release 1.0.
- **Release 1.0** (runs a09, b06; commit c1f0f95): 800 MHz, revision A and
  revision B, one tenth narrower.

## Building

The flow needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD,
Yosys, Verilator, KLayout and Python 3. The synthesis, layout, simulation
and equivalence tools, their versions and the step each one runs are listed
in [tools/README.rst](tools/README.rst).

`make ci` is the landing check (`.ci/run` calls it): sign-off's lock,
design, bench, mutant and coverage groups, the probe bench and its faults,
the flow through placement of releases 1.0, 2.0, 3.0 and 3.1 with their
early sign-off runs and floorplan checks, and the benches of releases 1.1
and 2.1. It makes the shared files first and then runs eight lanes side by
side, logged in `build/ci/`. From a clean clone of 9950a34 with an empty
HOME it took 10.8 minutes (26 steps) on the 15-core, 48 GB machine while
release 3.1's own checks ran beside it.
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
- [eco/](eco/): the RTL and bench patches of releases 1.1, 2.1 and 3.1
- [runs/](runs/README.rst): the table of layout and sign-off runs, with a
  record of each run that decided something
