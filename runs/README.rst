==============================================================================
Runs
==============================================================================

Every run below stopped at placement (SS, ideal clocks, 5% derates, 20 ps
setup uncertainty, scan flops and clock gates in). Hold is shown before any
hold repair or clock tree. No run reached global routing, so overflow is the
global placer's final density overflow and no DRC count exists. Area is the
standard-cell area of the placed design.

========================  ==========  ========  ========  ========  ========  =====  ==========
Run                       Stage       WNS (ps)  TNS (ps)  Hold (ps) Overflow  DRC    Area (um2)
========================  ==========  ========  ========  ========  ========  =====  ==========
detector, first outline   placement   -6.6      -6.6      -10.8     0.0999    none   2,671
detector, final outline   placement   +21.4     0         -10.4     0.0992    none   2,671
slice, serpentine chains  placement   -102.7    -2,127    -11.5     0.0994    none   20,623
slice, column chains      placement   +12.4     0         -11.4     0.0998    none   22,614
slice, final outline      placement   +18.2     0         -11.4     0.0987    none   22,679
========================  ==========  ========  ========  ========  ========  =====  ==========

Each run that decided something has a record in this folder: Detector
outline, and Slice outline and scan order.
