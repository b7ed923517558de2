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

The picture is the routed top level of release 1.5's record build, drawn
by `flow/picture.tcl` (`make picture-top PICTURE_STAGE=final`) and reduced
in size. Every level is laid out from its RTL on release 1.3's pins, with
islands of spare cells for metal-only changes.
doc/images/prach_slice_routed.png shows the routed slice with a white frame
round each of its 108 spare islands (`make spare-picture-slice
PICTURE_STAGE=final`): the 16 profile SRAMs in two rows, with the
transform's register file and rotator table between them.
doc/images/prach_detector_routed.png shows the routed detector: its two
profile SRAMs and the kernel SRAM stacked in a column east of the centre,
and the logic west of them.

## Releases

Each release is named by its commit, and its run record gives its release
runs. The release notes (doc/release_notes.rst) say what each one changed.

| Version | Commit | Run record | Contents |
|---|---|---|---|
| 1.0 | f4f9d8c | Release 1.0 | first release, every level laid out from its RTL |
| 1.1 | 9c6eea1 | Release 1.1 | detector patch: answer time-outs and the combiner's answer window |
| 1.2 | c24cebc | Release 1.2 | release 1.1's layouts; the answer time-out in the sign-off bench, proofs, CI in lanes, power breakdown |
| 1.3 | bfb9753 | Release 1.3, Power recovery | SRAM and register clocks gated; slice and detector laid out again on their pins; top power 438 mW (741 mW before) |
| 1.4 | 8aae7fb | Release 1.4, Spare cells | spare islands at every level; every level laid out again from RTL on release 1.3's pins; the flow reads output budgets as sign-off does |
| 1.5 | cd5dfbd | Release 1.5 | correlation with the standard's preamble, immediate error responses first, time-out slot after a mismatch, chain 19's shift budgets, four-state check in sign-off; every level laid out again |

## Targets and results

The table gives each target of the specification and of the power plan
against the figure of release 1.5's record build (run record Release 1.5:
`make signoff` with `--record` from an empty build folder on a clean
checkout of commit e3ae0af). Setup is at SS and hold at FF.
Paths through the SRAMs rest on their typical-only timing with a 10%
derate.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Main clock, every level, flow after repair | 678 ps, slack >= 0 | slice +23.1 / +8.5 ps, detector +1.8 / +5.8 ps, top +43.1 / +10.7 ps (setup / hold, port budgets read as sign-off reads them), 0 router markers | flow and ECO stage, `make routed-check-LEVEL` |
| Sign-off slack, every level, func and shift, SS TT FF | slack >= 0 | slice setup +22.9 ps, hold +8.4 ps; detector setup +2.7 ps, hold +6.5 ps; top setup +42.9 ps, hold +10.5 ps | `signoff run` (slack) |
| Flat timing across the levels, func and shift | slack >= 0 | func setup +6.80 ps, hold +8.54 ps; shift setup +6,585 ps, hold +8.54 ps | `make flat-timing` |
| Slice throughput, repetition cycles x lanes | <= 8,192 | 8,192 (8,192 x 1) | bench, +test=workload |
| Rescan round trip | <= 20 cycles | 18 cycles, on the RTL and on the synthesis and final netlists of every level | bench and gate-level runs, +test=workload |
| Report latency | <= 10 us | 2,319 ns, on the RTL and on the synthesis and final netlists of every level | bench and gate-level runs, +test=workload |
| Answer time-out clear of legal answers | longest legal wait below TIMEOUT x 256 at reset (65,536 cycles) | 270 cycles (STREAM), 81 (CANCEL), at the detector's ports, in every run | `make answer-runs` |
| Power, TT, workload | slice <= 110 mW, detector <= 20 mW, top <= 470 mW | slice 105.8 mW, detector 14.0 mW, top 446.0 mW with the partitions (release 1.4: 106.2, 14.2, 447.7 mW); the spare cells draw 1.72 mW of it | `signoff run` (power, goals), `make power-breakdown` |
| Power, TT, idle, top | <= 280 mW | 270.9 mW (release 1.4: 270.4 mW) | `make power-breakdown` (power-idle-check) |
| Utilization, slices | 60% +- 2, at placement, spares counted | 60.4% placed | `make check-slice`, `signoff run` (size) |
| Utilization, detector | 64% +- 2, at placement, spares counted | 64.7% placed | `make check-detector`, `signoff run` (size) |
| SLVT share per level | <= 28%, spares counted | slice 11.2%, detector 8.5%, top 6.5% (placed) | `make check-LEVEL` (scripts/slvt_share.py) |
| Outline | 5:1, channels <= 12 um; die 174,100 to 181,200 um2, aspect 4.95 to 5.05 | 942.52 x 188.46 um, 177,627 um2, aspect 5.0011, channels 8.53 um; every level's pins, pin order and outline are release 1.3's | `signoff run` (goals, frozen), `make start-check` |
| Spare islands | plan, Spare cells: mix, count, largest distance <= 15.5 um, inputs tied, outputs open, kept after placement | slice 108 islands, 15.04 um; detector 24, 14.01 um; top 153, 15.09 um; all kept | `make check-LEVEL`, `make spares-kept-LEVEL` |
| Static IR drop, sign-off | 0.5% in each partition, 2.5% at the top | slice 0.395% / 0.435%, detector 0.238% / 0.227%, top 1.314% / 1.373% (VDD / VSS), the top fed at the plan's bumps | `signoff run` (ir) |
| Static IR drop, bump feed model | 0.5% in each partition, 2.5% top grid, 3% in total | slice 0.310% / 0.324%, detector 0.333% / 0.324%, top grid 1.159% / 1.310%, worst sum at a partition pin 0.665% | `make ir-slice`, `make ir-detector`, `make ir-top` |
| Line and branch coverage | >= 90% | slice 99.28% / 98.43%, detector 98.93% / 96.64% (each line left uncovered is named in the tests document), top 99.05% / 97.55% | `signoff run` (coverage) |
| Mutants caught, all / control | >= 85% / >= 70% | slice 27 of 30 / 20 of 20, detector 30 of 30 / 18 of 20, top 26 of 30 / 16 of 20 | `signoff run` (mutants) |
| Sign-off of every level | SIGNOFF PASS | slice PASS, detector PASS, top PASS in the record build of commit e3ae0af, with all 19 project checks; with the release bars from an empty build folder at commit cd5dfbd, PASS at all three with all 19 project checks (run record Release 1.5) | `signoff run`, `signoff run --release` |
| CI on a clean checkout | 30 minutes | 1,072 s (17.9 min) for commit 7ecc957, on a clean clone on this machine with nothing else running (run record Release 1.5); 10 checks passed, 0 failed | `.ci/run` |

Each figure comes from the record build at commit e3ae0af, except the
placed utilization, SLVT share and spare figures (`make check-LEVEL` on the
same build), the power breakdown and idle power (`make power-breakdown` on
the same build), and the CI time. Run record Release 1.5 gives the record
build, the flow's change and the release runs; run record Spare cells gives
the islands' cost.

## Status

Release 1.5 is commit cd5dfbd. It mends four faults, each with a test in
the project's testbench that failed before the fix and passes after it
(tests document):

- The slice correlates with the short preamble of 3GPP TS 38.211: the
  rotator's phase index is `69 (v k^2 + k) mod 139` with `v = 1/u mod 139`,
  from a generated root table, and ROOTn holds the standard's u. The model
  and every case follow; three cases took new values (run record Release
  1.5, section 1).
- Immediate error responses of the register ring leave ahead of ready
  normal responses.
- The time-out report of a set restarted by a slot mismatch names the
  newest slot.
- The top's shift constraints time scan_in[19] and scan_out[19] against
  ring_clk, and the integration notes' shift budgets say so.

The four-state check (`make xcheck`, and `make xcheck-bad` on a broken
copy) is now a step of `make signoff` and of CI. Every level is laid out
again from its RTL on release 1.3's pins. The flow now reads input budgets
with the reference pins that sign-off takes at each corner, after the
detector read +0.2 ps in the flow and -10.5 ps in sign-off on one layout
(run record Release 1.5, section 2). No ECO or metal-only change was made,
so no ECO script belongs to this release. The record build of commit
e3ae0af gave SIGNOFF PASS at every level with all 19 project checks. The
release runs (run record Release 1.5, a clean checkout of commit cd5dfbd
with an empty build folder and the release bars) gave SIGNOFF PASS at
`prach_slice`, `prach_detector` and `prach_top`, with all 19 project checks
and `make handoff handoff-check` passing, and its hand-off abstracts equal
release 1.4's. Later commits change documents only. The specification
also gained the corrections of the ring's response timing, TIMEOUT of 0,
the ingress and register details, the commit's lead time and the latency
at full input rate.

Open:
- The detector's sign-off setup margin is +2.7 ps and its hold margin
  +6.5 ps. Its registered sum inputs leave about 8 ps between their setup
  and hold limits, and the ECO stage balances the two.
- At the top, repair reads the port budgets from the timer's own
  reference, since repair on the sign-off reading broke flat timing at the
  chip's scan_out ports (run record Spare cells, section 5). Its reports
  read them as sign-off does.
- Findings of the spare plan's review left open: the slice's densest logic
  lies in the SRAM pin channels, which take no island, so a fix there pays
  some 180 ps of wire (SP1); the station fences lie 28 to 32 um from an
  island (SP3); a sticky bit with a wide decode needs several islands
  (SP4); no metal-only fix has been tried and no [frozen] run with the
  base layers kept (SP5); the failing cases of the spare checks are not
  kept in tests/cases (SP12). The top's spares are 10.89% of its cell
  area, far above the guide of 1% to 2%, because its distance bound sets
  their count.
- Mutant survivors without a finished proof, the same kinds in release
  1.5's record build as in release 1.4's: the top's 23, 25, 30 and 100,
  the slice's 18 and 19, and the detector's 96. The slice's survivor 13 is
  a clock gate's test enable held at 0, the kind that release 1.4's draw
  numbered 14 and a proof covered; that proof was not run again. The top's
  control survivors 98 and 99 load a profile SRAM wrapper's read data in
  every cycle, which changes only power. The unit test sram_gate_tb fails
  on them, and the locked bench cannot see them. The SRAM gates held open
  in the profile SRAM and the register file's read port have no finished
  proof (tests document, sections Mutant proofs and Known weaknesses).
- The detector's coverage is 98.93% lines and 96.64% branches, below 99%
  and 97% (each miss is named in the tests document).
- Weaknesses found with this release's tests: ring_tb bounds the error
  response with reads for this node only, det_tb's time-out window is set
  round one measured value, and the reference model orders the trailing
  slots of a mismatch by slot number, not by the lowest slice (tests
  document, Known weaknesses).
- The CANCEL answer time-out and a slice that stops answering are reached
  only by the fault runs of `make answer-runs`, on the RTL.
- The CI service's own time is not measured. The figure above is this
  machine's.
- The known limitations of the design (doc/plan.rst, section Known
  limitations).
- What no check here covers: DRC on the deck's sampled windows only, LVS
  without device extraction, SRAM timing from typical-only views, SRAM
  power from the macros' Liberty, which charges every clock edge, and
  equivalence of the layout netlists at each level on its own.

## Use

The test command is `make test`, which `.ci/run` calls after installing
what it needs. It needs the commits of releases 1.3 and 1.0 in the
checkout's history, from which it rebuilds the start of the [frozen]
tables, and fails without them. `make signoff` builds every level to GDS and runs the
sign-off command `signoff`, which the project needs, and the project's own
checks. doc/build.rst gives the checks, targets, folders and hand-off views,
and tools/README.rst the tools.
