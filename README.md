# DENC

DENC is the multi-base delta encoder of a deduplication accelerator: it
loads four 4 KB bases, streams a 4 KB target past them, finds a copy at
every target byte, picks the cheapest mix of copies and literals by an
optimal parse and sends the operations to the entropy coder. It is one flat
ASAP7 block of about 50,000 cells and 14 fakeram macros, timed at 800 MHz
at SS.

![DENC layout](runs/final.png)

## Status

DENC revision A is **not signed off yet**. The last whole run of
`make signoff` (run a04 in [runs/](runs/README.rst), commit 594c1fe)
passed every timing, layout, function and logic check, and the project's
own checks, but three items stay open in [signoff/pending](signoff/pending):

- `drc`: the kit's DRC deck finds three rule classes that stock blocks don't
  break: M6 width and V7 enclosure at the grid's via stacks from M8 to M5,
  and M4 spacing at the pin edge of one trace macro.
- `record`: no sign-off figures are recorded in `runs/signoff.csv` yet.
- `lock-cells`: the locked limits give a planned size of 100,000 cells,
  twice the requirements' 50,000; the design has 50,617 placed cells.

The structure check's port list, which that run also left open, is settled
in the configuration since. The RTL is frozen at commit 0ae901d. Revision B,
the outline one tenth narrower, has not been started.

Figures that depend on the fakeram timing views, which exist only for the
typical corner, are estimates: timing, power and the clock figures.

## Targets and results

Measured on run a04 (commit 594c1fe) by `signoff` unless noted; the
design is flat, so sign-off's timing is already flat timing.

| target | limit | result |
| --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | setup slack +158.6 ps (estimate) |
| hold at SS and FF | 0 ps | +23.8 ps and +7.2 ps (estimate) |
| AXI4-Lite clock, scan shift | 2.5 ns, 10 ns | met in both modes |
| `clk` insertion delay at SS | 350 ps | 324 ps (own check; sign-off's mean latency 291 ps) |
| clock skew | 80 ps | 46.5 ps over both clocks at SS (own check); 19.6 ps by sign-off |
| SLVT share of cells | 28% | 2.8% (own check) |
| outline | 1.6:1, 41% starting utilization | 282.96 x 176.85 um, 1.600:1, 40.9% (own check) |
| signal routing | M1 to M7 | M2 to M7; 0 router violations |
| static IR drop per rail | 3% | 1.96% (13.7 mV), with 3 mW per bank and 1 mW per index or trace macro |
| job interval (`job_cycles`) | 5,500 cycles | 5,136 cycles |
| candidate latency | 12 cycles | RTL assertion on every position of every run |
| placed cells | about 50,000 | 50,617 (synthesis 38,910 logic cells, `MATCH_LEN` 32) |
| bench coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches; 29 of 30 and 20 of 20 |
| power on the workload | - | 73.1 mW, 62.1 mW of it the macros' stated powers (estimate) |
| DRC | no rule beyond a stock block's | 482 markers in three rules (open) |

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
| `make signoff` | the whole sign-off run and the project's own checks |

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
