==============================================================================
Release 1.0
==============================================================================

Release 1.0 is commit f4f9d8c. Its layouts are those of
run record Final sign-off build, whose figures runs/signoff.csv holds.

1. Build and release runs
=========================

A clean checkout of commit f4f9d8c, with an empty build folder, ran

.. code::

   make signoff THREADS=6 SIGNOFF_FLAGS="--release -j 8"
   make handoff handoff-check THREADS=4

``make signoff`` built every level to GDS, ran the project's own checks,
and ran the sign-off command at every level with ``--release`` and its own
``--out`` (``build/signoff/prach_LEVEL``). A release run applies the
release bars and compares its figures with runs/signoff.csv; it records
nothing. The target took 80 minutes on that machine, and the hand-off views 37
seconds. The checkout stood beside the folder of the locked limits, so the
lock check ran at every level. The release runs' figures equal those of
run record Final sign-off build: slice setup +26.7 ps and hold +7.4 ps,
detector +6.6 ps and +9.1 ps, top +30.7 ps and +5.9 ps; flat timing func
+14.54 ps setup at SS and +7.25 ps hold at FF; sign-off IR at the top
2.185% VDD and 2.284% VSS.

2. Verdicts
===========

.. code::

   SIGNOFF PASS prach_detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS prach_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run passed its lock check (2 of 2 items) and its record check, which
compares the run's figures with runs/signoff.csv (18 of 18 items at the
detector, 19 of 19 at the slice, 21 of 21 at the top).

The project's own checks:

.. code::

   PASS  equiv
   PASS  scan-sim-slice
   PASS  scan-sim-detector
   PASS  scan-sim-top
   PASS  flat-timing
   PASS  ir-slice
   PASS  ir-detector
   PASS  ir-top
   PASS  bump-sources

3. Hand-off views
=================

``make handoff`` wrote the streams, abstracts, timing views at the slow,
typical and fast corner, final netlists, extractions and constraints of
every level, with a manifest that names commit f4f9d8c and a clean tree.
``make handoff-check`` passed all 36 of its items: each stream and abstract
reads back with its outline, and each level's timing views read back at
every corner, for example the top's clk to rpt_valid in 568.1 ps at slow,
428.7 ps at typical and 352.6 ps at fast.

The integration notes' tables were written from this build by ``make
integration-tables`` in the commit that follows the tag, which changes
documents only.

Not checked by these runs, as for every build here: DRC on the deck's
sampled windows only, LVS without device extraction, SRAM timing from
typical-only views with a 10% derate, and equivalence of the layout
netlists at each level on its own.
