==============================================================================
Slice clock tree and global routing
==============================================================================

The clock tree of prach_slice was built on the placement of the run record
Slice at one lane, with the slow and the fast corner loaded for repair. The
SRAM clock pins leave the clock net while the tree is built and rejoin the
register tree afterwards, and the tree's skew is bounded at 25 ps.

The first tree used RVT buffers and put each SRAM clock pin on the nearest
leaf net. A fakeram clock pin loads 25 fF, so those leaves slowed down and
the SRAMs were clocked about 110 ps after the registers beside them. Hold
repair then inserted 10,438 buffers and still missed by 72 ps.

.. code::

   CTS-0901  Latency 420.9 - 428.7 ps, skew 7.8 ps
             537.9 network latency u_profile.g_sram[3].u_sram.u_macro/clk
   RSZ-0032  Inserted 10438 hold buffers.

Each SRAM now gets a BUFx12f clock buffer of its own beside its pins, fed
from the net that feeds the nearest leaf buffer of the ungated tree, and the
tree is built of LVT buffers. Its insertion delay fell to about 280 ps, and
the SRAMs are clocked with the registers (the delay SRAM at 303.5 ps late at
SS, the latest register at 306.8 ps).

The misses that stayed are at the ports. The input delays count from the
mean clock arrival, and without a common clock path the 5% derates alone put
about 28 ps between the early and the late arrival of a 280 ps tree at SS.
With an earliest input arrival of 0, hold at the registered inputs needed
about 50 ps of delay at FF, which the 100 ps of setup budget inside the
partition cannot hold at SS. The earliest arrival at a registered input is
now 30 ps, the launching port register's clock-to-output at FF (plan, Port
budgets), which left a window of about 30 ps at SS for each input path.

.. code::

   mean clock arrival 268.9 ps at SS, 777 port registers, from +17.2 to +30.6 ps of it
   u_regs.cfg_q[36]$_DFF_P_/D   312.05 required   283.70 arrival   -28.35 slack (hold, SS)
   smp_ready (output)           389.80 required   399.14 arrival    -9.34 slack (setup, SS)

Global routing on M2 to M6 (capacity reduced by half on M2, 40% on M3 and
20% above) ended after eight rounds with 33 tracks of overflow on 31 gcell
edges. The tightest spot, 106% of what detailed routing can fill, lies in the
pin channel of the north SRAM pair of occasion 2, and M3 carries the most
demand (49.9%).

The following table compares the runs (SS and FF, propagated clocks, 5%
derates, parasitics estimated from placement, and from global routes in the
last column). The RTL is that of the run record Slice at one lane.

==========================  ===============  ===============  ===============  ===============
Figure                      RVT tree, SRAMs  LVT tree, own    same, second     global routes
                            on leaves        SRAM buffers     run
==========================  ===============  ===============  ===============  ===============
earliest input arrival      0 ps             30 ps            30 ps            30 ps
tree latency (ps, CTS)      421 to 429       283 to 296       273 to 283       as before
setup WNS / TNS (ps)        -30.5 / -3,269   -1.9 / -9.6      -9.5 / -179      -15.8 / -202
hold WNS (ps)               -72.2            -35.6            -28.4            -33.6 (SS), -12.4 (FF)
hold buffers                10,438           2,344            3,342            none added
overflow (tracks)           not run          not run          not run          33 on 31 edges
wire length (um)            not run          not run          not run          853,995
==========================  ===============  ===============  ===============  ===============

The two runs with equal inputs ended 8 ps apart, so the figures move between
runs by about that much. The worst setup paths after the tree are port
paths and the scan input of an SRAM output register. Cell area grew from
13,711 to 14,482 um2 (63.6% utilization, against 60.2% at placement). The
views of the partition still come from the placement with ideal clocks.
Detailed routing was not run, and no figure here rests on extracted
parasitics. The FF Liberty of the SIMPLE cells lacks some arcs of the XOR and
XNOR cells that the SS one has, which the timer passes by with a warning.
