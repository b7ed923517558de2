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

# Each lane's exponential table and transform delay lie turned on their side
# in one strip across the middle of the central band, pins to the north,
# where the lane logic sits. Lane 0 takes the west half and lane 1 the east.
set lane_gap      2.16
set table_length  42.00
set delay_length  33.60
set strip_height   8.36
set strip_length  [expr {$table_length + $lane_gap + $delay_length}]

set tables [macros_of fakeram7_256x32]
set delays [macros_of fakeregfile_128x64]
if {[llength $tables] != [llength $delays] || [llength $tables] < 1 || [llength $tables] > 2} {
    error "expected one table and one delay SRAM per lane, found [llength $tables] and [llength $delays]"
}

set band_bottom [expr {$south_y + $sram_height}]
set band_top    $north_y
set strip_y     [expr {($band_bottom + $band_top - $strip_height) / 2}]
set lane_x      [list [expr {$core_left + $edge_strip}] [expr {$core_right - $edge_strip - $strip_length}]]

foreach table $tables delay $delays x [lrange $lane_x 0 [expr {[llength $tables] - 1}]] {
    place_at $table $x $strip_y MYR90
    place_at $delay [expr {$x + $table_length + $lane_gap}] $strip_y MYR90
}

save_stage macros
