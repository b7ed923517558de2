# ============================================================================
# macros_detector.tcl
# SRAM placement of the detector partition
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

lassign [core_box] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Profile and kernel SRAMs
# ----------------------------------------------------------------------------

# The sums arrive at the west edge, so the combiner, noise and search logic
# fill the west band. The three SRAMs stand in one column east of it, pins to
# the west, with the two profile SRAMs above the kernel SRAM. The east strip
# holds the report and register logic beside the report pins.
set west_band      30.24
set stack_gap       1.08
set profile_height 42.00
set kernel_height  21.60

set profiles [macros_of fakeram_256x64]
set kernels  [macros_of fakeram7_128x64]
if {[llength $profiles] != 2 || [llength $kernels] != 1} {
    error "expected 2 profile SRAMs and 1 kernel SRAM, found [llength $profiles] and [llength $kernels]"
}

set column_x      [expr {$core_left + $west_band}]
set column_height [expr {2 * $profile_height + $kernel_height + 2 * $stack_gap}]
set y [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2}]

place_at [lindex $kernels 0] $column_x $y R0
set y [expr {$y + $kernel_height + $stack_gap}]
foreach inst [lreverse $profiles] {
    place_at $inst $column_x $y R0
    set y [expr {$y + $profile_height + $stack_gap}]
}

save_stage macros
