==============================================================================
Release 1.2
==============================================================================

Release 1.2 keeps release 1.1's RTL and layouts: release 1.0's slices and
top, rebuilt from commit f4f9d8c by ``make base``, and the detector's
functional patch (run record Detector patch). It adds the sign-off bench's
answer time-out run, a test and a proof for two mutant survivors, CI in
lanes with the simulator's Verilator mode, and run record Power breakdown.

1. Record build
===============

A clean checkout of commit 818fe32, with an empty build folder, ran

.. code::

   make signoff THREADS=6 SIGNOFF_FLAGS="--record -j 8"

The target took 66 minutes 29 seconds. The checkout stood beside the
folder of the locked limits, so the lock check ran at every level.

.. code::

   SIGNOFF PASS prach_detector: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS prach_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks:

.. code::

   PASS  answer-runs
   PASS  unit-tests
   PASS  top-unchanged
   PASS  frozen-table-check
   PASS  equiv
   PASS  scan-sim-slice
   PASS  scan-sim-detector
   PASS  scan-sim-top
   PASS  flat-timing
   PASS  ir-slice
   PASS  ir-detector
   PASS  ir-top
   PASS  bump-sources

The runs wrote runs/signoff.csv again, and its content equals release
1.1's, since the layouts are the same and the file holds no coverage or
mutant figure. The detector's frozen check passed 6 of 6 items with
cells_added 799, cells_removed 300, cells_resized 0, cells_moved 0 and
nets_rerouted 1,851, and the top's 3 of 3. ``make integration-tables``
then wrote the tables of the integration notes from this build. Against
release 1.0's build they move only where the detector's patch moved them
(flat timing func setup +14.54 to +11.14 ps, the detector's registers 4,093
to 4,131, its power 28.7 to 28.8 mW and the top's 741.1 to 741.2 mW).

2. Tests of the release
=======================

The sign-off benches ran the 12 entries at every level on the RTL and on
the synthesis and final netlists, now with answer_timeout folded into the
entry of root_change and timer_restart into that of late_error. The bench
figures are release 1.1's (rescan 18 cycles, report latency 2,319 ns,
repetition 8,192 cycles with one lane), and ``make answer-runs`` measured
the longest legal waits again at 270 cycles (STREAM) and 81 (CANCEL).

==============  ======  ========  ==============  ==============  ======================
Level           Lines   Branches  Mutants (all)   Mutants (ctrl)  Survivors
==============  ======  ========  ==============  ==============  ======================
prach_top       99.04%  97.48%    26 of 30        18 of 20        21, 24, 25, 30, 93, 98
prach_slice     99.26%  98.36%    27 of 30        20 of 20        14, 18, 19
prach_detector  98.92%  96.53%    30 of 30        18 of 20        96, 99
==============  ======  ========  ==============  ==============  ======================

Against release 1.1's record build the detector gained 1.69 points of
lines and 1.49 of branches, and the top 0.64 and 0.63. The top's mutant
108 is caught by timer_restart. The top's 25 (the master's tag bit), 93
(the hub's answer time-out), the slice's 14 and the detector's 99 have
finished proofs; the others are listed in the tests document with their
latest attempts. The detector stays below 99% of lines and 97% of
branches, and the tests document names each of its 9 lines and 14
branches that no entry reaches.

3. Release runs
===============

Release 1.2 is commit c24cebc, which adds the integration tables of the
record build and documents to commit 818fe32. A clean checkout of it, with
an empty build folder, ran

.. code::

   make signoff THREADS=6 SIGNOFF_FLAGS="--release -j 8"
   make handoff handoff-check THREADS=4

``make signoff`` took 81 minutes 40 seconds, and the hand-off views 43
seconds. The checkout stood beside the folder of the locked limits.

.. code::

   SIGNOFF PASS prach_detector: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS prach_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_top: 31 passed; not applicable: antenna, rebuilt, faults

Each run passed its lock check (2 of 2 items) and its record check (18 of
18 items at the detector, 19 of 19 at the slice, 21 of 21 at the top). The
detector's frozen check passed 6 of 6 items and the top's 3 of 3. The
project's 13 own checks passed as in the record build, and so did
``make handoff`` and ``make handoff-check``.

4. Hand-off views against release 1.1
=====================================

``python3 scripts/compare_views.py`` on the hand-off folders of the release
1.1 and release 1.2 release builds, which compares streams with their date
headers set aside and every other file byte for byte, found all 27 files
the same: the three streams, the three abstracts, the nine timing views,
the three netlists, the three extractions and the six constraint files.

5. CI
=====

``.ci/run`` on a clean clone of commit c24cebc, with its full history,
took 18 minutes 15 seconds (1,095 s), while the top's sign-off run of
section 3 shared the machine. The checks ran in three lanes.

.. code::

   PASS  model (12 s)
   PASS  bench_prach_top (986 s)
   PASS  bench_prach_slice (133 s)
   PASS  bench_prach_detector (144 s)
   PASS  answer_runs (37 s)
   PASS  unit_tests (4 s)
   PASS  flow (1018 s)
   PASS  flat_timing (71 s)
   8 passed, 0 failed, 1090 s

The top's bench with its mutants and the layouts' lane are now the two
longest, side by side. Before the lanes, the checks ran one after another
and the answer runs built the bench with Verilator's own C++ build, which
took 10 minutes 12 s against 46 s with the simulator's Verilator mode; the
CI service gave 2,004 s for commit eeede07. A shallow clone without
release 1.0's commit was seen to fail:

.. code::

   done  flow, failed: commit f4f9d8c62e5d80d48058ed2119bc5865862ccc16 (release 1.0) is not in this checkout's history, so the layouts can't be built: fetch the whole history
   done  flat_timing, failed: no layouts to time (see flow)

6. Not checked
==============

- The CI time was measured on this machine with another run beside it, not
  on the CI service.
- The shallow clone's run was stopped after its layout lane had failed;
  its other lanes were not waited for.
- The mutant survivors of section 2 without a finished proof stay open.
