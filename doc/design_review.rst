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

Spare cells
===========

This review covers the section Spare cells of the Dahlonega-PRACH
specification, the island mix and level figures that the flow reads, the
placement stage's insertion and fixing of the islands, the spare section of
the conformance check and the check of spare cells between placement and the
final layout. The specification's floorplan of the top and its sections
Clocks, resets and modes and Stage budget were read, with the bus plan's
sections Stations and Layers and measure 3 of the power plan. The
specification's sections Power grid, Scan and Port budgets were not read in
full. The RTL of the ring hub, its register master and the bus station was
read.

The development layouts of the three levels hold spare islands, 96 in the
slice and 24 in the detector at a pitch of 15.5 um and 126 at the top at 15.66
um. The following were run on them for this review, and none of these runs is
kept:

* The conformance check, spare section included, on the three placements.
* The check of spare cells between placement and the final layout, on the
  three levels, and on two altered copies of the detector's final DEF.
* The SLVT share of the three placements.
* Static timing at SS of the routed slice and top, with their extracted
  parasitics and the functional constraints, in one corner without the flow's
  corner set-up. Its worst slack is within about 4 ps of the flow's report
  (6.5 ps against 2.2 ps in the slice). It gave the slack at every flop's D
  pin and the clock arrival at every flop of the top.
* A map of the cell area over the rows of the slice in bins of 10 um, and
  look-ups in the SS Liberty of NAND2x1_ASAP7_75t_R.

The results of sign-off runs of the slice and the detector on the same
layouts, made outside this review, were read where noted.

The placements meet their utilization and SLVT targets. The slice fills 60.2%
at placement and the detector 64.3%, within 60% +- 2 and 64% +- 2, and the
SLVT share is 18.4% in the slice, 7.8% in the detector and 8.3% at the top.
The spare cells of every level kept their masters, places, orientations, ties
and open outputs from placement to the final layout. The check of spare cells
failed, as it must, on the copy with one spare moved by one site and on the
copy with one spare input taken off its tie net. The spare flops of the top
arrive at 475 to 504 ps on the clock tree, as its station flops do (477 to 502
ps), so the specification's reason for joining CLK before the tree holds
there. The delays of the specification's table were reproduced from the
Liberty within 0.2 ps for the pin A arcs.

The findings are listed in the following table. Distances are Manhattan
distances to the centre of an island's bounding box, and a leg is costed with
the specification's own model.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - A two-gate fix in the slice's densest logic cannot meet timing. The
       densest rows of the slice's placement are the SRAM pin channel between
       x = 173.8 and 184.6 um, above and below the lane, where one bin of 10
       um holds 76% cell area. The specification keeps islands out of the pin
       channels, and says these hold the wrapper registers. In the layout they
       hold 870 flops, of which 856 are the transform's stage registers
       (u_stage_2 and u_stage_3 slot words and u_stage_3 head) and 14 are SRAM
       read data. Take an added enable on the D path of
       g_lane[0].u_ifft.u_stage_3.head[43] at (175.12, 143.10) um. Its D slack
       is 37.6 ps at SS, and the nearest island is at (180.5, 167.4) um, 29.7
       um away. The fix cuts the net at the flop's D pin and routes its driver
       to the island's NAND2x1, the enable to the NAND2x1's other input, and
       the INVx1's output back to D, with both gates' inputs taken off the tie
       net. This needs metal only, but each leg costs about 58 ps, so the fix
       adds about 180 ps against 37.6 ps of slack. In the two channels of that
       column, 484 of the 870 flops have less D slack than the specification's
       132 ps for a fix within the bound. In the whole slice, 2,368 of 19,065
       flops lie more than 17 um from an island, and 1,016 of these have less
       than 132 ps.
     - high
     - Allow islands in the 10.8 um pin channels, whose 8.6 um of rows take an
       island with its 1 um spacing, at one per 15.66 um of height (three per
       channel, 24 per slice, 44 um2). Correct the specification's statement
       of what the channels hold, and state that a fix on a path with less
       slack than its cost must be merged into an existing gate or cannot be
       made in metal.
     - none yet (the conformance check does not hold sites in keep-outs to the
       bound)
   * - SP2
     - The conformance check fails on the specification's own layouts. The
       slice fails with a site at (204.63, 29.57) um, 32.86 um from an island,
       in the 2.3 um strip east of u_profile.g_sram[15]. The specification
       counts these strips as pockets, but the flow's keep-out is the macro
       plus 2.0 um, which covers only part of them, so the check holds the
       rest to 15.66 um. The detector fails with 24 islands against at least
       28, and the top with 126 against at least 138 at the final pitch of
       15.66 um. The detector's finer pitch of 15.5 um gave fewer islands than
       the specification's figure for 15.66 um. The flow keeps islands 2.0 um
       east and west and 1.0 um north and south of macros and partitions and
       1.0 um from fences, where the specification's rule takes the halos of
       1.08 um and 0.54 um. The specification also says that no placement with
       islands has been made yet.
     - high
     - Make the rule of the specification and the flow's keep-outs the same,
       take the counts and distances from the flow's own insertion at 15.66
       um, and name that run beside the table. The check must either exclude
       the strips that the specification names as pockets or hold them to the
       specification's figure for pockets.
     - conformance check, spare section (``make check-slice``,
       ``check-detector``, ``check-top``)
   * - SP3
     - A spare flop cannot join a station pipeline within the specification's
       bound. The stations and the spare flops are both on clk. The fences
       keep islands out, so the flops of u_station_sum0_ch23 lie 27.7 um
       (median) to 32.4 um from an island, those of the ch 1-2 stations up to
       21.1 um, and those of the south stations up to 19.5 um. The nearest
       spare flop to u_station_sum0_ch23 is spare_104_sdfh_1, 26.6 um from the
       station's median flop, with a clock arrival of 494.3 ps against the
       station's 486.6 to 497.0 ps at SS. An added stage needs an INVx1 as
       well, because SDFHx1 has QN only. The new path from the station to the
       spare flop takes about 220 ps (flop, leg and inverter), which fits the
       678 ps period, and the path onward gains about 90 ps. The slack of that
       onward path at the next partition's pin was not measured, and hold at
       FF was not run. Hold at SS at the station D pins is 95 ps or more. An
       island has two flops, so only a change of one or two bits (a sideband
       or valid bit) can be made, not a stage of a 48-bit bus.
     - medium
     - State in the specification that station changes are limited to one or
       two bits, with the fence distance and its cost. Alternatively, place
       one island inside each fence as a member of its region.
     - none yet
   * - SP4
     - A sticky status bit in the hub's read path takes more than one island.
       The register master (u_ring_hub.u_master) is on clk, like the spare
       flops, and its 225 flops lie within 13.1 um of an island (5.5 um
       median). The nearest spare flop is 6.7 um away and arrives at 487.4 ps
       against 481.8 to 489.9 ps. Its registers take rst_n synchronously, so
       the spare flop without reset can be reset through a gate. The set,
       clear and reset logic needs an INVx1, two NAND2x1 and a NOR2x1. A new
       read offset needs a 12-bit decode of the offset (about 11 two-input
       gates), a gate that clears top_error, which the default branch sets,
       and the read term into top_read. That is about 18 gates, while an
       island has 13. Whether the netlist holds a decode net that a fix could
       reuse was not checked. The ring side of the hub (363 flops on ring_clk)
       has no spare flop, so a ring-side status bit cannot be added at all.
     - medium
     - State that a register fix takes the gates of two or three nearby
       islands and should use a free bit of an existing offset where it can
       (bits 31 to 6 at the queue offset). Connect the flops of two islands in
       the hub area to ring_clk before the clock tree.
     - none yet
   * - SP5
     - No metal-only fix has been tried, so the claim that the spares can be
       used without moving or adding a cell is untested. No routed change has
       been run through the sign-off command's frozen check with keep =
       base_layers, and router access to spare pins in the slice's dense rows
       is unknown.
     - medium
     - Make one trial fix on the routed slice (for example SP1's enable, moved
       to a path within reach of an island) and sign it off with keep =
       base_layers. Record it as a run.
     - none yet
   * - SP6
     - The 17 um bound is optimistic. The specification's receiving NAND2x1
       uses pin A. On pin B the receiver term at 17 um is 12.4 ps rather than
       9.8 ps, which gives 70.8 ps for two legs against 67.8 ps. The 5% late
       derate of the stage budget takes 65.6 ps to 68.9 ps. The estimate uses
       the placement RC table, without coupling and without a detour factor
       for a route through a finished layout. The bound would be about 15.5
       um. The top measures 16.82 um against its figure of 16.85 um, a margin
       of 0.03 um.
     - low
     - Derive the bound from the slower pin with the derate and a stated
       detour factor. Reduce the pitch until the largest distance meets it.
     - conformance check, spare section (distance)
   * - SP7
     - The top's spare area is 8.8% of its cell area in the development
       placement (231.5 of 2,622 um2) and 10.6% in the specification, against
       the guide of 1% to 2%. The specification gives the reason (cells spread
       thinly over the channels) but not the trade. Of the 126 islands, 51
       stand in the east region, 48 in the south channel and 27 in the
       vertical channels.
     - low
     - State the share as an exception with its reason and its cost, or keep
       islands only within the bound of the top's own logic.
     - conformance check summary line (share printed, not judged)
   * - SP8
     - Islands do not keep their shape. They are inserted as placed cells and
       fixed only after repair and detailed placement. In the detector's
       placement, island 3 lies on four rows between y = 21.33 and 22.41 um
       instead of two, with its NAND2x1, NOR2x1, INVx1, AOI22x1, XOR2x1 and
       BUFx2 moved. This moves the centre that the distance check uses and
       lengthens the tie net.
     - low
     - Fix the islands when they are inserted, before repair and legalization,
       so that the legalizer places the logic around them as the specification
       says.
     - none yet (the check of spare cells compares with the placement, after
       the move)
   * - SP9
     - The mix has no tie-high cell, and SDFHx1 has QN only. An OAI22x1 used
       as an OAI21 or NOR2, or a NAND2x1 used as an inverter, needs a logic 1
       on its spare input. A sticky bit (one INVx1) plus a 2:1 multiplexer
       from AOI22x1 (two INVx1) uses more than the island's two inverters.
     - low
     - Add TIEHIx1_ASAP7_75t_L and a third INVx1 to the mix.
     - conformance check, spare section (mix)
   * - SP10
     - Each TIELOx1 drives 29 inputs, and the placement stage warns about its many loads
       for every island. Neither the Liberty nor the SDC limits fanout, and
       TIELOx1 has no capacitance limit. The slice's sign-off electrical check
       passed with that note, so no limit is broken.
     - low
     - Note in the specification that the warning is expected.
     - sign-off electrical check
   * - SP11
     - Once a fix uses a spare flop, its D is off the tie net and the
       conformance scan rule no longer exempts it. The rule then fails unless
       the flop is stitched into a chain. Stitching in metal moves SE to a
       scan_en net, which may already carry the 24 loads allowed, re-points SI
       of the next flop and lengthens the chain by one. The specification says
       only that such a flop may be stitched.
     - low
     - State that a used spare flop must be stitched, with the scan_en load
       rule and the chain length that the scan shift expects.
     - conformance check, scan rule
   * - SP12
     - No bad-input case for the spare checks is kept in tests/cases. The
       failures seen here (SP2, and the two altered DEF copies) were not kept.
     - low
     - Add cases with a moved spare, an untied input and a missing island,
       each expected to fail.
     - none yet
   * - SP13
     - The detector's timing margin with the islands and the wider gating is
       about 1 ps. The flow's final report of the detector's layout gives a
       setup slack of -1.3 ps at rep_data[16] (from u_report), and the
       sign-off run on that layout gave +1.2 ps and 14.2 mW. The cause of
       the miss in the flow's report was not analysed. The power plan's
       measure 3 gives the islands as about 1.4% of the detector's cell
       area, the specification 1.84% (28 islands), and the layout holds
       1.61% (24 islands).
     - low
     - Recheck the detector's port paths once it holds the specification's
       islands at 15.66 um, and give one share in both documents.
     - sign-off slack and power checks

The following were not checked. No partition was placed at the final pitch of
15.66 um. The power of the slice and of the top with islands was not measured,
and the detector's was read from a sign-off run only. Hold at FF of any added
path, the onward path of SP3, and the scan shift and equivalence of the
layouts with islands were not run here. The slice's sign-off run, which was
read, passed its equiv and rtl checks. The cost of every fix is an estimate
from the specification's RC model, not an extracted route.

The following changes were made after the review, before the record build
of release 1.4.

==========  ===================================================================
Finding     Change
==========  ===================================================================
SP4         The top's spare flops are on ring_clk, so the ring side of the hub
            has spare flops of its own clock. A fix in clk's domain at the top
            connects a spare flop's CLK by metal to a leaf net of clk.
SP2         The conformance check measures the bound over the sites outside
            the flow's own keep-outs for islands (the same procedure), and
            prints the largest distance inside them apart. A strip narrower
            than 6 um between a macro and the core edge is a keep-out. The
            specification's figures and designs/spares.json come from the
            flow's placement.
SP6         The bound is 15.5 um, with the NAND2x1's B input and the 5% late
            derate. The pitch is 15.12 um in the partitions and 13.5 um at the
            top, and every level's largest distance is below 15.5 um.
SP7         The specification states the top's share as an exception, with
            its reason and cost.
SP8         Each island is fixed where it is created, on whole sites and clear
            of the taps, before legalization.
SP9         The mix has a third INVx1 and a TIEHIx1_ASAP7_75t_L.
SP10, SP11  The specification states both.
SP13        The detector holds 24 islands at 15.12 um; its port paths are
            read again in the run record Spare cells.
==========  ===================================================================

SP1, SP3, SP5 and SP12 stay open, and SP4 for a sticky bit of many gates. The pin channels and the station
fences keep no island, as the specification requires, so fixes there pay
the longer legs that SP1 and SP3 give. No metal-only fix has been tried
on a routed layout, and no bad-input case of the spare checks is kept in
tests/cases.
