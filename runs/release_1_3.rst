==============================================================================
Release 1.3
==============================================================================

Release 1.3 gates the SRAM clocks and the clocks of enabled register sets
(power plan), and lays the slice and the detector out again from their RTL
on release 1.2's floorplans and pins. The top is release 1.0's layout,
rebuilt from commit f4f9d8c by ``make base``, and release 1.2's detector is
rebuilt from commit c24cebc by ``make release-1-2`` as the start of the
detector's frozen check. Run record Power recovery gives the power, timing
and other figures of its record build.

1. Record build
===============

A clean checkout of commit a17de22, with an empty build folder, ran

.. code::

   make signoff THREADS=6 SIGNOFF_FLAGS="--record -j 8"

from 13:02 to 14:21 (79 minutes). The sign-off command passed at every
level, and the runs wrote runs/signoff.csv again.

.. code::

   SIGNOFF PASS prach_detector: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top: 30 passed; not applicable: antenna, rebuilt, faults, record

Of the project's 13 own checks, equiv failed at the top, because the job
asked for synthesis hints that release 1.0's top does not have. Commit
bb918b4 fixed the job, and the release runs below passed it. The other 12
passed. ``make integration-tables`` then wrote the tables of the
integration notes from this build, after commit f693451 taught its script
to pass over the release 1.2 layout that the detector's frozen check
records.

The following table gives runs/signoff.csv against release 1.2's, for the
figures that moved.

==============  ======================  ============  ============
Level           Figure                  Release 1.2   Release 1.3
==============  ======================  ============  ============
prach_slice     power_mw                176.028       103.364
prach_slice     setup_slack_ns          0.026722      0.022683
prach_slice     hold_slack_ns           0.007413      0.006754
prach_slice     synth_cells             74,884        71,347
prach_slice     cell_area_um2           14,328.8      14,331.7
prach_detector  power_mw                28.8186       16.2443
prach_detector  setup_slack_ns          0.006114      0.000437
prach_detector  hold_slack_ns           0.008913      0.008961
prach_detector  synth_cells             14,214        14,196
prach_detector  cell_area_um2           2,823.08      2,845.67
prach_top       power_mw                741.234       437.997
prach_top       setup_slack_ns          0.030692      0.021583
==============  ======================  ============  ============

2. Release runs
===============

Release 1.3 is commit bfb9753, which adds runs/signoff.csv of the record
build to commit a17de22 with the commits between them, none of which
changes the RTL, the flow or the constraints. A clean checkout of it, with
an empty build folder, ran

.. code::

   make signoff THREADS=6 SIGNOFF_FLAGS="--release -j 8"
   make handoff handoff-check THREADS=4

from 14:21 to 15:38 (76 minutes 50 seconds for ``make signoff``). The
hand-off targets ran at 14:35, beside the sign-off runs, once the final
databases and views of every level were built; they read those and nothing
that the sign-off runs write. The checkout stood beside the folder of
the locked limits, so the lock check ran at every level.

.. code::

   SIGNOFF PASS prach_detector: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_top: 31 passed; not applicable: antenna, rebuilt, faults

Each run passed its lock check (3 of 3 items), its frozen check (3 of 3)
and its record check, which compares the run's figures with runs/signoff.csv
(18 of 18 items at the detector, 19 of 19 at the slice, 21 of 21 at the
top). The power goals passed at every level (slice 103.4 mW, detector
16.2 mW, top 438.0 mW).

The project's own checks:

.. code::

   PASS  answer-runs
   PASS  unit-tests
   PASS  ungated-check
   PASS  top-unchanged
   PASS  equiv
   PASS  scan-sim-slice
   PASS  scan-sim-detector
   PASS  scan-sim-top
   PASS  flat-timing
   PASS  ir-slice
   PASS  ir-detector
   PASS  ir-top
   PASS  bump-sources

``make handoff`` and ``make handoff-check`` passed. The check read the
streams and abstracts back, and the clock-to-output of one registered port
of each level fell from the slow corner to the fast one: smp_ready of the
slice 384.7, 287.0 and 234.2 ps, rep_valid of the detector 220.0, 164.0 and
134.5 ps, and rpt_valid of the top 568.1, 428.7 and 352.6 ps.

3. Hand-off views against release 1.2
=====================================

``python3 scripts/compare_views.py`` on the hand-off folders of the release
builds of commits c24cebc and bfb9753, which compares streams with their
date headers set aside and every other file byte for byte, gave the
following.

==============================  ==========================================
Same                            Changed
==============================  ==========================================
the three abstracts (LEF), the  the three streams, the nine timing views,
top's netlist, extraction and   the partitions' netlists, extractions and
both constraint files           constraint files
==============================  ==========================================

The abstracts are equal by content, so the partitions keep release 1.2's
pins and outline, as their frozen checks found. The partitions'
constraint files of the hand-off change because the reference register
that their port budgets name, at the mean clock arrival, is another one.

The following table gives the change of each kind of timing arc from
release 1.2's views to release 1.3's at the slow corner, in ps, over the
arcs of each view (every arc of one view has its match in the other).

==========  =====================  =====  =======  ======  =======
View        Arc                    Arcs   Least    Mean    Most
==========  =====================  =====  =======  ======  =======
slice       max_clock_tree_path    1      +50.48   +50.48  +50.48
slice       clock to output        93     -7.89    +11.00  +37.93
slice       setup                  166    -63.18   -12.47  +52.93
slice       hold                   166    -38.01   +18.64  +59.84
slice       feedthrough            176    -52.10   +24.10  +68.35
detector    max_clock_tree_path    1      +26.90   +26.90  +26.90
detector    clock to output        123    +0.31    +17.46  +33.45
detector    setup                  248    -50.96   -11.11  +2.48
detector    hold                   248    -7.08    +14.09  +40.73
top         clock to output        90     0.00     +5.46   +39.16
top         setup                  348    -63.21   -6.68   +53.12
top         hold                   346    -31.86   +14.09  +59.73
==========  =====================  =====  =======  ======  =======

At the fast corner the slice's clock tree path grew by 23.99 ps and the
detector's by 6.50 ps, and their hold requirements by at most 24.63 and
21.54 ps. The top's views change only through the partitions inside them.
The top's own sign-off runs (setup +21.6 ps, hold +5.9 ps) and flat timing
across the levels (func setup +7.71 ps, hold +6.78 ps) passed with these
views and netlists.

4. CI
=====

``.ci/run`` on a clean clone of commit 2b007aa, with its full history and
an empty home folder, took 16 minutes 22 seconds (982 s) from 15:42, with
no other run on the machine. Commit 2b007aa is release 1.3 with the
documents, the integration tables, CI's check for release 1.2's commit and
signoff/pending added. The checks ran in three lanes.

.. code::

   PASS  model (9 s)
   PASS  bench_prach_top (977 s)
   PASS  bench_prach_slice (105 s)
   PASS  bench_prach_detector (121 s)
   PASS  answer_runs (29 s)
   PASS  unit_tests (4 s)
   PASS  flow (626 s)
   PASS  flat_timing (69 s)
   8 passed, 0 failed, 977 s

The layout lane now lays the slice and the detector out from their RTL and
rebuilds release 1.2's detector beside release 1.0's layouts, and took
626 s against 1,018 s for release 1.2 beside a sign-off run. Its routed
check of the detector printed the listed item:

.. code::

   PENDING: prach_detector_setup: setup slack -2.3 ps, listed in signoff/pending

The top's bench with its mutants is the longest lane. The CI service's own
time for this release is not yet known.

5. Not checked
==============

- The record build's equivalence check of the top failed on the job, not on
  the netlists. The release runs passed it.
- The flow's own routed check of the detector reads -2.3 ps on ten output
  ports, where sign-off reads +15.8 ps or more. signoff/pending lists it
  (run record Power recovery, section 10).
- The mutant survivors without a finished proof stay open (tests document,
  sections Mutant proofs and Known weaknesses).
