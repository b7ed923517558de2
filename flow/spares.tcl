# ============================================================================
# spares.tcl
# Spare islands for metal-only changes
# ============================================================================

# Plan figures of the level, from the plan's data file
proc read_spare_plan {path level} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {![regexp {"mix"\s*:\s*\{([^\}]*)\}} $text -> mix_text]} {
        error "$path has no mix"
    }
    set mix {}
    foreach {- cell count} [regexp -all -inline {"([A-Za-z0-9_]+)"\s*:\s*([0-9]+)} $mix_text] {
        lappend mix $cell $count
    }
    if {![regexp {"tie"\s*:\s*"([A-Za-z0-9_]+)"} $text -> tie]} {
        error "$path has no tie cell"
    }
    set level_pattern [format {"%s"\s*:\s*\{([^\}]*)\}} $level]
    if {![regexp $level_pattern $text -> level_text]} {
        error "$path has no entry for $level"
    }
    if {![regexp {"pitch_um"\s*:\s*([0-9.]+)} $level_text -> pitch]} {
        error "$path gives no pitch for $level"
    }
    return [dict create mix $mix tie $tie pitch $pitch]
}

# Short kind of a master, for instance names (NAND2x1_ASAP7_75t_R: nand2)
proc spare_kind {master_name} {
    regexp {^([A-Z]+[0-9]*)} $master_name -> kind
    string tolower $kind
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_inside {inner outer} {
    lassign $inner ax0 ay0 ax1 ay1
    lassign $outer bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Macros and partitions with a margin beyond their halos, the pin channels
# between facing SRAMs, placement blockages and fences. At the top the strips
# west of u_slice0 and above the partitions hold the port buffers and ties.
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set macro [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        lappend macros [list $macro [string match fake* [[$inst getMaster] getName]]]
        lassign $macro x0 y0 x1 y1
        lappend boxes [list [expr {$x0 - 2.0}] [expr {$y0 - 1.0}] [expr {$x1 + 2.0}] [expr {$y1 + 1.0}]]
    }

    # Pin channels: SRAMs facing each other across less than 12 um
    foreach first $macros {
        lassign $first a a_sram
        foreach second $macros {
            lassign $second b b_sram
            if {!$a_sram || !$b_sram} {
                continue
            }
            lassign $a ax0 ay0 ax1 ay1
            lassign $b bx0 by0 bx1 by1
            set gap [expr {$bx0 - $ax1}]
            set low [expr {max($ay0, $by0)}]
            set high [expr {min($ay1, $by1)}]
            if {$gap > 0 && $gap < 12.0 && $high > $low} {
                lappend boxes [list $ax1 $low $bx0 $high]
            }
        }
    }

    # Strips between a macro and the core edge that are too narrow for an
    # island (the slice's 2.3 um beside its outer SRAMs) hold no island
    lassign [core_box] core_left core_bottom core_right core_top
    foreach entry $macros {
        lassign [lindex $entry 0] x0 y0 x1 y1
        if {$x0 - $core_left < 6.0} {
            lappend boxes [list $core_left $y0 $x0 $y1]
        }
        if {$core_right - $x1 < 6.0} {
            lappend boxes [list $x1 $y0 $core_right $y1]
        }
    }

    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [expr {[microns [$box xMin]] - 1.0}] [expr {[microns [$box yMin]] - 1.0}] \
                                [expr {[microns [$box xMax]] + 1.0}] [expr {[microns [$box yMax]] + 1.0}]]
        }
    }

    if {$::level eq "prach_top"} {
        set lefts {}
        set tops {}
        foreach entry $macros {
            lassign [lindex $entry 0] x0 y0 x1 y1
            lappend lefts $x0
            lappend tops $y1
        }
        set west [tcl::mathfunc::min {*}$lefts]
        set north [tcl::mathfunc::max {*}$tops]
        lappend boxes [list $core_left $core_bottom $west $core_top]
        lappend boxes [list $core_left [expr {$north - 1.0}] $core_right $core_top]
    }
    return $boxes
}

# Row boxes, so that an island lands on rows only
proc row_boxes {} {
    set boxes {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    return $boxes
}

# Spans of the fixed cells (taps) in each row, by the row's bottom in dbu
proc fixed_spans {} {
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]]]
    }
    return $spans
}

proc footprint_free {box keepouts rows {spans {}}} {
    foreach keepout $keepouts {
        if {[boxes_overlap $box $keepout]} {
            return 0
        }
    }
    lassign $box x0 y0 x1 y1
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach y [list $y0 [expr {$y0 + 0.27}]] {
        set key [expr {round($y * $dbu)}]
        if {![dict exists $spans $key]} {
            continue
        }
        foreach span [dict get $spans $key] {
            if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} {
                return 0
            }
        }
    }
    # Both rows of the island must lie on a row of the core
    lassign $box x0 y0 x1 y1
    set covered 0
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$rx0 <= $x0 && $rx1 >= $x1 && $ry0 < $y1 && $ry1 > $y0} {
            incr covered
        }
    }
    expr {$covered >= 2}
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# Islands stand on a square grid over the core. A grid point whose
# footprint meets a keep-out moves to the nearest free place within half a
# pitch, or has no island.
proc insert_spare_islands {plan_path} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set plan [read_spare_plan $plan_path $::level]
    set pitch [dict get $plan pitch]
    set row_height 0.27

    # Cells of one island, in placement order over two rows
    set masters {}
    foreach {cell count} [dict get $plan mix] {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spare cell $cell is not in the libraries"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $master
        }
    }
    set tie_master [$db findMaster [dict get $plan tie]]
    if {$tie_master eq "NULL"} {
        error "tie cell [dict get $plan tie] is not in the libraries"
    }
    set width 0.0
    foreach master [concat $masters [list $tie_master]] {
        set width [expr {$width + [microns [$master getWidth]]}]
    }
    set half_width [expr {ceil($width / 2.0 / 0.054) * 0.054 + 0.216}]

    # Spare flops at the top are on ring_clk: on clk they would join the
    # registers whose mean arrival the chip's port budgets count from, and
    # move it (plan, Spare cells)
    set clock_port [expr {$::level eq "prach_top" ? "ring_clk" : "clk"}]
    set clock_net [[$block findBTerm $clock_port] getNet]
    if {$clock_net eq "NULL"} {
        error "no net on the clock port $clock_port"
    }
    set keepouts [spare_keepouts]
    set rows [row_boxes]
    set spans [fixed_spans]
    lassign [core_box] core_left core_bottom core_right core_top
    set columns [expr {max(1, int(ceil(($core_right - $core_left) / $pitch)))}]
    set lines [expr {max(1, int(ceil(($core_top - $core_bottom) / $pitch)))}]
    set step_x [expr {($core_right - $core_left) / $columns}]
    set step_y [expr {($core_top - $core_bottom) / $lines}]

    set island 0
    set skipped 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set centre_x [expr {$core_left + ($column + 0.5) * $step_x}]
            set centre_y [expr {$core_bottom + ($line + 0.5) * $step_y}]

            # Nearest free footprint, searched outwards in 0.54 um steps. A
            # point deeper than half a pitch inside a keep-out has none.
            set found {}
            set reach [expr {int(($pitch / 2.0) / 0.54)}]
            set buried 0
            foreach keepout $keepouts {
                lassign $keepout kx0 ky0 kx1 ky1
                set depth [expr {min($centre_x - $kx0, $kx1 - $centre_x, $centre_y - $ky0, $ky1 - $centre_y)}]
                if {$depth > $pitch / 2.0} {
                    set buried 1
                    break
                }
            }
            if {$buried} {
                incr skipped
                continue
            }
            for {set ring 0} {$ring <= $reach && ![llength $found]} {incr ring} {
                set best {}
                for {set dx -$ring} {$dx <= $ring} {incr dx} {
                    for {set dy -$ring} {$dy <= $ring} {incr dy} {
                        if {max(abs($dx), abs($dy)) != $ring} {
                            continue
                        }
                        set x [expr {$centre_x + $dx * 0.54}]
                        set y [expr {$core_bottom + round(($centre_y + $dy * 0.54 - $core_bottom) / $row_height) * $row_height}]
                        set x0 [expr {$core_left + round(($x - $half_width / 2.0 - $core_left) / 0.054) * 0.054}]
                        set box [list $x0 $y [expr {$x0 + $half_width}] [expr {$y + 2 * $row_height}]]
                        if {[footprint_free $box $keepouts $rows $spans]} {
                            set distance [expr {abs($dx) + abs($dy)}]
                            if {![llength $best] || $distance < [lindex $best 0]} {
                                set best [list $distance $x0 $y]
                            }
                        }
                    }
                }
                if {[llength $best]} {
                    set found [lrange $best 1 2]
                }
            }
            if {![llength $found]} {
                incr skipped
                continue
            }
            lassign $found x0 y0
            place_spare_island $island $masters $tie_master $x0 $y0 $half_width $clock_net
            lappend keepouts [list [expr {$x0 - 1.0}] [expr {$y0 - 0.5}] [expr {$x0 + $half_width + 1.0}] [expr {$y0 + 2 * $row_height + 0.5}]]
            incr island
        }
    }
    global_connect
    puts "spare islands: $island at a pitch of $pitch um, $skipped grid points without room"
    return $island
}

# One island: its cells side by side over two rows, every input on the
# island's tie cell, each flop's clock on the level's spare clock, outputs
# open.
# The cells are fixed where they are created, clear of taps, so that the
# legalizer moves the logic around them and no later stage moves them.
proc place_spare_island {island masters tie_master x0 y0 row_width clock_net} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set tie [odb::dbInst_create $block $tie_master spare_${island}_tie]
    set tie_net [odb::dbNet_create $block spare_${island}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set counts {}
    set x $x0
    set y $y0
    foreach master [concat [list $tie_master] $masters] {
        if {$master eq $tie_master && [info exists placed_tie]} {
            continue
        }
        set width [microns [$master getWidth]]
        if {$x + $width > $x0 + $row_width + 1e-6} {
            set x $x0
            set y [expr {$y + 0.27}]
        }
        if {$master eq $tie_master} {
            set inst $tie
            set placed_tie 1
        } else {
            set kind [spare_kind [$master getName]]
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master spare_${island}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
        }
        set row [row_at $y]
        $inst setOrient [expr {$row eq "NULL" ? "R0" : [$row getOrient]}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
        set x [expr {$x + $width}]
    }
    $tie_net setDoNotTouch 1
}

proc row_at {y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set target [expr {round($y * $dbu)}]
    foreach row [[ord::get_db_block] getRows] {
        lassign [$row getOrigin] - row_y
        if {$row_y == $target} {
            return $row
        }
    }
    return NULL
}
