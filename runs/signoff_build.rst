==============================================================================
Sign-off build
==============================================================================

Every level was rebuilt from an empty build folder with
``make signoff THREADS=6 SIGNOFF_FLAGS="--record -j 6"`` at commit 4f22ece:
synthesis, the layout stages with the ECO repair, fill, GDS and the
partitions' views, then the project's own checks and the sign-off command
at every level. The same target was run again at commit e34d4cf, which adds
tests and changes no input of the flow, so no stage reran and only the
checks were repeated. The figures below are from that second run unless
noted. CI passed on commit e34d4cf in a fresh clone.

1. Cause and fix
================

The first build of the flow of commit c77be1f passed the project's own IR
model at the detector only. At the top, the bump feed model (plan, Static
IR drop) read 23.7 mV (3.76%) of drop in the top grid at the slices' M6
pins against the top's 2.5% share, and the sums with the partitions' own
drops reached 4.66% against the 3% limit of the specification.

.. code::

   Rail    Sources   Power (mW)  Drop (mV)   Drop %  Limit %  Verdict
   VDD          57       478.00      23.70    3.762     2.50  FAIL
   VSS          76       478.00      17.60    2.794     2.50  FAIL

The worst drops lay at the four slices, which draw most of the power.
The M8 and M9 straps were 1.6 um wide and 25 um apart, so each rail covered
6% of each layer, although no signal is routed above M7. The straps are now
1.8 um wide and 7.2 um apart (the deck allows 2 um at most). Routing and
timing of the top did not move by more than 2.3 ps, and the grid passed the
DRC deck of the sign-off run.

CI then failed the bus plan check at the top on one bit (cfg_data[9] to
u_slice0, u_slice1 and u_slice2 "passes no station"). Timing repair had
sized the inverter after the station register u_station_cfg_s2 up to the
clock inverter CKINVDCx20, which the check did not follow as an inverter. Both
conformance scripts now follow CKINV cells, and the check passes.

2. Results
==========

The following table gives the flow's own figures after the ECO stage (SS
setup, FF hold, the kit's extraction).

===========  =========  ==========  ===================  ===============  ==============
Level        Setup WNS  Hold WNS    Global-route         Router markers,  Slew and cap
             (ps)       (ps)        overflow (tracks)    antennas         misses
===========  =========  ==========  ===================  ===============  ==============
slice        +1.6       +7.7        82                   0, 0             0, 0
detector     +2.1       +7.4        1                    0, 0             0, 0
top          +30.5      +9.3        23                   0, 0             0, 0
===========  =========  ==========  ===================  ===============  ==============

The following table gives the project's own checks of the same build.

========================  ============================================================  =======
Check                     Figure                                                        Verdict
========================  ============================================================  =======
equivalence               every level's synthesis and layout netlists equal the RTL     pass
scan shift                slice 4 chains, detector 2, top 20 (82,892 scan flops)        pass
flat timing, func         setup +1.61 ps at SS, hold +7.42 ps at FF                     pass
flat timing, shift        setup +6,491 ps at SS, hold +7.42 ps at FF                    pass
IR model, slice           0.894% VDD, 0.827% VSS against the 0.5% share                 open
IR model, detector        0.365% VDD, 0.335% VSS                                        pass
IR model, top grid        1.437% VDD, 1.205% VSS against the 2.5% share                 pass
IR model, sum at pins     at most 1.94% (VDD, u_slice1) against 3%                      pass
SLVT share (final)        slice 15.9%, detector 8.0%, top 9.8% against 28%              pass
utilization (placed)      slice 61.0% (60%), detector 63.3% (64%), in CI                pass
conformance (placed)      bus plan, floorplan and scan targets at every level, in CI    pass
========================  ============================================================  =======

The project's IR model takes every clock gate open and an activity of 0.2 at
SS. Its worst slice pins lie on a cluster of gated-clock root buffers east
of the SRAM u_profile.g_sram[11] (x 175 to 180 um, y 30 to 48 um). The
sign-off command's IR check, with the activity of the workload run at TT,
read 0.47% on the same slice.

The following table gives the sign-off command's runs (report excerpts of
build/signoff/LEVEL/report.json).

===========  =============  ===========  ==========  =========  =========  ===============  ===============
Level        Verdict        Setup (ps,   Hold (ps,   IR drop    Power      Mutants (all,    Lines,
                            SS)          FF)                    (mW, TT)   control)         branches
===========  =============  ===========  ==========  =========  =========  ===============  ===============
slice        SIGNOFF PASS   +8.9         +5.7        0.47%      174.8      27/30, 17/20     99.25%, 98.33%
detector     SIGNOFF PASS   +3.3         +7.4        0.39%      28.3       30/30, 18/20     99.36%, 97.06%
top          SIGNOFF OPEN   +29.5        +6.5        5.07%      736.2      27/30, 17/20     99.20%, 97.71%
===========  =============  ===========  ==========  =========  =========  ===============  ===============

.. code::

   SIGNOFF PASS prach_detector: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS prach_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN prach_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The pictures of the routed slice and detector that stood here now show
the partitions of run record Final sign-off build, and are kept there.

The DRC runs covered 76 of the slice's 378 windows, 36 of the detector's
72 and 361 of the top's 1,805, as the command draws them, and did not judge
the markers of the rules that stock blocks break too. LVS traced the metal
to the cells' pins with no device extraction, because the kit has no LVS
deck. Mutant survivors of these runs are listed in the tests' README.

The top's run of the sign-off command failed its IR check at 5.07% (35.5 mV
at u_slice1). Its current report shows each partition's whole current
entering at the middle of each of its 32 M6 supply pins and running along
the pin to the top's nearest M7 straps.

.. code::

   M6,317.3680,95.8410,M6,322.9020,95.8410,4.020e-03
   M6,322.9020,95.8410,M6,328.1680,95.8410,4.069e-03
   FAIL  ir           0 of 2 items passed, 1014 s
           fail drop/VDD: 5.0691 % (at most 2.5), 35.5 mV at u_slice1 (322.902, 98.541)

About 4 mA runs each way through 5.5 um of the slice's own pin metal, which
gives 29 of the 35.5 mV. u_slice3, whose middle lies 2.1 um from a strap,
reads 26.7 mV on the same grid. The same check on the top with the earlier
M8 and M9 straps (a build in a scratch folder, with the partitions' runs
supplying their power) read 8.66%, so the denser straps lowered it too.
Run on that build without the partitions' own runs, so with only the
power that their timing views state, the check read 0.74%. The item
stands in signoff/pending as a fault of the command, and the project's bump
feed model, which spreads each partition's current over the vias into its
pins, stands in for it.

3. Open items
=============

The top's IR check of the sign-off command (above).

The slice's own IR model stays above its 0.5% share. Three changes have
lowered it (M5 straps at 2.7 um, strap pairs at the row ends beside the
SRAMs with the clock cells moved onto straps, and, in a trial build that
was not kept, row-end straps carried 1.08 um past the SRAMs, which read
0.741%). The last one moved the slice's output ports to -3.4 ps of setup in
the flow, so it was not taken.
