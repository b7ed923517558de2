# ============================================================================
# utilization.tcl
# Standard-cell utilization of a placed level
# ============================================================================

# Standard-cell area, taps, buffers and clock cells included, fill and decap
# excluded, over the core area less the macro outlines. CHECK_DB names the
# database and LEVEL the level.

set targets {
    prach_slice    60.0
    prach_detector 64.0
}
set tolerance 2.0

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "no design in $::env(CHECK_DB)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $square}]

set macro_area 0.0
set cell_area  0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        if {![$inst isPlaced]} {
            error "[$inst getName] is not placed"
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0 || $core_area <= $macro_area} {
    error "no standard cells or no free core area in $::env(CHECK_DB)"
}

set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "core %.1f um2, macros %.1f um2, %d cells of %.1f um2: utilization %.1f%%" \
    $core_area $macro_area $cells $cell_area $utilization]

# The top has no utilization target, only its partitions. A patched
# partition's target is judged on the placement that it patches
# (UTILIZATION_RECORD = 1 for the patch).
set level $::env(LEVEL)
if {$level eq "prach_top"} {
    puts "prach_top has no utilization target; the figure is for the record"
} elseif {[info exists ::env(UTILIZATION_RECORD)] && $::env(UTILIZATION_RECORD)} {
    puts "$level after its patch: the figure is for the record, the target is judged at placement"
} elseif {![dict exists $targets $level]} {
    error "no utilization target for $level"
} else {
    set target [dict get $targets $level]
    if {abs($utilization - $target) > $tolerance} {
        error [format "FAIL: utilization %.1f%% is not within %.0f points of %.0f%%" $utilization $tolerance $target]
    }
    puts [format "PASS: utilization %.1f%% is within %.0f points of %.0f%%" $utilization $tolerance $target]
}
