# ============================================================================
# port_clock.tcl
# Earlier clock for late output port registers
# ============================================================================

# The budget of a registered output counts from the mean clock arrival, and
# the register, its inverter and the port buffer take about 100 ps of the 130
# at SS. A balanced tree still leaves some leaves 30 ps or more after the
# mean, and an output register on such a leaf misses its budget whatever the
# placement does. The late registers of each leaf move to a new leaf buffer of
# the same kind beside them, fed from the clock net nearby whose arrival puts
# them closest to the mean without putting them more than the early limit
# before it. The sign-off command holds every port register within 5% of the
# period (33.9 ps) of the port registers' mean, and reads a register up to
# 12 ps earlier than this estimate does.

proc port_register_clock_pins {} {
    set pins {}
    foreach port [get_ports * -filter "direction == output"] {
        foreach pin [get_fanin -to $port -startpoints_only] {
            if {[string match */CLK [get_full_name $pin]]} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
    return [dict values $pins]
}

proc iterm_of {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for $name"
    }
    $inst findITerm [string range $name [expr {$slash + 1}] end]
}

# The buffer that drives a net, if a buffer does
proc driving_buffer {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    $driver getInst
}

# The net at the head of a buffer chain: the clock port's net or a clock
# gate's output. A register may only move to a feed of the same source, or
# it would change its gating.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set buffer [driving_buffer $net]
        if {$buffer eq ""} {
            return [$net getName]
        }
        set net [[$buffer findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc centre_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre_y {inst} {
    set box [$inst getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

proc advance_late_port_registers {clock late_limit early_limit reach} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round($reach * $dbu)}]
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock slow]
    set limit [expr {$mean + $late_limit}]

    # Late registers, grouped by their leaf buffer
    set groups {}
    foreach pin [port_register_clock_pins] {
        if {[get_property $pin arrival_max_rise] <= $limit} {
            continue
        }
        set iterm [iterm_of $pin]
        set leaf [driving_buffer [$iterm getNet]]
        if {$leaf eq ""} {
            continue
        }
        dict lappend groups [$leaf getName] $pin
    }

    # Feeds: the input nets of the tree's buffers, with their arrival there
    set feeds {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set input [$inst findITerm A]
        if {[$input getNet] eq "NULL"} {
            continue
        }
        set arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
        lappend feeds [list [centre_x $inst] [centre_y $inst] $arrival [$input getNet] [clock_source [$input getNet]]]
    }

    set index 0
    set moved 0
    dict for {leaf_name pins} $groups {
        set leaf [$block findInst $leaf_name]
        set x 0
        set y 0
        set arrival 0
        foreach pin $pins {
            set inst [[iterm_of $pin] getInst]
            incr x [centre_x $inst]
            incr y [centre_y $inst]
            set arrival [expr {$arrival + [get_property $pin arrival_max_rise]}]
        }
        set count [llength $pins]
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
        # Delay from the leaf's input to its registers, which the new leaf
        # will repeat from its feed
        set stage [expr {$arrival / $count - [get_property [get_pins $leaf_name/A] arrival_max_rise]}]

        set source [clock_source [[$leaf findITerm A] getNet]]
        # Feeds of the same source within reach, the best guess first. The
        # guess repeats the old leaf's delay, which a leaf with fewer loads
        # beats, so each feed is timed once connected, and one that puts the
        # registers more than the early limit before the mean is passed over.
        set candidates {}
        foreach feed $feeds {
            lassign $feed feed_x feed_y feed_arrival feed_net feed_source
            if {$feed_source ne $source || $source eq ""} {
                continue
            }
            if {abs($feed_x - $x) + abs($feed_y - $y) > $reach} {
                continue
            }
            lappend candidates [list [expr {abs($feed_arrival + $stage - $mean)}] $feed_net]
        }
        if {![llength $candidates]} {
            continue
        }
        set old_net [[iterm_of [lindex $pins 0]] getNet]
        set old_arrival [expr {$arrival / $count}]

        set buffer [odb::dbInst_create $block [$leaf getMaster] port_clock_buffer_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block port_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            [iterm_of $pin] connect $net
        }
        set taken ""
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
            set feed_net [lindex $candidate 1]
            [$buffer findITerm A] connect $feed_net
            estimate_parasitics -placement
            set new_arrival 0
            foreach pin $pins {
                set new_arrival [expr {$new_arrival + [get_property $pin arrival_max_rise]}]
            }
            set new_arrival [expr {$new_arrival / $count}]
            if {$new_arrival >= $mean - $early_limit && $new_arrival < $old_arrival} {
                set taken $feed_net
                break
            }
        }
        if {$taken eq ""} {
            foreach pin $pins {
                [iterm_of $pin] connect $old_net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            puts [format "%-24s %3d port registers left on %-24s %+6.1f ps: no feed within %.1f ps before the mean" \
                "" $count $leaf_name [expr {$old_arrival - $mean}] $early_limit]
            continue
        }
        puts [format "%-24s %3d port registers from %-24s onto %-24s %+6.1f ps to %+6.1f ps" [$buffer getName] $count \
            $leaf_name [$taken getName] [expr {$old_arrival - $mean}] [expr {$new_arrival - $mean}]]
        incr moved $count
        incr index
    }
    add_global_connection -net VDD -inst_pattern {port_clock_buffer_.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {port_clock_buffer_.*} -pin_pattern {^VSS$} -ground
    global_connect
    puts [format "port registers later than %.1f ps (mean %.1f ps): %d moved onto %d new leaves" $limit $mean $moved $index]
}
