==============================================================================
Runs
==============================================================================

The runs at placement are at SS with ideal clocks, 5% derates, 20 ps setup
uncertainty, scan flops and clock gates, where hold is shown before any hold
repair or clock tree, and overflow is the global placer's final density
overflow. Runs at the clock tree and later are at SS (setup) and FF (hold)
with propagated clocks and repaired hold, overflow is the global router's in
tracks, and DRC is the detailed router's marker count. Runs marked "final
(RC)" are timed on the kit's extraction after the repair stage. Area is the
standard-cell area of the placed design unless noted. The RTL column gives
the commit, and for RTL that was not yet committed the first digits of the
flow's hash of the synthesis inputs.

The following table lists the runs at two lanes and then those at one lane.

=========================  ============  ========  ========  =========  ==========  =====  ==========  ===================
Run                        Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC    Area (um2)  RTL
=========================  ============  ========  ========  =========  ==========  =====  ==========  ===================
detector, first outline    placement     -6.6      -6.6      -10.8      0.0999      none   2,671       not recorded
detector, final outline    placement     +21.4     0         -10.4      0.0992      none   2,671       not recorded
slice, serpentine chains   placement     -102.7    -2,127    -11.5      0.0994      none   20,623      not recorded
slice, column chains       placement     +12.4     0         -11.4      0.0998      none   22,614      not recorded
slice, final outline       placement     +18.2     0         -11.4      0.0987      none   22,679      not recorded
slice, RVT and LVT flops   placement     -34.7     -432      -10.8      not kept    none   not kept    0b21519, f082a1aa53
slice, repair settings     placement     +20.2     0         -7.0       0.0985      none   13,711      0b21519, f082a1aa53
slice, tree on leaves      clock tree    -30.5     -3,269    -72.2      not run     none   not kept    0b21519, f082a1aa53
slice, LVT tree            clock tree    -9.5      -179      -28.4      not run     none   14,482      0b21519, f082a1aa53
slice, global routes       global route  -15.8     -202      -33.6      33 tracks   none   14,482      0b21519, f082a1aa53
detector, current RTL      placement     +21.4     0         -10.5      0.0986      none   2,686       5f494d3ff0
top, top logic fenced      placement     -14,085   -1.74e7   -7.4       0.0976      none   not kept    857c686e00
top, stations fenced       placement     -201.9    -201.9    -9.4       not kept    none   not kept    857c686e00
top, chains along die      placement     +43.5     0         -9.4       not kept    none   not kept    857c686e00
top, 11.88 um channel      placement     +49.0     0         -6.1       0.0947      none   2,314       2361b8d, 857c686e00
slice, SLVT tree, routed   final (RC)    -3.6      -17.6     -1.3       20 tracks   0      not kept    ddaef2d
detector, routed           final (RC)    +0.4      0         +4.6       1 track     0      not kept    8831f47
top, routed views          detail route  -226.3    -18,295   -47.6      30,101      7,034  not kept    2361b8d
slice, budgets and grid    final (RC)    +1.5      0         +8.6       55 tracks   0      26,352      11a4878
detector, budgets, grid    final (RC)    +4.7      0         +8.8       1 track     0      4,544       11a4878
top, balanced partitions   final (RC)    +25.2     0         +9.0       19          0      150,626     11a4878
slice, sign-off build      final (RC)    +1.6      0         +7.7       82 tracks   0      26,408      ddaef2d
detector, sign-off build   final (RC)    +2.1      0         +7.4       1 track     0      4,541       ddaef2d
top, dense M8 and M9       final (RC)    +30.5     0         +9.3       23          0      150,622     ddaef2d
detector, fraction table   placement     +22.2     0         +17.6      0.0986      none   2,768       a529c7e
top, partition straps      final (RC)    +27.5     0         +8.9       19          0      150,615     ddaef2d
slice, clock cells fed     final (RC)    +1.6      0         +6.8       43 tracks   0      26,576      ddaef2d
slice, final sign-off      final (RC)    +7.5      0         +4.3       60 tracks   0      26,433      cd4f36f
detector, final sign-off   final (RC)    +6.4      0         +9.0       3 tracks    0      4,589       cd4f36f
top, final sign-off        final (RC)    +29.5     0         +10.4      33 tracks   0      150,637     ea22dd8
detector, patch on FIFO    patch (RC)    +6.5      0         +9.2       not run     0      not kept    79d5407
detector, patch at input   patch (RC)    -48.5     -370.3    +9.0       not run     0      not kept    not recorded
detector, patch 1.1        patch (RC)    +5.6      0         +9.0       not run     0      2,823       7df1dba
slice, gated clocks 1.3    final (RC)    +4.8      0         +6.8       108 tracks  0      26,436      a17de22
detector, gated SRAMs 1.3  final (RC)    -2.3      -11.4     +9.5       1 track     0      4,665       a17de22
slice, spares 1.4          final (RC)    +19.7     0         +7.0       99 tracks   0      26,908      9db1844
detector, spares 1.4       final (RC)    +4.3      0         +3.4       2 tracks    0      4,622       9db1844
top, spares 1.4            final (RC)    +6.0      0         +12.3      13 tracks   0      150,937     9db1844
slice, release 1.5         final (RC)    +23.1     0         +8.5       180 tracks  0      26,869      e3ae0af
detector, release 1.5      final (RC)    +1.8      0         +5.8       1 track     0      4,672       e3ae0af
top, release 1.5           final (RC)    +43.1     0         +10.7      31 tracks   0      150,990     e3ae0af
=========================  ============  ========  ========  =========  ==========  =====  ==========  ===================

Each run that decided something has a record in this folder: Detector
outline, Slice outline and scan order, Slice at one lane, Top placement,
Slice clock tree and global routing, Partitions routed, Top routed,
Sign-off build, Top grid, Slice IR drop, Closure build, Final sign-off
build, Release 1.0, Detector patch, Release 1.1, Power breakdown,
Release 1.2, Power recovery, Release 1.3, Spare cells, Release 1.4 and
Release 1.5. Power breakdown measures
release 1.1's layouts and changes nothing, and release 1.2 keeps those
layouts, so neither adds a row. The rows of release 1.3 are its record
build. The detector's flow reading missed setup at ten output ports that
sign-off read at +15.8 ps or more (run record Power recovery, section 10).
The rows of release 1.4 are its record build, whose flow reads output
budgets as sign-off does (run record Spare cells). The rows of release 1.5
are its record build, whose flow also reads input budgets with sign-off's
reference pins (run record Release 1.5). The
areas of the rows from the slice's build with budgets and grid on are cell and macro areas with the
partitions counted as blocks at the top, from the final stage's report. The
rows of the sign-off build are the build of commit 4f22ece that the
sign-off runs of runs/signoff.csv read. The detector row with the fraction
table is the detector with the interpolation's fraction table, a change
made after the RTL freeze, synthesized and placed by ``make
check-detector`` (13,856 cells after synthesis against 13,935 at the
freeze, 64.8% utilization). Its worst setup path through det_interp runs
from the slope to the saturated quotient, with +27.1 ps, and the division
steps keep +52.5 ps. It was not routed. The row of the top with partition
straps is the top of the sign-off build rebuilt from its power grid stage
with the grid of commit 2fc9b75, and the last row is the slice of that
build rebuilt from its power grid with the clock cells fed by straps of
their own (run record Slice IR drop). The three rows of the final sign-off build are the
build of run record Final sign-off build that the sign-off runs of
runs/signoff.csv read; the top's row is the top rebuilt from its ECO stage
with the hold margin of commit ea22dd8, and its RTL column names that
commit. Their areas are the final stage's design areas.

The three patch rows are the detector's functional patch on release 1.0's
routed detector (run record Detector patch), timed on the flow's extraction
after the patch stage. The second patch's RTL, which filtered the beats at
the combiner's input register, was never committed and its synthesis hash
was not kept. Its area was not kept either, and its TNS is the final
stage's. Global routing runs incrementally in a patch and
reports no overflow figure.
