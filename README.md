# Dahlonega-PRACH

Dahlonega-PRACH is a multi-beam PRACH detector with successive cancellation
for a 64T64R massive-MIMO radio unit, in ASAP7 at 1,474.56 MHz. One instance
serves all 32 receive beams. Four identical beam slices correlate each beam's
139 subcarriers with the occasion's root sequence, transform them into
256-bin power delay profiles and accumulate power over up to 12 repetitions.
The detector partition combines the slices' profiles, estimates the noise
floor, finds the strongest peak of the cyclic-shift windows, interpolates
its fractional delay and cancels it in the slices, for up to 8 detections per
occasion. Registers are reached over a 16-bit register ring at 250 MHz.

The design is built at three levels: `prach_slice` (hardened once, placed
four times), `prach_detector` and `prach_top`. With one transform lane per
slice it has about 326,000 cells and 75 SRAMs.

![Routed top level: four slices and the detector against the north edge, stations in the channels, the south channel and the east top logic region](doc/images/prach_top_routed.png)

The picture is the routed top level of the final sign-off build (run
record Final sign-off build, commit ea22dd8), drawn by `flow/picture.tcl`
(`make picture-top PICTURE_STAGE=final`) and reduced in size.

**Sign-off state.** Release 1.0 is commit f4f9d8c, tagged `v1.0`. Built
from an empty build folder on a clean checkout of that commit, every level
passed the sign-off command with the release bars, which compare the
figures with runs/signoff.csv (run record Release 1.0: SIGNOFF PASS at `prach_slice`, `prach_detector` and `prach_top`), and the
hand-off views built from it. Later commits change only documents. In the final
sign-off build (run record Final sign-off build) every level passes the
sign-off command: SIGNOFF PASS at `prach_slice` and `prach_detector` from
an empty build folder at commit cd4f36f, and at `prach_top` on its rebuild at commit ea22dd8. The project's own
checks pass at every level: equivalence, scan shift through every chain,
flat timing in func and shift at SS and FF, the IR models and the bump feed
list. signoff/pending is empty.

## Targets and results

The table gives each target of the specification against the figure
measured in the final sign-off build, with the check that produced it. The
slice and the detector were built at commit cd4f36f, the top at commit
ea22dd8 (a hold margin in the top's ECO stage; the partitions' layouts are
byte for byte the same at both commits). Setup is at SS and hold at FF.
Paths through the SRAMs rest on their typical-only timing with a 10%
derate.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Main clock, every level, flow after ECO | 678 ps, slack >= 0 | slice +7.5 / +4.3 ps, detector +6.4 / +9.0 ps, top +29.5 / +10.4 ps (setup / hold), 0 router markers | flow, ECO stage |
| Sign-off slack, every level, func and shift, SS TT FF | slack >= 0 | slice setup +26.7 ps, hold +7.4 ps; detector setup +6.6 ps, hold +9.1 ps; top setup +30.7 ps, hold +5.9 ps | `signoff run` (slack) |
| Flat timing across the levels, func and shift | slack >= 0 | func setup +14.54 ps, hold +7.25 ps; shift setup +6,440 ps, hold +7.25 ps | `make flat-timing` |
| Slice throughput, repetition cycles x lanes | <= 8,192 | 8,192 (8,192 x 1) | bench, +test=workload |
| Rescan round trip | <= 20 cycles | 18 cycles, on the RTL and on the synthesis and final netlists of every level | bench and gate-level runs, +test=workload |
| Report latency | <= 10 us | 2,319 ns, on the RTL and on the synthesis and final netlists of every level | bench and gate-level runs, +test=workload |
| Utilization, slices | 60% +- 2, at placement | 60.6% placed (63.0% final) | `make check-slice`, `signoff run` (size) |
| Utilization, detector | 64% +- 2, at placement | 64.8% placed (64.8% final) | `make check-detector`, `signoff run` (size) |
| SLVT share per level | <= 28% | slice 20.7%, detector 7.2%, top 10.6% (final) | scripts/slvt_share.py |
| Outline | 5:1, channels <= 12 um; die 174,100 to 181,200 um2, aspect 4.95 to 5.05 | 942.52 x 188.46 um, 177,630 um2, aspect 5.0011, channels 8.53 um | `signoff run` (goals), plan, Outline |
| Static IR drop, sign-off | 0.5% in each partition, 2.5% at the top | slice 0.425% / 0.468%, detector 0.373% / 0.385%, top 2.185% / 2.284% (VDD / VSS), the top fed at the plan's bumps | `signoff run` (ir) |
| Static IR drop, bump feed model | 0.5% in each partition, 2.5% top grid, 3% in total | slice 0.295% / 0.314%, detector 0.279% / 0.249%, top grid 1.257% / 1.376%, worst sum at a partition pin 0.630% | `make ir-slice`, `make ir-detector`, `make ir-top` |
| Line and branch coverage | >= 90% | slice 99.26% / 98.36%, detector 99.36% / 97.06%, top 99.20% / 97.73% | `signoff run` (coverage) |
| Mutants caught, all / control | >= 85% / >= 70% | slice 27 of 30 / 20 of 20, detector 30 of 30 / 18 of 20, top 27 of 30 / 16 of 20 | `signoff run` (mutants) |
| Power (TT, workload) | none | slice 176.0 mW, detector 28.7 mW, top 741.1 mW with the partitions | `signoff run` (power) |
| Sign-off of every level | SIGNOFF PASS | slice PASS, detector PASS, top PASS; with the release bars from an empty build folder at commit f4f9d8c (v1.0), PASS at all three (run record Release 1.0) | `signoff run`, `signoff run --release` |
| CI on a clean checkout | 30 minutes | 1,285 s (21 min) for commit cd4f36f | `.ci/run` |

The sign-off runs recorded their figures in runs/signoff.csv (`--record`).
The checkout of the final sign-off build stood outside the folder that
holds the locked limits, so the command's lock check read N/A in those
runs; it passed in the release runs.

## Status

Closed:
- Specification (doc/plan.rst), interface specification
  (doc/interface.rst), integration notes (doc/integration.rst, tables
  written from the release build by `make integration-tables`), design
  review table and bus plan (doc/bus_plan.rst), held to the placed design
  by the conformance check.
- Bit-exact reference model (model/) and the generated test cases
  (tests/cases/), with self-checks.
- RTL of every unit at full size (LANES = 1; 74,884 cells in a slice after
  synthesis, 13,853 in the detector, 10,909 of the top's own: about 324,000
  in total, 75 SRAMs), frozen at commit ddaef2d (plan, RTL freeze), with
  two later changes, for the interpolation and for the done beat's error
  flag (plan, RTL freeze).
- Top-level testbench: 14 runs in 12 entries pass at every level on the
  RTL and on the synthesis and final netlists, with the coverage and mutant
  bars met at every level.
- Every level routed to GDS with scan chains, clock trees, port buffers and
  an ECO repair stage, and signed off (SIGNOFF PASS at all three levels;
  runs/signoff.csv).
- `make signoff` builds every level from an empty build folder and runs the
  project's checks and the sign-off command; CI runs the flow at full size
  through detailed routing at every level.
- `make handoff` builds the views for chip integration (section Hand-off
  views below).

Open:
- Mutant survivors without a test, each with a written reason that no
  legal stimulus shows it at the ports (tests/README.rst, Known
  weaknesses); the reasons for mutants 18, 19, 96 and 106 were read from the
  RTL and not proved by a tool.
- The known limitations of the design (doc/plan.rst, section Known
  limitations).
- What no check here covers: DRC on the deck's sampled windows only, LVS
  without device extraction, SRAM timing from typical-only views, and
  equivalence of the layout netlists at each level on its own.

## Use

The test command is `make test`, which `.ci/run` calls after installing what
it needs. It checks the model and the committed cases, runs the sign-off
command's lock, design, bench and coverage checks at every level (with
mutants at the top), runs every level's flow at full size through detailed routing and its
repair (`make ci`: placement checks, early sign-off, routed verdicts against
signoff/pending, equivalence and scan shift), and flat timing. Stages rerun
when the content of their inputs changes. `make signoff` builds every level
to GDS and runs the sign-off command and the project's own checks
(`make own-checks`: equivalence, scan shift, flat timing, IR drop and the
top's bump feed list for the sign-off command, where a failing check that
signoff/pending lists counts as open); it runs outside CI. `make
synth-slice`, `make route-top` and the other stage targets build one level.
`make integration-tables` writes the tables of the integration notes from a
finished build. The release runs are `make signoff SIGNOFF_FLAGS="--release -j 8"`
on a clean checkout with an empty build folder (run record Release 1.0).

The flow needs the sign-off command `signoff` and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst, with the ASAP7
platform of OpenROAD-flow-scripts. Nothing else outside this repository is
read.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench and the SRAM simulation models |
| model/ | bit-exact reference model and case generator |
| tests/ | generated cases, unit tests, four-state check |
| constraints/ | SDC by level and mode |
| flow/ | layout stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | run table and run records |
| doc/ | specification and integration documents |
| tools/ | everything that names the tools of the flow |

### Hand-off views

`make handoff` gathers the views that chip integration needs from the final
databases of every level into one folder, `build/handoff` unless
`HANDOFF_DIR` names another. A stage whose inputs have changed is rebuilt
first, as for any other target. The top's abstract and timing views and the
constraints of every level are written there, and the rest is copied from
the build. `make handoff-check` reads the streams, abstracts and timing
views back. Neither target runs in CI, and the folder is never committed.

The views are given in the following table.

| Files | Contents | Use |
|---|---|---|
| gds/prach_top.gds | stream of the top with the partitions merged | the chip's stream |
| gds/prach_slice.gds, gds/prach_detector.gds | stream of each partition alone | review of a partition |
| lef/LEVEL.lef | abstract, every used layer blocked | placement and routing of the block in the chip |
| lib/LEVEL_CORNER.lib | timing view at the slow, typical and fast corner, the top's with the partitions inside | chip timing with the block as one cell |
| netlist/LEVEL.v | final netlist | gate-level simulation and flat timing |
| spef/LEVEL.spef | extraction, one for every corner | flat timing with the netlists |
| sdc/LEVEL.func.sdc, sdc/LEVEL.shift.sdc | constraints of each mode as timed on the final layout | flat timing with the netlists |
| manifest.txt | checksum of every file, commit, build folder, date, notes and warnings | record of the hand-off |
