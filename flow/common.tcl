# ============================================================================
# common.tcl
# Libraries, design and constraints of one level
# ============================================================================

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set kit_dir   $::env(KIT_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# The slow corner alone, or the slow and the fast corner in the stages that
# repair hold
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$::env(IN_DB) ne ""} {
    read_db $::env(IN_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $level
}

# The reading of the constraints is kept apart, so that a name that matches
# nothing can be found in it later
log_begin $level_dir/$::env(STAGE).sdc.log
read_sdc $::env(SDC_FILE)
log_end
source $kit_dir/setRC.tcl

# Slew on the test nets. The functional constraints hold scan_en and
# test_mode at 0, and the timer then gives their trees no slew at all (an
# INVx1 with 22 fF read 34 ps, where sign-off reads 338 ps), so repair never
# sees them. Repairs and reports of slew run with those ports released and
# hold them again afterwards.
proc held_test_ports {} {
    set ports {}
    foreach name {scan_en test_mode} {
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            lappend ports $port
        }
    }
    return $ports
}

proc with_test_ports_released {script} {
    set ports [held_test_ports]
    foreach port $ports {
        unset_case_analysis $port
    }
    set status [catch {uplevel 1 $script} result options]
    foreach port $ports {
        set_case_analysis 0 $port
    }
    return -options $options $result
}

proc write_electrical_counts {channel} {
    with_test_ports_released {
        puts $channel "slew violations: [sta::max_slew_violation_count]"
        puts $channel "capacitance violations: [sta::max_capacitance_violation_count]"
    }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc microns {dbu_value} {
    expr {$dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_by_index $found]
}

# Instances sort by the last index in their name (g_bank[12] after g_bank[3])
proc compare_by_index {first second} {
    set first_name  [string map {\\ ""} [$first getName]]
    set second_name [string map {\\ ""} [$second getName]]
    set first_index  [lindex [regexp -all -inline {\[([0-9]+)\]} $first_name] end]
    set second_index [lindex [regexp -all -inline {\[([0-9]+)\]} $second_name] end]
    if {$first_index eq "" || $second_index eq "" || $first_index == $second_index} {
        return [string compare [$first getName] [$second getName]]
    }
    return [expr {$first_index - $second_index}]
}

proc place_at {inst x y orientation} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    if {[string match fake* [[$inst getMaster] getName]]} {
        snap_pins_to_tracks $inst
    }
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] placed_x placed_y
    puts [format "%-44s %-6s %8.3f %8.3f" [$inst getName] $orientation [microns $placed_x] [microns $placed_y]]
}

# The router reaches an SRAM pin along a track of the pin's layer, so the
# macro is moved by less than a pitch to put every pin on one. The pins'
# centres are kept midway between the tracks of the layer above: with a
# track over the pins, the router stacks vias on them at the macro's edge,
# where neighbouring stacks break the spacing rules.
proc snap_pins_to_tracks {inst} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    set pin_layer $layer
                    break
                }
            }
            if {[info exists pin_layer]} {
                break
            }
        }
        if {[info exists pin_layer]} {
            break
        }
    }
    if {![info exists pin_layer]} {
        error "[$inst getName] has no signal pin on a routing layer"
    }
    set pin_box [$iterm getBBox]
    set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set upper [$tech findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
    set shift_x 0
    set shift_y 0
    foreach layer [list $pin_layer $upper] {
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            error "no tracks on [$layer getName]"
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set tracks [$grid getGridY]
            set shift_y [track_offset $tracks $centre_y]
        } else {
            set tracks [$grid getGridX]
            set shift_x [track_offset $tracks $centre_x]
        }
        if {$layer eq $upper && [$layer getDirection] eq "VERTICAL"} {
            set half_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 2}]
            set shift_x [expr {$shift_x < 0 ? $shift_x + $half_pitch : $shift_x - $half_pitch}]
        }
    }
    lassign [$inst getLocation] location_x location_y
    $inst setLocation [expr {$location_x + $shift_x}] [expr {$location_y + $shift_y}]
}

# Distance from a coordinate to the nearest track of a sorted list
proc track_offset {tracks coordinate} {
    set best ""
    foreach track $tracks {
        set distance [expr {$track - $coordinate}]
        if {$best eq "" || abs($distance) < abs($best)} {
            set best $distance
        }
        if {$track > $coordinate} {
            break
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Stage output
# ----------------------------------------------------------------------------

proc save_stage {stage} {
    write_db  $::level_dir/$stage.odb
    write_def $::level_dir/$stage.def
    puts "saved $::level_dir/$stage.odb"
}
