==============================================================================
Dahlonega-PRACH integration notes
==============================================================================

.. sectnum::

Placement in the chip
=====================

The block is a 5:1 rectangle with its long axis east-west, squeezed between
the beamformer to the north and the uplink controller to the south. From
west to east it holds slices 0 to 3 and the detector, with a top logic region
at the east end for the report queue and the ring hub.

Pins
====

The pins are placed as follows.

====================================  ============================================
Pins                                  Edge and position
====================================  ============================================
smp0 to smp3                          north edge, each group straight above its
                                      slice
rpt, ring_in, ring_out, ring_clk,     south edge, within 100 um of the east end
ring_rst_n
clk, rst_n, scan_en, test_mode        middle of the south edge
scan_in, scan_out                     south edge, each partition's chains below
                                      that partition
====================================  ============================================

Clock entry
===========

clk enters at the middle of the south edge and runs as a trunk in the south
channel to each partition's clock pin, balanced against the partitions'
insertion delays. ring_clk enters near the east end and clocks only the ring
side of the hub. The two clocks are asynchronous, and every signal between
them crosses in the hub through a synchronizer or a Gray-pointer FIFO.

Resets
======

rst_n and ring_rst_n are asserted asynchronously and released synchronously
inside the block. rst_n must be held low for at least 64 clk cycles and
ring_rst_n for at least 16 ring_clk cycles. While the logic behind a port is
in reset, the port accepts no transfer.

Power
=====

Power enters from the bump array above the block. Each rail's bumps are 50 um
apart on 16 um pads, and the block's M9 straps lie under the pads. The block
uses M1 to M7 for signals and M8 and M9 for the power mesh. The static IR
drop of the block, taken with feed points on the M9 straps under each pad,
is within 3% per rail.

Scan
====

The block has 20 scan chains, each with its own scan_in and scan_out bit.
Chains 0 to 15 lie in the slices (four each, slice 0 first), chains 16 and 17
in the detector, chain 18 holds the top's clk flops and chain 19 its ring_clk
flops. In shift mode scan_en and test_mode are held at 1 and both clocks run
at 10 ns. The reset synchronizers are not in any chain.
