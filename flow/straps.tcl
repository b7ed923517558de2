# ============================================================================
# straps.tcl
# Supply straps found and copied in the database
# ============================================================================

# Vertical M5 straps of a supply net
proc strap_boxes {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
                lappend straps $box
            }
        }
    }
    return $straps
}

# The vias on a strap and the small patches that pdngen adds to join their
# landings into rectangles, within a span of rows
proc shapes_on_strap {net_name x y_min y_max} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set shapes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xCenter] != $x || [$box yCenter] < $y_min || [$box yCenter] > $y_max} {
                continue
            }
            if {[$box isVia] || ([$box getDX] < $dbu && [$box getDY] < $dbu)} {
                lappend shapes $box
            }
        }
    }
    return $shapes
}

# Vias and patches below M5 whose shifted centre lies over one of the boxes
# to avoid are left out, so that a copy over an SRAM keeps its M6 vias but
# does not reach down to the SRAM's bars
proc copy_strap {net_name template shift y_min y_max {avoid {}}} {
    set block [ord::get_db_block]
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set x [$template xCenter]
    odb::dbSBox_create $swire [$template getTechLayer] [expr {[$template xMin] + $shift}] $y_min \
        [expr {[$template xMax] + $shift}] $y_max STRIPE
    set count 0
    foreach shape [shapes_on_strap $net_name $x $y_min $y_max] {
        if {[$shape isVia]} {
            set master [$shape getTechVia]
            if {$master eq "NULL"} {
                set master [$shape getBlockVia]
            }
            set layer [$master getBottomLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set over 0
        foreach box [expr {[$layer getRoutingLevel] < 5 ? $avoid : {}}] {
            lassign $box left bottom right top
            if {[$shape xCenter] + $shift > $left && [$shape xCenter] + $shift < $right
                && [$shape yCenter] > $bottom && [$shape yCenter] < $top} {
                set over 1
            }
        }
        if {$over} {
            continue
        }
        if {[$shape isVia]} {
            lassign [$shape getViaXY] via_x via_y
            odb::dbSBox_create $swire $master [expr {$via_x + $shift}] $via_y STRIPE
            incr count
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $shift}] [$shape yMin] \
                [expr {[$shape xMax] + $shift}] [$shape yMax] [$shape getWireShapeType]
        }
    }
    return $count
}
