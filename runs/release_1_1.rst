==============================================================================
Release 1.1
==============================================================================

Release 1.1 is release 1.0 with the detector patched for the answer
time-outs and the combiner's answer window (specification, section Answer
time-out; run record Detector patch). The slices and the top keep release
1.0's layouts, rebuilt from commit f4f9d8c by ``make base``.

1. Record build
===============

A clean checkout of commit 7df1dba, with an empty build folder, ran

.. code::

   make signoff THREADS=6 SIGNOFF_FLAGS="--record -j 8"

The target took 81 minutes: 8 for release 1.0's layouts, about 2 for the
detector's synthesis, patch, final stage and views and the top's stream,
then the project's checks beside the detector's and the slice's sign-off
runs, then the top's run. The checkout stood beside the folder of the
locked limits, so the lock check ran at every level.

.. code::

   SIGNOFF PASS prach_detector: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS prach_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks:

.. code::

   PASS  answer-runs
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

The runs wrote their figures to runs/signoff.csv, which commit 9c6eea1
commits. Against release 1.0's figures only the detector's move (cell area
2,769.6 to 2,823.1 um2, setup +6.6 to +6.1 ps, hold +9.1 to +8.9 ps, power
28.70 to 28.82 mW, 13,853 to 14,214 cells after synthesis, wire length
102,813 to 109,397 um) and the top's power (741.11 to 741.23 mW). The
slice's figures are release 1.0's.

The detector's frozen check passed with its figures cells_added 799,
cells_removed 300, cells_resized 0, cells_moved 0 and nets_rerouted 1,851.
The top's frozen check (ports, netlist and clock tree against the base's
netlist) passed, and ``make top-unchanged`` found the top's DEF, netlists
and extraction equal to the base's.

2. Earlier record runs
======================

The first record run, at commit 2eeaa5a, was stopped after its detector
and slice runs had failed:

.. code::

   FAIL  design       fail bench/inside: 13 places where the bench reaches inside the design
   FAIL  parasitics   fail SS: 100 of 17382 loaded nets have no or partial parasitics
   ERROR power        the parasitics do not fit the layout (net u_ctrl.answer_units\[4\]$_SDFFE_PP0P_ not found)
   ERROR size         files.synth: there is no file build/prach_slice/synth/prach_slice.v

Commit 7df1dba mends all three causes (run record Detector patch, section
Attempts): the fault runs moved out of the sign-off bench, the patch's new
names carry escaped brackets, and ``make signoff`` copies the base levels'
synthesis folders.

3. Tests of the release
=======================

The sign-off benches ran the 12 entries of the design descriptions at every
level, on the RTL and on the synthesis and final netlists (bench and
gatesim), with the figures of release 1.0 (rescan 18 cycles, report latency
2,319 ns, repetition 8,192 cycles with one lane). Coverage and mutants:

==============  ======  ========  ==============  ==============  ======================
Level           Lines   Branches  Mutants (all)   Mutants (ctrl)  Survivors
==============  ======  ========  ==============  ==============  ======================
prach_top       98.40%  96.85%    26 of 30        17 of 20        21, 22, 25, 30, 93, 98,
                                                                  108
prach_slice     99.26%  98.36%    27 of 30        20 of 20        14, 18, 19
prach_detector  97.23%  95.04%    30 of 30        18 of 20        96, 99
==============  ======  ========  ==============  ==============  ======================

The detector's and the top's coverage fell against release 1.0 (99.36% and
97.06% at the detector) because the sign-off bench does not reach the
answer time-out's logic, which only the fault runs of ``make answer-runs``
exercise. tests/README.rst gives each survivor's proof or reason.

4. Release runs
===============

Release 1.1 is commit 9c6eea1, which adds runs/signoff.csv of the record
build and documents to commit 7df1dba. A clean checkout of it, with an
empty build folder, ran

.. code::

   make signoff THREADS=6 SIGNOFF_FLAGS="--release -j 8"
   make handoff handoff-check THREADS=4

``make signoff`` built release 1.0's layouts from the repository's history,
the detector's patch and the top's stream, ran the project's own checks,
and ran the sign-off command at every level with ``--release`` and its own
``--out``. It took 81 minutes, and the hand-off views 42 seconds. The
checkout stood beside the folder of the locked limits.

.. code::

   SIGNOFF PASS prach_detector: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS prach_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_top: 31 passed; not applicable: antenna, rebuilt, faults

Each run passed its lock check (2 of 2 items) and its record check (18 of
18 items at the detector, 19 of 19 at the slice, 21 of 21 at the top); the
detector's frozen check passed 6 of 6 items and the top's 3 of 3. The
project's twelve own checks passed as in the record build, and so did
``make handoff`` and ``make handoff-check``. The figures equal the record
build's: detector setup +6.1 ps and hold +8.9 ps, slice +26.7 ps and +7.4
ps, top +30.7 ps and +5.9 ps; flat timing func +11.14 ps setup at SS and
+7.25 ps hold at FF; sign-off IR at the top 2.185% VDD and 2.284% VSS.

5. Hand-off views against release 1.0
=====================================

``python3 scripts/compare_views.py`` on the hand-off folders of the release
1.0 and release 1.1 release builds, which compares streams with their date
headers set aside and every other file byte for byte, found these changed:

.. code::

   gds/prach_detector.gds          changed
   gds/prach_top.gds               changed
   lib/prach_detector_fast.lib     changed
   lib/prach_detector_slow.lib     changed
   lib/prach_detector_typical.lib  changed
   lib/prach_top_fast.lib          changed
   lib/prach_top_slow.lib          changed
   lib/prach_top_typical.lib       changed
   netlist/prach_detector.v        changed
   spef/prach_detector.spef        changed
   sdc/prach_detector.func.sdc     changed
   sdc/prach_detector.shift.sdc    changed

The other 15 files are the same, among them every abstract and every view
of the slice. The script failed on a stream cut short (``record header cut``)
and read two streams of one layout written at different dates as the same.

6. Not checked
==============

- CI's time for this release was not measured here; it adds the base build
  and ``make answer-runs`` to release 1.0's steps.
- The integration notes' tables were not written again from this build;
  they are release 1.0's, and only the detector's figures differ.
