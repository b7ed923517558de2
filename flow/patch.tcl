# ============================================================================
# patch.tcl
# Functional patch of a routed level's database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/optimize.tcl

set report_dir $level_dir/reports
file mkdir $report_dir
set rules $kit_dir/rcx_patterns.rules
set block [ord::get_db_block]
set hold_margin [dict get {prach_top 8 prach_slice 2 prach_detector 2} $level]

set fill_masters {
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

if {$level eq "prach_top"} {
    set top_layer M7
} else {
    set top_layer M6
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc worst_slack {corner side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $side path at the $corner corner"
    }
    return $worst
}

proc timing_line {label} {
    set line [format "%-8s" $label]
    foreach corner {slow fast} {
        append line [format "  %s setup %7.1f ps  hold %7.1f ps" $corner \
            [worst_slack $corner max] [worst_slack $corner min]]
    }
    return $line
}

proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Tie cells have classes of their own in the LEF
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![$master isSequential]
          && ![string match FILLER* [$master getName]]}
}

proc signal_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc utilization {} {
    set square [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
    set core [$::block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $square}]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    expr {100.0 * $cell_area / ($core_area - $macro_area)}
}

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_routed $level_dir/patch_before.spef
set before_timing [timing_line before]
set before_utilization [utilization]
puts $before_timing

remove_fillers

set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set base_pins {}
foreach net [signal_nets] {
    dict set base_pins [$net getName] [pin_list $net]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

global_route -start_incremental
source $::env(PATCH_EDITS)

# Gates whose outputs reach nothing, until none is left. Registers, macros,
# taps and cells that still drive a pin or port stay.
proc sweep_dead_cells {} {
    set swept 0
    while {1} {
        set dead {}
        foreach inst [$::block getInsts] {
            if {![is_logic $inst]} {
                continue
            }
            set driving 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
                    set driving 1
                    break
                }
            }
            if {!$driving} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} {
            return $swept
        }
        set touched {}
        foreach inst $dead {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
            odb::dbInst_destroy $inst
            incr swept
        }
        foreach name [dict keys $touched] {
            set net [$::block findNet $name]
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# A removed register's scan neighbours close over it: every pin and port
# on its output moves to the net of its scan input. By then only the chain
# may read that output.
proc remove_flops {names} {
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "patch: no register $name to remove"
        }
        set scan_net [[$inst findITerm SI] getNet]
        set out_net [[$inst findITerm QN] getNet]
        if {$out_net ne "NULL"} {
            foreach iterm [$out_net getITerms] {
                if {[$iterm getInst] eq $inst} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set master [[[$iterm getInst] getMaster] getName]
                if {$pin ne "SI" && ![string match BUF* $master]} {
                    error "patch: $name still feeds $master [[$iterm getInst] getName]/$pin"
                }
                $iterm disconnect
                $iterm connect $scan_net
            }
            foreach bterm [$out_net getBTerms] {
                $bterm disconnect
                $bterm connect $scan_net
            }
        }
        odb::dbInst_destroy $inst
        if {$out_net ne "NULL"} {
            odb::dbNet_destroy $out_net
        }
    }
    llength $names
}

set swept [sweep_dead_cells]
set removed_flops [remove_flops $eco_removed_flops]
incr swept [sweep_dead_cells]
puts "dead cells swept: $swept, registers removed: $removed_flops"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of its placed neighbours, passing over
# clock nets and nets of more than 40 pins, and the detailed placer then
# finds it the nearest free sites. Cells with no placed neighbour wait for
# a later pass.
proc place_new_cells {} {
    set waiting {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || ![$inst isPlaced]} {
            lappend waiting $inst
        }
    }
    set core [$::block getCoreArea]
    while {[llength $waiting]} {
        set left {}
        set placed_now {}
        foreach inst $waiting {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                        continue
                    }
                    lassign [$neighbour getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} {
                lappend placed_now [list $inst [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
            } else {
                lappend left $inst
            }
        }
        if {![llength $placed_now]} {
            foreach inst $left {
                lappend placed_now [list $inst [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
            }
            set left {}
        }
        foreach item $placed_now {
            lassign $item inst x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        set waiting $left
    }
}

# Cells of the base keep their sites: they are locked around every
# legalization, and given back their status after it
proc lock_base {status} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}

place_new_cells

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The new flops become scan flops, and each joins a chain just ahead of the
# base's nearest scan flop: it takes over that flop's scan input and scan
# enable, and its output feeds that flop's scan input. Two new flops beside
# one base flop chain in turn.
source $::env(FLOW_DIR)/scan.tcl

proc stitch_new_flops {} {
    set base_flops {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::base_cells [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            lappend base_flops $inst
        }
    }
    set stitched 0
    foreach inst [$::block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[dict exists $::base_cells [$inst getName]] ||
            ![regexp {^(DFF[HL]QNx[123])(_ASAP7_75t_[RL])$} $master_name -> base flavour]} {
            continue
        }
        set twin [[ord::get_db] findMaster [dict get $::scan_twins $base]$flavour]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        lassign [$inst getLocation] x y
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $::block $twin $name]
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }

        set nearest ""
        set best 0
        foreach other $base_flops {
            lassign [$other getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $other
                set best $distance
            }
        }
        set next_si [$nearest findITerm SI]
        [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
        [$flop findITerm SI] connect [$next_si getNet]
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $::block ${name}_scan]
        }
        $next_si disconnect
        $next_si connect [$output getNet]
        incr stitched
    }
    puts "new flops in the chains: $stitched"
}

stitch_new_flops
lock_base LOCKED
detailed_placement
lock_base PLACED
global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The base's cells are held as they are: repair buffers their nets, but
# sizes and moves only the patch's own cells. Repair shifts placed cells
# along their rows to make room for its buffers, dont_touch or not, taps
# among them, so the base stays locked until the last legalization.
proc hold_base {flag} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::base_cells [$inst getName]]} {
            $inst setDoNotTouch $flag
        }
    }
}

hold_base 1
estimate_parasitics -global_routing
puts [timing_line edited]

lock_base LOCKED
global_route -start_incremental
with_test_ports_released {
    repair_design -slew_margin 10
}
repair_timing -setup -repair_tns 100 -setup_margin $::setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -repair_tns 100 -setup_margin $::setup_margin
with_test_ports_released {
    repair_design -slew_margin 10
}
detailed_placement
lock_base PLACED
check_placement -verbose
global_route -end_incremental
hold_base 0
puts [timing_line repaired]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again from the
# global route. New nets have no wires yet.
set rerouted 0
foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq [pin_list $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}

global_connect
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer $top_layer \
    -output_drc $report_dir/patch_drc.rpt \
    -verbose 1
set markers [drt::detailed_route_num_drvs]

# ----------------------------------------------------------------------------
# Fill and database
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage patch

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        continue
    }
    dict set present $name 1
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] base_master base_location base_orient
    if {$master ne $base_master} {
        incr resized
    }
    if {[$inst getLocation] ne $base_location || [$inst getOrient] ne $base_orient} {
        incr moved
    }
}
set removed 0
dict for {name facts} $base_cells {
    if {![dict exists $present $name]} {
        incr removed
    }
}

extract_routed $level_dir/patch.spef
set after_timing [timing_line after]
report_worst_slack -max -digits 1 > $report_dir/patch_wns.rpt
report_tns -digits 1              >> $report_dir/patch_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/patch_wns.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/patch_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/patch_hold_ends.rpt

set channel [open $report_dir/patch_summary.rpt w]
foreach out [list stdout $channel] {
    puts $out "cells added: $added"
    puts $out "cells removed: $removed"
    puts $out "cells resized: $resized"
    puts $out "cells moved: $moved"
    puts $out "nets rerouted: $rerouted"
    puts $out [format "utilization: %.1f%% before, %.1f%% after" $before_utilization [utilization]]
    puts $out $before_timing
    puts $out $after_timing
    puts $out "router violations: $markers"
}
puts $channel "antenna violations: [check_antennas -report_file $report_dir/patch_antenna.rpt]"
write_electrical_counts $channel
close $channel

# Constraint, macro and supply reports as the placement stage writes them.
# That script names its files after the placement stage, so it writes into
# a folder of its own, and its files are renamed after this stage.
set stage_dir $level_dir
set level_dir $stage_dir/patch_checks
source $::env(FLOW_DIR)/reports.tcl
set level_dir $stage_dir
set report_dir $level_dir/reports
foreach kind {check_setup macros supply} {
    file rename -force $level_dir/patch_checks/reports/place_$kind.rpt $report_dir/patch_$kind.rpt
}
