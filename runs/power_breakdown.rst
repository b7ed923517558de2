==============================================================================
Power breakdown
==============================================================================

Release 1.1 draws 741.23 mW at TT with the workload's activity, as the
sign-off command reports it for the top with its four slices and the
detector, and 626.57 mW when idle. Most of it follows the clock and not
the data. The SRAM clock pins draw 313.5 mW, the SRAM power that the
specification states adds 145.8 mW, and the registers that no clock gate
reaches take every clock edge. Nothing in the design was changed for
these figures.

Every figure comes from the release build of commit 9c6eea1 and its
sign-off runs, which were read in place and not written to. One run of

.. code::

   make power-breakdown power-check-bad BUILD_ROOT=REL POWER_DIR=DIR

with REL the release build and DIR a separate folder made every figure
below but those of section 5.3, in 2 minutes 10 seconds and at most
0.77 GB in one process. Sections 3 to 7 give the figures of its own power
sessions. The targets are in tools/power.mk, and the steps that name the
tools are in tools/ as well.

1. Method
=========

1.1 Runs
--------

The following table lists the steps of the target for each level.

=================  ==============================================  ================================
Step               Inputs                                          Made by
=================  ==============================================  ================================
Sign-off table     the sign-off run's per-instance power           scripts/power_breakdown.py
Workload session   final netlist, TT extraction, the sign-off      tools/power_breakdown.tcl
                   run's port loads and drivers, its macro views
                   and its workload activity, pin by pin
Idle bench         final netlist, Liberty cell models, the SRAM    tb/idle_tb.sv, the simulator,
                   models of tb/models                             scripts/power_breakdown_cells.py
Idle session       as the workload session, with the idle SAIF     tools/power_breakdown.tcl,
                                                                   scripts/power_breakdown_saif.py
Slack reading      final netlist, SS extraction, the sign-off      tools/power_slack.tcl
                   run's SS constraints of mode func
Breakdown          netlist, Liberty, one of the tables above and   scripts/power_breakdown.py
                   the specification's SRAM power
=================  ==============================================  ================================

The sessions read the TT Liberty of the RVT, LVT and SLVT cells, as the
sign-off power check does, and run on one thread. The workload activity is
the one the sign-off power check annotates (the bench's workload run on the
final netlist, every pin annotated, clk at 0.678 ns). Glitches are not
counted, because every simulation runs without cell delays.

The SRAM macros' Liberty power is topped up by the SRAM power that the
specification's limits state for each instance: 2.0 mW for a
fakeram_256x64, 1.2 mW for the fakeram7_256x32, 1.8 mW for a
fakeregfile_128x64 or a fakeram7_128x64. That is 35.0 mW in a slice and
5.8 mW in the detector, shown as "stated" below. At the top each partition
counts with its own level's figures, which is the sign-off command's rule,
so the four slices count alike with the workload of slice 0.

1.2 Classes
-----------

Each instance is put in one group by the rules below, read from the
netlist and Liberty in the order given.

==========  ==================================================================
Group       Rule
==========  ==================================================================
sram        an SRAM macro (fakeram, fakeregfile)
partition   a hardened partition at the top (its power is its level's own)
clock       an integrated clock gate, or any cell that drives a clock net. A
            clock net is a clock port's net, a gate's GCLK net, or the output
            of a buffer or inverter whose input is a clock net.
register    a cell with an ff group in Liberty
port        a buffer off the clock nets whose input is an input port's net
            or whose output is an output port's net
logic       every other standard cell (hold and repair buffers included)
physical    fill, tap and decap cells, which draw nothing at any level
==========  ==================================================================

Every register and SRAM clock pin at every level lies on a clock net by
these rules. The threshold class is the cell name's suffix (_L, _R, _SL).
A register, SRAM or clock cell counts as gated when a clock gate lies
between it and the clock port.

A unit is the module instance of the RTL hierarchy, taken from the
instance name up to its last dot (g_lane[0].u_ifft.u_stage_1.u_delay for
its register file). Cells without a hierarchy prefix (synthesis cells such
as _079427_, repair, hold and clock tree buffers) take the unit that most
of the nearest prefixed cells they drive have, searched back one level of
logic at a time. Registers at the level's own top, and cells that drive
only ports, count as the level itself. At the top the partitions give no
unit to the cells that drive them, so the top's buffers before a slice stay
with the top's own units. In the slice 68,598 cells were placed this way,
in the detector 12,569 and at the top 10,781.

1.3 Idle bench
--------------

Idle means that the clock runs, reset has been released, no stream is
valid and no occasion is in flight. tb/idle_tb.sv holds every input of the
level low (rpt_ready high at the top), runs clk at 0.678 ns and, at the top,
ring_clk at 4.0 ns, and releases reset after 32 cycles. It then waits
4,000 cycles and dumps a SAIF of the next 4,000. No configuration is written. The
netlist runs from all zeros, as in the sign-off activity run, and its
cells are modelled from their Liberty functions with no delay, as that run
takes them (flops from their ff groups, the clock gates as a latch open
while CLK is low). The SRAMs run as the models of tb/models. At the top
the partitions run as their RTL, and only the top's own cells take their
activity from this run. There, as with the workload, the partitions
count with their own levels' idle runs.

The simulator counts toggles from the start of the dump but reports the
whole run as its duration, and gives one toggle to each net that is high
when the dump starts. scripts/power_breakdown_saif.py cuts the SAIF to the
window and takes that toggle from nets that stay high through it (216,262
nets in the slice). A net that is high at the start and toggles later
keeps one extra toggle, which raises clk by 1 in 8,000.

2. Agreement with the sign-off figure
=====================================

The following table compares each level's total with the sign-off
command's power_mw.

===========  ==============  ===================  ===================  ============
Level        Sign-off (mW)   Sign-off table (mW)  Own session,         Difference
                                                  workload (mW)        (mW)
===========  ==============  ===================  ===================  ============
slice        176.0281        176.0281             176.0276             -0.0005
detector     28.8186         28.8186              28.8185              -0.0001
top          741.2342        741.2342             741.2363             +0.0021
===========  ==============  ===================  ===================  ============

The sign-off table grouped by these rules gives power_mw within 0.00002 mW,
and also gives the command's own split (clock 11.83, sequential 32.40,
combinational 18.97 and macro 112.83 mW in the slice), with port and logic
together as combinational. The workload session differs mostly in
the internal power of clock buffers, by at most 10 nW a cell
(clkbuf_leaf_20_clk, for example), which was not traced further. At the
top the difference is the partitions' own (-0.0021 mW) and 0.0042 mW of
switching on the top's nets that the partitions drive, which the sign-off
table gives the partitions as zero. ``make power-breakdown``
fails when a total is off by more than 0.01 mW, or when any pin of a
session lacks activity from the simulation. ``make power-check-bad`` saw
both checks fail, on the detector's sign-off table with one SRAM's
internal power doubled (off by +3.9676 mW) and on the idle SAIF read one
level above the design (72,067 pins without activity).

3. Workload
===========

3.1 Slice
---------

The following table gives the slice's power by group with the workload's
activity, in mW.

==========  ======  =========  ========  =======  ======  ======  =====
Group       Cells   Switching  Internal  Leakage  Stated  Total   Share
==========  ======  =========  ========  =======  ======  ======  =====
sram        18      0.105      75.404    2.320    35.00   112.83  64.1%
clock       1,020   7.662      4.133     0.033    0       11.83   6.7%
register    18,855  2.631      29.758    0.015    0       32.40   18.4%
logic       67,229  10.858     7.862     0.194    0       18.91   10.7%
port        585     0.032      0.012     0.008    0       0.052   0.0%
total       87,707  21.289     117.169   2.570    35.00   176.03  100%
==========  ======  =========  ========  =======  ======  ======  =====

The fakeram Liberty charges 1.345 pJ on each edge of a macro's clock pin
whatever its enable does, which is 3.97 mW for each clock pin at 0.678 ns.
That energy is 75.4 of the slice's 117.2 mW of internal power. The
registers' internal power is almost all clock pin power: the 12,471
registers that no gate reaches draw 28.55 mW, the 6,384 behind the 133
clock gates of the transform 3.85 mW.

3.2 Detector
------------

The following table gives the detector's power by group with the
workload's activity, in mW.

==========  ======  =========  ========  =======  ======  ======  =====
Group       Cells   Switching  Internal  Leakage  Stated  Total   Share
==========  ======  =========  ========  =======  ======  ======  =====
sram        3       0.002      11.904    0.387    5.80    18.09   62.8%
clock       138     2.164      1.007     0.003    0       3.175   11.0%
register    4,131   0.014      7.466     0.003    0       7.483   26.0%
logic       12,065  0.033      0.015     0.015    0       0.063   0.2%
port        372     0.000      0.001     0.003    0       0.005   0.0%
total       16,709  2.214      20.394    0.411    5.80    28.82   100%
==========  ======  =========  ========  =======  ======  ======  =====

The detector has no clock gate, so all 4,131 registers take every clock
edge. Its logic draws 0.06 mW in the workload.

3.3 Top
-------

The following table gives the top's power by group with the partitions
inside, in mW. The last column is the top's own cells.

==========  =======  =========  ========  =======  ======  ======  =====  ==========
Group       Cells    Switching  Internal  Leakage  Stated  Total   Share  Top cells
==========  =======  =========  ========  =======  ======  ======  =====  ==========
sram        75       0.423      313.520   9.668    145.80  469.41  63.3%  0
clock       4,357    34.652     18.626    0.138    0       53.42   7.2%   2.930
register    82,966   10.540     131.717   0.066    0       142.32  19.2%  5.224
logic       291,180  43.486     31.475    0.815    0       75.78   10.2%  0.055
port        3,153    0.155      0.119     0.034    0       0.308   0.0%   0.094
partition   5        0.004      0         0        0       0.004   0.0%   0.004
total       381,736  89.260     495.457   10.721   145.80  741.24  100%   8.307
==========  =======  =========  ========  =======  ======  ======  =====  ==========

The top's own 3,415 registers are ungated as well. The stated SRAM power,
145.8 mW, is a fifth of the total and does not move with any measure
below.

3.4 Leakage by threshold class
------------------------------

The following table splits the cell leakage of each level by threshold
class, in uW, with the SRAM macros' Liberty leakage beside it.

==============  ======  ======  ======  ======  =======
Level, case     L       R       SL      Cells   SRAM
==============  ======  ======  ======  ======  =======
slice, work     28.3    7.8     213.5   249.6   2,320
slice, idle     36.1    9.0     291.2   336.2   2,320
detector, work  3.9     2.1     17.9    23.8    387
detector, idle  4.0     2.3     18.5    24.8    387
top, work       117.8   35.2    900.1   1,053   9,668
top, idle       149.0   40.3    1,217   1,407   9,668
==============  ======  ======  ======  ======  =======

SLVT cells are about a fifth of the slice's cells and give 86% of its cell
leakage. Cell leakage is 0.14% of the slice's power. Leakage depends on
the cells' input states, and the logic's idle states leak more.

4. Units
========

The following table gives the ten units that draw the most in the slice
with the workload's activity. Each fakeram_256x64 unit holds 2.0 mW of
stated power and 3.97 mW of clock pin power.

==================================  ==========  =====  =============
Unit                                Power (mW)  Share  Largest group
==================================  ==========  =====  =============
g_lane[0].u_ifft.u_stage_1.u_delay  10.68       6.1%   sram
u_cancel                            7.449       4.2%   register
u_profile.g_sram[10].u_sram         6.666       3.8%   sram
u_profile.g_sram[0].u_sram          6.612       3.8%   sram
u_profile.g_sram[2].u_sram          6.540       3.7%   sram
u_profile.g_sram[9].u_sram          6.529       3.7%   sram
u_profile.g_sram[3].u_sram          6.528       3.7%   sram
u_profile.g_sram[8].u_sram          6.515       3.7%   sram
u_profile.g_sram[4].u_sram          6.499       3.7%   sram
u_profile.g_sram[6].u_sram          6.497       3.7%   sram
==================================  ==========  =====  =============

The following table sums the slice's units by their first level of
hierarchy, in mW.

===========  ======  =====  =====  ========  =====  ======  =====
Unit         Total   Share  sram   clock     regs   logic   port
===========  ======  =====  =====  ========  =====  ======  =====
u_profile    106.30  60.4%  97.61  2.252     5.423  1.009   0
g_lane[0]    54.14   30.8%  15.22  5.270     16.79  16.86   0
u_cancel     7.449   4.2%   0      2.350     4.966  0.133   0
u_ingress    5.258   3.0%   0      1.233     3.241  0.744   0.040
u_combine    1.717   1.0%   0      0.312     1.282  0.122   0
u_regs       0.818   0.5%   0      0.238     0.544  0.036   0
prach_slice  0.351   0.2%   0      0.172     0.160  0.008   0.012
===========  ======  =====  =====  ========  =====  ======  =====

The following table gives the ten units that draw the most in the
detector with the workload's activity.

==========================  ==========  =====  =============
Unit                        Power (mW)  Share  Largest group
==========================  ==========  =====  =============
u_profile.g_sram[0].u_sram  6.460       22.4%  sram
u_profile.g_sram[1].u_sram  6.443       22.4%  sram
u_kernel.u_sram             6.266       21.7%  sram
u_combiner                  5.058       17.6%  register
u_search                    1.024       3.6%   register
u_ctrl                      0.960       3.3%   register
u_regs                      0.796       2.8%   register
u_interp                    0.740       2.6%   register
u_noise                     0.395       1.4%   register
u_cancel_tx                 0.278       1.0%   register
==========================  ==========  =====  =============

At the top the ten largest units are the slices' units above, four times
over. The following table gives the top's units at their first level.

================  ==========  =====
Unit              Power (mW)  Share
================  ==========  =====
u_slice0          176.03      23.7%
u_slice1          176.03      23.7%
u_slice2          176.03      23.7%
u_slice3          176.03      23.7%
u_detector        28.82       3.9%
u_report_queue    4.295       0.6%
u_ring_hub        1.202       0.2%
u_station_cfg_s0  0.376       0.1%
u_station_cfg_s2  0.220       0.0%
u_station_cfg_s1  0.208       0.0%
================  ==========  =====

5. Idle
=======

5.1 Groups
----------

The following table gives each level's groups at idle beside the workload,
in mW.

==========  ==============  ==============  ==============
Group       Slice           Detector        Top
            (work, idle)    (work, idle)    (work, idle)
==========  ==============  ==============  ==============
sram        112.83, 112.71  18.09, 18.09    469.41, 468.94
clock       11.83, 11.20    3.175, 3.175    53.42, 50.92
register    32.40, 23.17    7.483, 7.519    142.32, 105.43
logic       18.91, 0.299    0.063, 0.016    75.78, 1.242
port        0.052, 0.008    0.005, 0.003    0.308, 0.035
total       176.03, 147.39  28.82, 28.80    741.24, 626.57
==========  ==============  ==============  ==============

Idle takes 84.5% of the workload's power at the top, and the detector's
power hardly changes (28.82 to 28.80 mW). What falls is the logic's
switching and the clock power of the 6,384 gated registers in each slice
(3.85 to 0.003 mW), whose 133 gates are all closed at idle against 8.9% of
the cycles (weighted by registers) in the workload. The SRAM clock pins, the stated
SRAM power, the clock tree above the gates (11.18 mW of the slice's 11.20)
and the 12,471 ungated registers (23.16 mW) draw as in the workload. The
top's own cells draw 8.21 mW at idle against 8.31.

5.2 Units
---------

The following table gives the ten units that draw the most in the slice at
idle.

==================================  ==========  =====  =============
Unit                                Power (mW)  Share  Largest group
==================================  ==========  =====  =============
g_lane[0].u_ifft.u_stage_1.u_delay  10.24       6.9%   sram
u_cancel                            7.410       5.0%   register
u_profile.g_sram[10].u_sram         6.535       4.4%   sram
u_profile.g_sram[9].u_sram          6.505       4.4%   sram
u_profile.g_sram[2].u_sram          6.468       4.4%   sram
u_profile.g_sram[3].u_sram          6.467       4.4%   sram
u_profile.g_sram[14].u_sram         6.467       4.4%   sram
u_profile.g_sram[8].u_sram          6.465       4.4%   sram
u_profile.g_sram[6].u_sram          6.464       4.4%   sram
u_profile.g_sram[4].u_sram          6.461       4.4%   sram
==================================  ==========  =====  =============

The same kinds of unit lead as in the workload, since SRAM and register
clock power make them. At their first level the slice's lane falls from
54.14 to 27.88 mW and u_profile from 106.30 to 104.93 mW. The detector's
ten largest units are those of the workload, in the same order and within
0.02 mW each. At the top the slices give 147.39 mW each and the detector
28.80 mW, and u_report_queue draws 4.32 mW.

5.3 Checks of the idle run
--------------------------

The slice's idle run was repeated twice outside the target. A window
another 4,000 cycles later gave 112.3905 against 112.3906 mW of Liberty
power, so the idle state is steady. A run from random register
values at time zero gave 112.594 mW, 0.20 mW more, with 0.10 mW more
switching. The difference was not traced. Registers that no reset reaches
would keep their start values, so the idle figures hold for a start from
zeros. The first top run from a random start stopped at 339 ps on
the slice RTL's descriptor FIFO overflow assertion, before reset had acted,
which is why every run starts from zeros.

6. Slack by threshold class
===========================

The slack of a cell is the worst setup slack through its outputs at SS,
read with the sign-off run's SS constraints of mode func and extraction,
on every path those constraints time. Its worst is +6.1 ps in the
detector, as sign-off reports. In the slice it is +10.4 ps (an output
port path to sum_data[20]) and at the top +29.5 ps, against the sign-off
command's +26.7 and +30.7 ps, which were not traced further. The following
table counts the slice's cells by class and slack.

======  ==========  =========  =========  ==========  =========  =======
Class   10 to 25    25 to 50   50 to 100  100 ps up   Untimed    Cells
        ps          ps         ps
======  ==========  =========  =========  ==========  =========  =======
L       78          1,672      9,010      7,951       4          18,715
R       1           692        4,624      43,927      1,536      50,780
SL      150         2,856      8,750      6,436       2          18,194
======  ==========  =========  =========  ==========  =========  =======

No cell of the slice is below 10 ps. In the detector 2,273 LVT, 13,138 RVT
and 1,295 SLVT cells were read, 761 of the SLVT cells with 50 ps or more,
and at the top 547, 12,143 and 1,504, with 683 such SLVT cells.

7. Candidate measures
=====================

The following table lists the measures the figures support, with the
saving at the top (four slices, the detector and the top's own cells) and
the figure each rests on. The savings overlap where two measures stop the
same clock, and none counts the power of the gates it would add. Nothing
was implemented.

====  =================================  ============  ============  ==========================================
No.   Measure                            Workload      Idle          Figure it rests on
                                         (mW, top)     (mW, top)
====  =================================  ============  ============  ==========================================
1     SRAM clock gated by its enable     260.7         313.5         clock pin power in cycles without access:
                                                                     62.26 (work) and 75.39 (idle) mW a slice,
                                                                     11.68 and 11.90 mW in the detector
2     lane clock gated while no stream   up to 8.7     97.8          the lane's SRAM clock pins, tree and
      is valid                                                       ungated registers at idle: 24.4 mW a
                                                                     slice; smp_valid low in 8.9% of the
                                                                     workload
3     clock gates for registers that     up to 69.7    105.3         ungated registers changing in under 1/16
      seldom change                                                  of cycles: 14.26 (work) and 23.13 (idle)
                                                                     mW a slice, 7.46 and 7.52 in the
                                                                     detector, 5.21 and 5.25 in the top
4     gates higher in the clock tree     part of 51.4  part of 50.8  the tree above the gates: 11.33 (work)
                                                                     and 11.18 (idle) mW a slice, 3.175 in the
                                                                     detector, 2.93 in the top
5     repair buffers, fewer or smaller   up to 15.3    0.2           6,430 rebuffer cells, 3.82 mW a slice in
                                                                     the workload
6     SLVT cells with 50 ps or more      0.64          0.87          their leakage with the LVT twin's, per
      to LVT                                                         cell as the design's own instances draw
====  =================================  ============  ============  ==========================================

1. The 16 profile SRAMs of a slice are enabled in 6.2% of the workload's
   cycles, the rotator table in 49.7% and the transform's register file on
   each port in 91.2%. The detector's profile SRAMs are enabled in 2.7% and
   its kernel SRAM in 0.2%. The saving exists in the sign-off accounting
   because the macros' Liberty charges the clock pin with no condition on
   the enable. A memory model with an enable condition on its clock
   energy would charge less for a cycle without access, so the saving in
   silicon can be smaller.
2. The lane (g_lane[0]) draws 27.88 mW at idle, of which 11.90 mW are its
   two macros' clock pins, 4.65 mW its clock tree and 7.89 mW its
   registers. The workload figure is 8.9% of that 24.4 mW in each slice,
   and assumes the lane has nothing in flight whenever smp_valid is low,
   which was not checked. Measure 1 covers the lane's macros as well.
3. The 133 existing gates show the effect: a register behind them draws
   0.60 uW in the workload and nothing at idle, against 2.29 uW for an
   ungated one. The largest ungated sets at idle are g_lane[0] (4,090
   registers, 7.88 mW), u_profile (2,857, 5.12 mW), u_cancel (2,672,
   4.98 mW) and u_ingress (1,804, 3.24 mW) in the slice, u_combiner (2,020,
   3.62 mW) in the detector and u_report_queue (1,602, 2.87 mW) at the top.
   Were the 7,905 seldom-changing registers of a slice to draw as the
   gated ones do, a slice would save 9.5 mW in the workload.
4. Every gate of the slice sits at a leaf and gates exactly 48 registers
   (a word slot or the head of a transform stage, stages 2 to 8), so the
   tree below the gates draws only 0.50 mW. The tree above them (583
   cells, the port and SRAM clock buffers among them) runs at idle as in
   the workload. A gate on a unit's branch would stop that unit's share of
   the tree (at idle 4.65 mW for the lane, 2.35 for u_cancel, 2.25 for
   u_profile and 1.23 for u_ingress), with measure 3 stopping its
   registers.
5. The repair buffers are a fifth of the slice's logic power in the
   workload, and hold buffers draw 0.43 mW more. Their share of the saving
   depends on the timing that is to be held.
6. 15,186 of the slice's 18,194 SLVT cells have 50 ps or more at SS. Their
   leakage is 0.177 mW (0.242 mW at idle), and the LVT twins would save
   0.156 mW (0.213 mW), that is 0.09% of the slice. Cell leakage is too
   small for threshold recovery to matter for power. Internal power by
   class was not compared.

8. Not measured
===============

The following were not measured or not checked:

* Glitch power, since every activity comes from runs without cell delays.
* The partitions' activity in place at the top. As in sign-off, the four
  slices count with slice 0's workload and with one slice's idle run, and
  the detector with its own.
* The power of the gates, enables and tree changes that the measures would
  add, and whether timing holds with them.
* Any idle state after a configuration, or with a stream stopped mid
  occasion. The idle bench writes no register.
* The slack of each cell at FF (hold) and at TT, and internal power by
  threshold class.
* The 0.20 mW by which the slice's idle figure depends on the start state
  was not traced to its registers.
* SRAM power beyond the macros' Liberty and the specification's stated
  figure, which were taken as given.
