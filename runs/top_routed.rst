==============================================================================
Top routed
==============================================================================

The top was taken through global and detailed routing on the views of the
routed partitions, after the fixes below (build folder ``flow4``). The
partitions were rebuilt with the new port budgets, port buffers and grid.

1. Cause
========

The first routed top (run "top, routed views") ended with 30,101 tracks of
overflow. Its congestion report put most of it on the stream nets of
u_slice0 in the 1 um strip between the slices and the north edge and over
the slices, where the top owns M7 alone.

.. code::

   violation type: Horizontal congestion
       srcs: net:net10188 ... net:smp0_data[0] net:smp0_data[10] ...
       comment: capacity:41 usage:63 congestion:22
       bbox = (100.3200, 185.2500) - (100.8900, 186.3000) on Layer -

Each stream port of the top fed a chain of hold buffers
(``smp0_data[10] -> hold10985``), which could only be placed in a channel or
the south channel, so every stream bit ran down and back up across a slice.
The hold padding came from the stream budget of the slice: the slice took a
stream input as arriving 30 ps after the mean clock and left its padding to
the top, whose only cells lie far from the pins. The top's tree also hung each
partition's clock pin on a leaf like an SRAM, so the partitions' registers
were not balanced against the top's.

2. Fixes
========

- The slice's stream ports take the specification's 240 ps and 10 ps of pin
  stub with an earliest arrival of 0, and the station-fed inputs 300 ps, so
  hold padding sits inside the partitions (plan, Port budgets).
- The tree keeps the partitions' clock pins and balances them by the
  insertion delay of their timing views. Only the SRAMs leave the tree while
  it is built.
- A 2.16 um strip of rows above the partitions holds a buffer for every
  stream port beside its pin, so that the top's hold repair and the port
  buffer of each chip port have room there. Without it the sign-off run of
  the top, which times the partitions by their views, found 314 ports that
  met a partition pin with no buffer.
- Partition origins lie on a 0.576 by 0.192 um grid, the common multiple of
  the pin layers' pitches, and the detector is 1.62 um taller so that its bus
  pins share the slices' M6 tracks (the bus conformance check had found them
  one track apart).
- The scan ports of the top lie straight below the partition pins that they
  feed, and a 4.32 um strip west of u_slice0 holds the tie cells of its
  unused west inputs.
- Partition ports meet a buffer, scan_en and test_mode get buffer trees, and
  the partitions' M5 straps stand 2.7 um apart.

3. Results
==========

The following table gives the top before and after, from the flow's own
reports (SS setup, FF hold, with the partitions' slow and fast views).

=======================  ==================  ==================
Figure                   routed views        this run
=======================  ==================  ==================
global-route overflow    30,101 tracks       19 tracks
router markers           7,034               0
setup WNS (ps)           -226.3              +25.2
hold WNS (ps)            -47.6               +9.0
=======================  ==================  ==================

Flat timing (``make flat-timing``) read the top's final netlist with its
extraction and every partition's netlist with its extraction by instance.

The following table gives the four sessions (commit 11a4878, build folder
``flow4``). No endpoint fails.

=====  ======  ================  ===============
Mode   Corner  Setup WNS (ps)    Hold WNS (ps)
=====  ======  ================  ===============
func   SS      +2.99             +24.06
func   FF      +161.76           +8.60
shift  SS      +6,488            +24.06
shift  FF      +6,679            +8.60
=====  ======  ================  ===============

Before the stream inputs of the slice allowed 25 ps of skew to the block's
mean, flat timing failed hold at FF by 9.7 ps on 59 stream inputs of
u_slice0, whose registers the top's tree clocks later than the mean over the
block. In shift mode, the reset synchronizers failed removal by 55 ps until
the shift constraints held both resets released, as the tester does.

The partitions' own routed figures of the same build are setup +1.5 ps and
hold +8.6 ps for the slice and +4.7 and +8.8 ps for the detector, with no
router marker.

4. Open items
=============

The top's own reports still see the stream inputs of the slices
with less hold margin than flat timing does, because the mean clock arrival
of the top alone lies earlier than that of the partitions' registers. The
sign-off run of the top times it the same way, so its result is recorded in
the README with the sign-off figures. The static IR drop of the slice
(0.93% at TT) stays above its 0.5% share.
