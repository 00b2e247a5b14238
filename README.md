# DENC

DENC is the multi-base delta encoder of a deduplication accelerator: it
loads four 4 KB bases, streams a 4 KB target past them, finds a copy at
every target byte, picks the cheapest mix of copies and literals by an
optimal parse and sends the operations to the entropy coder. It is one flat
ASAP7 block of about 50,000 cells and 14 fakeram macros, timed at 800 MHz
at SS.

![DENC layout](runs/final.png)

## Status

Both revisions are **signed off**: `signoff` gave SIGNOFF PASS for
revision A (`signoff/denc.toml`) and revision B (`signoff/denc_revb.toml`)
on one build of commit e4d1ae5 from an empty build folder, and every own
check passed (runs a05, a06 and b03 in [runs/](runs/README.rst); the
figures below come from them). Revision B is the same netlist in an outline
one tenth narrower: its final netlist is proved equal to revision A's, and
its west, north and south pins equal revision A's.

The RTL is frozen at commit 0ae901d. The design is flat, so sign-off's
timing is already flat timing. [signoff/pending](signoff/pending) is empty.

Open, and not checked by any run:

- The kit's DRC deck samples the die: three draws covered 169 of revision
  A's 522 windows of 10 um, and one draw each revision in the last runs.
- The fakeram macros have no layout in the kit; the GDS holds their
  outlines and pin names only, so the top must merge their layouts.
- The floorplan check and the four-state reset check run on revision A
  only. No landing check holds revision B's outline.
- Figures that depend on the fakeram timing views, which exist only for the
  typical corner, are estimates: timing, power and the clock figures.

## Targets and results

Measured by `signoff` on runs a06 (revision A) and b03 (revision B) unless
an own check is named.

| target | limit | revision A | revision B |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | setup +96.4 ps (estimate) | +105.5 ps (estimate) |
| hold at SS and FF | 0 ps | +36.9 and +9.4 ps | +34.5 and +5.9 ps |
| AXI4-Lite clock, scan shift | 2.5 ns, 10 ns | met | met |
| `clk` insertion delay at SS (own check) | 350 ps | 294.8 ps | 294.6 ps |
| skew, both clocks, SS (own check) | 80 ps | 42.6 ps | 36.1 ps |
| SLVT share of cells (own check) | 28% | 2.4% | 2.4% |
| outline | 1.6:1, 41% start | 282.96 x 176.85 um, 1.600:1, 40.9% | 254.66 x 176.85 um, 1.44:1, 45.6% |
| signal routing | M1 to M7 | M2 to M7, 0 violations | M2 to M7, 0 violations |
| static IR drop per rail | 3% | 2.08% (14.6 mV) | 2.08% (14.6 mV) |
| DRC | no rule beyond a stock block's | 0 markers | 0 markers |
| job interval (`job_cycles`) | 5,500 cycles | 5,136 | 5,136 |
| candidate latency | 12 cycles | RTL assertion on every position of every run | same netlist |
| placed cells | about 50,000 | 49,967 (38,910 logic cells at synthesis, `MATCH_LEN` 32) | 50,443 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches; 29 of 30 and 20 of 20 | same |
| power on the workload | - | 73.0 mW, 62.1 mW of it the macros' stated powers (estimate) | 72.9 mW (estimate) |

Revision B's new east pin order is written by `make revb-final` to
`build/denc_revb/east_pins.tsv`.

## Building

The flow needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and Python 3. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

| command | does |
| --- | --- |
| `make ci` | the landing test: sign-off's lock, design, bench and mutant checks, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan check |
| `make bench` | every bench run in both simulators |
| `make final` | synthesis to GDS in `build/denc/` |
| `make signoff` | both revisions' whole sign-off runs and the project's own checks |
| `make views` | the hand-off views: LEF, Liberty at three corners, netlist, SPEF, SDC, GDS |

`build/` may be a link to a scratch folder; every result is rebuilt from
the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its encoding
  rules, pipeline, memories, clocks, resets, scan and floorplan
- [doc/interface.rst](doc/interface.rst): ports, operation format, registers
  and resets
- [doc/integration.rst](doc/integration.rst): notes for the top level
- [doc/design_review.rst](doc/design_review.rst): the review's cases and
  what covers them
- [runs/](runs/): the table of layout and sign-off runs, with a record of
  each run that decided something
