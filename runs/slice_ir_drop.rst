==============================================================================
Slice IR drop
==============================================================================

The slice was rebuilt from its power grid to the final stage in its own build
folder, a copy of the sign-off build of commit 4f22ece, with
``make final-slice THREADS=4``, and each build was judged by ``make
ir-slice`` (every clock gate open, activity 0.2 at clk, SS supply, the
kit's extraction). The synthesis netlist and the placement were unchanged,
and the placement was checked to be identical to that of the sign-off build.
The top level was not rebuilt, and the sign-off command's other checks (DRC,
LVS, power, equivalence and the rest) were not run on these builds.

1. Cause and fix
================

In the sign-off build the project's model read 5.63 mV (0.894%) on VDD and
5.21 mV (0.827%) on VSS against the slice's 0.5% share (3.15 mV). The worst
pins lay on the root buffers of gated clock trees at the north mouth of the
SRAM channel between u_profile.g_sram[11] and u_profile.g_sram[15].

.. code::

   VDD: 147 of 319346 supply pins over 0.5%, worst at
       5.64 mV  175.8240  47.7900  clkbuf_0__020052_
       5.36 mV  175.5540  48.3300  clkbuf_leaf_26_clk

The 64 word slots of the second transform stage each have a clock gate, and
the placer put the gates together at the mouth of that channel. The tree
builder gave each gated net a BUFx24 root beside its gate, and the clock
stage then moved the roots onto the strap pairs nearest to them, 13 of them
in rows at most 2.2 um apart on the pair at 179.7 um. Each root drew about
35 uW, two thirds of it the BUFx24's own internal power. The row-end strap pair at
175.4 um stops at the SRAM's top edge, so one root also sat on a rail that
reached no via to the west. Trials on the routed slice, with the power of
chosen cells set to nothing, showed that the rails and the single-cut vias
from the rails to the M5 straps carry most of the drop.

.. code::

   all 49 gated roots without power           3.63 mV VDD, 2.96 mV VSS
   roots and all clock gates without power    3.27 mV VDD, 2.88 mV VSS

Spreading the clock cells alone could therefore not meet the share. The
clock tree stage (flow/cts.tcl) now does the following after the tree is
built, each step found by query rather than by instance name:

* The root of each clock gate's net is cut down from a BUFx24 to a BUFx12f,
  which removed 0.7 mW in all (49 roots) in a trial on the routed slice.
* Where the clock buffers and inverters between two VDD straps and two VDD
  M6 straps add up to more than 3 um of cell width, a strap pair of its own
  is added about halfway between, from one M6 strap to the next (20 pairs).
* Each clock buffer as wide as a BUFx16f or wider gets a second strap pair
  0.432 um beside the pair it stands on and moves between the two (17
  buffers).
* Clock cells are moved only onto strap pairs whose vias reach both of the
  row's rails, buffers before gates, and two clock cells on one pair keep a
  row between them. They stay locked, because the placement inside timing
  repair had taken every root off its strap again.
* A register before an output port that lies more than 40 um from its pin
  is moved straight towards the pin to 40 um from it (9 registers), and the
  registers before the output ports are held in place until the clock
  stage's repair is done.

The supply straps found and copied in the database are now in flow/straps.tcl,
which the grid stage and the clock tree stage both read.

2. Attempts
===========

The following table gives each build. The timing columns are the flow's
figures after the ECO stage (setup at SS, hold at FF) and the worst output
port among the registered outputs.

=====  ==================================================  ==============  ============  ============  =========  ============
Build  Change                                              IR VDD, VSS     Setup (ps)    Hold (ps)     Router     Worst output
                                                           (%)                                         markers    port (ps)
=====  ==================================================  ==============  ============  ============  =========  ============
0      sign-off build of 4f22ece                           0.894, 0.827    +1.6          +7.7          0          +5.26
1      clock cells spread over 1.08 um with no shared      not routed      -29.6 at the  not routed    not run    -29.6
       rail                                                                clock stage
2      20 cluster strap pairs, spread over 4.32 um         0.717, 0.694    +0.7          +8.4          0          +0.69
3      clock cells locked after the move                   0.668, 0.590    +7.9          +6.4          0          +9.17
4      M6 vias of the new straps over SRAMs kept, a row    0.535, 0.519    +3.6          +2.1          0          +3.58
       between clock cells on a pair
5      gated roots cut down to BUFx12f                     0.505, 0.563    -14.4         +7.9          0          -14.41
6      cells before the output ports held in repair        0.505, 0.521    +0.7          +8.0          0          +0.67
7      buffers placed before clock gates                   0.525, 0.468    +0.4          +3.2          0          +0.55
8      own strap pairs for large buffers, only the port    0.433, 0.419    +3.2          +6.1          0          +3.86
       registers held in repair
9      port registers held from before the clock cells'    0.432, 0.419    +0.1          +6.5          0          +2.39
       move
10     far port registers brought within 40 um of their    0.433, 0.422    +1.6          +6.8          0          +3.30
       pins
=====  ==================================================  ==============  ============  ============  =========  ============

Build 1 gained nothing at the clock stage (4.69 mV on the placement estimate,
against 4.67 mV for build 0), because the slot gates and roots took every
free place near the cluster. Its setup loss came from rsp_data[39]. The
placer leaves the port's register u_regs.rsp_valid_q 74 um from its pin, in
the channel between u_profile.g_sram[14] and u_profile.g_sram[11] beside its
scan successor, in every build. In build 0 the clock stage's repair took it
to the south edge, in builds 1 and 5 it did not, and its inverter and port
buffer stayed up the channel with it.

.. code::

   u_regs.rsp_valid_q$_SDFF_PP0_   154.224  28.350   placement, every build
   u_regs.rsp_valid_q$_SDFF_PP0_   176.580   1.890   build 0 after the clock stage
   u_regs.rsp_valid_q$_SDFF_PP0_   154.224  28.080   builds 1 and 5 after the clock stage

In build 2 the repair's placement took the clock cells off their straps again
(4.52 mV at clkbuf_0__020095_). In build 3 the new strap under
clkbuf_leaf_1_clk had lost its M6 via over the SRAM, since every shape over
an SRAM was left out of the copy; only the vias onto the SRAMs' bars are now
left out. In builds 6 and 7 the inverters and port buffers were held as
well as the registers, and repair could only size them: sum_data[15] fell
from +8.0 to +0.67 and +0.55 ps, and in build 7 its port buffer was a BUFx2
where the sign-off build has a BUFx3. Build 8 holds the registers alone. In build 7 the remaining hot pin was that BUFx16f leaf, which
draws 54 uW (85 uA at SS) and read 1.8 mV on its own in a trial with its
power set to nothing, and a trial with a second strap pair beside it read
2.6 to 2.8 mV, which led to build 8.

The sign-off command's timing, routing, IR and grid checks passed on build
8, but its worst output setup was +0.49 ps at rsp_data[39] (SS), against
+8.9 ps for the slice of the sign-off build: holding the registers through
repair had kept u_regs.rsp_valid_q where the placer left it. Build 9 held
them from before the clock cells' move as well, with the same result. Build
10 brings each register that lies more than 40 um from its pin towards it
before holding it, and is the one kept.

3. Results
==========

The following table compares the sign-off build with build 10.

===============================================  ================  ================
Figure                                           Build 0           Build 10
===============================================  ================  ================
IR drop, project's model, VDD                    5.63 mV, 0.894%   2.73 mV, 0.433%
IR drop, project's model, VSS                    5.21 mV, 0.827%   2.66 mV, 0.422%
supply pins over 0.5%, VDD and VSS               147, 121          0, 0
standard-cell power in the model                 76.59 mW          76.90 mW
setup WNS after ECO (SS)                         +1.6 ps           +1.6 ps
hold WNS after ECO (FF)                          +7.7 ps           +6.8 ps
worst registered output port                     +5.26 ps          +3.30 ps
global-route overflow                            82 tracks         43 tracks
router markers, antennas                         0, 0              0, 0
cell area, final                                 26,408 um2        26,576 um2
utilization at placement                         61.0%             61.0%
===============================================  ================  ================

.. code::

   Rail    Sources   Power (mW)  Drop (mV)   Drop %  Limit %  Verdict
   VDD         608       112.00       2.73    0.433     0.50  pass
   VSS         608       112.00       2.66    0.422     0.50  pass
       2.73 mV  173.0700  48.3300  clkbuf_leaf_1_clk

The worst setup paths after the ECO stage are internal registers, and the
worst output ports are scan_out[0] and sum_data[44].

.. code::

   g_lane[0].u_ifft.u_twiddle_16.quarter[3][2][26]$_DFF_P_/D  840.45  838.82  1.63 (MET)
   u_combine.pair_low[31]$_DFF_P_/D                            840.02  836.92  3.10 (MET)
   scan_out[0] (output)                                        334.12  330.82  3.30 (MET)
   sum_data[44] (output)                                       334.12  326.49  7.63 (MET)

The sign-off command's timing, routing, IR and grid checks were run on
build 10 with ``signoff run signoff/prach_slice.toml --only
timing,routing,ir,grid -j 4`` and passed all 11 groups (SIGNOFF PARTIAL, since
the other checks were not run). The following table compares its figures
with those of the sign-off build.

==========================================  ==================  ==================
Figure (sign-off command)                   Build 0             Build 10
==========================================  ==================  ==================
setup slack, both modes, SS TT FF           +8.9 ps             +7.7 ps
worst output setup (func, SS)               +20.1 ps            +10.9 ps
                                            (rsp_data[32])      (rsp_data[1])
hold slack, both modes, SS TT FF            +5.7 ps             +8.1 ps
static IR drop, VDD and VSS                 0.425%, 0.468%      0.425%, 0.468%
==========================================  ==================  ==================

.. code::

   PASS  routing      6 of 6 items passed, 736 s
   PASS  ir           2 of 2 items passed, 1289 s
   drop/VDD 0.425 % (at most 0.5), 2.97 mV at g_lane[0].u_ifft.u_stage_1.u_delay.u_macro (112.444, 86.208)
   drop/VSS 0.468 % (at most 0.5), 3.28 mV at g_lane[0].u_ifft.u_stage_1.u_delay.u_macro (112.444, 85.824)

The command's IR check takes the workload's activity at TT and finds its
worst pin at an SRAM's supply pin, not at the clock cells, so it did not
move. Its worst output setup fell by 9.2 ps, to +10.9 ps, which the flow's
figures (with their own reference for the port budgets) do not show.

The detector runs the same clock tree stage. It was rebuilt from its grid
with ``make final-detector THREADS=4``: it has no clock gates and no cluster
over the limit, and 5 large clock buffers got pairs of their own. Its
placement reports are unchanged, and after the ECO stage it reads setup
+1.1 ps (+2.1 ps before), hold +9.9 ps (+7.4 ps), no router markers, and
0.268% VDD and 0.257% VSS in the project's model (0.365% and 0.335% before).
The sign-off command was not run on the rebuilt detector.

4. Open items
=============

The output ports gave up setup margin, although every figure stays positive.
In the flow's figures the worst registered output moved from +5.26 ps
(sum_data[34]) to +3.30 ps (scan_out[0]), and in the sign-off command's from
+20.1 ps to +10.9 ps, while sum_data itself gained (+7.63 ps at worst). The
worst port in the flow ranged from -14.4 to +9.2 ps over builds whose
changes lay in the clock cells and the grid, so the port margin rests on
the repair's choices as much as on the grid.

The top level, its views of the partitions and the bump feed model (``make
ir-top``) were not rerun on the rebuilt partitions, so the sums at the
slices' pins still come from the sign-off build. The placement estimate at
the clock stage read between 0.75 and 0.83 of the routed figure, so a
change of the clock stage must be judged on the routed slice. Each build
was run once; whether the flow repeats a build exactly from the clock stage
on was not checked, although the grid and the placement did repeat.
