# DENC

DENC is the multi-base delta encoder of a deduplication accelerator: it
loads four 4 KB bases, streams a 4 KB target past them, finds a copy at
every target byte, picks the cheapest mix of copies and literals by an
optimal parse and sends the operations to the entropy coder. It is one flat
ASAP7 block of about 50,000 cells and 14 fakeram macros (54,000 cells and
22 macros in release 4.0).

<img src="runs/final_revd.png" width="560" alt="revision D, release 4.0, routed">

Release 4.0 (revision D), routed: the four lane cells with their banks and,
at each lane channel's mouth, the two small parity macros; the index columns
between the lane cells, and the trace macros stacked in the north-east
corner. The other layouts are in [runs/](runs/README.rst).

## Status

**Release 4.0 is revision D: release 3.1 with parity on every macro word**,
in 22 macros and a new outline of 248.616 x 155.25 um. A failing bank or
index word drops its candidate; a failing trace entry marks the job's later
operations with bit 62. `CONFIG` reads 0x00014020, with three new registers
for status, count and injection. The RTL is release 3.1's with release
4.0's two patches (`eco/release40/`): parity, and the window's hold on the
prefetch's lead, which keeps the 12-cycle candidate bound in builds with
`MATCH_LEN` below 29 ([runs/d07-prefetch-lead.rst](runs/d07-prefetch-lead.rst)).
At `MATCH_LEN` 32 the hold builds no logic: the synthesized netlist is the
one that revision D was laid out from, byte for byte, and
`make equivalence-final-revd-rtl` proves revision D's final netlist equal to
the patched RTL. Revision D was laid out anew from its synthesis by the
shared stage scripts with revision D's settings.

**Release 4.0 is declared on commit 0e3ba91.** Its release run (runs
a24, b21, c16 and d08: that commit cloned into a clean folder beside the
locked files, the lock copied with no change, an empty build folder) built
all eleven layouts, and `signoff run --release` gave SIGNOFF PASS for every
configuration, `denc_900_revd` (29 passed) and the ten of releases 1.0 to
3.1, with `lock` judged and `record` holding every figure to
`runs/signoff.csv`; all 142 own-check steps of `make signoff` passed, the
lead patch's MATCH_LEN 16 bench, fault and sweep and the proof of revision
D's final netlist against the patched RTL included
([runs/a24-release.rst](runs/a24-release.rst)). The earlier release runs of
commits 1d653da and c982c04, before the lead patch, are in
[runs/a22-release.rst](runs/a22-release.rst) and
[runs/a23-release.rst](runs/a23-release.rst). Release 4.0's figures below
are those of run d02 (the layout built from the files of commit 32d6026,
with the configuration and bench of 90bb213), rebuilt to their digits by
all three release runs, since the lead patch leaves the synthesized netlist
as it was; the mutant figures are those of runs d03, d04, d06 and d08.
The commits after 0e3ba91 change only the README, the run records and a
Makefile comment.

Open:

- Sign-off's mutant draw leaves one survivor (runs d03, d04, d06 and d08:
  29 of 30): byte 6's bit of lane 2's used-halfword mask. Only a bit flip
  in a memory model reaches that halfword, and flips run in the flip build of `make bench-40`
  (which catches a hand-made copy of the mutant), not in the bench that
  sign-off runs. The survivor of run d02 in the address decode is caught
  since commit 204c189.
- The proof against release 3.1 leaves the emitter's walk and forward logic,
  three unit clock gates' enables and the register block's read data out by
  name; they rest on sign-off's proof of the netlist against its own RTL and
  on the bench ([doc/specification.rst](doc/specification.rst), "Revision D,
  memory parity (release 4.0)").
- The power figures are estimates on the fakeram views and the stated macro
  power, the parity macros' taken at 21/256 of a 64x256's.
- That the lead rule binds only while a job starts rests on the
  specification's reasoning (Pipeline, Latency) and on run d07's sweep of
  `MATCH_LEN` 16 to 32, not on a proof. Without the patch, two of
  `first_pause`'s eight jobs pass, because the latency assertion excuses
  positions held for second candidates.
- Releases 1.0 to 3.1 keep their RTL without the lead hold. They are built
  at `MATCH_LEN` 32, where the rule holds by itself; no build of theirs
  below 29 was run.
- The landing check took 20.2 minutes, 12 s over its 20-minute aim (see
  Building). It proves no netlist of releases 1.1 and 2.1, which are
  changes to routed layouts that it does not build; `make signoff` does.
- The RTL patch was written beside the reading of the plan, and its findings
  were applied before the patch's first commit
  ([doc/design_review.rst](doc/design_review.rst), "Release 4.0").
- Still open from earlier releases: the fakeram macros have typical-only
  timing views and no layout; the DRC deck samples 80 of the die's 400
  windows; sign-off's check of the RTL against the final netlist rests 2
  compare points on random cycles; the lanes' target registers (about
  1.6 mW) load at every admitted position; feed points follow revision A's
  rule at one phase only.

## Release 4.0 targets and results

Release 4.0 measured by `signoff` on run d02 unless an own check is named,
beside release 3.1's run c11.

| target | limit | release 4.0 | release 3.1 |
| --- | --- | --- | --- |
| power on the workload, TT | 69.0 mW | 65.575 mW (estimate) | 60.555 mW |
| power in the idle window (`make idle-power-revd`) | 41.0 mW | 40.039 mW (estimate) | 36.351 mW |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup +51.1 ps (estimate) | +134.2 ps |
| hold at SS and FF | 0 ps | +39.6 and +10.6 ps | +40.1 and +11.8 ps |
| AXI4-Lite clock, scan shift | 2.222 ns, 10 ns | met | met |
| insertion delay at SS, every sink with 22 macro pins (own check) | 350 ps | 295.2 ps | 298.7 ps |
| skew, both clocks, SS (own check) | 80 ps | 41.8 ps | 39.4 ps |
| SLVT share of cells (own check) | 28% | 3.4% | 3.4% |
| static IR drop per rail | 3% | VDD 1.01%, VSS 1.80% (estimate) | VDD 1.14%, VSS 1.74% |
| signal routing | M1 to M7 | 0 violations | same |
| DRC | no rule beyond a stock block's | none judged, 80 of 400 windows | same |
| job interval (`job_cycles`) | 5,500 cycles | 5,136 | 5,136 |
| candidate bound, `MATCH_LEN` 16 to 32 (`make lead-sweep-40`) | 12 cycles | met in 85 of 85 runs (run d07) | not run below 32 |
| die area, aspect | 38,600 um2, 1.6 to 1.7 | 38,597.6 um2, 1.601 | 36,494.0 um2 |
| pins (own check) | every interface on its edge in revision C's order | met | |
| M5 straps on every macro (own check) | two of each net | 2 to 7 | |
| equivalence with release 3.1 (own check) | register by register, checks held at 0 | equivalent, 34,454 points | |
| gate proof (own check) | each gate's enable equals its macro's `ce_in` | 22 of 22 | 14 of 14 |
| coverage, mutants | 90%; 85% and 70% | 100%; 29 of 30 and 20 of 20 (runs d03, d04, d06, d08) | 100%; 30 of 30 and 20 of 20 |
| placed cells | about 54,000 | 54,205, with 476 spares and ties | 48,983 |

## Earlier releases

All stay delivered, and `make signoff` still gives their figures to the
digits of `runs/signoff.csv`.

- **Release 3.1** (runs c11, c12; release run a21/b18/c13 on commit
  ce7cb21, and again in the release runs of 1d653da, c982c04 and 0e3ba91): revision
  C with each macro's clock gated by its chip enable, 60.555 mW on the
  workload.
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
design, bench, mutant and coverage groups on one configuration of each
release from 1.0 to 4.0, the probe bench and its faults, the benches of
releases 1.1 and 2.1, release 4.0's pause tests at MATCH_LEN 16 with their
fault, and the flow through placement of releases 1.0, 2.0,
3.0, 3.1 and 4.0. Each placed netlist is proved equal to its release's RTL
and gets an early sign-off run and the floorplan check, and revision D adds
a fault of its proof and the strap count. Releases 1.1 and 2.1 are changes
to routed layouts, so their netlists are proved only by `make signoff`. The
landing check makes the shared files first and then runs fifteen lanes
side by side, logged in `build/ci/`. From a clean clone of 52b4a73 with an
empty HOME, `.ci/run` passed its 41 steps in 20.2 minutes (1,212 s) on the
15-core, 48 GB machine with nothing else running, 12 s over the 20-minute
aim. The probe bench's lane (19.7 minutes) and the seven sign-off runs (15
to 18 minutes each, side by side) set the pace.
`make signoff` builds and signs off every configuration, revision D
included, with every own check (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). The full list of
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
- [eco/](eco/): the RTL and bench patches of releases 1.1, 2.1, 3.1 and 4.0
- [runs/](runs/README.rst): the table of layout and sign-off runs, with a
  record of each run that decided something
