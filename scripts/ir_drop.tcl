# ============================================================================
# ir_drop.tcl
# Static IR drop of one level on each rail
# ============================================================================

# IR_DB names a routed level and REPORT_DIR the output. At the top,
# PARTITION_RESULTS lists the result files of the partitions' own runs.

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

proc stop_if_failed {} {
    if {[llength $::failures]} {
        puts "IR drop: [llength $::failures] faults"
        exit 1
    }
}

proc env_or {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

# ----------------------------------------------------------------------------
# Corner, activity and limits
# ----------------------------------------------------------------------------

# Drops are given against the SS supply, whose Liberty sets the cells' power
set supply        [env_or SUPPLY 0.63]
set activity      [env_or ACTIVITY 0.2]
set level_limit   [env_or LEVEL_LIMIT ""]
set total_limit   [env_or TOTAL_LIMIT 3.0]
set rails         {VDD VSS}

# SRAM power by master, in W
set sram_power {
    fakeram_256x64     2.0e-3
    fakeram7_256x32    1.2e-3
    fakeram7_128x64    1.8e-3
    fakeregfile_128x64 1.8e-3
}

# ----------------------------------------------------------------------------
# Design and power
# ----------------------------------------------------------------------------

foreach file [concat $::env(LIB_FILES) $::env(IR_DB) $::env(SDC_FILE) [env_or SPEF_FILE ""]] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
stop_if_failed

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
set level [$block getName]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
if {$level_limit eq ""} {
    set level_limit [expr {$level eq "prach_top" ? 2.5 : 0.5}]
}

read_sdc $::env(SDC_FILE)
if {[env_or SPEF_FILE ""] ne ""} {
    read_spef $::env(SPEF_FILE)
    set wires "extracted ([file tail $::env(SPEF_FILE)])"
} elseif {[env_or ESTIMATE 0]} {
    source $::env(KIT_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "placement estimate"
} else {
    set wires "pin loads only"
}
set_power_activity -global -activity $activity -clock clk

# The platform gives M8 and M9 no resistance, which stops the analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# SRAMs and partitions
# ----------------------------------------------------------------------------

set sram_count {}
set partition_instances {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
        dict incr sram_count $master
    } elseif {[[$inst getMaster] isBlock]} {
        dict set partition_instances [$inst getName] $master
    }
}

# A partition's result file holds its power and its own worst drop per rail
set partition_results {}
foreach file [env_or PARTITION_RESULTS ""] {
    if {![file readable $file]} {
        fail "missing partition result $file"
        continue
    }
    set channel [open $file r]
    set result [read $channel]
    close $channel
    if {[catch {dict get $result level} name] || [catch {dict get $result power}]} {
        fail "partition result $file not understood"
        continue
    }
    dict set partition_results $name $result
}
dict for {instance master} $partition_instances {
    if {![dict exists $partition_results $master]} {
        fail "$instance ($master) has no power from a run of its own"
        continue
    }
    set_pdnsim_inst_power -inst $instance -power [dict get $partition_results $master power]
}
stop_if_failed

with_output_to_variable power_report {report_power -digits 4}
set channel [open $report_dir/power_$level.rpt w]
puts $channel $power_report
close $channel
set cell_power ""
set macro_power ""
foreach line [split $power_report "\n"] {
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
        set cell_power $value
    }
    if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
        set macro_power $value
    }
}
if {![string is double -strict $cell_power] || ![string is double -strict $macro_power]} {
    fail "power report not understood"
}
stop_if_failed

# Standard cells at the activity, then the SRAMs and partitions as set above
set standard_power [expr {$cell_power - $macro_power}]
set sram_total 0.0
dict for {master count} $sram_count {
    set sram_total [expr {$sram_total + $count * [dict get $sram_power $master]}]
}
set partition_total 0.0
dict for {instance master} $partition_instances {
    set partition_total [expr {$partition_total + [dict get $partition_results $master power]}]
}
set level_power [expr {$standard_power + $sram_total + $partition_total}]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc supply_boxes {rail layer} {
    set boxes {}
    foreach bterm [[$::block findNet $rail] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
                }
            }
        }
    }
    return $boxes
}

proc rail_voltage {rail} {
    expr {$rail eq "VDD" ? $::supply : 0.0}
}

# Partition: the top's M7 straps over each partition, 0.544 um wide and
# 1.28 um apart for each rail, reach the M6 supply pins through vias, so each
# pin is fed at that pitch along its length.
set feed_pitch 1.28
set feed_width 0.544

# Top: each rail's bumps stand in a square array on 16 um pads, the two rails
# offset by half a pitch in both directions. Each VDD pad is centred on a VDD
# M9 strap, a row of VDD bumps runs along the middle of the die unless
# BUMP_SHIFT moves the array north, and every bump whose centre lies over the
# die feeds the M9 straps of its rail under its pad.
set bump_pitch [env_or BUMP_PITCH 50.0]
set bump_pad   [env_or BUMP_PAD 16.0]
set bump_shift [env_or BUMP_SHIFT 0.0]

proc write_sources {rail file} {
    set channel [open $file w]
    set count 0
    if {$::level ne "prach_top"} {
        set boxes [supply_boxes $rail M6]
        foreach box $boxes {
            lassign $box x_min y_min x_max y_max
            set y [expr {($y_min + $y_max) / 2}]
            for {set x [expr {$x_min + $::feed_pitch / 2}]} {$x < $x_max} {set x [expr {$x + $::feed_pitch}]} {
                puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $::feed_width [rail_voltage $rail]]
                incr count
            }
        }
    } else {
        set straps [lsort -real -index 0 [supply_boxes VDD M9]]
        if {![llength $straps]} {
            close $channel
            return 0
        }
        lassign [lindex $straps 0] x_min - x_max
        set x_origin [expr {($x_min + $x_max) / 2}]
        set die [$::block getDieArea]
        set width  [microns [$die xMax]]
        set height [microns [$die yMax]]
        set y_origin [expr {$height / 2 + $::bump_shift}]
        if {$rail eq "VSS"} {
            set x_origin [expr {$x_origin + $::bump_pitch / 2}]
            set y_origin [expr {$y_origin + $::bump_pitch / 2}]
        }
        set x_origin [expr {$x_origin - floor($x_origin / $::bump_pitch) * $::bump_pitch}]
        set y_origin [expr {$y_origin - floor($y_origin / $::bump_pitch) * $::bump_pitch}]
        for {set y $y_origin} {$y <= $height} {set y [expr {$y + $::bump_pitch}]} {
            for {set x $x_origin} {$x <= $width} {set x [expr {$x + $::bump_pitch}]} {
                puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $::bump_pad [rail_voltage $rail]]
                incr count
            }
        }
    }
    close $channel
    return $count
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

# Pins of the worst drop, and the share of pins over the level's limit
proc worst_pins {csv_file rail count limit_volts} {
    set rows {}
    set over 0
    set channel [open $csv_file r]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance - layer x y voltage
        set drop [expr {$rail eq "VDD" ? $::supply - $voltage : $voltage}]
        if {$drop > $limit_volts} {
            incr over
        }
        lappend rows [list $drop [string map {\\ ""} $instance] $x $y]
    }
    close $channel
    list [llength $rows] $over [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]]
}

# The drop of each partition's own run adds to the top's drop at the
# partition's pins, which gives the total
proc worst_drop_of {csv_file instances} {
    set worst {}
    set channel [open $csv_file r]
    gets $channel header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        close $channel
        fail "voltage file $csv_file not understood"
        return {}
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set instance [lindex $fields 0]
        if {[dict exists $instances $instance]} {
            set voltage [lindex $fields 5]
            if {![dict exists $worst $instance]} {
                dict set worst $instance [list $voltage $voltage]
            } else {
                lassign [dict get $worst $instance] low high
                dict set worst $instance [list [expr {min($low, $voltage)}] [expr {max($high, $voltage)}]]
            }
        }
    }
    close $channel
    return $worst
}

set results {}
set idle_instances {}
set partition_drops {}
set hot_pins {}
foreach rail $rails {
    set vsrc $report_dir/sources_${level}_$rail.vsrc
    set count [write_sources $rail $vsrc]
    if {!$count} {
        fail "no source found for $rail"
        continue
    }
    set_pdnsim_net_voltage -net $rail -voltage [rail_voltage $rail]
    set log $report_dir/ir_${level}_$rail.log
    set csv $report_dir/voltage_${level}_$rail.csv
    log_begin $log
    set status [catch {analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $csv \
        -error_file $report_dir/connection_${level}_$rail.rpt} message]
    log_end
    if {$status} {
        fail "analysis of $rail did not run: $message"
        continue
    }
    set channel [open $log r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^Worstcase IR drop: (\S+) V$} $text -> drop]
        || ![regexp -line {^Total power\s*: (\S+) W$} $text -> analyzed_power]
        || ![string is double -strict $drop]} {
        fail "IR report of $rail not understood"
        continue
    }
    set idle 0
    regexp {PSM-9092\] (\d+) instances have power and draw no current} $text -> idle
    dict set idle_instances $rail $idle
    set drop_mv [expr {abs($drop) * 1000}]
    dict set results $rail [list $count $analyzed_power $drop_mv [expr {100 * $drop_mv / ($supply * 1000)}]]
    dict set hot_pins $rail [worst_pins $csv $rail 5 [expr {$supply * $level_limit / 100}]]

    if {[dict size $partition_instances]} {
        dict for {instance range} [worst_drop_of $csv $partition_instances] {
            lassign $range low high
            set top_drop [expr {1000 * ($rail eq "VDD" ? $supply - $low : $high)}]
            set own [dict get $partition_results [dict get $partition_instances $instance] $rail]
            dict set partition_drops $rail $instance [list $top_drop $own [expr {$top_drop + $own}]]
        }
    }
}
stop_if_failed

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "static IR drop of %s, %.2f V, activity %s at clk, wires %s" $level $supply $activity $wires]
lappend lines [format "power: standard cells %.2f mW, SRAMs %.2f mW (%d), partitions %.2f mW (%d), total %.2f mW" \
    [expr {$standard_power * 1000}] [expr {$sram_total * 1000}] [tcl::mathop::+ 0 {*}[dict values $sram_count]] \
    [expr {$partition_total * 1000}] [dict size $partition_instances] [expr {$level_power * 1000}]]
lappend lines [format "%-6s %8s %12s %10s %8s %8s  %s" Rail Sources "Power (mW)" "Drop (mV)" "Drop %" "Limit %" Verdict]
set summary [list level $level power $level_power]
foreach rail $rails {
    lassign [dict get $results $rail] count analyzed_power drop_mv percent
    set verdict [expr {$percent <= $level_limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        fail [format "%s drop %.2f%% over the limit of %s%% in %s" $rail $percent $level_limit $level]
    }
    lappend lines [format "%-6s %8d %12.2f %10.2f %8.3f %8.2f  %s" \
        $rail $count [expr {$analyzed_power * 1000}] $drop_mv $percent $level_limit $verdict]
    dict set summary $rail $drop_mv
}
# Cells that are unplaced or off the rail draw nothing. In a partition that is
# a fault, at a top taken before placement it is the top's own logic.
foreach rail $rails {
    set idle [dict get $idle_instances $rail]
    if {$idle} {
        lappend lines [format "%s: %d instances with power draw no current (unplaced or not on the rail)" $rail $idle]
        if {$level ne "prach_top"} {
            fail "$idle instances draw no current from $rail in $level"
        }
    }
}
foreach rail $rails {
    lassign [dict get $hot_pins $rail] pins over worst
    lappend lines ""
    lappend lines [format "%s: %d of %d supply pins over %s%%, worst at" $rail $over $pins $level_limit]
    foreach item $worst {
        lassign $item drop instance x y
        lappend lines [format "  %6.2f mV  %8s %8s  %s" [expr {$drop * 1000}] $x $y $instance]
    }
}
if {[dict size $partition_instances]} {
    lappend lines ""
    lappend lines [format "%-6s %-12s %10s %10s %10s %8s %8s  %s" \
        Rail Partition "Top (mV)" "Own (mV)" "Sum (mV)" "Sum %" "Limit %" Verdict]
    foreach rail $rails {
        dict for {instance values} [dict get $partition_drops $rail] {
            lassign $values top_drop own total
            set percent [expr {100 * $total / ($supply * 1000)}]
            set verdict [expr {$percent <= $total_limit ? "pass" : "FAIL"}]
            if {$verdict ne "pass"} {
                fail [format "%s total drop %.2f%% at %s over the limit of %s%%" $rail $percent $instance $total_limit]
            }
            lappend lines [format "%-6s %-12s %10.2f %10.2f %10.2f %8.3f %8.2f  %s" \
                $rail $instance $top_drop $own $total $percent $total_limit $verdict]
        }
    }
}

set channel [open $report_dir/ir_$level.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

set channel [open $report_dir/ir_$level.result w]
puts $channel $summary
close $channel

stop_if_failed
puts "IR drop of $level within its limits"
