# ============================================================================
# floorplan.tcl
# Die, core and tracks of one level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Sizes in um on the site grid (0.054 by 0.270). The partition cores follow
# from the measured cell area at 60% and 64% utilization (plan, Floorplan).
set site_width  0.054
set row_height  0.270
set margin      1.08

# The detector is 7 x 8.64 um (the common multiple of the row height and the
# M4 and M6 pitches) lower than the slice, so that the bus pins of both land
# on the same tracks when their north edges align at the top.
set core_sizes {
    prach_slice    {203.58 170.10}
    prach_detector { 55.08 109.62}
}

if {$level eq "prach_top"} {
    # Partitions west to east below a strip of rows for the stream ports'
    # buffers, channels between them, the south channel below and the top
    # logic region at the east end
    set channel        8.10
    set south_channel 11.88
    set east_region   20.52
    set west_strip     4.32
    set north_strip    2.16
    set slice_master    [[ord::get_db] findMaster prach_slice]
    set detector_master [[ord::get_db] findMaster prach_detector]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set slice_width     [expr {[$slice_master getWidth] / double($dbu)}]
    set detector_width  [expr {[$detector_master getWidth] / double($dbu)}]
    set block_height    [expr {max([$slice_master getHeight], [$detector_master getHeight]) / double($dbu)}]
    # Each partition may move up to 0.576 um east onto the pin grid
    set grid_allowance [expr {5 * 0.576}]
    set core_width  [expr {4 * $slice_width + $detector_width + 4 * $channel + $east_region + $west_strip + $grid_allowance}]
    set core_height [expr {$block_height + $south_channel + $north_strip}]
} else {
    lassign [dict get $core_sizes $level] core_width core_height
}

# Snap up to whole sites and rows
set core_width  [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

source $kit_dir/openRoad/make_tracks.tcl

save_stage floorplan
