==============================================================================
Detector outline
==============================================================================

The first placement of prach_detector used the outline of the first estimate
(core 68.04 x 154.44 um, 40,000 cells planned). Synthesis gave 14,125 cells,
and after the scan swap and repair the placed design held 2,671 um2 of
standard cells, so the utilization check failed.

.. code::

   core 10508.1 um2, macros 1765.6 um2, 17454 cells of 2670.7 um2: utilization 30.5%
   FAIL: utilization 30.5% is not within 2 points of 64%

The core was cut to 55.08 x 108.00 um, the smallest that still holds the
column of two profile SRAMs and the kernel SRAM (107.76 um) and the 57 um of
east and west bus slots below the north edge. The SRAM column moved to
30.24 um from the west edge.

The following table compares the two runs, both at placement (SS, ideal
clocks, 5% derates, 20 ps setup uncertainty, scan flops and clock gates in).

===========================  ==============  ==============
Figure                       Before          After
===========================  ==============  ==============
core (um)                    68.04 x 154.44  55.08 x 108.00
utilization                  30.5%           63.8%
WNS / TNS (ps)               -6.6 / -6.6     +21.4 / 0
hold WNS (ps, no tree yet)   -10.8           -10.4
global placement overflow    0.0999          0.0992
SLVT share                   9.8%            9.9%
===========================  ==============  ==============

The scan chains were reordered in the same step (columns per chain, ports
below them), which also moved the slack. Hold is not repaired before the
clock tree and was not judged. Nothing past placement was run.
