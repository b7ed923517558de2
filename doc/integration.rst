==============================================================================
Dahlonega-PRACH integration notes
==============================================================================

.. sectnum::

Block
=====

Dahlonega-PRACH is delivered as one hard block, ``prach_top``, a 5:1
rectangle with its long axis east-west. In the chip it stands between the
beamformer to the north and the uplink controller to the south. It holds
four beam slices and the detector against its north edge, west to east, the
stations of the partition buses in the channels between them, and the report
queue, the register ring hub and the reset distribution below and east of
the detector.

The figures of this document come from the record build of release 1.5
(run record Release 1.5): ``make signoff`` from an empty build folder on a
clean checkout of commit e3ae0af. Every level is laid out from its RTL with
its spare islands, on release 1.3's pins. Every table
drawn from the layout, the constraints or the runs was written from that
build by ``make integration-tables`` (section 9), and the comment at the
head of each included file names its script and inputs. The sign-off
command's power, IR, DRC and LVS figures are those of its runs on the same
build. A later build replaces them when the target is run again.

The origin of the block is the lower left corner of its die. The following
table gives the die, the core and the place of each partition, all in R0.

.. include:: integration/outline.rst

Pins
====

Every signal pin is an M5 shape on the north or the south edge of the die.
The east and west edges carry no pin. Each stream lies on the north edge above
its own slice, and the clocks, resets, reports, ring and scan ports lie on the
south edge. The following table gives the pins by bus, with the centre of
the pin of the lowest and the highest bit. A bus whose pitch is given as a
range has its pins on the M5 tracks nearest an even spread. The scan ports
are placed chain by chain (section 7).

.. include:: integration/pins.rst

The ports themselves, their clocks and their protocols are given in the
interface specification, section Top ports.

The supply pins are the M9 straps of the block's mesh, each running the
height of the core. The following table gives them.

.. include:: integration/supply_pins.rst

Routing over the block
======================

The chip must route nothing over the block, on any layer. The block uses M1
to M7 for its signals (M7 is the only signal layer of the top over the
partitions) and M8 and M9 for its supply mesh, whose straps of each rail
cover a quarter of each layer over the whole die. The chip must therefore
treat the die outline as a blockage on M1 to M9. Only its wires to the signal
pins end on the outline, each along the M5 track of its pin.

The following table gives, for every layer, the closest approach of the
block's own shapes to each die edge. Wires within 0.5 um of a pin of their
own net are left out, since they belong to the pin's landing. The chip's
shapes outside the die must keep each layer's minimum spacing from these
shapes and from the pins.

.. include:: integration/clearances.rst

Note that on the south edge the block's signal wires on M3 to M7 run close
to the die edge away from any pin, and that the M8 and M9 straps come
closest at the east edge. The chip's shapes beside those edges must keep the
full spacing of each layer from the die edge itself.

Clocks and resets
=================

Clocks
------

The block has two clocks, ``clk`` for the partitions, stations, report queue
and hub core, and ``ring_clk`` for the ring side of the hub. They are
asynchronous. The following table gives them as the constraints set them in
functional and in shift mode. The constraints round the period of ``clk``
to 678 ps, which is slightly faster than the 1,474.56 MHz of the
specification.

.. include:: integration/clocks.rst

Clock entry
-----------

``clk`` enters at the middle of the south edge and runs as a trunk in the
south channel to the clock pin of each partition, which lies at the middle of
its south edge. The trunk is balanced against the partitions' own trees, so
that the registers that face each other across a channel see the same clock.
``ring_clk`` enters near the east end and clocks the ring side of the hub
and the top's spare flops, which spread its tree over the channels.

The following table gives the insertion delay of ``clk`` from the clock pin
of the block to the clock pin of each partition and to the registers, at SS
and at FF. A partition's clock pin is taken at the first cell that it
drives. Port registers are those behind a partition's data inputs and ahead
of its data outputs. The delays are measured on the flat netlist of the top
and the partitions with the extracted wires of all three levels, rising edge,
without the constraints' 5% derates. SRAM clock pins are not counted.

.. include:: integration/clock_arrivals.rst

The following table gives the skews that follow from these arrivals, and
the difference of the mean port register arrival between neighbours along
the sum bus, west to east.

.. include:: integration/clock_skews.rst

The detector's clock pin is reached later than the slices' because its own
tree is shorter, so that its port registers line up with those of the
slices.

The port delays of section 5 count from the clock arrival at one reference
register, which the constraints take as the register whose latency lies
nearest the mean over the block's registers of that clock. The following
table gives the reference register and its rising arrival at each corner.
The chip's registers that face the stream, report and ring ports must be
clocked with the same insertion delay from the block's clock pins, or the
difference counts against the budgets.

.. include:: integration/clock_references.rst

The following table gives the slack of the flat netlist in both modes at SS
and FF, from the project's flat timing of the same build with the derates
and the port budgets in force.

.. include:: integration/flat_timing.rst

Clock crossing
--------------

Every signal between ``clk`` and ``ring_clk`` crosses inside the hub, either
as a Gray-coded FIFO pointer or as a FIFO word held stable behind a two-flop
synchronizer. One Gray-pointer FIFO carries the requests from the ring side
into the core side and one carries the responses back. The following table
gives the timing exceptions of the top, both for the crossing and for the
asynchronous assertion of the resets. The bound of one ``clk`` period keeps
the skew between pointer bits below one sampling interval of the faster
clock, and hold has no meaning between the two clocks.

.. include:: integration/exceptions.rst

The crossing is checked by the sign-off command for structure only. Gray
coding, pulse widths and the stability of the held words are left to the
testbench, which runs both clocks at their own periods.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released synchronously inside the block, each through its own two-flop
synchronizer. The released ``rst_n`` reaches every partition through three
distribution registers, so that all partitions leave reset in the same cycle.
The chip must hold ``rst_n`` low for at least 64 ``clk`` cycles and
``ring_rst_n`` low for at least 16 ``ring_clk`` cycles. These lengths cover
the handshake by which either reset stops both crossing FIFOs and clears
their pointers (specification, section Minimum reset length).

Either reset may be asserted alone. ``rst_n`` alone resets the partitions,
stations, report queue and hub core while the ring side keeps forwarding
other nodes' frames and answers requests for this node with an error
response. ``ring_rst_n`` alone holds ``ring_out`` idle. A request that starts
16 or more ``ring_clk`` cycles after the release of either reset is served
normally (specification, section Reset of one domain alone).

Port budgets
============

Top
---

Every port delay of the block counts from the clock arrival at the
reference register of its clock (section 4.2), late for setup and early for
hold. The following table gives the delays of the top in functional mode. The rest of
the period is what the block keeps for itself before its 20 ps of setup
uncertainty.

.. include:: integration/budgets_prach_top.rst

The streams come straight from the chip's pins above the slices with 240 ps
at the pin. The scan ports carry nothing in functional mode and are timed
with the report budget, chain 19 against ``ring_clk``. ``rst_n`` and
``ring_rst_n`` have no port delay and are bounded by the exceptions of
section 4.3.

Partitions
----------

A hop between two registers crosses at most one partition and one channel
and has 658 ps (678 ps less 20 ps of setup uncertainty). The specification
shares it out as 130 ps of launch, 40 ps for each channel crossing, 348 ps of
feedthrough and 100 ps of capture (section Port budgets). The following
table gives the resulting delays of the slice.

.. include:: integration/budgets_prach_slice.rst

The following table gives the delays of the detector.

.. include:: integration/budgets_prach_detector.rst

The earliest arrival of -25 ps on the slice's stream inputs covers the skew
between one slice's registers and the mean over the whole block. The
earliest arrival of 30 ps on the detector's sum inputs is the clock-to-output
of the launching slice register at FF. The command input of a slice feeds
both its feedthrough and its own command register and is timed for the
feedthrough, so the hop from u_slice1's feedthrough into u_slice0 is bounded
by the flat timing of section 4.2 alone. The stations, cycles and slot rows of
every bus are given in the bus plan.

Shift mode
----------

In shift mode the tester budget is 30% of the 10 ns shift period on every
port, each port against the clock of the logic behind it. The following
table gives the port delays of every level in shift mode, in the order of
the constraints. A row that gives one side only overrides that side for the
ports that it names.

.. include:: integration/budgets_shift.rst

Spare cells
-----------

Every level carries spare islands for a fix in the metal layers alone
(specification, section Spare cells). Their inputs are tied low and their
outputs are open, and the spare flops are sinks of clk in the partitions
and of ring_clk at the top, in no scan chain. The following table gives the
spares of the record build of release 1.5 (run record Release 1.5), from
``make check-LEVEL``. Each island holds 2 SDFHx1, 3 NAND2x1, 2 NOR2x1,
3 INVx1, 1 AOI22x1, 1 OAI22x1, 1 XOR2x1 and 1 BUFx2 in RVT, and a TIEHIx1
and a TIELOx1 in LVT. The shares are of the level's standard cells at
placement, islands included, and the distance is from a row site outside
the keep-outs to the nearest island's centre.

==================  =======  ======  ========  =========  ========  ========
Level               Islands  Cells   Area      Share of   Share of  Largest
                                     (um2)     area       cells     distance
==================  =======  ======  ========  =========  ========  ========
``prach_slice``     108      1,728   207.85    1.51%      1.97%     15.04 um
``prach_detector``  24       384     46.19     1.67%      2.20%     14.01 um
``prach_top``       153      2,448   294.46    10.89%     9.91%     15.09 um
==================  =======  ======  ========  =========  ========  ========

The slice's row counts one slice, and the chip holds four.

Power
=====

Power by level
--------------

The following table gives the power of each level on the workload test (four
occasions, 12 repetitions, 8 detections per occasion) at TT, and the current
that each rail carries at the TT supply of 0.70 V. The top counts each partition with
the power of its own run. The activity comes from a simulation without cell
delays, so glitch power is left out, and the SRAMs count with what their
Liberty states.

.. include:: integration/power.rst

Supply feed
-----------

The IR analysis assumes the bump array of the specification above the block
(section Static IR drop). Each rail's bumps stand 50 um apart in a square
array on 16 um pads, the two rails offset by half a pitch in both
directions, with a row of VDD bumps along the middle of the die and each VDD
pad centred on a VDD M9 strap. Every bump whose centre lies over the die
feeds the M9 straps of its rail under its pad. A different bump array in the
chip needs the analysis to be run again.

IR drop
-------

The 3% limit of the specification on each rail is shared out as 0.5% in each
partition and 2.5% in the top grid. The following table gives the drop of
every level from the sign-off command's runs (TT, workload activity, ideal
supplies at the level's pins) and from the project's bump feed model (SS,
0.63 V, activity 0.2, the bumps above as sources).

.. include:: integration/ir_drop.rst

Every level passes the sign-off command's check. At the top it takes each
partition's whole current at the middle of each of the partition's M6
supply pins, and the top's M7 straps stand over those points (run record
Top grid). The model spreads each partition's current over the vias into
its pins, and every level is within its share there too. The following
table gives the model's total at each partition's pins, the top grid's
drop added to the partition's own.

.. include:: integration/ir_sums.rst

Scan
====

The block has 20 scan chains, each with its own ``scan_in`` and ``scan_out``
port on the south edge. Chains 0 to 15 are the slices' four chains each, in
slice order, chains 16 and 17 the detector's, chain 18 the top's ``clk``
flops and chain 19 its ``ring_clk`` flops. No chain mixes the two clocks, and
the four reset synchronizer flops are in no chain. The following table gives
every chain with its ports and its length as the project's scan shift check
traced and shifted it, on the final netlists of every level. The port places come from the final layout. A chain
marked inverted delivers at ``scan_out`` the complement of the bit shifted
in at ``scan_in``.

.. include:: integration/scan_chains.rst

In shift mode the tester holds ``scan_en`` and ``test_mode`` at 1 and both
resets released, and runs ``clk`` and ``ring_clk`` at 10 ns, so that loading
the longest chain takes 4,714 cycles (47.1 us). The port budgets of shift
mode are given in section 5.3, and the flat timing of section 4.2 covers
shift mode. The power and IR drop of shift mode have not been analysed.

Limits of these figures
=======================

The figures above rest on the following estimates and partial checks.

1. The SRAM macros have a typical Liberty view only. Their timing carries a
   10% derate at SS and FF, and every slack on a path through an SRAM is an
   estimate. Their power is what that view states.
2. The sign-off command's DRC deck runs on a sample of windows of each die,
   and does not judge the markers of the rules that stock blocks break too.
   The following table gives both for each level.

   .. include:: integration/sampled_checks.rst

3. The kit has no LVS deck. LVS traces the GDS metal and vias to the cells'
   pins and extracts no device. At the top the partitions are traced to their
   pins and not checked inside. The SRAMs have no layout and are taken as
   their LEF pins.
4. One set of RC rules serves both the slow and the fast corner.
5. Shift-mode power and IR drop are not analysed. The IR figures are
   static; no dynamic drop was computed.
6. The equivalence proofs run with the clock rule off at the top, so glitches
   on clocks and resets and the clock crossings are not proved. The scan
   chains are checked by shifting, not by proof.
7. The clock entry is measured with nominal delays at each corner. On-chip
   variation enters only through the derates of the flat timing.
8. The abstract of ``prach_top`` carries no antenna figures of its pins,
   and its timing views (``make handoff``) leave out the clock-crossing
   bounds between ``clk`` and ``ring_clk``, which the timing-model writer
   does not carry, so those arcs read tighter than the constraints.
9. The design's known limitations are listed in the specification, section
   Known limitations. For the chip, the most relevant are that the detector
   waits until ``rst_n`` if a slice never answers a command, and that the hub
   drops a frame for this node while four immediate error responses wait.

Generated tables
================

``make integration-tables`` writes every included table of this document
from the build in ``BUILD_ROOT``, which must be complete (``make signoff``).
It builds nothing. Its sessions write to ``INTEGRATION_DIR`` (by default
``integration`` in the build folder), and the tables go to
``doc/integration``, each headed by a comment that names its script and its
inputs. The build that the tables come from is named by hand in section 1,
which must follow a new build. The target ran on one thread in about 75 s.
The following table gives its scripts.

======================================  ====================================================
Script                                  Work
======================================  ====================================================
``scripts/layout_facts.tcl``            reads the top's final layout database and writes its
                                        outline, pins, scan port connections and the clearance
                                        of its wires to the die edge
``scripts/clock_entry.tcl``             loads the flat netlist with the extraction of every
                                        level at one corner and writes the clock arrivals
``scripts/port_budgets.tcl``            evaluates a constraints file with stand-ins for the
                                        timing commands and writes its clocks, port delays
                                        and exceptions
``scripts/integration_tables.py``       reads those results, the sign-off reports, the IR
                                        model, the flat timing and the scan shift logs, and
                                        writes the tables
======================================  ====================================================

Each script stops with exit 1, and writes no table, on a missing or
malformed input. ``scripts/integration_tables.py`` also refuses a sign-off
report whose recorded layout differs from the final layout of the build.
The flat timing, the IR model and the scan shift results carry no such
record, so they are taken from the build folder as they stand, and the
build must not be rerun in part before the target. The
following table gives the bad inputs on which each script was seen to fail.

=================================  ============================================  ==========================================
Script                             Bad input                                     Result
=================================  ============================================  ==========================================
``scripts/layout_facts.tcl``       a layout database that does not exist         exit 1, "missing layout database"
``scripts/clock_entry.tcl``        a slice folder without netlist and            exit 1, "missing input" for both files,
                                   extraction                                    no figures
``scripts/port_budgets.tcl``       a constraints file with                       exit 1, "command without a stand-in"
                                   ``set_clock_latency``, which has no
                                   stand-in
``scripts/integration_tables.py``  a build folder without the sign-off reports   exit 1, "missing input", no table written
``scripts/integration_tables.py``  the slice's sign-off report beside a          exit 1, "was not run on ... as it stands"
                                   different ``final.def``
=================================  ============================================  ==========================================
