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
| 1.1 | this commit's successor names it | Release 1.1 | detector patch: answer time-outs and the combiner's answer window; slices and top as in 1.0 |

**Sign-off state.** Release 1.1's record build (`make signoff` with
`--record` from an empty build folder on a clean checkout of commit
7df1dba, run record Release 1.1) gave SIGNOFF PASS at `prach_slice`,
`prach_detector` and `prach_top`, and every project check passed. Its
figures are in runs/signoff.csv. The release runs of release 1.1 follow
from a clean checkout of the commit that records them.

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
dates set aside (`python3 scripts/compare_views.py OLD NEW` on the two
hand-off folders): the detector's stream, timing views, netlist,
extraction and both constraint files; the top's stream and timing views.
Unchanged: the detector's abstract, every view of the slice, and the top's
abstract, netlist, extraction and constraints.

## Targets and results

The table gives each target of the specification against the figure of
release 1.1's record build (run record Release 1.1: `make signoff` with
`--record` from an empty build folder on a clean checkout of commit
7df1dba). Setup is at SS and hold at FF. Paths through the SRAMs rest
on their typical-only timing with a 10% derate.

The table is written from the release runs.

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
- Mutant survivors 18, 19, 23, 26, 93, 96, 98 and 108 and the detector's
  survivors of this release's draw: no test catches them and no proof
  settles them (tests/README.rst, Mutant proofs and Known weaknesses). 96
  has a proof whose rule on the combiner's spacing is itself not proved;
  108 needs a two-slot test whose stimulus is written down there.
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
