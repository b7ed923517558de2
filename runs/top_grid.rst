==============================================================================
Top grid
==============================================================================

The top was rebuilt from its power grid stage to the GDS, on the partitions,
views and partition sign-off runs of the sign-off build (commit 4f22ece),
which were not rebuilt. The grid is that of commit 2fc9b75 and the feed of
the sign-off IR check that of commit f01ad10.

1. Cause
========

The sign-off IR check of the sign-off build read 5.07% at the top, fed over
every M9 strap as an ideal source. Fed at the plan's bumps instead (a first
feed list, at the crossings of each rail's M8 and M9 straps under each pad),
the same layout read more.

.. code::

   fail drop/VDD: 7.2514 % (at most 2.5), 50.8 mV at u_slice1 (322.902, 98.541)
   fail drop/VSS: 6.1993 % (at most 2.5), 43.4 mV at u_slice3 (751.446, 98.157)

The check's solver takes each partition's whole current at the middle of
each of its M6 supply pins. Two parts of the grid then carried most of the
drop.

- The pins' own metal (1.3 ohm/um) carried about 4 mA each way to the top's
  nearest M7 straps, up to 5.5 um from the middle, through a V6 array of six
  cuts (1.4 ohm). The current report of the sign-off build put 29 of the
  35.5 mV there.
- A slice's 250 mA then entered the top grid along one line, through the
  middles of its pins (x = 108.6, 322.9, 537.2 and 751.4 um), and only M8
  carries current east and west, to the bumps' columns 50 um apart. The
  slices farthest from a column of a rail read the most: u_slice2 lies
  21.5 um from the nearest VDD column, u_slice0 25 um from both VSS columns.

2. Fix
======

- Each partition, found in the database as a block instance, has a grid of
  its own. Its M7 straps, 0.544 um wide and 0.096 um apart, take the two
  rails in turn (1.28 um apart for each rail) across the whole partition,
  with a VDD strap on the middle of its supply pins. They reach the M6 pins
  with the V6 cut pitch of 0.34 by 0.08 um and M8 with full via arrays. The
  top routes no signal over a partition, so no track that it uses is taken.
  The top's own M7 straps stay 10.8 um apart in the channels and stop at the
  partitions.
- M8 and M9 straps stay 1.8 um wide and stand 1.0 um apart (the deck's least
  spacing of long edges), 5.6 um apart for each rail instead of 7.2 um, so
  each rail covers about a third of each layer.
- The sign-off configuration of the top gives the check its feed points:
  each rail's bumps 50 um apart on 16 um pads, placed as in the project's
  bump feed model, each feeding the rail's M9 straps under it at eight
  points 2 um apart. ``scripts/bump_sources.py`` writes them from the routed
  DEF (1,320 points on VDD and 1,760 on VSS).

The grid was chosen with trials of the check's solver on the power grid
stage of the top, with the partitions' power alone (174.8 mW for each slice
and 28.3 mW for the detector, from their sign-off runs), the kit's
resistances and the final feed list of each grid. These trials ran outside
the repository and are not kept. The following table gives the worst drop
of each trial. The taken grid, rebuilt and routed, read the same drops in
the sign-off check (15.2 and 15.9 mV).

==============================================  ===================  ===================
Grid of the top                                 VDD (mV, at)         VSS (mV, at)
==============================================  ===================  ===================
sign-off build                                  49.2, u_slice2       42.4, u_slice3
seven M7 straps at each middle, M8 and M9 7.2   27.8, u_slice2       23.1, u_slice3
M7 1.28 apart over partitions, M8 and M9 7.2    18.9, u_slice2       17.1, u_slice3
as above, M8 5.6                                16.4, u_slice2       15.3, u_slice3
as above, M8 and M9 5.6 (taken)                 15.2, u_slice2       15.9, u_slice0
taken grid, M8 2.0 wide and 6.0 apart           18.2, u_slice2       19.2, u_slice0
==============================================  ===================  ===================

The last trial read more than the taken grid although its M8 covers more of
the layer. It was not examined further.

3. Results
==========

The sign-off IR check of the top passes
(``signoff run signoff/prach_top.toml --only ir -j 4``). The following
lines are its verdict and the two items of its report.

.. code::

   PASS  ir           2 of 2 items passed, 759 s
           note: static, with ideal supplies: VDD at the 1320 points of power.sources; VSS at the 1760 points of power.sources
   drop/VDD  pass  2.1706 % (at most 2.5), 15.2 mV at u_slice2 (537.174, 98.541)
   drop/VSS  pass  2.2686 % (at most 2.5), 15.9 mV at u_slice0 (108.63, 98.157)

Its solver read 736 mW (``Total power : 7.36e-01 W``), so each partition
counted with the power of its own sign-off run. The following table gives
the top before and after. The flow's figures are after the ECO stage (SS
setup, FF hold, the kit's extraction).

=====================================  ==========================  ==========================
Figure                                 sign-off build              this run
=====================================  ==========================  ==========================
sign-off IR, every M9 strap a source   5.07% VDD                   not run
sign-off IR, bump feed                 7.25% VDD, 6.20% VSS        2.17% VDD, 2.27% VSS
                                       (first feed list)
bump feed model, top grid              1.44% VDD, 1.21% VSS        1.32% VDD, 1.29% VSS
bump feed model, most at a partition   1.94% (VDD, u_slice1)       1.23% (VDD, u_slice0
                                                                   and u_slice3)
setup WNS (ps)                         +30.5                       +27.5
hold WNS (ps)                          +9.3                        +8.9
global-route overflow (tracks)         23                          19
router markers                         0                           0
sign-off setup, SS (ps)                +29.5                       +26.1
sign-off hold, FF (ps)                 +6.5                        +8.9
sign-off routing, grid                 pass                        pass
=====================================  ==========================  ==========================

The sign-off figures of this run are from
``signoff run signoff/prach_top.toml --only timing,routing,grid,ir -j 4``,
in which every check passed (0 router markers, shorts and opens, both
supply nets connected and fed). The deck's DRC (``--only drc``) passed on
361 of the die's 1,805 windows, as the command draws them. It left 1,456,913
markers in the rules that stock blocks break too, which it does not judge,
against 382,891 in the sign-off build: 1,183,359 of them are V7.M8.AUX.2 and
66,831 V6.M7.AUX.2, one per cut of the new via arrays.

The project's checks of the top passed on the new layout: the placement and
routed report checks and conformance (``make check-top``,
``make routed-check-top``), equivalence of the synthesis and layout
netlists (``make equiv-top``), scan shift through its 20 chains
(``make scan-sim-top``) and flat timing (``make flat-timing``: func setup
+1.61 ps at SS and hold +7.42 ps at FF, shift setup +6,513.6 ps). The
command's LVS (metal and vias traced to the cells' pins, since the kit has
no LVS deck) and its 24 gate-level runs passed too (``--only lvs,gatesim``).

The bump feed model is ``make ir-top``, with the partitions' results of
``make ir-slice`` (0.894% VDD, 0.827% VSS, open as before) and
``make ir-detector`` (0.365% VDD, 0.335% VSS). Its worst VSS pin now lies on
a port buffer in the strip north of u_slice0 (8.10 mV at 105.68, 186.30 um),
where the top's M7 straps are short pieces between the partitions and the
die edge. No VSS strap of M8 crosses that strip, which the power grid
stage reports as a channel left without a VSS strap on M7. Those cells are
fed over their M2 rails from the straps in the channels.

``make ir-slice`` reran the slice's layout stages from its power grid stage,
since their hashes hold ``flow/pdn.tcl``. The slice's final DEF came out the
same as the sign-off build's (same SHA-256), and its GDS and views were not
rebuilt. The top's stages were rebuilt with the partitions' views held
(``make -o`` on their abstracts and slow views).

4. Open items
=============

The sign-off command's checks of the top that this run did not repeat
(design, bench, coverage, mutants, power and the rest) were last run on the
grid before this one, so the top has no whole sign-off run on it.

The project's bump feed model of a partition (``make ir-slice``,
``make ir-detector``) still feeds each pin at the top's M7 straps as they
stood before, 10.8 um apart, where they now stand 1.28 um apart for each
rail, so its figures do not follow the new grid.

The margin of the sign-off IR check is 1.6 mV on VSS. Its feed list and the
project's bump array are placed from the first VDD M9 strap, so a change of
the M9 straps moves the bumps against the slices (0.8 um in this run), and
the slices that lie between two columns of a rail read the most.
