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

The picture is the routed top level, drawn by `flow/picture.tcl`
(`make picture-top PICTURE_STAGE=final`) and reduced in size. Release 1.1
keeps this layout; only the detector inside it is patched
(doc/images/prach_detector_routed.png, `make picture-detector
PICTURE_STAGE=final`).

## Releases

Each release is named by its commit. A tag may exist in some clones, but
nothing here depends on one.

| Version | Commit | Run record | Contents |
|---|---|---|---|
| 1.0 | f4f9d8c | Release 1.0 | first release, every level laid out from its RTL |
| 1.1 | 9c6eea1 | Release 1.1 | detector patch: answer time-outs and the combiner's answer window; slices and top as in 1.0 |

**Sign-off state.** Release 1.1 is commit 9c6eea1. Built by `make signoff
THREADS=6 SIGNOFF_FLAGS="--release -j 8"` from an empty build folder on a
clean checkout of that commit, every level passed the sign-off command
with the release bars (SIGNOFF PASS at `prach_slice`, `prach_detector` and
`prach_top`; lock, frozen and record checks pass), every project check
passed, and `make handoff handoff-check` passed (run record Release 1.1).
The figures of runs/signoff.csv come from the record build of commit
7df1dba, also from an empty build folder. Later commits change only
documents and the mutant proof table. signoff/pending is empty.

### Release notes 1.1

Faults that only rst_n cleared in release 1.0 (specification, Known
limitations 3 and 4) now clear themselves:

- A slice that stops answering a STREAM or a CANCEL no longer stops every
  occasion. With TIMEOUT non-zero, an answer that is not complete TIMEOUT x
  256 cycles after its command abandons the occasion: error report, RELEASE
  of the occasion in every slice, end report, and the next occasion is
  served.
- A combiner FIFO overflow or four disagreeing beats spoil only the
  occasion in which they happen, and its end report shows it. The combiner
  takes only the awaited answer's beats of the occasion in service and
  starts every answer with empty FIFOs, so late beats of an abandoned
  occasion never enter a later occasion's sums.

What the uplink controller sees (interface specification, sections Report
and Answer time-out):

| Item | Release 1.0 | Release 1.1 |
|---|---|---|
| Error report codes | 1 done-set time-out, 2 slot mismatch | also 3 STREAM answer time-out, 4 CANCEL answer time-out, with the short slices in bits 33:30 |
| End report error flags | bit 21 ingress error | also bit 22 answer time-out, bit 23 combiner overflow or disagreement |
| Detector STATUS | bits 0 to 2 | also bit 3, answer time-out |
| TIMEOUT | done sets | done sets and answers; the longest legal answer waits are 270 cycles (STREAM) and 81 (CANCEL) at the ports, against 65,536 at the reset value |

Levels: the detector is release 1.0's routed layout with a functional
patch (run record Detector patch): 115 registers take new cones, 799 cells
are added and 300 swept, no base cell moves or changes size, and its pins,
outline, placement and clock tree are release 1.0's. The slices are
release 1.0's layouts unchanged, and so is the top's, whose stream is
merged again with the patched detector.

Hand-off views that differ from release 1.0's by content, with the streams'
dates set aside (`python3 scripts/compare_views.py OLD NEW` on the hand-off
folders of the two release builds): the detector's stream, timing views, netlist,
extraction and both constraint files; the top's stream and timing views.
Unchanged: the detector's abstract, every view of the slice, and the top's
abstract, netlist, extraction and constraints.

## Targets and results

The table gives each target of the specification against the figure of
release 1.1's record build (run record Release 1.1: `make signoff` with
`--record` from an empty build folder on a clean checkout of commit
7df1dba). Setup is at SS and hold at FF. Paths through the SRAMs rest
on their typical-only timing with a 10% derate.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Main clock, every level, flow after repair | 678 ps, slack >= 0 | slice +7.5 / +4.3 ps and top +29.5 / +10.4 ps (release 1.0's layouts), detector +5.6 / +9.0 ps after its patch (setup / hold), 0 router markers | flow, ECO stage and patch stage |
| Sign-off slack, every level, func and shift, SS TT FF | slack >= 0 | slice setup +26.7 ps, hold +7.4 ps; detector setup +6.1 ps, hold +8.9 ps; top setup +30.7 ps, hold +5.9 ps | `signoff run` (slack) |
| Flat timing across the levels, func and shift | slack >= 0 | func setup +11.14 ps, hold +7.25 ps; shift setup +6,440 ps, hold +7.25 ps | `make flat-timing` |
| Slice throughput, repetition cycles x lanes | <= 8,192 | 8,192 (8,192 x 1) | bench, +test=workload |
| Rescan round trip | <= 20 cycles | 18 cycles, on the RTL and on the synthesis and final netlists of every level | bench and gate-level runs, +test=workload |
| Report latency | <= 10 us | 2,319 ns, on the RTL and on the synthesis and final netlists of every level | bench and gate-level runs, +test=workload |
| Answer time-out clear of legal answers | longest legal wait below TIMEOUT x 256 at reset (65,536 cycles) | 270 cycles (STREAM), 81 (CANCEL), at the detector's ports, in every run | `make answer-runs` |
| Utilization, slices | 60% +- 2, at placement | 60.6% placed (63.0% final) | `make check-slice`, `signoff run` (size) |
| Utilization, detector | 64% +- 2, at placement | 64.8% placed (release 1.0's placement, kept by the patch), 66.1% final after the patch | `make check-detector`, `signoff run` (size) |
| SLVT share per level | <= 28% | slice 20.7%, detector 7.8%, top 10.6% (final) | scripts/slvt_share.py |
| Outline | 5:1, channels <= 12 um; die 174,100 to 181,200 um2, aspect 4.95 to 5.05 | 942.52 x 188.46 um, 177,630 um2, aspect 5.0011, channels 8.53 um | `signoff run` (goals), plan, Outline |
| Static IR drop, sign-off | 0.5% in each partition, 2.5% at the top | slice 0.425% / 0.468%, detector 0.373% / 0.385%, top 2.185% / 2.284% (VDD / VSS), the top fed at the plan's bumps | `signoff run` (ir) |
| Static IR drop, bump feed model | 0.5% in each partition, 2.5% top grid, 3% in total | slice 0.30% / 0.31%, detector 0.28% / 0.25%, top grid 1.26% / 1.38%, worst sum at a partition pin 0.630% | `make ir-slice`, `make ir-detector`, `make ir-top` |
| Line and branch coverage | >= 90% | slice 99.26% / 98.36%, detector 97.23% / 95.04%, top 98.40% / 96.85% | `signoff run` (coverage) |
| Mutants caught, all / control | >= 85% / >= 70% | slice 27 of 30 / 20 of 20, detector 30 of 30 / 18 of 20, top 26 of 30 / 17 of 20 | `signoff run` (mutants) |
| Power (TT, workload) | none | slice 176.0 mW, detector 28.8 mW, top 741.2 mW with the partitions | `signoff run` (power) |
| Sign-off of every level | SIGNOFF PASS | slice PASS, detector PASS, top PASS in the record build; with the release bars from an empty build folder at commit 9c6eea1, PASS at all three (run record Release 1.1) | `signoff run`, `signoff run --release` |
| CI on a clean checkout | 30 minutes | 1,177 s (20 min) for commit 1437086 (release 1.0); not yet measured for release 1.1, which adds the answer runs and the base build | `.ci/run` |

Each figure comes from the record build at commit 7df1dba, except the
flow's slack of the slice and the top, which are release 1.0's layouts
(run record Final sign-off build), and the CI time.

## Status

Closed:
- Specification (doc/plan.rst), interface specification
  (doc/interface.rst), integration notes (doc/integration.rst, tables
  written from release 1.0's build by `make integration-tables`; release 1.1
  changes only the detector's figures), design review table and bus plan
  (doc/bus_plan.rst), held to the placed design by the conformance check.
- Bit-exact reference model (model/) and the generated test cases
  (tests/cases/), with self-checks; the model gives the reports of an
  abandoned occasion.
- RTL of every unit at full size (LANES = 1; 74,884 cells in a slice after
  synthesis, 14,217 in the detector, 10,909 of the top's own: about 325,000
  in total, 75 SRAMs), frozen at commit ddaef2d, with the later changes
  listed in the plan (section RTL freeze), the last two for release 1.1.
- Top-level testbench: 14 runs in 12 entries pass at every level on the
  RTL and on the synthesis and final netlists, with the coverage and mutant
  bars met at every level. The four answer fault runs and the answer waits
  (`make answer-runs`) pass on the RTL, and fail on release 1.0's RTL.
- Release 1.1's layouts: `make base` rebuilds release 1.0's from this
  repository's history, and the detector's patch is a scripted stage on its
  routed database (`make patch-detector`).
- `make signoff` builds every level from an empty build folder and runs the
  project's checks and the sign-off command.
- `make handoff` builds the views for chip integration (section Hand-off
  views below).
- Mutant survivors: five of release 1.0's are proved equal to the design
  under legal input by the equivalence checker
  (`python3 tools/mutant_proofs/run_proofs.py`; tests/README.rst, Mutant
  proofs).

Open:
- Mutant survivors without a test or a finished proof (tests/README.rst,
  Mutant proofs and Known weaknesses): release 1.0's 18, 19, 23, 26, 93,
  96, 98 and 108 (in release 1.1's top draw 23 and 26 are numbered 22 and
  25), and release 1.1's new top survivor 30, whose proof gave no answer.
  96 has a proof whose rule on the combiner's spacing is itself not
  proved; 108 needs a two-slot test whose stimulus is written down there.
- The detector's coverage fell to 97.23% lines and 95.04% branches, since
  the sign-off bench does not reach the answer time-out's logic.
- The known limitations of the design (doc/plan.rst, section Known
  limitations).
- The answer fault runs read and force the detector's ports inside the
  design, so they run outside the sign-off command's bench and on the RTL
  only.
- What no check here covers: DRC on the deck's sampled windows only, LVS
  without device extraction, SRAM timing from typical-only views, and
  equivalence of the layout netlists at each level on its own.

## Use

The test command is `make test`, which `.ci/run` calls after installing what
it needs. It checks the model and the committed cases, runs the sign-off
command's lock, design, bench and coverage checks at every level (with
mutants at the top), and runs the answer fault runs. When the checkout
holds commit f4f9d8c in its history (`.ci/run` fetches the whole history of
a shallow clone), it then builds release 1.0's layouts (`make base`) and the
detector's patch, with the placement checks, early sign-off, routed
verdicts against signoff/pending, equivalence, scan shift, the patch's
checks (`make cones-check-detector frozen-table-check top-unchanged`) and
flat timing. A checkout without that commit prints a SKIP line for those
stages, and `make signoff` runs them. Stages rerun when the content of
their inputs changes. `make signoff` builds every level to GDS and runs the
sign-off command and the project's own checks (`make own-checks`: answer
fault runs, the top's and the patch's checks, equivalence, scan shift,
flat timing, IR drop and the top's bump feed list for the sign-off command,
where a failing check that signoff/pending lists counts as open); it runs
outside CI. `make synth-detector`, `make patch-detector` and the other stage
targets build one step; `make DETECTOR_LAYOUT=flow` lays the detector out
again from its floorplan instead of patching it. `make integration-tables`
writes the tables of the integration notes from a finished build. The
release runs are `make signoff SIGNOFF_FLAGS="--release -j 8"` on a clean
checkout with an empty build folder.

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
