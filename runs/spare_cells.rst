==============================================================================
Spare cells
==============================================================================

Release 1.4 puts spare islands into every level (specification, section
Spare cells) and lays the three levels out again from their RTL on release
1.3's floorplans and pins. The top is laid out by the flow for the first
time since release 1.0. The figures below come from the record build, a
clean checkout of commit 9db1844 with an empty build folder, built by
``make signoff THREADS=6 SIGNOFF_FLAGS="--record -j 8"`` from 18:51 to
20:01, and from ``make check-LEVEL``, ``make routed-check-LEVEL`` and
``make power-breakdown power-check-bad`` on that build. A killed earlier
build had written three files into the top's sign-off folder after the
folder was emptied, and the top's sign-off run stopped on them (SIGNOFF
ERROR, "holds files that signoff did not write"). That folder was emptied
and the top's run alone was made again on the same build with
``--record -j 8``. It passed. Release
1.3's figures come from its record build (commit a17de22).

1. Islands
==========

The conformance check of each placement gave the following islands. The
largest distance is from a row site outside the keep-outs to the centre of
the nearest island, against the bound of 15.5 um.

==================  =======  ======  ========  ===========  ===========  ==========
Level               Islands  Cells   Area      Share of     Share of     Largest
                                     (um2)     cell area    cells        distance
==================  =======  ======  ========  ===========  ===========  ==========
``prach_slice``     108      1,728   207.85    1.51%        1.96%        15.04 um
``prach_detector``  24       384     46.19     1.68%        2.25%        14.01 um
``prach_top``       153      2,448   294.46    10.97%       9.99%        15.09 um
==================  =======  ======  ========  ===========  ===========  ==========

Every island holds 2 SDFHx1, 3 NAND2x1, 2 NOR2x1, 3 INVx1, 1 AOI22x1,
1 OAI22x1, 1 XOR2x1, 1 BUFx2 (all RVT), 1 TIEHIx1 and the TIELOx1 that ties
its 31 inputs (LVT). ``make spares-kept-LEVEL`` found every spare cell of
every level with the master, place, orientation and ties that it had at
placement, fixed, with its outputs open.

2. Cost against release 1.3
===========================

The following table gives the figures that the islands and the release's
other changes moved. Power is at TT with the workload, from the sign-off
runs. Utilization is at placement.

==================  ======================  ============  ============
Level               Figure                  Release 1.3   Release 1.4
==================  ======================  ============  ============
``prach_slice``     utilization             59.4%         60.3%
``prach_slice``     power                   103.4 mW      106.2 mW
``prach_slice``     setup / hold slack      +22.7 / +6.8  +21.6 / +6.4
``prach_detector``  utilization             65.5%         64.4%
``prach_detector``  power                   16.2 mW       14.19 mW
``prach_detector``  setup / hold slack      +0.4 / +9.0   +2.4 / +3.9
``prach_top``       power                   438.0 mW      447.7 mW
``prach_top``       power, idle             269.8 mW      270.4 mW
``prach_top``       setup / hold slack      +21.6 / +5.9  +1.9 / +12.2
flat timing         func setup / hold       +7.7 / +6.8   +6.3 / +7.0
==================  ======================  ============  ============

The slice's islands add 0.9 points of utilization. The detector's would
have taken it to about 66.7%, so it now gates every unit but u_combiner
(190 gates for 1,441 bits, power plan, measure 3), which brings it to 64.4%
and takes 2 mW off its power. The spare flops are sinks of the clock tree
(ring_clk at the top), and their inputs are constant, so they switch no
data. The power breakdown gives the spare cells 0.385 mW in each slice,
0.086 mW in the detector and 0.093 mW at the top's own islands, 1.72 mW
over the chip, nearly all of it the spare flops' clock pins. The clock
tree buffers that feed them are in the clock group and are not split out.

The slice's other 2.8 mW and the top's setup margin come from the new
layouts. The top's worst setup path now runs from the station
u_station_cmd_ch12 into u_slice0's cmd_in_data[31] at +1.9 ps, where
release 1.3's top, release 1.0's layout, had +21.6 ps at its worst. Flat
timing reads +6.27 ps at its worst (u_slice0/command_kind[2]).

3. The detector's input paths
=============================

Release 1.3's worst setup path ran from sum1_data[47] to
u_combiner.kind_q[3] at +0.4 ps. Its port buffer input1532 was a BUFx2 in
LVT up to detailed routing, and the ECO stage's hold repair, which also pads
ends whose hold is met narrowly, made it a BUFx4 in RVT with 13.6 ps of
hold in hand. That cost about 16 ps of setup. The ECO stage now keeps every
input port buffer whose hold slack exceeds the margin while hold repair
runs (247 in this build), and can still add hold buffers behind them.

The following table gives the path at SS on the sign-off command's
extraction, timed again with the functional constraints (ps). Release 1.3's column is from that
release's record build.

====================  =============  ==============
Stage                 Release 1.3    Release 1.4
====================  =============  ==============
reference pin, late   161.8          177.3
capture clock, early  141.1          148.1
port buffer           32.3 BUFx4_R   15.1 BUFx3_SL
reset AND2            21.8 AND2x2_L  16.9 AND2x2_SL
setup slack           +0.4           +13.5
hold slack at FF      +20.8          +11.5
====================  =============  ==============

The detector's worst setup path is now sum3_data[38] to
u_combiner.field_q[176] at +2.4 ps, in sign-off and in this retiming. Its
port buffer input1645 was a BUFx2 in LVT up to detailed routing. Its hold
was short of the 2 ps margin when the ECO stage's hold repair ran, so the
buffer was not held, and the repair made it a BUFx4 in RVT (39.3 ps). That
left 15.1 ps of hold at FF, far more than the margin, and took the setup
margin. The reference pin of the port budgets is now a gated register of
u_interp (u_interp.remainder[33], 177.3 ps late), since the wider gating
moved the mean clock arrival later, while the combiner's registers stay on
the free tree about 26 ps earlier. The figure stays below release 1.2's
+6.1 ps, and is open. The fix in view is to size such a port buffer by the
window between its register's setup and hold, as the ECO stage already
does for hold buffers before registers that miss setup.

4. The flow's timing at the detector's output ports
===================================================

The flow's stages after the clock tree now set each output budget given
against a reference pin from that pin's late arrival at SS (setup) and its
early arrival at FF (hold), with no reconvergence credit, as the sign-off
timer counts it (flow/output_budgets.tcl). The ECO stage repairs on these
figures in the partitions. Release 1.3's figures are from its development
build, release 1.4's from the record build (ps, setup at SS).

==============  ============  ============  ============  ============
Port            1.3 flow      1.3 sign-off  1.4 flow      1.4 sign-off
==============  ============  ============  ============  ============
rep_data[12]    -2.3          +16.0         above +7.7    +14.6
rep_data[29]    -2.0          +15.8         above +7.7    +18.7
rep_data[32]    not kept      not kept      +7.3          +8.6
rep_data[17]    not kept      not kept      +7.3          +8.9
cmd_data[24]    not kept      not kept      +7.7          +8.4
worst of 123    -2.3          +15.8         +7.3          +8.4
==============  ============  ============  ============  ============

The flow reads every output port within about 1.3 ps of sign-off and on the
strict side, and signoff/pending is empty. Repair now sees the real output
slack, so its area recovery spent the output ports' margin down to about
8 ps. ``make routed-check-bad`` retimes the detector's routed layout with
no repair, once with the constraints as given, which passes, and once with
the sum inputs' budget 5 ps tighter, which fails:

.. code::

   PASS: prach_detector: reports after placement and routing as required
   FAIL: eco_wns.rpt: setup slack -0.7 ps
   PASS  the routed check failed with the sum inputs' budget 5 ps tighter

At the top, repair keeps the timer's own reading and only the reports
convert, for the reason in section 5.

5. The top
==========

The top is synthesized from its RTL without clock gates, and its netlist
equals release 1.0's. Its first development layouts failed flat timing at
the chip's scan_out and rpt_data ports. Their budgets count from the mean
clock arrival of the top's clk registers, which arrive about 110 ps after
the partitions' registers, whose mean sets the reference in flat timing.
Hold repair at the top padded those paths against the later reference. The
following table gives the development runs, all on the same partitions.

====================================  =============  ============  ==========
Top's repair reads output budgets     Spare flops    Hold buffers  Flat setup
====================================  =============  ============  ==========
as sign-off does                      on clk         1,259         -41.7 ps
as sign-off does                      CLK tied low   not kept      -67.9 ps
with the timer's own reference        on clk         980           -6.1 ps
with the timer's own reference        CLK tied low   1,168         +2.4 ps
with the timer's own reference        on ring_clk    668           +6.3 ps
====================================  =============  ============  ==========

A tied clock pin leaves the flop unclocked, which the placement report and
the sign-off command's constraint check fail. The release therefore repairs
the top on the timer's own reading, as release 1.0's flow did, and puts the
top's spare flops on ring_clk. The top's ECO-stage reports still read the
output ports as sign-off does (+78.1 ps setup, +47.1 ps hold at the worst
port).

6. Not measured
===============

- No metal-only change has been made with the spares, and no [frozen] run
  with base_layers kept.
- The distance bound is straight-line. A leg routed round an SRAM is longer.
- The top's share of spare area is far above the guide of 1% to 2%
  (specification, Spare cells).
- The slice and the top were not retimed path by path as the detector was.
- The leakage of the islands was not split out of the power figures.
