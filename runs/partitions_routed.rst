==============================================================================
Partitions routed
==============================================================================

Both partitions were taken from the netlist through the clock tree, global
and detailed routing, a repair on extracted parasitics, fill and the GDS
(build folder ``flow3``). The top was routed on the views of the routed
partitions and does not route.

1. Cause and fix
================

With the LVT tree (about 280 ps of insertion) a registered input of the slice
missed setup and hold together. The reference register of the port budget and
the capturing register each spread by about 43 ps between early and late at
SS, because the 5% derates act on the whole tree and no common path is
credited. For ``cfg_q[36]`` setup showed +14.7 ps and hold -23.6 ps, so no
hold delay could close both. The tree is now built of SLVT buffers with
leaves of up to 40 clock pins, which cut the insertion to 216 to 236 ps and
left a window of about 8 ps. The 10 ps hold margin of the other paths cannot
hold in it, so a second hold pass at 2 ps follows.

.. code::

   CTS-0901  Latency 216.3 - 235.6 ps, skew 19.2 ps, largest slew at a register 50.0 ps

The router first stopped on the SRAM pins (DRT-0073, 139 pins on no track),
because the SRAMs were set by location. They are now placed by the macro
placer, which puts their pins on tracks. The first detailed routes then left
747 and 1,090 markers, all at the ports, since square 0.064 um pins break
the width table and the rectangle rule of M5 and M6. Pins now have the
layer's minimum width and a length of 0.192 um, and both partitions route
with no marker.

2. Results
==========

The following table gives the routed partitions (SS and FF, extracted
parasitics of the kit's one rule set).

=======================  ================  ================
Figure                   prach_slice       prach_detector
=======================  ================  ================
router markers           0                 0
setup WNS / TNS (ps)     -3.6 / -17.6      +0.4 / 0
hold WNS (ps)            -1.3              +4.6
global-route overflow    20 tracks         1 track
=======================  ================  ================

Sign-off with ``--only slack,electrical,clocks`` passed clocks at both
levels and failed slack and electrical. Its findings are listed below.

=================  =========================================================
Level              Finding
=================  =========================================================
prach_detector     setup -0.5 ps (cfg_data[55]), hold in shift mode -25 ps
                   on 247 ends, 9 ports without a buffer
prach_slice        setup -0.9 ps on 2 ends, hold -2.4 ps on 12 ends, hold
                   in shift mode -32 ps on 139 ends, 58 scan enable pins
                   over the 320 ps slew limit, 5 ports without a buffer
=================  =========================================================

3. Open items
=============

The flow repairs the functional mode alone, so shift-mode hold at the ports
is not repaired. The SRAM pin channel of the slice still overflows by
20 tracks at global route, which the detailed router cleared. The lane's
table SRAM moved off the 10.8 um channel when its pins were put on tracks,
which the conformance check of the placed slice now fails. The top's global
route ends with 30,101 tracks of overflow, most of it in the south channel
and the 8.10 um channels, and its repair stops at extraction (RCX-0577) on
the shorted layout. No figure here rests on a full sign-off run.
