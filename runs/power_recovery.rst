==============================================================================
Power recovery
==============================================================================

Release 1.3 gates the SRAM macro clocks and the clocks of enabled register
sets in the slice and the detector, as the power plan describes (measures 1
and 3), and keeps the top's layout of release 1.0. In the record build of
commit a17de22 a slice draws 103.36 mW at TT with the workload (176.03 mW in
release 1.2), the detector 16.24 mW (28.82 mW) and the top 438.00 mW
(741.23 mW). At idle the top draws 269.76 mW (626.57 mW). Every power target
of the power plan is met, and sign-off passes at every level with slack of
at least 0. The record build's own equivalence check failed at the top
(section 1.3).

Every figure names its run. The runs are the following:

* The record build is a clean checkout of commit a17de22 built from an empty
  build folder, with its sign-off runs.
* The breakdown of the record build is ``make power-breakdown
  power-check-bad`` on the record build, with the method of run record Power
  breakdown.
* The stage readings are ``make power-stage`` at place, cts and final on the
  record build, one at a time on one thread.
* The release 1.2 build is the release build of commit c24cebc with its
  sign-off runs. Its layouts equal release 1.1's, so run record Power
  breakdown gives its power.
* The development build is an earlier build of the same layouts from the
  working tree, and development runs are its sign-off runs. Each is named
  where a figure comes from it.

1. What was changed
===================

1.1 Measures taken
------------------

The following table lists the changes that carry the measures, by commit.

=======  ====================================================================
Commit   Change
=======  ====================================================================
5696cae  SRAM wrappers gate their macro clocks by the registered access, load
         their pin registers only with a request and their read data only
         after an access (measure 1)
e5a41a9  Synthesis gates the clock of every register set of 8 bits or more
         that has a load enable (ICGx1, measure 3), writes its hints, and the
         equivalence jobs read them
d40145d  Synthesis takes GATING_SCOPE, the instances whose registers may be
         gated
1adaeae  The scan stage joins the inferred gates' test enable to scan_en. The
         clock tree stage places each SRAM gate beside its macro's clock pin
         as an ICGx3 in LVT, in place of the SRAM clock buffer
964c434  Slice and detector laid out from their RTL on release 1.2's
         floorplans, the top kept from release 1.0. Port registers kept off
         clock gates by generated lists (designs/prach_slice.ungated,
         designs/prach_detector.ungated) with their check. Power goals of
         110, 20 and 470 mW
5a71196  The ECO stage resizes a hold buffer before a register that misses
         setup
a17de22  The detector gates only its SRAM wrappers' pin registers
=======  ====================================================================

Commit 964c434 keeps port registers off clock gates because a gated output
register (u_report.rep_data behind clockgate$_74) arrived about 35 ps after
the mean clock arrival, against the 33.9 ps window of the sign-off clocks
check. ``make ungated-check`` was seen to fail on a list with one register
too many (u_cancel.coef).

With every enabled register of the detector gated (416 gates for 3,181 bits,
the flow of commit 964c434), the detector drew 10.65 mW in sign-off with
setup +6.6 ps and hold +3.4 ps, but its placement filled 58.6% of the free
core against 64% +- 2. The gates take out the registers' hold
multiplexers, which leaves less cell area in the outline that release 1.2
froze. Commit a17de22 therefore gates only the SRAM wrappers' pin registers
in the detector, which gives 65.5% at placement. With that scope the first layout
missed setup in sign-off by 0.8 ps, from sum1_data[43] to
u_combiner.field_q[89] behind a BUFx4_R hold buffer. Commit 5a71196 lets the
ECO stage resize such a buffer (here to BUFx3_R), and the slice's final DEF
came out byte for byte the same with that change.

1.2 Measures not taken
----------------------

Measures 2 and 4 to 6 of the power plan (lane and unit gates higher in the
tree, fewer repair buffers, threshold recovery) were held back until
measures 1 and 3 had been measured, and the targets of section 4.2 are met
without them. The registers that load in every cycle keep their clock. A
minimum set of 4 bits instead of 8 was tried on release 1.2's RTL, where it
gave the slice 543 gates for 3,059 bits against 375 gates for 2,918 bits,
that is 168 more gates for 141 more bits, so 8 was kept.

1.3 Record build
----------------

A clean checkout of commit a17de22, with an empty build folder, ran the
following from 13:02.

.. code::

   make signoff THREADS=6 SIGNOFF_FLAGS="--record -j 8"

The top's sign-off run, the last step, ended at 14:21. The sign-off runs
gave the following verdicts.

.. code::

   SIGNOFF PASS prach_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_detector: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks gave the following.

.. code::

   PASS  answer-runs
   PASS  unit-tests
   PASS  ungated-check
   PASS  top-unchanged
   FAIL  equiv (log in build/signoff/equiv.log)
   PASS  scan-sim-slice
   PASS  scan-sim-detector
   PASS  scan-sim-top
   PASS  flat-timing
   PASS  ir-slice
   PASS  ir-detector
   PASS  ir-top
   PASS  bump-sources

The equivalence check proved the slice's and the detector's synthesis and
layout netlists equivalent to the RTL (the slice's layout netlist in 61.4 s,
the detector's in 4.8 s). It failed at the top before any proof, because
the job asked for synthesis hints that release 1.0's top does not have.
Commit bb918b4 makes the job take the synthesis stages where a netlist has
no hints, and ``make equiv-top`` then proved both top netlists equivalent
in the development build. The record build was not repeated with that
commit. The target's recipe fails when an own check fails, and its exit
status was not read.

2. Slack reading
================

The breakdown's slack reading (tools/power_slack.tcl) gave +10.4 ps at the
slice of release 1.2, where sign-off gave +26.7 ps (run record Power
breakdown, section 6). Output port budgets are set against a reference
register clock pin. The reading took that pin's early arrival, with credit
for reconvergence, while the sign-off timer takes its late arrival with no
credit. Output paths such as the one to sum_data[20] therefore read 25 ps
short (+10.4 against +35.3 ps). The reading's model of joint gate inputs
also gave some setup times about 1 ps longer (0.0221 against 0.0210 ns at
the top).

Commit 2812c87 times each gate input alone, and gives the reference-pin
output delays against the clock less the pin's late arrival for setup and
its early arrival for hold. The following table gives the worst cell slack
of the release 1.2 build before and after that commit, beside sign-off's
worst setup slack.

===========  ===========  ===========  ============
Level        Sign-off     Before       After
             (ps)         (ps)         (ps)
===========  ===========  ===========  ============
slice        +26.722      +10.440      +26.744
detector     +6.114       +6.115       +6.115
top          +30.692      +29.487      +30.673
===========  ===========  ===========  ============

Single endpoints still differ by up to 0.83 ps, at the SRAMs' wd_in pins,
which was not traced. The flow's own stage reports (``reports/*_setup_ends``)
take the same early arrival and read the output ports about 25 ps worse
than sign-off does. The flow was not changed for that (section 10).

On the record build the reading gives +22.6, +0.5 and +21.7 ps at slice,
detector and top, against sign-off's +22.683, +0.437 and +21.583 ps.

3. Power by group
=================

Each table gives the groups of run record Power breakdown, in mW, from the
breakdown of the record build, with release 1.2's total of each group from
run record Power breakdown (sections 3 and 5.1) beside it. The workload
sessions agree with sign-off's power_mw within 0.01 mW at every level
(-0.0009 mW at the slice, +0.00004 mW at the detector, +0.0011 mW at the
top), and every pin of every session had activity. The bad inputs of
``make power-check-bad`` failed each check, as they must.

.. code::

   FAIL total differs from the sign-off power_mw by +0.2218 mW (tolerance 0.01 mW)
   FAIL 72205 pins have no activity from the simulation, first _14493_/Y
   FAIL  top idle power, raised copy: 280.01 mW, over 280 mW

3.1 Slice
---------

The following table gives the slice's power by group with the workload, in mW.

========  ======  =========  ========  =======  ======  ======  ===========
Group     Cells   Switching  Internal  Leakage  Stated  Total   Release 1.2
========  ======  =========  ========  =======  ======  ======  ===========
sram      18      0.062      13.18     2.320    35.00   50.56   112.83
clock     2,428   6.810      5.217     0.061    0.000   12.09   11.83
register  18,873  2.327      20.55     0.013    0.000   22.89   32.40
logic     65,971  10.67      7.026     0.093    0.000   17.79   18.91
port      586     0.016      0.012     0.006    0.000   0.034   0.052
total     87,876  19.89      45.98     2.493    35.00   103.36  176.03
========  ======  =========  ========  =======  ======  ======  ===========

The following table gives the slice's power by group at idle, in mW.

========  ======  =========  ========  =======  ======  =====  ===========
Group     Cells   Switching  Internal  Leakage  Stated  Total  Release 1.2
========  ======  =========  ========  =======  ======  =====  ===========
sram      18      0.000      0.000     2.320    35.00   37.32  112.71
clock     2,428   6.086      4.571     0.064    0.000   10.72  11.20
register  18,873  0.002      13.18     0.012    0.000   13.19  23.17
logic     65,971  0.012      0.007     0.131    0.000   0.150  0.299
port      586     0.000      0.000     0.006    0.000   0.006  0.008
total     87,876  6.100      17.75     2.533    35.00   61.39  147.39
========  ======  =========  ========  =======  ======  =====  ===========

3.2 Detector
------------

The following table gives the detector's power by group with the workload, in mW.

========  ======  =========  ========  =======  ======  =====  ===========
Group     Cells   Switching  Internal  Leakage  Stated  Total  Release 1.2
========  ======  =========  ========  =======  ======  =====  ===========
sram      3       0.001      0.222     0.387    5.800   6.409  18.09
clock     171     1.992      0.917     0.003    0.000   2.913  3.175
register  4,134   0.011      6.843     0.003    0.000   6.857  7.483
logic     12,077  0.027      0.013     0.022    0.000   0.061  0.063
port      372     0.000      0.001     0.003    0.000   0.004  0.005
total     16,757  2.031      7.996     0.417    5.800   16.24  28.82
========  ======  =========  ========  =======  ======  =====  ===========

The following table gives the detector's power by group at idle, in mW.

========  ======  =========  ========  =======  ======  =====  ===========
Group     Cells   Switching  Internal  Leakage  Stated  Total  Release 1.2
========  ======  =========  ========  =======  ======  =====  ===========
sram      3       0.000      0.000     0.387    5.800   6.187  18.09
clock     171     1.989      0.915     0.003    0.000   2.907  3.175
register  4,134   0.000      6.880     0.003    0.000   6.883  7.519
logic     12,077  0.000      0.000     0.023    0.000   0.023  0.016
port      372     0.000      0.000     0.003    0.000   0.003  0.003
total     16,757  1.989      7.795     0.419    5.800   16.00  28.80
========  ======  =========  ========  =======  ======  =====  ===========

3.3 Top
-------

The following table gives the top's power by group with the workload, in mW.

=========  =======  =========  ========  =======  ======  ======  ===========
Group      Cells    Switching  Internal  Leakage  Stated  Total   Release 1.2
=========  =======  =========  ========  =======  ======  ======  ===========
sram       75       0.249      52.93     9.668    145.80  208.64  469.41
clock      10,022   31.07      22.87     0.252    0.000   54.19   53.42
register   83,041   9.320      94.27     0.056    0.000   103.64  142.32
logic      286,160  42.74      28.13     0.419    0.000   71.28   75.78
port       3,157    0.083      0.119     0.027    0.000   0.229   0.308
partition  5        0.005      0.000     0.000    0.000   0.005   0.004
total      382,460  83.46      198.31    10.42    145.80  438.00  741.24
=========  =======  =========  ========  =======  ======  ======  ===========

The following table gives the top's power by group at idle, in mW.

=========  =======  =========  ========  =======  ======  ======  ===========
Group      Cells    Switching  Internal  Leakage  Stated  Total   Release 1.2
=========  =======  =========  ========  =======  ======  ======  ===========
sram       75       0.000      0.000     9.668    145.80  155.47  468.94
clock      10,022   28.17      20.29     0.262    0.000   48.72   50.92
register   83,041   0.010      64.83     0.054    0.000   64.89   105.43
logic      286,160  0.047      0.030     0.579    0.000   0.655   1.242
port       3,157    0.000      0.000     0.027    0.000   0.027   0.035
partition  5        0.000      0.000     0.000    0.000   0.000   n/a
total      382,460  28.23      85.14     10.59    145.80  269.76  626.57
=========  =======  =========  ========  =======  ======  ======  ===========

The slice's SRAMs draw only their leakage and stated power at idle, since
no gated clock pin sees an edge. The detector's idle power stays close to
its workload figure (16.00 against 16.24 mW), because u_combiner and the
detector's other ungated registers take every edge. At the top the sram group falls by
260.77 mW with the workload and 313.47 mW at idle, and the register group
by 38.68 and 40.54 mW. The clock group grows by 0.77 mW with the workload
and falls by 2.20 mW at idle.

4. Savings and targets
======================

4.1 Savings against the estimates
---------------------------------

The following table sets the fall of each group against release 1.2 beside
the estimate of run record Power breakdown, as the power plan takes it
(section Expected saving and cost), in mW for one slice and for the
detector. The measured falls are those of the breakdown of the record build
(section 3) against run record Power breakdown.

===============================  =========  ==========  ========  ========
Measure                          Level      Case        Estimate  Measured
===============================  =========  ==========  ========  ========
1, SRAM clock pins (sram)        slice      workload    62.26     62.27
1, SRAM clock pins (sram)        slice      idle        75.39     75.39
1, SRAM clock pins (sram)        detector   workload    11.68     11.68
1, SRAM clock pins (sram)        detector   idle        11.90     11.90
1 and 3, wrapper and other       slice      workload    up to     9.51
enabled registers (register)                            8.6
1 and 3, wrapper and other       slice      idle        up to     9.98
enabled registers (register)                            11.8
1 and 3, wrapper registers       detector   workload    up to     0.63
(register)                                              0.4
1 and 3, wrapper registers       detector   idle        not       0.64
(register)                                              given
===============================  =========  ==========  ========  ========

The SRAM saving matches the estimate within 0.01 mW, because the fakeram
Liberty charges the clock pin on every edge and the gated pins see no edge
without an access. The register estimates are the sums of the plan's two
register rows. The register group also moves with the new clock trees, so
its fall is compared as a whole and was not split by measure. The clock
group of the slice grew by 0.26 mW with the workload, with the gates and
the trees behind them (2,428 clock cells against 1,020), and fell by
0.48 mW at idle. Its logic fell by 1.12 mW with the workload, with fewer
hold multiplexers. The detector's clock group fell by 0.26 mW.

With the workload a gated register of the slice draws 0.46 uW (11,686
registers, 5.38 mW) and an ungated one 2.44 uW (7,187 registers, 17.51 mW),
against 0.60 and 2.29 uW in release 1.2. At idle the gated registers draw
0.004 mW in all. In the detector the 410 gated registers draw 0.013 mW with
the workload and the 3,724 ungated ones 6.84 mW.

4.2 Targets
-----------

The following table gives the power targets of the power plan with the
measured figures and the check that judges each.

==================  ========  ===========  ===========  =============================  ===============================
Figure              Target    Release 1.2  Release 1.3  Run                            Check
                    (mW)      (mW)         (mW)
==================  ========  ===========  ===========  =============================  ===============================
Top, workload       <= 470    741.23       438.00       record build, top sign-off     sign-off goals (power_mw), PASS
Slice, workload     <= 110    176.03       103.36       record build, slice sign-off   sign-off goals (power_mw), PASS
Detector, workload  <= 20     28.82        16.24        record build, detector         sign-off goals (power_mw), PASS
                                                        sign-off
Top, idle           <= 280    626.57       269.76       breakdown of the record build  ``make power-idle-check``, PASS
==================  ========  ===========  ===========  =============================  ===============================

At the top each partition counts with its own level's figure, so the top's
438.00 mW is four slices at 103.36 mW, the detector at 16.24 mW and the
top's own cells. Its idle figure is built the same way from the levels' idle
runs. The power plan expected about 440 mW with the workload and about
260 mW at idle. The idle figure lies 10.24 mW (3.7%) below its target.

5. Added gates
==============

The following table gives the clock gates of each partition, from the
synthesis logs and from the record build's synthesis and final netlists.

===========  ==========  ==========  =========  ==========  =========  ===========
Level        Inferred    Bits        SRAM       Other RTL   ICG cells  Release 1.2
             gates       gated       gates      gates       (final)    (final)
===========  ==========  ==========  =========  ==========  =========  ===========
slice        688         5,302       19         133         840        133
detector     53          410         3          0           56         0
===========  ==========  ==========  =========  ==========  =========  ===========

The synthesis logs give the inferred gates and the bits behind them, and
the instantiated gates that synthesis kept (152 in the slice, 3 in the
detector). No inferred gate keeps a multiplexer, and no enable was left
ungated for being late or untimed. In the slice 299 bits in sets below 8
bits stay ungated, in the detector none.

Synthesis writes every gate as ICGx1_ASAP7_75t_R, and the layout resizes
them. The 19 and 3 SRAM gates are ICGx3_ASAP7_75t_L in both final netlists.
These counts equal those of the power plan, which the design review's
finding P5 left to this record.

The following table gives the gates' own power, the rows of the
breakdown's instance tables whose cell is an ICG, in mW.

===========  ==============================  =====  ========  =====
Level        Gates                           Count  Workload  Idle
===========  ==============================  =====  ========  =====
slice        inferred                        688    0.794     0.405
slice        SRAM                            19     0.080     0.012
slice        other RTL gates (transform)     133    0.162     0.086
slice        all                             840    1.037     0.504
detector     inferred                        53     0.043     0.039
detector     SRAM                            3      0.003     0.002
detector     all                             56     0.046     0.041
===========  ==============================  =====  ========  =====

At idle every gate is closed, and a gate draws only the internal power of
its own clock pin. The 707 gates added to a slice draw 0.87 mW with the
workload, 1.2% of the slice's saving, and the detector's 56 gates draw
0.046 mW.

The following table compares the sign-off figures of cells and area with
release 1.2's.

============================  ===========  ===========  ===========  ===========
Figure                        Slice,       Slice,       Detector,    Detector,
                              release 1.2  release 1.3  release 1.2  release 1.3
============================  ===========  ===========  ===========  ===========
synth_cells                   74,884       71,347       14,214       14,196
registers                     18,855       18,873       4,131        4,134
placed_cells                  87,689       87,858       16,706       16,754
cell_area_um2                 14,328.8     14,331.7     2,823.1      2,845.7
utilisation_pct               76.33        76.34        76.88        77.26
ICG area in the final         80.6         252.9        0            16.1
netlist (um2)
============================  ===========  ===========  ===========  ===========

The slice's synthesis lost 3,537 cells, because each gate replaces the hold
multiplexers of its registers, and its cell area grew by 2.9 um2 (0.02%)
with 172.3 um2 more of clock gates. The detector's cell area grew by
22.6 um2 (0.8%). The ICG areas are the Liberty areas of the gates in the
final netlists.

6. Stage readings
=================

Each stage was read with the workload activity of the record build's
sign-off run of the same level. The following table gives the readings in
mW.

===========  ======  ======  ======  ========  ======  =====  ======
Level        Stage   sram    clock   register  logic   port   Total
===========  ======  ======  ======  ========  ======  =====  ======
slice        place   50.56   1.322   23.00     18.72   0.041  93.65
slice        cts     50.56   12.38   23.00     17.89   0.033  103.87
slice        final   50.56   12.09   22.89     17.79   0.034  103.36
detector     place   6.409   0.037   7.094     0.062   0.003  13.60
detector     cts     6.409   2.984   6.858     0.061   0.004  16.32
detector     final   6.409   2.913   6.857     0.061   0.004  16.24
===========  ======  ======  ======  ========  ======  =====  ======

At placement the clock is ideal and has no tree, so the clock group holds
only the gates. There 4,924 of the slice's logic cells (248 in the
detector) are not in the final layout, and take their activity through
their cells (2.55 mW in the slice). After the clock tree the reading lies
within +0.50 mW of the final in the slice and +0.07 mW in the detector. The
final reading agrees with sign-off's power_mw within 0.001 mW.

.. code::

   prach_slice at cts: 103.8689 mW (sign-off power_mw of the final layout 103.3640 mW, difference +0.5049 mW)
   prach_slice at final: 103.3647 mW (sign-off power_mw of the final layout 103.3640 mW, difference +0.0007 mW)
   prach_detector at cts: 16.3162 mW (sign-off power_mw of the final layout 16.2443 mW, difference +0.0719 mW)

7. Clock trees
==============

The following table gives the clock figures of each level's sign-off run,
release 1.2's build beside the record build. Latency is the mean arrival at
the register clock pins at SS, port skew is the largest distance of a port
register's arrival from that mean (at most 33.9 ps), and slew is the worst
at a clock pin at TT (at most 60 ps).

===========  ============  ===========  ===========  ===========  ===========
Level        Build         Latency      Skew         Port skew    Slew
                           (ps)         (ps)         (ps)         (ps)
===========  ============  ===========  ===========  ===========  ===========
slice        release 1.2   242.9        30.9         15.9         38.0
slice        record        254.3        43.5         25.6         40.2
detector     release 1.2   141.3        32.3         19.3         55.7
detector     record        147.5        30.5         15.8         37.1
top          release 1.2   410.6        21.7         4.6          38.5
top          record        410.6        21.7         4.6          38.5
===========  ============  ===========  ===========  ===========  ===========

Against release 1.2 the partitions' slow timing views (hand-off views of
the release builds of commits c24cebc and bfb9753) have a longer
max_clock_tree_path, by 50.5 ps in the slice and 26.9 ps in the detector.
The slice's clock-to-output arcs moved by -7.9 to +37.9 ps (mean +11.0 ps)
and its hold requirements by -38.0 to +59.8 ps, the detector's by +0.3 to
+33.5 ps (mean +17.5 ps) and -7.1 to +40.7 ps. The top's layout was kept,
since its sign-off slack and clocks checks pass with the new views (setup
+21.6 ps and hold +5.9 ps in the record build, as in a development run
before it).

8. Worst paths
==============

The following table gives the sign-off slack items setup/func/SS and
hold/func/FF of each level, which are also the worst of all modes and
corners, beside release 1.2's.

===========  =====  ===========  ===========  ===============================================================
Level        Check  Release 1.2  Release 1.3  Path in release 1.3
                    (ps)         (ps)
===========  =====  ===========  ===========  ===============================================================
slice        setup  +26.7        +22.7        u_combine.quad_high[0] to u_combine.held_sum[33]
slice        hold   +7.4         +6.8         smp_data[49] to u_ingress.in_data_q[49]
detector     setup  +6.1         +0.4         sum1_data[47] to u_combiner.kind_q[3]
detector     hold   +8.9         +9.0         cfg_data[50] to u_regs.cfg_fields[50]
top          setup  +30.7        +21.6        scan_in[5] to u_slice1/scan_in[1]
top          hold   +5.9         +5.9         u_station_rsp0_s1.bus_out[10] to u_station_rsp1_s1.bus_out[14]
===========  =====  ===========  ===========  ===============================================================

The slice's worst output setup path (+23.5 ps) runs from
u_profile.g_sram[14].u_sram.rdata[12], now behind a gate, to scan_out[1].
The detector's worst output setup path runs from u_report.rep_data[29] to
rep_data[29] with +15.8 ps.

The gates' own checks were read from the endpoint slack tables of the same
sign-off runs. The following table gives the worst setup (SS) and hold (FF)
slack at the gates' enable pins and at the SRAM macros' input pins.

===========  ==========================  ===========  ===========  ===========
Level        Endpoints                   Setup (ps)   Hold (ps)    Release 1.2
                                                                   setup, hold
===========  ==========================  ===========  ===========  ===========
slice        688 inferred gates' ENA     +50.3        +62.8        none
slice        19 SRAM gates' ENA          +217.8       +61.5        none
slice        1,306 SRAM input pins       +263.8       +11.7        +258.9, +11.0
detector     53 inferred gates' ENA      +26.5        +84.7        none
detector     3 SRAM gates' ENA           +255.0       +80.8        none
detector     221 SRAM input pins         +307.7       +17.5        +314.3, +13.5
===========  ==========================  ===========  ===========  ===========

The slice's worst inferred gate enable comes from
u_ingress.u_edge_fifo.count_q[1] (clockgate$_193), and the detector's from
u_regs.cfg_fields[6] (clockgate$_10). The design review's finding P7
expected less setup at the SRAM pins. In these layouts the slice's worst
SRAM pin gained 4.9 ps and the detector's lost 6.5 ps, both with more than
260 ps left.

Flat timing across the levels (``make flat-timing``) gave the following,
in ps.

===========  ======  ===========  ===========
Mode, check  Corner  Release 1.2  Release 1.3
===========  ======  ===========  ===========
func setup   slow    +11.14       +7.71
func hold    fast    +7.25        +6.78
shift setup  slow    +6,439.92    +6,428.72
shift hold   fast    +7.25        +6.78
===========  ======  ===========  ===========

The worst func setup path runs from
u_slice3/g_lane[0].u_ifft.u_stage_1.word_pending[2][0] to out_re[22] of the
same stage, and the worst hold path from
u_slice2/u_profile.g_sram[9].u_sram.wdata_q[49] to the scan input of
u_slice2/u_profile.g_sram[12].u_sram.wdata_q[30].

9. Other targets
================

The following table gives the other targets of the specification with the
figures of release 1.3.

============================  =================  ========================================  =================================
Target                        Limit              Release 1.3                               Run and check
============================  =================  ========================================  =================================
Utilization at placement,     60% +- 2           59.4% (release 1.2: 60.6%)                development build, same
slice                                                                                      placement, ``make check-slice``
Utilization at placement,     64% +- 2           65.5% (release 1.2: 64.8%)                development build, same
detector                                                                                   placement, ``make check-detector``
SLVT share per level          <= 28%             slice 18.7% placed, 11.0% final,          record build,
                                                 detector 12.3% and 11.0%, top 10.6%       scripts/slvt_share.py on the DEFs
                                                 final
Static IR drop, sign-off      0.5% partitions,   slice 0.395% / 0.435%, detector 0.267% /  record build, sign-off ir
(VDD / VSS)                   2.5% top           0.242%, top 1.283% / 1.341%
Static IR drop, bump feed     0.5% partitions,   slice 0.273% / 0.275%, detector 0.368% /  record build, ``make ir-slice``,
model (VDD / VSS)             2.5% top grid,     0.337%, top grid 1.249% / 1.310%, worst   ``make ir-detector``,
                              3% in total        sum 0.698% (u_detector, VDD)              ``make ir-top``
Frozen pins, pin order and    0 changes          0 changes at slice and detector, and 0    record build, sign-off frozen,
outline                                          changes of the top's ports, netlist and   ``make top-unchanged``
                                                 clock tree. The top's DEF, netlists and
                                                 extraction equal release 1.0's
Line and branch coverage      >= 90%             slice 99.27% / 98.42%, detector 98.93% /  record build, sign-off coverage
                                                 96.63%, top 99.05% / 97.54%
Mutants caught, all /         >= 85% / >= 70%    slice 27 of 30 / 20 of 20, detector 30    record build, sign-off mutants
control                                          of 30 / 18 of 20, top 26 of 30 / 16 of
                                                 20
Rescan, report latency,       <= 20 cycles,      18 cycles, 2,319 ns, 8,192 x 1 at every   record build, sign-off bench and
repetition x lanes            <= 10 us,          level, on the RTL and the synthesis and   gatesim
                              <= 8,192           final netlists
Answer time-out clear of      below 65,536       270 cycles (STREAM), 81 (CANCEL)          record build, ``make answer-runs``
legal answers                 cycles
Sign-off of every level       SIGNOFF PASS       slice PASS, detector PASS, top PASS       record build, ``signoff run``
============================  =================  ========================================  =================================

The utilization figures at placement come from ``make check-slice`` and
``make check-detector`` in the development build, whose placements are the
record build's. The record build's own placement figure was not run. The
final stage fills 76.34% of the slice's core and 77.26% of the detector's
by the sign-off utilisation_pct figure, which counts otherwise.

Every gate-level run passed (24 of 24 items at each level), and so did the
scan shift of every chain (4 chains and 18,873 flops in the slice, 2 and
4,134 in the detector, 20 and 83,037 at the top). The six unit tests
passed, sram_gate_tb with 150,672 checks.

The slice's mutant survivors are 13, 18 and 19. Mutant 13 is the stuck test
enable of a transform gate that release 1.2 numbered 14, and 18 and 19 are
those of release 1.2. The detector's survivors are 96 and 99, as in
release 1.2. At the top 26 of 30 mutants and 16 of 20 control mutants were
caught, against 26 and 18 in release 1.2. The survivors are 22, 23, 25, 30, 93, 98,
99 and 100. Mutants 22, 23, 25 and 100 are release 1.2's 25, 21, 24 and 98
under new numbers, and 30 and 93 keep theirs. Mutants 98 and 99 are new.
Each holds read_q of a profile SRAM wrapper at 1 as the load condition of
rdata (rtl/sram_sp_256x64.sv, line 38), so that rdata loads in every cycle.
They change only power, since no reader takes rdata outside the cycle after
a read, and the sign-off bench cannot see them. sram_gate_tb fails on a copy
of sram_sp_256x64 with that condition held at 1 (``REPLACE=``, 27 checks
failed, the first ``rdata changed to 0000000000000000 without an access in
cycle 3999``), in the cycles with test_enable, where the macro is clocked
without an access. The sign-off mutant check does not run sram_gate_tb, and
the bench is locked, so they stay listed with that test.

10. Not measured and known weaknesses
=====================================

The following were not measured, or are known weaknesses of release 1.3.

* The record build's equivalence check failed at the top (section 1.3). The
  fix of commit bb918b4 was proved in the development build only, and no
  record build of it was run.
* The flow's own final reports read the detector's output ports at down to
  -2.3 ps (rep_data[12], ten output endpoints, TNS -11.4 ps), where sign-off
  reads +15.8 ps at worst. This is the early-arrival reading of section 2,
  which the flow keeps. The flow's own reading of the detector therefore
  misses the target of slack >= 0 after repair, by 2.3 ps. The slice's
  flow reading is +4.8 ps setup and +6.8 ps hold.
* The detector's sign-off setup slack is +0.4 ps (sum1_data[47] to
  u_combiner.kind_q[3]), against +6.1 ps in release 1.2. The slice's port
  skew is 25.6 ps of its 33.9 ps window, against 15.9 ps.
* The breakdown's slack reading still differs from sign-off by up to
  0.83 ps at single SRAM input pins, which was not traced.
* The SRAM saving rests on the macros' Liberty, which charges 1.345 pJ on
  every clock edge. A macro with an enable condition on its clock energy
  would save less in silicon. Glitch power is not counted, since every
  activity comes from runs without cell delays.
* Idle is only the idle bench's state after reset, with no configuration
  written and no stream stopped mid occasion.
* The gates' test enables are not timed, and the SRAM gates' enables cannot
  be reached by test patterns with test_mode high (design review, finding
  P8). The project has no pattern generation.
* The sign-off rtl check of the slice rests 109 of its 58,290 compare
  points on 20,000 random cycles instead of a proof, as in release 1.2.
* The utilization at placement was taken from the development build, and
  the top's setup and hold with the new views were first read in a
  development run.
* Measures 2 and 4 to 6 were not tried, and the detector with every enabled
  register gated (10.65 mW) was not kept.
* The top's control mutants 98 and 99 (rdata of a profile SRAM wrapper
  loaded in every cycle) survive the sign-off bench, which cannot see them,
  and control mutants caught at the top fell from 18 to 16 of 20. The unit
  test sram_gate_tb fails on that mutant.
* The mutant survivors of section 9 without a finished proof stay open.
