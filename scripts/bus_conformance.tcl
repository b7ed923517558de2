# ============================================================================
# bus_conformance.tcl
# Placed level against the bus plan
# ============================================================================

# conformance.tcl sources this file before its verdict. Run alone, it reads
# CHECK_DB and LEVEL itself and gives a verdict of its own.
set bus_alone [expr {![info exists failures]}]
if {$bus_alone} {
    read_db $::env(CHECK_DB)
    set level   $::env(LEVEL)
    set block   [ord::get_db_block]
    set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
    set failures {}
    proc fail {text} {
        lappend ::failures $text
        puts "FAIL: $text"
    }
}
set bus_failures_before [llength $failures]

proc microns_of {value} {
    expr {$value / double($::dbu)}
}

# First names and the count of the rest
proc some_of {names} {
    set shown [join [lrange $names 0 2] ", "]
    if {[llength $names] > 3} {
        append shown " and [expr {[llength $names] - 3}] more"
    }
    return $shown
}

# ----------------------------------------------------------------------------
# Pin plan of the partitions and the top
# ----------------------------------------------------------------------------

# Slot rows of the east and west buses, counted down from the core top
set slot_offset 46.32
set slot_pitch  0.256
set slot_bits   48
set core_margin 1.08

proc slot_row {core_top group bit} {
    expr {$core_top - $::slot_offset - $::slot_pitch * ($::slot_bits * $group + $bit + 1)}
}

# Port stems in pin order, width, edge, layer and rule. "slots G" puts bit b
# on slot row b of group G. "band G H" spreads the pins evenly from the first
# slot row of group G up to that of group H. "spread" spreads them evenly
# along the edge between two anchors of the core (left, middle, right).
set pin_plan {
    prach_slice {
        thru_in_0     48 west  M6 {slots 0}
        thru_in_1     48 west  M6 {slots 1}
        thru_in_2     48 west  M6 {slots 2}
        cmd_out_data  32 west  M6 {slots 4}
        sum_data      48 east  M6 {slots 0}
        thru_out_0    48 east  M6 {slots 1}
        thru_out_1    48 east  M6 {slots 2}
        thru_out_2    48 east  M6 {slots 3}
        cmd_in_data   32 east  M6 {slots 4}
        cfg_data      56 south M5 {spread left 4 middle -30}
        rsp_data      40 south M5 {spread middle 30 right -4}
    }
    prach_detector {
        sum3_data     48 west  M6 {slots 0}
        sum2_data     48 west  M6 {slots 1}
        sum1_data     48 west  M6 {slots 2}
        sum0_data     48 west  M6 {slots 3}
        cmd_data      32 west  M6 {slots 4}
        {rep_valid rep_credit rep_data}
                      50 east  M6 {band 1 0}
        cfg_data      56 south M5 {spread left 2 middle -6}
        rsp_data      40 south M5 {spread middle 6 right -2}
    }
    prach_top {
        {rpt_* ring_in_* ring_out_* ring_clk ring_rst_n}
                      86 south M5 {spread right -50 right -4}
    }
}

# Names of a plan entry in pin order: each stem pattern in turn, its bits in
# ascending order
proc plan_names {stems names} {
    set ordered {}
    foreach stem $stems {
        set matched {}
        foreach name $names {
            if {[string match $stem [regsub {\[[0-9]+\]$} $name ""]]} {
                lappend matched $name
            }
        }
        lappend ordered {*}[lsort -dictionary $matched]
    }
    return $ordered
}

# Planned position of each pin along its edge, in um of the level's frame
proc plan_positions {rule names core} {
    lassign $core left bottom right top
    set count [llength $names]
    set positions {}
    switch [lindex $rule 0] {
        slots {
            foreach name $names {
                regexp {\[([0-9]+)\]$} $name -> bit
                lappend positions [slot_row $top [lindex $rule 1] $bit]
            }
            return $positions
        }
        band {
            set from [slot_row $top [lindex $rule 1] 0]
            set to   [slot_row $top [lindex $rule 2] 0]
        }
        spread {
            set anchors [dict create left $left middle [expr {($left + $right) / 2.0}] right $right]
            lassign $rule - from_anchor from_offset to_anchor to_offset
            set from [expr {[dict get $anchors $from_anchor] + $from_offset}]
            set to   [expr {[dict get $anchors $to_anchor] + $to_offset}]
        }
    }
    set pitch [expr {($to - $from) / double($count)}]
    for {set index 0} {$index < $count} {incr index} {
        lappend positions [expr {$from + $pitch * ($index + 0.5)}]
    }
    return $positions
}

# Every pin of a plan entry on its edge, layer and position. Pins snap to the
# nearest track of their layer from the planned position rounded to the
# database unit, so a pin within half a pitch of that is on plan.
# pins maps a name to {layer xmin ymin xmax ymax} in um of the frame.
proc check_pin_plan {owner module pins frame core} {
    lassign $frame width height
    foreach {stems width edge layer rule} [dict get $::pin_plan $module] {
        set names [plan_names $stems [dict keys $pins]]
        set label "$owner [join $stems /]"
        if {[llength $names] != $width} {
            fail "$label has [llength $names] pins, the bus plan has $width"
            continue
        }
        set positions [plan_positions $rule $names $core]
        set tolerance [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / 2}]
        set wrong_side {}
        set wrong_layer {}
        set off_row {}
        foreach name $names position $positions {
            lassign [dict get $pins $name] pin_layer x0 y0 x1 y1
            set side [expr {$y1 >= $height ? "north" : $y0 <= 0 ? "south" :
                            $x0 <= 0 ? "west" : $x1 >= $width ? "east" : "inside"}]
            if {$side ne $edge} {
                lappend wrong_side "$name ($side)"
            }
            if {$pin_layer ne $layer} {
                lappend wrong_layer "$name ($pin_layer)"
            }
            set actual [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
            if {abs(round($actual * $::dbu) - round($position * $::dbu)) > $tolerance} {
                lappend off_row [format "%s at %.3f um, planned %.3f" $name $actual $position]
            }
        }
        if {[llength $wrong_side]} {
            fail "$label: [llength $wrong_side] pins not on the $edge edge: [some_of $wrong_side]"
        }
        if {[llength $wrong_layer]} {
            fail "$label: [llength $wrong_layer] pins not on $layer: [some_of $wrong_layer]"
        }
        if {[llength $off_row]} {
            set what [expr {[lindex $rule 0] eq "slots" ? "slot row" : "planned place"}]
            fail "$label: [llength $off_row] pins off their $what: [some_of $off_row]"
        }
    }
}

# Signal pins of a block or a master as {layer xmin ymin xmax ymax} in um
proc block_pins {block} {
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [lindex [$bpin getBoxes] 0]
            dict set pins [$bterm getName] [list [[$box getTechLayer] getName] \
                [microns_of [$box xMin]] [microns_of [$box yMin]] [microns_of [$box xMax]] [microns_of [$box yMax]]]
        }
    }
    return $pins
}

proc master_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && ![dict exists $pins [$mterm getName]]} {
                    dict set pins [$mterm getName] [list [$layer getName] \
                        [microns_of [$box xMin]] [microns_of [$box yMin]] [microns_of [$box xMax]] [microns_of [$box yMax]]]
                }
            }
        }
    }
    return $pins
}

# Highest signal pin layer of a level
set top_layers {prach_slice 6 prach_detector 6 prach_top 7}

proc check_pin_layers {owner pins limit} {
    set high {}
    foreach {name pin} $pins {
        set layer [lindex $pin 0]
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $limit} {
            lappend high "$name ($layer)"
        }
    }
    if {[llength $high]} {
        fail "$owner: [llength $high] signal pins above M$limit: [some_of $high]"
    }
}

# ----------------------------------------------------------------------------
# Partition level
# ----------------------------------------------------------------------------

if {$level ne "prach_top"} {
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set frame [list [microns_of [$die xMax]] [microns_of [$die yMax]]]
    set core_box [list [microns_of [$core xMin]] [microns_of [$core yMin]] \
                       [microns_of [$core xMax]] [microns_of [$core yMax]]]
    set pins [block_pins $block]
    check_pin_plan $level $level $pins $frame $core_box
    check_pin_layers $level $pins [dict get $top_layers $level]
}

# ----------------------------------------------------------------------------
# Partition abstracts at the top
# ----------------------------------------------------------------------------

# The top sees each partition through its abstract, whose frame starts at
# the die corner with the core 1.08 um inside
proc abstract_core {master} {
    set width  [microns_of [$master getWidth]]
    set height [microns_of [$master getHeight]]
    list $::core_margin $::core_margin [expr {$width - $::core_margin}] [expr {$height - $::core_margin}]
}

if {$level eq "prach_top"} {
    set partition_names {u_slice0 u_slice1 u_slice2 u_slice3 u_detector}
    set checked_masters {}
    foreach name $partition_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "partition $name not found, so its buses are not checked"
            continue
        }
        set master [$inst getMaster]
        if {[$master getName] in $checked_masters} {
            continue
        }
        lappend checked_masters [$master getName]
        set pins [master_pins $master]
        set frame [list [microns_of [$master getWidth]] [microns_of [$master getHeight]]]
        check_pin_plan "abstract [$master getName]" [$master getName] $pins $frame [abstract_core $master]
        check_pin_layers "abstract [$master getName]" $pins 6
    }

    # Top ports
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set pins [block_pins $block]
    check_pin_plan top prach_top $pins [list [microns_of [$die xMax]] [microns_of [$die yMax]]] \
        [list [microns_of [$core xMin]] [microns_of [$core yMin]] [microns_of [$core xMax]] [microns_of [$core yMax]]]
    check_pin_layers top $pins [dict get $top_layers prach_top]
}

# ----------------------------------------------------------------------------
# Bus joins at the top
# ----------------------------------------------------------------------------

# Driving end, stations in bus order, receiving end. An end is a partition
# port, "logic" for the report queue and the ring hub, "tie0" for a port tied
# low or "none" for an output that the top leaves open. Bits join bit to bit.
set joins {
    u_slice0/sum_data      {}                      u_slice1/thru_in_0
    u_slice0/thru_out_0    {}                      u_slice1/thru_in_1
    u_slice0/thru_out_1    {}                      u_slice1/thru_in_2
    u_slice1/sum_data      {}                      u_slice2/thru_in_0
    u_slice1/thru_out_0    {u_station_sum0_ch12}   u_slice2/thru_in_1
    u_slice1/thru_out_1    {}                      u_slice2/thru_in_2
    u_slice2/sum_data      {}                      u_slice3/thru_in_0
    u_slice2/thru_out_0    {u_station_sum1_ch23}   u_slice3/thru_in_1
    u_slice2/thru_out_1    {u_station_sum0_ch23}   u_slice3/thru_in_2
    u_slice3/sum_data      {}                      u_detector/sum3_data
    u_slice3/thru_out_0    {}                      u_detector/sum2_data
    u_slice3/thru_out_1    {}                      u_detector/sum1_data
    u_slice3/thru_out_2    {}                      u_detector/sum0_data

    u_detector/cmd_data    {}                      u_slice3/cmd_in_data
    u_slice3/cmd_out_data  {u_station_cmd_ch23}    u_slice2/cmd_in_data
    u_slice2/cmd_out_data  {u_station_cmd_ch12}    u_slice1/cmd_in_data
    u_slice1/cmd_out_data  {}                      u_slice0/cmd_in_data

    logic {}                                                                   u_detector/cfg_data
    logic {u_station_cfg_s3}                                                   u_slice3/cfg_data
    logic {u_station_cfg_s3 u_station_cfg_s2}                                 u_slice2/cfg_data
    logic {u_station_cfg_s3 u_station_cfg_s2 u_station_cfg_s1}                u_slice1/cfg_data
    logic {u_station_cfg_s3 u_station_cfg_s2 u_station_cfg_s1 u_station_cfg_s0} u_slice0/cfg_data

    u_slice0/rsp_data   {u_station_rsp0_s0 u_station_rsp0_s1 u_station_rsp0_s2 u_station_rsp0_s3} logic
    u_slice1/rsp_data   {u_station_rsp1_s1 u_station_rsp1_s2 u_station_rsp1_s3}                   logic
    u_slice2/rsp_data   {u_station_rsp2_s2 u_station_rsp2_s3}                                     logic
    u_slice3/rsp_data   {u_station_rsp3_s3}                                                       logic
    u_detector/rsp_data {}                                                                        logic

    u_detector/rep_valid   {}                      logic
    u_detector/rep_data    {}                      logic
    logic                  {}                      u_detector/rep_credit

    tie0                   {}                      u_slice0/thru_in_0
    tie0                   {}                      u_slice0/thru_in_1
    tie0                   {}                      u_slice0/thru_in_2
    u_slice0/thru_out_2    {}                      none
    u_slice1/thru_out_2    {}                      none
    u_slice2/thru_out_2    {}                      none
    u_slice0/cmd_out_data  {}                      none
}

# Timing repair may size a data inverter up to the clock inverter CKINVDC
proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc station_of {inst} {
    if {[regexp {^u_station_([a-z]+[0-9]*_(ch[0-9][0-9]|s[0-9]))[./]} [$inst getName] -> name]} {
        return u_station_$name
    }
    return ""
}

# Where a partition output or a station output goes: a list of ends, each
# {kind name stations inversions}. Scan and clock pins are not followed.
proc trace_forward {net} {
    set ends {}
    set work [list [list $net {} 0]]
    set seen {}
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net stations inversions
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            lappend ends [list port [$bterm getName] $stations $inversions]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst  [$iterm getInst]
            set pin   [[$iterm getMTerm] getName]
            set station [station_of $inst]
            if {[[$inst getMaster] isBlock]} {
                lappend ends [list pin "[$inst getName]/$pin" $stations $inversions]
            } elseif {[is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                set flip [string match INV* [[$inst getMaster] getName]]
                if {$output ne "NULL"} {
                    lappend work [list $output $stations [expr {$inversions + $flip}]]
                }
            } elseif {$station ne "" && $pin eq "D"} {
                set output [[$inst findITerm QN] getNet]
                if {$output ne "NULL"} {
                    lappend work [list $output [concat $stations $station] [expr {$inversions + 1}]]
                }
            } elseif {$pin ni {SI SE CLK}} {
                lappend ends [list logic [$inst getName] $stations $inversions]
            }
        }
    }
    return $ends
}

# What drives a partition input: {kind name stations inversions}, stations in
# bus order
proc trace_backward {net} {
    set stations {}
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none "" $stations $inversions]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                return [list port [[lindex $bterms 0] getName] $stations $inversions]
            }
            return [list none "" $stations $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set station [station_of $inst]
        if {[[$inst getMaster] isBlock]} {
            return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $stations $inversions]
        } elseif {[regexp {^TIE(HI|LO)} $master -> value]} {
            return [list tie[expr {($value eq "HI") ^ ($inversions % 2)}] $master $stations $inversions]
        } elseif {[is_buffer $inst]} {
            incr inversions [string match INV* $master]
            set net [[$inst findITerm A] getNet]
        } elseif {$station ne ""} {
            set stations [linsert $stations 0 $station]
            incr inversions
            set net [[$inst findITerm D] getNet]
        } else {
            return [list logic [$inst getName] $stations $inversions]
        }
    }
    return [list none "" $stations $inversions]
}

# Bits of a partition port, as names on the instance
proc port_bits {end} {
    lassign [split $end /] inst_name stem
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return {}
    }
    set bits {}
    foreach mterm [[$inst getMaster] getMTerms] {
        set name [$mterm getName]
        if {$name eq $stem || [regexp "^$stem\\\[\[0-9\]+\\\]$" $name]} {
            lappend bits $name
        }
    }
    lsort -dictionary $bits
}

proc pin_centre_y {end} {
    lassign [split $end /] inst_name pin
    set inst [[ord::get_db_block] findInst $inst_name]
    lassign [$inst getLocation] origin_x origin_y
    set box [lindex [[lindex [[[$inst getMaster] findMTerm $pin] getMPins] 0] getGeometry] 0]
    microns_of [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2.0}]
}

proc iterm_of {pin} {
    lassign [split $pin /] inst_name mterm_name
    [[ord::get_db_block] findInst $inst_name] findITerm $mterm_name
}

proc stations_text {stations} {
    expr {[llength $stations] ? [join $stations {, }] : "no station"}
}

# First difference of one bit from its join, or an empty string. The number
# of stations that the bit passes is left in the caller's passed.
proc join_problem {from_pin planned to_pin passed_name} {
    upvar $passed_name passed
    set passed ""
    if {[string match */* $from_pin]} {
        set net [[iterm_of $from_pin] getNet]
        set ends [expr {$net eq "NULL" ? {} : [trace_forward $net]}]
        if {$to_pin eq "none"} {
            return [expr {[llength $ends] ? "$from_pin reaches [lindex $ends 0 1]" : ""}]
        }
        if {![llength $ends]} {
            return "$from_pin reaches nothing"
        }
        if {$to_pin ne "logic" && [llength $ends] > 1} {
            return "$from_pin has [llength $ends] ends"
        }
        set passed [llength [lindex $ends 0 2]]
        foreach end $ends {
            lassign $end kind name stations inversions
            if {$to_pin eq "logic" ? $kind ne "logic" : $name ne $to_pin} {
                return "$from_pin reaches $name"
            }
            if {$stations ne $planned} {
                return "$from_pin passes [stations_text $stations]"
            }
            if {$to_pin ne "logic" && $inversions % 2} {
                return "$from_pin arrives inverted"
            }
        }
        return ""
    }
    lassign [trace_backward [[iterm_of $to_pin] getNet]] kind name stations inversions
    set passed [llength $stations]
    if {$kind ne $from_pin} {
        return "$to_pin comes from [expr {$name eq {} ? $kind : $name}]"
    }
    if {$stations ne $planned} {
        return "$to_pin passes [stations_text $stations]"
    }
    return ""
}

# Stations on bit 0 of each join
set join_stations {}

if {$level eq "prach_top"} {
    set track_tolerance [expr {[[[ord::get_db_tech] findLayer M6] getPitch] / 2}]
    foreach {from planned to} $joins {
        set label "[string map {/ .} $from] to [string map {/ .} $to] through [stations_text $planned]"
        set anchor [expr {[string match */* $from] ? $from : $to}]
        set bits [port_bits $anchor]
        if {![llength $bits]} {
            fail "$label: no port $anchor"
            continue
        }
        set broken {}
        set misaligned {}
        foreach bit $bits {
            set suffix [expr {[regexp {(\[[0-9]+\])$} $bit -> index] ? $index : ""}]
            set from_pin [expr {[string match */* $from] ? "$from$suffix" : $from}]
            set to_pin   [expr {[string match */* $to]   ? "$to$suffix"   : $to}]
            set problem [join_problem $from_pin $planned $to_pin passed]
            if {$bit eq [lindex $bits 0] && $passed ne ""} {
                dict set join_stations "$from $to" $passed
            }
            if {$problem ne ""} {
                lappend broken $problem
                continue
            }
            if {[string match */* $from] && [string match */* $to]} {
                set from_y [pin_centre_y $from_pin]
                set to_y   [pin_centre_y $to_pin]
                if {abs(round(($from_y - $to_y) * $dbu)) > $track_tolerance} {
                    lappend misaligned [format "%s at %.3f um and %s at %.3f um" $from_pin $from_y $to_pin $to_y]
                }
            }
        }
        if {[llength $broken]} {
            fail "$label: [llength $broken] of [llength $bits] bits differ: [some_of $broken]"
        }
        if {[llength $misaligned]} {
            fail "$label: [llength $misaligned] of [llength $bits] bits change M6 track between the partitions, first [lindex $misaligned 0]"
        }
    }

    # Command west to u_slice0 and its sum back east, a cycle for each
    # station and one into the capturing register
    set command_path {
        {u_detector/cmd_data u_slice3/cmd_in_data} {u_slice3/cmd_out_data u_slice2/cmd_in_data}
        {u_slice2/cmd_out_data u_slice1/cmd_in_data} {u_slice1/cmd_out_data u_slice0/cmd_in_data}
    }
    set sum_path {
        {u_slice0/sum_data u_slice1/thru_in_0} {u_slice1/thru_out_0 u_slice2/thru_in_1}
        {u_slice2/thru_out_1 u_slice3/thru_in_2} {u_slice3/thru_out_2 u_detector/sum0_data}
    }
    set planned_cycles {command 3 sum 3}
    foreach {direction path} [list command $command_path sum $sum_path] {
        set cycles 1
        foreach join $path {
            if {![dict exists $join_stations [join $join]]} {
                set cycles unknown
                break
            }
            incr cycles [dict get $join_stations [join $join]]
        }
        set planned [dict get $planned_cycles $direction]
        if {$cycles ne $planned} {
            fail "the $direction path of the rescan round trip takes $cycles cycles at the top, the bus plan has $planned"
        } else {
            puts "rescan round trip, $direction path at the top: $cycles cycles"
        }
    }
}

# ----------------------------------------------------------------------------
# Stations
# ----------------------------------------------------------------------------

# Name, width and place of every station of the top. chAB is the vertical
# channel between u_sliceA and u_sliceB, sK the south channel below u_sliceK.
set station_plan {
    u_station_sum0_ch12 48 ch12     u_station_sum0_ch23 48 ch23
    u_station_sum1_ch23 48 ch23     u_station_cmd_ch23  32 ch23
    u_station_cmd_ch12  32 ch12
    u_station_cfg_s3    56 s3       u_station_cfg_s2    56 s2
    u_station_cfg_s1    56 s1       u_station_cfg_s0    56 s0
    u_station_rsp0_s0   40 s0       u_station_rsp0_s1   40 s1
    u_station_rsp0_s2   40 s2       u_station_rsp0_s3   40 s3
    u_station_rsp1_s1   40 s1       u_station_rsp1_s2   40 s2
    u_station_rsp1_s3   40 s3       u_station_rsp2_s2   40 s2
    u_station_rsp2_s3   40 s3       u_station_rsp3_s3   40 s3
}

# A channel station lies between the two slices and within 2.0 um of the
# height of the bus pins on the west slice's east edge (groups 1 to 4). A
# south station lies in a box 24 um wide below the middle of its slice's
# configuration or response pins, from the core edge to the slice.
set band_margin 2.0
set south_width 24.0

proc pin_extent {inst_name stems} {
    set inst [[ord::get_db_block] findInst $inst_name]
    lassign [$inst getLocation] origin_x origin_y
    set xs {}
    set ys {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[regsub {\[[0-9]+\]$} [$mterm getName] ""] ni $stems} {
            continue
        }
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        lappend xs [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc station_box {station place} {
    set block [ord::get_db_block]
    set dbu $::dbu
    if {[regexp {^ch([0-9])([0-9])$} $place -> west east]} {
        set channel_left  [[[$block findInst u_slice$west] getBBox] xMax]
        set channel_right [[[$block findInst u_slice$east] getBBox] xMin]
        lassign [pin_extent u_slice$west {thru_out_0 thru_out_1 thru_out_2 cmd_in_data}] - low - high
        return [list $channel_left [expr {round($low - $::band_margin * $dbu)}] \
                     $channel_right [expr {round($high + $::band_margin * $dbu)}]]
    }
    regexp {^s([0-9])$} $place -> index
    set bus [expr {[string match u_station_cfg* $station] ? "cfg_data" : "rsp_data"}]
    lassign [pin_extent u_slice$index [list $bus]] left - right -
    set centre [expr {($left + $right) / 2.0}]
    set half [expr {$::south_width / 2.0 * $dbu}]
    list [expr {round($centre - $half)}] [[$block getCoreArea] yMin] \
         [expr {round($centre + $half)}] [[[$block findInst u_slice$index] getBBox] yMin]
}

if {$level eq "prach_top"} {
    set station_cells {}
    foreach inst [$block getInsts] {
        set station [station_of $inst]
        if {$station ne ""} {
            dict lappend station_cells $station $inst
        }
    }
    set planned_stations [lmap {station width place} $station_plan {set station}]
    foreach station [dict keys $station_cells] {
        if {$station ni $planned_stations} {
            fail "$station is a station that the bus plan does not have"
        }
    }
    foreach {station width place} $station_plan {
        set cells [expr {[dict exists $station_cells $station] ? [dict get $station_cells $station] : {}}]
        if {[llength $cells] != $width} {
            fail "$station has [llength $cells] cells, the bus plan has $width registers"
        }
        if {![llength $cells]} {
            continue
        }
        lassign [station_box $station $place] x0 y0 x1 y1
        set outside {}
        foreach inst $cells {
            set box [$inst getBBox]
            if {![$inst isPlaced] || [$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
                lappend outside [format "%s at (%.3f, %.3f)" [$inst getName] \
                    [microns_of [$box xMin]] [microns_of [$box yMin]]]
            }
        }
        if {[llength $outside]} {
            fail [format "%s: %d of %d cells outside %s (%.3f %.3f %.3f %.3f um): %s" $station \
                [llength $outside] [llength $cells] $place [microns_of $x0] [microns_of $y0] \
                [microns_of $x1] [microns_of $y1] [some_of $outside]]
        }
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signal wires stay at or below the level's top layer, and at the top only M7
# passes over a partition. A lower wire may reach 0.5 um into a partition,
# which covers its 0.192 um pins and the via onto them.
proc shape_layers {shape block_via} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape $block_via]
        }
        return [list [$via getBottomLayer] [$via getTopLayer]]
    }
    list [$shape getTechLayer]
}

set routed_nets 0
set high_wires {}
set covered_wires {}
set limit [dict get $top_layers $level]
set keep_clear [expr {round(0.5 * $dbu)}]
set partition_boxes {}
if {$level eq "prach_top"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend partition_boxes [list [expr {[$box xMin] + $keep_clear}] [expr {[$box yMin] + $keep_clear}] \
                [expr {[$box xMax] - $keep_clear}] [expr {[$box yMax] - $keep_clear}] [$inst getName]]
        }
    }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [shape_layers $shape getVia]]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [shape_layers $box getBlockVia]]
        }
    }
    if {![llength $boxes]} {
        continue
    }
    incr routed_nets
    set high ""
    set covered ""
    foreach box $boxes {
        lassign $box x0 y0 x1 y1 layers
        set levels [lmap layer $layers {$layer getRoutingLevel}]
        if {$high eq "" && [tcl::mathfunc::max {*}$levels] > $limit} {
            set high "[$net getName] ([[lindex $layers end] getName])"
        }
        if {$covered eq "" && [tcl::mathfunc::min {*}$levels] < 7} {
            foreach area $partition_boxes {
                lassign $area a0 b0 a1 b1 owner
                if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
                    set covered "[$net getName] ([[lindex $layers 0] getName] over $owner)"
                    break
                }
            }
        }
    }
    if {$high ne ""} {
        lappend high_wires $high
    }
    if {$covered ne ""} {
        lappend covered_wires $covered
    }
}
if {$routed_nets == 0} {
    puts "NOT CHECKED: routing layers, since [file tail $::env(CHECK_DB)] holds no routed signal wires"
} else {
    if {[llength $high_wires]} {
        fail "[llength $high_wires] signal nets are routed above M$limit: [some_of $high_wires]"
    }
    if {[llength $covered_wires]} {
        fail "[llength $covered_wires] signal nets have wires below M7 over a partition: [some_of $covered_wires]"
    }
    puts "routing layers checked on $routed_nets routed signal nets"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set bus_broken [expr {[llength $failures] - $bus_failures_before}]
if {$bus_broken} {
    puts "FAIL: $level breaks $bus_broken rules of the bus plan"
} else {
    puts "PASS: $level conforms to the bus plan"
}
if {$bus_alone && $bus_broken} {
    error "FAIL: $bus_broken bus plan rules broken"
}
