==============================================================================
Closure build
==============================================================================

Every level was rebuilt from an empty build folder by ``make signoff`` at
commit c4944b1, which carries the two post-freeze RTL changes (the
interpolation's fraction table and the done beat's error flag), the top
grid of run Top grid and the slice's clock-cell straps of run Slice IR
drop. The misses below were found in trial builds of the same flow (folder
``prach_rtl``, THREADS=4 to 6) and in two earlier runs of ``make signoff``
at commits e5fd98e and d525cc0, which were stopped once a check had failed.
Each class is given with its cause and fix.

1. Setup at the slice's output ports
====================================

With both RTL changes the slice's tree came out one level deeper (7 levels,
mean arrival 275 ps at SS against 216 ps in the sign-off build), and the
registers ahead of ``rsp_data`` sat on leaves 30 to 35 ps after the mean.
A registered output has 130 ps from the mean arrival to its pin, and the
register, its inverter and the port buffer take about 100 ps of it.

.. code::

   rsp_data[1] (output)                  380.94  385.02   -4.08 (VIOLATED)
   rsp_data[26] (output)                 380.94  384.65   -3.71 (VIOLATED)

After the tree, the output port registers more than 10 ps after the mean
now move to a new leaf buffer beside them (``flow/port_clock.tcl``), fed
from the clock net nearby whose arrival puts them closest to the mean. The
first version chose the feed from an estimate and drew it from any tree.
The sign-off run of commit e5fd98e showed both faults.

- The slice's layout netlist was not equivalent to its RTL
  (``u_profile.g_sram[0].u_sram.u_macro.wd_in[25]``): a register of the
  free tree had been moved onto a gated clock net. A feed must now have the
  same clock source (the clock port or one clock gate's output).
- The sign-off command's port skew check read ``u_ingress.ready_q`` 34.1 ps
  before the port registers' mean (limit 33.9 ps). The estimate had put the
  register at +19.5 ps, and a leaf with one load came out 41 ps faster. Each
  feed is now timed once connected, and one that puts the registers more
  than 10 ps before the mean is passed over.

2. Setup in flat timing
=======================

Flat timing of commit e5fd98e read -14.86 ps at SS, 38 endpoints, at the
top's report queue, from ``rpt_ready``, while the top alone read +13.1 ps.

.. code::

   -14.86  u_report_queue.head_data[12]$_DFFE_PP_/D
   -14.17  u_report_queue.head_data[9]$_DFFE_PP_/D

Flat timing counts the input budget from the mean arrival over every
register, and the slices' registers arrive 25 to 35 ps after the top's own,
so a top path from an input port has that much less flat than alone. Paths
inside a slice read up to 8 ps worse flat (-7.13 ps at
``u_slice3/g_lane[0].u_ifft.u_stage_1.out_im[22]`` against +0.4 ps in the
slice alone). Setup repair now keeps 45 ps in hand at the top and 10 ps in
the slice (``flow/optimize.tcl``). With 10 ps in the detector as well, its
registered inputs from the slices went into hold misses (-1.6 ps at
``u_combiner.field_q[40]``), so the detector keeps none.

3. Router markers beside an SRAM
================================

The clock tree stage's strap pairs under clusters of clock buffers left out
their vias below M5 over the SRAMs, but one pair ended beside
``u_profile.g_sram[12]``, and its M4 landings broke the spacing to the
SRAM's obstruction (5 router markers). The vias within 0.2 um of an SRAM are
now left out as well, which cost no feed, since the rows stop 1.08 um short
of the SRAMs.

4. Static IR drop
=================

The top's grid and bump feed (run Top grid) and the slice's clock-cell
straps (run Slice IR drop) were built together here for the first time. The
project's model of a partition now feeds its pins at the pitch of the top's
straps over it, 1.28 um for each rail, instead of the old 10.8 um.

5. Results
==========

The following table gives the figures before the closure work (the sign-off
build of commit 4f22ece) and of this build.

=============================  ======================  ==========================
Figure                         Sign-off build 4f22ece  Closure build c4944b1
=============================  ======================  ==========================
Slice, flow after ECO          +1.6 / +7.7 ps          +7.5 / +4.3 ps
Detector, flow after ECO       +2.1 / +7.4 ps          +6.4 / +9.0 ps
Top, flow after ECO            +30.5 / +9.3 ps         +45.9 / +7.4 ps
Flat timing, func SS / FF      +1.61 / +7.42 ps        +14.54 / +7.15 ps
Router markers, every level    0                       0
IR model, slice VDD / VSS      0.894% / 0.827%         0.295% / 0.314%
IR model, detector             0.365% / 0.335%         0.279% / 0.249%
IR model, top grid VDD / VSS   1.44% / 1.21%           1.044% / 1.368%
Worst sum at a partition pin   1.94%                   0.630%
Utilization at placement       61.0% / 63.3%           60.6% / 64.8%
SLVT share, final              15.9 / 8.0 / 9.8%       20.8 / 7.2 / 10.2%
Detector sign-off              SIGNOFF PASS            SIGNOFF PASS
Slice sign-off                 SIGNOFF PASS            FAIL, electrical
Top sign-off                   SIGNOFF OPEN (ir)       not run
=============================  ======================  ==========================

The flow figures are setup at SS and hold at FF. Equivalence, scan shift
through every chain, flat timing, the IR models at every level and the
bump feed list of the top passed as ``make own-checks`` on this build.

The slice's sign-off run failed one item, ``port_buffers``: repair at
placement had taken out the buffer of ``cmd_in_data[31]``. The ECO stage now
puts a buffer back on every partition port whose net meets logic or an
inverter (commit ef6acd1; 58 ports in a trial build of the same placement,
worst slack unchanged). That fix has been checked by the flow's own reports
only. The rebuild and the sign-off runs of the slice and the top on it were
not made, so the top's sign-off on the new grid and partitions is still
open.

Also not checked here: the equivalence of the layout netlists is proved only at
the partitions' and the top's own level (``make equiv``), DRC is judged on
the deck's sampled windows, LVS compares without device extraction, and
SRAM paths rest on their typical-only timing with a 10% derate.
