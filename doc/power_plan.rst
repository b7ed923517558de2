==============================================================================
Dahlonega-PRACH power plan
==============================================================================

.. sectnum::

Scope
=====

Release 1.2 draws 741.2 mW at TT with the workload and 626.6 mW at idle
(run record Power breakdown). Most of it follows the clock. Every edge of an
SRAM macro's clock pin costs 1.345 pJ whatever its enable does, and 12,471
registers of each slice and all 4,131 registers of the detector take every
clock edge. This plan stops those edges where no access or load happens.
The function at the ports does not change, and every timing target of the
specification holds.

The targets are those of the following table, at TT with the sign-off power
check's workload, and at idle as run record Power breakdown takes it.

=============================  ===========  ==========
Figure                         Release 1.2  Target
=============================  ===========  ==========
Top, workload                  741.2 mW     <= 470 mW
Slice, workload                176.0 mW     <= 110 mW
Detector, workload             28.8 mW      <= 20 mW
Top, idle                      626.6 mW     <= 280 mW
=============================  ===========  ==========

The top's own cells draw 8.3 mW and keep their layout. Measures 1 and 3
below are taken together, since SRAM gating alone leaves about 480 mW with
the workload and 313 mW at idle.

Measures
========

Measure 1: SRAM clock gated by access
-------------------------------------

Each SRAM wrapper (sram_sp_256x64, sram_sp_256x32, sram_sp_128x64 and
sram_1r1w_128x64) puts its macro's clock pin behind an integrated clock gate
(cell_clock_gate). The wrapper's pin registers give the macro its access one
cycle after the request, so the gate takes the registered request of that
cycle as its enable. The following table gives the gates of each wrapper.

=================  ============  ======================  ==============================
Wrapper            Gate          Clock pin               Enable
=================  ============  ======================  ==============================
single-port        u_clock_gate  clk                     ce_q
register file      u_read_gate   rclk                    ren_q
register file      u_write_gate  wclk                    wen_q
=================  ============  ======================  ==============================

With a request at rising edge n (ce high in the cycle before it), ce_q is
high from edge n to edge n + 1, and the gate passes edge n + 1, at which the
macro samples the address, the write enable and the data. Without a request
ce_q is low and the macro sees no edge. Ungated, such an edge wrote nothing,
and the simulation model drove x on the read data, so nothing that the design
reads is lost. The register file's write and read clocks are gated
separately, by wen_q and ren_q.

The pin registers follow the access as well:

* we_q and addr_q load only with a request (ce, or wen or ren for each port
  of the register file), and wdata_q only with a write request. The macro
  reads them only at an edge that the gate passes, and that edge always
  follows a load.
* rdata loads only in the cycle after an access (read_q, which is ce_q, ren_q
  for the register file, delayed by one cycle), when the macro's output
  holds the word just read. Ungated, rdata took the macro's x in every other
  cycle. Gated, it holds the last word read, which no reader may use, since
  a reader that used it would have seen x before.

These registers get their gates from synthesis, as measure 3 describes. A
slice has 19 SRAM gates (16 profile SRAMs, the rotator table, and the
register file's read and write ports), and the detector 3.

Measure 3: register clock gating
--------------------------------

Synthesis turns the load enable of every register set of at least 8 bits
into a clock gate (cell ICGx1_ASAP7_75t_R) in the slice, and in every unit
of the detector but u_combiner. The top infers no gates.
The registers on port paths are left out, because a gate delays their clock
against the port budgets, which count from the mean clock arrival. They are
listed for each partition in designs/prach_slice.ungated and
designs/prach_detector.ungated, which scripts/port_registers.tcl writes from
the synthesized netlist (13 registers in the slice, 11 in the detector). The gate's enable is the condition under which
the RTL loads the register, so the register holds exactly the values that it
held before, cycle by cycle, and the proof of the netlist against the RTL
pairs every register as before. The equivalence checker takes the
synthesis hints of the gated registers.

The following table gives the counts of the synthesis of commit 5696cae,
with the wrappers of measure 1. Sets below 8 bits keep their multiplexer.
Synthesis splits a set into gates of about 8 registers each, the load that
an ICGx1 drives. A trial synthesis of release 1.2's RTL with a minimum of 4
bits gave the slice 543 gates for 3,059 bits, against 375 gates for 2,918
bits with 8: 168 more gates for 141 more bits.

===========  ==========  ============  =============  ============
Level        Registers   Gated in the  Gated by       Gates added
                         RTL           synthesis
===========  ==========  ============  =============  ============
slice        18,873      6,384         5,302          688 + 19
detector     4,134       0             410            53 + 3
===========  ==========  ============  =============  ============

The bits gated by synthesis in the slice are given in the following table,
by unit.

=====================  ======  =====  ==================================
Unit                   Bits    Gates  Registers
=====================  ======  =====  ==================================
SRAM wrappers          2,384   313    pin registers and read data
u_ingress              1,622   206    edge FIFO and descriptors
u_cancel               879     111    coefficients, peak and bin words
u_profile (others)     151     22
u_combine              119     17
u_regs                 79      10
g_lane[0]              68      9      transform and rotator
=====================  ======  =====  ==================================

In the detector, gating every enabled register (416 gates for 3,181 bits)
took out the registers' hold multiplexers, and its placement then filled
58.6% of its free core against 64% +- 2, in an outline that stays release
1.2's. The detector's power was 10.6 mW against its target of 20 mW with
those gates. Release 1.3 therefore kept its gating to the SRAM wrappers' pin
registers (53 gates for 410 bits), which left 65.5% at placement. Release
1.4 adds spare islands of about 1.4% of the detector's cell area (plan,
Spare cells), and gates the other units too, u_combiner aside (190 gates
for 1,441 bits): u_combiner's gating alone takes about 4 points out, and the
rest brings the detector back inside 64% +- 2 with its islands.

The registers that load in every cycle (the transform's pipelines,
u_cancel's products and sums, the ingress's input register) keep their
clock. Gating them would change what they hold while nothing reads them, and
each would need its own proof that no reader sees the difference. They are
the next candidates if the targets are missed, starting with u_cancel
(1,793 such registers, 4.98 mW at idle).

The granularity follows run record Power breakdown: a register behind a gate
draws 0.60 uW with the workload against 2.29 uW without one, so a set of 8
saves about 13.5 uW, against the gate's own latch and the clock pin that it
adds to the tree.

Measures 2 and 4, 5 and 6
-------------------------

A gate on the lane's or a unit's branch of the tree would save, at idle,
4.65 mW of tree in the lane and 2.35 mW in u_cancel, but the lane's
registers load in every cycle, so the gate's enable needs a proof that no
transform is in flight. These measures, and fewer repair buffers or
threshold recovery (measures 5 and 6), are taken only if the figures after
measures 1 and 3 miss a target.

Clock gating check
==================

The gate (ICGx1) holds a latch that is open while CLK is low and an AND
behind it. Sign-off times the enable's setup and hold at the gate's CLK pin
like a register's, which keeps the gated clock free of glitches.

* The SRAM gates' enables (ce_q, ren_q, wen_q) come straight from a register
  on the same tree. The gate's clock is taken one leaf buffer earlier than
  that register's, so the enable has a cycle less one clock-to-output and
  less one leaf buffer's delay.
* The wrapper's pin registers, now behind their own gates, launch later than
  the SRAM's clock, which costs setup at the SRAM's pins. The flow's repair
  and sign-off time these paths like any other.
* An inferred gate's enable is the register's load condition, so it has the
  time that the register's data had, less the delay of the gated subtree
  below the gate's CLK pin (about one buffer). Synthesis leaves the
  multiplexer in place where the enable is late.
* Hold at the gate is that of a register whose clock arrives one subtree
  earlier, so the flow's hold repair covers it.
* The gates' test enables are held by case analysis in both modes, so SE is
  not timed, and with test_mode high the SRAM gates pass every edge in
  capture. The project has no test pattern generation that would need them
  to follow their enables there.

Scan shift
==========

The test enable SE of the SRAM gates and of the transform's 133 gates is
test_enable, which is scan_en or test_mode, as in release 1.2. Synthesis
ties low the test enable of the gates that it infers, and the scan stage
connects each of them to scan_en, as it does the scan flops' SE, and stops
if a gate's SE is then driven by anything but scan_en. In shift mode every
gate passes every edge, so the chains shift as before and the SRAMs are
clocked as before. With scan_en low an inferred gate follows its enable, so
its registers capture as the RTL's do whatever test_mode is, and the
netlist stays equal to the RTL with scan_en held low. Sign-off's shift mode
holds scan_en high by case analysis, and the project's scan shift check
flushes every chain of the final netlists.

Placement and clock tree
========================

* The SRAM gates take the place of the SRAM clock buffers. Before the tree
  is built their CLK pins leave the clock net, as the SRAM clock pins did,
  so the tree builder does not put them on a tree of their own. After the
  tree each SRAM gate joins the net that feeds the nearest leaf buffer of the
  free register tree, stands beside the SRAM's clock pin, and is resized to
  ICGx3 in LVT (ICGx3_ASAP7_75t_L) to drive the 25 fF clock pin. The gate's
  delay replaces that of the BUFx12f buffer that stood there.
* The inferred gates are sinks of the main tree, and the tree builder builds
  a tree behind each, as for the transform's 133 gates. Their roots are cut
  down to BUFx12f as before.
* The flow's post-tree repair and hold repair then run as in release 1.2.

Each measure is judged at placement and after the clock tree, with a power
reading at that stage, before routing.

Expected saving and cost
========================

The following table gives the savings that run record Power breakdown
supports for each slice and for the detector, before the gates' own power,
and the cells that the measures add.

==========================  ===========  ===========  =============  ===========
Measure                     Slice,       Slice,       Detector,      Cells added
                            workload     idle         workload
==========================  ===========  ===========  =============  ===========
1, SRAM clock pins          62.3 mW      75.4 mW      11.7 mW        18 + 3 gates
1 and 3, wrapper registers  up to 3.7    up to 5.1    up to 0.4      in the count
                            mW           mW           mW             below
3, other enabled registers  up to 4.9    up to 6.7    up to 5.1      375 and 369
                            mW           mW           mW             gates
==========================  ===========  ===========  =============  ===========

The wrapper registers count 2,208 in a slice at 1.69 uW saved each with the
workload, and the other enabled sets 2,918 bits in a slice and 2,819 in the
detector, at most 1.69 uW each (1.81 uW in the detector), less what their
enables leave open.

With these, a slice would draw about 105 mW with the workload and about
60 mW at idle, the detector about 12 mW, and the top about 440 mW with the
workload and about 260 mW at idle. The gates add about 0.3 um2 each, about
120 um2 in a slice (0.5% of its cell area) and as much in the detector (3%).
The idle figure lies within 8% of its target, and leaves little room for
the gates' own power or for the tree that they add, so the measured figures
decide whether the free-running registers of u_cancel and the lane need to
follow.
