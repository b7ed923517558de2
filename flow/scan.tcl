# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching
# ============================================================================

# The swap runs as its own stage after the floorplan. The stitching is called
# by the placement stage once global placement has given the flops places.

set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan twins have SE and SI beside the same CLK, D and QN, and odb does
# not swap masters of unlike pins. Each flop is therefore made anew under its
# own name, which the checks against the RTL pair by.
proc swap_scan_flops {} {
    set block    [ord::get_db_block]
    set scan_net [[$block findBTerm scan_en] getNet]
    set swapped  0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(DFF[HL]QNx[123])(_ASAP7_75t_[RL])$} $master_name -> base flavour]} {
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
        set location [$inst getLocation]
        set orient   [$inst getOrient]
        set group    [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        if {$group ne "NULL"} {
            $group addInst $scan_flop
        }
        $scan_flop setOrient $orient
        $scan_flop setLocation {*}$location
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_net
        incr swapped
    }
    puts "scan flops swapped: $swapped"
}

# ----------------------------------------------------------------------------
# Clock gates' test enable
# ----------------------------------------------------------------------------

# Synthesis ties low the test enable of the clock gates that it puts on
# register enables. Each of them takes scan_en, as the scan flops do, so that
# it passes every edge in shift and follows its enable in capture, as the
# RTL's registers do. The RTL's own gates (u_icg) keep their test enable. A
# tie cell left without a load goes.
proc connect_gate_test_enables {} {
    set block    [ord::get_db_block]
    set scan_net [[$block findBTerm scan_en] getNet]
    set gates    0
    set connected 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]] || [string match *u_icg [$gate getName]]} {
            continue
        }
        incr gates
        set se [$gate findITerm SE]
        set net [$se getNet]
        if {$net eq $scan_net} {
            continue
        }
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            error "clock gate [$gate getName] has a test enable that no tie cell drives"
        }
        $se disconnect
        $se connect $scan_net
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
        incr connected
    }
    puts "inferred clock gates joined to scan_en: $connected of $gates"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Each chain takes a column of its clock's flops, in the order of its scan
# input pins from west to east. It climbs the west half of the column and
# comes down the east half in bands of 10 um, so that it starts beside its
# scan input and ends beside its scan output on the south edge, and every
# link is short. Flops of one clock never share a chain with another clock's.
# A synchronizer's first stage (a flop loaded straight from a flop of another
# clock) is followed in its chain by its own second stage, so that it feeds
# nothing else and never ends a chain.
proc clock_of {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {![llength $clocks]} {
        error "scan flop [$inst getName] has no clock"
    }
    return [get_name [lindex $clocks 0]]
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set band  [expr {10 * $dbu}]

    # Scan flops by clock
    set by_clock {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict lappend by_clock [clock_of $inst] $inst
        }
    }
    if {![dict size $by_clock]} {
        error "no scan flops to stitch"
    }

    # Free chain ports: scan inputs that no cell reads yet, with their outputs
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend chains $index
        }
    }
    set chains [lsort -integer $chains]
    if {[llength $chains] < [dict size $by_clock]} {
        error "[llength $chains] free chains for [dict size $by_clock] clocks"
    }

    # Chains per clock, in proportion to its flops, at least one each
    set total 0
    dict for {clock flops} $by_clock { incr total [llength $flops] }
    set shares {}
    set left [llength $chains]
    set clocks [lsort [dict keys $by_clock]]
    foreach clock $clocks {
        set remaining_clocks [expr {[llength $clocks] - [llength $shares]}]
        set share [expr {max(1, round([llength $chains] * [llength [dict get $by_clock $clock]] / double($total)))}]
        set share [expr {min($share, $left - $remaining_clocks + 1)}]
        if {$remaining_clocks == 1} {
            set share $left
        }
        dict set shares $clock $share
        incr left -$share
    }

    set next_chain 0
    foreach clock $clocks {
        set share [dict get $shares $clock]
        set ports [lrange $chains $next_chain [expr {$next_chain + $share - 1}]]
        incr next_chain $share

        # Columns of equal count, west to east
        set by_x [lsort -integer -index 0 [lmap inst [dict get $by_clock $clock] {
            list [lindex [$inst getLocation] 0] $inst
        }]]
        set length [expr {int(ceil([llength $by_x] / double($share)))}]
        set part 0
        foreach port [lsort -command compare_scan_ports $ports] {
            set column [lmap item [lrange $by_x [expr {$part * $length}] [expr {($part + 1) * $length - 1}]] {lindex $item 1}]
            incr part
            set members [link_synchronizers [column_order $column $band] $clock]
            if {[is_first_stage [lindex $members end] $clock]} {
                error "chain $port would end on a first synchronizer stage"
            }
            connect_chain $port $members
            puts "chain $port: clock $clock, [llength $members] flops"
        }
    }
}

# Ports by the x of their scan input pin
proc compare_scan_ports {first second} {
    set block [ord::get_db_block]
    set first_x  [lindex [[$block findBTerm "scan_in\[$first\]"] getFirstPinLocation] 1]
    set second_x [lindex [[$block findBTerm "scan_in\[$second\]"] getFirstPinLocation] 1]
    if {$first_x == $second_x} {
        return [expr {$first - $second}]
    }
    return [expr {$first_x < $second_x ? -1 : 1}]
}

# Up the west half and down the east half, in bands. The top's chains run
# along the die instead, west through its south half and back east through
# its north half, so that they start and end at their ports at the east end.
proc column_order {column band} {
    set along_x [expr {$::level eq "prach_top"}]
    set east [[[ord::get_db_block] getCoreArea] xMax]
    set places {}
    foreach inst $column {
        lassign [$inst getLocation] x y
        if {$along_x} {
            lappend places [list [expr {$east - $x}] $y $inst]
        } else {
            lappend places [list $y $x $inst]
        }
    }
    set across [lsort -integer [lmap place $places {lindex $place 1}]]
    set middle [lindex $across [expr {[llength $across] / 2}]]
    set up {}
    set down {}
    foreach place $places {
        lassign $place along cross inst
        set row [expr {$along / $band}]
        if {$cross < $middle} {
            lappend up [list $row [expr {$row % 2 ? -$cross : $cross}] $inst]
        } else {
            lappend down [list [expr {-$row}] [expr {$row % 2 ? $cross : -$cross}] $inst]
        }
    }
    set order {}
    foreach half [list $up $down] {
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

proc is_first_stage {inst clock} {
    set loads [[[$inst findITerm QN] getNet] getITerms]
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL" || [llength $loads] != 1} {
        return 0
    }
    set source [$driver getInst]
    expr {[string match SDF* [[$source getMaster] getName]] && [clock_of $source] ne $clock
          && [[[lindex $loads 0] getMTerm] getName] eq "D"}
}

# Second stages move right behind their first stages
proc link_synchronizers {order clock} {
    set follower {}
    foreach inst $order {
        if {[is_first_stage $inst $clock]} {
            dict set follower $inst [[lindex [[[$inst findITerm QN] getNet] getITerms] 0] getInst]
        }
    }
    set seconds [dict values $follower]
    set linked {}
    foreach inst $order {
        if {$inst in $seconds} {
            continue
        }
        lappend linked $inst
        if {[dict exists $follower $inst]} {
            lappend linked [dict get $follower $inst]
        }
    }
    return $linked
}

proc connect_chain {index members} {
    set block [ord::get_db_block]

    # scan_in to the first flop
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_bterm connect $in_net
    }
    set previous_net $in_net

    # QN of each flop to SI of the next; chains invert at every link
    foreach inst $members {
        [$inst findITerm SI] connect $previous_net
        set out_iterm [$inst findITerm QN]
        set previous_net [$out_iterm getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $out_iterm connect $previous_net
        }
    }

    # The RTL ties scan_out low; the port moves onto the last flop's output
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set tied_net [$out_bterm getNet]
    $out_bterm disconnect
    if {$tied_net ne "NULL"} {
        foreach iterm [$tied_net getITerms] {
            set tie [$iterm getInst]
            set outputs 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                    incr outputs
                }
            }
            if {$outputs == 1 && [string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            } else {
                $iterm disconnect
            }
        }
        if {[llength [$tied_net getITerms]] == 0 && [llength [$tied_net getBTerms]] == 0} {
            odb::dbNet_destroy $tied_net
        }
    }
    $out_bterm connect $previous_net
}

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

if {$::env(STAGE) eq "scan"} {
    source $::env(FLOW_DIR)/common.tcl
    swap_scan_flops
    connect_gate_test_enables
    save_stage scan
}
