==============================================================================
Release 1.4
==============================================================================

Release 1.4 puts spare islands into every level and lays the slice, the
detector and the top out again from their RTL on release 1.3's floorplans
and pins. The start of every level's frozen check is rebuilt from history
by ``make start``: release 1.3's partitions from commit bfb9753 and its top,
which is release 1.0's layout, from commit f4f9d8c, each up to its power
grid. Run record Spare cells gives the islands, the timing, the power and
the other figures of its record build.

1. Record build
===============

A clean checkout of commit 9db1844, with an empty build folder, ran

.. code::

   make signoff THREADS=6 SIGNOFF_FLAGS="--record -j 8"

from 18:51 to 20:01. The top's sign-off run stopped at once (SIGNOFF
ERROR) on three files that a killed earlier build had written into its
folder after it was emptied. That folder was emptied again, and the top's
run alone was made on the same build from 19:28 to 20:01.

.. code::

   SIGNOFF PASS prach_detector: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top: 30 passed; not applicable: antenna, rebuilt, faults, record

All 17 of the project's own checks passed, among them the start of the
frozen tables against release 1.3's abstracts, the routed check's failure
with a tighter budget, and the spare cells of every level kept from
placement to the final layout. ``make integration-tables`` wrote the
tables of the integration notes from this build. The following table gives
runs/signoff.csv against release 1.3's, for the figures that moved.

==============  ======================  ============  ============
Level           Figure                  Release 1.3   Release 1.4
==============  ======================  ============  ============
prach_slice     power_mw                103.364       106.154
prach_slice     setup_slack_ns          0.022683      0.021608
prach_slice     hold_slack_ns           0.006754      0.006362
prach_slice     cell_area_um2           14,331.7      14,804.2
prach_detector  power_mw                16.2443       14.1888
prach_detector  setup_slack_ns          0.000437      0.002387
prach_detector  hold_slack_ns           0.008961      0.003905
prach_detector  synth_cells             14,196        13,438
prach_detector  cell_area_um2           2,845.67      2,803.49
prach_top       power_mw                437.997       447.728
prach_top       setup_slack_ns          0.021583      0.001907
prach_top       hold_slack_ns           0.005911      0.012247
prach_top       cell_area_um2           2,223.9       2,523.36
==============  ======================  ============  ============

2. Release runs
===============

Release 1.4 is commit 8aae7fb, which adds runs/signoff.csv of the record
build to commit 9db1844 with the commits between them. Those change
documents, the tools document, the power breakdown's script and the
spare picture's target, and none changes the RTL, the flow or the
constraints. A clean checkout of it, with an empty build folder, ran

.. code::

   make signoff THREADS=6 SIGNOFF_FLAGS="--release -j 8"
   make handoff handoff-check THREADS=4

from 20:02 to 21:07 (64 minutes 10 seconds for ``make signoff``), and the
hand-off targets then took 12 seconds. An earlier call of the hand-off
targets at 20:11, beside the sign-off runs and once every level's final
database and views were built, gave the same checks. The checkout stood
beside the folder of the locked limits, so the lock check ran at every
level.

.. code::

   SIGNOFF PASS prach_detector: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_top: 31 passed; not applicable: antenna, rebuilt, faults

Each run passed its lock check (3 of 3 items), its frozen check against
release 1.3's start (3 of 3) and its record check, which compares the run's
figures with runs/signoff.csv (18 of 18 items at the detector, 19 of 19 at
the slice, 21 of 21 at the top). The power goals passed at every level
(slice 106.2 mW, detector 14.2 mW, top 447.7 mW).

The project's own checks:

.. code::

   PASS  answer-runs
   PASS  unit-tests
   PASS  ungated-check
   PASS  start-check
   PASS  routed-check-bad
   PASS  spares-kept-slice
   PASS  spares-kept-detector
   PASS  spares-kept-top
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
slice 373.0, 278.2 and 227.4 ps, rep_valid of the detector 246.9, 184.8 and
151.1 ps, and rpt_valid of the top 515.9, 393.8 and 328.2 ps.

3. Hand-off views against release 1.3
=====================================

``python3 scripts/compare_views.py`` on the hand-off folders of the release
builds of commits bfb9753 and 8aae7fb, which compares streams with their
date headers set aside and every other file byte for byte, found the three
abstracts (lef/prach_slice.lef, lef/prach_detector.lef, lef/prach_top.lef)
the same, and every other view changed.

- The streams, netlists and extractions of every level change because
  every level is laid out again, with its islands.
- The timing views change with the new clock trees and port paths. The
  probes of the hand-off check moved from release 1.3's 384.7, 287.0 and
  234.2 ps to 373.0, 278.2 and 227.4 ps (slice, smp_ready), from 220.0,
  164.0 and 134.5 ps to 246.9, 184.8 and 151.1 ps (detector, rep_valid),
  and from 568.1, 428.7 and 352.6 ps to 515.9, 393.8 and 328.2 ps (top,
  rpt_valid), at the slow, typical and fast corners.
- The hand-off constraints change because they name the reference pin that
  each layout's clock tree gives the port budgets. The budgets themselves
  are unchanged.

4. CI
=====

``.ci/run`` on a clean clone of commit 744df99, the last commit before
this record, with an empty build folder and nothing else running on this
machine, took 924 seconds from 21:08 to 21:24 and passed all 8 of its
checks (``make test``: 920 seconds by its own tally). The layout lane,
with the start of the frozen tables rebuilt from history, took 445 seconds
and flat timing 60. The time on the CI service itself was not measured.
