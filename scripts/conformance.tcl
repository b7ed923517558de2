# ============================================================================
# conformance.tcl
# Placed level against the floorplan and scan targets
# ============================================================================

# CHECK_DB names the placed database and LEVEL the level. Every failed rule
# is listed, and the run ends in an error if there is any.

source [file join [file dirname [info script]] utilization.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}
proc um {value} {
    expr {$value / double($::dbu)}
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# SRAMs of a slice pair up: each mirrored one has an unmirrored one 10.8 um
# east of it with the same centre height, so that their pins face one
# channel. The detector's stand upright.
set allowed {
    prach_slice    {fakeram_256x64 {MY R0} fakeram7_256x32 MY fakeregfile_128x64 R0}
    prach_detector {fakeram_256x64 R0 fakeram7_128x64 R0}
    prach_top      {prach_slice R0 prach_detector R0}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set master [[$inst getMaster] getName]
        set orients [dict get [dict get $allowed $level] $master]
        if {[$inst getOrient] ni $orients} {
            fail "[$inst getName] ($master) is [$inst getOrient], not [join $orients { or }]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "[$inst getName] is not fixed"
        }
    }
}
if {$level eq "prach_slice"} {
    set mirrored {}
    set upright {}
    foreach inst $macros {
        set box [$inst getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$inst getOrient] eq "MY"} {
            lappend mirrored [list [$box xMax] $centre [$inst getName]]
        } else {
            lappend upright [list [$box xMin] $centre [$inst getName]]
        }
    }
    if {[llength $mirrored] != 9 || [llength $upright] != 9} {
        fail "slice SRAMs are not 9 mirrored and 9 upright"
    }

    # Each macro moves by less than one M4 and one M5 pitch to put its pins on
    # tracks, so a partner is accepted within 0.048 um of the exact place
    set slack [expr {round(0.048 * $dbu)}]
    foreach item $mirrored {
        lassign $item east centre name
        set found 0
        foreach other $upright {
            lassign $other west other_centre
            if {abs($west - $east - round(10.8 * $dbu)) <= $slack && abs($other_centre - $centre) <= $slack} {
                set found 1
            }
        }
        if {!$found} {
            fail "$name has no partner across a 10.8 um pin channel"
        }
    }
}

# Partitions of the top stand west to east below the north strip of the
# core, with channels of at most 12 um between them
if {$level eq "prach_top"} {
    set core [$block getCoreArea]
    set previous_east ""
    foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_detector} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "partition $name not found"
            continue
        }
        set box [$inst getBBox]
        # Partitions stand below the 2.16 um strip of the stream port
        # buffers, and their origins lie on the 0.192 um pin grid, so a
        # partition may stand up to one grid step lower
        set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
        set gap [expr {[$core yMax] - round(2.16 * $dbu_per_um) - [$box yMax]}]
        if {$gap < 0 || $gap >= round(0.192 * $dbu_per_um)} {
            fail "$name does not stand against the north strip of the core"
        }
        if {$previous_east ne ""} {
            set channel [um [expr {[$box xMin] - $previous_east}]]
            if {$channel <= 0 || $channel > 12.0} {
                fail [format "the channel west of %s is %.2f um, not above 0 and at most 12" $name $channel]
            }
        }
        set previous_east [$box xMax]
    }
    set south [um [expr {[[[$block findInst u_slice0] getBBox] yMin] - [$core yMin]}]]
    if {$south > 12.0} {
        fail [format "the south channel is %.2f um, above 12" $south]
    }
}

# Fenced cells lie inside their region
set outside_fence 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set boxes [$region getBoundaries]
    foreach inst [$group getInsts] {
        set box [$inst getBBox]
        set inside 0
        foreach fence $boxes {
            if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
                && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            incr outside_fence
            if {$outside_fence <= 5} {
                fail "[$inst getName] lies outside its fence [$group getName]"
            }
        }
    }
}
if {$outside_fence > 5} {
    fail "$outside_fence cells in all lie outside their fences"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No standard cell within 1.08 um east or west of a macro or 0.54 um north or
# south of it, in die coordinates as the rows are cut
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
set zones {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {$intruders > 5} {
    fail "$intruders cells in all lie in macro keep-outs"
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

set sides {
    prach_slice {
        smp_*          north  thru_in_*   west   cmd_out_data*  west
        sum_data*      east   thru_out_*  east   cmd_in_data*   east
        cfg_data*      south  rsp_data*   south  scan_*         south
        slice_id*      south  clk         south  rst_n          south
        test_mode      south
    }
    prach_detector {
        sum*_data*     west   cmd_data*   west   rep_*          east
        cfg_data*      south  rsp_data*   south  scan_*         south
        clk            south  rst_n       south  test_mode      south
    }
    prach_top {
        smp*           north  rpt_*       south  ring_*         south
        scan_*         south  clk         south  rst_n          south
        test_mode      south
    }
}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {pattern side} [dict get $sides $level] {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq ""} {
        fail "port $name has no side in the plan"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" :
                    [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
    if {$side ne $expected} {
        fail "port $name is on the $side side, not $expected"
    }
    if {$level ne "prach_top" && [[$box getTechLayer] getRoutingLevel] > 6} {
        fail "port $name is on $layer, above M6"
    }
    if {$level eq "prach_top" && [regexp {^(rpt_|ring_)} $name]
        && [$die xMax] - [$box xMin] > round(100 * $dbu)} {
        fail "port $name lies more than 100 um from the east end"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The flow's signal layers end at the limit's top layer, and the supply pins
# are on the limit's supply layer
set limits [read [set channel [open signoff/$level.limits.toml]]]
close $channel
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits -> supply_layer
set settings [read [set channel [open flow/optimize.tcl]]]
close $channel
set layer_pattern [expr {$level eq "prach_top"
    ? {prach_top"\} \{\s*set_routing_layers -signal M2-(M[0-9]) -clock M4-(M[0-9])}
    : {\} else \{\s*set_routing_layers -signal M2-(M[0-9]) -clock M4-(M[0-9])}}]
if {![regexp $layer_pattern $settings -> signal_top clock_top]} {
    fail "no routing layers for $level found in flow/optimize.tcl"
    set signal_top none
    set clock_top none
}
foreach {what found} [list signal $signal_top clock $clock_top] {
    if {$found ne $top_layer} {
        fail "the flow routes $what nets up to $found, the limit is $top_layer"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    if {![llength $pin_layers]} {
        fail "supply net [$net getName] has no pins"
    } elseif {[lsort -unique $pin_layers] ne [list $supply_layer]} {
        fail "supply net [$net getName] has pins on [lsort -unique $pin_layers], not $supply_layer"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [string range $supply_layer 1 end]} {
                fail "supply net [$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Every flop with a scan twin is a scan flop, and every scan flop lies on
# exactly one chain from scan_in[k] to scan_out[k]. A chain has one clock and
# never ends on a synchronizer's first stage. Every SE pin hangs on a buffer
# tree from scan_en with at most 24 loads a net. Spare flops are kept off the
# chains, and their tie nets are no scan enables.

# Clock root: the port reached back through single-input cells and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return none
        }
    }
    return none
}

# A spare flop is left out only when its name is a spare's and its D, SE and
# SI all hang on its own island's tie net, driven by that island's tie cell
proc tied_spare_flop {inst} {
    if {![regexp {^spare_([0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> island]} {
        return 0
    }
    foreach pin {D SE SI} {
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL" || [$net getName] ne "spare_${island}_tie_lo"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getName] ne "spare_${island}_tie"} {
            return 0
        }
    }
    return 1
}

set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QNx[123]_} $master]} {
        fail "[$inst getName] ($master) was not swapped for a scan flop"
    }
    if {[string match SDF* $master]} {
        if {[tied_spare_flop $inst]} {
            incr spare_flops
        } else {
            dict set scan_flops $inst 0
        }
    }
}
puts "spare flops off the chains: $spare_flops"

# Loads and ports that a net reaches through buffers and inverters
proc reached {net} {
    set iterms {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                lappend iterms $iterm
            }
        }
    }
    list $iterms $ports
}

set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        continue
    }
    incr chains
    set net [$bterm getNet]

    # At the top, chains 0 to 17 run inside the partitions: slice N owns
    # chains 4N to 4N + 3 and the detector chains 16 and 17
    set partition_pins {}
    if {$net ne "NULL"} {
        foreach iterm [lindex [reached $net] 0] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend partition_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $partition_pins]} {
        set expected [expr {$index < 16 ? "u_slice[expr {$index / 4}]/scan_in\[[expr {$index % 4}]\]"
                                        : "u_detector/scan_in\[[expr {$index - 16}]\]"}]
        if {$partition_pins ne [list $expected]} {
            fail "scan_in\[$index\] reaches $partition_pins, not $expected"
        }
        set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set driver [expr {$out_net eq "NULL" ? "NULL" : [$out_net getFirstOutput]}]
        while {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            set input_net [[[$driver getInst] findITerm A] getNet]
            set driver [expr {$input_net eq "NULL" ? "NULL" : [$input_net getFirstOutput]}]
        }
        set expected [string map {scan_in scan_out} $expected]
        if {$driver eq "NULL" || "[[$driver getInst] getName]/[[$driver getMTerm] getName]" ne $expected} {
            fail "scan_out\[$index\] is not driven by $expected"
        }
        puts "chain $index: inside [lindex [split $expected /] 0]"
        continue
    }
    set length 0
    set roots {}
    set last ""
    while {1} {
        set next {}
        lassign [reached $net] loads ports
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] > 1} {
            fail "chain $index forks at net [$net getName]"
            break
        }
        if {![llength $next]} {
            break
        }
        set flop [lindex $next 0]
        if {![dict exists $scan_flops $flop]} {
            fail "chain $index reaches [$flop getName], which is no scan flop"
            break
        }
        if {[dict get $scan_flops $flop]} {
            fail "chain $index meets [$flop getName] a second time"
            break
        }
        dict set scan_flops $flop 1
        dict set roots [clock_root [$flop findITerm CLK]] 1
        set last $flop
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    set ends [expr {$net eq "NULL" ? {} : [lindex [reached $net] 1]}]
    if {"scan_out\[$index\]" ni $ends} {
        fail "chain $index does not end at scan_out\[$index\]"
    }
    if {[dict size $roots] != 1} {
        fail "chain $index mixes the clocks [dict keys $roots]"
    }
    if {$last ne ""} {
        set driver [[[$last findITerm D] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]
            && [clock_root [[$driver getInst] findITerm CLK]] ne [lindex [dict keys $roots] 0]} {
            fail "chain $index ends on the first synchronizer stage [$last getName]"
        }
    }
    puts "chain $index: $length flops, clock [dict keys $roots]"
    if {$level eq "prach_top"} {
        set wanted [dict get {18 clk 19 ring_clk} $index]
        if {[dict keys $roots] ne [list $wanted]} {
            fail "chain $index is clocked by [dict keys $roots], not $wanted"
        }
    }
}
if {$chains == 0} {
    fail "no scan inputs"
}
set loose 0
dict for {flop seen} $scan_flops {
    if {!$seen} {
        incr loose
    }
}
if {$loose} {
    fail "$loose scan flops lie on no chain"
}

set widest 0
foreach flop [dict keys $scan_flops] {
    set se_net [[$flop findITerm SE] getNet]
    if {$se_net eq "NULL"} {
        fail "[$flop getName] has no scan enable"
        break
    }
    set widest [expr {max($widest, [llength [$se_net getITerms]])}]
    if {[clock_root [$flop findITerm SE]] ne "scan_en"} {
        fail "the scan enable of [$flop getName] does not come from scan_en"
        break
    }
}
if {$widest > 25} {
    fail "a scan enable net drives $widest pins, so scan_en has no buffer tree"
}

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

# Every island holds the plan's mix and one tie cell, and there are at least
# as many islands as the plan asks for the level. No placement site lies
# farther from the centre of an island than the plan's largest distance. Each
# spare input is tied low by its own island's tie cell, a spare flop's CLK
# hangs on the tree of clk, and no spare output has a net.

# Plan figures, or a failure naming what is missing
proc spare_plan {path level} {
    if {[catch {open $path r} channel]} {
        fail "the spare plan $path cannot be read"
        return {}
    }
    set text [read $channel]
    close $channel
    set plan {}
    if {[regexp {"mix"\s*:\s*\{([^\}]*)\}} $text -> mix_text]} {
        foreach {- cell count} [regexp -all -inline {"([A-Za-z0-9_]+)"\s*:\s*([0-9]+)} $mix_text] {
            dict set plan mix $cell $count
        }
    }
    if {![dict exists $plan mix]} {
        fail "the spare plan $path has no mix"
        return {}
    }
    if {![regexp {"tie"\s*:\s*"([A-Za-z0-9_]+)"} $text -> tie]} {
        fail "the spare plan $path has no tie cell"
        return {}
    }
    dict set plan tie $tie
    if {![regexp [format {"%s"\s*:\s*\{([^\}]*)\}} $level] $text -> level_text]} {
        fail "the spare plan $path has no entry for $level"
        return {}
    }
    foreach {key pattern} {max_distance_um {[0-9]+(?:\.[0-9]+)?} islands {[0-9]+}} {
        if {![regexp "\"$key\"\\s*:\\s*($pattern)\\s*(?:,|\$)" $level_text -> value]} {
            fail "the spare plan $path gives no $key for $level"
            return {}
        }
        dict set plan $key $value
    }
    return $plan
}

# Port that a net comes from through buffers and inverters only, so that a
# gated or logic clock does not pass
proc clock_tree_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return none
        }
        set input [[$driver getInst] findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return none
}

# The first five faults of a rule, and the count of the rest
proc fail_first {faults} {
    foreach text [lrange $faults 0 4] {
        fail $text
    }
    if {[llength $faults] > 5} {
        fail "[expr {[llength $faults] - 5}] more spare faults like these"
    }
}

if {![info exists ::env(SPARE_PLAN)] || $::env(SPARE_PLAN) eq ""} {
    fail "SPARE_PLAN names no spare plan, so the spare islands are unchecked"
    set plan {}
} else {
    set plan [spare_plan $::env(SPARE_PLAN) $level]
}

if {[llength $plan]} {
    set mix [dict get $plan mix]
    set tie_master [dict get $plan tie]

    # Islands and their cells, by name
    set island_cells {}
    set misnamed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^spare_([0-9]+)_tie$} $name -> island]} {
            if {$master ne $tie_master} {
                lappend misnamed "$name is $master, not the tie cell $tie_master"
            }
        } elseif {[regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> island kind]} {
            regexp {^([A-Z]+[0-9]*)} $master -> master_kind
            if {$kind ne [string tolower $master_kind]} {
                lappend misnamed "$name is $master, not a $kind"
            }
        } else {
            lappend misnamed "$name fits no spare name"
            continue
        }
        dict lappend island_cells $island $inst
    }
    fail_first $misnamed
    set islands [lsort -integer [dict keys $island_cells]]
    set island_count [llength $islands]

    # Cells by type against the mix
    set by_type {}
    set spare_area 0.0
    set square [expr {double($dbu) * $dbu}]
    foreach island $islands {
        foreach inst [dict get $island_cells $island] {
            set master [$inst getMaster]
            dict incr by_type [$master getName]
            set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $square}]
        }
    }
    set wanted [dict merge $mix [dict create $tie_master 1]]
    dict for {cell count} $wanted {
        set found [expr {[dict exists $by_type $cell] ? [dict get $by_type $cell] : 0}]
        if {$found != $count * $island_count} {
            fail "$found spare $cell for $island_count islands, not [expr {$count * $island_count}]"
        }
    }
    dict for {cell count} $by_type {
        if {![dict exists $wanted $cell]} {
            fail "$count spare $cell, which the mix has not"
        }
    }
    set uneven {}
    foreach island $islands {
        set own {}
        foreach inst [dict get $island_cells $island] {
            dict incr own [[$inst getMaster] getName]
        }
        if {[lsort -stride 2 $own] ne [lsort -stride 2 $wanted]} {
            lappend uneven "island $island holds [lsort -stride 2 $own], not the mix and one tie cell"
        }
    }
    fail_first $uneven
    if {$island_count < [dict get $plan islands]} {
        fail "$island_count spare islands, the plan asks for at least [dict get $plan islands]"
    }

    # Centres, and the spares fixed in place
    set centres {}
    set loose_spares {}
    foreach island $islands {
        set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
        foreach inst [dict get $island_cells $island] {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend loose_spares "[$inst getName] is [$inst getPlacementStatus], not FIRM"
            }
        }
        lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    fail_first $loose_spares

    # Largest distance from a placement site to the nearest island centre.
    # Sites are sampled about every micron along each row, outside macros. On
    # one row the distance is the lower envelope of the islands' V shapes,
    # swept once from each end. The distance changes by at most 1 um per um
    # along a row, so a peak between two samples can be missed by up to half
    # a step (0.51 um).
    set macro_boxes {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Sites in the flow's keep-outs for islands (halos, SRAM pin channels,
    # fences, the top's strips) can have no island beside them, so they are
    # measured apart and not held to the bound
    if {[info commands microns] eq ""} {
        proc microns {value} {
            expr {$value / double($::dbu)}
        }
    }
    if {[info commands core_box] eq ""} {
        proc core_box {} {
            set core [[ord::get_db_block] getCoreArea]
            list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
        }
    }
    source [file join [file dirname [info script]] .. flow spares.tcl]
    set keepout_boxes {}
    foreach keepout [spare_keepouts] {
        lappend keepout_boxes [lmap value $keepout {expr {round($value * $dbu)}}]
    }
    set largest_kept_out -1.0
    set by_x [lsort -real -index 0 $centres]
    set largest -1.0
    set farthest {}
    foreach row [$block getRows] {
        if {![llength $centres]} {
            break
        }
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set pitch [$row getSpacing]
        set sites [$row getSiteCount]
        set stride [expr {max(1, round($dbu / double($pitch)))}]
        set blocked {}
        foreach macro $macro_boxes {
            lassign $macro mx0 my0 mx1 my1
            if {$y > $my0 && $y < $my1} {
                lappend blocked [list $mx0 $mx1]
            }
        }
        set kept_out {}
        foreach keepout $keepout_boxes {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$y > $ky0 && $y < $ky1} {
                lappend kept_out [list $kx0 $kx1]
            }
        }
        set points {}
        for {set site 0} {$site < $sites} {incr site $stride} {
            lappend points [expr {[$box xMin] + ($site + 0.5) * $pitch}]
        }
        if {($sites - 1) % $stride} {
            lappend points [expr {[$box xMin] + ($sites - 0.5) * $pitch}]
        }
        set kept {}
        foreach x $points {
            set inside 0
            foreach span $blocked {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend kept $x
            }
        }
        if {![llength $kept]} {
            continue
        }
        set count [llength $kept]
        set left [lrepeat $count inf]
        set best inf
        set next 0
        for {set index 0} {$index < $count} {incr index} {
            set x [lindex $kept $index]
            while {$next < [llength $by_x] && [lindex $by_x $next 0] <= $x} {
                lassign [lindex $by_x $next] cx cy
                set best [expr {min($best, abs($y - $cy) - $cx)}]
                incr next
            }
            lset left $index [expr {$x + $best}]
        }
        set best inf
        set next [expr {[llength $by_x] - 1}]
        for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
            set x [lindex $kept $index]
            while {$next >= 0 && [lindex $by_x $next 0] >= $x} {
                lassign [lindex $by_x $next] cx cy
                set best [expr {min($best, abs($y - $cy) + $cx)}]
                incr next -1
            }
            set distance [expr {min([lindex $left $index], $best - $x)}]
            set outside 1
            foreach span $kept_out {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                    set outside 0
                    break
                }
            }
            if {!$outside} {
                set largest_kept_out [expr {max($largest_kept_out, $distance)}]
            } elseif {$distance > $largest} {
                set largest $distance
                set farthest [list $x $y]
            }
        }
    }
    if {$largest < 0} {
        fail "no placement site or no spare island found, so the distance is unmeasured"
        set largest_um nan
    } else {
        set largest_um [um $largest]
        puts [format "largest distance to a spare island: %.2f um, from the site at (%.2f, %.2f)" \
            $largest_um [um [lindex $farthest 0]] [um [lindex $farthest 1]]]
        if {$largest_kept_out >= 0} {
            puts [format "largest distance from a site in a keep-out for islands: %.2f um (not held to the bound)" \
                [um $largest_kept_out]]
        }
        if {$largest_um > [dict get $plan max_distance_um]} {
            fail [format "a placement site lies %.2f um from the nearest spare island, above %s um" \
                $largest_um [dict get $plan max_distance_um]]
        }
    }

    # Ties, clock, open outputs and dont_touch
    set clock_net [expr {[$block findBTerm clk] eq "NULL" ? "NULL" : [[$block findBTerm clk] getNet]}]
    set wrong_pins {}
    set wrong_ties {}
    set touchable {}
    foreach island $islands {
        set tie_name spare_${island}_tie_lo
        set tie_net [$block findNet $tie_name]
        if {$tie_net eq "NULL"} {
            lappend wrong_ties "island $island has no tie net $tie_name"
        } else {
            if {[llength [$tie_net getBTerms]]} {
                lappend wrong_ties "$tie_name reaches a port"
            }
            foreach iterm [$tie_net getITerms] {
                set inst [$iterm getInst]
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[$iterm isOutputSignal]} {
                    if {$pin ne "spare_${island}_tie/L"} {
                        lappend wrong_ties "$tie_name is driven by $pin, not spare_${island}_tie/L"
                    }
                } elseif {$inst ni [dict get $island_cells $island]} {
                    lappend wrong_ties "$tie_name loads $pin, which is no spare of island $island"
                }
            }
        }
        foreach inst [dict get $island_cells $island] {
            set sequential [[$inst getMaster] isSequential]
            if {!$sequential && ![$inst isDoNotTouch]} {
                lappend touchable "[$inst getName] is not dont_touch"
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin "[$inst getName]/[$mterm getName]"
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
                if {[$iterm isOutputSignal]} {
                    if {[string match *_tie [$inst getName]]} {
                        if {$net eq "NULL" || [$net getName] ne $tie_name} {
                            lappend wrong_pins "$pin is on $net_name, not $tie_name"
                        }
                    } elseif {$net ne "NULL"} {
                        lappend wrong_pins "the spare output $pin is on $net_name"
                    }
                } elseif {$sequential && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK")} {
                    # The top's spare flops are on ring_clk
                    set spare_clock [expr {$level eq "prach_top" ? "ring_clk" : "clk"}]
                    if {$net eq "NULL" || [clock_tree_port $net] ne $spare_clock} {
                        lappend wrong_pins "$pin is on $net_name, not on the tree of $spare_clock"
                    }
                } elseif {$net eq "NULL" || [$net getName] ne $tie_name} {
                    lappend wrong_pins "the spare input $pin is on $net_name, not $tie_name"
                }
            }
        }
    }
    if {$clock_net eq "NULL"} {
        fail "no net on the clock port clk"
    }
    fail_first $wrong_ties
    fail_first $wrong_pins
    fail_first $touchable

    # Summary for the record
    set std_area 0.0
    set std_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set std_area [expr {$std_area + [$master getWidth] * double([$master getHeight]) / $square}]
            incr std_cells
        }
    }
    set spare_cells [tcl::mathop::+ 0 {*}[dict values $by_type]]
    set types {}
    dict for {cell count} [lsort -stride 2 $by_type] {
        lappend types "$cell $count"
    }
    puts [format "spares: %d islands; %s; %d cells of %.2f um2, %.2f%% of the standard-cell area and %.2f%% of its cells; largest distance %.2f um" \
        $island_count [join $types ", "] $spare_cells $spare_area \
        [expr {$std_area > 0 ? 100.0 * $spare_area / $std_area : 0}] \
        [expr {$std_cells > 0 ? 100.0 * $spare_cells / $std_cells : 0}] $largest_um]
}

# ----------------------------------------------------------------------------
# Bus plan
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] bus_conformance.tcl]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    error "FAIL: [llength $failures] conformance rules broken"
}
puts "PASS: $level conforms to the floorplan and scan targets"
