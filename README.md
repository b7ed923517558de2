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
(`make picture-top PICTURE_STAGE=final`) and reduced in size. Every release
keeps this top layout. Release 1.3 lays the slice and the detector out again
on their released pins, with gated SRAM and register clocks
(doc/images/prach_slice_routed.png: the 16 profile SRAMs in two rows with the
transform's register file and rotator table between them;
doc/images/prach_detector_routed.png: its two profile SRAMs and the kernel SRAM stacked in a column east of the centre, the logic west of them;
`make picture-LEVEL PICTURE_STAGE=final`). The top's picture is unchanged,
since its layout and the partitions' abstracts are.

## Releases

Each release is named by its commit, and its run record gives its release
runs. The release notes (doc/release_notes.rst) say what each one changed.

| Version | Commit | Run record | Contents |
|---|---|---|---|
| 1.0 | f4f9d8c | Release 1.0 | first release, every level laid out from its RTL |
| 1.1 | 9c6eea1 | Release 1.1 | detector patch: answer time-outs and the combiner's answer window |
| 1.2 | c24cebc | Release 1.2 | release 1.1's layouts; the answer time-out in the sign-off bench, proofs, CI in lanes, power breakdown |
| 1.3 | bfb9753 | Release 1.3, Power recovery | SRAM and register clocks gated; slice and detector laid out again on their pins; top power 438 mW (741 mW before) |

## Targets and results

The table gives each target of the specification and of the power plan
against the figure of release 1.3's record build (run record Power
recovery: `make signoff` with `--record` from an empty build folder on a
clean checkout of commit a17de22). Setup is at SS and hold at FF. Paths
through the SRAMs rest on their typical-only timing with a 10% derate.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Main clock, every level, flow after repair | 678 ps, slack >= 0 | slice +4.8 / +6.8 ps, detector -2.3 / +9.5 ps (setup / hold; the setup miss is the flow's own reading of 10 output ports, which sign-off reads at +15.8 ps or more, and is open), top +29.5 / +10.4 ps (release 1.0's layout), 0 router markers | flow and ECO stage, `make routed-check-LEVEL` |
| Sign-off slack, every level, func and shift, SS TT FF | slack >= 0 | slice setup +22.7 ps, hold +6.8 ps; detector setup +0.4 ps, hold +9.0 ps; top setup +21.6 ps, hold +5.9 ps | `signoff run` (slack) |
| Flat timing across the levels, func and shift | slack >= 0 | func setup +7.71 ps, hold +6.78 ps; shift setup +6,428 ps, hold +6.78 ps | `make flat-timing` |
| Slice throughput, repetition cycles x lanes | <= 8,192 | 8,192 (8,192 x 1) | bench, +test=workload |
| Rescan round trip | <= 20 cycles | 18 cycles, on the RTL and on the synthesis and final netlists of every level | bench and gate-level runs, +test=workload |
| Report latency | <= 10 us | 2,319 ns, on the RTL and on the synthesis and final netlists of every level | bench and gate-level runs, +test=workload |
| Answer time-out clear of legal answers | longest legal wait below TIMEOUT x 256 at reset (65,536 cycles) | 270 cycles (STREAM), 81 (CANCEL), at the detector's ports, in every run | `make answer-runs` |
| Power, TT, workload | slice <= 110 mW, detector <= 20 mW, top <= 470 mW | slice 103.4 mW, detector 16.2 mW, top 438.0 mW with the partitions (release 1.2: 176.0, 28.8, 741.2 mW) | `signoff run` (power, goals) |
| Power, TT, idle, top | <= 280 mW | 269.8 mW (release 1.2: 626.6 mW) | `make power-breakdown` (power-idle-check) |
| Utilization, slices | 60% +- 2, at placement | 59.4% placed | `make check-slice`, `signoff run` (size) |
| Utilization, detector | 64% +- 2, at placement | 65.5% placed | `make check-detector`, `signoff run` (size) |
| SLVT share per level | <= 28% | slice 11.0%, detector 11.0%, top 10.6% (final) | scripts/slvt_share.py |
| Outline | 5:1, channels <= 12 um; die 174,100 to 181,200 um2, aspect 4.95 to 5.05 | 942.52 x 188.46 um, 177,630 um2, aspect 5.0011, channels 8.53 um; the partitions' pins, pin order and outline are release 1.2's | `signoff run` (goals, frozen), plan, Outline |
| Static IR drop, sign-off | 0.5% in each partition, 2.5% at the top | slice 0.395% / 0.435%, detector 0.267% / 0.242%, top 1.283% / 1.341% (VDD / VSS), the top fed at the plan's bumps | `signoff run` (ir) |
| Static IR drop, bump feed model | 0.5% in each partition, 2.5% top grid, 3% in total | slice 0.27% / 0.28%, detector 0.37% / 0.34%, top grid 1.25% / 1.31%, worst sum at a partition pin 0.698% | `make ir-slice`, `make ir-detector`, `make ir-top` |
| Line and branch coverage | >= 90% | slice 99.27% / 98.42%, detector 98.93% / 96.63% (each line left uncovered is named in the tests document), top 99.05% / 97.54% | `signoff run` (coverage) |
| Mutants caught, all / control | >= 85% / >= 70% | slice 27 of 30 / 20 of 20, detector 30 of 30 / 18 of 20, top 26 of 30 / 16 of 20 | `signoff run` (mutants) |
| Sign-off of every level | SIGNOFF PASS | slice PASS, detector PASS, top PASS in the record build of commit a17de22; with the release bars from an empty build folder at commit bfb9753, PASS at all three (run record Release 1.3) | `signoff run`, `signoff run --release` |
| CI on a clean checkout | 30 minutes | 982 s (16.4 min) for commit 2b007aa, on a clean clone on this machine with nothing else running (run record Release 1.3); the layout lane lists the detector's routed setup check as open | `.ci/run` |

Each figure comes from the record build at commit a17de22, except the
top's flow slack (release 1.0's layout, run record Final sign-off build),
the placed utilization (`make check-LEVEL` on the same placements in a
development build), and the CI time. Run record Power recovery splits the
power by group and measure and gives the idle power.

## Status

Release 1.3 is commit bfb9753. It gates the SRAM macro clocks by access in
every SRAM wrapper, and the clocks of the enabled register sets of the
slice and of the detector's SRAM wrappers, as the power plan
(doc/power_plan.rst) sets out, and lays the slice and the detector out
again on release 1.2's floorplans and pins. The top keeps its layout. The
function at the ports and the testbench are release 1.2's. Its release
runs (run record Release 1.3, a clean checkout with an empty build folder)
gave SIGNOFF PASS at `prach_slice`, `prach_detector` and `prach_top`, with
all 13 project checks and `make handoff handoff-check` passing. Its
hand-off abstracts equal release 1.2's, and its power meets every target
of the power plan. The figures come from its record build at commit
a17de22 (run record Power recovery). Later commits change documents, the
integration tables' script, CI's check for release 1.2's commit, and
signoff/pending, which lists the first item below. None changes the RTL,
the flow or the constraints.

Open:
- signoff/pending lists the detector's routed setup check: the flow's own
  timer reads 10 of its output ports at down to -2.3 ps after the ECO
  stage, because it counts the output delays given against a reference
  register's clock pin from that pin's early arrival, where the sign-off
  timer, which passes, reads them at +15.8 ps or more. The flow's reading
  was not changed.
- Mutant survivors without a finished proof, in the draws of release 1.3's
  record build: the top's 23, 25, 30 and 100 (release 1.2's 21, 24, 30 and
  98), the slice's 18 and 19, and the detector's 96. The top's new control
  survivors 98 and 99 load a profile SRAM wrapper's read data in every
  cycle, which changes only power. The unit test sram_gate_tb fails on
  them, and the locked bench cannot see them. The SRAM gates held open in
  the profile SRAM and the register file's read port have no finished
  proof (tests document, sections Mutant proofs and Known weaknesses).
- The detector's sign-off setup slack is +0.4 ps, and its coverage is
  98.93% lines and 96.63% branches, below 99% and 97% (each miss is named
  in the tests document).
- The CANCEL answer time-out and a slice that stops answering are reached
  only by the fault runs of `make answer-runs`, on the RTL.
- The known limitations of the design (doc/plan.rst, section Known
  limitations).
- What no check here covers: DRC on the deck's sampled windows only, LVS
  without device extraction, SRAM timing from typical-only views, SRAM
  power from the macros' Liberty, which charges every clock edge, and
  equivalence of the layout netlists at each level on its own.

## Use

The test command is `make test`, which `.ci/run` calls after installing
what it needs. It needs the commits of releases 1.0 and 1.2 in the
checkout's history and fails without them. `make signoff` builds every level to GDS and runs the
sign-off command `signoff`, which the project needs, and the project's own
checks. doc/build.rst gives the checks, targets, folders and hand-off views,
and tools/README.rst the tools.
