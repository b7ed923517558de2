==============================================================================
Dahlonega-PRACH build and checks
==============================================================================

.. sectnum::

Tools
=====

The flow needs the sign-off command ``signoff``, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst, with the ASAP7
platform of OpenROAD-flow-scripts. Nothing else outside the repository is
read. Only SIGNOFF PASS from the sign-off command signs a level off.

Test command
============

The test command is ``make test``, which ``.ci/run`` calls after installing
what it needs. It runs the following checks in three lanes side by side,
since none reads another's output.

==================  ==========================================================
Lane                Checks, in order
==================  ==========================================================
top bench           the sign-off command's lock, design, bench, coverage and
                    mutant checks at the top
units               the model and the committed cases; the sign-off
                    command's lock, design, bench and coverage checks at the
                    slice and the detector; the answer fault runs
                    (``make answer-runs``); the unit tests
                    (``make unit-tests``); the four-state check and its
                    bad-input run (``make xcheck``, ``make xcheck-bad``)
layouts             every level laid out from its RTL with its spare
                    islands, and the start of the [frozen] tables rebuilt
                    from the history (``make start``, ``make
                    start-check``), with the placement checks, early
                    sign-off, routed verdicts against signoff/pending, the
                    spare islands against their placement, equivalence, scan
                    shift and the lists of ungated port registers
                    (``make ci``); then flat timing
==================  ==========================================================

The layouts need commits bfb9753 (release 1.3) and f4f9d8c (release 1.0)
in the checkout's history. ``.ci/run`` fetches the whole history of a
shallow clone, and without those commits the layout checks fail. Each check's log, exit status and time go
to ``build/tests``, and the tally at the end gives each check's time.

Build targets
=============

Stages rerun when the content of their inputs changes. The main targets
are given in the following table.

===========================  ====================================================
Target                       Effect
===========================  ====================================================
``make signoff``             every level to GDS, the project's own checks
                             (``make own-checks``) and the sign-off command at
                             every level, each with its own ``--out``
``make start``               the start of every level's [frozen] table from
                             the history: release 1.3's partitions, built by
                             its own Makefile up to the power grid, and its
                             top, which is release 1.0's layout, built
                             likewise after release 1.0's partitions
``make start-check``         the abstract of each start against release 1.3's
                             hand-off abstract, byte for byte
``make spares-kept-LEVEL``   the spare cells of the final layout against the
                             placed layout
``make synth-detector`` and  one stage of one level
other stage targets
``make ungated-lists``       the lists of port registers that synthesis keeps
                             off clock gates, written again from the netlists
                             (``make ungated-check`` compares them)
``make integration-tables``  the generated tables of the integration notes,
                             from a finished build
``make handoff``             the hand-off views (section Hand-off views)
===========================  ====================================================

The project's own checks are the answer fault runs, the unit tests, the
four-state check and its bad-input run, the lists of ungated port
registers, the start of the [frozen] tables against release 1.3's
abstracts, the routed check's bad-input run, the spare islands of every
level against their placement, equivalence, scan shift, flat timing, IR
drop and the top's bump feed list for the sign-off command, 19 steps in
all. A failing check that signoff/pending lists counts as open, and a
listed check that passes fails. The release runs are ``make signoff SIGNOFF_FLAGS="--release -j 8"``
on a clean checkout with an empty build folder.

Up to release 1.3 the top was release 1.0's layout, and ``make
top-unchanged`` compared its DEF, netlists and extraction with release
1.0's byte for byte. The top is now laid out again from its RTL, so that
check is gone. The top's [frozen] table in its sign-off configuration takes
its place and keeps the top's pins, their order and its outline.

Folders
=======

The repository holds the following folders.

==============  ==========================================================
Folder          Contents
==============  ==========================================================
rtl/            SystemVerilog RTL, one module per file
tb/             top-level testbench and the SRAM simulation models
model/          bit-exact reference model and case generator
tests/          generated cases, unit tests, four-state check, proofs
constraints/    SDC by level and mode
flow/           layout stages
scripts/        the project's own checks
signoff/        sign-off configurations, locked limits and open items
runs/           run table and run records
doc/            specification, integration and release documents
tools/          everything that names the tools of the flow
==============  ==========================================================

Hand-off views
==============

``make handoff`` gathers the views that chip integration needs from the
final databases of every level into one folder, ``build/handoff`` unless
``HANDOFF_DIR`` names another. A stage whose inputs have changed is rebuilt
first. The top's abstract and timing views and the constraints of every
level are written there, and the rest is copied from the build.
``make handoff-check`` reads the streams, abstracts and timing views back.
Neither target runs in CI, and the folder is never committed.

The views are given in the following table.

=============================================  ====================================  ===============================
Files                                          Contents                              Use
=============================================  ====================================  ===============================
gds/prach_top.gds                              stream of the top with the            the chip's stream
                                               partitions merged
gds/prach_slice.gds, gds/prach_detector.gds    stream of each partition alone        review of a partition
lef/LEVEL.lef                                  abstract, every used layer blocked    placement and routing of the
                                                                                     block in the chip
lib/LEVEL_CORNER.lib                           timing view at the slow, typical and  chip timing with the block as
                                               fast corner, the top's with the       one cell
                                               partitions inside
netlist/LEVEL.v                                final netlist                         gate-level simulation and flat
                                                                                     timing
spef/LEVEL.spef                                extraction, one for every corner      flat timing with the netlists
sdc/LEVEL.func.sdc, sdc/LEVEL.shift.sdc        constraints of each mode as timed on  flat timing with the netlists
                                               the final layout
manifest.txt                                   checksum of every file, commit,       record of the hand-off
                                               build folder, date, notes and
                                               warnings
=============================================  ====================================  ===============================

Each timing view is written in a session of its own with only its corner's
libraries loaded, since with several corners loaded the fast view would
take the slow corner's delays.
