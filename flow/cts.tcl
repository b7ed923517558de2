# ============================================================================
# cts.tcl
# Clock tree, timing repair and hold repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/optimize.tcl
source $::env(FLOW_DIR)/port_clock.tcl
source $::env(FLOW_DIR)/straps.tcl
source $::env(FLOW_DIR)/output_budgets.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Each SRAM clock pin is driven by a clock gate of its own, which passes only
# the edges of an access. The tree builder would put these gates on a tree of
# their own, clocked well before the registers beside the SRAM's pins. Their
# clock inputs leave the net while the tree is built and join the register
# tree afterwards. Partitions stay on the tree, which balances them by the
# insertion delay of their timing views.
set sram_gates {}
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
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
            || [llength [[$iterm getNet] getITerms]] != 2} {
            error "SRAM clock pin [$inst getName]/$pin is not driven by a clock gate of its own"
        }
        set gate_clock [[$driver getInst] findITerm CLK]
        lappend sram_gates [list [$driver getInst] $iterm]
        $gate_clock disconnect
        incr found
    }
    if {!$found} {
        error "SRAM [$inst getName] has no connected clock pin"
    }
}
puts "SRAM clock gates set aside: [llength $sram_gates]"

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
# Roots of the gated trees
# ----------------------------------------------------------------------------

# The tree builder gives every clock net its root buffer, the gated ones too,
# where a BUFx24 drives a handful of leaves. Its own internal power was two
# thirds of the 35 uW that each drew. The roots of a transform stage's slot
# gates stood together and set the slice's worst IR drop, so the root of
# each clock gate's net is cut down to a BUFx12f.
proc is_lib_cell {inst property} {
    set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    expr {[llength $lib_cell] && [get_property [lindex $lib_cell 0] $property]}
}

proc cut_down_gated_roots {root_name gated_root_name} {
    set root_master [[ord::get_db] findMaster $root_name]
    set gated_root_master [[ord::get_db] findMaster $gated_root_name]
    set resized 0
    foreach gate [[ord::get_db_block] getInsts] {
        if {![is_lib_cell $gate is_clock_gate]} {
            continue
        }
        foreach output [$gate getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach input [[$output getNet] getITerms] {
                set root [$input getInst]
                if {[$input isInputSignal] && [$root getMaster] eq $root_master} {
                    $root swapMaster $gated_root_master
                    incr resized
                }
            }
        }
    }
    puts "gated tree roots cut down to $gated_root_name: $resized"
}

cut_down_gated_roots BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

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

# Each gate stands beside its SRAM's clock pin, in the place of the clock
# buffer that fed an ungated pin, and is fed from the net that feeds the
# nearest leaf buffer of the free register tree. It is sized to drive the
# pin's 25 fF.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach item $sram_gates {
    lassign $item gate pin
    lassign [centre_of [$pin getBBox]] x y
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
    $gate swapMaster $gate_master
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $feed
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    puts [format "%-52s fed beside %-24s from %-28s %6.1f um" [$gate getName] [$best getName] [$feed getName] \
        [microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Clock cells and the grid
# ----------------------------------------------------------------------------

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Outlines of the SRAMs, widened by 0.2 um: a via's M4 landing just outside
# an SRAM breaks the M4 spacing to its obstruction (five router markers
# beside u_profile.g_sram[12] in one build)
proc macro_boxes {} {
    set boxes {}
    set margin [expr {round(0.2 * $::dbu)}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return $boxes
}

# Heights of the VDD M6 straps
proc supply_levels {} {
    set levels {}
    foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY]} {
                lappend levels [$box yCenter]
            }
        }
    }
    return [lsort -integer -unique $levels]
}

# The VSS strap beside a VDD strap, as tall as it
proc partner_of {strap vss_straps} {
    foreach other $vss_straps {
        if {abs([$other xCenter] - [$strap xCenter]) < round(0.3 * $::dbu)
            && abs([$other yMin] - [$strap yMin]) < round(0.5 * $::dbu)
            && abs([$other yMax] - [$strap yMax]) < round(0.5 * $::dbu)} {
            return $other
        }
    }
    return ""
}

# Strap pairs for clusters of clock buffers. The gated trees' roots stand
# beside their gates, and the 64 slot gates of a transform stage stand
# together, so about 50 roots crowded the mouth of an SRAM channel, where
# they dropped 5.6 mV against the slice's 3.15 mV share. Between two VDD
# straps and two VDD M6 straps, wherever the clock buffers and inverters add
# up to more than the given width of cells, a strap pair is added about
# halfway between the straps, from one M6 strap to the next, with the vias
# of a neighbouring pair. Vias onto the SRAMs' bars are left out.
proc add_cluster_straps {limit} {
    set block [ord::get_db_block]
    set limit [expr {round($limit * $::dbu)}]
    set pitch [expr {round(0.144 * $::dbu)}]
    set clearance [expr {round(0.2 * $::dbu)}]

    set loads {}
    foreach inst [$block getInsts] {
        if {([is_lib_cell $inst is_buffer] || [is_lib_cell $inst is_inverter]) && [drives_clock $inst]} {
            lappend loads [concat [centre_of [$inst getBBox]] [[$inst getMaster] getWidth]]
        }
    }
    set avoid [macro_boxes]
    set levels [supply_levels]
    set vdd_straps [lsort -command {apply {{a b} {expr {[$a xCenter] - [$b xCenter]}}}} [strap_boxes VDD]]
    set vss_straps [strap_boxes VSS]
    set all_straps [concat $vdd_straps $vss_straps]

    set added 0
    set vias 0
    foreach strap $vdd_straps {
        set partner [partner_of $strap $vss_straps]
        if {$partner eq ""} {
            continue
        }
        # Spans between M6 straps over the limit, joined where they meet
        set runs {}
        for {set index 0} {$index < [llength $levels] - 1} {incr index} {
            set bottom [lindex $levels $index]
            set top [lindex $levels [expr {$index + 1}]]
            if {$bottom < [$strap yMin] || $top > [$strap yMax]} {
                continue
            }
            set next ""
            foreach other $vdd_straps {
                if {[$other xCenter] > [$strap xCenter] && [$other yMin] <= $bottom && [$other yMax] >= $top} {
                    set next $other
                    break
                }
            }
            if {$next eq "" || [$next xCenter] - [$strap xCenter] < round(2.0 * $::dbu)} {
                continue
            }
            set width 0
            foreach load $loads {
                lassign $load x y cell_width
                if {$x >= [$strap xCenter] && $x < [$next xCenter] && $y >= $bottom && $y < $top} {
                    incr width $cell_width
                }
            }
            if {$width <= $limit} {
                continue
            }
            set half [expr {([$next xCenter] - [$strap xCenter]) / 2}]
            if {[llength $runs] && [lindex $runs end 1] == $bottom && [lindex $runs end 2] == $half} {
                lset runs end 1 $top
            } else {
                lappend runs [list $bottom $top $half]
            }
        }

        foreach run $runs {
            lassign $run bottom top half
            # M6 vias of both rails at either end lie within half a pitch of
            # the VDD strap's centre
            set y_min [expr {$bottom - round(0.5 * $::dbu)}]
            set y_max [expr {$top + round(0.5 * $::dbu)}]
            # Nearest shift to halfway on the tracks that keeps clear of
            # every other strap, such as those at the row ends
            set shift ""
            set base [expr {round(double($half) / $pitch)}]
            foreach step {0 1 -1 2 -2 3 -3} {
                set candidate [expr {($base + $step) * $pitch}]
                set left [expr {min([$strap xMin], [$partner xMin]) + $candidate - $clearance}]
                set right [expr {max([$strap xMax], [$partner xMax]) + $candidate + $clearance}]
                set clear 1
                foreach other $all_straps {
                    if {[$other xMax] > $left && [$other xMin] < $right && [$other yMax] > $y_min && [$other yMin] < $y_max} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set shift $candidate
                    break
                }
            }
            if {$shift eq ""} {
                continue
            }
            # The vias come from whichever neighbour pair has more of them
            # in the span, since rows beside an SRAM reach only one
            set target [expr {[$strap xCenter] + $shift}]
            set template $strap
            set template_partner $partner
            set next_partner [partner_of $next $vss_straps]
            if {$next_partner ne "" && [llength [shapes_on_strap VDD [$next xCenter] $y_min $y_max]]
                > [llength [shapes_on_strap VDD [$strap xCenter] $y_min $y_max]]} {
                set template $next
                set template_partner $next_partner
            }
            set shift [expr {$target - [$template xCenter]}]
            incr vias [copy_strap VDD $template $shift $y_min $y_max $avoid]
            incr vias [copy_strap VSS $template_partner $shift $y_min $y_max $avoid]
            incr added
        }
    }
    puts "strap pairs added under clusters of clock buffers: $added, with $vias vias"
}

# Strap pairs of their own for the largest clock buffers. A BUFx16f leaf
# that drives 40 registers draws about 85 uA at SS, and the single-cut vias
# between its rails and the strap pair under it took 1.8 mV of drop of its
# own, 3.3 mV in all beside the cluster. Each clock buffer as wide as a
# BUFx16f or wider gets a second strap pair 0.432 um beside the pair that it
# stands on, from one M6 strap to the next, and moves half that way where
# the row has room, so that its rails reach two stacks of vias. In a trial on
# the routed slice that leaf's drop fell to 2.6 to 2.8 mV.
proc own_pairs_for_large_buffers {cells min_width taken_name} {
    upvar 1 $taken_name taken
    set min_width [expr {round($min_width * $::dbu)}]
    set shift_size [expr {round(0.432 * $::dbu)}]
    set clearance [expr {round(0.1 * $::dbu)}]
    set margin [expr {round(0.5 * $::dbu)}]
    set avoid [macro_boxes]
    set levels [supply_levels]
    set vdd_straps [strap_boxes VDD]
    set vss_straps [strap_boxes VSS]
    set added 0
    set shifted 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$width < $min_width || !([is_lib_cell $inst is_buffer] || [is_lib_cell $inst is_inverter])} {
            continue
        }
        set box [$inst getBBox]
        lassign [centre_of $box] x y
        set bottom ""
        set top ""
        foreach level $levels {
            if {$level <= $y} {
                set bottom $level
            } elseif {$top eq ""} {
                set top $level
            }
        }
        if {$bottom eq "" || $top eq ""} {
            continue
        }
        set y_min [expr {$bottom - $margin}]
        set y_max [expr {$top + $margin}]
        set template ""
        foreach strap $vdd_straps {
            if {abs([$strap xCenter] - $x) < round(0.3 * $::dbu) && [$strap yMin] <= $y_min && [$strap yMax] >= $y_max} {
                set template $strap
            }
        }
        if {$template eq ""} {
            continue
        }
        set partner [partner_of $template $vss_straps]
        if {$partner eq ""} {
            continue
        }
        foreach direction {1 -1} {
            set shift [expr {$direction * $shift_size}]
            set left [expr {min([$template xMin], [$partner xMin]) + $shift - $clearance}]
            set right [expr {max([$template xMax], [$partner xMax]) + $shift + $clearance}]
            set clear 1
            foreach other [concat [strap_boxes VDD] [strap_boxes VSS]] {
                if {[$other xMax] > $left && [$other xMin] < $right && [$other yMax] > $y_min && [$other yMin] < $y_max} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            copy_strap VDD $template $shift $y_min $y_max $avoid
            copy_strap VSS $partner $shift $y_min $y_max $avoid
            incr added
            # Half the shift, where no other clock cell or fixed cell is in
            # the way
            set move [expr {$shift / 2}]
            set spans [dict get $taken [$box yMin]]
            set free 1
            foreach span $spans {
                if {[lindex $span 0] == [$box xMin] && [lindex $span 1] == [$box xMax]} {
                    continue
                }
                if {[$box xMin] + $move < [lindex $span 1] && [$box xMax] + $move > [lindex $span 0]} {
                    set free 0
                }
            }
            if {$free} {
                lassign [$inst getLocation] origin_x origin_y
                $inst setLocation [expr {$origin_x + $move}] $origin_y
                dict lappend taken [$box yMin] [list [expr {[$box xMin] + $move}] [expr {[$box xMax] + $move}]]
                incr shifted
            }
            break
        }
    }
    puts "strap pairs of their own for large clock buffers: $added, $shifted buffers moved between two pairs"
}

# Clock cells onto the straps. A clock buffer draws its load's current every
# cycle, and on a rail 1.5 um from the nearest M5 strap, such as at the end
# of a row beside an SRAM, the rail alone dropped 3.3 mV of the slice's
# 3.5 mV share at TT. Each clock buffer, inverter and gate is moved onto a
# strap pair that reaches its rails through vias, within 4 um across and
# 4.32 um up or down, and the other cells make room. The rails and the
# single-cut vias carry most of the drop, so two clock cells on the same pair
# keep at least one row between them. A cell that finds no such place takes
# the nearest one with rails of its own, and failing that the nearest free
# place on a strap.
#
# Strap pairs are {x bottom top rails}: a VDD and a VSS strap 0.192 um
# apart, centred between them, over the span that both cover, with the
# heights of the rails that reach them through vias.
proc strap_pairs {} {
    set straps {}
    foreach name {VDD VSS} {
        set rails {}
        foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "M2"} {
                        dict lappend rails [$box xCenter] [$box yCenter]
                    }
                }
            }
        }
        foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX]} {
                    continue
                }
                set heights {}
                if {[dict exists $rails [$box xCenter]]} {
                    set heights [dict get $rails [$box xCenter]]
                }
                dict lappend straps $name [list [$box xCenter] [$box yMin] [$box yMax] $heights]
            }
        }
    }
    set pairs {}
    set reach [expr {round(0.3 * $::dbu)}]
    foreach power [dict get $straps VDD] {
        lassign $power x y_min y_max power_rails
        foreach ground [dict get $straps VSS] {
            lassign $ground partner_x partner_min partner_max ground_rails
            set bottom [expr {max($y_min, $partner_min)}]
            set top [expr {min($y_max, $partner_max)}]
            if {abs($partner_x - $x) < $reach && $bottom < $top} {
                set rails {}
                foreach y [concat $power_rails $ground_rails] {
                    dict set rails $y 1
                }
                lappend pairs [list [expr {($x + $partner_x) / 2}] $bottom $top $rails]
            }
        }
    }
    return $pairs
}

proc buffers_onto_straps {reach_x reach_y} {
    # The tree's buffers and the SRAM clock buffers are legalized first, so
    # that each stands in a row
    detailed_placement
    set block [ord::get_db_block]
    set pairs [strap_pairs]
    if {![llength $pairs]} {
        error "no M5 strap pairs found for the clock cells"
    }
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list [$row getBBox] [[$row getSite] getWidth] [$row getOrient]]
    }
    set reach_x [expr {round($reach_x * $::dbu)}]
    set reach_y [expr {round($reach_y * $::dbu)}]

    # Buffers and inverters first, the largest first, since they draw the
    # most, and the clock gates after them: a gate is wide for its current,
    # and taken first the gates had filled the free places of the gated roots.
    set cells {}
    foreach inst [$block getInsts] {
        if {![drives_clock $inst]} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        if {[is_lib_cell $inst is_buffer] || [is_lib_cell $inst is_inverter]} {
            lappend cells [list [expr {$width + 100 * $::dbu}] $inst]
        } elseif {[is_lib_cell $inst is_clock_gate]} {
            lappend cells [list $width $inst]
        }
    }

    # Cells that legalization may not move, such as the taps, keep their
    # places
    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set fed {}
    set near {}
    set moved {}
    set shared 0
    set stayed 0
    foreach item [lsort -integer -decreasing -index 0 $cells] {
        set inst [lindex $item 1]
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set choices {}
        foreach row $rows {
            lassign $row row_box site_width orientation
            set rise [expr {abs([$row_box yMin] - [$box yMin])}]
            if {$rise > $reach_y} {
                continue
            }
            foreach pair $pairs {
                lassign $pair x bottom top rails
                if {$bottom > [$row_box yMin] || $top < [$row_box yMax] || abs($x - $centre) > $reach_x
                    || ![dict exists $rails [$row_box yMin]] || ![dict exists $rails [$row_box yMax]]} {
                    continue
                }
                set left [expr {[$row_box xMin] + round(double($x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
                if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} {
                    continue
                }
                lappend choices [list [expr {abs($x - $centre) + $rise}] $left [$row_box yMin] [$row_box yMax] $x $orientation]
            }
        }
        set choices [lsort -integer -index 0 $choices]
        set placed 0
        foreach pass {alone beside shared} {
            foreach choice $choices {
                lassign $choice - left bottom top x orientation
                set right [expr {$left + $width}]
                if {$pass ne "shared" && ([dict exists $fed $x,$bottom] || [dict exists $fed $x,$top])} {
                    continue
                }
                if {$pass eq "alone" && ([dict exists $near $x,$bottom] || [dict exists $near $x,$top])} {
                    continue
                }
                set clear 1
                if {[dict exists $taken $bottom]} {
                    foreach span [dict get $taken $bottom] {
                        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                            set clear 0
                            break
                        }
                    }
                }
                if {!$clear} {
                    continue
                }
                dict lappend taken $bottom [list $left $right]
                set height [expr {$top - $bottom}]
                dict set fed $x,$bottom 1
                dict set fed $x,$top 1
                dict set near $x,[expr {$bottom - $height}] 1
                dict set near $x,[expr {$top + $height}] 1
                $inst setOrient $orientation
                $inst setLocation $left $bottom
                set placed_box [$inst getBBox]
                $inst setLocation [expr {2 * $left - [$placed_box xMin]}] [expr {2 * $bottom - [$placed_box yMin]}]
                lappend moved $inst
                set placed 1
                if {$pass eq "shared"} {
                    incr shared
                }
                break
            }
            if {$placed} {
                break
            }
        }
        if {!$placed} {
            incr stayed
        }
    }
    own_pairs_for_large_buffers $moved 1.1 taken

    # The cells stay locked, or the repairs' placement takes them off the
    # straps again: in the first build every root had left its strap pair
    # by the end of this stage.
    foreach inst $moved {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    puts "clock cells onto straps: [llength $moved] moved ($shared on a rail shared with another), $stayed left where they were"
}

# ----------------------------------------------------------------------------
# Port registers held
# ----------------------------------------------------------------------------

# The placer left the register of rsp_data[39] 74 um from its pin, up an
# SRAM channel beside its scan successor, and whether repair brought it back
# changed from build to build by up to 23 ps at the port. A register before
# a partition's output port that lies more than 40 um from its pin is moved
# straight towards the pin to 40 um from it, and the registers before the
# output ports keep their places until repair is done. Holding the
# inverters and port buffers as well cost 7 ps at sum_data, since repair
# could then only size them.
set port_cells {}
if {$level ne "prach_top"} {
    set reach [expr {40.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set brought 0
    foreach port [get_ports * -filter "direction == output"] {
        lassign [centre_of [[$block findBTerm [get_full_name $port]] getBBox]] pin_x pin_y
        foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED" || $inst in $port_cells} {
                continue
            }
            lappend port_cells $inst
            lassign [centre_of [$inst getBBox]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > $reach} {
                set scale [expr {$reach / $distance}]
                lassign [$inst getLocation] origin_x origin_y
                $inst setLocation [expr {round($origin_x + ($pin_x - $x) * (1 - $scale))}] \
                    [expr {round($origin_y + ($pin_y - $y) * (1 - $scale))}]
                incr brought
            }
        }
    }
    detailed_placement
    foreach inst $port_cells {
        $inst setPlacementStatus LOCKED
    }
    puts "registers before output ports held in place: [llength $port_cells], $brought brought within 40 um of their pins"
}

# The top's own clock buffers stand in the channels under its M7 straps
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {$level ne "prach_top"} {
    add_cluster_straps 3.0
    buffers_onto_straps 4.0 4.32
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
    advance_late_port_registers clk 10.0 10.0 40.0
}

# Registered inputs leave about 8 ps between their setup and hold limits at
# SS, so the 10 ps hold margin of the other paths cannot be met there. A
# second hold pass closes them with 2 ps and may take setup slack, which the
# last setup pass wins back where the window allows.
estimate_parasitics -placement
convert_output_budgets $report_dir/cts_repair_port_delays.rpt repair
repair_timing -setup -repair_tns 100 -setup_margin $::setup_margin
repair_timing -hold -hold_margin 10
repair_timing -hold -hold_margin 2 -allow_setup_violations
repair_timing -setup -repair_tns 100 -setup_margin $::setup_margin
foreach inst $port_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
convert_output_budgets $report_dir/cts_port_delays.rpt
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
