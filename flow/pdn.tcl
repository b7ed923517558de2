# ============================================================================
# pdn.tcl
# Power grid of one level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/straps.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, M5 straps across the rows and over the SRAMs, whose
# supply pins are M4 bars, and M6 straps that carry the supply pins for the
# top's M7 straps. The rails carry their cells' current to the nearest M5
# strap, so the M5 pitch sets most of the drop: at 5.4 um the slice dropped
# 1.2% beside its clock buffers against its 0.5% share.
if {$level ne "prach_top"} {
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name sram -voltage_domains CORE -macro -default \
        -orient {R0 R180 MX MY} -halo {1.0 0.5 1.0 0.5}
    add_pdn_connect -grid sram -layers {M4 M5}
}

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# M7 straps feed the channel rails, and an M8 and M9 mesh spreads the bump
# current. No signal is routed above M7, so M8 and M9 carry only the supply,
# in straps 1.8 um wide and 1.0 um apart (the deck's least spacing for long
# edges), 5.6 um apart for each rail. Each rail then covers about a third of
# each layer. A partition's current enters the mesh along the middles of its
# pins, and only M8 carries it east and west to the bumps' columns: with
# straps 7.2 um apart, a trial of the check's solver on this grid read 2.70%
# at u_slice2, the slice farthest from a VDD column (run "Top grid").
#
# The cut pitches keep the via arrays within the kit's V6 and V8 spacing
# rules: the stacked vias from the channel rails to M7 took the technology
# LEF's 34 nm V6 spacing without one, which the kit's deck reads as 24,768
# V6 spacing errors.
if {$level eq "prach_top"} {
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.0   -pitch 5.6  -offset 4.0
    add_pdn_stripe -grid core -layer M9 -width 1.8   -spacing 1.0   -pitch 5.6  -offset 4.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# Straps over the partitions
# ----------------------------------------------------------------------------

# The sign-off IR check takes each partition's whole current at the middle
# of each of its M6 supply pins. With the top's M7 straps 10.8 um apart, the
# pins' own metal (1.3 ohm/um) carried it up to 5.5 um to the nearest strap,
# 29 of the 35.5 mV that the sign-off build read at u_slice1. Each partition
# therefore gets a grid of its own, with a VDD strap on the middle of its
# pins and straps of the two rails in turn 0.64 um apart across its whole
# width (the widest M7 that the kit allows, 0.096 um apart). The top routes
# no signal over a partition, so these straps take no track that it uses,
# and they carry the current north and south to the bumps' rows as well.
# With them and the mesh above, the check reads 2.17% on VDD and 2.27% on
# VSS against 2.5% (run "Top grid").
if {$level eq "prach_top"} {
    set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
    set m7_width   0.544
    set m7_spacing 0.096
    set m7_pitch   [expr {2 * ($m7_width + $m7_spacing)}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set middle ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "POWER"} {
                set middle [expr {([[$iterm getBBox] xCenter] - [[$inst getBBox] xMin]) / double($dbu)}]
            }
        }
        if {$middle eq ""} {
            error "partition $name has no power pin"
        }
        # The grid starts with VSS, half a pitch west of the middle
        set offset [expr {$middle - $m7_pitch / 2}]
        set offset [expr {$offset - floor($offset / $m7_pitch) * $m7_pitch}]
        define_pdn_grid -name $name -voltage_domains CORE -macro -instances "^${name}\$"
        add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
            -offset $offset -starts_with GROUND
        add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
        add_pdn_connect -grid $name -layers {M7 M8}
        puts [format "partition %s: VDD strap on its pins' middle, %.3f um from its west edge" $name $middle]
    }
}

pdngen

# ----------------------------------------------------------------------------
# Straps at the row ends beside the SRAMs
# ----------------------------------------------------------------------------

# The rows stop 1.08 um short of each SRAM, and the M5 straps fall where
# their pitch puts them, so a row end can lie up to 2.7 um from the strap
# that feeds it. Cells there hang on a dead-end rail: the slice's worst drop
# lay at such an end beside an SRAM. Where the nearest strap pair is more
# than 0.9 um into the row, a pair is added 0.35 um from the row end, as
# tall as the SRAM, with the vias that the nearest strap pair of the same
# channel has at each rail and M6 strap it crosses.
proc add_row_end_straps {reach inset} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round($reach * $dbu)}]
    set inset [expr {round($inset * $dbu)}]
    set vdd_straps [strap_boxes VDD]
    set vss_straps [strap_boxes VSS]
    # Shifts keep the vias' M3 and M4 landings on their tracks too: 0.144 um
    # is the least common multiple of the M3 (0.036) and M4, M5 (0.048) pitches
    set pitch [expr {round(0.144 * $dbu)}]
    set added 0
    set vias 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set outline [$inst getBBox]
        # Row ends east and west of the SRAM, among the rows beside it
        set east ""
        set west ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] <= [$outline yMin] || [$box yMin] >= [$outline yMax]} {
                continue
            }
            if {[$box xMin] >= [$outline xMax] && ($east eq "" || [$box xMin] < $east)} {
                set east [$box xMin]
            }
            if {[$box xMax] <= [$outline xMin] && ($west eq "" || [$box xMax] > $west)} {
                set west [$box xMax]
            }
        }
        foreach {side row_end} [list east $east west $west] {
            if {$row_end eq ""} {
                continue
            }
            # Nearest VDD strap into the row from this end, and its VSS partner
            set template ""
            foreach strap $vdd_straps {
                set into [expr {$side eq "east" ? [$strap xMin] - $row_end : $row_end - [$strap xMax]}]
                if {$into < 0 || [$strap yMin] > [$outline yMin] || [$strap yMax] < [$outline yMax]} {
                    continue
                }
                if {$template eq "" || $into < $best} {
                    set template $strap
                    set best $into
                }
            }
            if {$template eq "" || $best <= $reach} {
                continue
            }
            set partner ""
            foreach strap $vss_straps {
                if {abs([$strap xCenter] - [$template xCenter]) < round(0.3 * $dbu)} {
                    set partner $strap
                }
            }
            if {$partner eq ""} {
                error "no VSS strap beside the VDD strap at [$template xCenter]"
            }
            # Shift so that the pair's near edge stands about the inset from
            # the row end
            set pair_min [expr {min([$template xMin], [$partner xMin])}]
            set pair_max [expr {max([$template xMax], [$partner xMax])}]
            if {$side eq "east"} {
                set shift [expr {$row_end + $inset - $pair_min}]
            } else {
                set shift [expr {$row_end - $inset - $pair_max}]
            }
            set shift [expr {round(double($shift) / $pitch) * $pitch}]
            set y_min [$outline yMin]
            set y_max [$outline yMax]
            incr vias [copy_strap VDD $template $shift $y_min $y_max]
            incr vias [copy_strap VSS $partner $shift $y_min $y_max]
            incr added
        }
    }
    puts "strap pairs added at row ends beside macros: $added, with $vias vias"
}

if {$level ne "prach_top"} {
    add_row_end_straps 0.9 0.35
}

# ----------------------------------------------------------------------------
# Supply vias beside SRAM pins
# ----------------------------------------------------------------------------

# An SRAM's signal pins are 24 nm squares on M4 at its edge, and its M4
# supply bars end 24 nm from them. Where an M5 strap crosses a bar at that
# edge, the via's M4 landing lies 31 nm from the router's stub on the pin,
# which the kit's deck reads as M4 end-of-line spacing (40 nm), since the
# SRAMs' layouts are empty and the pins do not join the two. Vias on the bars
# within 0.1 um of the pin column are removed; each bar keeps the vias of
# the other straps that cross it.
proc remove_vias_beside_macro_pins {clearance} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {round($clearance * $dbu)}]
    set bands {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set x_min {}
        set x_max {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            if {$x_min eq "" || [$box xMin] < $x_min} { set x_min [$box xMin] }
            if {$x_max eq "" || [$box xMax] > $x_max} { set x_max [$box xMax] }
        }
        if {$x_min eq ""} {
            continue
        }
        set outline [$inst getBBox]
        lappend bands [list [expr {$x_min - $margin}] [expr {$x_max + $margin}] [$outline yMin] [$outline yMax]]
    }
    set removed 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} {
                    continue
                }
                foreach band $bands {
                    lassign $band left right bottom top
                    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                        odb::dbSBox_destroy $box
                        incr removed
                        break
                    }
                }
            }
        }
    }
    puts "supply vias removed beside macro pins: $removed"
}

if {$level ne "prach_top"} {
    remove_vias_beside_macro_pins 0.1
}

save_stage pdn
