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

The picture is the routed top level (run "Sign-off build" of
runs/README.rst), drawn by `flow/picture.tcl` (`make picture-top
PICTURE_STAGE=final`) and reduced in size. Supply straps are hidden.

**The partitions are signed off; the top is not.** The sign-off command
passes every check of the slice and of the detector (SIGNOFF PASS). At the
top it passes every check but the static IR drop, whose model takes each
partition's current at the middle of its supply pins; that item is open as
a fault of the command, and the project's bump feed model stands in for it
(see Status).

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
| Main clock, top (routed, partition views) | 678 ps, slack >= 0 | setup +30.5 ps, hold +9.3 ps, 0 router markers | flow, ECO stage |
| Flat timing across the levels, func and shift | slack >= 0 | func setup +1.61 ps (SS), hold +7.42 ps (FF); shift setup +6,491 ps, hold +7.42 ps | `make flat-timing` |
| Sign-off slack, every level, both modes, SS TT FF | slack >= 0 | slice setup +8.9 ps, hold +5.7 ps; detector setup +3.3 ps, hold +7.4 ps; top setup +29.5 ps, hold +6.5 ps | `signoff run` |
| Slice throughput, repetition cycles x lanes | <= 8,192 | 8,192 (8,192 x 1) | bench, +test=workload |
| Rescan round trip | <= 20 cycles | 18 cycles | bench, +test=workload |
| Report latency | <= 10 us | 2,254 ns | bench, +test=workload |
| Utilization, slices | 60% +- 2 | 61.0% | `make check-slice` (CI build of e34d4cf) |
| Utilization, detector | 64% +- 2 | 63.3% | `make check-detector` (CI build of e34d4cf) |
| SLVT share per level | <= 28% | slice 15.9%, detector 8.0%, top 9.8% (final) | scripts/slvt_share.py |
| Outline | 5:1, channels <= 12 um | 942.52 x 188.46 um (177,627 um2, 5.00:1), channels 8.53 um | plan, Outline |
| Static IR drop, sign-off | 0.5% in each partition, 2.5% at the top | slice 0.47%, detector 0.39%; top 5.07% with each partition's current at the middle of its pins (open, see Status) | `signoff run` (ir) |
| Static IR drop, bump feed model | 0.5% in each partition, 2.5% top grid, 3% in total | top grid 1.44% (VDD), sums at every partition pin at most 1.94%, detector 0.37%; slice 0.89% (over its share) | `make ir-top` |
| Line and branch coverage | >= 90% | slice 99.25% / 98.33%, detector 99.36% / 97.06%, top 99.20% / 97.71% | `signoff run` (coverage) |
| Power (TT, workload) | none | slice 174.8 mW, detector 28.3 mW, top 736.2 mW with the partitions | `signoff run` (power) |
| Sign-off of every level | SIGNOFF PASS | slice PASS, detector PASS, top SIGNOFF OPEN (28 checks pass, IR drop open as a fault of the command) | `signoff run` |

The bench figures come from the sign-off command's bench check on the same
commit, which agrees at all three levels.

## Status

Closed:
- Specification (doc/plan.rst), interface specification
  (doc/interface.rst), integration notes, design review table and bus plan
  (doc/bus_plan.rst), held to the placed design by the conformance check.
- Bit-exact reference model (model/) and the generated test cases
  (tests/cases/), with self-checks.
- RTL of every unit at full size (LANES = 1; 75,353 cells in a slice, 13,935
  in the detector, 10,914 of the top's own: about 326,000 in total), frozen
  at commit ddaef2d (plan, RTL freeze).
- Top-level testbench: 14 runs in 12 entries. All but late_error pass at
  every level, and late_error fails until the done beat's error flag counts
  the errors inside an occasion's last transform (tests/README.rst). Coverage
  of lines and branches stood above 97% before the last three cases, and the
  mutant bars are met at every level (slice 28 of 30 and 20 of 20, detector
  30 of 30 and 18 of 20, top 27 of 30 and 17 of 20, without late_error).
- Every level routed to GDS with scan chains, clock trees, port buffers and
  an ECO repair stage; flat timing, equivalence of every level's netlists
  (`make equiv`), scan shift through every chain (`make scan-sim-LEVEL`),
  static IR drop (`make ir-LEVEL`) and the conformance checks.
- Sign-off of the slice and the detector (SIGNOFF PASS, runs/signoff.csv),
  and of every check at the top but IR drop (timing in both modes at SS,
  TT and FF, DRC, LVS, levels, bench, coverage, mutants and gate-level
  runs).
- `make signoff` builds every level from an empty build folder and runs the
  project's checks and the sign-off command; CI runs the flow at full size
  through detailed routing at every level.

Open (the first, second and fourth items stand in signoff/pending with their figures):
- The slice's static IR drop in the project's bump feed model (0.89% VDD,
  0.83% VSS against its 0.5% share; the sign-off command reads 0.47%). Its
  worst pins lie on a cluster of gated-clock root buffers east of one SRAM.
  The total at the slices' pins, 1.94% at most, stays within the 3% limit.
- The model's delay estimate of a single noise-free preamble, which misses
  1/16 bin in 8 of 16 fractional delays (plan, Interpolation).
- Mutant survivors without a test that shows them at the ports
  (tests/README.rst, Known weaknesses).
- The top's static IR drop in the sign-off command (5.07% against 2.5%).
  The command takes each partition's whole current at the middle of each of
  its M6 supply pins, so 29 of the 35.5 mV that it reads at u_slice1 lie in
  the 5.5 um of the slice's own pin metal between that middle and the top's
  nearest M7 straps. It stands in signoff/pending as a fault of the command,
  and the project's bump feed model (`make ir-top`) stands in for it: 1.44%
  in the top grid and at most 1.94% in total at the partitions' pins.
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
(`make own-checks`: equivalence, scan shift, flat timing and IR drop, where
a failing check that signoff/pending lists counts as open); it runs outside
CI. `make synth-slice`, `make route-top` and the other stage targets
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
