==============================================================================
Top placement
==============================================================================

prach_top was synthesized with the slice and the detector as black boxes
(10,914 cells, 3,415 registers) and placed against the abstracts and slow
timing views of the placed partitions. The die is 935.28 x 186.30 um.

The first placement missed setup by 14 ns. The report queue and the ring hub
had been fenced into the region east of u_slice3 by the names of their
registers, but their gates carry no module name after synthesis and stayed
outside the fence. The placer keeps every cell that is not in a fence out of
it, so those gates went to the only free rows left, in the vertical channels
and below the slices, hundreds of microns from their registers.

.. code::

   u_ring_hub.u_response_fifo.entry[1][32]$_DFFE_PP_   855.31   35.37  top_logic
   _13328_                                              422.28  150.66  -
   _13476_                                              637.25    9.99  -
   u_ring_hub.u_port.send_read[28]$_DFFE_PP_/D   407.60 required  9376.38 arrival  -8968.77 slack

The top logic is no longer fenced, and the station fences are cut to what the
stations need: a band of ch 1-2 and ch 2-3 over the height of the bus pins,
and a 24 um box in the south channel below the configuration or response pins
of each slice. SLVT flops, which repair had chosen here too, are barred at
every level.

The second placement missed by 202 ps on one path, the scan link from
scan_in[18] at the east end to the first flop of chain 18 at the far west end
(830 um). The chain order of the partitions climbs a column from the south
edge, which at the top sent the chain the length of the die before its first
flop. The top's chains now run west through the south half of their flops
and back east through the north half, so both ends lie at their ports.

The early sign-off run then found what the top's constraints lacked: no
[[timing.port]] entry for the scan ports, clocks, resets and test controls, no
driving cell on the clock ports, and a get_ports -regexp that the sign-off
reader matched to nothing, although the router's reader had matched it. All
are mended, and chain 19 is timed against ring_clk. The crossings check, run
alone on the placed layout, named the hub's handshake registers request and
engaged rather than state, and passes with those names. Last, the south
channel was cut from 12.15 to 11.88 um, since channels are at most 12 um.

The following table compares the runs at placement (SS, ideal clocks, 5%
derates, 20 ps setup uncertainty, scan flops and clock gates in). The RTL of
the last column is that of commit 2361b8d (synthesis inputs 857c686e00).

==========================  ==================  ===============  ===============  ===============
Figure                      Top logic fenced    Stations fenced  Chains along     Final
                                                                 the die
==========================  ==================  ===============  ===============  ===============
WNS / TNS (ps)              -14,085 / -17.4e6   -201.9 / -201.9  +43.5 / 0        +49.0 / 0
hold WNS (ps, no tree yet)  -7.4                -9.4             -9.4             -6.1
global placement overflow   0.0976              not kept         not kept         0.0947
standard cells (um2)        not kept            not kept         not kept         2,314
early sign-off              not run             not run          sdc failed       PARTIAL, passed
==========================  ==================  ===============  ===============  ===============

The partition paths are timed by views of placed partitions with ideal
clocks, so the top's slack is an estimate until the partitions have their
clock trees. Hold, the clock tree and routing of the top were not run. The
M8 and M9 mesh is uniform, not yet denser over the SRAM rows, and no IR-drop
analysis was run.
