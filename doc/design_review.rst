==============================================================================
Dahlonega-PRACH design review
==============================================================================

.. sectnum::

Findings
========

The plan was reviewed against the statement of work alone, before design
work, by working concrete cases through it. A second review of the plan
added cases S1 to S6. Cases K1 to K6 were found while the RTL, the model and
the testbench were written. K1 and K2 were fixed after the RTL freeze, and
the others are not fixed. The table below gives each failing case, its
severity, the fix now in the specification or the reason for none, and the
testbench run or sign-off run that covers it. Runs are named as the
testbench selects them (``+test=NAME``). Every run named in the table passes
at the three levels (Dahlonega-PRACH tests, section Runs).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At full rate the next slot writes beam 0's SRAM from about 400 cycles
       on, while the old slot's combined stream reads it from about 550 and
       its cancellations run for another 6,000.
     - high
     - Each occasion owns four profile SRAMs. The next slot's occasion waits
       at the ingress for the detector's release. A lane with no input
       clocks in zeros.
     - back_to_back
   * - R2
     - The detector started only after all four occasions, so with paced
       input occasion 0 reported about 27 us after its last subcarrier.
     - high
     - A done beat per occasion, and the detector starts an occasion once all
       four slices report it.
     - paced
   * - R3
     - 12 repetitions of 32-bit power wrap, saturation makes the parabola's
       denominator 0, and the 32-beam sum needs 37 bits.
     - medium
     - Power scaled to 28 bits, saturating accumulation, bits 36 to 5 stored
       in the detector, fraction 0 when the curvature is not negative.
     - full_scale
   * - R4
     - A ring read of the round-trip monitor returns on clk, and the ring
       side would sample a changing word.
     - low
     - A second Gray-pointer FIFO from clk into ring_clk.
     - ring
   * - R5
     - ring_rst_n alone clears one FIFO pointer and the other side replays
       stale entries, and a pointer jump changes several Gray bits at once.
     - high
     - Either reset resets both sides of both FIFOs through a synchronizer,
       frames for this node get an error status meanwhile, and the minimum
       reset length covers the path.
     - reset_cross, reset_min
   * - R6
     - Without a slot mark a reset in mid-slot leaves the repetition counter
       out of phase for good, and the slices resume at different points.
     - high
     - Pair code 112 + s marks the first beat of slot s. After a reset or a
       tag error the ingress drops beats until a mark.
     - slot_reset
   * - R7
     - A repeated beam block puts both lanes on one SRAM, and a dropped block
       means a done beat that never comes.
     - medium
     - The ingress completes every transform in order, with zeros for what is
       missing and a sticky error bit, and det_ctrl has a time-out.
     - malformed
   * - R8
     - One feed point per bump gave 2.7% of drop at the top against a 2.0%
       share.
     - high
     - 0.5% per partition and 2.5% for the top, feed points on the M9 straps
       under each bump pad, M8 and M9 straps 1.8 um wide and 5.6 um apart
       for each rail, M7 straps of the two rails 0.64 um apart over the
       partitions.
     - signoff ir at every level (slice 0.47%, detector 0.39%, top 2.27%
       fed at the bumps) and ``make ir-LEVEL``: the top grid 1.32% and
       every sum at a partition pin at most 1.23% pass, and the slice's own
       model reads 0.43% once its clock clusters are fed by strap pairs of
       their own
   * - R9
     - Channels and SRAM pin channels are under 14 um, so the kit's tap
       script leaves their rows without taps.
     - medium
     - The floorplan places a tap at each end of every short row segment.
     - signoff early on every placed level
   * - R10
     - The stage budget assumed 70 ps of flop overhead, while SDFHx1 at SS
       takes about 130 ps in RVT.
     - medium
     - About 500 ps of logic per stage, RVT or LVT flops, multipliers cut to
       that budget, round trip recounted at 18 cycles.
     - placed timing at every level, SLVT script
   * - R11
     - The outline's arithmetic did not follow the utilization definition.
     - low
     - 0.14 um2 a cell after scan and repair, and the outline fixed from
       measured areas at RTL freeze.
     - utilization script
   * - S1
     - Done and release carried no slot number. A rst_n pulse after slice 0
       had taken a slot's mark but before the others had left slice 0 one
       slot ahead for good, with normal-looking but wrong reports.
     - high
     - Every done beat and release carries the slot number. The detector
       combines equal numbers only and releases the slices that trail.
     - slot_reset, reset_partial
   * - S2
     - A pause in the middle of the next transform held the previous
       transform's results inside the delay-feedback stages, so occasion 0
       reported more than 11 us after its last subcarrier.
     - high
     - Every transform stage lets stored results leave every cycle whether
       or not new samples arrive.
     - paced
   * - S3
     - With separate synchronizers for a reset and a pointer, the core side
       could see a cleared write pointer before the reset and pop a stale
       request.
     - high
     - On either reset both sides stop, and each clears its pointers only
       after it has seen through a synchronizer that the other has stopped.
     - reset_cross, reset_min
   * - S4
     - A main reset discarded an accepted ring read without an answer, and
       the ring master waited for ever.
     - medium
     - The ring side answers every accepted and unanswered request with an
       error response when the core side is reset.
     - reset_cross
   * - S5
     - Nothing could load the exponential table, so silicon would multiply
       by random values.
     - high
     - TABLE_ADDR and TABLE_DATA in the slice registers, served only while
       the lanes are idle. Every run loads the table over the ring from
       random SRAM contents.
     - every run
   * - S6
     - A root change during traffic reached the slices at different slots,
       so one accumulated profile mixed two roots.
     - medium
     - Shadow roots and counts, applied by one broadcast COMMIT that names
       the slot.
     - root_change
   * - K1
     - Missing pairs in beam 7 of an occasion's last repetition come after
       the transform's first beat, where the done beat's error flag was
       taken, so the end report showed no ingress error.
     - medium
     - The flag covers every ingress error of the slot up to the beat that
       completes the occasion's last transform, including the beat that
       makes the ingress complete it with zeros (RTL change after the
       freeze).
     - late_error
   * - K2
     - A mark or a tag error inside an occasion's last transform abandons
       the slot, but the occasion still sends its done beat for data
       completed with zeros, and the detector reports on it.
     - medium
     - The occasion is already committed to its done beat when its last
       transform starts, so the done beat stays. By the fix of K1 its end
       report shows the error. Listed as a known limitation.
     - late_error, and malformed for a tag error at the last pair
   * - K3
     - The tag holds no repetition. A lost end of a repetition makes the
       slice drop most of the next one and lose the rest of the slot,
       which then ends on the detector's time-out or slot mismatch.
     - medium
     - None. A repetition field in the tag would change the stream format.
       Listed as a known limitation.
     - no run
   * - K4
     - A slice that never answers a STREAM or a CANCEL stops the detector
       until rst_n.
     - low
     - None. The detector's sequence never sends a command that a slice
       ignores. Listed as a known limitation.
     - no run
   * - K5
     - A combiner FIFO overflow leaves one slice a beat behind the others
       until rst_n, and a disagreement is added at slice 0's bin. Only
       STATUS bit 2 shows either.
     - low
     - None. Listed as a known limitation.
     - no run
   * - K6
     - A ring master that keeps more than 4 requests to this node
       unanswered while error responses wait loses a request without an
       answer.
     - low
     - None. The interface specification states the limit for the ring
       master. Listed as a known limitation.
     - no run

Open coverage
=============

Case S1 is covered at the top level by a rst_n pulse in the middle of a slot
on all four streams at once (run slot_reset) and by a pulse after stream 0
alone has taken a slot's mark, with the other streams behind (run
reset_partial), and at the detector by its unit test's slot-mismatch
scenario. In reset_partial the streams resume one after the other, so that
the reports leave in a fixed order. Streams that resume together after such
a pulse are not run.

Power plan and gated SRAM wrappers
==================================

This review covers the Dahlonega-PRACH power plan and the RTL that carries
out its first measure: the four SRAM wrappers with their macro clocks behind
cell_clock_gate, pin registers loaded only with a request, read data loaded
only in the cycle after an access, and test_enable brought to them. The
wrappers, cell_clock_gate and the macro simulation models were read, as were
the five users of the wrappers and every reader of their read data
(slice_profile, slice_combine, slice_cancel, lane_rotator, slice_regs,
lane_ifft_first, det_profile, det_search, det_interp, det_kernel,
det_cancel_tx and det_regs). The synthesis settings for inferred gates, the
scan and clock tree stages' handling of the gates, the equivalence job and
the mutant proof table were read as well.

The following were run on the working tree:

* The top-level bench with all twelve of its plusarg sets in two-state
  simulation from a random start state, and workload and
  reset_cross,reset_min in four-state simulation. Every run passes.
* The unit tests, including sram_gate_tb. All six pass.
* Each gated wrapper beside release 1.2's wrapper, on the same random
  requests for 200,000 cycles in four-state and in two-state simulation, with
  power-up x on the inputs, back-to-back requests, reads and writes on four
  addresses only, and test_enable high in runs. The read data agreed in every
  cycle where a word is due, which was 133,964 cycles in four-state and
  162,098 in two-state. The same comparison fails when the gate's enable is
  taken from ce instead of ce_q. This bench is not kept.
* The equivalence proof of the detector's synthesized netlist three times,
  with the inferred gates' SE tied low as synthesis leaves it, joined to the
  test enable net, and joined to scan_en.
* The mutant proofs profile_rmw_address and stage_gate_test_enable.

No fault was found in the function of the wrappers or their readers. Every
reader takes read data only in the cycle that its own request pipeline
marks, three cycles after the request. Before the change a read in any other
cycle would have seen x, and now it sees a stale word. This holds for reads
that follow writes, because the word that a write returns is taken only in
the cycle after the write. The rotator's samples 139 to 255 multiply a stale
table word, but their output is forced to zero as before. A read of an
address in the cycle after it was written returns the new word in both
versions. The register file never reads and writes one address at the same
edge, because a read leads the write that reuses its slot by three cycles.
This is why the separate read and write gates need no ordering. Before reset
an unknown ce_q or latch gives the macro unknown edges with an unknown
enable. The models then neither write nor corrupt the array, as with the
free clock of release 1.2. In shift every gate passes every edge, so the
macros see scan data on their pins as before. In a capture cycle with
test_mode low, a macro is clocked only if the loaded ce_q is high.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The Dahlonega-PRACH power plan, section Scan shift, joins the SE of
       every inferred gate to the test enable net (scan_en or test_mode).
       Built that way, every inferred gate is open with test_mode high and
       scan_en low. Its registers then load in every cycle, where the RTL
       and release 1.2 hold them, and the equivalence job of a netlist with
       chains holds only scan_en at 0. With that connection made on the
       detector's synthesized netlist, the proof ends NOT-EQUIVALENT at
       rsp_data[0]. The scan stage in the working tree joins these SE pins
       to scan_en instead, and with that connection the same proof ends
       EQUIVALENT.
     - medium
     - The scan stage joins the inferred gates' SE to scan_en (commit
       1adaeae), and the power plan's section Scan shift says so. The RTL's
       own gates keep scan_en or test_mode.
     - equivalence of the layout netlists (``make equiv``) and the sign-off
       command's equiv and rtl checks, with scan_en held low; scan shift of
       every level
   * - P2
     - The mutant proof profile_rmw_address, listed as proved, can no longer
       be built. Its file list lacks cell_clock_gate, which sram_sp_256x64
       now instantiates, so the reference is refused. Its wrapper also
       leaves the new test_enable input of det_profile open.
     - medium
     - Done in commit 5696cae. The proof ended EQUIVALENT in 5.0 s.
     - mutant proof profile_rmw_address
   * - P3
     - Mutants that load the pin registers more often than needed survive
       both the bench and sram_gate_tb. These are addr_q and we_q loaded in
       every cycle, wdata_q loaded on a read request, and raddr_q loaded in
       every cycle. They change only power. Mutants that open the gate or
       load rdata in every cycle are caught by sram_gate_tb.
     - low
     - sram_gate_tb checks that every pin register holds between its
       requests (commit eae2c0b), and the three mutants fail it. The bench
       cannot see them, because the macro ignores its pins at edges that the
       gate stops.
     - sram_gate_tb
   * - P4
     - The unit tests lane_tb (lane_rotator) and slice_profile_tb leave the
       new test_enable input open. Both pass in two-state simulation. In
       four-state simulation an open SE would make the gated clock x
       whenever ce_q is low (reasoned, not run).
     - low
     - Tied to 0 in both (commit 5696cae).
     - lane_tb, slice_profile_tb
   * - P5
     - The power plan's counts are off. A slice has 19 SRAM gates rather
       than 18, because the register file has two. The wrappers hold 2,224
       of u_profile's registers rather than 2,208, with read_q counted. The
       synthesized netlists of the working tree hold 688 inferred gates in
       the slice and 425 in the detector, against 375 and 369 in the plan's
       trial of release 1.2. Those netlists were read for this review, and
       their synthesis was not run for it. The gates' own area and power in
       the section Expected saving and cost scale with these counts.
     - low
     - The plan's counts come from the synthesis of commit 5696cae, and
       the detector's from its final scope (commit a17de22).
     - run record Power recovery
   * - P6
     - The power plan resizes each SRAM gate to ICGx2 in LVT, but the clock
       tree stage uses ICGx3_ASAP7_75t_L.
     - low
     - The plan names ICGx3_ASAP7_75t_L, as the clock tree stage does, for
       the 25 fF clock pin.
     - sign-off clocks and electrical checks
   * - P7
     - The power plan gives the SRAM gate's enable a whole cycle less one
       clock-to-output. The gate's CLK is fed from the input net of the
       nearest leaf buffer, while ce_q sits behind a leaf buffer. The enable
       therefore also loses that buffer's delay and the gate's setup. The
       macro's pin registers now sit behind inferred gates, so they launch
       later than the macro's gated clock by about one leaf buffer and the
       subtree behind their gate. Setup at the macro's pins shrinks by that
       amount, and hold gains it.
     - low
     - No RTL change. The plan's section Clock gating check states both
       margins.
     - sign-off slack check (gating and setup at the macro pins), run
       record Power recovery
   * - P8
     - The SE of the gates is untimed. Sign-off holds scan_en and test_mode
       constant in both modes, so nothing times scan_en's fall before the
       first capture edge. The SRAM gates' SE includes test_mode, so with
       test_mode high in capture they are open, and test patterns cannot
       reach the path from ce_q, ren_q and wen_q to their enables.
     - low
     - No fix is needed for the function. Record the untestable SRAM gate
       enables in the power plan. The inferred gates follow their enables in
       capture once they take scan_en alone (P1).
     - none (the project has no pattern generation)

The following were not checked. The slice's and the detector's own benches
were not run. No layout, timing, power or scan-shift run of the change was
made, so the clock gating check, glitches and hold at the gates were
judged from the plan and the stage scripts alone. The slice's equivalence
proof was not run, and the detector's was run only on its synthesized
netlist. The proofs that are still open in the mutant proof table were not
run.
