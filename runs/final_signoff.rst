==============================================================================
Final sign-off build
==============================================================================

Every level was built from an empty build folder by ``make signoff
THREADS=6 SIGNOFF_FLAGS="--record -j 6"`` on a clean checkout of commit
cd4f36f, which adds the ECO stage's port buffers (commit ef6acd1) to the
closure build of run record Closure build. The whole target took 102
minutes: 10 for the layouts of all three levels, then the detector's and
the slice's sign-off runs beside the project's own checks, then the top's
run (52 of its 59 minutes in DRC). The checkout stood outside the folder
that holds the locked limits, so the command's lock check read N/A in these
runs; ``signoff run signoff/prach_top.toml --only lock`` on the same commit
in the project's own folder passed (2 of 2 items).

1. Verdicts of commit cd4f36f
=============================

.. code::

   SIGNOFF PASS prach_detector: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS prach_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL prach_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The slice's port buffer miss of the closure build is gone (electrical 13 of
13), and so is the port skew miss (clocks 10 of 10). The project's own
checks all passed (equivalence, scan shift at every level, flat timing, the
IR models of every level and the bump feed list).

2. Hold at the top
==================

The top failed one hold endpoint by 0.4 ps, at FF in both modes:

.. code::

   fail hold/func/FF: -0.000398 ns (at least 0), u_station_rsp0_s1.bus_out[4]$_DFF_P_/QN
        to u_station_rsp1_s1.bus_out[8]$_DFF_P_/SI; 1 of 7718 endpoints miss

The path is a scan hop between two stations in the channel between slices
0 and 1, whose flops hang on two leaves of the top's tree 45 ps apart. The
flow had read it at +3.47 ps after its ECO, which keeps 2 ps of hold. The
flow's timing of the same layout with the sign-off command's FF extraction
read in place of its own gave -0.41 ps, so the difference is the
extraction: sign-off's puts the two leaves' arrivals 11 and 15 ps later
(266.4 against 255.5 ps, 311.3 against 296.5 ps), and the skew between them
grows by 4 ps. The partitions' flow hold reads at or below sign-off's
(slice +4.3 against +7.4 ps, detector +9.0 against +9.1 ps).

Commit ea22dd8 makes the ECO's hold repair keep 8 ps at the top, and 2 ps
in the partitions as before. A trial on a copy of this build rebuilt every
level from the ECO stage on: the partitions' final netlists and DEF came
out byte for byte the same, and the top's worst paths moved as follows.

============================  ==============  ==============
Figure                        cd4f36f         ea22dd8
============================  ==============  ==============
Top, flow after ECO           +29.5 / +3.5    +29.5 / +10.4
Flat timing, func SS / FF     +14.54 / +3.47  +14.54 / +7.25
Flat timing, shift SS / FF    +6,450 / +3.47  +6,440 / +7.25
Sign-off hold, top, FF        -0.4            +5.9
============================  ==============  ==============

The top's sign-off run was then made on that build at commit ea22dd8, with
``--record``, beside copies of the partitions' runs of commit cd4f36f, and
``make own-checks`` followed (all nine checks passed). That run passed every
check but levels:

.. code::

   fail prach_slice: no run of its own has judged this GDS; see 'signoff help levels'

The trial had written the partitions' streams again, and a stream carries
the date of its writing in its library and structure headers. With those
dates set to zero the trial's and the first build's streams of both
partitions have the same SHA-256, so the layouts are the same. The
partitions' streams of the first build, which their runs had judged, were
copied into the trial's folder, and the top's run was made again with
``--record`` (SIGNOFF PASS prach_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record). The release runs build every level from an empty
folder and judge the partitions' own streams.

3. Results
==========

The table gives the figures of this build: the slice and the detector from
commit cd4f36f, the top from commit ea22dd8. Flow figures are setup at SS
and hold at FF after the ECO stage, on the flow's extraction; sign-off
figures are the command's.

=================================  ==========================================
Figure                             Final sign-off build
=================================  ==========================================
Slice, flow after ECO              +7.5 / +4.3 ps
Detector, flow after ECO           +6.4 / +9.0 ps
Top, flow after ECO                +29.5 / +10.4 ps
Router markers, every level        0
Sign-off slack, slice              setup +26.7 ps, hold +7.4 ps
Sign-off slack, detector           setup +6.6 ps, hold +9.1 ps
Sign-off slack, top                setup +30.7 ps, hold +5.9 ps
Flat timing, func SS / FF          +14.54 / +7.25 ps
Sign-off IR, slice VDD / VSS       0.425% / 0.468% (share 0.5%)
Sign-off IR, detector VDD / VSS    0.373% / 0.385% (share 0.5%)
Sign-off IR, top VDD / VSS         2.185% / 2.284% (limit 2.5%, fed at the bumps)
IR model, slice VDD / VSS          0.295% / 0.314%
IR model, detector VDD / VSS       0.279% / 0.249%
IR model, top grid VDD / VSS       1.257% / 1.376%
Worst sum at a partition pin       0.630% (limit 3%)
Utilization, placed / final        slice 60.6% / 63.0%, detector 64.8% / 64.8%
SLVT share, final                  slice 20.7%, detector 7.2%, top 10.6%
Power at TT, workload              slice 176.0 mW, detector 28.7 mW, top 741.1 mW
Die                                942.52 x 188.46 um, 177,630 um2, aspect 5.0011
Bench on RTL and final netlists    18 rescan cycles, 2,319 ns report latency,
                                   8,192 cycles x 1 lane, every level
Slice sign-off                     SIGNOFF PASS
Detector sign-off                  SIGNOFF PASS
Top sign-off                       SIGNOFF PASS
=================================  ==========================================

The bench figures are the same in the sign-off command's bench runs on the
RTL and in its gate-level runs of the synthesis and final netlists of every
level (workload, seeds 1 to 3 and all ones). The coverage and mutant
figures of these runs are in the tests' README.

The following pictures show the routed slice and detector of this build
(``flow/picture.tcl`` on each final database, supply straps hidden, reduced
in size). The README shows the top.

.. image:: ../doc/images/prach_slice_routed.png
   :alt: Routed slice: 16 profile SRAMs in rows along the north and south edges, the lane SRAMs in the middle

.. image:: ../doc/images/prach_detector_routed.png
   :alt: Routed detector: three SRAMs in a column east of the logic

Not checked here: the equivalence of the layout netlists is proved at each
level on its own (``make equiv``); DRC is judged on the deck's sampled
windows (76 of the slice's 378, 36 of the detector's 72, 361 of the top's
1,805), without the markers of the rules that stock blocks break too; LVS
traces the metal to the cells' pins without device extraction; paths
through the SRAMs rest on their typical-only timing with a 10% derate.
