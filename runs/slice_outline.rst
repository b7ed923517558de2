==============================================================================
Slice outline and scan order
==============================================================================

prach_slice synthesized to 113,824 cells at first (28,104 registers), far
above the plan's 64,000, so the estimated core of 177 x 154 um was never
tried. The first outline, 240.03 x 194.40 um, was sized for 60% from that
area and kept the die near 5:1.

Its first placement missed setup by 103 ps. The worst paths were scan
paths, which the functional mode times because the scan flop's SI setup arc
has no condition on SE. The serpentine chains of that run started and ended
in the middle of the die, far from the scan ports at the middle of the south
edge.

.. code::

   scan_out[3] (output)          130.00  232.70 -102.70 (VIOLATED)
   ...u_stage_3...slot_word[44]$_DFF_P_/SI  626.61  669.36  -42.75 (VIOLATED)
   Startpoint: scan_in[2] ... rebuffer13629 ... rebuffer15641 ... /SI

Each chain now takes one column of flops, climbs its west half and comes
down its east half, and its ports sit on the south edge below the column.
The RTL changed between the runs (124,630 cells, 31,086 registers at the
last one), and the placed cell area then gave 66.2%, so the core grew to
244.62 x 205.20 um.

The following table compares the runs at placement (SS, ideal clocks, 5%
derates, 20 ps setup uncertainty, scan flops and clock gates in).

============================  ===============  ===============  ===============
Figure                        First            Column chains    Final outline
============================  ===============  ===============  ===============
synthesized cells             113,824          124,630          124,630
core (um)                     240.03 x 194.40  240.03 x 194.40  244.62 x 205.20
utilization                   not measured     66.2%            60.2%
WNS / TNS (ps)                -102.7 / -2127   +12.4 / 0        +18.2 / 0
hold WNS (ps, no tree yet)    -11.5            -11.4            -11.4
global placement overflow     0.0994           0.0998           0.0987
SLVT share                    14.1%            8.3%             9.6%
============================  ===============  ===============  ===============

Before repair_timing the last run stood at -126.2 ps and -4,189 ps over 229
endpoints, the worst in u_regs. The last run also gave the clock port a
driving cell, which the early sign-off run asks for. Hold, the clock tree and
routing were not run. The synthesized count is above the sign-off command's
stated reach of about 110,000 cells in one level, which is a risk for the
slice's whole sign-off run.
