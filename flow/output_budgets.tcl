# ============================================================================
# output_budgets.tcl
# Port budgets counted as the sign-off timer counts them
# ============================================================================

# The constraints give each port budget against a register's clock pin near
# the mean clock arrival (-reference_pin). For an output, the flow's timer
# takes that pin as a capturing clock: setup counts from its early arrival
# and hold from its late one, both with reconvergence credit. The sign-off
# timer counts from its late arrival for setup and its early arrival for
# hold, with no credit, and picks the pin at each corner alone. In release
# 1.3's build of the detector, rep_data[12] read -2.3 ps in the flow and
# +16.0 ps in sign-off.
#
# Inputs launch from the reference pin's late arrival for setup and its
# early arrival for hold in both timers, but with two corners loaded the
# constraints' helper picks one pin for both, the nearest to the mean at the
# worse of the two, where sign-off picks the nearest at each corner alone. In
# one build of the detector the flow's pin arrived 9.8 ps before sign-off's
# at the slow corner, and sum2_data[46] to u_combiner.kind_q[4] read +0.2 ps
# setup in the flow and -10.5 ps in sign-off.
#
# After the tree, each output budget is set again against the clock's ideal
# edge, less the arrival that the sign-off timer takes: the late arrival at
# the slow corner for -max and the early arrival at the fast corner for -min.
# Each input budget keeps its reference pin form, with the pin that sign-off
# takes at the slow corner for -max and the one it takes at the fast corner
# for -min. The budgets themselves do not change. One set of constraints
# serves both corners of a session, so setup at the fast corner and hold at
# the slow one would count from the other corner's arrival and, for outputs,
# read looser. Those two output checks are timed apart, each with its own
# corner's figure, and written to the report with the others. Inputs there
# count from the other corner's pin at their own corner.

namespace eval output_budgets {
    # {port side edge} -> {clock delay}, as the constraints give them
    variable budgets {}
}

# ----------------------------------------------------------------------------
# Budgets as read
# ----------------------------------------------------------------------------

# Every output delay with a reference pin, from the constraints as the timer
# holds them. Only the set_output_delay lines are run, in a safe interpreter
# whose object queries return the names.
proc output_budgets::collect {} {
    set written [file join $::level_dir $::env(STAGE)_written.sdc]
    write_sdc -digits 6 $written
    set channel [open $written]
    set lines [split [read $channel] \n]
    close $channel
    file delete $written

    set reader [interp create -safe]
    foreach query {get_clocks get_pins get_ports} {
        $reader eval [list proc $query {names} {return $names}]
    }
    $reader alias set_output_delay ::output_budgets::record output
    $reader alias set_input_delay ::output_budgets::record input
    set found {}
    foreach line $lines {
        if {[string match "set_output_delay *" $line] || [string match "set_input_delay *" $line]} {
            set found [dict merge $found [$reader eval $line]]
        }
    }
    interp delete $reader
    return $found
}

proc output_budgets::record {direction args} {
    set line [concat set_${direction}_delay $args]
    set clock ""
    set reference ""
    set sides {min max}
    set edges {rise fall}
    set values {}
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -clock         { set args [lassign $args clock] }
            -reference_pin { set args [lassign $args reference] }
            -min           { set sides min }
            -max           { set sides max }
            -rise          { set edges rise }
            -fall          { set edges fall }
            -add_delay     {}
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    error "output budgets: $word is not handled in $line"
                }
                lappend values $word
            }
        }
    }
    if {[llength $values] != 2 || $clock eq ""} {
        error "output budgets: line not understood: $line"
    }
    lassign $values delay ports
    set found {}
    if {$reference eq ""} {
        return $found
    }
    foreach port $ports {
        foreach side $sides {
            foreach edge $edges {
                dict set found [list $direction $port $side $edge] [list $clock $delay]
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------

proc output_budgets::scene_names {} {
    lmap scene [sta::scenes] {$scene name}
}

# The register clock pin nearest the clock's mean arrival at one corner, with
# its early and late arrival there: {pin early late}. The sinks are those of
# the constraints' own helper, which leaves out macros and clock gates.
proc output_budgets::reference {clock scene} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        error "output budgets: the constraints did not load the clock arrival helper"
    }
    set sinks [::clock_arrival::sinks $clock]
    if {![dict exists $sinks $scene]} {
        error "output budgets: no register arrivals of $clock at $scene"
    }
    set arrivals [dict get $sinks $scene]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set ranked {}
    dict for {pin time} $arrivals {
        lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
    }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]

    set clock_object [lindex [get_clocks $clock] 0]
    set head "($clock ^) r "
    set rise [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
    with_output_to_variable report [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $report]
    if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "output budgets: no rising arrival of $clock at [get_full_name $pin] ($scene)"
    }
    list [get_full_name $pin] [expr {$early - $rise}] [expr {$late - $rise}]
}

# ----------------------------------------------------------------------------
# Budgets against the ideal edge
# ----------------------------------------------------------------------------

# Ports of one direction that have budgets against a reference pin
proc output_budgets::ports {direction} {
    variable budgets
    set ports {}
    foreach key [dict keys $budgets] {
        if {[lindex $key 0] eq $direction} {
            lappend ports [lindex $key 1]
        }
    }
    lsort -unique $ports
}

# Sets every budget of one direction and side, counting from the arrival
# that the given corner's reference pins have there: late for max, early for
# min
proc output_budgets::set_side {direction side arrivals} {
    variable budgets
    set groups {}
    foreach port [::output_budgets::ports $direction] {
        set rise [expr {[dict exists $budgets [list $direction $port $side rise]] ? [dict get $budgets [list $direction $port $side rise]] : ""}]
        set fall [expr {[dict exists $budgets [list $direction $port $side fall]] ? [dict get $budgets [list $direction $port $side fall]] : ""}]
        if {$rise eq "" && $fall eq ""} {
            continue
        }
        if {$rise eq "" || $fall eq ""} {
            error "output budgets: $port has a $side budget for one edge only"
        }
        if {$rise eq $fall} {
            dict lappend groups [list {*}$rise both] $port
        } else {
            dict lappend groups [list {*}$rise rise] $port
            dict lappend groups [list {*}$fall fall] $port
        }
    }
    foreach {group ports} $groups {
        lassign $group clock delay edge
        lassign [dict get $arrivals $clock] pin early late
        set arrival [expr {$side eq "max" ? $late : $early}]
        set edge_option [expr {$edge eq "both" ? {} : "-$edge"}]
        if {$direction eq "output"} {
            set_output_delay -clock $clock -$side {*}$edge_option [expr {$delay - $arrival}] [get_ports $ports]
        } else {
            set_input_delay -clock $clock -reference_pin [get_pins $pin] -$side {*}$edge_option $delay [get_ports $ports]
        }
    }
}

# Worst slack over the converted ports at one corner, from the endpoint list
proc output_budgets::worst {side scene ports} {
    with_output_to_variable report \
        [list report_checks -path_delay $side -scenes $scene -to $ports \
             -group_path_count [llength $ports] -format end -digits 3]
    set worst ""
    foreach line [split $report \n] {
        if {[regexp {^\s*\S+ \(output\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} {
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    if {$worst eq ""} {
        error "output budgets: no $side path to the output ports at $scene"
    }
    return $worst
}

# Repair at the top keeps the timer's own reading. The top's registers are
# the reference there, and they arrive about 110 ps after the partitions'
# registers, whose mean sets the reference in flat timing. Converted, hold
# repair padded the top's scan_out and rpt_data paths against the later
# reference with some 600 more hold buffers, and flat timing then missed
# setup there by 41.7 ps. Its reports still read the ports as sign-off does.
proc convert_output_budgets {report_file {purpose report}} {
    upvar #0 ::output_budgets::budgets budgets
    if {$purpose eq "repair" && $::level eq "prach_top"} {
        set channel [open $report_file w]
        puts $channel "the top's repair reads its output budgets from the timer's own reference"
        close $channel
        return
    }
    if {![dict size $budgets]} {
        set budgets [::output_budgets::collect]
    }

    set scenes [::output_budgets::scene_names]
    if {[llength $scenes] == 1} {
        set setup_scene [lindex $scenes 0]
        set hold_scene  [lindex $scenes 0]
    } elseif {"slow" in $scenes && "fast" in $scenes} {
        set setup_scene slow
        set hold_scene  fast
    } else {
        error "output budgets: corners [join $scenes {, }] are neither one nor slow and fast"
    }

    set arrivals {}
    set clocks [lsort -unique [lmap value [dict values $budgets] {lindex $value 0}]]
    set ports  [::output_budgets::ports output]
    set inputs [::output_budgets::ports input]
    foreach scene [lsort -unique [list $setup_scene $hold_scene]] {
        foreach clock $clocks {
            dict set arrivals $scene $clock [::output_budgets::reference $clock $scene]
        }
    }

    set channel [open $report_file w]
    puts $channel [format "%-10s %-6s %8s %8s  %s" clock corner early late "reference pin"]
    dict for {scene by_clock} $arrivals {
        dict for {clock found} $by_clock {
            lassign $found pin early late
            puts $channel [format "%-10s %-6s %8.1f %8.1f  %s" $clock $scene $early $late $pin]
        }
    }
    puts $channel "input ports converted: [llength $inputs]"
    puts $channel "output ports converted: [llength $ports]"
    if {[llength $inputs]} {
        ::output_budgets::set_side input max [dict get $arrivals $setup_scene]
        ::output_budgets::set_side input min [dict get $arrivals $hold_scene]
    }
    if {![llength $ports]} {
        close $channel
        return
    }
    set port_objects [get_ports $ports]

    # Each corner's own figure for the cross checks, then the working one
    if {$setup_scene ne $hold_scene} {
        ::output_budgets::set_side output max [dict get $arrivals $hold_scene]
        set fast_setup [::output_budgets::worst max $hold_scene $port_objects]
        ::output_budgets::set_side output min [dict get $arrivals $setup_scene]
        set slow_hold [::output_budgets::worst min $setup_scene $port_objects]
    }
    ::output_budgets::set_side output max [dict get $arrivals $setup_scene]
    ::output_budgets::set_side output min [dict get $arrivals $hold_scene]
    puts $channel [format "worst output setup slack at %s: %.1f" $setup_scene \
        [::output_budgets::worst max $setup_scene $port_objects]]
    puts $channel [format "worst output hold slack at %s: %.1f" $hold_scene \
        [::output_budgets::worst min $hold_scene $port_objects]]
    if {$setup_scene ne $hold_scene} {
        puts $channel [format "worst output setup slack at %s: %.1f" $hold_scene $fast_setup]
        puts $channel [format "worst output hold slack at %s: %.1f" $setup_scene $slow_hold]
    }
    close $channel
}
