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

The picture is the routed top level (run "Top routed" of runs/README.rst),
drawn by `flow/picture.tcl` (`make picture-top PICTURE_STAGE=final`) and
reduced in size. Supply straps are hidden.

**The design is not signed off.** Every level is routed to GDS with no
router marker, and flat timing across the levels passes in both modes at SS
and FF. The sign-off command passes every physical check of the detector;
the open items are listed under Status.

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that produced it. Flow figures are from the
build of commit 11a4878 (run "Top routed" of runs/README.rst), at SS for
setup and FF for hold, on the kit's extraction. Paths through the SRAMs rest
on their typical-only timing with a 10% derate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, slice (routed) | 678 ps, slack >= 0 | setup +1.5 ps, hold +8.6 ps, 0 router markers | runs: top routed |
| Main clock, detector (routed) | 678 ps, slack >= 0 | setup +4.7 ps, hold +8.8 ps, 0 router markers | runs: top routed |
| Main clock, top (routed, partition views) | 678 ps, slack >= 0 | setup +25.2 ps, hold +9.0 ps, 0 router markers | runs: top routed |
| Flat timing across the levels, func and shift | slack >= 0 | func setup +3.0 ps (SS), hold +8.6 ps (FF); shift passes | `make flat-timing`, runs: top routed |
| Sign-off slack, every level | SIGNOFF slack PASS | pass: slice setup +9.6 ps, hold +8.5 ps; detector setup +10.3 ps, hold +5.5 ps; top setup +24.0 ps, hold +8.4 ps | `signoff run`, build of 11a4878 |
| Slice throughput, repetition cycles x lanes | <= 8,192 | 8,192 (8,192 x 1) | bench, +test=workload |
| Rescan round trip | <= 20 cycles | 18 cycles | bench, +test=workload |
| Report latency | <= 10 us | 2,254 ns | bench, +test=workload |
| Utilization, slices | 60% | 61.0% | `make check-slice` |
| Utilization, detector | 64% | 63.3% | `make check-detector` |
| SLVT share per level | <= 28% | slice 18.1%, detector 9.1%, top 7.0% (placed) | scripts/slvt_share.py |
| Outline | 5:1, channels <= 12 um | 942.52 x 188.46 um (177,627 um2, 5.00:1), channels 8.53 um | runs: top routed |
| Static IR drop | 0.5% in each partition, 2.5% top grid | detector and top pass; slice 0.77% (VDD) at TT | signoff ir |
| Sign-off of every level | SIGNOFF PASS | not yet. Top: every check passes but drc, levels and record. Detector: every physical, timing and logic check passes; bench, coverage and mutants pass with the final testbench in runs of their own, and gate-level runs were not repeated with it. Slice: every check passes but IR drop, electrical (27 pins over the slew limit) and record | `signoff run`, build of 11a4878 |

The bench figures come from the sign-off command's bench check at the top
level on the same commit.

## Status

Closed:
- Specification (doc/plan.rst), interface specification
  (doc/interface.rst), integration notes, design review table and bus plan
  (doc/bus_plan.rst), held to the placed design by the conformance check.
- Bit-exact reference model (model/) and the generated test cases
  (tests/cases/), with self-checks.
- RTL of every unit at full size (LANES = 1; 75,353 cells in a slice, 13,935
  in the detector, 10,914 of the top's own: about 326,000 in total).
- Top-level testbench: 12 runs pass at every level, with coverage of lines
  and branches above 97% and the mutant bars met at every level (top 26 of
  30 and 16 of 20, slice 27 of 30, detector 28 of 30).
- Every level routed to GDS with scan chains, clock trees, port buffers and
  an ECO repair stage; flat timing, equivalence of every level's netlists
  (`make equiv`), scan shift through every chain (`make scan-sim-LEVEL`),
  static IR drop (`make ir-LEVEL`) and the conformance checks.
- Sign-off runs at every level: the top passes every check but DRC, levels
  and record (its bench, mutants, coverage, gate-level runs, timing, IR,
  LVS, crossings and electrical checks pass); the detector passes every
  physical, timing and logic check, and the slice every check but IR drop,
  slew and record.

Open (each row of signoff/pending gives its figure):
- Slice static IR drop (0.77% against its 0.5% share) and 27 slice pins
  over the slew limit after timing repair.
- The top's DRC: V6 spacing in the top grid's stacked vias (a cut pitch on
  the connection, as the partitions' M6-to-M7 vias have) and 24 M4 spacing
  markers beside one SRAM's pins in u_slice1. The levels check follows the
  partitions' own runs.
- The recorded sign-off figures (runs/signoff.csv) of every level.
- RTL freeze, and coverage in CI from freeze on.
- The known limitations of the design (doc/plan.rst, section Known
  limitations).

## Use

The test command is `make test`, which `.ci/run` calls after installing what
it needs. It checks the model and the committed cases, runs the sign-off
command's lock, design and bench checks at every level (with mutants at the
top), runs every level's flow at full size through detailed routing and its
repair (`make ci`: placement checks, early sign-off, routed verdicts against
signoff/pending, equivalence and scan shift), and flat timing. Stages rerun
when the content of their inputs changes. `make signoff` builds every level
to GDS and runs the sign-off command and the project's own checks; it runs
outside CI. `make synth-slice`, `make route-top` and the other stage targets
build one level.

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
