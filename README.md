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

Each release is named by its commit, and its run record gives its release
runs. The release notes (doc/release_notes.rst) say what each one changed.

| Version | Commit | Run record | Contents |
|---|---|---|---|
| 1.0 | f4f9d8c | Release 1.0 | first release, every level laid out from its RTL |
| 1.1 | 9c6eea1 | Release 1.1 | detector patch: answer time-outs and the combiner's answer window |
| 1.2 | c24cebc | Release 1.2 | release 1.1's layouts; the answer time-out in the sign-off bench, proofs, CI in lanes, power breakdown |

## Targets and results

The table gives each target of the specification against the figure of
release 1.2's record build (run record Release 1.2: `make signoff` with
`--record` from an empty build folder on a clean checkout of commit
818fe32). Setup is at SS and hold at FF. Paths through the SRAMs rest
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
| Line and branch coverage | >= 90% | slice 99.26% / 98.36%, detector 98.92% / 96.53% (each line left uncovered is named in the tests document), top 99.04% / 97.48% | `signoff run` (coverage) |
| Mutants caught, all / control | >= 85% / >= 70% | slice 27 of 30 / 20 of 20, detector 30 of 30 / 18 of 20, top 26 of 30 / 18 of 20 | `signoff run` (mutants) |
| Power (TT, workload) | none | slice 176.0 mW, detector 28.8 mW, top 741.2 mW with the partitions | `signoff run` (power) |
| Sign-off of every level | SIGNOFF PASS | slice PASS, detector PASS, top PASS in the record build of commit 818fe32; with the release bars from an empty build folder at commit c24cebc, PASS at all three (run record Release 1.2) | `signoff run`, `signoff run --release` |
| CI on a clean checkout | 30 minutes | 1,095 s (18 min) for commit c24cebc (release 1.2), on a clean clone on this machine with the top's release sign-off run beside it (run record Release 1.2) | `.ci/run` |

Each figure comes from the record build at commit 818fe32, except the
flow's slack of the slice and the top, which are release 1.0's layouts
(run record Final sign-off build), and the CI time. The layouts and their
figures are release 1.1's. Run record Power breakdown splits the power
figures by group and gives the idle power.

## Status

Release 1.2 is commit c24cebc. It keeps release 1.1's RTL and layouts and
adds the tests, proofs, records and CI work of the release notes. Its
release runs (run record Release 1.2, a clean checkout with an empty build
folder) gave SIGNOFF PASS at `prach_slice`, `prach_detector` and
`prach_top`, with every project check and `make handoff handoff-check`
passing, and all 27 hand-off views equal release 1.1's. The figures come
from its record build at commit 818fe32. Later commits change only
documents. signoff/pending is empty.

Open:
- Mutant survivors without a test or a finished proof, in the draws of
  release 1.2's record build: the top's 21, 24, 30 and 98, the slice's 18
  and 19, and the detector's 96 (tests document, sections Mutant proofs and
  Known weaknesses).
- The detector's coverage is 98.92% lines and 96.53% branches, below 99% and
  97%. Each line and branch left uncovered is named with its reason in the
  tests document.
- The CANCEL answer time-out and a slice that stops answering are reached
  only by the fault runs of `make answer-runs`, on the RTL.
- The known limitations of the design (doc/plan.rst, section Known
  limitations).
- What no check here covers: DRC on the deck's sampled windows only, LVS
  without device extraction, SRAM timing from typical-only views, and
  equivalence of the layout netlists at each level on its own.

## Use

The test command is `make test`, which `.ci/run` calls after installing
what it needs. It needs release 1.0's commit in the checkout's history and
fails without it. `make signoff` builds every level to GDS and runs the
sign-off command `signoff`, which the project needs, and the project's own
checks. doc/build.rst gives the checks, targets, folders and hand-off views,
and tools/README.rst the tools.
