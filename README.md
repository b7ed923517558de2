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
slice it has about 322,000 cells and 75 SRAMs.

![Placed top level: four slices and the detector against the north edge, stations in the channels, the south channel and the east top logic region](doc/images/prach_top_placed.png)

The picture is the placed top level (run "top, 11.88 um channel" of
runs/README.rst), drawn by `flow/picture.tcl` and reduced in size.

**The design is not signed off.** It is placed at every level, and the
slice and the detector are routed to GDS outside CI (see Status).

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that produced it. Timing figures at placement
are at SS with ideal clocks, 5% derates, 20 ps setup uncertainty, scan flops
and clock gates. They rest on typical-only SRAM timing with a 10% derate
and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, setup (slice) | 678 ps, slack >= 0 | +16.6 ps at placement | runs: slice at one lane |
| Main clock at SS, setup (detector) | 678 ps, slack >= 0 | +29.8 ps at placement | runs: detector, current RTL |
| Main clock at SS, setup (top) | 678 ps, slack >= 0 | +41.4 ps at placement | runs: top placement |
| Slice throughput, repetition cycles x lanes | <= 8,192 | 8,192 (8,192 x 1) | bench, +test=workload |
| Rescan round trip | <= 20 cycles | 18 cycles | bench, +test=workload |
| Report latency | <= 10 us | 2,254 ns | bench, +test=workload |
| Utilization, slices | 60% | 60.2% | runs: slice at one lane |
| Utilization, detector | 64% | 64.3% | runs: detector, current RTL |
| SLVT share per level | <= 28% | under 10% at every placed level | scripts/slvt_share.py |
| Outline | 5:1, channels <= 12 um | 935.28 x 186.30 um (5.02:1), channels 8.10 and 11.88 um | runs: top placement |
| Static IR drop | 3% per rail | not yet measured | |
| Routed slice, SS and FF with extracted parasitics | slack >= 0 | setup -3.6 ps, hold -1.3 ps, 0 router markers | runs: partitions routed |
| Routed detector, SS and FF with extracted parasitics | slack >= 0 | setup +0.4 ps, hold +4.6 ps, 0 router markers | runs: partitions routed |
| Routed top | routes clean | does not route (about 30,000 tracks of overflow) | runs: partitions routed |
| Sign-off timing, DRC, LVS, IR at every level | SIGNOFF PASS | not yet run in full | |

The bench figures come from `signoff run signoff/prach_top.toml --only
lock,design,bench` on the commit that added this README.

## Status

Closed:
- Specification (doc/plan.rst), interface specification
  (doc/interface.rst), integration notes and the design review table.
- Bit-exact reference model (model/) and the generated test cases
  (tests/cases/), with self-checks.
- RTL of every unit at full size, with LANES = 1 chosen after the first
  full-size synthesis (124,630 cells per slice with two lanes, 74,513 with
  one).
- Top-level testbench: all 12 runs pass in the sign-off command's bench
  check at the top level.
- Synthesis and placement of all three levels with positive setup slack,
  partition views by corner, and the CI flow through placement with the
  early sign-off run, the conformance, SLVT and report checks.

Open:
- Timing closure of the routed slice (port paths, a few ps), routing of the
  top, whose channels between the partition abstracts overflow, CI through
  detailed routing, and the full sign-off run at every level, flat
  timing, IR drop, scan shift simulation, equivalence in CI, coverage, the
  bus plan document and RTL freeze.
- The known limitations of the design (doc/plan.rst, section Known
  limitations).
- Mutants: 20 of 30 of the whole draw are caught at the top level, against
  26 needed. The survivors need directed tests.
- signoff/pending lists every open item, with its figure.

## Use

The test command is `make test`, which `.ci/run` calls after installing what
it needs. It checks the model and the committed cases, runs the sign-off
command's lock, design and bench checks at every level (with mutants at the
top), and runs the partitions' flow at full size through placement with its
checks (`make ci`). The top's flow is not in CI yet, because its placement
reads views of the routed partitions. Stages rerun when the content of
their inputs changes. `make synth-slice`, `make place-slice` and the other
stage targets build one level.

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
