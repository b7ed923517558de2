# ============================================================================
# macros_slice.tcl
# SRAM placement of the beam slice
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

lassign [core_box] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Profile SRAMs
# ----------------------------------------------------------------------------

# Sixteen fakeram_256x64 stand in a north and a south row of four pairs.
# Every macro has its pins on its west edge, so the west macro of a pair is
# mirrored and both face the pair's pin channel, where the wrapper registers
# sit. Occasion o owns SRAMs 4 (b mod 4) + o and takes column pair o: beams
# with b mod 4 of 0 and 1 in the north row, 2 and 3 in the south row. Each
# pair is centred in its quarter of the width, and the rows between pairs
# take logic.
set sram_width    16.72
set sram_height   42.00
set pin_channel   10.80
set edge_strip     4.32
set pair_width    [expr {2 * $sram_width + $pin_channel}]

set profile [macros_of fakeram_256x64]
if {[llength $profile] != 16} {
    error "expected 16 profile SRAMs, found [llength $profile]"
}
set north_y [expr {$core_top - $edge_strip - $sram_height}]
set south_y [expr {$core_bottom + $edge_strip}]
set quarter [expr {($core_right - $core_left) / 4}]

set index 0
foreach inst $profile {
    set occasion [expr {$index % 4}]
    set beam_group [expr {$index / 4}]
    set pair_x [expr {$core_left + ($occasion + 0.5) * $quarter - $pair_width / 2}]
    set pair_x [expr {round($pair_x / 0.054) * 0.054}]
    set y [expr {$beam_group < 2 ? $north_y : $south_y}]
    if {$beam_group % 2 == 0} {
        place_at $inst $pair_x $y MY
    } else {
        place_at $inst [expr {$pair_x + $sram_width + $pin_channel}] $y R0
    }
    incr index
}

# ----------------------------------------------------------------------------
# Lane SRAMs
# ----------------------------------------------------------------------------

# The lane's exponential table and transform delay stand upright as a pair in
# the middle of the central band, the table mirrored, so that both face one
# pin channel as the profile pairs do. Their M4 pins are then reached along
# M4 from the channel's registers, which turned macros would not allow.
set table_width  8.36
set table_height 42.00
set delay_height 33.60

set tables [macros_of fakeram7_256x32]
set delays [macros_of fakeregfile_128x64]
if {[llength $tables] != 1 || [llength $delays] != 1} {
    error "expected one table and one delay SRAM, found [llength $tables] and [llength $delays]"
}

set band_bottom [expr {$south_y + $sram_height}]
set band_top    $north_y
set lane_width  [expr {2 * $table_width + $pin_channel}]
set lane_x [expr {round((($core_left + $core_right - $lane_width) / 2) / 0.054) * 0.054}]
set lane_y [expr {round((($band_bottom + $band_top - $table_height) / 2) / 0.27) * 0.27}]

place_at [lindex $tables 0] $lane_x $lane_y MY
place_at [lindex $delays 0] [expr {$lane_x + $table_width + $pin_channel}] \
    [expr {$lane_y + ($table_height - $delay_height) / 2}] R0

save_stage macros
