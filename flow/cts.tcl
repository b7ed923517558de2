# ============================================================================
# cts.tcl
# Clock tree, timing repair and hold repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/optimize.tcl
source $::env(FLOW_DIR)/port_clock.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own, clocked well
# before the registers beside their pins. Their clock pins leave the net while
# the tree is built and join the register tree afterwards. Partitions stay on
# the tree, which balances them by the insertion delay of their timing views.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    set found 0
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend sram_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
        incr found
    }
    if {!$found} {
        error "SRAM [$inst getName] has no connected clock pin"
    }
}
puts "SRAM clock pins set aside: [llength $sram_clock_pins]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is a third of the
# platform's default estimate. The tree is built of SLVT buffers, which cut
# its insertion delay and with it the share that the 5% derates take: at
# about 280 ps of LVT tree the window between setup and hold at a registered
# input closed at SS, at about 225 ps in SLVT it stays open by some 8 ps.
set_wire_rc -clock -layer M5

# Leaves drive up to 40 clock pins at a 50 ps slew, which takes a level out of
# the tree. The fanout bound of 24 is meant for scan_en and is lifted while
# the tree is built.
set tree_options {}
if {[info exists ::env(CTS_SETTINGS)] && $::env(CTS_SETTINGS) ne ""} {
    source $::env(CTS_SETTINGS)
}
set_max_fanout 48 [current_design]
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -max_slew 50 \
    -sink_clustering_size 40 \
    {*}$tree_options
set_max_fanout 24 [current_design]

# ----------------------------------------------------------------------------
# SRAMs onto the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own beside its pins, fed from the net
# that feeds the nearest leaf buffer of the free register tree. An SRAM clock
# pin loads 25 fF, so on a leaf net of its own it would slow the registers
# there and itself arrive about 100 ps after them.
proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net is on the free tree when its drivers lead back to the clock port
# through buffers alone, with no clock gate on the way
proc on_free_tree {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {![string match clknet* [$net getName]] || ![on_free_tree $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list {*}[centre_of [[$driver getInst] getBBox]] [$driver getInst]]
            break
        }
    }
}
if {![llength $leaves]} {
    error "no leaf buffers of the free clock tree found"
}

set pins_by_sram {}
foreach item $sram_clock_pins {
    dict lappend pins_by_sram [[lindex $item 0] getInst] [lindex $item 0]
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
dict for {sram iterms} $pins_by_sram {
    set pin_box [[lindex $iterms 0] getBBox]
    lassign [centre_of $pin_box] x y
    set best ""
    set best_distance ""
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y leaf_buffer
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_buffer
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    puts [format "%-44s fed beside %-24s from %-28s %6.1f um" [$sram getName] [$best getName] [$feed getName] \
        [microns $best_distance]]
    incr index
}
add_global_connection -net VDD -inst_pattern {sram_clock_buffer_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {sram_clock_buffer_.*} -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Clock buffers onto the straps
# ----------------------------------------------------------------------------

# A clock buffer draws its load's current every cycle, up to 90 uA for a leaf
# that drives 40 registers. On a rail 1.5 um from the nearest M5 strap, such
# as at the end of a row beside an SRAM, the rail alone dropped 3.3 mV of the
# slice's 3.5 mV share at TT. Each clock buffer, inverter and gate is moved
# onto the nearest strap pair that crosses its row, within 4 um, and the
# other cells make room.
proc strap_centres {} {
    set centres {}
    foreach name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX]} {
                    continue
                }
                lappend centres [$box xCenter]
            }
        }
    }
    # A VDD and a VSS strap 0.192 um apart form a pair, centred between them
    set centres [lsort -integer -unique $centres]
    set pairs {}
    set reach [expr {round(0.3 * $::dbu)}]
    for {set i 0} {$i < [llength $centres]} {incr i} {
        set x [lindex $centres $i]
        set next [lindex $centres [expr {$i + 1}]]
        if {$next ne "" && $next - $x < $reach} {
            lappend pairs [expr {($x + $next) / 2}]
            incr i
        } else {
            lappend pairs $x
        }
    }
    return $pairs
}

proc buffers_onto_straps {limit} {
    # The tree's buffers and the SRAM clock buffers are legalized first, so
    # that each stands in a row
    detailed_placement
    set block [ord::get_db_block]
    set pairs [strap_centres]
    if {![llength $pairs]} {
        error "no M5 straps found for the clock buffers"
    }
    set rows {}
    foreach row [$block getRows] {
        lappend rows [$row getBBox] [[$row getSite] getWidth]
    }
    set reach [expr {round($limit * $::dbu)}]
    set taken {}
    set moved {}
    set stayed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match ICG* $master]} {
            continue
        }
        set drives_clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            continue
        }
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set row_box ""
        foreach {candidate site} $rows {
            if {[$candidate yMin] == [$box yMin] && [$candidate xMin] <= [$box xMin] && [$candidate xMax] >= [$box xMax]} {
                set row_box $candidate
                set site_width $site
                break
            }
        }
        if {$row_box eq ""} {
            incr stayed
            continue
        }
        set choices {}
        foreach x $pairs {
            set left [expr {[$row_box xMin] + round(double($x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
            if {$left < [$row_box xMin] || $left + $width > [$row_box xMax] || abs($x - $centre) > $reach} {
                continue
            }
            lappend choices [list [expr {abs($x - $centre)}] $left]
        }
        set placed 0
        foreach choice [lsort -integer -index 0 $choices] {
            set left [lindex $choice 1]
            set right [expr {$left + $width}]
            set clear 1
            set spans {}
            if {[dict exists $taken [$box yMin]]} {
                set spans [dict get $taken [$box yMin]]
            }
            foreach span $spans {
                if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            dict lappend taken [$box yMin] [list $left $right]
            lassign [$inst getLocation] origin_x origin_y
            $inst setLocation [expr {$left + $origin_x - [$box xMin]}] $origin_y
            lappend moved $inst
            set placed 1
            break
        }
        if {!$placed} {
            incr stayed
        }
    }
    foreach inst $moved {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
    puts "clock cells onto straps: [llength $moved] moved, $stayed left where they were"
}

# The top's own clock buffers stand in the channels under its M7 straps
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {$level ne "prach_top"} {
    buffers_onto_straps 4.0
}

set report_dir $level_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_clock_latency -digits 1 > $report_dir/cts_tree_latency.rpt

# ----------------------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the constraints
# take from the tree once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$level ne "prach_top"} {
    advance_late_port_registers clk 10.0 40.0
}

# Registered inputs leave about 8 ps between their setup and hold limits at
# SS, so the 10 ps hold margin of the other paths cannot be met there. A
# second hold pass closes them with 2 ps and may take setup slack, which the
# last setup pass wins back where the window allows.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
repair_timing -hold -hold_margin 2 -allow_setup_violations
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/cts_wns.rpt
report_tns -digits 1              >> $report_dir/cts_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/cts_wns.rpt
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end \
        > $report_dir/cts_ends_$corner.rpt
}
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/cts_skew.rpt
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/cts_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/cts_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $report_dir/cts_setup_paths.rpt
report_design_area > $report_dir/cts_area.rpt

save_stage cts

# Clock arrival of the registers behind the input ports and ahead of the
# output ports (late, rising, at SS), against the mean arrival that the port
# budgets count from
proc clock_pin_of {pin} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    get_pins -quiet $cell/CLK
}
set mean [mean_clock_arrival clk slow]
set offsets {}
foreach port [get_ports * -filter "direction == input"] {
    foreach pin [get_fanout -from $port -endpoints_only] {
        set clock_pin [clock_pin_of $pin]
        if {[llength $clock_pin] && [get_full_name $clock_pin] ne [get_full_name $pin]} {
            dict set offsets [get_full_name $clock_pin] [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
        }
    }
}
foreach port [get_ports * -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]]} {
            dict set offsets [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $mean}]
        }
    }
}
if {![dict size $offsets]} {
    error "no port registers found"
}
set sorted [lsort -real -stride 2 -index 1 $offsets]
set channel [open $report_dir/cts_port_registers.rpt w]
puts $channel [format "mean clock arrival %.1f ps at SS, %d port registers, from %+.1f to %+.1f ps of it" \
    $mean [dict size $offsets] [lindex $sorted 1] [lindex $sorted end]]
foreach {pin offset} [concat [lrange $sorted 0 9] [lrange $sorted end-9 end]] {
    puts $channel [format "%+8.1f  %s" $offset $pin]
}
close $channel
