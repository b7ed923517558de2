# ============================================================================
# taps.tcl
# Row cutting, well taps and taps on short rows
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The rows keep 1.08 um east and west of every macro and 0.54 um north and
# south of it, which leaves room for pin access and is the keep-out that
# placement sees
set tap_master TAPCELL_ASAP7_75t_R
tapcell \
    -distance 25 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x 1.08 \
    -halo_width_y 0.54

# ----------------------------------------------------------------------------
# Short rows
# ----------------------------------------------------------------------------

# Every row segment shorter than 14 um (pin channels, gaps beside macros and
# partitions) must hold a tap at both ends, or its cells could lie too far
# from one. The tap command's end caps normally give them, and any end left
# bare gets a tap here.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set tap_width [$master getWidth]
set short_limit [expr {round(14.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]

set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}

set added 0
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    if {$width >= $short_limit} {
        continue
    }
    incr short_rows
    set y [$box yMin]
    set left  [$box xMin]
    set right [expr {[$box xMax] - $tap_width}]
    set present [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]
    foreach x [lsort -unique [list $left $right]] {
        if {$x in $present} {
            continue
        }
        set inst [odb::dbInst_create $block $master "TAP_SHORT_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr added
    }
}
puts "short row segments: $short_rows, taps added at their ends: $added"

save_stage taps
