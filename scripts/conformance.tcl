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
# tree from scan_en with at most 24 loads a net.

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

set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QNx[123]_} $master]} {
        fail "[$inst getName] ($master) was not swapped for a scan flop"
    }
    if {[string match SDF* $master]} {
        dict set scan_flops $inst 0
    }
}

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
