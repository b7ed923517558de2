==============================================================================
Slice at one lane
==============================================================================

With LANES at 1, prach_slice synthesized to 73,528 cells (18,849 registers),
against 124,630 with two lanes, so the outline of 244.62 x 205.20 um was far
too large. The first new outline, 201.48 x 170.10 um, came from the two-lane
ratio of placed to synthesized cell area (1.18) and a 5:1 top die. It placed
at 61.0%, and the core grew to 203.58 x 170.10 um for 60.1%.

.. code::

   core 34279.9 um2, macros 11867.9 um2, 87364 cells of 13663.4 um2: utilization 61.0%
   core 34629.0 um2, macros 11867.9 um2, 88187 cells of 13710.9 um2: utilization 60.2%

The lane SRAMs no longer lie turned. They stand upright as a pair in the
middle of the central band, the table mirrored, with a 10.8 um pin channel
between them, so that their M4 pins are reached along M4 as in the profile
pairs. The turned placement left only the 0.54 um north keep-out in front of
pins that no M4 wire could reach straight.

The placed slice held 799 SLVT scan flops, which repair had sized up from
RVT and LVT ones, although flops are to stay RVT or LVT. The placement stage
now bars SLVT flops and clock gates. Without them setup missed by 34.7 ps at
67 endpoints, the worst an input register behind its synchronous reset gate
and then the multiplier stages of slice_cancel and lane_power.

.. code::

   smp_valid (in)                  558.00 input external delay
   u_ingress.in_valid_q$_SDFF_PP0_/D   664.60 arrival   629.93 required   -34.67 slack
   u_cancel.product[39]$_DFF_P_/D      642.79 arrival   615.43 required   -27.37 slack
   RSZ-9933 ... At this slack 1 % of the period is worth 2.7 % of area.

The router's repair priced area above slack, while the slice is sized for
60% and has room. The repair settings now price area lower and close every
end within reach, which met setup at 60.2% and an SLVT share of 10.6%.

The following table compares the runs at placement (SS, ideal clocks, 5%
derates, 20 ps setup uncertainty, scan flops and clock gates in). The RTL of
the last column is that of commit 0b21519 with an uncommitted slice_ingress
(synthesis inputs f082a1aa53).

==========================  ===============  ===============  ===============  ===============
Figure                      First outline    Final outline    RVT and LVT      Repair settings
                                                              flops only
==========================  ===============  ===============  ===============  ===============
core (um)                   201.48 x 170.10  203.58 x 170.10  203.58 x 170.10  203.58 x 170.10
utilization                 61.0%            60.1%            60.1%            60.2%
WNS / TNS (ps)              +19.3 / 0        +16.2 / 0        -34.7 / -432     +20.2 / 0
hold WNS (ps, no tree yet)  -7.1             -7.0             -10.8            -7.0
SLVT share                  10.0%            8.9%             7.9%             10.6%
global placement overflow   not kept         not kept         not kept         0.0985
==========================  ===============  ===============  ===============  ===============

Every row segment was checked for taps: 3,009 of the 3,479 segments are
shorter than 14 um (pin channels, gaps beside the SRAMs and at the core
edges), and every one holds the end taps that the tap command places, so the
short-row pass of the taps stage added none. Hold, the clock tree and routing
were not run. The M6 bus pins lie at a 0.256 um pitch across the M6 supply
straps, which routing has yet to show reachable.
