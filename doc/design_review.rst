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
