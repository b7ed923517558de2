==============================================================================
Dahlonega-PRACH bus plan
==============================================================================

.. sectnum::

Buses
=====

The four slices and the detector stand west to east against the north edge
of the block, with 8.10 um vertical channels between them, an 11.88 um south
channel below them and the top logic region east of the detector. The
partitions exchange their data over long buses that the top joins. Sums flow
east through the feedthrough lanes of the slices to the detector, and
commands flow west through the slices from the detector. The configuration
bus runs west along the south channel from the ring hub, and the response
buses run east along it back to the hub. Reports leave the detector at its
east edge for the report queue. Every bus is on ``clk`` except the register
ring, which runs on ``ring_clk`` inside the top logic region.

A bus is registered at the partition edges (interface specification, section
Partition ports) and by the top's stations. A station is a ``top_station``
instance, a bank of flops without reset that adds one cycle. A
hop between two registers crosses at most one feedthrough and one or two
channels.

The following table gives the buses.

===========  =====  ================================  ===============================  ========
Bus          Width  Source                            Sink                             Stations
===========  =====  ================================  ===============================  ========
sum          48     sum output register of u_sliceN   combiner input register of the   3
                    (``sum_data``)                    detector (``sumN_data``)
command      32     command output register of the    command input register of every  2
                    detector (``cmd_data``)           slice (``cmd_in_data``)
config       56     ring hub master                   configuration input register of  4
                                                      every partition (``cfg_data``)
response     40     response register of every        response input register of the   10
                    partition (``rsp_data``)          ring hub master
report       50     report register of the detector   report queue, and the credit     0
                    (``rep_valid``, ``rep_data``)     back (``rep_credit``)
ring         34     top ports ``ring_in_*``           top ports ``ring_out_*``,        0
                                                      through the ring hub
===========  =====  ================================  ===============================  ========

The report bus is ``rep_valid`` (1 bit) and ``rep_data`` (48 bits) from the
detector and ``rep_credit`` (1 bit) back. The ring is 16 data bits and a
frame bit in each direction.

Partition edges
===============

Slot rows
---------

The sum and command buses leave and enter the partitions on M6 at their east
and west edges, in slot rows 0.256 um apart. Slot row b of group g lies
46.32 + 0.256 (48 g + b + 1) um below the partition's core top, at the same
height in every partition, so that a bit leaves one partition on the M6
track where the next one takes it. A pin lies on the M6 track nearest its
slot row. The following table gives the groups.

=====  ====  ===============================  ================================
Group  Bits  Below the core top (um)          Use
=====  ====  ===============================  ================================
0      48    46.576 to 58.608                 sum of the slice itself
1      48    58.864 to 70.896                 sum one hop from its slice
2      48    71.152 to 83.184                 sum two hops from its slice
3      48    83.440 to 95.472                 sum three hops from its slice
4      32    95.728 to 103.664                command bus
=====  ====  ===============================  ================================

Bit 0 of a group takes its top row and the bits follow downwards. A
feedthrough lane enters a slice in group j on the west edge and leaves it in
group j + 1 on the east edge, so every channel joins two pins of one group.

Pins of the slice
-----------------

The following table gives the bus pins of ``prach_slice``.

================  =====  =====  ===========================================
Port              Edge   Layer  Place
================  =====  =====  ===========================================
``thru_in_0``     west   M6     group 0
``thru_in_1``     west   M6     group 1
``thru_in_2``     west   M6     group 2
``cmd_out_data``  west   M6     group 4
``sum_data``      east   M6     group 0
``thru_out_0``    east   M6     group 1
``thru_out_1``    east   M6     group 2
``thru_out_2``    east   M6     group 3
``cmd_in_data``   east   M6     group 4
``cfg_data``      south  M5     56 pins evenly from 4 um inside the core's
                                west edge to 30 um west of its middle
``rsp_data``      south  M5     40 pins evenly from 30 um east of the core's
                                middle to 4 um inside its east edge
================  =====  =====  ===========================================

With the slice core of 203.58 um, the configuration pins lie 1.211 um apart
between 5.08 and 72.87 um from the west die edge, and the response pins
1.695 um apart between 132.87 and 200.66 um.

Pins of the detector
--------------------

The following table gives the bus pins of ``prach_detector``.

================  =====  =====  ===========================================
Port              Edge   Layer  Place
================  =====  =====  ===========================================
``sum3_data``     west   M6     group 0
``sum2_data``     west   M6     group 1
``sum1_data``     west   M6     group 2
``sum0_data``     west   M6     group 3
``cmd_data``      west   M6     group 4
``rep_valid``,    east   M6     50 pins evenly over the height of group 0,
``rep_credit``,                 from the top row of group 1 up to the top
``rep_data``                    row of group 0
``cfg_data``      south  M5     56 pins evenly from 2 um inside the core's
                                west edge to 6 um west of its middle
``rsp_data``      south  M5     40 pins evenly from 6 um east of the core's
                                middle to 2 um inside its east edge
================  =====  =====  ===========================================

The report pins lie 0.24576 um apart in the order ``rep_valid``,
``rep_credit``, ``rep_data[0]`` to ``rep_data[47]`` upwards, from 58.741 to
46.699 um below the core top. With the detector core of 55.08 um, the
configuration pins lie 0.349 um apart between 3.08 and 22.62 um from the west
die edge, and the response pins 0.489 um apart between 34.62 and 54.16 um.

Top ports
---------

The report and ring ports share the south edge of the top on M5, spread
evenly from 50 um to 4 um west of the core's east edge, in the order
``rpt_*``, ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
(86 pins, 0.535 um apart).

Sum bus
=======

Each slice registers its own sum and sends it east on ``sum_data``. The next
slice takes it on ``thru_in_0``, and every slice passes lane j from
``thru_in_j`` to ``thru_out_j`` through buffers without a register. The top
joins ``sum_data`` of u_sliceK to ``thru_in_0`` of u_slice(K+1) and
``thru_out_j`` of u_sliceK to ``thru_in_(j+1)`` of u_slice(K+1). At u_slice3
the four sums meet the detector's inputs. A station stands at the east end of
every feedthrough lane that carries a sum, except those of u_slice3, whose
sums the detector's combiner input register takes.

The following table gives the route of each sum.

==========  ==============================================  =============  ========  ======
Sum         Route                                           Detector port  Stations  Cycles
==========  ==============================================  =============  ========  ======
u_slice0    ``sum_data``, u_slice1 lane 0,                  ``sum0_data``  2         3
            u_station_sum0_ch12, u_slice2 lane 1,
            u_station_sum0_ch23, u_slice3 lane 2
u_slice1    ``sum_data``, u_slice2 lane 0,                  ``sum1_data``  1         2
            u_station_sum1_ch23, u_slice3 lane 1
u_slice2    ``sum_data``, u_slice3 lane 0                   ``sum2_data``  0         1
u_slice3    ``sum_data``                                    ``sum3_data``  0         1
==========  ==============================================  =============  ========  ======

The cycles count from the slice's sum output register to the combiner input
register. The following table gives what each feedthrough lane carries.

==========  =================  =================  ===================
Slice       Lane 0             Lane 1             Lane 2
==========  =================  =================  ===================
u_slice0    tied low           tied low           tied low, out open
u_slice1    u_slice0           zeros              zeros, out open
u_slice2    u_slice1           u_slice0           zeros, out open
u_slice3    u_slice2           u_slice1           u_slice0
==========  =================  =================  ===================

Only the lanes of u_slice0 are tied low at the top. The zeros of the later
lanes come from them through the joins, and ``thru_out_2`` of u_slice0 to
u_slice2 is left open.

Command bus
===========

The detector registers each command beat on ``cmd_data`` at its west edge.
u_slice3 takes it on ``cmd_in_data`` and registers it for its own use, and
passes it unregistered from ``cmd_in_data`` to ``cmd_out_data``. The top
joins ``cmd_out_data`` of u_sliceK to ``cmd_in_data`` of u_slice(K-1), with
stations in ch 2-3 and ch 1-2. ``cmd_out_data`` of u_slice0 is left open.
The following table gives the route to each slice, each row continuing the
route of the row above.

==========  ==================================================  ========  ======
Slice       Route from the detector's command output register   Stations  Cycles
==========  ==================================================  ========  ======
u_slice3    ``cmd_data``, ``cmd_in_data``                       0         1
u_slice2    u_slice3 feedthrough, u_station_cmd_ch23            1         2
u_slice1    u_slice2 feedthrough, u_station_cmd_ch12            2         3
u_slice0    u_slice1 feedthrough                                2         3
==========  ==================================================  ========  ======

The cycles count to the slice's command input register. The hop into
u_slice0 starts at u_station_cmd_ch12 and crosses u_slice1's feedthrough, so
it arrives in the same cycle as the command of u_slice1.

Configuration and response buses
================================

The ring hub's master drives the configuration bus from its registers. The
detector takes it directly at its south edge, and a chain of stations carries
it west along the south channel, one below the configuration pins of each
slice. Each slice's response leaves its south edge into a chain of stations
that runs east along the south channel, one station below the response pins
of each slice that it passes, up to the hub's response input register. The
hub masks and combines the five responses before that register. The
following table gives the stations and cycles of each partition.

============  =====================================  ======  ==========================================  ======
Partition     Configuration stations                 Cycles  Response stations                           Cycles
============  =====================================  ======  ==========================================  ======
u_detector    none                                   1       none                                        1
u_slice3      u_station_cfg_s3                       2       u_station_rsp3_s3                           2
u_slice2      u_station_cfg_s3, _s2                  3       u_station_rsp2_s2, _s3                      3
u_slice1      u_station_cfg_s3, _s2, _s1             4       u_station_rsp1_s1, _s2, _s3                 4
u_slice0      u_station_cfg_s3, _s2, _s1, _s0        5       u_station_rsp0_s0, _s1, _s2, _s3            5
============  =====================================  ======  ==========================================  ======

The configuration cycles count from the hub's output register to the
partition's input register, and the response cycles from the partition's
response register to the hub's input register. The access to u_slice0 thus
spends 10 cycles in the top, which with the partition's 8 cycles stays well
inside the hub's time-out of 64 cycles.

Report bus and register ring
============================

The detector registers ``rep_valid`` and ``rep_data`` at its east edge, which
faces the top logic region, and the report queue takes them one cycle later.
``rep_credit`` comes back from a queue register. The report bus has no
station because the queue stands beside the detector's east edge. The queue's
output register drives ``rpt_valid`` and ``rpt_data`` at the top's south
ports.

The register ring enters at ``ring_in_data`` and ``ring_in_frame`` and
leaves at ``ring_out_data`` and ``ring_out_frame``, all on the south edge
near the east end. It runs on ``ring_clk`` inside the ring hub, which stands
in the top logic region beside its ports, and has no station.

Stations
========

Every station register is named after the station, bus and place
(``u_station_<bus>_ch<AB>`` or ``u_station_<bus>_s<K>``). A station in chAB
lies in the vertical channel between u_sliceA and u_sliceB, within 2.0 um of
the height of the bus pins of groups 1 to 4 on u_sliceA's east edge. That is
a band of the channel's 8.10 um width from about 56.86 to 105.66 um below the
slice core top. A station in sK lies in the south channel, in a box 24 um
wide centred below the middle of u_sliceK's configuration pins (38.98 um east
of its west edge) or response pins (166.77 um east of its west edge), from
the core's south edge up to the slice. The following table gives every
station.

=====================  ========  =========  ===============================  ===============================  =====
Station                Bus       Registers  Input                            Output                           Place
=====================  ========  =========  ===============================  ===============================  =====
u_station_sum0_ch12    sum 0     48         u_slice1 ``thru_out_0``          u_slice2 ``thru_in_1``           ch12
u_station_sum0_ch23    sum 0     48         u_slice2 ``thru_out_1``          u_slice3 ``thru_in_2``           ch23
u_station_sum1_ch23    sum 1     48         u_slice2 ``thru_out_0``          u_slice3 ``thru_in_1``           ch23
u_station_cmd_ch23     command   32         u_slice3 ``cmd_out_data``        u_slice2 ``cmd_in_data``         ch23
u_station_cmd_ch12     command   32         u_slice2 ``cmd_out_data``        u_slice1 ``cmd_in_data``         ch12
u_station_cfg_s3       config    56         hub                              u_slice3, u_station_cfg_s2       s3
u_station_cfg_s2       config    56         u_station_cfg_s3                 u_slice2, u_station_cfg_s1       s2
u_station_cfg_s1       config    56         u_station_cfg_s2                 u_slice1, u_station_cfg_s0       s1
u_station_cfg_s0       config    56         u_station_cfg_s1                 u_slice0                         s0
u_station_rsp0_s0      resp 0    40         u_slice0 ``rsp_data``            u_station_rsp0_s1                s0
u_station_rsp0_s1      resp 0    40         u_station_rsp0_s0                u_station_rsp0_s2                s1
u_station_rsp0_s2      resp 0    40         u_station_rsp0_s1                u_station_rsp0_s3                s2
u_station_rsp0_s3      resp 0    40         u_station_rsp0_s2                hub                              s3
u_station_rsp1_s1      resp 1    40         u_slice1 ``rsp_data``            u_station_rsp1_s2                s1
u_station_rsp1_s2      resp 1    40         u_station_rsp1_s1                u_station_rsp1_s3                s2
u_station_rsp1_s3      resp 1    40         u_station_rsp1_s2                hub                              s3
u_station_rsp2_s2      resp 2    40         u_slice2 ``rsp_data``            u_station_rsp2_s3                s2
u_station_rsp2_s3      resp 2    40         u_station_rsp2_s2                hub                              s3
u_station_rsp3_s3      resp 3    40         u_slice3 ``rsp_data``            hub                              s3
=====================  ========  =========  ===============================  ===============================  =====

The stations hold 832 registers, 80 in ch 1-2, 128 in ch 2-3, 224 below the
configuration pins and 400 below the response pins. The channel between
u_slice0 and u_slice1 and the one between u_slice3 and the detector hold no
station.

Layers
======

The partitions route on M1 to M6, and their bus pins are on M6 at the east
and west edges and on M5 at the south edge. The top routes signals on M2 to
M7 in the channels. M7 over the partitions carries the top's supply straps
0.64 um apart, so no signal crosses a partition, and M8 and M9 carry the
power mesh. The following table gives the use of each layer by the buses at
the top.

=====  ==========  ================================================================
Layer  Direction   Use by the buses at the top
=====  ==========  ================================================================
M2     horizontal  cell pins and short wires to the station registers and repeaters
M3     vertical    cell pins and short wires to the station registers and repeaters
M4     horizontal  configuration and response buses along the south channel
M5     vertical    drops from the south pins of the partitions and the top, and
                   from the slot rows to the stations in a channel band
M6     horizontal  sum and command bits across a vertical channel in their slot
                   rows, report pins, and the configuration and response buses
                   along the south channel
M7     vertical    drops to the stations in a channel band, as M5 does; over
                   the partitions the supply straps take every track
=====  ==========  ================================================================

A sum or command bit without a station crosses its 8.10 um channel as a
straight M6 wire in its slot row. A bit with a station leaves its row on M5
or M7 to the station register in the channel band and returns to the same
row on the far side. The flow
allows every layer from M2 to M7 in the channels, and the router chooses
among them, so the table gives the intended use and not a limit.

Rescan round trip
=================

The round trip runs from the CANCEL beat leaving the detector's command
output register to the first updated sum of the farthest slice, u_slice0,
entering the combiner's input register. The following table gives the
cycles along the buses of this plan.

=========================================================  ======
Step                                                       Cycles
=========================================================  ======
detector command output register to u_slice0 command       3
input register (u_station_cmd_ch23, u_station_cmd_ch12)
u_slice0 command input register to sum output register     12
u_slice0 sum output register to combiner input register    3
(u_station_sum0_ch12, u_station_sum0_ch23)
Total                                                      18
=========================================================  ======

The total agrees with the 18 cycles of the specification (section Rescan
round trip). The nearer slices return sooner, u_slice1 in 17 cycles,
u_slice2 in 15 and u_slice3 in 14.

Port budgets
============

The port budgets of each partition are derived from this plan in the
specification, section Port budgets.

Conformance
===========

The conformance check of a placed level holds the layout to this plan. It
fails with one line for each broken rule, naming the first offending pins or
cells. The following table gives the rules.

==========================  =======================================================
Rule                        Held
==========================  =======================================================
Partition pins              every bus pin on its edge and layer, within half a
                            track pitch of its slot row or planned place, in the
                            partition's own database and in its abstract at the top
Facing pins                 the two ends of every join between partitions on one
                            M6 track
Joins                       every bit from its driving port through exactly the
                            stations of this plan, in order and with its own
                            polarity, to the receiving port of the same bit, and
                            the tied and open ports as listed
Stations                    every station with its register count, every register
                            inside its channel band or south box, and no station
                            that this plan does not name
Rescan round trip           3 cycles each way at the top, counted from the stations
                            found on the joins
Layers                      no signal pin above M7 at the top or above M6 in a
                            partition, and in a routed database no signal wire
                            above those layers and no top wire below M7 more than
                            0.5 um inside a partition
==========================  =======================================================

A placed database holds no wires, so the wire rule runs only on a routed
one, and the check says so when it does not.
