==============================================================================
Detector patch
==============================================================================

Release 1.1 changes the detector's RTL (answer time-outs, the combiner's
answer window and the end report's error flags; specification, section
Answer time-out) and lays it out as a functional patch on release 1.0's
routed detector. The slices and the top keep release 1.0's layouts. This
record gives the base, the three RTL and patch attempts, and the figures of
the patch before and after.

1. Base
=======

``make base`` takes the files of commit f4f9d8c by ``git archive`` into
``build/base/src`` and runs that commit's own Makefile there at 6 threads,
the release's thread count, up to the streams and views of every level. At
commit 2eeaa5a it took 8 minutes on this machine. Its final DEFs, final
netlists and extractions of all three levels, and the partitions' abstracts
and slow timing views, compared with ``cmp`` against those of the release
1.0 build, were the same byte for byte. Its streams differ from the
release's only in their date headers (scripts/compare_views.py, which sets
those aside, reads them as the same).

2. Attempts
===========

No tool computes the patch. scripts/eco_cones.py compares the next-state
function of every register of the base's final netlist (scan enable held at
0) with the new synthesis netlist, by 8,192 random vectors and then by a SAT
proof of every point that simulation could not separate. It copies the
cones of the registers that differ, reusing every base net that it proves
equal to a net of the new netlist, and lists the base cells that then drive
nothing. flow/patch.tcl applies the edits to the base's routed database,
sweeps the dead cells, places the new ones beside their neighbours with
every base cell locked, makes the new flops scan flops in the chains,
repairs design, setup and hold with the base's cells untouched, and routes
the nets whose pins changed. The three attempts below differ in the RTL.

===============================  ==========  ======  ======  ===============
RTL                              Registers   Copied  Dead    Setup, SS (ps)
                                 changed     cells   cells
===============================  ==========  ======  ======  ===============
window on the FIFO write         1,770       2,617   2,534   +6.5 (flow)
enable (commit 79d5407)
window at the sum input          122         460     254     -48.8 (sign-off)
register (not committed)
window after the input           115         531     300     +6.1 (sign-off)
register (commit d56109c)
===============================  ==========  ======  ======  ===============

The first RTL gated the FIFO's push, which is the write enable of all 1,472
FIFO entry flops and, through the pop, of the 184 popped flops, so nearly
every flop of the combiner took a new cone. The patch met timing in the
flow, but it replaced about 2,500 cells and was not carried on.

The second turned beats outside the answer window into idle beats at the
combiner's input register. The sum inputs arrive 558 ps into the 678 ps
period, and the filter put two or three gates behind the port buffers.
Sign-off read:

.. code::

   fail setup/func/SS: -0.0488 ns, sum*_data[47:44] to u_combiner.kind_q; 12 endpoints miss, -0.399 ns in total

Synthesis had predicted it (its estimate missed by 27 ps on sum0_data[44]
to kind_q[1]). The patch cannot mend it, since resizing the base's port
buffers would move base cells.

The third writes every beat at the FIFO's write pointer as before and lets
only an accepted beat advance the pointer and the fill count. A dropped
beat lands in the free entry, which the next beat overwrites. The FIFO
entries and the pop keep their 1.0 logic, no gate is added behind the sum
inputs, and 115 registers change (the combiner's pointers, fill counts and
input kind, the control's state and counters, the report register and the
status register).

Three faults of the third patch were found by the sign-off command and
mended at commit 7df1dba:

- The patch's new cells and nets had unescaped brackets in their names,
  where the base's names carry escaped ones, so the DEF, the netlist and
  the extraction disagreed (parasitics: 100 nets without parasitics; power
  and IR: ``net u_ctrl.answer_units\[4\]$_SDFFE_PP0P_ not found``). The
  edits now escape them.
- The 38 new flops were plain flops, and the project's conformance check
  failed on each (``was not swapped for a scan flop``). Each now becomes a
  scan flop and joins a chain just ahead of the base's nearest scan flop.
  The scan shift passes through both chains (2,060 and 2,071 flops).
- The fault runs of the bench reached inside the design, which the sign-off
  command's design check fails. They moved out of the sign-off bench into
  ``make answer-runs`` (tests, section Runs).

3. Patch figures
================

The table gives the detector before the patch (release 1.0's sign-off runs)
and after it, from the sign-off command at commit 7df1dba on the build of
this record. Setup is at SS and hold at FF, in the func mode.

=================================  ===============  ===============
Figure                             Release 1.0      Release 1.1
=================================  ===============  ===============
Cells added / removed              .                799 / 300
Cells resized / moved              .                0 / 0
Nets rerouted                      .                1,851
Standard cells placed              16,207           16,706
Cell area                          2,769.6 um2      2,823.1 um2
Utilization, final                 64.8%            66.1%
SLVT share, final                  7.2%             7.8%
Worst setup                        +6.6 ps          +6.1 ps
Worst hold                         +9.1 ps          +8.9 ps
Output ports, setup / hold         +20.9 / +29.8    +21.2 / +29.7
Power (TT, workload)               28.70 mW         28.82 mW
Static IR drop                     0.385%           0.385%
Router markers                     0                0
=================================  ===============  ===============

Utilization is the cell area over the core less the macros (4,272.2 um2).
The specification's target (64% +- 2) is held at placement, which the
patch keeps: the base's placement reads 64.8%. The flow's conformance check
judges it there and prints the patched layout's figure for the record.

The worst setup path is an input port path in both
(``sum2_data[5]`` to ``u_combiner.field_q[97]``), so the inputs keep their
budgets. The patched layout keeps the base's pins, pin order, outline,
placement and clock tree: the command's frozen check passes with the 300
removed cells and the 38 added flops listed in the detector's [frozen]
table (written by scripts/frozen_except.py from the patch's lists). The
abstract (LEF) of the detector is the same as release 1.0's.

The new flops are clocked from the nearest leaf of the base's clock tree.
The flow read setup +5.6 ps and hold +9.0 ps on its own extraction after
the patch, against +6.4 ps and +9.0 ps before.

4. Top
======

The top's DEF, netlists and extraction are release 1.0's, which ``make
top-unchanged`` compares byte for byte. Its stream is merged again with the
patched detector's. The command refuses a [frozen] start that equals the
final layout (``frozen.start is the final layout itself``), so the top's
table starts from the base's final netlist and keeps the ports, netlist and
clock tree; the byte comparison stands in for its placement, pins and
outline. No top change was needed: flat timing across the levels with the
patched detector passed (section 5).

5. Record run
=============

The verdicts and figures of the record run are in run record Release 1.1.

6. Not checked
==============

- The fault runs of the bench run on the RTL only, not on the gate-level
  netlists.
- The first attempt's patch was not carried to sign-off, and its
  equivalence was not established.
