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

The picture is the routed top level of the closure build (run "Closure
build" of runs/README.rst, commit c4944b1), drawn by `flow/picture.tcl`
(`make picture-top PICTURE_STAGE=final`) and reduced in size.

**Sign-off state.** In the closure build of commit c4944b1 the detector
passes sign-off (SIGNOFF PASS), and the project's own checks pass at every
level (equivalence, scan shift, flat timing +14.54 ps setup and +7.15 ps
hold, IR models, bump feed list). The slice's sign-off run failed one item
(a port without a buffer), which the ECO stage of commit ef6acd1 now
repairs; that commit has not been rebuilt and signed off, and the top's
sign-off run on the new grid and partitions has not been made. The table
below still gives the figures of the earlier sign-off build except where a
row names another run.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run that produced it. Every figure comes from the build
made by `make signoff` at commit 4f22ece and checked again by the same
target at commit e34d4cf, which changed only tests (run "Sign-off build" of
runs/README.rst), at SS for setup and FF for hold on the kit's extraction,
unless noted. Paths through the SRAMs rest on their typical-only timing with
a 10% derate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, slice (routed, flow) | 678 ps, slack >= 0 | setup +1.6 ps, hold +7.7 ps, 0 router markers | flow, ECO stage |
| Main clock, detector (routed, flow) | 678 ps, slack >= 0 | setup +2.1 ps, hold +7.4 ps, 0 router markers | flow, ECO stage |
| Main clock, top (routed, partition views) | 678 ps, slack >= 0 | setup +27.5 ps, hold +8.9 ps, 0 router markers | flow, ECO stage (run "Top grid") |
| Flat timing across the levels, func and shift | slack >= 0 | func setup +1.61 ps (SS), hold +7.42 ps (FF); shift setup +6,514 ps, hold +7.42 ps (run "Top grid") | `make flat-timing` |
| Sign-off slack, every level, both modes, SS TT FF | slack >= 0 | slice setup +8.9 ps, hold +5.7 ps; detector setup +3.3 ps, hold +7.4 ps; top setup +26.1 ps, hold +8.9 ps (run "Top grid") | `signoff run` |
| Slice throughput, repetition cycles x lanes | <= 8,192 | 8,192 (8,192 x 1) | bench, +test=workload |
| Rescan round trip | <= 20 cycles | 18 cycles | bench, +test=workload |
| Report latency | <= 10 us | 2,254 ns | bench, +test=workload |
| Utilization, slices | 60% +- 2 | 61.0% | `make check-slice` (CI build of e34d4cf) |
| Utilization, detector | 64% +- 2 | 63.3% | `make check-detector` (CI build of e34d4cf) |
| SLVT share per level | <= 28% | slice 15.9%, detector 8.0%, top 9.8% (final) | scripts/slvt_share.py |
| Outline | 5:1, channels <= 12 um | 942.52 x 188.46 um (177,627 um2, 5.00:1), channels 8.53 um | plan, Outline |
| Static IR drop, sign-off | 0.5% in each partition, 2.5% at the top | slice 0.47%, detector 0.39%; top 2.17% VDD, 2.27% VSS, fed at the bumps (run "Top grid") | `signoff run` (ir) |
| Static IR drop, bump feed model | 0.5% in each partition, 2.5% top grid, 3% in total | top grid 1.32% (VDD), sums at every partition pin at most 1.23% (run "Top grid"), detector 0.37%; slice 0.43% (run "Slice IR drop") | `make ir-top`, `make ir-slice` |
| Line and branch coverage | >= 90% | slice 99.25% / 98.33%, detector 99.36% / 97.06%, top 99.20% / 97.71% | `signoff run` (coverage) |
| Power (TT, workload) | none | slice 174.8 mW, detector 28.3 mW, top 736.2 mW with the partitions | `signoff run` (power) |
| Sign-off of every level | SIGNOFF PASS | slice PASS, detector PASS; top SIGNOFF OPEN in the sign-off build (28 checks pass, IR drop open), and on the grid of run "Top grid" ir, timing, routing, grid, drc, lvs and gatesim pass, the other checks not run | `signoff run` |

The bench figures come from the sign-off command's bench check on the same
commit, which agrees at all three levels.

The interpolation was changed after that build (plan, RTL freeze). With the
change, the sign-off command's bench check passed all 12 runs at the
detector and the top, with a report latency of 2,319 ns and 18 rescan
cycles, and the detector was synthesized and placed with a worst setup
slack of +22.2 ps (runs/README.rst, row "detector, fraction table"). The
layout figures in the table were not rebuilt with it.

## Status

Closed:
- Specification (doc/plan.rst), interface specification
  (doc/interface.rst), integration notes, design review table and bus plan
  (doc/bus_plan.rst), held to the placed design by the conformance check.
- Bit-exact reference model (model/) and the generated test cases
  (tests/cases/), with self-checks.
- RTL of every unit at full size (LANES = 1; 75,353 cells in a slice, 13,935
  in the detector, 10,914 of the top's own: about 326,000 in total), frozen
  at commit ddaef2d (plan, RTL freeze). Two changes followed, for the
  interpolation and for the done beat's error flag (plan, RTL freeze).
- Top-level testbench: 14 runs in 12 entries pass at every level, late_error
  and reset_partial among them, with the mutant bars met at every level.
- Every level routed to GDS with scan chains, clock trees, port buffers and
  an ECO repair stage; flat timing, equivalence of every level's netlists
  (`make equiv`), scan shift through every chain (`make scan-sim-LEVEL`),
  static IR drop (`make ir-LEVEL`) and the conformance checks.
- Sign-off of the slice and the detector (SIGNOFF PASS, runs/signoff.csv),
  and of every check at the top but IR drop in the sign-off build (timing in
  both modes at SS, TT and FF, DRC, LVS, levels, bench, coverage, mutants
  and gate-level runs).
- The top's static IR drop in the sign-off command, fed at the plan's bumps:
  2.17% VDD and 2.27% VSS against 2.5% on the grid of run "Top grid", with
  supply straps over the partitions where the command takes their current.
- `make signoff` builds every level from an empty build folder and runs the
  project's checks and the sign-off command; CI runs the flow at full size
  through detailed routing at every level.
- The slice's static IR drop in the project's model: 0.43% VDD and 0.42%
  VSS against its 0.5% share, once the clock tree stage gave the gated
  roots smaller buffers and the clusters of clock buffers strap pairs of
  their own (run "Slice IR drop" of runs/README.rst). The top was not
  rebuilt on that slice, so the top's figures still come from the sign-off
  build.

Open:
- Sign-off of the slice and the top at commit ef6acd1 or later
  (`make signoff` from an empty build folder), and release 1.0. The
  detector passed at c4944b1 (run "Closure build").
- CI has not been run on the commits of the closure work; it last passed on
  commit 632847f.
- The integration notes' tables come from the build of commit 4f22ece and
  must be regenerated (`make integration-tables`) from a signed-off build.
- The gate-level round-trip and report-latency figures of the final
  netlists have not been collected.
- Mutant survivors without a test, listed in tests/README.rst, Known
  weaknesses.
- The known limitations of the design (doc/plan.rst, section Known
  limitations).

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
finished build.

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
