==============================================================================
Runs
==============================================================================

Every run below stopped at placement (SS, ideal clocks, 5% derates, 20 ps
setup uncertainty, scan flops and clock gates in). Hold is shown before any
hold repair or clock tree. No run reached global routing, so overflow is the
global placer's final density overflow and no DRC count exists. Area is the
standard-cell area of the placed design. The RTL column gives the commit, and
for RTL that was not yet committed the first digits of the flow's hash of the
synthesis inputs.

The following table lists the runs at two lanes and then those at one lane.

========================  ==========  ========  =========  =========  ========  =====  ==========  =====================
Run                       Stage       WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)  RTL
========================  ==========  ========  =========  =========  ========  =====  ==========  =====================
detector, first outline   placement   -6.6      -6.6       -10.8      0.0999    none   2,671       not recorded
detector, final outline   placement   +21.4     0          -10.4      0.0992    none   2,671       not recorded
slice, serpentine chains  placement   -102.7    -2,127     -11.5      0.0994    none   20,623      not recorded
slice, column chains      placement   +12.4     0          -11.4      0.0998    none   22,614      not recorded
slice, final outline      placement   +18.2     0          -11.4      0.0987    none   22,679      not recorded
slice, one lane, RVT and  placement   -34.7     -432       -10.8      not kept  none   not kept    0b21519, f082a1aa53
LVT flops only
slice, one lane, repair   placement   +20.2     0          -7.0       0.0985    none   13,711      0b21519, f082a1aa53
settings
detector, current RTL     placement   +21.4     0          -10.5      0.0986    none   2,686       5f494d3ff0
top, top logic fenced     placement   -14,085   -1.74e7    -7.4       0.0976    none   not kept    857c686e00
top, stations fenced      placement   -201.9    -201.9     -9.4       not kept  none   not kept    857c686e00
top, chains along the     placement   +43.5     0          -9.4       not kept  none   not kept    857c686e00
die
top, final                placement   +42.1     0          -6.1       0.0901    none   2,329       2361b8d, 857c686e00
========================  ==========  ========  =========  =========  ========  =====  ==========  =====================

Each run that decided something has a record in this folder: Detector
outline, Slice outline and scan order, Slice at one lane and Top placement.
