==============================================================================
Release 1.5
==============================================================================

Release 1.5 mends four faults and runs the four-state check in sign-off.
The slice correlates with the standard's short preamble, the hub sends
immediate error responses ahead of ready normal responses, the detector's
time-out after a slot mismatch names the newest slot, and the top's shift
constraints time chain 19 against ring_clk. Every level is laid out again
from its RTL on release 1.3's floorplans and pins, as in release 1.4. No
ECO or metal-only change was made, so no ECO script stands in the tree for
this release.

1. Faults and their tests
=========================

Each fault has a test in the project's testbench that failed before its
fix and passed after it (tests document, sections Unit tests, Four-state
check and Model self-checks).

=======================  ==================================  ==================================  ==========================
Fault                    Cause                               Fix                                 Test, before and after
=======================  ==================================  ==================================  ==========================
standard preamble not    phase index u k (k + 1) / 2 mod     index 69 (v k^2 + k) mod 139 with   lane_tb 0 of 10 peaks
found at its delay       139, the time-domain sequence, in   v = 1/u mod 139, from a root        right, then 10 of 10;
                         the specification, the rotator      table; model and cases follow       model check 3 failed,
                         and the model                                                           then 9 passed
immediate error          SEND_IDLE took a ready normal       the refused queue goes first        ring_tb: error response
response held back       response first                                                          after 203 others, then
                                                                                                 after 2
time-out after a         first_slot kept the trailing slot   the restart loads the newest slot   det_tb 8 failed, then
mismatch names the       at the restart                                                          1,820 passed
trailing slot
chain 19 timed against   shift constraints gave every scan   scan_in[19] and scan_out[19]        scan_port_clocks 2
clk in shift             port the clk budget                 against ring_clk                    failed, then 52 passed
four-state check not     no target                           ``make xcheck`` in own-checks and   xcheck-bad fails the
in sign-off                                                  CI                                  check; 3 seeds pass
=======================  ==================================  ==================================  ==========================

With the standard sequence every case was generated again. Three cases
needed new values to keep their purpose: full_scale moved to root 74,
delay 90 and phase 19 pi / 128, since no root at delay 96 reaches the
lanes' 28-bit power limit; the edges case's weak preamble went from 1,500
to 1,700 so that occasion 3 finds no third peak; and the sets case's
fraction search lands at 2 in place of 1 (tests/cases/README.rst).

2. Flow
=======

The detector laid out from the new RTL read -4.1 ps of hold and +24.0 ps
of setup at u_combiner.field_q[100] in the ECO stage, where sign-off found
the sum inputs short of setup instead: -10.5 ps at sum2_data[46] to
u_combiner.kind_q[4], with 114 ends missing, once a first fix had padded
those inputs for hold. The cause was the reference pin of the input
budgets. With the slow and fast corners loaded together, the constraints'
helper picks one pin for both, the nearest to the mean at the worse
corner, and sign-off picks the nearest at each corner alone:

======================  ==============================================  ==================
Timer                   Reference pin at the slow corner                Late arrival (ps)
======================  ==============================================  ==================
flow, both corners      one pin for both corners                        164.6
sign-off, slow alone    u_combiner.fifo_mem[2][206]$_DFFE_PP_/CLK        174.3
======================  ==============================================  ==================

flow/output_budgets.tcl now sets every input budget again after the tree
with the pin that sign-off takes at the slow corner for -max and at the
fast corner for -min, beside the output budgets' conversion. On that
reading the routed detector read -1.1 ps at rsp_data[28] behind a hold
buffer and -0.04 ps at u_combiner.field_q[121] behind a port buffer and a
hold buffer. The ECO stage's window balancing now covers output ports and
input port buffers too. Balanced at ends below 2 ps of setup against the
hold margin alone, the detector read +1.2 ps in sign-off, and the ends now
balanced are those below 4 ps, with the worse of setup and hold slack
over the 2 ps hold margin. The padding of the first fix was taken out
again. In the following table the row of release 1.4 is its record build,
and each other row is one layout of the detector in this work, read by the
sign-off command's slack check alone (``--only slack``). The last is the
layout of the record build.

======================  ======================  =======================  =======================
Detector after ECO      Flow (setup / hold)     Sign-off slack check     Ends short in sign-off
======================  ======================  =======================  =======================
release 1.4             +4.3 / +3.4 ps          +2.4 / +3.9 ps           0
first layout, padded    +0.2 / +0.5 ps          -10.5 / +8.3 ps          114
inputs as sign-off      -1.1 / +6.4 ps          not run                  not run
balanced below 2 ps     +0.3 / +6.4 ps          +1.2 / +6.5 ps           0
balanced below 4 ps     +1.8 / +5.8 ps          +2.7 / +6.5 ps           0
======================  ======================  =======================  =======================

The slice and the top keep their margins (section 3). The routed check's
bad-input run now fails at -2.1 ps with the sum inputs' budget 5 ps
tighter (release 1.4: -0.7 ps).

3. Record build
===============

A clean checkout of commit e3ae0af, with an empty build folder, ran

.. code::

   make signoff THREADS=6 SIGNOFF_FLAGS="--record -j 8"

from 04:56 to 06:42.

.. code::

   SIGNOFF PASS prach_detector: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top: 30 passed; not applicable: antenna, rebuilt, faults, record

All 19 of the project's own checks passed, among them the four-state
check on three seeds and its failure on the bad copy. The following table
gives runs/signoff.csv against release 1.4's, for the main figures.

==============  ======================  ============  ============
Level           Figure                  Release 1.4   Release 1.5
==============  ======================  ============  ============
prach_slice     power_mw                106.154       105.838
prach_slice     setup_slack_ns          0.021608      0.022857
prach_slice     hold_slack_ns           0.006362      0.008357
prach_slice     cell_area_um2           14,804.2      14,764.8
prach_slice     synth_cells             71,347        71,616
prach_detector  power_mw                14.1888       13.9987
prach_detector  setup_slack_ns          0.002387      0.00272
prach_detector  hold_slack_ns           0.003905      0.006519
prach_detector  cell_area_um2           2,803.49      2,852.72
prach_detector  synth_cells             13,438        13,796
prach_top       power_mw                447.728       446.037
prach_top       setup_slack_ns          0.001907      0.042946
prach_top       hold_slack_ns           0.012247      0.010468
prach_top       cell_area_um2           2,523.36      2,576.15
prach_top       synth_cells             10,909        11,087
prach_top       excepted_endpoints      380           376
==============  ======================  ============  ============

The slice's synthesis grows by 269 cells with the root table and the
subtraction of the phase step. The top's 4 fewer excepted endpoints are the
paths of chain 19's scan ports in shift, which the crossing exceptions no
longer take. Flat timing gave +6.80 ps setup and +8.54 ps hold in func
(release 1.4: +6.27 and +6.96 ps), and the top's idle power is 270.9 mW
(``make power-breakdown``, release 1.4: 270.4 mW).

Mutants and coverage: the slice caught 27 of 30 and 20 of 20 (survivors
13, 18 and 19), the detector 30 of 30 and 18 of 20 (survivors 96 and 99)
and the top 26 of 30 and 16 of 20 (survivors 22, 23, 25, 30, 93, 98, 99
and 100). The top's 22 and 93 are the mutants of top_ring_master that the
proofs master_idle_tag and master_answer_timeout proved for release 1.4's
draw. That module is unchanged, and the proofs were not run again. The slice's draw changed with the new file list:
its 13 is the test enable of one clock gate held at 0, the kind of mutant
that release 1.4's draw numbered 14 and the proof stage_gate_test_enable
proved. That proof was not run again on this draw. Coverage is 99.28% lines
and 98.43% branches at the slice, 98.93% and 96.64% at the detector and
99.05% and 97.55% at the top.

4. Runs outside the repository
==============================

Two figures of the plan come from simulations of the RTL of this release
with benches that are not kept in the repository.

- Report latency at full rate (plan, Report latency): 12 slots of one
  repetition, back to back on all four streams, 4 occasions with 8
  detections each, the configuration of the backpressure case with one
  repetition, rpt_ready high. The detector took 2,275 cycles an occasion
  and 9,100 a slot, the slot period settled at 9,104 cycles, and the
  latency settled at 7,212 cycles (4.89 us) from the sixth slot, with no
  spread over the 28 occasions of slots 6 to 12. All 432 reports matched the
  model.
- Lead time of a commit (plan, Configuration shadow and commit): a
  broadcast ROOT0 write and COMMIT, then slot marks on all four streams in
  one cycle, swept in offset at five ring_clk phases, 195 trials. Every
  slice copied at the mark from a lead of 13.4 ns, none below about 11 ns,
  and the slices split in between. The plan's figure of 2 ring_clk and 10
  clk cycles (14.8 ns) is counted through the register stages, with one
  synchronizer cycle that a simulation without delays cannot show.

5. Release runs
===============

Release 1.5 is commit cd5dfbd, which adds runs/signoff.csv of the record
build and the integration tables to commit e3ae0af. A clean checkout of it,
with an empty build folder, ran

.. code::

   make signoff THREADS=6 SIGNOFF_FLAGS="--release -j 8"
   make handoff handoff-check THREADS=4

from 06:52 to 08:33 (100 minutes 40 seconds for ``make signoff``), and the
hand-off targets then took 37 seconds. The checkout stood beside the folder
of the locked limits, so the lock check ran at every level.

.. code::

   SIGNOFF PASS prach_detector: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_top: 31 passed; not applicable: antenna, rebuilt, faults

Each run passed its lock check (3 of 3 items), its frozen check against
release 1.3's start (3 of 3), its record check against runs/signoff.csv (19
of 19 items at the slice, 18 of 18 at the detector, 21 of 21 at the top)
and its goals. All 19 of the project's own checks passed:

.. code::

   PASS  answer-runs
   PASS  unit-tests
   PASS  xcheck
   PASS  xcheck-bad
   PASS  ungated-check
   PASS  start-check
   PASS  routed-check-bad
   PASS  spares-kept-slice
   PASS  spares-kept-detector
   PASS  spares-kept-top
   PASS  equiv
   PASS  scan-sim-slice
   PASS  scan-sim-detector
   PASS  scan-sim-top
   PASS  flat-timing
   PASS  ir-slice
   PASS  ir-detector
   PASS  ir-top
   PASS  bump-sources

``make handoff`` and ``make handoff-check`` passed. The check read the
streams and abstracts back, and the clock-to-output of one registered port
of each level fell from the slow corner to the fast one: smp_ready of the
slice 515.6, 372.3 and 294.3 ps, rep_valid of the detector 229.1, 166.8 and
132.4 ps, and rpt_valid of the top 547.3, 415.0 and 343.5 ps.

6. Hand-off views against release 1.4
=====================================

The hand-off folder of release 1.4 was not built on this machine. The
three abstracts of release 1.5 have the SHA-256 sums of release 1.3's
hand-off abstracts that ``make start-check`` holds, which release 1.4's
abstracts equal by content (run record Release 1.4, section 3), so all
three equal release 1.4's. Every other view changes, since every level is
laid out again:

- The streams, netlists and extractions come from the new layouts.
- The timing views change with the new clock trees and port paths. The
  probe of the slice rose from 373.0 to 515.6 ps at the slow corner: its
  register u_ingress.ready_q drives 12.4 fF through an SDFHx1's QN with a
  slew of 200 ps, and the flow's timer reads 75.5 ps of slack at the port
  against its budget on the final layout, so repair left it. The detector's probe fell from 246.9 to 229.1 ps, and
  the top's rose from 515.9 to 547.3 ps, at the slow corner.
- The hand-off shift constraints of the top time scan_in[19] and
  scan_out[19] against ring_clk, with the reference pin that the layout's
  ring_clk tree gives (a spare flop's clock pin, spare_125_sdfh_0/CLK). The
  other hand-off constraints name the reference pins of the new trees. The
  budgets are unchanged but for chain 19's clock in shift.

7. CI
=====

``.ci/run`` on a clean clone of commit 7ecc957, whose build inputs are
those of the release, with an empty build folder, an empty environment but
for PATH, and nothing else running on this machine, took 1,072 seconds from
08:40 to 08:58 and passed all 10 of its checks (``make test``: 1,067
seconds by its own tally). The four-state check and its bad-input run took
3 and 1 seconds, the layout lane 594 seconds and flat timing 73. The time
on the CI service itself was not measured.
