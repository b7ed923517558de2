# ============================================================================
# macros_top.tcl
# Partition placement of the top level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

lassign [core_box] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# u_slice0 to u_slice3 and u_detector stand west to east against the north
# edge, all R0, so that each stream's pins lie straight above its slice and
# the sums flow east. The vertical channels hold the bus stations, the south
# channel the clock trunk, reset, test and configuration wires, and the top
# logic region east of the detector the report queue and ring hub.
set channel 8.10

set order {u_slice0 u_slice1 u_slice2 u_slice3 u_detector}
set block [ord::get_db_block]
set x $core_left
foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "partition $name not found"
    }
    set height [microns [[$inst getMaster] getHeight]]
    place_at $inst $x [expr {$core_top - $height}] R0
    set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $channel}]
}

save_stage macros
