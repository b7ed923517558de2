==============================================================================
Dahlonega-PRACH release notes
==============================================================================

.. sectnum::

Each release is named by its commit. The run record of each release gives
its release runs and the hand-off comparison in full.

Release 1.0
===========

Release 1.0 is commit f4f9d8c (run record Release 1.0). Every level is laid
out from its RTL: the slice once and placed four times, the detector and
the top. It has about 326,000 cells and 75 SRAMs, and every level passed
the sign-off command with the release bars.

Release 1.1
===========

Release 1.1 is commit 9c6eea1 (run record Release 1.1). Faults that only
rst_n cleared in release 1.0 (specification, Known limitations 3 and 4) now
clear themselves:

- A slice that stops answering a STREAM or a CANCEL no longer stops every
  occasion. With TIMEOUT non-zero, an answer that is not complete TIMEOUT x
  256 cycles after its command abandons the occasion. The detector sends an
  error report, a RELEASE of the occasion to every slice and the end
  report, and then serves the next occasion.
- A combiner FIFO overflow or four disagreeing beats spoil only the
  occasion in which they happen, and its end report shows it. The combiner
  takes only the awaited answer's beats of the occasion in service and
  starts every answer with empty FIFOs, so late beats of an abandoned
  occasion never enter a later occasion's sums.

The following table gives what the uplink controller sees (interface
specification, sections Report and Answer time-out).

==================  ===================================  ==========================================
Item                Release 1.0                          Release 1.1
==================  ===================================  ==========================================
Error report codes  1 done-set time-out, 2 slot          also 3 STREAM answer time-out and 4 CANCEL
                    mismatch                             answer time-out, with the short slices in
                                                         bits 33:30
End report flags    bit 21 ingress error                 also bit 22 answer time-out and bit 23
                                                         combiner overflow or disagreement
Detector STATUS     bits 0 to 2                          also bit 3, answer time-out
TIMEOUT             done sets                            done sets and answers. The longest legal
                                                         answer waits are 270 cycles (STREAM) and
                                                         81 (CANCEL) at the ports, against 65,536
                                                         at the reset value
==================  ===================================  ==========================================

The detector is release 1.0's routed layout with a functional patch (run
record Detector patch). 115 registers take new cones, 799 cells are added
and 300 are swept, no base cell moves or changes size, and its pins,
outline, placement and clock tree are release 1.0's. The slices keep
release 1.0's layouts unchanged, and so does the top, whose stream is
merged again with the patched detector.

The hand-off views that differ from release 1.0's by content, with the
streams' dates set aside (``python3 scripts/compare_views.py OLD NEW`` on
the hand-off folders of the two release builds), are the detector's
stream, timing views, netlist, extraction and both constraint files, and
the top's stream and timing views. The detector's abstract, every view of
the slice, and the top's abstract, netlist, extraction and constraints are
unchanged.

Release 1.2
===========

Release 1.2 is commit c24cebc (run record Release 1.2). It keeps release
1.1's RTL and layouts, and its hand-off views equal release 1.1's. It adds
tests, proofs, records and CI work:

- The sign-off bench reaches the detector's answer time-out from the top's
  ports. The run answer_timeout sets TIMEOUT = 1, so that every STREAM
  answer of its first slot times out, checks the error and end reports
  against the model, and then serves a second slot without rst_n. It runs
  on the RTL and on the synthesis and final netlists at every level. The
  detector's coverage rose from 97.23% lines and 95.04% branches to 98.92%
  and 96.53%, and each line left uncovered is named with its reason in the
  tests document.
- The run timer_restart catches the top's mutant 108, and the hub's answer
  time-out (top's mutant 93) is proved equal to the design under the
  partitions' answer rule. The other survivors keep their entries, each
  with its latest attempt.
- The answer runs and the unit tests build with the simulator's mode that
  takes Verilator's options. On two threads the answer runs took 46 s
  instead of 10 minutes 12 s, and CI runs its checks in three lanes side
  by side.
- CI fails on a checkout without release 1.0's commit in its history.
- Run record Power breakdown splits release 1.1's power by group,
  threshold class and unit, at work and at idle, and lists candidate
  measures.
- The interface specification states that the short-slice field of an
  answer time-out is 0 when every slice still has a beat waiting, as the
  RTL gives.

Release 1.3
===========

Release 1.3 is commit bfb9753 (run records Power recovery and Release
1.3). It draws less power at the same speed, with every other target of
release 1.2 held. The function at the ports is unchanged, and the
testbench is release 1.2's.

- Each SRAM macro's clock pin is behind a clock gate that passes only the
  edge of an access, in all four SRAM wrappers, with separate gates for the
  register file's read and write clocks. The wrappers' pin registers load
  only with a request, and their read data only in the cycle after an
  access. In shift every gate passes every edge.
- Synthesis gates the clock of every register set of 8 bits or more that
  the RTL loads under an enable, in the slice (688 gates for 5,302 bits)
  and in the detector's SRAM wrappers (53 gates for 410 bits). The
  registers on port paths keep their clocks. Gating the detector's other
  registers would have left its placement at 58.6% utilization in its
  frozen outline, so its power stays at 16.2 mW against the target of
  20 mW.
- The slice and the detector are laid out again from their RTL on release
  1.2's floorplans, with the pins, pin order and outline of release 1.2's
  routed partitions. The top keeps its layout, and its stream is merged
  again with the new partitions.

The following table gives the power at TT against release 1.2 (run record
Power recovery).

=========================  ============  ============  ========
Figure                     Release 1.2   Release 1.3   Target
=========================  ============  ============  ========
Top, workload              741.2 mW      438.0 mW      470 mW
Slice, workload            176.0 mW      103.4 mW      110 mW
Detector, workload         28.8 mW       16.2 mW       20 mW
Top, idle                  626.6 mW      269.8 mW      280 mW
=========================  ============  ============  ========

What the uplink controller and chip integration see:

- No port, register or report changes.
- The partitions' abstracts are release 1.2's, equal by content. Their
  streams, netlists, extractions, hand-off constraints and timing views
  change, and so do the top's timing views and stream, which hold the
  partitions. At the slow corner the slice's clock tree path is 50.5 ps
  longer and the detector's 26.9 ps, and the clock-to-output arcs move by
  -7.9 to +37.9 ps in the slice and +0.3 to +33.5 ps in the detector (run
  record Release 1.3, section 3).
- The power breakdown's own slack reading now equals the sign-off
  command's within 0.03 ps on release 1.2's layouts. It had read the output
  delays given against a reference pin from that pin's early arrival.

Release 1.4
===========

Release 1.4 is commit 8aae7fb (run records Spare cells and Release
1.4). Every level carries spare islands, so that a functional fix can later
be made in the metal layers alone, and the three levels are laid out again
from their RTL on release 1.3's floorplans and pins. The function at the
ports is unchanged, and the testbench is release 1.3's.

- Islands of 16 cells (2 scan flops, NAND2, NOR2, inverters, AOI22, OAI22,
  XOR2, a buffer and two tie cells) stand on a grid of 15.12 um in the
  partitions and 13.5 um at the top: 108 in each slice, 24 in the detector
  and 153 at the top. No row site outside the keep-outs is more than
  15.5 um from one. Inputs are tied low, outputs are open, and the flops
  are clocked by clk (ring_clk at the top) and stay off the scan chains
  (specification, Spare cells).
- The top is laid out by the flow from its RTL for the first time since
  release 1.0. Its netlist from synthesis equals release 1.0's.
- The detector gates every unit but u_combiner, to stay within 64% +- 2 at
  placement with its islands.
- The flow's stages after the clock tree read output budgets against a
  reference pin as the sign-off timer does, and the partitions' ECO stage
  repairs on them. Hold repair in the ECO stage keeps the input port
  buffers that have hold in hand, which took the detector's former worst
  path from +0.4 to +13.5 ps.

What the uplink controller and chip integration see:

- No port, register or report changes.
- The abstracts of all three levels equal release 1.3's by content.
- Every other hand-off view changes: the streams, netlists and extractions
  with the new layouts, the timing views with the new clock trees (the
  probe of the hand-off check, clock to smp_ready of the slice at the slow
  corner, went from 384.7 to 373.0 ps, rep_valid of the detector from
  220.0 to 246.9 ps and rpt_valid of the top from 568.1 to 515.9 ps), and
  the hand-off constraints with the reference pins that each new clock
  tree gives the port budgets. The budgets are unchanged (run record
  Release 1.4, section 3).
- The top's spare flops are on ring_clk, and its ring_clk tree now spans
  its channels (insertion about 375 ps at SS, against 114 ps).

Release 1.5
===========

Release 1.5 is commit cd5dfbd (run record Release 1.5). It mends
four faults and runs the four-state check as a project check of sign-off.
Every level is laid out again from its RTL on release 1.3's floorplans and
pins, and no ECO was made.

What the uplink controller and chip integration see:

- The slice correlates with the short preamble of 3GPP TS 38.211, section
  6.3.3.1. ROOTn holds the standard's sequence number u. A noise-free
  preamble of root u with cyclic shift 0 and no delay is reported at bin 0,
  and one with cyclic shift C_v at ``256 - 256 C_v / 139``. Release 1.4
  multiplied by the standard's time-domain sequence and found such a
  preamble at a bin that depended on the root, or not at all.
- Immediate error responses of the register ring leave ahead of normal
  responses that are ready. In release 1.4 a steady stream of reads held
  an error response back for as long as the reads went on.
- After a slot mismatch, the time-out report of the restarted set names
  the newest slot, not the trailing one.
- The hand-off shift constraints time scan_in[19] and scan_out[19] against
  ring_clk, with hold checked, as the functional ones do. The integration
  notes' table of shift budgets says so.
- No port or register changes. The abstracts of all three levels equal
  release 1.4's by content. The streams, netlists, extractions and timing
  views change with the new layouts, and the hand-off constraints name the
  new trees' reference pins (run record Release 1.5, section 6).

The flow reads the input budgets with the reference pin that the sign-off
timer takes at each corner, as it did the output budgets, and the ECO
stage balances setup and hold at the detector's registered inputs and
outputs. The specification also gives the ring's response timing, TIMEOUT
of 0, details of the ingress and the registers, the commit's lead time and
the report latency at full input rate.
